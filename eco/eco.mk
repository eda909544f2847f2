# ECO revision sources

# Patches and the folders that they name, rtl/ and tb/ at least
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FOLDERS := $(sort rtl tb $(shell sed -n 's|^+++ [^/ ][^/]*/\([^/]*\)/.*|\1|p' $(ECO_PATCHES) /dev/null))
ECO_INPUTS := $(ECO_PATCHES) $(shell find $(wildcard $(ECO_FOLDERS)) -type f | sort) eco/eco.mk
ECO_SOURCES := build/eco/src.applied

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)

build/eco/src.stamp: $(ECO_INPUTS) FORCE
	$(call write_stamp,$(filter-out FORCE,$^))

# Apply the patches in name order to a fresh copy. Fuzz is refused, so that
# a hunk whose context moved fails here rather than landing on the wrong lines.
$(ECO_SOURCES): build/eco/src.stamp
	@echo "eco: copying $(ECO_FOLDERS) into build/eco/src"
	@rm -rf $@ build/eco/src.new
	@mkdir -p build/eco/src.new
	@cp -r $(wildcard $(ECO_FOLDERS)) build/eco/src.new/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d build/eco/src.new -i $(CURDIR)/$$patch | sed 's/^/  /'; \
	  status=$${PIPESTATUS[0]}; \
	  if [ "$$status" -ne 0 ]; then echo "eco: $$patch does not apply (exit $$status)"; exit 1; fi; \
	done
	@mkdir -p build/eco/src
	@# Sync by content, so that a file whose text did not change keeps its date
	@rsync -rc --delete build/eco/src.new/ build/eco/src/
	@rm -rf build/eco/src.new
	@cp build/eco/src.stamp $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in build/eco/src"

# Patched sources that other rules name
build/eco/src/%: $(ECO_SOURCES) ;

include tools/eco_manager.mk
