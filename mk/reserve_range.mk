# ECO reserve_range (release 1.2): patched sources, their design.json and their synthesis
#
# The frozen RTL, model and testbench are left as they are, so the base still builds from this checkout.
# The ECO's changes are patches in eco/reserve_range, applied in a fixed order to a copy under
# build/reserve_range/src, which the ECO's design.json and synthesis read.

RESERVE_RANGE_DIR := build/reserve_range
RESERVE_RANGE_SRC := $(RESERVE_RANGE_DIR)/src
RESERVE_RANGE_PATCHES := rtl model bench
RESERVE_RANGE_SETTINGS := eco/reserve_range/settings.tcl
RESERVE_RANGE_COPIED := $(sort $(shell find rtl model tb -type f))

.PHONY: reserve-range-src reserve-range-design reserve-range-synth

reserve-range-src: $(RESERVE_RANGE_SRC)/applied.txt
reserve-range-design: $(RESERVE_RANGE_DIR)/design.json
reserve-range-synth: $(RESERVE_RANGE_DIR)/synth.v

# Input hashes, rewritten only when one differs: files
define reserve_range_hash
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Patched copy
# A patch that is missing or does not apply cleanly fails the copy.
$(RESERVE_RANGE_DIR)/src.hash: FORCE
	$(call reserve_range_hash,$(RESERVE_RANGE_COPIED) $(wildcard eco/reserve_range/*.patch) mk/reserve_range.mk)

$(RESERVE_RANGE_SRC)/applied.txt: $(RESERVE_RANGE_DIR)/src.hash
	@for file in $(wildcard eco/reserve_range/*.patch); do \
	  name=$$(basename $$file .patch); \
	  case " $(RESERVE_RANGE_PATCHES) " in \
	    *" $$name "*) ;; \
	    *) echo "reserve_range: $$file is not one of $(RESERVE_RANGE_PATCHES:%=%.patch)"; exit 1;; \
	  esac; \
	done
	rm -rf $(RESERVE_RANGE_SRC) $(RESERVE_RANGE_SRC).new
	mkdir -p $(RESERVE_RANGE_SRC).new
	cp -r rtl model tb $(RESERVE_RANGE_SRC).new/
	@for name in $(RESERVE_RANGE_PATCHES); do \
	  file=eco/reserve_range/$$name.patch; \
	  if [ ! -e $$file ]; then \
	    echo "reserve_range: no $$file"; exit 1; \
	  fi; \
	  echo "patch -p1 < $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RESERVE_RANGE_SRC).new < $$file || \
	    { echo "reserve_range: $$file does not apply"; exit 1; }; \
	  echo "$$name.patch $$(sha256sum < $$file | cut -c1-16)" >> $(RESERVE_RANGE_SRC).new/applied.txt; \
	done
	mv $(RESERVE_RANGE_SRC).new $(RESERVE_RANGE_SRC)
	@cat $@

# Design description of the patched copy
$(RESERVE_RANGE_DIR)/design.json: design.json scripts/eco_design.py $(RESERVE_RANGE_SRC)/applied.txt
	$(PYTHON_EXE) scripts/eco_design.py --design design.json --source $(RESERVE_RANGE_SRC) \
	  $(addprefix --plusargs ,$(RESERVE_RANGE_PLUSARGS)) --out $@

# Synthesis of the patched RTL with the flow's own script and settings. The settings file points the
# RTL list at the copy, and FLOW_BUILD_DIR keeps every output out of the base's build folder.
$(RESERVE_RANGE_DIR)/synth.hash: $(RESERVE_RANGE_SRC)/applied.txt FORCE | $(CELLS)/cells.tcl
	$(call reserve_range_hash,$(COMMON_INPUTS) flow/stages/synth.tcl $(RESERVE_RANGE_SETTINGS) $(RESERVE_RANGE_SRC)/rtl/*.sv)

$(RESERVE_RANGE_DIR)/synth.v: $(RESERVE_RANGE_DIR)/synth.hash
	FLOW_BUILD_DIR=$(RESERVE_RANGE_DIR) FLOW_SETTINGS=$(RESERVE_RANGE_SETTINGS) $(YOSYS) -c flow/stages/synth.tcl \
	  > $(RESERVE_RANGE_DIR)/synth.log 2>&1 || (tail -30 $(RESERVE_RANGE_DIR)/synth.log; exit 1)
	@grep -A2 "Chip area" $(RESERVE_RANGE_DIR)/synth.log
