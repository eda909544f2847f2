# Layout tool command lines

LAYOUT_THREADS ?= 4

# Run one layout stage script: $(1) script, $(2) log
define run_layout
laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Draw a DEF: $(1) script, $(2) log
define run_picture
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef
