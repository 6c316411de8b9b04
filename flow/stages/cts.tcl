# Clock tree, timing repair on the built tree, and legalization
source $::env(FLOW_DIR)/stages/common.tcl
load_stage 3_place.odb
source $block_dir/clock.tcl
set block [ord::get_db_block]
set period [expr {[[sta::find_clock clk_core] period] * 1e9}]

# Hardened blocks' clock latency
# The tree builder balances a block's clock pin against the flops by the latency in its view. A view written
# before the block had its own tree carries an unbuffered clock of tens of ns and would skew the whole top.
if {[info exists slice_views]} {
  set handle [open $slice_views/vfe_slice_$slow_corner.lib]
  set view [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $view -> latency]} {
    utl::error FLW 501 "The slice view gives no clock latency."
  }
  if {$latency > $period / 2} {
    utl::error FLW 502 "The slice view gives a clock latency of $latency ns. Write the views after the slice's tree."
  }
  utl::info FLW 503 "Slice clock latency in its view: $latency ns."
}

# Tree
# Sink clustering is on only when this command asks for it, and without it the leaf buffers break the
# fanout limit of 8. Dummy loads are left out, because the tree builder finds no layout for the inverter it
# picks for them (CTS-0118) with several corners loaded.
estimate_parasitics -placement
clock_tree_synthesis -obstruction_aware -sink_clustering_enable -sink_clustering_size 8 -apply_ndr none -repair_clock_nets \
  -dont_use_dummy_load
report_cts -out_file $report_dir/4_cts_tree.txt

# Clock wire estimate of the built tree
# The platform's clock wire stands for a thin wire on the lower layers, while the trunks route on Metal4 and
# Metal5 at double width. A block may give the resistance and capacitance per um of its routed clock wires in
# routed_clock_wire. The built tree, its taps and the repair on it are then judged with them; the tree builder
# itself keeps the platform's. Capacitance is scaled by corner as the other wire estimates are.
if {[info exists routed_clock_wire]} {
  lassign $routed_clock_wire resistance capacitance
  set scale [dict create slow_1p08V_125C_aged 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88]
  foreach corner [sta::scenes] {
    set_wire_rc -clock -resistance $resistance -capacitance [expr {$capacitance * [dict get $scale $corner]}] -corner $corner
  }
  utl::info FLW 507 "Clock wires estimated at $resistance kohm and $capacitance pF per um after the tree."
}

# Block taps
# A block whose clock setup defines tap_clock_sinks hangs its early sinks on the built tree here.
if {[llength [info procs tap_clock_sinks]] > 0} {
  tap_clock_sinks
}

# Clock fanout
# The tree builder can leave a gated subtree's root buffer driving more than the kit's fanout limit of 8
# (16 on one slice root). Such a buffer is cloned on its own input net, each copy taking at most 8 loads
# grouped from west to east, so the branch keeps its depth and its latency.
# A copy adds loads to the net above, so the search repeats until no net is over the limit.
set max_fanout 8
set clones 0
set passes 0
set over 1
while {$over > 0 && $passes < 10} {
  set over 0
  incr passes
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $max_fanout || $driver eq "" || [[$driver getMaster] findMTerm A] eq "NULL"} continue
    set master [$driver getMaster]
    set input [[$driver findITerm A] getNet]
    set loads [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $loads]
    for {set first $max_fanout} {$first < [llength $loads]} {incr first $max_fanout} {
      set group [lrange $loads $first [expr {$first + $max_fanout - 1}]]
      set copy [odb::dbInst_create $block $master "[$driver getName]_clone_$clones"]
      set copy_net [odb::dbNet_create $block "[$net getName]_clone_$clones"]
      $copy_net setSigType CLOCK
      set box [[lindex $group 0] getBBox]
      $copy setLocation [$box xMin] [$box yMin]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach load $group {
        $load disconnect
        $load connect $copy_net
      }
      incr clones
    }
    incr over
  }
}
utl::info FLW 506 "$clones clock buffers cloned to keep every clock net within a fanout of $max_fanout."

# Clock rule on the trunks
# A clock net is a trunk when none of its loads is a register or macro clock pin, and it is followed through
# buffers and clock gates from every clock source. Only the trunks carry NDR_CLOCK_2W2S. The global router
# keeps clock nets without register loads on Metal4 and Metal5, and the leaf nets route as signals.
set rule [$block findNonDefaultRule NDR_CLOCK_2W2S]
set trunks 0
set pending {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend pending [[$block findBTerm [get_full_name $source]] getNet]
  }
}
set seen [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {[$master findMTerm GCLK] ne "NULL"} {
      lappend pending [[$inst findITerm GCLK] getNet]
    } elseif {![$master isBlock] && $cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule $rule
    incr trunks
  }
}
utl::info FLW 504 "Clock rule NDR_CLOCK_2W2S on $trunks trunk nets."

# Timing with the tree
# Port budgets count from the tree's mean arrival, so the constraints are read again now.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
report_clock_skew -setup -digits 3 > $report_dir/4_cts_skew_before_repair.txt

# Setup at the aged slow corner, then hold at the fast corner
# Setup repair here only absorbs the tree's skew. A block that misses by more than a quarter of the period
# needs its logic changed, and repair would circle on its worst path for hours, so it is skipped then.
# Rebuffering is left out, as in placement, because it strings dozens of buffers on one spot that
# legalization then spreads (40 in series, 0.9 ns lost on the slice).
# Hold is repaired with 50 ps to spare for the step from estimated to extracted parasitics.
set worst [expr {[sta::worst_slack_scene [sta::find_scene $slow_corner] max] * 1e9}]
if {$worst > -0.25 * $period} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap,clone,split" -verbose
} else {
  utl::warn FLW 505 [format "Setup repair skipped at a worst slack of %.2f ns." $worst]
}
repair_timing -hold -hold_margin 0.05 -verbose

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_macros
estimate_parasitics -placement

write_db $build_dir/4_cts.odb
write_stage_report 4_cts

# Clock and timing reports
report_clock_skew -setup -digits 3 > $report_dir/4_cts_skew.txt
report_clock_skew -hold -digits 3 >> $report_dir/4_cts_skew.txt
report_clock_latency -scenes $slow_corner -digits 3 > $report_dir/4_cts_latency.txt
report_clock_latency -scenes fast_1p32V_m40C -digits 3 >> $report_dir/4_cts_latency.txt
report_checks -path_delay max -scenes $slow_corner -group_path_count 10 -sort_by_slack -format end \
  > $report_dir/4_cts_endpoints.txt
report_checks -path_delay min -scenes fast_1p32V_m40C -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  > $report_dir/4_cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/4_cts_drv.txt
