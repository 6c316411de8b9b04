# Worst slack at every data port of a level, from the routed netlist or from its timing model
# Every input has an input delay of 0 and every output an output delay of 0 against its clock, so that the
# slacks show the block's own share of each port's paths, the figure that the model's arcs stand for.
set corner $::env(CORNER)
set level $::env(LEVEL)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

define_corners $corner
if {$::env(SOURCE) eq "model"} {
  read_liberty $::env(MODEL)
  read_verilog $::env(WRAPPER)
  link_design ${level}_model
} else {
  set aged $::env(LONGLIFE_DIR)
  set slice [expr {$level eq "vfe_top" ? "$::env(SLICE_VIEWS)/vfe_slice_$corner.lib" : ""}]
  if {$corner eq "slow_1p08V_125C_aged"} {
    set libs [concat $aged/sg13g2_stdcell_$corner.lib [lmap sram $srams {string cat $aged/${sram}_$corner.lib}]]
  } else {
    set sram_corner [string map {m40C m55C} $corner]
    set libs [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib \
      [lmap sram $srams {string cat $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib}]]
  }
  foreach lib [concat $libs $slice] {
    read_liberty $lib
  }
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
}

# Derates
# Both sides are timed as the chip times them, with the interfaces' 5% derates on cell and net delays, which
# act on the model's delay arcs and not on its check arcs.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Clocks and ports
create_clock -name clk_core -period 8.68 [get_ports clk_core]
if {$level eq "vfe_top"} {
  create_clock -name clk_ahb -period 10.0 [get_ports clk_ahb]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 0.020 [all_outputs]
proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}
set ahb_ports [expr {$level eq "vfe_top" ? [names [get_ports {ahb_* rst_ahb_n scan_in[11] scan_out[11]}]] : {}}]
set data_inputs [get_ports [lsearch -all -inline -not -regexp [names [all_inputs]] {^(clk_core|clk_ahb|scan_en|test_mode)$}]]
foreach port [concat $data_inputs [all_outputs]] {
  set clock [expr {[get_full_name $port] in $ahb_ports ? "clk_ahb" : "clk_core"}]
  if {[get_property $port direction] eq "input"} {
    set_input_delay -clock $clock 0.0 $port
  } else {
    set_output_delay -clock $clock 0.0 $port
  }
}
set_false_path -hold -from [get_ports rst_core_n]

# Table
# A port that reaches nothing, such as an unread address bit, is left out on both sides.
proc connected {port} {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set edges [expr {[get_property $port direction] eq "input" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
  set found [$edges has_next]
  $edges finish
  return $found
}

report_checks -path_delay max -format end -group_path_count 1 > /dev/null
set handle [open $::env(TABLE) w]
foreach port [concat $data_inputs [all_outputs]] {
  if {![connected $port]} {
    puts $handle "[get_full_name $port] - -"
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $handle "[get_full_name $port] [expr {$setup eq "INF" ? "-" : $setup}] [expr {$hold eq "INF" ? "-" : $hold}]"
}
close $handle
