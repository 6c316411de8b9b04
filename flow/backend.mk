# Clock tree, routing and final views, included at the end of the Makefile

# Clock tree
$(BUILD)/%/4_cts.inputs: $(BUILD)/%/3_place.odb flow/stages/cts.tcl flow/%/clock.tcl $(LONGLIFE)/clock_ndr.tcl \
    $(session_inputs) FORCE
	$(call stamp)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/4_cts.inputs
	$(call openroad,4_cts) flow/stages/cts.tcl

# Global route
$(BUILD)/%/5_1_grt.inputs: $(BUILD)/%/4_cts.odb flow/stages/global_route.tcl $(session_inputs) FORCE
	$(call stamp)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/5_1_grt.inputs
	$(call openroad,5_1_grt) flow/stages/global_route.tcl

# Detailed route
# The clock trunks are routed in a session of their own, and the signals around them in a second one.
$(BUILD)/%/5_2_route.inputs: $(BUILD)/%/5_1_grt.odb flow/stages/trunk_route.tcl flow/stages/detail_route.tcl \
    flow/stages/trunks.tcl $(session_inputs) FORCE
	$(call stamp)

$(BUILD)/%/5_2_route.odb: $(BUILD)/%/5_2_route.inputs
	$(call openroad,5_2_route_trunks) flow/stages/trunk_route.tcl
	$(call openroad,5_2_route) flow/stages/detail_route.tcl

# Timing ECO on the routed database
$(BUILD)/%/5_3_eco.inputs: $(BUILD)/%/5_2_route.odb flow/stages/route_eco.tcl flow/stages/parasitics.tcl \
    $(session_inputs) FORCE
	$(call stamp,$(BUILD)/$*/5_2_route.spef)

# A round's new route moves the clock wires and other nets beside the repairs, so up to three more rounds follow
# on the ECO's own output. A round that finds nothing to repair copies its input. The antenna diodes of the
# third round put the scan enable's branch at 1.26 ns, and a fourth round repaired it (run 48).
$(BUILD)/%/5_3_eco.odb: $(BUILD)/%/5_3_eco.inputs
	$(call openroad,5_3_eco) flow/stages/route_eco.tcl
	for round in 2 3 4; do \
	  for extension in odb spef; do mv $(BUILD)/$*/5_3_eco.$$extension $(BUILD)/$*/5_3_eco_before_$$round.$$extension; done; \
	  $(call openroad,5_3_eco_round_$$round,ECO_FROM=5_3_eco_before_$$round) flow/stages/route_eco.tcl; \
	done

# Final database, DEF, netlist and GDS
# The top's GDS takes in the slice's, so the slice goes first.
$(BUILD)/%/6_final.inputs: $(BUILD)/%/5_3_eco.odb flow/stages/finish.tcl flow/stages/parasitics.tcl $(session_inputs) \
    $$(if $$(filter vfe_top,$$*),$(BUILD)/vfe_slice/6_final.gds) FORCE
	$(call stamp)

# The database is the stage's one target, and the other files follow it. As targets of the same pattern rule,
# each file that make reached after the stamp's recipe had run was made again, and the slice's final stage ran
# once more in every later make of the top (run 34).
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.inputs
	$(call openroad,6_final) flow/stages/finish.tcl

$(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef $(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.odb ;

# Clock trunk check on the routed block
# The report stays on failure, and the .ok stamp marks a pass.
$(BUILD)/%/reports/check_clock_trunks.ok: $(BUILD)/%/6_final.odb scripts/check_clock_trunks.tcl
	$(call openroad,check_clock_trunks) scripts/check_clock_trunks.tcl
	touch $@

# The same check on a copy with four spoiled trunks must fail on each of them, or the check itself is broken.
# The spacing fault names the planted neighbour too.
check-trunks-fault-%: $(BUILD)/vfe_%/6_final.odb scripts/check_clock_trunks.tcl
	@mkdir -p $(BUILD)/vfe_$*/logs
	@if env BLOCK=vfe_$* BUILD_DIR=$(BUILD)/vfe_$* FAULTS=1 REPORT=check_clock_trunks_faults.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_$*/logs/check_trunks_fault.log \
	    scripts/check_clock_trunks.tcl > /dev/null; then \
	  echo "check_clock_trunks passed a faulty vfe_$* layout"; exit 1; \
	fi
	@report=$(BUILD)/vfe_$*/reports/check_clock_trunks_faults.txt; \
	for fault in "rule:has no clock rule" "layer:runs on Metal3" "width:has a 0.20 um wire on Metal5" \
	    "spacing:is 0.21 um from"; do \
	  kind=$${fault%%:*}; \
	  net=$$(awk -v kind=$$kind '$$1 == "PLANTED" && $$2 == kind { print $$3 }' $$report); \
	  other=$$(awk -v kind=$$kind '$$1 == "PLANTED" && $$2 == kind && NF > 3 { print " " $$4 " on" }' $$report); \
	  test -n "$$net" || { echo "check_clock_trunks planted no $$kind fault in vfe_$*"; exit 1; }; \
	  scripts/caught.sh -F "FAIL $$net $${fault#*:}$$other" $$report || \
	    { echo "check_clock_trunks missed the $$kind fault on $$net"; exit 1; }; \
	done
	@echo "check_clock_trunks caught every planted fault in vfe_$*"

# The same check on the global route's guides, before detailed routing, and its planted faults
$(BUILD)/%/reports/check_clock_trunks_5_1_grt.ok: $(BUILD)/%/5_1_grt.odb scripts/check_clock_trunks.tcl
	$(call openroad,check_clock_trunks_5_1_grt,DATABASE=$(BUILD)/$*/5_1_grt.odb REPORT=check_clock_trunks_5_1_grt.txt) \
	  scripts/check_clock_trunks.tcl
	touch $@

check-trunks-grt-fault-%: $(BUILD)/vfe_%/5_1_grt.odb scripts/check_clock_trunks.tcl
	@mkdir -p $(BUILD)/vfe_$*/logs
	@if env BLOCK=vfe_$* BUILD_DIR=$(BUILD)/vfe_$* DATABASE=$(BUILD)/vfe_$*/5_1_grt.odb FAULTS=1 \
	    REPORT=check_clock_trunks_5_1_grt_faults.txt $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
	    -log $(BUILD)/vfe_$*/logs/check_trunks_grt_fault.log scripts/check_clock_trunks.tcl > /dev/null; then \
	  echo "check_clock_trunks passed a faulty vfe_$* global route"; exit 1; \
	fi
	@report=$(BUILD)/vfe_$*/reports/check_clock_trunks_5_1_grt_faults.txt; \
	for fault in "rule:has no clock rule" "layer:runs on Metal3" "top:runs on TopMetal1"; do \
	  net=$$(awk -v kind=$${fault%%:*} '$$1 == "PLANTED" && $$2 == kind { print $$3 }' $$report); \
	  scripts/caught.sh -F "FAIL $$net $${fault#*:}" $$report || \
	    { echo "check_clock_trunks missed the $${fault%%:*} fault on $$net"; exit 1; }; \
	done
	@echo "check_clock_trunks caught every planted fault in the global route of vfe_$*"

# Clock transition at the aged slow corner
# The report stays on failure, and the .ok stamp marks a pass.
$(BUILD)/%/reports/clock_transition.ok: $(BUILD)/%/6_final.odb $(BUILD)/%/6_final.spef scripts/check_clock_transition.tcl \
    $(session_inputs)
	$(call openroad,clock_transition) scripts/check_clock_transition.tcl
	touch $@

# The same check with 2 pF on one leaf net must fail on that net's pins.
check-clock-transition-fault-%: $(BUILD)/vfe_%/6_final.odb $(BUILD)/vfe_%/6_final.spef scripts/check_clock_transition.tcl
	@mkdir -p $(BUILD)/vfe_$*/logs
	@if env BLOCK=vfe_$* BUILD_DIR=$(BUILD)/vfe_$* FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
	    SDC_FILE=$(CONSTRAINTS)/vfe_$*/func.sdc FAULT=1 REPORT=clock_transition_faults.txt \
	    $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit -log $(BUILD)/vfe_$*/logs/clock_transition_fault.log \
	    scripts/check_clock_transition.tcl > /dev/null; then \
	  echo "check_clock_transition passed vfe_$* with a loaded leaf net"; exit 1; \
	fi
	@scripts/caught.sh -E "^FAIL \S+ leaf transition [0-9.]+ ns over 0.6 ns" $(BUILD)/vfe_$*/reports/clock_transition_faults.txt || \
	  { echo "check_clock_transition failed vfe_$* for another reason"; exit 1; }
	@echo "check_clock_transition caught the loaded leaf net in vfe_$*"

# Short names
cts-%: $(BUILD)/vfe_%/4_cts.odb ;
global-route-%: $(BUILD)/vfe_%/5_1_grt.odb ;
route-%: $(BUILD)/vfe_%/5_2_route.odb ;
eco-%: $(BUILD)/vfe_%/5_3_eco.odb ;
final-%: $(BUILD)/vfe_%/6_final.gds ;
check-trunks-%: $(BUILD)/vfe_%/reports/check_clock_trunks.ok ;
check-trunks-grt-%: $(BUILD)/vfe_%/reports/check_clock_trunks_5_1_grt.ok ;
clock-transition-%: $(BUILD)/vfe_%/reports/clock_transition.ok ;
