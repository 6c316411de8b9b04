# Release 1.2's own checks on the ECO's routed top, and the ECO's own targets, included at the end of the Makefile
.PHONY: eco-checks eco-check-start eco-targets eco-targets-fault

ifdef ECO_CHECKS

# Inner make (BUILD = build/eco1, BASE_BUILD = build)

# ECO layout
# The ECO's final files are taken as they are, and a missing one stops the check. Without these rules the
# stages' pattern rules would take them, and since a stage's stamp hashes the names of its inputs, every stage
# from synthesis would run again under build/eco1.
eco_layout := $(addprefix $(BUILD)/vfe_top/6_final,.odb .def .v .spef .gds)
$(eco_layout):
	@echo "$@ is missing. The ECO's layout is written by make eco-top."; exit 1

# The ECO leaves the scan chains as they are, so the chain report is the base's.
$(BUILD)/vfe_top/reports/scan_chains.txt: $(BASE_BUILD)/vfe_top/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# Four-state simulation with the patched RTL
eco_design := $(DESIGNS)/vfe_top_eco1.json

$(BUILD)/sim/four_state_vfe_top_eco1.ok: $(call sim_netlist,vfe_top) $(call sim_netlist,vfe_slice) $(eco_design) \
    $(call rtl_files,vfe_top_eco1) $(four_state_files)
	@mkdir -p $(@D)
	BUILD=$(BUILD) scripts/four_state_sim.sh vfe_top --design $(eco_design) --out $(BUILD)/sim/four_state_vfe_top_eco1 \
	  | tee $(BUILD)/sim/four_state_vfe_top_eco1.log
	touch $@

xsim-top: $(BUILD)/sim/four_state_vfe_top_eco1.ok ;

# ECO targets
# The report stays on failure, and the .ok stamp marks a pass.
eco_targets_session = env BASE_ODB=$(1) ECO_ODB=$(2) REPORT=$(3) $(OPENROAD) -no_init -no_splash -threads 1 -exit \
  scripts/eco_targets.tcl

$(CHECKS_DIR)/eco_targets.ok: $(BASE_BUILD)/vfe_top/6_final.odb $(BUILD)/vfe_top/6_final.odb scripts/eco_targets.tcl
	@mkdir -p $(@D)
	$(call eco_targets_session,$<,$(BUILD)/vfe_top/6_final.odb,$(CHECKS_DIR)/eco_targets.txt)
	touch $@

eco-targets: $(CHECKS_DIR)/eco_targets.ok ;

# A copy of the base with one cell moved by a site and another resized must fail on exactly those two cells,
# and a missing database must stop the check with status 2.
eco_fault_dir := $(CHECKS_DIR)/eco_targets_fault

eco-targets-fault: $(BASE_BUILD)/vfe_top/6_final.odb scripts/eco_targets.tcl tests/fixtures/eco_faults.tcl
	@mkdir -p $(eco_fault_dir)
	@env BASE_ODB=$< FAULT_ODB=$(eco_fault_dir)/6_final.odb PLANTED=$(eco_fault_dir)/planted.txt $(OPENROAD) \
	  -no_init -no_splash -exit tests/fixtures/eco_faults.tcl > $(eco_fault_dir)/planted.log
	@status=0; \
	$(call eco_targets_session,$<,$(eco_fault_dir)/6_final.odb,$(eco_fault_dir)/eco_targets.txt) > /dev/null || \
	  status=$$?; \
	test $$status -eq 1 || { echo "eco_targets ended with status $$status on a top with a moved and a resized cell"; exit 1; }
	@report=$(eco_fault_dir)/eco_targets.txt; \
	for kind in moved resized; do \
	  name=$$(awk -v kind=$$kind '$$1 == "PLANTED" && $$2 == kind { print $$3 }' $(eco_fault_dir)/planted.txt); \
	  test -n "$$name" || { echo "eco_faults.tcl planted no $$kind cell"; exit 1; }; \
	  scripts/caught.sh -F "FAIL $$kind $$name " $$report || { echo "eco_targets missed the $$kind cell $$name"; exit 1; }; \
	  tail -1 $$report | grep -q -F "$$kind 1 ($$name)" || \
	    { echo "eco_targets' last line does not name the $$kind cell $$name alone"; tail -1 $$report; exit 1; }; \
	done; \
	tail -1 $$report
	@status=0; \
	$(call eco_targets_session,$<,$(eco_fault_dir)/missing.odb,$(eco_fault_dir)/eco_targets_missing.txt) > /dev/null || \
	  status=$$?; \
	test $$status -eq 2 && scripts/caught.sh "^ECO_TARGETS FAIL can't read" $(eco_fault_dir)/eco_targets_missing.txt || \
	  { echo "eco_targets did not stop with status 2 on a missing database (status $$status)"; exit 1; }
	@echo "eco_targets caught the moved and the resized cell, and stopped on a missing database"

else

# Checks of release 1.2 on the ECO's top
# Each check runs in an inner make with BUILD = build/eco1, so that its results are written beside the ECO's
# layout and the base's stay as they are. The rail-via check and its fault are left out, because they read and
# rebuild the floorplan's database. The ECO keeps the base's floorplan and has no such database of its own, and
# eco-targets fails when a supply net's special wires differ from the base's, so the base's result stands. The
# slice's own checks and faults are left out as well, because the slice is release 1.2's, linked in unchanged.
eco_checks := check-final-top check-final-fault-top check-trunks-top check-trunks-fault-top scan-sim-top xsim-top \
  flat-timing flat-timing-fault ir-total ir-total-fault antenna-strict-top handoff
eco_results := $(ECO_DIR)/checks/eco_checks.txt

# eco.mk names build/eco1 outright. Its rules for the ECO's final files would bring the ECO stage and the base's
# layout into the inner make, so there eco.mk is pointed at a folder that nothing asks for. The slice's files are
# taken as very old (make -o), so that the inner make never reads their rules. Those would rebuild the slice's
# stages and views under build/eco1 and write them through the link into the base's slice folder.
eco_slice_files := $(addprefix $(ECO_DIR)/vfe_slice/,$(addprefix 6_final,.odb .def .v .spef .gds) views/views.inputs \
  views/vfe_slice.lef $(foreach corner,$(VIEW_CORNERS),views/vfe_slice_$(corner).lib))
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) BASE_BUILD=$(BUILD) ECO_CHECKS=1 ECO_DIR=$(ECO_DIR)/unused \
  $(addprefix -o ,$(eco_slice_files))
dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# Sign-off runs for flat timing and the drop of both levels
$(ECO_DIR)/signoff/vfe_top:
	@mkdir -p $(@D)
	ln -sfn ../../signoff/vfe_top_eco1 $@

$(ECO_DIR)/signoff/vfe_slice:
	@mkdir -p $(@D)
	ln -sfn ../../signoff/vfe_slice $@

eco-check-start: $(ECO_DIR)/vfe_slice $(ECO_DIR)/src/applied $(ECO_DIR)/signoff/vfe_top $(ECO_DIR)/signoff/vfe_slice
	@mkdir -p $(dir $(eco_results))
	@: > $(eco_results)

# A failed check is recorded and the others still run, as in the release script. The step runs under make -n
# as well, so that the inner make can print its commands, and then it records no verdict.
$(addprefix eco-check-,$(eco_checks)): eco-check-%: eco-check-start
	+@start=$$SECONDS; \
	if $(eco_make) $*; then verdict=pass; else verdict=FAIL; fi; \
	$(if $(dry_run),:,echo "$$verdict $* $$((SECONDS - start))" >> $(eco_results))

eco-checks: $(addprefix eco-check-,$(eco_checks))
	@cat $(eco_results)
	@passed=$$(grep -c '^pass' $(eco_results) || true); \
	echo "$$passed of $(words $(eco_checks)) checks passed on the ECO's top"; \
	test "$$passed" -eq $(words $(eco_checks))

eco-targets eco-targets-fault:
	+@$(eco_make) $@

.PHONY: $(addprefix eco-check-,$(eco_checks))
endif
