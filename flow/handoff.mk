# Hand-off views of the routed top for chip integration, and their own checks, included at the end of the Makefile
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults
routed_top := $(addprefix $(BUILD)/vfe_top/6_final.,odb def v spef gds)
routed_slice := $(addprefix $(BUILD)/vfe_slice/6_final.,odb def v spef gds)
.PHONY: handoff handoff-faults check-abstract-fault

handoff_session = mkdir -p $(BUILD)/vfe_top/logs $(HANDOFF_DIR) && \
  env BLOCK=vfe_top BUILD_DIR=$(BUILD)/vfe_top FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
  -log $(BUILD)/vfe_top/logs/handoff_$(1).log

# Abstract
$(HANDOFF_DIR)/vfe_top.lef: $(BUILD)/vfe_top/6_final.odb flow/handoff/abstract.tcl flow/stages/common.tcl
	$(call handoff_session,abstract) flow/handoff/abstract.tcl

# The report stays on failure, and the .ok stamp marks a pass.
$(HANDOFF_CHECKS)/abstract.ok: $(HANDOFF_DIR)/vfe_top.lef $(BUILD)/vfe_top/6_final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_abstract.py $< $(BUILD)/vfe_top/6_final.def > $(HANDOFF_CHECKS)/abstract.txt || \
	  { cat $(HANDOFF_CHECKS)/abstract.txt; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/abstract.txt
	touch $@

# A copy with one pin moved along its edge must fail on that pin.
check-abstract-fault: $(HANDOFF_DIR)/vfe_top.lef $(BUILD)/vfe_top/6_final.def scripts/check_abstract.py \
    tests/fixtures/handoff_faults.py
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/fixtures/handoff_faults.py pin $< $(HANDOFF_FAULTS)/vfe_top_moved_pin.lef --pin 'bmode_out[5]'
	@if $(PYTHON) scripts/check_abstract.py $(HANDOFF_FAULTS)/vfe_top_moved_pin.lef $(BUILD)/vfe_top/6_final.def \
	    > $(HANDOFF_FAULTS)/abstract.txt; then \
	  echo "check_abstract passed a LEF with bmode_out[5] moved"; exit 1; \
	fi
	@grep -F 'FAIL pin bmode_out[5]:' $(HANDOFF_FAULTS)/abstract.txt || \
	  { echo "check_abstract failed the moved pin for another reason"; cat $(HANDOFF_FAULTS)/abstract.txt; exit 1; }
	@echo "check_abstract caught the moved pin"
