# Session set-up, checks and reports common to the stage scripts
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set block_dir $::env(FLOW_DIR)/$block_name
set report_dir $build_dir/reports
set slow_corner slow_1p08V_125C_aged
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

# Constraints
# A name that matches nothing stops the flow, because it leaves a path unconstrained without an error.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set misses [regexp -all -line {^\[WARNING STA-[0-9]+\] .* not found\.$} $log]
  if {$misses > 0} {
    utl::error FLW 101 "$misses names in $sdc match nothing."
  }
}

# Setup runs at global level, so its settings stay visible to the stage script.
# Scan enable and test mode are left free in the flow, so repair buffers their nets and shift paths are timed
# too. Sign-off holds them by case analysis in each mode. The top's constraints hold the unstitched slices'
# scan outputs at 0, and the flow frees them as well, because repair leaves a constant net unbuffered.
proc load_stage {odb} {
  read_db $::build_dir/$odb
  uplevel #0 {source $block_dir/setup.tcl}
  read_constraints $::env(SDC_FILE)
  unset_case_analysis [get_ports {scan_en test_mode}]
  set slice_scan_outputs [get_pins -quiet {gen_slice[*].u_slice/scan_out[*]}]
  if {[llength $slice_scan_outputs] > 0} {
    unset_case_analysis $slice_scan_outputs
  }
}

# Pins
# Pins are spread evenly in list order along one stretch of an edge, on the track grid of their layer.
proc spread_pins {names edge from to layer} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      north { set location [list [expr {round($along / 0.48) * 0.48}] [expr {[ord::dbu_to_microns [$die yMax]] - 0.4}]] }
      south { set location [list [expr {round($along / 0.48) * 0.48}] 0.4] }
      west { set location [list 0.4 [expr {round($along / 0.42) * 0.42}]] }
      east { set location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.4}] [expr {round($along / 0.42) * 0.42}]] }
    }
    set size [expr {$edge in {north south} ? {0.2 0.8} : {0.8 0.2}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus {name msb {lsb 0}} {
  set bits {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Supply pins
# Every supply pin of every instance must sit on a supply net, and each supply net must be one connected grid.
proc check_supplies {args} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    utl::error FLW 102 "[llength $open] supply pins are unconnected, first [lrange $open 0 4]."
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      utl::error FLW 105 "The $net grid is not fully connected."
    }
  }
}

# Macros
# A macro must lie inside the core on the manufacturing grid, fixed, and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[$inst isBlock] ? $inst : ""}}] {}]
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 103 "[llength $faults] macro faults: [lrange $faults 0 4]"
  }
  return [llength $macros]
}

# Stage report
# Utilization counts standard cells only (no fill, decap or tap) over the core less macros, with and without
# the spare cells.
proc write_stage_report {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set die [$block getDieArea]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  set buffers 0
  set flops 0
  set scan_flops 0
  set spares 0
  set spare_area 0.0
  set decaps 0
  set decap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set name [$master getName]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill_* $name]} continue
    if {[string match sg13g2_decap_* $name]} {
      incr decaps
      set decap_area [expr {$decap_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
      incr spares
      set spare_area [expr {$spare_area + $area}]
    }
    if {[string match sg13g2_buf_* $name]} { incr buffers }
    if {[string match sg13g2_*df* $name]} { incr flops }
    if {[string match sg13g2_sdf* $name]} { incr scan_flops }
  }
  set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
  set own_utilization [expr {100.0 * ($cell_area - $spare_area) / ($core_area - $macro_area)}]
  set wns [sta::worst_slack_scene [sta::find_scene $::slow_corner] max]
  set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $::slow_corner] max]

  set lines [list \
    [format "%-32s %s" block $::block_name] \
    [format "%-32s %s" stage $stage] \
    [format "%-32s %.2f x %.2f" die_um [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
    [format "%-32s %.0f" core_area_um2 $core_area] \
    [format "%-32s %.0f" macro_area_um2 $macro_area] \
    [format "%-32s %d" std_cells $cells] \
    [format "%-32s %d" buffers $buffers] \
    [format "%-32s %d" flops $flops] \
    [format "%-32s %d" scan_flops $scan_flops] \
    [format "%-32s %.0f" std_cell_area_um2 $cell_area] \
    [format "%-32s %.1f" utilization_pct $utilization] \
    [format "%-32s %d" spare_cells $spares] \
    [format "%-32s %.0f" spare_area_um2 $spare_area] \
    [format "%-32s %.1f" utilization_without_spares_pct $own_utilization] \
    [format "%-32s %d" decap_cells $decaps] \
    [format "%-32s %.0f" decap_area_um2 $decap_area] \
    [format "%-32s %.3f" "wns_ns ($::slow_corner)" [expr {min(0.0, $wns * 1e9)}]] \
    [format "%-32s %.3f" "worst_slack_ns ($::slow_corner)" [expr {$wns * 1e9}]] \
    [format "%-32s %.3f" "tns_ns ($::slow_corner)" [expr {$tns * 1e9}]]]
  set handle [open $::report_dir/$stage.txt w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

# Wire RC by corner
# The kit's extraction rules are nominal, and sign-off takes their capacitance times 1.12 at the slow corner
# and 0.88 at the fast one. The platform's estimates are scaled the same way, so that repair sees the
# slack that sign-off will read.
proc scale_wire_rc {rc_script} {
  set scale [dict create slow_1p08V_125C_aged 1.12 fast_1p32V_m40C 0.88]
  set handle [open $rc_script]
  set lines [split [read $handle] \n]
  close $handle
  foreach corner [sta::scenes] {
    if {![dict exists $scale $corner]} continue
    set factor [dict get $scale $corner]
    foreach line $lines {
      if {[regexp {^(set_layer_rc|set_wire_rc)\s+(.*)-capacitance\s+(\S+)\s*$} $line -> command options capacitance]} {
        eval $command $options -capacitance [expr {$capacitance * $factor}] -corner $corner
      }
    }
  }
}

# Plain fill out
# remove_fillers would take the decap cells too, because the kit's LEF makes them spacers like the fill.
proc remove_fill_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  return $count
}

# Decap count and area, and the free sites left beside them
proc decap_report {name} {
  set block [ord::get_db_block]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_decap_* [$master getName]]} {
      incr count
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  set handle [open $::report_dir/decap_$name.txt w]
  puts $handle [format "%-20s %d" decap_cells $count]
  puts $handle [format "%-20s %.0f" decap_area_um2 $area]
  close $handle
  utl::info FLW 110 "$count decap cells, [format %.0f $area] um2, after $name."
}

# Room for diodes
# With decap in half the free stretches, a diode can land too far from its pin to help. Before each round
# of antenna repair, the decap within reach of every pin of a net in the antenna report gives way.
proc clear_decap_near_antennas {report reach} {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $reach]
  set handle [open $report]
  set boxes {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> name pin]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      # A macro's pin, not its whole outline: with the outline, the first round on the top of run 38 cleared
      # 2,861 cells along the edges of macros for 40 pins.
      set iterm [$inst findITerm $pin]
      if {[[$inst getMaster] isBlock] && $iterm ne "NULL"} {
        lappend boxes [$iterm getBBox]
      } else {
        lappend boxes [$inst getBBox]
      }
    }
  }
  close $handle
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set cell [$inst getBBox]
    foreach box $boxes {
      if {[$cell xMax] > [$box xMin] - $margin && [$cell xMin] < [$box xMax] + $margin &&
          [$cell yMax] > [$box yMin] - $margin && [$cell yMin] < [$box yMax] + $margin} {
        odb::dbInst_destroy $inst
        incr removed
        break
      }
    }
  }
  utl::info FLW 111 "$removed decap cells cleared for diodes near [llength $boxes] antenna pins."
}

