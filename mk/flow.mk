# lowland_tpf physical flow: approved cells, synthesis, floorplan, placement, clock tree, routing and GDS
#
# A stage runs again only when the content of one of its inputs changes: each stage has a hash file
# that is rewritten only when the hashes of its inputs differ, and make compares against that file.

DESIGN := lowland_tpf
BUILD := build/$(DESIGN)
CELLS := build/cells
THREADS := 8
OPENROAD := openroad -no_splash -exit -threads $(THREADS)
YOSYS := yosys
PYTHON_EXE ?= python3
export FLOW_HOME

RTL_FILES := $(sort $(wildcard rtl/*.sv))
COMMON_INPUTS := flow/lowland_tpf/setup.tcl flow/lib/common.tcl $(CELLS)/cells.tcl
OPENROAD_INPUTS := $(COMMON_INPUTS) flow/lib/openroad.tcl flow/sdc/lowland_tpf.sdc

INPUTS_cells := flow/cells/approved.tcl
INPUTS_synth := $(COMMON_INPUTS) flow/stages/synth.tcl $(RTL_FILES)
INPUTS_floorplan := $(OPENROAD_INPUTS) $(BUILD)/synth.v flow/stages/floorplan.tcl \
  flow/lowland_tpf/floorplan.tcl flow/lowland_tpf/pins.tcl flow/lowland_tpf/power.tcl
INPUTS_place := $(OPENROAD_INPUTS) $(BUILD)/floorplan.odb flow/stages/place.tcl flow/lib/scan.tcl \
  flow/lowland_tpf/pins.tcl
INPUTS_cts := $(OPENROAD_INPUTS) $(BUILD)/place.odb flow/stages/cts.tcl flow/lowland_tpf/clock.tcl
INPUTS_grt := $(OPENROAD_INPUTS) $(BUILD)/cts.odb flow/stages/grt.tcl flow/lowland_tpf/clock_route.tcl \
  flow/lowland_tpf/route_slew.tcl
INPUTS_route := $(OPENROAD_INPUTS) $(BUILD)/grt.odb flow/stages/route.tcl
INPUTS_final := $(OPENROAD_INPUTS) $(BUILD)/route.odb flow/stages/final.tcl flow/lowland_tpf/route_repair.tcl
INPUTS_gds := $(BUILD)/final/$(DESIGN).def flow/stages/gds.py
INPUTS_eco := $(OPENROAD_INPUTS) $(BUILD)/final/$(DESIGN).def flow/stages/eco.tcl flow/lowland_tpf/eco.tcl \
  flow/sdc/func.sdc flow/sdc/scan_shift.sdc

.PHONY: cells synth floorplan place cts grt route final gds eco ci-flow check-floorplan FORCE

cells: $(CELLS)/cells.tcl
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
grt: $(BUILD)/grt.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final/$(DESIGN).gds
gds: $(BUILD)/final/$(DESIGN).gds
eco: $(BUILD)/eco/$(DESIGN).gds

# Input hashes
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$(basename $(@F))) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(CELLS)/cells.hash: FORCE
	$(hash_inputs)

$(BUILD)/%.hash: FORCE
	$(hash_inputs)

# A stage's inputs are brought up to date before they are hashed
$(BUILD)/synth.hash: | $(CELLS)/cells.tcl
$(BUILD)/floorplan.hash: $(BUILD)/synth.v
$(BUILD)/place.hash: $(BUILD)/floorplan.odb
$(BUILD)/cts.hash: $(BUILD)/place.odb
$(BUILD)/grt.hash: $(BUILD)/cts.odb
$(BUILD)/route.hash: $(BUILD)/grt.odb
$(BUILD)/final.hash: $(BUILD)/route.odb
$(BUILD)/gds.hash: $(BUILD)/final/$(DESIGN).def
$(BUILD)/eco.hash: $(BUILD)/final/$(DESIGN).def

# Approved cell list and run-time Liberty
$(CELLS)/cells.tcl: $(CELLS)/cells.hash
	tclsh flow/cells/approved.tcl $(CELLS) > $(CELLS)/approved.log 2>&1 || (tail -20 $(CELLS)/approved.log; exit 1)
	@tail -2 $(CELLS)/approved.log

$(BUILD)/synth.v: $(BUILD)/synth.hash
	$(YOSYS) -c flow/stages/synth.tcl > $(BUILD)/synth.log 2>&1 || (tail -30 $(BUILD)/synth.log; exit 1)
	@grep -A2 "Chip area" $(BUILD)/synth.log

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.hash
	$(OPENROAD) flow/stages/floorplan.tcl > $(BUILD)/floorplan.log 2>&1 || (tail -30 $(BUILD)/floorplan.log; exit 1)

$(BUILD)/place.odb: $(BUILD)/place.hash
	$(OPENROAD) flow/stages/place.tcl > $(BUILD)/place.log 2>&1 || (tail -30 $(BUILD)/place.log; exit 1)
	@grep -E "^(cells all|cells flop|core_area|utilization|flow_|func_)" $(BUILD)/reports/place.txt
	$(PYTHON_EXE) flow/stages/layout_image.py $(BUILD)/place.def $(BUILD)/place.lefs $(BUILD)/place.png

$(BUILD)/cts.odb: $(BUILD)/cts.hash
	$(OPENROAD) flow/stages/cts.tcl > $(BUILD)/cts.log 2>&1 || (tail -30 $(BUILD)/cts.log; exit 1)
	@grep -E "^(cells all|cells SL|utilization|flow_|func_)" $(BUILD)/reports/cts.txt

$(BUILD)/grt.odb: $(BUILD)/grt.hash
	$(OPENROAD) flow/stages/grt.tcl > $(BUILD)/grt.log 2>&1 || (tail -30 $(BUILD)/grt.log; exit 1)
	@grep -E "^grt:|^flow_|^func_" $(BUILD)/grt.log

$(BUILD)/route.odb: $(BUILD)/route.hash
	$(OPENROAD) flow/stages/route.tcl > $(BUILD)/route.log 2>&1 || (tail -30 $(BUILD)/route.log; exit 1)
	@grep -E "DRT-0199|Total wire length|Total number of violations" $(BUILD)/route.log | tail -3

$(BUILD)/final/$(DESIGN).def: $(BUILD)/final.hash
	$(OPENROAD) flow/stages/final.tcl > $(BUILD)/final.log 2>&1 || (tail -30 $(BUILD)/final.log; exit 1)
	@grep -E "^(final:|cells all|cells SL|utilization|func_)" $(BUILD)/final.log
	$(PYTHON_EXE) flow/stages/layout_image.py $@ $(BUILD)/final/$(DESIGN).lefs $(BUILD)/final.png

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/gds.hash
	$(PYTHON_EXE) flow/stages/gds.py $(BUILD)/final/$(DESIGN).def $(BUILD)/final/$(DESIGN).lefs $(BUILD)/final/$(DESIGN).new.gds \
	  > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)
	@mv $(BUILD)/final/$(DESIGN).new.gds $@
	@tail -1 $(BUILD)/gds.log

# ECO on the routed database, against its extracted parasitics: the main pass, then hold in each mode
# at each corner, timed as sign-off times it, the functional mode at the slow corner last
ECO_PASSES := scan_shift/fast scan_shift/typical func/fast func/typical scan_shift/slow func/slow
$(BUILD)/eco/$(DESIGN).def: $(BUILD)/eco.hash
	$(OPENROAD) flow/stages/eco.tcl > $(BUILD)/eco.log 2>&1 || (tail -30 $(BUILD)/eco.log; exit 1)
	@grep -E "^eco:" $(BUILD)/eco.log
	@for pass in $(ECO_PASSES); do \
	  log=$(BUILD)/eco_$${pass/\//_}.log; \
	  ECO_PASS=$$pass $(OPENROAD) flow/stages/eco.tcl > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  grep -E "^eco:" $$log; \
	done
	$(PYTHON_EXE) flow/stages/layout_image.py $@ $(BUILD)/eco/$(DESIGN).lefs $(BUILD)/eco.png

$(BUILD)/eco/$(DESIGN).gds: $(BUILD)/eco/$(DESIGN).def
	$(PYTHON_EXE) flow/stages/gds.py $< $(BUILD)/eco/$(DESIGN).lefs $(BUILD)/eco/$(DESIGN).new.gds \
	  > $(BUILD)/eco_gds.log 2>&1 || (tail -20 $(BUILD)/eco_gds.log; exit 1)
	@mv $(BUILD)/eco/$(DESIGN).new.gds $@
	@tail -1 $(BUILD)/eco_gds.log

# CI: synthesis through placement, the flow's own checks, then the floorplan and scan targets
check-floorplan: $(BUILD)/place.odb
	CHECK_FLOORPLAN_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log
	@grep -q "^check_floorplan: PASS" $(BUILD)/check_floorplan.log

ci-flow: $(BUILD)/place.odb
	$(OPENROAD) flow/stages/checks.tcl 2>&1 | tee $(BUILD)/checks.log
	@grep -q "^checks: PASS" $(BUILD)/checks.log
	$(MAKE) -f mk/flow.mk check-floorplan
