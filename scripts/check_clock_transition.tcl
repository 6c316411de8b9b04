# Clock transition of a routed block at the aged slow corner, against 0.6 ns at every pin of its clock network
#
# The interfaces constraints set the limit with set_max_transition -clock_path, which OpenSTA keeps but does
# not apply, so the timer holds clock pins to the 1.2 ns data limit. This check measures every pin on a net
# that carries a clock (trunks, taps, spines, clock gates, leaves, the SRAMs' and slices' clock pins and the
# clock ports) with the routed block's extracted parasitics. It fails on a pin over the limit, on a register
# clock pin that it did not reach, and when a kind of pin that the level must have is missing.
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/parasitics.tcl
set corner slow_1p08V_125C_aged
set limit 0.6
set report_name [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "clock_transition.txt"}]
set ::env(VIEW_CORNER) $corner
read_db $build_dir/6_final.odb
source $block_dir/setup.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_corner_parasitics $build_dir/6_final.spef

# Planted fault
# A copy of the check is run with one leaf net loaded by 2 pF, which must put its pins over the limit.
set planted ""
if {[info exists ::env(FAULT)]} {
  set leaf [lindex [all_registers -clock_pins] 0]
  set planted [get_full_name [get_nets -of_objects $leaf]]
  set_load 2.0 [get_nets $planted]
}

# Pins of the clock network
set pins [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    dict set pins [get_full_name $pin] $pin
  }
}
set ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend ports $source
  }
}

# Kinds
# A leaf is a register's clock pin, a macro pin is the clock pin of an SRAM or a slice, a gate pin belongs to
# a clock gate, and every other pin is a buffer's or inverter's.
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}
proc kind_of {name pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match RM_IHPSG13_* $cell] || $cell eq "vfe_slice"} {
    return macro
  }
  if {[dict exists $::registers $name]} {
    return leaf
  }
  if {[string match sg13g2_*lgcp_* $cell]} {
    return gate
  }
  return tree
}

set rows {}
set counts [dict create port 0 tree 0 gate 0 macro 0 leaf 0]
foreach port $ports {
  lappend rows [list [get_full_name $port] port [get_property $port slew_max]]
  dict incr counts port
}
dict for {name pin} $pins {
  set kind [kind_of $name $pin]
  lappend rows [list $name $kind [get_property $pin slew_max]]
  dict incr counts $kind
}

# Verdict
set faults {}
set worst [dict create]
set measured {}
foreach row $rows {
  lassign $row name kind slew
  if {![string is double -strict $slew]} {
    lappend faults "FAIL $name has no transition ($slew)"
    continue
  }
  lappend measured $row
  if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 1]} {
    dict set worst $kind [list $name $slew]
  }
  if {$slew > $limit} {
    lappend faults [format "FAIL %s %s transition %.3f ns over %.1f ns" $name $kind $slew $limit]
  }
}
set missed 0
dict for {name value} $registers {
  if {![dict exists $pins $name]} {
    incr missed
    if {$missed <= 20} {
      lappend faults "FAIL $name is a register clock pin on no clock net"
    }
  }
}
set needed [expr {$block_name eq "vfe_top" ? {port tree gate macro leaf} : {port tree gate leaf}}]
foreach kind $needed {
  if {[dict get $counts $kind] == 0} {
    lappend faults "FAIL no $kind pin was found on the clock network"
  }
}

set handle [open $build_dir/reports/$report_name w]
puts $handle "clock_transition: $block_name at $corner with extracted parasitics, limit $limit ns"
if {$planted ne ""} {
  puts $handle "PLANTED load 2.0 pF on $planted"
}
puts $handle [format "%-6s %6s %9s  %s" kind pins "worst ns" "worst at"]
foreach kind {port tree gate macro leaf} {
  if {[dict exists $worst $kind]} {
    lassign [dict get $worst $kind] name slew
    puts $handle [format "%-6s %6d %9.3f  %s" $kind [dict get $counts $kind] $slew $name]
  } else {
    puts $handle [format "%-6s %6d %9s" $kind [dict get $counts $kind] -]
  }
}
foreach row [lrange [lsort -real -decreasing -index 2 $measured] 0 9] {
  puts $handle [format "top    %9.3f  %s (%s)" [lindex $row 2] [lindex $row 0] [lindex $row 1]]
}
foreach fault $faults {
  puts $handle $fault
}
puts $handle [expr {[llength $faults] ? "clock_transition: FAIL [llength $faults] faults" : "clock_transition: PASS"}]
close $handle
if {[llength $faults]} {
  utl::error FLW 920 "Clock transition check failed, see $build_dir/reports/$report_name."
}
