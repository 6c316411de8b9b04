# Release 1.3, the metal-only ECO on release 1.2's routed top, included at the end of the Makefile
# The ECO's sources, synthesis and layout are under build/eco1, whose paths the ECO's design and sign-off
# configuration name, so the ECO is built only with BUILD = build. The slice is release 1.2's, linked in.
ECO_DIR := build/eco1
ECO_TOP := $(ECO_DIR)/vfe_top
eco_patch := eco/release_1_3.patch
eco_env = BLOCK=vfe_top BUILD_DIR=$(ECO_TOP) FLOW_DIR=flow NUM_THREADS=$(NUM_THREADS) LONGLIFE_DIR=$(LONGLIFE) \
  SDC_FILE=$(CONSTRAINTS)/vfe_top/func.sdc
eco_openroad = mkdir -p $(ECO_TOP)/logs && env $(eco_env) $(2) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
  -exit -log $(ECO_TOP)/logs/$(1).log
.PHONY: eco-sources synth-eco eco-base eco-top eco-paths

# Base
# The ECO is drawn on release 1.2's layout only. A rebuilt GDS of either level that differs from run 42's stops it.
$(ECO_DIR)/base.ok: $(BUILD)/vfe_slice/6_final.gds $(BUILD)/vfe_top/6_final.gds eco/release_1_2.sha256
	@mkdir -p $(@D)
	sha256sum --check --strict eco/release_1_2.sha256
	touch $@

$(ECO_DIR)/vfe_slice:
	@mkdir -p $(@D)
	ln -sfn ../vfe_slice $@

# Patched sources
# The patch is applied to a copy of release 1.2's RTL and bench, which stay on main as they are.
$(ECO_DIR)/src.inputs: $(eco_patch) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(call stamp)

$(ECO_DIR)/src/applied: $(ECO_DIR)/src.inputs
	rm -rf $(ECO_DIR)/src
	mkdir -p $(ECO_DIR)/src
	cp -r rtl tb $(ECO_DIR)/src/
	patch -p1 --quiet --no-backup-if-mismatch --directory=$(ECO_DIR)/src < $(eco_patch)
	touch $@

# Synthesis of the patched RTL, the netlist that the ECO's equivalence check compares with
$(ECO_TOP)/1_synth.inputs: flow/synth.tcl $(aged_libs) $(DESIGNS)/vfe_top_eco1.json $(ECO_DIR)/src/applied FORCE
	$(call stamp,$(call rtl_files,vfe_top_eco1),clock_ps=$(CLOCK_PS))

$(ECO_TOP)/1_synth.v: $(ECO_TOP)/1_synth.inputs
	mkdir -p $(ECO_TOP)/logs
	env $(eco_env) PLACE_DENSITY=$(place_density_vfe_top) RTL_FILES="$(call rtl_files,vfe_top_eco1)" \
	  CLOCK_PS=$(CLOCK_PS) $(YOSYS) -q -l $(ECO_TOP)/logs/1_synth.log -c flow/synth.tcl

# Difference of the register file
# Both versions of vfe_ahb_regs are compared point by point. The report lists the points that no proof closes,
# which the hand mapping must cover: the patched illegal-transfer term and read data bits 1 and 0, and the
# clock gates' latches, which the proof can't decide and the patch does not change.
$(ECO_TOP)/reports/register_file_difference.txt: $(ECO_DIR)/src/applied scripts/eco_difference.tcl tb/clock_gate_cell.v
	@mkdir -p $(@D) $(ECO_TOP)/logs
	BASE_RTL=rtl ECO_RTL=$(ECO_DIR)/src/rtl OUT=$@.new $(YOSYS) -q -l $(ECO_TOP)/logs/register_file_difference.log \
	  -c scripts/eco_difference.tcl
	mv $@.new $@
	grep Unproven $@ | grep -v -e u_cell -e gated_clk -e _clk_gold

# Metal-only ECO on the routed top
# The stage maps the difference onto named spare gates, reroutes only the changed nets and the two antenna nets
# with every other wire held, and writes the database that the final stage extracts and streams.
$(ECO_TOP)/5_3_eco.inputs: $(ECO_DIR)/base.ok $(BUILD)/vfe_top/6_final.odb $(BUILD)/vfe_top/6_final.spef \
    $(ECO_TOP)/1_synth.v $(ECO_TOP)/reports/register_file_difference.txt flow/stages/metal_eco.tcl flow/vfe_top/eco1_mapping.tcl \
    flow/stages/trunks.tcl flow/stages/common.tcl flow/stages/parasitics.tcl flow/vfe_top/setup.tcl \
    flow/vfe_top/wire_rc.tcl $(wildcard $(CONSTRAINTS)/vfe_top/*.sdc) $(slice_views) FORCE
	$(call stamp)

$(ECO_TOP)/5_3_eco.odb: $(ECO_TOP)/5_3_eco.inputs | $(ECO_DIR)/vfe_slice
	$(call eco_openroad,5_3_eco,BASE_DIR=$(BUILD)/vfe_top) flow/stages/metal_eco.tcl

# Final database, DEF, netlist and GDS, by the top's own final stage
$(ECO_TOP)/6_final.inputs: $(ECO_TOP)/5_3_eco.odb flow/stages/finish.tcl flow/stages/parasitics.tcl \
    flow/stages/common.tcl flow/vfe_top/setup.tcl $(BUILD)/vfe_slice/6_final.gds FORCE
	$(call stamp)

$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.inputs | $(ECO_DIR)/vfe_slice
	$(call eco_openroad,6_final) flow/stages/finish.tcl

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.v $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.gds: $(ECO_TOP)/6_final.odb ;

# Setup, hold and slew of every load on the nets that the ECO routed, on the final stage's parasitics
# The report stays on failure, and the .ok stamp marks a pass.
$(ECO_TOP)/reports/eco_paths.ok: $(ECO_TOP)/6_final.odb scripts/eco_paths.tcl
	$(call eco_openroad,eco_paths,OUT=$(ECO_TOP)/reports/eco_paths.txt) scripts/eco_paths.tcl
	cat $(ECO_TOP)/reports/eco_paths.txt
	grep -q '^ECO_PATHS PASS' $(ECO_TOP)/reports/eco_paths.txt
	touch $@

# Short names
eco-paths: $(ECO_TOP)/reports/eco_paths.ok ;
eco-sources: $(ECO_DIR)/src/applied ;
synth-eco: $(ECO_TOP)/1_synth.v ;
eco-base: $(ECO_DIR)/base.ok ;
eco-top: $(ECO_TOP)/6_final.gds ;
