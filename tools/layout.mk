# Layout tool command lines

LAYOUT_THREADS ?= 4
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Run one layout stage script: $(1) script, $(2) log
define run_layout
LAYOUT_HOOKS=$(LAYOUT_HOOKS) LAYOUT_THREADS=$(LAYOUT_THREADS) laypnr -threads $(LAYOUT_THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Draw a DEF: $(1) script, $(2) log
define run_picture
QT_QPA_PLATFORM=offscreen openroad -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# Merge the cells' GDS into a routed DEF: $(1) level, $(2) DEF, $(3) via
# count, $(4) GDS, $(5) log
define run_gds
DESIGN=$(1) DEF_FILE=$(2) VIA_COUNT_FILE=$(3) GDS_FILE=$(4) QT_QPA_PLATFORM=offscreen \
  klayout -zz -r flow/stages/gds.py > $(5) 2>&1 || { tail -n 30 $(5); exit 1; }; grep '^gds:' $(5) | sed 's/^/  /'
endef
