# Setup, hold and electrical figures of every path through the nets that the ECO rerouted
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/parasitics.tcl
set ::clock_tree_built 1
read_db $build_dir/6_final.odb
source $block_dir/setup.tcl
read_corner_parasitics $build_dir/6_final.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set fast_corner fast_1p32V_m40C

# Nets of the ECO
# The stage's own list names every net that it routed again.
set listing $report_dir/5_3_eco_nets.txt
if {![file exists $listing]} {
  utl::error FLW 920 "No list of ECO nets at $listing."
}
set names {}
set handle [open $listing]
foreach line [split [read $handle] \n] {
  if {$line eq ""} continue
  lappend names [lindex [split $line \t] 0]
}
close $handle
if {[llength $names] == 0} {
  utl::error FLW 921 "The list of ECO nets is empty."
}

proc scene_slack {pin scene kind} {
  set path [lindex [find_timing_paths -through $pin -scenes $scene -path_delay $kind -group_path_count 1] 0]
  if {$path eq ""} {
    return "-"
  }
  return [format %.3f [get_property $path slack]]
}

set out [open $::env(OUT) w]
puts $out [format "%-28s %-34s %8s %8s %8s %8s" net load "setup" "hold" "slew" "slew_max"]
set failures 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 922 "ECO net $name is not in the database."
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $pin_name]
    set setup [scene_slack $pin $slow_corner max]
    set hold [scene_slack $pin $fast_corner min]
    set slew [format %.3f [expr {[get_property $pin slew_max] * 1.0}]]
    set verdict ""
    if {$setup ne "-" && $setup < 0 || $hold ne "-" && $hold < 0 || $slew > 1.2} {
      set verdict FAIL
      incr failures
    }
    puts $out [format "%-28s %-34s %8s %8s %8s %8s %s" $name $pin_name $setup $hold $slew 1.200 $verdict]
  }
}
puts $out [expr {$failures == 0 ? "ECO_PATHS PASS" : "ECO_PATHS FAIL $failures pins"}]
close $out
