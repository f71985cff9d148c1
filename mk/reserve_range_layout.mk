# Release 1.2 ECO on the routed layout: PREFETCH_RESERVE ignores a write whose bits [5:0] exceed 31
#
# The ECO reads the hand-off database of the layout, gates the reserve register's write decode with
# bit 5 of the held write data, places the new cells with every other cell locked and routes their nets
# alone. Like the flow's stages it runs again only when the content of one of its inputs changes.

RESERVE_RANGE := $(BUILD)/reserve_range
RESERVE_RANGE_BASE ?= $(BUILD)/eco/$(DESIGN).odb
RESERVE_RANGE_TIMING := func/slow func/typical func/fast scan_shift/slow scan_shift/typical scan_shift/fast
INPUTS_reserve_range := $(OPENROAD_INPUTS) $(RESERVE_RANGE_BASE) $(basename $(RESERVE_RANGE_BASE)).def \
  rtl/tpf_csr.sv flow/sdc/func.sdc flow/sdc/scan_shift.sdc $(sort $(wildcard eco/reserve_range/*))

.PHONY: eco-reserve-range check-scripts-reserve-range

eco-reserve-range: $(RESERVE_RANGE)/$(DESIGN).gds

$(RESERVE_RANGE)/reserve_range.hash: FORCE
	$(hash_inputs)

# The default base is the flow's ECO stage, which writes its database with its DEF
$(RESERVE_RANGE)/reserve_range.hash: $(RESERVE_RANGE_BASE)
$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/$(DESIGN).def ;

# A step that fails removes its target, so that make runs it again
define reserve_range_step
	@start=$$(date +%s); $(2) || { rm -f $@; exit 1; }; \
	  echo "reserve_range: step $(1) $$(( $$(date +%s) - start )) s"
endef

$(RESERVE_RANGE)/$(DESIGN).def: $(RESERVE_RANGE)/reserve_range.hash
	$(call reserve_range_step,eco,RESERVE_RANGE_BASE=$(RESERVE_RANGE_BASE) $(OPENROAD) eco/reserve_range/eco.tcl \
	  > $(RESERVE_RANGE)/eco.log 2>&1 || { tail -30 $(RESERVE_RANGE)/eco.log; false; })
	@grep -E "^reserve_range: (step|decode net|cell added|.* fill cells|net to route|.* nets held|router violations)" $(RESERVE_RANGE)/eco.log
	$(call reserve_range_step,region,for layout in base final; do \
	  db=$$(test $$layout = base && echo $(RESERVE_RANGE_BASE) || echo $(RESERVE_RANGE)/$(DESIGN).odb); \
	  RESERVE_RANGE_DB=$$db RESERVE_RANGE_REGION=$(RESERVE_RANGE)/route_region.txt \
	  RESERVE_RANGE_REPORT=$(RESERVE_RANGE)/region_$$layout.rpt $(OPENROAD) eco/reserve_range/check_region.tcl \
	  > $(RESERVE_RANGE)/region_$$layout.log 2>&1 || { tail -30 $(RESERVE_RANGE)/region_$$layout.log; exit 1; }; done)
	$(call reserve_range_step,compare,$(PYTHON_EXE) eco/reserve_range/compare.py $(basename $(RESERVE_RANGE_BASE)).def $@ \
	  $(RESERVE_RANGE)/region_base.rpt $(RESERVE_RANGE)/region_final.rpt > $(RESERVE_RANGE)/compare.log 2>&1; \
	  status=$$?; grep -E "^reserve_range_compare: (cell|net|route|fill|breach|PASS|FAIL)" $(RESERVE_RANGE)/compare.log; test $$status -eq 0)
	$(call reserve_range_step,timing,for pass in $(RESERVE_RANGE_TIMING); do \
	  log=$(RESERVE_RANGE)/timing_$${pass/\//_}.log; \
	  RESERVE_RANGE_TIMING=$$pass RESERVE_RANGE_DB=$(RESERVE_RANGE)/$(DESIGN).odb RESERVE_RANGE_SPEF=$(RESERVE_RANGE)/$(DESIGN).spef \
	  $(OPENROAD) eco/reserve_range/timing.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep "^reserve_range_timing:" $$log; done)

$(RESERVE_RANGE)/$(DESIGN).gds: $(RESERVE_RANGE)/$(DESIGN).def
	$(call reserve_range_step,gds,$(PYTHON_EXE) flow/stages/gds.py $< $(RESERVE_RANGE)/$(DESIGN).lefs $(RESERVE_RANGE)/$(DESIGN).new.gds \
	  > $(RESERVE_RANGE)/gds.log 2>&1 || { tail -20 $(RESERVE_RANGE)/gds.log; false; })
	@mv $(RESERVE_RANGE)/$(DESIGN).new.gds $@
	@tail -1 $(RESERVE_RANGE)/gds.log
	$(PYTHON_EXE) eco/reserve_range/picture.py $< $(RESERVE_RANGE)/$(DESIGN).lefs $(RESERVE_RANGE)/route_region.txt \
	  $(BUILD)/reserve_range.png > $(RESERVE_RANGE)/picture.log 2>&1 || { tail -5 $(RESERVE_RANGE)/picture.log; exit 1; }
	@grep "^picture:" $(RESERVE_RANGE)/picture.log

# Bad cases: a base cell moved by one site, and a short laid inside the route region
check-scripts: check-scripts-reserve-range

check-scripts-reserve-range: $(RESERVE_RANGE)/$(DESIGN).def
	@mkdir -p $(CHECKS_CASES)
	$(PYTHON_EXE) tests/cases/reserve_range_moved_cell.py $< $(CHECKS_CASES)/reserve_range_moved_cell.def
	$(call checks_expect_fail,reserve_range_moved_cell,reserve_range_compare,prefetch_reserve,$(PYTHON_EXE) \
	  eco/reserve_range/compare.py $(basename $(RESERVE_RANGE_BASE)).def $(CHECKS_CASES)/reserve_range_moved_cell.def)
	CASE_SOURCE_DB=$(RESERVE_RANGE)/$(DESIGN).odb CASE_OUT_DB=$(CHECKS_CASES)/reserve_range_short.odb \
	  $(CHECKS_OPENROAD) tests/cases/reserve_range_short.tcl > $(CHECKS_CASES)/reserve_range_short.edit.log 2>&1
	RESERVE_RANGE_DB=$(CHECKS_CASES)/reserve_range_short.odb RESERVE_RANGE_REGION=$(RESERVE_RANGE)/route_region.txt \
	  RESERVE_RANGE_REPORT=$(CHECKS_CASES)/reserve_range_short.rpt $(CHECKS_OPENROAD) eco/reserve_range/check_region.tcl \
	  > $(CHECKS_CASES)/reserve_range_short.check.log 2>&1
	$(call checks_expect_fail,reserve_range_short,reserve_range_compare,new marker,$(PYTHON_EXE) eco/reserve_range/compare.py \
	  $(basename $(RESERVE_RANGE_BASE)).def $(RESERVE_RANGE)/$(DESIGN).def $(RESERVE_RANGE)/region_base.rpt \
	  $(CHECKS_CASES)/reserve_range_short.rpt)
