# Patched sources of the lane slip ECO

ECO1_BUILD := build/$(DESIGN)_eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_PATCHES := eco/lane_slip_rtl.patch eco/mutant_assertions.patch eco/lane_slip_model.patch \
  eco/lane_slip_tb.patch eco/design.patch
ECO1_COPIED := design.json $(sort $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*'))

.PHONY: eco1_source

# Copy release 1.0's sources and patch them
# The copy is made beside its place and moved in only once every patch applied.
$(ECO1_BUILD)/source.hash: $(ECO1_COPIED) $(ECO1_PATCHES) eco/source.mk eco/source_paths.py FORCE
	$(call hash_inputs,$(ECO1_SOURCE) $(ECO1_PATCHES))

$(ECO1_SOURCE)/design.json: $(ECO1_BUILD)/source.hash
	@rm -rf $(ECO1_SOURCE) $(ECO1_SOURCE).new
	@mkdir -p $(ECO1_SOURCE).new
	@cp --parents $(ECO1_COPIED) $(ECO1_SOURCE).new
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1_source: applying $$patch"; \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(ECO1_SOURCE).new < $$patch || exit 1; \
	done
	@mv $(ECO1_SOURCE).new $(ECO1_SOURCE)
	python3 eco/source_paths.py $(ECO1_SOURCE)

eco1_source: $(ECO1_SOURCE)/design.json
