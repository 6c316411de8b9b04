# Placed cell area of a slice database by unit, split into flops, clock gates, logic and repair buffers
#
# Synthesis flattens the slice, so only the registers keep their unit's name. A logic cell is given to the
# units whose register inputs it reaches backwards through logic alone, in equal shares when it reaches
# several. The registers between units count with the unit that drives them. A cell whose name is not in
# the synthesized netlist was added by the flow's repair. Run with ODB, NETLIST and OUT set.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Names in the synthesized netlist
set synth_names [dict create]
set handle [open $::env(NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+sg13g2_\S+\s+(\S+)\s*\(} $line -> name]} {
    if {[string index $name 0] eq "\\"} {
      set name [string range $name 1 end]
    }
    dict set synth_names $name 1
  }
}
close $handle
if {[dict size $synth_names] == 0} {
  error "no cell instance read from $::env(NETLIST)"
}

proc unit_of {name} {
  foreach {pattern unit} {
    {^u_lane\.u_square} square
    {^u_lane\.} lane
    {^u_angle\.} angle
    {^u_solver\.u_norm\.} normalizer
    {^u_solver\.u_mult\.} multiplier
    {^u_solver\.} solver
    {^u_buffer\.} result_buffer
    {^res_} result_buffer
    {^(sums_|pixel_)} lane
    {^angle_} angle
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

proc add_area {key value} {
  global area
  if {[dict exists $area $key]} {
    set value [expr {[dict get $area $key] + $value}]
  }
  dict set area $key $value
}

proc kind_of {master} {
  if {[regexp {^sg13g2_(s?dfrbp|sdfbbp|dl)} $master]} {
    return flop
  }
  if {[regexp {^sg13g2_(s?lgcp)} $master]} {
    return gate
  }
  return logic
}

# Classify
set area [dict create]
set logic_cells {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set name [$inst getName]
  set master_name [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set kind [kind_of $master_name]
  if {$kind eq "logic" && ![dict exists $synth_names $name]} {
    set kind repair
  }
  dict set kinds $name $kind
  if {$kind in {flop gate}} {
    add_area "[unit_of $name] $kind" $cell_area
  } else {
    lappend logic_cells [list $inst $kind $cell_area]
  }
}

# Backward walk from each unit's register and clock-gate inputs through logic and repair cells
set reach [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $kinds $name] || [dict get $kinds $name] ni {flop gate}} {
    continue
  }
  set unit [unit_of $name]
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if {![dict exists $kinds $source_name] || [dict get $kinds $source_name] in {flop gate}} {
        continue
      }
      if {[dict exists $reach $source_name $unit]} {
        continue
      }
      dict set reach $source_name $unit 1
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set input_net [$iterm getNet]
          if {$input_net ne "NULL"} {
            lappend queue $input_net
          }
        }
      }
    }
  }
}

# Shares of logic and repair cells
foreach entry $logic_cells {
  lassign $entry inst kind cell_area
  set name [$inst getName]
  if {[dict exists $reach $name]} {
    set units [dict keys [dict get $reach $name]]
  } else {
    set units port_or_tie
  }
  set share [expr {$cell_area / [llength $units]}]
  foreach unit $units {
    add_area "$unit $kind" $share
  }
}

# Report
set handle [open $::env(OUT) w]
puts $handle [format "%-16s %10s %10s %10s %10s %10s" unit flops gates logic repair total]
set units {lane square angle solver multiplier normalizer result_buffer other port_or_tie}
set sums [dict create flop 0 gate 0 logic 0 repair 0]
foreach unit $units {
  set row {}
  set total 0
  foreach kind {flop gate logic repair} {
    set value 0.0
    if {[dict exists $area "$unit $kind"]} {
      set value [dict get $area "$unit $kind"]
    }
    lappend row [format %.0f $value]
    set total [expr {$total + $value}]
    dict set sums $kind [expr {[dict get $sums $kind] + $value}]
  }
  puts $handle [format "%-16s %10s %10s %10s %10s %10.0f" $unit {*}$row $total]
}
set grand [expr {[dict get $sums flop] + [dict get $sums gate] + [dict get $sums logic] + [dict get $sums repair]}]
puts $handle [format "%-16s %10.0f %10.0f %10.0f %10.0f %10.0f" total [dict get $sums flop] [dict get $sums gate] \
  [dict get $sums logic] [dict get $sums repair] $grand]
close $handle
