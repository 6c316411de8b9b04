# Ortler-VFE physical flow
NUM_THREADS ?= 4
BUILD ?= build
LONGLIFE ?= build/longlife
DESIGNS ?= designs
CONSTRAINTS ?= constraints
PYTHON ?= $(or $(PYTHON_EXE),python3)
YOSYS ?= yosys
OPENROAD ?= openroad
CLOCK_PS := 8680
VIEW_CORNERS := slow_1p08V_125C_aged typ_1p20V_25C fast_1p32V_m40C

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.SECONDEXPANSION:
.PHONY: FORCE area-slice ci-flow help longlife signoff strip-wires-top views-slice views-top

help:
	@echo "make synth-slice floorplan-slice global-place-slice place-slice views-slice check-slice"
	@echo "make synth-top floorplan-top global-place-top place-top check-top"
	@echo "make picture-slice picture-top routed-picture-slice routed-picture-top clock-picture-top pictures-routed"
	@echo "make longlife | ci-flow | check-fault-slice | check-fault-top"

# Block settings
place_density_vfe_slice := 0.64
place_density_vfe_top := 0.60
aged_libs := $(LONGLIFE)/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
  $(LONGLIFE)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C_aged.lib \
  $(LONGLIFE)/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C_aged.lib
slice_views := $(BUILD)/vfe_slice/views/vfe_slice.lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/vfe_slice/views/vfe_slice_$(corner).lib)
rtl_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json)
stage_env = BLOCK=$* BUILD_DIR=$(BUILD)/$* FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  SDC_FILE=$(CONSTRAINTS)/$*/func.sdc PLACE_DENSITY=$(place_density_$*)
session_inputs = flow/stages/common.tcl flow/$$*/setup.tcl $$(wildcard flow/$$*/wire_rc.tcl) \
  $$(wildcard $(CONSTRAINTS)/$$*/*.sdc) \
  $$(if $$(filter vfe_top,$$*),$(slice_views))
openroad = mkdir -p $(BUILD)/$*/logs && env $(stage_env) $(2) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
  -exit -log $(BUILD)/$*/logs/$(1).log

# Content stamps
# A stage reruns only when the hash of its inputs changes. The stamp is rewritten only then, so make sees dates
# move with content and not with every touch. The release script runs two makes at once over the slice's stages,
# so each writes its own scratch copy: with one shared name, one make compared a copy that the other was still
# writing, replaced the stamp and ran the stage again.
define stamp
	@mkdir -p $(@D); \
	new=$@.$$$$.new; \
	sha256sum $(filter-out FORCE,$^) $(1) > $$new; \
	echo "$(2)" >> $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Aged libraries and the clock rule
$(aged_libs) $(LONGLIFE)/clock_ndr.tcl &: $(wildcard scripts/longlife_setup.py)
	$(PYTHON) scripts/longlife_setup.py

longlife: $(aged_libs) $(LONGLIFE)/clock_ndr.tcl

# Synthesis
$(BUILD)/%/1_synth.inputs: flow/synth.tcl $(aged_libs) $(DESIGNS)/%.json FORCE
	$(call stamp,$(call rtl_files,$*),clock_ps=$(CLOCK_PS))

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.inputs
	mkdir -p $(BUILD)/$*/logs
	env $(stage_env) RTL_FILES="$(call rtl_files,$*)" CLOCK_PS=$(CLOCK_PS) \
	  $(YOSYS) -q -l $(BUILD)/$*/logs/1_synth.log -c flow/synth.tcl

# Floorplan
$(BUILD)/%/2_floorplan.inputs: $(BUILD)/%/1_synth.v flow/stages/floorplan.tcl flow/%/floorplan.tcl $(session_inputs) FORCE
	$(call stamp)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.inputs
	$(call openroad,2_floorplan) flow/stages/floorplan.tcl

# Placement
$(BUILD)/%/3_1_global_place.inputs: $(BUILD)/%/2_floorplan.odb flow/stages/global_place.tcl flow/%/placement_edits.tcl \
    $(session_inputs) FORCE
	$(call stamp,,density=$(place_density_$*))

$(BUILD)/%/3_1_global_place.odb: $(BUILD)/%/3_1_global_place.inputs
	$(call openroad,3_1_global_place) flow/stages/global_place.tcl

$(BUILD)/%/3_place.inputs: $(BUILD)/%/3_1_global_place.odb flow/stages/place.tcl flow/stages/scan.tcl flow/stages/spares.tcl flow/%/eco.tcl $(session_inputs) FORCE
	$(call stamp)

$(BUILD)/%/3_place.odb: $(BUILD)/%/3_place.inputs
	$(call openroad,3_place) flow/stages/place.tcl

# Views of the slice for the top
# The top is built on the routed slice's views. CI writes them from the placed slice instead
# (VIEW_SOURCE=3_place), which serves the top's early checks. Each Liberty corner is written in a session of
# its own, because with several corners loaded every view gets the slow clock-to-output.
VIEW_SOURCE ?= 6_final
view_session = mkdir -p $(BUILD)/vfe_slice/logs $(BUILD)/vfe_slice/views && \
  env BLOCK=vfe_slice BUILD_DIR=$(BUILD)/vfe_slice FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  SDC_FILE=$(CONSTRAINTS)/vfe_slice/func.sdc VIEW=$(1) VIEW_SOURCE=$(VIEW_SOURCE) \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_slice/logs/view_$(1).log flow/stages/views.tcl

$(BUILD)/vfe_slice/views/views.inputs: $(BUILD)/vfe_slice/$(VIEW_SOURCE).odb flow/stages/views.tcl flow/stages/common.tcl \
    flow/stages/parasitics.tcl \
    flow/vfe_slice/setup.tcl $(wildcard $(CONSTRAINTS)/vfe_slice/*.sdc) FORCE
	$(call stamp,$(if $(filter 6_final,$(VIEW_SOURCE)),$(BUILD)/vfe_slice/6_final.spef),source=$(VIEW_SOURCE))

$(BUILD)/vfe_slice/views/vfe_slice.lef: $(BUILD)/vfe_slice/views/views.inputs
	$(call view_session,lef)

$(BUILD)/vfe_slice/views/vfe_slice_%.lib: $(BUILD)/vfe_slice/views/views.inputs
	$(call view_session,$*)

# Hand-off views of the top for chip integration, written the same way from the routed top
top_views := $(BUILD)/vfe_top/views/vfe_top.lef \
  $(foreach corner,$(VIEW_CORNERS),$(BUILD)/vfe_top/views/vfe_top_$(corner).lib)
top_view_session = mkdir -p $(BUILD)/vfe_top/logs $(BUILD)/vfe_top/views && \
  env BLOCK=vfe_top BUILD_DIR=$(BUILD)/vfe_top FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  SDC_FILE=$(CONSTRAINTS)/vfe_top/func.sdc VIEW=$(1) VIEW_SOURCE=6_final \
  $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_top/logs/view_$(1).log flow/stages/views.tcl

$(BUILD)/vfe_top/views/views.inputs: $(BUILD)/vfe_top/6_final.odb flow/stages/views.tcl flow/stages/common.tcl \
    flow/stages/parasitics.tcl \
    flow/vfe_top/setup.tcl flow/vfe_top/wire_rc.tcl $(wildcard $(CONSTRAINTS)/vfe_top/*.sdc) $(slice_views) FORCE
	$(call stamp,$(BUILD)/vfe_top/6_final.spef)

$(BUILD)/vfe_top/views/vfe_top.lef: $(BUILD)/vfe_top/views/views.inputs
	$(call top_view_session,lef)

$(BUILD)/vfe_top/views/vfe_top_%.lib: $(BUILD)/vfe_top/views/views.inputs
	$(call top_view_session,$*)

# Floorplan and scan targets on the placed block
# The report stays on failure, and the .ok stamp marks a pass.
$(BUILD)/%/reports/check_floorplan.ok: $(BUILD)/%/3_place.odb scripts/check_floorplan.tcl
	$(call openroad,check_floorplan) scripts/check_floorplan.tcl
	touch $@

# The same check with deliberate faults planted must fail on exactly those faults, or the check itself is broken.
check-fault-%: $(BUILD)/vfe_%/3_place.odb scripts/check_floorplan.tcl tests/fixtures/floorplan_faults.tcl
	@mkdir -p $(BUILD)/vfe_$*/logs
	@if env BLOCK=vfe_$* BUILD_DIR=$(BUILD)/vfe_$* FAULTS=tests/fixtures/floorplan_faults.tcl REPORT=check_floorplan_faults.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_$*/logs/check_fault.log \
	    scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a faulty vfe_$* layout"; exit 1; \
	fi
	@for target in pin_sides scan_flops signal_layers spare_groups spare_reach; do \
	  scripts/caught.sh "^FAIL $$target " $(BUILD)/vfe_$*/reports/check_floorplan_faults.txt || \
	    { echo "check_floorplan missed the $$target fault"; exit 1; }; \
	done
	@echo "check_floorplan caught every planted fault in vfe_$*"

# Constraint check in each mode
# The reports stay on failure, and the .ok stamp marks a clean pass of both modes.
$(BUILD)/%/reports/constraints.ok: $(BUILD)/%/3_1_global_place.odb flow/stages/constraints.tcl $(session_inputs)
	$(call openroad,constraints_func) flow/stages/constraints.tcl
	$(call openroad,constraints_shift,SDC_FILE=$(CONSTRAINTS)/$*/shift.sdc) flow/stages/constraints.tcl
	touch $@

# Area and wire measurements
# The slice's placed area by unit and kind of cell, and the top's east-west wires in the south strip by group.
$(BUILD)/vfe_slice/reports/area_by_unit.txt: $(BUILD)/vfe_slice/3_place.odb scripts/area_by_unit.tcl
	ODB=$< NETLIST=$(BUILD)/vfe_slice/1_synth.v OUT=$@.new $(OPENROAD) -no_init -no_splash -exit scripts/area_by_unit.tcl
	mv $@.new $@
	cat $@

$(BUILD)/vfe_top/reports/strip_wires.txt: $(BUILD)/vfe_top/6_final.odb scripts/strip_wires.py
	$(PYTHON) scripts/strip_wires.py $(BUILD)/vfe_top/6_final.def --lef $(BUILD)/vfe_slice/views/vfe_slice.lef \
	  --lef $(kit_lef)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef > $@.new
	mv $@.new $@
	cat $@

area-slice: $(BUILD)/vfe_slice/reports/area_by_unit.txt ;
strip-wires-top: $(BUILD)/vfe_top/reports/strip_wires.txt ;

# Layout pictures for the documentation
kit_lef := $(PDK_ROOT)/ihp-sg13g2/libs.ref
picture_lefs_vfe_slice := $(kit_lef)/sg13g2_stdcell/lef/sg13g2_tech.lef $(kit_lef)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
picture_lefs_vfe_top := $(picture_lefs_vfe_slice) \
  $(kit_lef)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
  $(kit_lef)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(BUILD)/vfe_slice/views/vfe_slice.lef

doc/%_placed.png: $(BUILD)/%/3_place.odb scripts/layout_picture.py
	$(PYTHON) scripts/layout_picture.py --odb $< --out $@ --openroad $(OPENROAD) $(addprefix --lef ,$(picture_lefs_$*))

# Short names
synth-%: $(BUILD)/vfe_%/1_synth.v ;
floorplan-%: $(BUILD)/vfe_%/2_floorplan.odb ;
global-place-%: $(BUILD)/vfe_%/3_1_global_place.odb ;
place-%: $(BUILD)/vfe_%/3_place.odb ;
check-%: $(BUILD)/vfe_%/reports/check_floorplan.ok ;
constraints-%: $(BUILD)/vfe_%/reports/constraints.ok ;
views-slice: $(slice_views) ;
views-top: $(top_views) ;
picture-%: doc/vfe_%_placed.png ;

# Continuous integration: the slice through global placement, with its constraints checked in both modes
ci-flow: global-place-slice constraints-slice

# Release: both levels to GDS, sign-off and the project's checks, in hours
signoff:
	NUM_THREADS=$(NUM_THREADS) scripts/signoff.sh

FORCE:
include flow/backend.mk
include flow/checks.mk
include flow/sim.mk
include flow/tests.mk
include flow/handoff.mk
include flow/pictures.mk
