# Registers and outputs of the register file whose next-state or output function the patch changes
yosys -import
set base_rtl $::env(BASE_RTL)
set eco_rtl $::env(ECO_RTL)

proc read_register_file {rtl name} {
  read_verilog tb/clock_gate_cell.v
  read_slang --top vfe_ahb_regs $rtl/vfe_pkg.sv $rtl/vfe_clock_gate.sv $rtl/vfe_sync.sv $rtl/vfe_ahb_regs.sv
  yosys proc
  flatten vfe_ahb_regs
  yosys rename vfe_ahb_regs $name
  yosys delete vfe_clock_gate* vfe_sync* sg13g2_slgcp_1
  opt_clean
}

read_register_file $base_rtl base
read_register_file $eco_rtl eco
async2sync

# Every named register and output is an equivalence point. One that neither proof closes differs.
equiv_make base eco compare
hierarchy -top compare
equiv_simple -seq 2
equiv_induct -seq 2
tee -o $::env(OUT) equiv_status
