# Clock arrivals of a top build at the slow corner, for scripts/fit_clock_wire.py, run in openroad
#
# STAGE=6_final reads the routed database with its extracted parasitics and writes OUT_routed.txt. Any other
# stage is read with placement estimates, once for each clock wire in CANDIDATES ("name resistance capacitance
# ..."), and writes OUT_name.txt. Each line is a register, SRAM or slice clock pin, its arrival in ns, and 1
# where the register launches to an output port or captures from an input port in the functional mode.
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/parasitics.tcl
set stage $::env(STAGE)
if {![file exists $build_dir/$stage.odb]} {
  utl::error FLW 1201 "$build_dir/$stage.odb does not exist."
}
read_db $build_dir/$stage.odb
source $block_dir/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$stage eq "6_final"} {
  read_corner_parasitics $build_dir/6_final.spef
} else {
  estimate_parasitics -placement
}

# Port registers, with the SDC's own case analysis on scan enable and test mode
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lsearch -all -inline -not -regexp [lmap port [get_ports -filter "direction == input"] {get_full_name $port}] \
  "^([join $clock_ports |])\$"]
set port_cells [dict create]
foreach path [find_timing_paths -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -path_delay max] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -path_delay max] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[dict size $port_cells] == 0} {
  utl::error FLW 1202 "No port register found."
}

set pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match sg13g2_*df* $master]} {
    lappend pins [list $name/CLK [dict exists $port_cells $name]]
  } elseif {[string match RM_* $master]} {
    lappend pins [list $name/A_CLK 0] [list $name/B_CLK 0]
  } elseif {$master eq "vfe_slice"} {
    lappend pins [list $name/clk_core 0]
  }
}

proc write_arrivals {file} {
  set handle [open $file w]
  foreach entry $::pins {
    lassign $entry name port
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      utl::error FLW 1203 "Pin $name not found."
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} continue
    puts $handle [format "%s %s %.4f %d" $name [get_full_name [lindex $clocks 0]] [get_property $pin arrival_max_rise] $port]
  }
  close $handle
}

if {$stage eq "6_final"} {
  write_arrivals $::env(OUT)_routed.txt
} else {
  foreach {name resistance capacitance} $::env(CANDIDATES) {
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * 1.12}] -corner $slow_corner
    estimate_parasitics -placement
    write_arrivals $::env(OUT)_$name.txt
  }
}
