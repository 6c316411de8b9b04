# Hand-off views of the routed top for chip integration, and their own checks, included at the end of the Makefile
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_FAULTS := $(HANDOFF_DIR)/faults

# The routed levels come from the flow's own rules. ROUTED can name a folder of routed databases that are taken as
# they are, with nothing rebuilt below them.
ROUTED ?= $(BUILD)
.PHONY: handoff handoff-faults check-abstract-fault check-timing-model-fault check-timing-model-derate-fault check-sdc-fault \
  check-longlife-fault

handoff_session = mkdir -p $(BUILD)/vfe_top/logs $(HANDOFF_DIR) && \
  env BLOCK=vfe_top BUILD_DIR=$(ROUTED)/vfe_top FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  HANDOFF_DIR=$(HANDOFF_DIR) $(2) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit \
  -log $(BUILD)/vfe_top/logs/handoff_$(1).log

# Abstract
$(HANDOFF_DIR)/vfe_top.lef: $(ROUTED)/vfe_top/6_final.odb flow/handoff/abstract.tcl flow/stages/common.tcl
	$(call handoff_session,abstract) flow/handoff/abstract.tcl

# The report stays on failure, and the .ok stamp marks a pass.
$(HANDOFF_CHECKS)/abstract.ok: $(HANDOFF_DIR)/vfe_top.lef $(ROUTED)/vfe_top/6_final.def scripts/check_abstract.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_abstract.py $< $(ROUTED)/vfe_top/6_final.def > $(HANDOFF_CHECKS)/abstract.txt || \
	  { cat $(HANDOFF_CHECKS)/abstract.txt; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/abstract.txt
	touch $@

# A copy with one pin moved along its edge must fail on that pin.
check-abstract-fault: $(HANDOFF_DIR)/vfe_top.lef $(ROUTED)/vfe_top/6_final.def scripts/check_abstract.py \
    tests/fixtures/handoff_faults.py
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/fixtures/handoff_faults.py pin $< $(HANDOFF_FAULTS)/vfe_top_moved_pin.lef --pin 'bmode_out[5]'
	@if $(PYTHON) scripts/check_abstract.py $(HANDOFF_FAULTS)/vfe_top_moved_pin.lef $(ROUTED)/vfe_top/6_final.def \
	    > $(HANDOFF_FAULTS)/abstract.txt; then \
	  echo "check_abstract passed a LEF with bmode_out[5] moved"; exit 1; \
	fi
	@scripts/caught.sh -F 'FAIL pin bmode_out[5]:' $(HANDOFF_FAULTS)/abstract.txt || \
	  { echo "check_abstract failed the moved pin for another reason"; cat $(HANDOFF_FAULTS)/abstract.txt; exit 1; }
	@echo "check_abstract caught the moved pin"

# Timing models
# The Liberty views of the top come from the rules beside the slice's (one corner a session, no input drivers).
handoff_libs := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/vfe_top_$(corner).lib)
slice_handoff := $(HANDOFF_DIR)/vfe_slice.lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/vfe_slice_$(corner).lib)

$(HANDOFF_DIR)/vfe_top_%.lib: $(BUILD)/vfe_top/views/vfe_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vfe_slice.lef: $(BUILD)/vfe_slice/views/vfe_slice.lef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/vfe_slice_%.lib: $(BUILD)/vfe_slice/views/vfe_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Each model against the routed top's own timing at its corner, port by port
model_check = $(PYTHON) scripts/check_timing_model.py --model $(1) --corner $(2) --netlist $(ROUTED)/vfe_top/6_final.v \
  --spef $(HANDOFF_DIR)/vfe_top_$(2).spef --slice-views $(HANDOFF_DIR) --longlife $(LONGLIFE) --work $(3)

$(HANDOFF_CHECKS)/timing_model_%.ok: $(HANDOFF_DIR)/vfe_top_%.lib $(HANDOFF_DIR)/vfe_top_%.spef $(slice_handoff) \
    $(ROUTED)/vfe_top/6_final.v scripts/check_timing_model.py scripts/timing_model_ports.tcl
	@mkdir -p $(@D)
	$(call model_check,$<,$*,$(HANDOFF_CHECKS)/timing_model_$*) > $(HANDOFF_CHECKS)/timing_model_$*.txt || \
	  { cat $(HANDOFF_CHECKS)/timing_model_$*.txt; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/timing_model_$*.txt
	touch $@

# The slice's models against the routed slice's own timing
slice_model_check = $(PYTHON) scripts/check_timing_model.py --level vfe_slice --model $(1) --corner $(2) \
  --netlist $(ROUTED)/vfe_slice/6_final.v --spef $(HANDOFF_DIR)/vfe_slice_$(2).spef --longlife $(LONGLIFE) --work $(3)

$(HANDOFF_CHECKS)/slice_timing_model_%.ok: $(HANDOFF_DIR)/vfe_slice_%.lib $(HANDOFF_DIR)/vfe_slice_%.spef \
    $(ROUTED)/vfe_slice/6_final.v scripts/check_timing_model.py scripts/timing_model_ports.tcl
	@mkdir -p $(@D)
	$(call slice_model_check,$<,$*,$(HANDOFF_CHECKS)/slice_timing_model_$*) > $(HANDOFF_CHECKS)/slice_timing_model_$*.txt || \
	  { cat $(HANDOFF_CHECKS)/slice_timing_model_$*.txt; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/slice_timing_model_$*.txt
	touch $@

# The models as write_timing_model gives them, without the derates in their check arcs, must fail at the
# inputs of both levels.
check-timing-model-derate-fault: $(BUILD)/vfe_top/views/vfe_top_slow_1p08V_125C_aged.lib \
    $(BUILD)/vfe_slice/views/vfe_slice_slow_1p08V_125C_aged.lib $(HANDOFF_DIR)/vfe_top_slow_1p08V_125C_aged.spef \
    $(HANDOFF_DIR)/vfe_slice_slow_1p08V_125C_aged.spef $(slice_handoff) $(ROUTED)/vfe_top/6_final.v \
    $(ROUTED)/vfe_slice/6_final.v scripts/check_timing_model.py scripts/timing_model_ports.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(call model_check,$(BUILD)/vfe_top/views/vfe_top_slow_1p08V_125C_aged_no_derate.lib,slow_1p08V_125C_aged,$(HANDOFF_FAULTS)/timing_model_no_derate) \
	    > $(HANDOFF_FAULTS)/timing_model_no_derate.txt; then \
	  echo "check_timing_model passed the top's model without derates"; exit 1; \
	fi
	@if $(call slice_model_check,$(BUILD)/vfe_slice/views/vfe_slice_slow_1p08V_125C_aged_no_derate.lib,slow_1p08V_125C_aged,$(HANDOFF_FAULTS)/slice_timing_model_no_derate) \
	    > $(HANDOFF_FAULTS)/slice_timing_model_no_derate.txt; then \
	  echo "check_timing_model passed the slice's model without derates"; exit 1; \
	fi
	@for report in timing_model_no_derate slice_timing_model_no_derate; do \
	  scripts/caught.sh -m 2 -E "FAIL \S+: (setup|hold) slack [-0-9.]+ ns in the model" $(HANDOFF_FAULTS)/$$report.txt || \
	    { echo "check_timing_model failed $$report for another reason"; tail $(HANDOFF_FAULTS)/$$report.txt; exit 1; }; \
	done
	@echo "check_timing_model caught both levels' models without derates"

# The aged slow model against the fast corner's timing must fail on the arcs that differ.
check-timing-model-fault: $(HANDOFF_DIR)/vfe_top_slow_1p08V_125C_aged.lib $(HANDOFF_DIR)/vfe_top_fast_1p32V_m40C.spef $(slice_handoff) \
    $(ROUTED)/vfe_top/6_final.v scripts/check_timing_model.py scripts/timing_model_ports.tcl
	@mkdir -p $(HANDOFF_FAULTS)
	@if $(call model_check,$<,fast_1p32V_m40C,$(HANDOFF_FAULTS)/timing_model) > $(HANDOFF_FAULTS)/timing_model.txt; then \
	  echo "check_timing_model passed the slow model at the fast corner"; exit 1; \
	fi
	@scripts/caught.sh -m 3 -E "FAIL \S+: setup slack" $(HANDOFF_FAULTS)/timing_model.txt || \
	  { echo "check_timing_model failed the slow model for another reason"; tail $(HANDOFF_FAULTS)/timing_model.txt; exit 1; }
	@echo "check_timing_model caught the model of the wrong corner"

# Netlists and parasitics
# The platform's extraction rules are nominal. The final stage writes a copy for each corner with the
# capacitance that sign-off reads there (1.12 times at the slow corner, 0.88 times at the fast one), and the
# header of each hand-off copy says so.
define corner_spef
$(HANDOFF_DIR)/%_$(1).spef: $(ROUTED)/%/6_final.spef
	@mkdir -p $$(@D)
	{ echo "// $$* parasitics at $(1), copied by flow/handoff.mk from $$*/6_final_$(1).spef."; \
	  echo "// One extraction with the platform's OpenRCX rules, its capacitance unit scaled for this corner."; \
	  cat $(ROUTED)/$$*/6_final_$(1).spef; } > $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_spef,$(corner))))

$(HANDOFF_DIR)/%.v: $(ROUTED)/%/6_final.v
	@mkdir -p $(@D)
	{ echo "// $* routed netlist with its scan chains stitched, copied by flow/handoff.mk from $*/6_final.v"; cat $<; } > $@

# Constraints
$(HANDOFF_DIR)/vfe_top_%.sdc: $(ROUTED)/vfe_top/6_final.odb $(ROUTED)/vfe_top/6_final.spef $(CONSTRAINTS)/vfe_top/%.sdc \
    $(CONSTRAINTS)/vfe_top/interfaces.sdc flow/handoff/constraints.tcl flow/stages/common.tcl flow/vfe_top/setup.tcl flow/vfe_top/wire_rc.tcl \
    $(slice_views) $(aged_libs)
	$(call handoff_session,constraints_$*,SDC_FILE=$(CONSTRAINTS)/vfe_top/$*.sdc) flow/handoff/constraints.tcl

sdc_check = env SDC=$(1) REPORT=$(2) NETLIST=$(HANDOFF_DIR)/vfe_top.v SLICE_VIEWS=$(HANDOFF_DIR) LONGLIFE_DIR=$(LONGLIFE) \
  $(STA) -no_init -no_splash -threads 1 -exit scripts/check_handoff_sdc.tcl

$(HANDOFF_CHECKS)/sdc_%.ok: $(HANDOFF_DIR)/vfe_top_%.sdc $(HANDOFF_DIR)/vfe_top.v $(slice_handoff) $(aged_libs) \
    scripts/check_handoff_sdc.tcl
	@mkdir -p $(@D)
	$(call sdc_check,$<,$(HANDOFF_CHECKS)/sdc_$*.txt) > $(HANDOFF_CHECKS)/sdc_$*.log 2>&1 || \
	  { tail -40 $(HANDOFF_CHECKS)/sdc_$*.log; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/sdc_$*.txt
	touch $@

# A copy with a misspelt port and the B-mode output budgets dropped must fail on both.
check-sdc-fault: $(HANDOFF_DIR)/vfe_top_func.sdc $(HANDOFF_DIR)/vfe_top.v $(slice_handoff) $(aged_libs) \
    scripts/check_handoff_sdc.tcl tests/fixtures/handoff_faults.py
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/fixtures/handoff_faults.py constraints $< $(HANDOFF_FAULTS)/vfe_top_func.sdc --port bmode_out
	@if $(call sdc_check,$(HANDOFF_FAULTS)/vfe_top_func.sdc,$(HANDOFF_FAULTS)/sdc.txt) > $(HANDOFF_FAULTS)/sdc.log 2>&1; then \
	  echo "check_handoff_sdc passed a faulty SDC"; exit 1; \
	fi
	@scripts/caught.sh -E "^names matching nothing: [1-9]" $(HANDOFF_FAULTS)/sdc.txt && scripts/caught.sh -F "'fill_vaild' not found" $(HANDOFF_FAULTS)/sdc.txt
	@scripts/caught.sh -E "^unconstrained endpoints: [1-9]" $(HANDOFF_FAULTS)/sdc.txt && scripts/caught.sh -m 1 -E "^  bmode_out\[" $(HANDOFF_FAULTS)/sdc.txt
	@echo "check_handoff_sdc caught the misspelt port and the missing budgets"

# Aged libraries
# Files scaled by 1.07 in place of 1.08 must fail the comparison with the kit.
check-longlife-fault: scripts/check_longlife.py scripts/longlife_setup.py tests/fixtures/handoff_faults.py
	@mkdir -p $(HANDOFF_FAULTS)
	@$(PYTHON) tests/fixtures/handoff_faults.py liberty $(HANDOFF_FAULTS)/longlife_1p07 --factor 1.07
	@if $(PYTHON) scripts/check_longlife.py --aged $(HANDOFF_FAULTS)/longlife_1p07 > $(HANDOFF_FAULTS)/longlife.txt; then \
	  echo "check_longlife passed libraries scaled by 1.07"; exit 1; \
	fi
	@for name in sg13g2_stdcell RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do \
	  scripts/caught.sh -E "FAIL $${name}_slow_1p08V_125C_aged.lib: [1-9][0-9]* of [0-9]+ table values are not 1.08 times" \
	    $(HANDOFF_FAULTS)/longlife.txt || \
	    { echo "check_longlife missed the scaling of $$name"; exit 1; }; \
	done
	@echo "check_longlife caught every file scaled by 1.07"

$(HANDOFF_CHECKS)/longlife.ok: $(aged_libs) scripts/check_longlife.py scripts/longlife_setup.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_longlife.py --aged $(LONGLIFE) > $(HANDOFF_CHECKS)/longlife.txt || \
	  { cat $(HANDOFF_CHECKS)/longlife.txt; exit 1; }
	@tail -1 $(HANDOFF_CHECKS)/longlife.txt
	touch $@

# Hand-off
handoff_views := $(HANDOFF_DIR)/vfe_top.lef $(handoff_libs) $(slice_handoff) \
  $(foreach level,vfe_top vfe_slice,$(HANDOFF_DIR)/$(level).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef)) \
  $(HANDOFF_DIR)/vfe_top_func.sdc $(HANDOFF_DIR)/vfe_top_shift.sdc
handoff_checks := $(addprefix $(HANDOFF_CHECKS)/,abstract.ok longlife.ok sdc_func.ok sdc_shift.ok \
  $(foreach corner,$(VIEW_CORNERS),timing_model_$(corner).ok slice_timing_model_$(corner).ok))
handoff_faults := check-abstract-fault check-timing-model-fault check-timing-model-derate-fault check-sdc-fault \
  check-longlife-fault

handoff-faults: $(handoff_faults)

handoff: $(handoff_views) $(handoff_checks) handoff-faults
	@echo "hand-off views in $(HANDOFF_DIR), $(words $(handoff_checks)) checks passed and $(words $(handoff_faults)) planted faults caught"
