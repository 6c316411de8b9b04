# Scan shift and four-state simulation of the routed blocks, included at the end of the Makefile

sim_netlist = $(BUILD)/$(1)/6_final.v
sim_chains = $(BUILD)/$(1)/reports/scan_chains.txt
scan_sim_files := scripts/scan_shift_sim.py scripts/vfe_netlist.py tb/scan_shift_tb.sv tb/clock_gate_cell.v
four_state_files := scripts/four_state_sim.sh scripts/vfe_netlist.py tb/four_state_tb.sv

# Scan shift
# Each log stays on failure, and the .ok stamp marks a pass.
$(BUILD)/sim/scan_vfe_slice.ok: $(call sim_netlist,vfe_slice) $(call sim_chains,vfe_slice) $(scan_sim_files)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py vfe_slice --build $(BUILD) --out $(BUILD)/sim/scan_vfe_slice \
	  --threads $(NUM_THREADS) | tee $(BUILD)/sim/scan_vfe_slice.log
	touch $@

$(BUILD)/sim/scan_vfe_top.ok: $(call sim_netlist,vfe_top) $(call sim_chains,vfe_top) \
    $(call sim_netlist,vfe_slice) $(call sim_chains,vfe_slice) $(scan_sim_files)
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_shift_sim.py vfe_top --build $(BUILD) --out $(BUILD)/sim/scan_vfe_top \
	  --threads $(NUM_THREADS) | tee $(BUILD)/sim/scan_vfe_top.log
	touch $@

# Four-state reset simulation of the RTL and the routed netlist
$(BUILD)/sim/four_state_vfe_slice.ok: $(call sim_netlist,vfe_slice) $(DESIGNS)/vfe_slice.json \
    $(call rtl_files,vfe_slice) $(four_state_files)
	@mkdir -p $(@D)
	BUILD=$(BUILD) scripts/four_state_sim.sh vfe_slice --out $(BUILD)/sim/four_state_vfe_slice \
	  | tee $(BUILD)/sim/four_state_vfe_slice.log
	touch $@

$(BUILD)/sim/four_state_vfe_top.ok: $(call sim_netlist,vfe_top) $(call sim_netlist,vfe_slice) $(DESIGNS)/vfe_top.json \
    $(call rtl_files,vfe_top) $(four_state_files)
	@mkdir -p $(@D)
	BUILD=$(BUILD) scripts/four_state_sim.sh vfe_top --out $(BUILD)/sim/four_state_vfe_top \
	  | tee $(BUILD)/sim/four_state_vfe_top.log
	touch $@

# Each simulation on a copy of the slice with a planted fault must fail on exactly that fault, or the
# simulation itself is broken. Chain 1 has its first and last flops' scan inputs swapped, so it is one
# flop long, and res_valid's flop has its reset tied off, so res_valid stays X.
scan-sim-fault-slice: $(call sim_netlist,vfe_slice) $(call sim_chains,vfe_slice) $(scan_sim_files)
	@mkdir -p $(BUILD)/sim
	@if $(PYTHON) scripts/scan_shift_sim.py vfe_slice --build $(BUILD) --out $(BUILD)/sim/scan_fault_vfe_slice \
	    --break-chain 1 --threads $(NUM_THREADS) > $(BUILD)/sim/scan_fault_vfe_slice.log; then \
	  echo "scan_shift_sim passed a vfe_slice netlist with chain 1 broken"; exit 1; \
	fi
	@scripts/caught.sh -E "^ +1 .* 1 +[0-9]+ +FAIL$$" $(BUILD)/sim/scan_fault_vfe_slice.log || \
	  { echo "scan_shift_sim did not measure the broken chain 1 as one flop long"; exit 1; }
	@grep -E "^ +0 .* PASS$$" $(BUILD)/sim/scan_fault_vfe_slice.log > /dev/null || \
	  { echo "scan_shift_sim failed the intact chain 0 as well"; exit 1; }
	@echo "scan_shift_sim caught the broken chain in vfe_slice"

xsim-fault-slice: $(call sim_netlist,vfe_slice) $(four_state_files)
	@mkdir -p $(BUILD)/sim
	@if BUILD=$(BUILD) scripts/four_state_sim.sh vfe_slice --only netlist --tie-reset res_valid \
	    --out $(BUILD)/sim/four_state_fault_vfe_slice > $(BUILD)/sim/four_state_fault_vfe_slice.log; then \
	  echo "four_state_sim passed a vfe_slice netlist with res_valid's reset tied off"; exit 1; \
	fi
	@scripts/caught.sh "^FAIL res_valid " $(BUILD)/sim/four_state_fault_vfe_slice.log || \
	  { echo "four_state_sim did not report res_valid as unknown"; exit 1; }
	@echo "four_state_sim caught the unknown res_valid in vfe_slice"

# Short names
scan-sim-%: $(BUILD)/sim/scan_vfe_%.ok ;
xsim-%: $(BUILD)/sim/four_state_vfe_%.ok ;
.PHONY: scan-sim-fault-slice xsim-fault-slice
