# Hand-off views of lowland_tpf from the hand-off database, and our own check of them
#
# The views are built from files that the flow and the sign-off run leave behind: the hand-off database and
# GDS, and the sign-off run's parasitics. Each is taken as it stands, and a rule fails when one is older
# than the database, so that no view mixes two runs.

VIEWS_DB ?= $(BUILD)/$(LAYOUT)/$(DESIGN).odb
VIEWS_GDS ?= $(BUILD)/$(LAYOUT)/$(DESIGN).gds
VIEWS_DEF ?= $(BUILD)/$(LAYOUT)/$(DESIGN).def
VIEWS_SPEF_DIR ?= $(SIGNOFF_RUN)/parasitics
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)_work
VIEWS_OPENROAD := openroad -no_splash -exit -threads 4
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func scan_shift
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
VIEWS_SCRIPTS := flow/lowland_tpf/setup.tcl flow/lib/common.tcl flow/lib/openroad.tcl
VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .v .pg.v)
VIEWS_SPEF := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(DESIGN)_%.spef)
VIEWS_SDC := $(VIEWS_MODES:%=$(VIEWS_DIR)/$(DESIGN)_%.sdc)
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(addprefix $(VIEWS_DIR)/$(DESIGN)_$(corner),.lib _early.lib))
VIEWS_CELLS := $(VIEWS_DIR)/$(DESIGN)_cells.rpt
VIEWS_FILES := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SPEF) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_CELLS)

.PHONY: views own-views check-scripts-views pin-map

views: $(VIEWS_FILES)
	@ls -l $(VIEWS_FILES)

# Fail unless a source file exists and is no older than the database: file, what makes it again
define views_fresh
	@test -f $(1) || (echo "views: no $(1); $(2)"; exit 1)
	@test ! $(VIEWS_DB) -nt $(1) || (echo "views: $(1) is older than $(VIEWS_DB); $(2)"; exit 1)
endef

# GDS and parasitics, as the flow and the sign-off run wrote them
$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DB)
	$(call views_fresh,$(VIEWS_GDS),run make gds)
	@mkdir -p $(@D)
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB)
	$(call views_fresh,$(VIEWS_SPEF_DIR)/$*.spef,run the sign-off on this database)
	@mkdir -p $(@D)
	cp $(VIEWS_SPEF_DIR)/$*.spef $@

# Abstract and netlists
$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/stages/views_layout.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) $(VIEWS_OPENROAD) flow/stages/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/layout.log; exit 1)
	@grep "^views:" $(VIEWS_WORK)/layout.log

# Constraints by mode, with every corner's parasitics
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) flow/stages/views_sdc.tcl flow/sdc/%.sdc flow/sdc/$(DESIGN).sdc $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_MODE=$* $(VIEWS_OPENROAD) flow/stages/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1)

# The cell-list check of the hand-off database, shipped as its report: the approved list's rules as derived
# from the installed kit, instances by master, the SLVT share and the verdict. A failing check ships nothing.
$(VIEWS_CELLS): $(VIEWS_DB) scripts/check_cells.tcl $(CELLS)/approved.txt
	@mkdir -p $(VIEWS_WORK) $(@D)
	CHECK_CELLS_DB=$(VIEWS_DB) $(VIEWS_OPENROAD) scripts/check_cells.tcl > $(VIEWS_WORK)/cells.rpt 2>&1 \
	  || (tail -5 $(VIEWS_WORK)/cells.rpt; exit 1)
	@grep "^check_cells: PASS" $(VIEWS_WORK)/cells.rpt
	@grep -v -E "^(OpenROAD|Features|This program|Type 'help'|\[INFO ODB)" $(VIEWS_WORK)/cells.rpt > $@

# Timing models, late and early, one corner in each session
define views_timing
$(VIEWS_DIR)/$(DESIGN)_$(1).lib $(VIEWS_DIR)/$(DESIGN)_$(1)_early.lib &: $(VIEWS_DB) $(VIEWS_DIR)/$(DESIGN)_$(1).spef \
    $(VIEWS_DIR)/$(DESIGN)_func.sdc flow/stages/views_timing.tcl $(VIEWS_SCRIPTS)
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEWS_CORNER=$(1) $(VIEWS_OPENROAD) flow/stages/views_timing.tcl > $(VIEWS_WORK)/timing_$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/timing_$(1).log; exit 1)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_timing,$(corner))))

# Own check of the views, which own-checks runs too: it builds the views first
VIEWS_JOBS ?= 4
VIEWS_CHECK := $(PYTHON_EXE) scripts/check_views --jobs $(VIEWS_JOBS)
CHECKS_NAMES += views

own-views: views
	$(call checks_run,check_views,$(VIEWS_CHECK) $(VIEWS_DIR) --def $(VIEWS_DEF) --work $(CHECKS_DIR)/views)

# Bad cases: each makes a copy of the views with one fault, and the check must find it. Each runs only
# the part of the check that reads the faulty view.
VIEWS_CASES := $(CHECKS_CASES)/views
VIEWS_CASE_CHECK = $(VIEWS_CHECK) $(VIEWS_CASES)/$(1) --def $(VIEWS_DEF) --work $(VIEWS_CASES)/$(1).work

check-scripts: check-scripts-views

check-scripts-views: views
	@mkdir -p $(VIEWS_CASES)
	@for name in missing lef_pin_moved lef_pin_missing sdc_outside spef_net_missing lib_arc_changed lib_early_arc_changed; do \
	  $(PYTHON_EXE) tests/cases/views_$$name.py $(VIEWS_DIR) $(VIEWS_CASES)/$$name > $(VIEWS_CASES)/$$name.edit.log 2>&1 \
	    || { cat $(VIEWS_CASES)/$$name.edit.log; exit 1; }; \
	done
	$(call checks_expect_fail,views_missing,check_views,1 views missing,$(call VIEWS_CASE_CHECK,missing))
	$(call checks_expect_fail,views_lef_pin_moved,check_views,LEF pin lookup_req_valid on M4 .* has no GDS pin shape,$(call VIEWS_CASE_CHECK,lef_pin_moved) --only layout)
	$(call checks_expect_fail,views_lef_pin_missing,check_views,netlist port hint_valid has no LEF pin,$(call VIEWS_CASE_CHECK,lef_pin_missing) --only layout)
	$(call checks_expect_fail,views_sdc_outside,check_views,lowland_tpf_func.sdc:3 is not a plain constraint,$(call VIEWS_CASE_CHECK,sdc_outside) --only sdc)
	$(call checks_expect_fail,views_spef_net_missing,check_views,1 driven nets with loads have no SPEF net,$(call VIEWS_CASE_CHECK,spef_net_missing) --only spef --corners SS)
	$(call checks_expect_fail,views_lib_arc_changed,check_views,late model differs from flat timing by 25.0 ps,$(call VIEWS_CASE_CHECK,lib_arc_changed) --only liberty --corners SS)
# The early case moves one arc by 25 ps, and the model itself stands up to about 1.1 ps from flat timing
# (route_11: 1.1 ps), so the check reads 25 ps give or take that: 23.9 ps on route_11, 24 to 25 ps before.
	$(call checks_expect_fail,views_lib_early_arc_changed,check_views,early model differs from flat timing by 2[3-6]\.[0-9] ps,$(call VIEWS_CASE_CHECK,lib_early_arc_changed) --only liberty --corners SS)

# Pin map for the integration notes, from the abstract; RUN names the run in its title note
pin-map: $(VIEWS_DIR)/$(DESIGN).lef
	$(PYTHON_EXE) scripts/pin_map.py $< $(if $(RUN), --source " of run $(RUN)") > doc/pin_map.rst
