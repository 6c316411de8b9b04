# Targets on the routed blocks, both levels' IR drop together and flat timing, included at the end of the Makefile
STA ?= sta
SIGNOFF_DIR ?= $(BUILD)/signoff
CHECKS_DIR := $(BUILD)/checks
ir_reports := $(SIGNOFF_DIR)/vfe_slice/report.json $(SIGNOFF_DIR)/vfe_top/report.json
flat_corners := slow_1p08V_125C_aged fast_1p32V_m40C
.PHONY: check-corner-libs check-corner-libs-fault antenna-strict-top ir-total ir-total-fault flat-timing flat-timing-hold-slow flat-timing-fault ir-estimate-top check-rail-vias-top check-rail-vias-fault-top

# Floorplan targets on the routed block
# The report stays on failure, and the .ok stamp marks a pass.
$(BUILD)/%/reports/check_floorplan_6_final.ok: $(BUILD)/%/6_final.odb scripts/check_floorplan.tcl
	$(call openroad,check_floorplan_6_final,DATABASE=6_final.odb) scripts/check_floorplan.tcl
	touch $@

# The planted faults of the placed block, and a widened slice channel at the top, must fail on the routed block too.
check-final-fault-%: $(BUILD)/vfe_%/6_final.odb scripts/check_floorplan.tcl tests/fixtures/floorplan_faults.tcl \
    tests/fixtures/final_faults.tcl
	@mkdir -p $(BUILD)/vfe_$*/logs
	@if env BLOCK=vfe_$* BUILD_DIR=$(BUILD)/vfe_$* DATABASE=6_final.odb FAULTS=tests/fixtures/final_faults.tcl \
	    REPORT=check_floorplan_6_final_faults.txt $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $(BUILD)/vfe_$*/logs/check_final_fault.log scripts/check_floorplan.tcl > /dev/null; then \
	  echo "check_floorplan passed a faulty routed vfe_$*"; exit 1; \
	fi
	@for target in pin_sides scan_flops signal_layers spare_groups spare_reach $(if $(filter top,$*),channel_widths); do \
	  scripts/caught.sh "^FAIL $$target " $(BUILD)/vfe_$*/reports/check_floorplan_6_final_faults.txt || \
	    { echo "check_floorplan missed the $$target fault"; exit 1; }; \
	done
	@echo "check_floorplan caught every planted fault in the routed vfe_$*"

# Antenna ratios of the routed top with its slices, diffusion protecting only the layers where it is joined
# The kit's deck counts any diffusion on a net as protection, even a driver that only a higher metal joins, and
# sign-off's antenna check passes such nets too. The script runs a copy of that deck, written under build/,
# without that allowance.
antenna-strict-top: $(BUILD)/vfe_top/6_final.gds scripts/antenna_strict.py
	@mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/antenna_strict.py $< vfe_top $(CHECKS_DIR)/antenna_strict | \
	  tee $(CHECKS_DIR)/antenna_strict_top.txt

# Static IR drop of both levels per rail
# Each level's share is judged by sign-off, and their sum here, from the reports of whole runs at both levels.
ir-total: scripts/ir_total.py
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/ir_total.py $(ir_reports) | tee $(CHECKS_DIR)/ir_total.txt

# Doctored copies of both reports must each fail for their own fault: a drop over the sum's limit, a missing
# figure, an ir check that did not run, and a missing report.
ir-total-fault: scripts/ir_total.py tests/fixtures/ir_report_faults.py
	@rm -rf $(CHECKS_DIR)/ir_faults
	$(PYTHON) tests/fixtures/ir_report_faults.py $(ir_reports) $(CHECKS_DIR)/ir_faults
	@for case in over_limit missing_figure not_run missing_report; do \
	  folder=$(CHECKS_DIR)/ir_faults/$$case; \
	  if $(PYTHON) scripts/ir_total.py $$folder/slice.json $$folder/top.json > $$folder/result.txt; then \
	    echo "ir_total passed the $$case reports"; exit 1; \
	  fi; \
	  scripts/caught.sh -E -f $$folder/expect.txt $$folder/result.txt || \
	    { echo "ir_total failed the $$case reports for another reason"; cat $$folder/result.txt; exit 1; }; \
	done
	@echo "ir_total failed every doctored report"

# Flat timing of the top with the four slices
# Each corner runs in a session of its own: setup at the aged slow corner and hold at the fast one. The netlists
# and parasitics come from whole sign-off runs of both levels, and the script fails on any that is missing.
flat_session = env CORNER=$(1) SIGNOFF_DIR=$(SIGNOFF_DIR) LONGLIFE_DIR=$(LONGLIFE) $(2) \
  $(STA) -no_init -no_splash -threads $(NUM_THREADS) -exit scripts/flat_timing.tcl

flat-timing: $(addprefix flat-timing-,$(flat_corners)) flat-timing-hold-slow
	@cat $(foreach corner,$(flat_corners),$(CHECKS_DIR)/flat_$(corner).txt) $(CHECKS_DIR)/flat_slow_1p08V_125C_aged_hold.txt

flat-timing-hold-slow: scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_DIR)
	$(call flat_session,slow_1p08V_125C_aged,REPORT_DIR=$(CHECKS_DIR) CHECK=hold) 2>&1 | \
	  tee $(CHECKS_DIR)/flat_slow_1p08V_125C_aged_hold.log

flat-timing-%: scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_DIR)
	$(call flat_session,$*,REPORT_DIR=$(CHECKS_DIR)) 2>&1 | tee $(CHECKS_DIR)/flat_$*.log

# The slice's parasitics given as the top's must fail on names that are not found and on unannotated nets.
flat-timing-fault: scripts/flat_timing.tcl
	@mkdir -p $(CHECKS_DIR)
	@if $(call flat_session,fast_1p32V_m40C,REPORT_DIR=$(CHECKS_DIR)/flat_fault \
	    TOP_SPEF=$(SIGNOFF_DIR)/vfe_slice/parasitics/fast_1p32V_m40C.spef) > $(CHECKS_DIR)/flat_fault.log; then \
	  echo "flat_timing passed the slice's parasitics as the top's"; exit 1; \
	fi
	@scripts/caught.sh -E "^names not found +[1-9]" $(CHECKS_DIR)/flat_fault/flat_fast_1p32V_m40C.txt
	@scripts/caught.sh -E "^unannotated +[1-9]" $(CHECKS_DIR)/flat_fault/flat_fast_1p32V_m40C.txt
	@echo "flat_timing failed the wrong parasitics"

# Static drop of the top on sign-off's feed points, at a stage before routing
# The instance power comes from a session with the views, and the drop from one without them. Each slice counts
# with its own run's workload power, as in sign-off. The report stays on failure.
IR_STAGE ?= 4_cts
SLICE_REPORT ?= $(SIGNOFF_DIR)/vfe_slice/report.json
top_session = env BLOCK=vfe_top BUILD_DIR=$(BUILD)/vfe_top FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  SDC_FILE=$(CONSTRAINTS)/vfe_top/func.sdc STAGE=$(IR_STAGE) SLICE_REPORT=$(SLICE_REPORT) $(OPENROAD) -no_init -no_splash \
  -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_top/logs/$(1)_$(IR_STAGE).log

$(BUILD)/vfe_top/reports/$(IR_STAGE)_drop.ok: $(BUILD)/vfe_top/$(IR_STAGE).odb flow/vfe_top/power_estimate.tcl \
    flow/vfe_top/drop_estimate.tcl signoff/vfe_top.toml signoff/vfe_top.limits.toml $(SLICE_REPORT)
	mkdir -p $(BUILD)/vfe_top/logs
	$(call top_session,power_estimate) flow/vfe_top/power_estimate.tcl
	$(call top_session,drop_estimate) flow/vfe_top/drop_estimate.tcl
	touch $@

# Vias on the top's Metal1 rails
# Each rail segment of the floorplan's grid must meet a via at least every 45 um (the strap pitch of one net is
# 37.8 um). The report stays on failure, and the .ok stamp marks a pass.
$(BUILD)/vfe_top/reports/check_rail_vias.ok: $(BUILD)/vfe_top/2_floorplan.odb scripts/check_rail_vias.tcl
	mkdir -p $(BUILD)/vfe_top/logs
	env BLOCK=vfe_top BUILD_DIR=$(BUILD)/vfe_top $(OPENROAD) -no_init -no_splash -threads 1 -exit \
	  -log $(BUILD)/vfe_top/logs/check_rail_vias.log scripts/check_rail_vias.tcl
	touch $@

# The grid of run 21, rebuilt on a copy with the macro grids' 10 um halo north and south, must fail on the rails
# beside the slices and the order RAMs, or the check itself is broken.
rail_fault_dir := $(BUILD)/vfe_top_rail_fault
$(rail_fault_dir)/2_floorplan.odb: $(BUILD)/vfe_top/1_synth.v flow/stages/floorplan.tcl flow/vfe_top/floorplan.tcl \
    flow/stages/common.tcl flow/vfe_top/setup.tcl flow/vfe_top/wire_rc.tcl $(slice_views)
	mkdir -p $(rail_fault_dir)/logs
	cp $(BUILD)/vfe_top/1_synth.v $(rail_fault_dir)/1_synth.v
	env BLOCK=vfe_top BUILD_DIR=$(rail_fault_dir) FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
	  SDC_FILE=$(CONSTRAINTS)/vfe_top/func.sdc GRID_HALO_NS=10.0 $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
	  -exit -log $(rail_fault_dir)/logs/2_floorplan.log flow/stages/floorplan.tcl > /dev/null

check-rail-vias-fault-top: $(rail_fault_dir)/2_floorplan.odb scripts/check_rail_vias.tcl
	@if env BLOCK=vfe_top BUILD_DIR=$(rail_fault_dir) REPORT=check_rail_vias_faults.txt $(OPENROAD) -no_init -no_splash \
	    -threads 1 -exit -log $(rail_fault_dir)/logs/check_rail_vias.log scripts/check_rail_vias.tcl > /dev/null; then \
	  echo "check_rail_vias passed the grid with the 10 um grid halo"; exit 1; \
	fi
	@report=$(rail_fault_dir)/reports/check_rail_vias_faults.txt; \
	scripts/caught.sh -E "^FAIL (VDD|VSS) rail .* largest via-free stretch ([0-9]{3,}|[5-9][0-9])\." $$report || \
	  { echo "check_rail_vias failed the 10 um grid halo for another reason"; cat $$report; exit 1; }
	@echo "check_rail_vias caught the rails without vias of the 10 um grid halo"

# Short names
check-final-%: $(BUILD)/vfe_%/reports/check_floorplan_6_final.ok ;
ir-estimate-top: $(BUILD)/vfe_top/reports/$(IR_STAGE)_drop.ok ;
check-rail-vias-top: $(BUILD)/vfe_top/reports/check_rail_vias.ok ;

# Liberty views of each corner in the sign-off configurations
# Every macro names its view at every corner, and no cell is defined twice at one corner. The sign-off
# command reports neither here: a kit macro named alone brings the kit's view of the un-aged corner too.
signoff_configs := signoff/vfe_slice.toml signoff/vfe_top.toml signoff/vfe_top_eco1.toml
corner_lib_faults := $(BUILD)/corner_lib_faults

check-corner-libs: scripts/check_corner_libs.py $(aged_libs)
	$(PYTHON) scripts/check_corner_libs.py $(signoff_configs)

# Copies of the top's configuration with a macro's views left out, and with the kit's un-aged SRAM view
# listed at the slow corner beside the aged one, must each fail for their own fault.
check-corner-libs-fault: scripts/check_corner_libs.py tests/fixtures/corner_lib_faults.py $(aged_libs)
	@rm -rf $(corner_lib_faults)
	@$(PYTHON) tests/fixtures/corner_lib_faults.py signoff/vfe_top.toml $(corner_lib_faults)
	@for case in no_view twice; do \
	  if $(PYTHON) scripts/check_corner_libs.py $(corner_lib_faults)/$$case.toml > $(corner_lib_faults)/$$case.txt; then \
	    echo "check_corner_libs passed the $$case configuration"; exit 1; \
	  fi; \
	done
	@scripts/caught.sh -F "corner slow_1p08V_125C_aged: macro RM_IHPSG13_2P_512x32_c2_bm_bist names no Liberty view" \
	  $(corner_lib_faults)/no_view.txt || { echo "check_corner_libs failed no_view for another reason"; exit 1; }
	@scripts/caught.sh -F "corner slow_1p08V_125C_aged: cell RM_IHPSG13_2P_512x32_c2_bm_bist is defined 2 times" \
	  $(corner_lib_faults)/twice.txt || { echo "check_corner_libs failed twice for another reason"; exit 1; }
	@echo "check_corner_libs caught both planted faults"
