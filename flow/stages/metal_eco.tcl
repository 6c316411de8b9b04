# Metal-only ECO on the routed top: spare gates rewired by hand, and only their nets, the jumper nets and any
# neighbour that the mapping clears rerouted
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/trunks.tcl
set ::clock_tree_built 1
read_db $::env(BASE_DIR)/6_final.odb
source $block_dir/setup.tcl
source $block_dir/eco1_mapping.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Connections before the ECO
proc net_connections {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

set connections_before [dict create]
foreach net [$block getNets] {
  dict set connections_before [$net getName] [net_connections $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Hold from repair
# Spare cells and their tie nets carry dont_touch, which refuses new connections. It is lifted for the ECO and
# put back on every object that had it.
set untouchable {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend untouchable $object
  }
}

# Mapping
foreach {inst_name pin net_name} $eco_connections {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "The mapping names an instance $inst_name that the base does not hold."
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 902 "$inst_name has no pin $pin."
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      utl::error FLW 903 "The mapping names a net $net_name that the base does not hold."
    }
    set net [odb::dbNet_create $block $net_name]
  }
  $iterm disconnect
  $iterm connect $net
}

# Nets to route
# A net is routed again when its connections changed. A net that only lost loads keeps its wire in a metal-only
# change as well, but its dangling branch would then stay as an antenna, so it is routed again too.
set routed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $connections_before $name] && [dict get $connections_before $name] eq [net_connections $net]} {
    continue
  }
  lappend routed $net
}
foreach name [concat $eco_cleared_nets $eco_jumper_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 904 "Net $name of the mapping is not in the base."
  }
  lappend routed $net
}
utl::info FLW 905 "[llength $routed] nets to route: [lmap net $routed {$net getName}]"
foreach net $routed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  $net clearGuides
}

# Held wires
# A net without a clock rule is held at the layer's own spacing.
proc hold_margin {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

# Every other routed net becomes a special net whose shapes are copied into special wires, as the clock trunks
# are held in the detailed route, so that the router takes them as fixed and can move none of them. A net
# without a wire (a spare output, a pin-less net) gives up its pins for the route instead.
set held {}
set set_aside {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} continue
  set pins [$net getITerms]
  if {[$net getWire] eq "NULL"} {
    foreach iterm $pins {
      $iterm disconnect
    }
    lappend set_aside [list $net $pins]
    continue
  }
  copy_to_special_wire $net
  recode_wire $net FIXED
  set guides [take_guides $net]
  foreach iterm $pins {
    $iterm disconnect
  }
  $net setSpecial
  lappend held [list $net $pins $guides]
}
utl::info FLW 906 "[llength $held] nets held as special wires, [llength $set_aside] unrouted nets set aside."

# Global route of the mapped nets
# The jumper nets give up their pins here, so that the global router routes only the mapped nets, on the
# block's own layers.
set jumpers {}
foreach net $routed {
  if {[$net getName] in $eco_jumper_nets} {
    lappend jumpers [list $net [$net getITerms]]
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
  }
}
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_routing_layers -signal $lowest-$highest
global_route -verbose
foreach entry $jumpers {
  lassign $entry net pins
  foreach iterm $pins {
    $iterm connect $net
  }
}

# Jumper guides
# Each jumper net is guided by hand: a via stack at its driver up to Metal5, a Metal5 run along the driver's
# row to the column of each load pin, and a TopMetal1 run down that column to a via stack on the pin. The
# runs are three global cells wide, so that the router can find a track between the TopMetal1 straps.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
proc gcell_index {lines value} {
  set index 0
  while {$index + 1 < [llength $lines] && [lindex $lines [expr {$index + 1}]] <= $value} {
    incr index
  }
  return $index
}

proc gcell_span {lines first last} {
  set low [expr {max(0, min($first, $last) - 1)}]
  set high [expr {min([llength $lines] - 1, max($first, $last) + 1)}]
  set end [expr {$high + 1 < [llength $lines] ? [lindex $lines [expr {$high + 1}]] : [lindex $lines end] + \
    ([lindex $lines end] - [lindex $lines end-1])}]
  return [list [lindex $lines $low] $end]
}

proc add_guide {net layer via_layer column_first column_last row_first row_last} {
  lassign [gcell_span $::grid_x $column_first $column_last] x1 x2
  lassign [gcell_span $::grid_y $row_first $row_last] y1 y2
  set box [odb::Rect]
  $box init $x1 $y1 $x2 $y2
  odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $via_layer] $box 0
}

set stack {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach entry $jumpers {
  set net [lindex $entry 0]
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $driver] != 1 || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
    utl::error FLW 907 "Jumper net [$net getName] needs one driver, loads and no port."
  }
  set box [[lindex $driver 0] getBBox]
  set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set driver_column [gcell_index $grid_x $driver_x]
  set driver_row [gcell_index $grid_y $driver_y]
  add_guide $net Metal1 Metal1 $driver_column $driver_column $driver_row $driver_row
  foreach lower [lrange $stack 0 3] upper [lrange $stack 1 4] {
    add_guide $net $lower $upper $driver_column $driver_column $driver_row $driver_row
  }
  foreach load $loads {
    set box [$load getBBox]
    set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set load_column [gcell_index $grid_x $load_x]
    set load_row [gcell_index $grid_y $load_y]
    add_guide $net Metal5 Metal5 $driver_column $load_column $driver_row $driver_row
    add_guide $net Metal5 TopMetal1 $load_column $load_column $driver_row $driver_row
    add_guide $net TopMetal1 TopMetal1 $load_column $load_column $driver_row $load_row
    add_guide $net Metal2 Metal2 $load_column $load_column $load_row $load_row
    foreach lower [lrange $stack 1 4] upper [lrange $stack 2 5] {
      add_guide $net $lower $upper $load_column $load_column $load_row $load_row
    }
  }
  utl::info FLW 908 "Jumper net [$net getName]: [llength [$net getGuides]] guides for [llength $loads] SRAM pins."
}

# Detailed route
set route_args [list -output_drc $report_dir/5_3_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
set markers [detailed_route_num_drvs]

# Held wires released
foreach entry $held {
  lassign $entry net pins guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm $pins {
    $iterm connect $net
  }
  recode_wire $net ROUTED
  restore_guides $net $guides
}
foreach entry $set_aside {
  lassign $entry net pins
  foreach iterm $pins {
    $iterm connect $net
  }
}
foreach object $untouchable {
  $object setDoNotTouch 1
}
utl::info FLW 909 "[llength $held] held nets released."

# Checks
# Nothing may have moved, and every routed net must be complete and clean.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    utl::error FLW 910 "The ECO added the cell $name."
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    utl::error FLW 911 "The ECO moved or resized $name."
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  utl::error FLW 912 "The ECO removed cells."
}
if {$markers > 0} {
  utl::error FLW 913 "The router left $markers violations, see $report_dir/5_3_eco_drc.rpt."
}
foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 914 "[$net getName] has no wire after the ECO route."
  }
}
if {![design_is_routed]} {
  utl::error FLW 915 "Some nets are not routed after the ECO."
}
global_connect
check_supplies
write_db $build_dir/5_3_eco.odb

# The flow's antenna checker on the new wires
# The ECO can place no diode, so a violation stops the stage. The strict deck judges the GDS afterwards.
set antenna_nets [check_antennas -report_file $report_dir/5_3_eco_antennas.txt]
if {$antenna_nets > 0} {
  utl::error FLW 916 "$antenna_nets nets break the antenna rule after the ECO, see $report_dir/5_3_eco_antennas.txt."
}

# Nets of the ECO, for the run record
# One line a net: its name, its routed length in um and its pins, separated by tabs
proc wire_length {net} {
  set length 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        incr length [expr {max([$shape getDX], [$shape getDY]) - min([$shape getDX], [$shape getDY])}]
      }
    }
  }
  return [format %.1f [expr {$length / double([$::block getDbUnitsPerMicron])}]]
}

set handle [open $report_dir/5_3_eco_nets.txt w]
foreach net $routed {
  puts $handle [join [list [$net getName] [wire_length $net] [join [net_connections $net] " "]] \t]
}
close $handle
