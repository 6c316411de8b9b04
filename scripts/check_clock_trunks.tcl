# Clock trunks of a routed or globally routed block: Metal4 and Metal5 only, at double width and spacing, run in openroad
#
# On a routed block every trunk must carry a rule of at least double width and spacing on Metal4 and Metal5,
# its wires must be at least double width there, and its shapes there must keep double spacing to every shape
# of another net, supply wires, pins and obstructions included. Below Metal4 a trunk may only have the via
# stacks down to its own pins (buffers, clock gates, the clock port). A via pad or a wire on Metal1 to Metal3
# passes when it lies inside one of those pin shapes grown by 0.15 um on each side, and a patch when it lies
# inside the pin grown by 0.58 um. A single-cut pad is 0.29 um long (0.19 um cut, 0.05 um end enclosure)
# and the detailed router puts the cut centre on the pin, so a stack reaches 0.145 um past it. The router
# lengthens a pad on Metal2 or Metal3 with a patch to the minimum area of 0.144 um2, 0.72 um at 0.20 um
# width, which reaches 0.72 - 0.145 = 0.575 um past the pin. A wire that leaves the pin on Metal2 or Metal3,
# even by one track, reaches farther and fails.
# Before detailed routing the global route's guides are judged instead, by the layer and rule checks only.
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/6_final.odb"}]
set report_name [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "check_clock_trunks.txt"}]
read_db $database
file mkdir $build_dir/reports
set started [clock milliseconds]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set trunk_layers {Metal4 Metal5}
set trunk_level [[$tech findLayer Metal4] getRoutingLevel]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Roles of the loads on a clock net
# Taken from the layout alone: clock gates have a GCLK pin, buffers and inverters are named so in the kit,
# and every other load (flops, latches, macros, hardened blocks) is a sink.
proc load_role {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return sink
  }
  if {[$master findMTerm GCLK] ne "NULL"} {
    return gate
  }
  if {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    return buffer
  }
  return sink
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {[load_role $inst] eq "gate"} {
    set nets [list [[$inst findITerm GCLK] getNet]]
  }
  return $nets
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

# Clock roots
# Every register clock pin is traced back through buffers and clock gates to the input port that feeds it.
set roots [dict create]
set traced [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [load_role $inst] ne "sink" || [$clock getNet] eq "NULL"} continue
  set net [$clock getNet]
  while {$net ne "NULL" && ![dict exists $traced [$net getName]]} {
    dict set traced [$net getName] 1
    if {[input_port $net] ne "NULL"} {
      dict set roots [$net getName] $net
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    switch [load_role $source] {
      gate { set net [[$source findITerm CLK] getNet] }
      buffer {
        set net NULL
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
      default { set net NULL }
    }
  }
}
if {[dict size $roots] == 0} {
  utl::error FLW 801 "No register clock pin reaches an input port in $database."
}

# Trunks
# A clock net is a trunk when it is a root or none of its loads is a sink.
set trunks {}
set leaves 0
set pending [dict values $roots]
set seen [dict create]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[load_role $inst] eq "sink"} {
      incr sinks
    } else {
      lappend pending {*}[outputs $inst]
    }
  }
  if {$sinks == 0 || [dict exists $roots [$net getName]]} {
    lappend trunks $net
  } else {
    incr leaves
  }
}

# Pin boxes of a net
proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  return $boxes
}

proc pin_distance {boxes x1 y1 x2 y2} {
  set nearest Inf
  foreach box $boxes {
    set dx [expr {max(0, max([$box xMin] - max($x1, $x2), min($x1, $x2) - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - max($y1, $y2), min($y1, $y2) - [$box yMax]))}]
    set nearest [expr {min($nearest, hypot($dx, $dy))}]
  }
  return [um [expr {round($nearest)}]]
}

# Pin shapes of a net, one rectangle per shape on any layer
proc pin_shapes {net} {
  set shapes {}
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      set box [lindex $geometry 1]
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Wire shapes
# A routed wire is read as rectangles, one per layer: segments with their end extensions and via pads from
# the path iterator, and patches from the decoder, because the iterator skips the decoder's RECT entries.
# A patch is stored as four offsets from the point before it.
proc via_pads {via} {
  global pads
  if {![info exists pads($via)]} {
    set bbox [$via getBBox]
    set list {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lappend list [$layer getName] [expr {[$box xMin] - [$bbox xMin]}] [expr {[$box yMin] - [$bbox yMin]}] \
        [expr {[$box xMax] - [$bbox xMin]}] [expr {[$box yMax] - [$bbox yMin]}]
    }
    set pads($via) $list
  }
  return $pads($via)
}

proc wire_shapes {wire layers} {
  global path_itr path pshape decoder
  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [$shape xMin]
        set y [$shape yMin]
        foreach {layer_name x1 y1 x2 y2} [via_pads $via] {
          if {$layer_name in $layers} {
            lappend shapes [list $layer_name via [expr {$x + $x1}] [expr {$y + $y1}] \
              [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        }
      } else {
        set layer_name [[$shape getTechLayer] getName]
        if {$layer_name in $layers} {
          lappend shapes [list $layer_name wire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  $decoder begin $wire
  set layer_name ""
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE]} {
      set layer_name [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer_name [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_RECT && $layer_name in $layers} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend shapes [list $layer_name patch [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}
set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

# Via stack allowance
# Reach of a shape below Metal4 past the nearest of the net's pin shapes, held to the via stack's reach, or to
# the landing's for a patch.
set stack_reach [ord::microns_to_dbu 0.15]
set landing_reach [ord::microns_to_dbu 0.58]
set all_layers [lmap layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  $layer getName
}]
set low_layers [lmap layer_name $all_layers {
  if {[[$tech findLayer $layer_name] getRoutingLevel] >= $trunk_level} continue
  set layer_name
}]

proc pin_reach {pins x1 y1 x2 y2} {
  set reach Inf
  foreach pin $pins {
    lassign $pin px1 py1 px2 py2
    set reach [expr {min($reach, max(0, $px1 - $x1, $x2 - $px2, $py1 - $y1, $y2 - $py2))}]
  }
  return $reach
}

proc allowed {kind reach} {
  global stack_reach landing_reach
  return [expr {$reach <= ($kind eq "patch" ? $landing_reach : $stack_reach)}]
}

# Guides of a trunk off its layers
# Guides below Metal4 count as pin access within one global-routing cell of one of the net's pins, the
# region where the global route gives the lower layers to reach a pin. For each other layer the farthest
# reach and the length of guide are kept.
set stub_reach [um [$block getGCellTileSize]]
proc guide_strays {net} {
  global trunk_level trunk_layers stub_reach
  set tile [[ord::get_db_block] getGCellTileSize]
  set boxes [pin_boxes $net]
  set strays [dict create]
  set trunk_length 0.0
  set farthest 0.0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set layer_name [$layer getName]
    set box [$guide getBox]
    set length [um [expr {max([$box dx], [$box dy])}]]
    if {[$layer getRoutingLevel] < $trunk_level} {
      # Both end cells of a guide count, like both ends of a wire.
      if {[$box dx] >= [$box dy]} {
        set near_end [pin_distance $boxes [$box xMin] [$box yMin] [expr {[$box xMin] + $tile}] [$box yMax]]
        set far_end [pin_distance $boxes [expr {[$box xMax] - $tile}] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        set near_end [pin_distance $boxes [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMin] + $tile}]]
        set far_end [pin_distance $boxes [$box xMin] [expr {[$box yMax] - $tile}] [$box xMax] [$box yMax]]
      }
      set distance [expr {max($near_end, $far_end)}]
      set farthest [expr {max($farthest, $distance)}]
      if {$distance > $stub_reach} {
        dict update strays $layer_name stray {
          lassign [expr {[info exists stray] ? $stray : {0 0}}] reach total
          set stray [list [expr {max($reach, $distance)}] [expr {$total + $length}]]
        }
      }
    } elseif {$layer_name ni $trunk_layers} {
      dict update strays $layer_name stray {
        lassign [expr {[info exists stray] ? $stray : {0 0}}] reach total
        set stray [list Inf [expr {$total + $length}]]
      }
    } else {
      set trunk_length [expr {$trunk_length + $length}]
    }
  }
  return [list $strays $trunk_length $farthest]
}

# Wires or guides
# A database from before detailed routing has no trunk wires, and its trunks are judged by the global route's
# guides instead, by the same rules.
set routed_trunks 0
foreach net $trunks {
  if {[$net getWire] ne "NULL"} {
    incr routed_trunks
  }
}
set guides_only [expr {$routed_trunks == 0}]

proc plant_guide {net layer_name x y} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set tile [[ord::get_db_block] getGCellTileSize]
  set box [odb::Rect]
  $box init $x $y [expr {$x + $tile}] [expr {$y + $tile}]
  odb::dbGuide_create $net $layer $layer $box 0
}

# Planted faults
# With FAULTS set, trunks are spoiled before the check, one for each rule, and the spoiled copy is written
# beside the reports. The check must then name each of them. On guides there is no spacing fault, and the
# width fault becomes a guide on TopMetal1.
proc plant_path {net layer_name x1 y1 x2 y2} {
  set encoder [odb::dbWireEncoder]
  $encoder append [$net getWire]
  $encoder newPath [[ord::get_db_tech] findLayer $layer_name] ROUTED
  $encoder addPoint $x1 $y1
  $encoder addPoint $x2 $y2
  $encoder end
}

proc pin_span {net} {
  set box [lindex [pin_boxes $net] 0]
  set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach box [pin_boxes $net] {
    lassign $span x1 y1 x2 y2
    set span [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
      [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
  }
  return $span
}

proc display_name {net} {
  return [string map {\\ {}} [$net getName]]
}

# A trunk is spoiled only where it is clean, so that the check must find the planted fault and not one the
# router left.
proc clean {net kind} {
  global all_layers low_layers trunk_layers tech guides_only
  if {$kind eq "rule"} {
    return [expr {[$net getNonDefaultRule] ne "NULL"}]
  }
  if {$guides_only} {
    return [expr {[dict size [lindex [guide_strays $net] 0]] == 0}]
  }
  set pins [pin_shapes $net]
  foreach shape [wire_shapes [$net getWire] $all_layers] {
    lassign $shape layer_name shape_kind x1 y1 x2 y2
    if {$kind eq "layer" && $layer_name ni $trunk_layers &&
        ($layer_name ni $low_layers || ![allowed $shape_kind [pin_reach $pins $x1 $y1 $x2 $y2]])} {
      return 0
    }
    if {$kind eq "width" && $layer_name eq "Metal5" && $shape_kind eq "wire" &&
        min($x2 - $x1, $y2 - $y1) < 2 * [[$tech findLayer Metal5] getWidth]} {
      return 0
    }
  }
  return 1
}

proc pick {kind} {
  global routed spoiled
  foreach net $routed {
    if {$net ni $spoiled && [clean $net $kind]} {
      lappend spoiled $net
      return $net
    }
  }
  utl::error FLW 806 "No clean trunk left to plant the $kind fault on."
}

if {[info exists ::env(FAULTS)]} {
  set routed [lsort -integer -decreasing -index 0 [lmap net $trunks {
    if {$guides_only ? [llength [$net getGuides]] == 0 : [$net getWire] eq "NULL"} continue
    lassign [pin_span $net] x1 y1 x2 y2
    list [expr {$x2 - $x1 + $y2 - $y1}] $net
  }]]
  if {[llength $routed] < 4} {
    utl::error FLW 803 "Fewer than four routed trunks to spoil."
  }
  set routed [lmap entry $routed {lindex $entry 1}]
  set spoiled {}

  set planted {}
  set net [pick rule]
  $net setNonDefaultRule NULL
  lappend planted "rule [display_name $net]"
  set third [expr {$guides_only ? {top TopMetal1} : {width Metal5}}]
  foreach {kind layer_name} [concat layer Metal3 $third] {
    set net [pick $kind]
    lassign [pin_span $net] x1 y1 x2 y2
    set center_x [expr {($x1 + $x2) / 2}]
    set center_y [expr {($y1 + $y2) / 2}]
    set best -1
    foreach x [list $x1 $center_x $x2] {
      foreach y [list $y1 $center_y $y2] {
        set distance [pin_distance [pin_boxes $net] $x $y $x $y]
        if {$distance > $best} {
          lassign [list $distance $x $y] best plant_x plant_y
        }
      }
    }
    set step [expr {($plant_x < $center_x ? 1 : -1) * [ord::microns_to_dbu 10]}]
    if {$guides_only} {
      plant_guide $net $layer_name $plant_x $plant_y
    } else {
      plant_path $net $layer_name $plant_x $plant_y [expr {$plant_x + $step}] $plant_y
    }
    lappend planted "$kind [display_name $net]"
  }

  # Neighbour at single spacing
  # A 2 um wire of a signal net is drawn beside the middle of the longest Metal4 or Metal5 segment of another
  # trunk, its edge at the layer's minimum spacing from the trunk's edge. The report names the neighbour, so
  # the trunk's own faults cannot stand in for it.
  if {!$guides_only} {
    set other_net NULL
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        set other_net $net
        break
      }
    }
    set target {}
    foreach net $routed {
      if {$net in $spoiled} continue
      set longest 0
      foreach shape [wire_shapes [$net getWire] $trunk_layers] {
        lassign $shape layer_name kind x1 y1 x2 y2
        set length [expr {max($x2 - $x1, $y2 - $y1)}]
        if {$kind eq "wire" && $length > $longest} {
          set longest $length
          set target [list $net {*}$shape]
        }
      }
      if {$longest >= [ord::microns_to_dbu 3]} break
      set target {}
    }
    if {$other_net eq "NULL" || [llength $target] == 0} {
      utl::error FLW 804 "No signal net or no trunk segment of 3 um on Metal4 or Metal5 to plant a neighbour beside."
    }
    lassign $target net layer_name kind x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    set offset [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set half [ord::microns_to_dbu 1]
    if {$x2 - $x1 >= $y2 - $y1} {
      set y [expr {$y2 + $offset}]
      set x [expr {($x1 + $x2) / 2}]
      plant_path $other_net $layer_name [expr {$x - $half}] $y [expr {$x + $half}] $y
    } else {
      set x [expr {$x2 + $offset}]
      set y [expr {($y1 + $y2) / 2}]
      plant_path $other_net $layer_name $x [expr {$y - $half}] $x [expr {$y + $half}]
    }
    lappend planted "spacing [display_name $net] [display_name $other_net] [format %.2f [um [$layer getSpacing]]]"
  }
  write_db $build_dir/reports/check_clock_trunks_faulty.odb
}

# Rule of each trunk
set faults {}
set classes [dict create rule 0 layer 0 width 0 spacing 0 route 0]
proc fault {class text} {
  global faults classes
  lappend faults $text
  dict incr classes $class
}

foreach net $trunks {
  set name [display_name $net]
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fault rule "$name has no clock rule"
    continue
  }
  foreach layer_name $trunk_layers {
    set layer [$tech findLayer $layer_name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      fault rule "$name has rule [$rule getName], not double width and spacing on $layer_name"
    }
  }
}

# Guides of each trunk
set trunk_length 0.0
set low_length 0.0
set farthest_stub 0.0
if {$guides_only} {
  foreach net $trunks {
    set name [display_name $net]
    if {[llength [$net getGuides]] == 0} {
      fault route "$name has no global route"
      continue
    }
    lassign [guide_strays $net] strays length farthest
    set trunk_length [expr {$trunk_length + $length}]
    set farthest_stub [expr {max($farthest_stub, $farthest)}]
    dict for {layer_name stray} $strays {
      lassign $stray reach total
      if {$reach == Inf} {
        fault layer [format "%s runs on %s (%.1f um of guide)" $name $layer_name $total]
      } else {
        set low_length [expr {$low_length + $total}]
        fault layer [format "%s runs on %s up to %.2f um from its pins (%.1f um of guide)" $name $layer_name $reach $total]
      }
    }
  }
}

# Wires of each trunk
# Every shape on Metal4 and Metal5 is kept for the spacing check, and segments there are held to double
# width. Wire below Metal4 beyond the allowance is summed up as jogs, reaching at most 1 um past a pin, and
# runs.
set jog_reach [ord::microns_to_dbu 1]
set wire_spread [dict create jogs {0 0.0} runs {0 0.0}]
set trunk_shapes {}
set low_counts [dict create]
foreach kind {wire via patch} {
  dict set low_counts $kind {0 0 0.0}
}
if {!$guides_only} {
  foreach net $trunks {
    set name [display_name $net]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      fault route "$name is not routed"
      continue
    }
    set pins [pin_shapes $net]
    set strays [dict create]
    set narrow [dict create]
    foreach shape [wire_shapes $wire $all_layers] {
      lassign $shape layer_name kind x1 y1 x2 y2
      set length [um [expr {max($x2 - $x1, $y2 - $y1)}]]
      if {$layer_name in $trunk_layers} {
        lappend trunk_shapes [list $net {*}$shape]
        if {$kind eq "wire"} {
          set trunk_length [expr {$trunk_length + $length}]
          set width [expr {min($x2 - $x1, $y2 - $y1)}]
          if {$width < 2 * [[$tech findLayer $layer_name] getWidth]} {
            if {![dict exists $narrow $layer_name] || $width < [dict get $narrow $layer_name]} {
              dict set narrow $layer_name $width
            }
          }
        }
      } elseif {$layer_name in $low_layers} {
        set reach [pin_reach $pins $x1 $y1 $x2 $y2]
        lassign [dict get $low_counts $kind] passed failed failed_length
        if {[allowed $kind $reach]} {
          dict set low_counts $kind [list [incr passed] $failed $failed_length]
          continue
        }
        dict set low_counts $kind [list $passed [incr failed] [expr {$failed_length + $length}]]
        if {$kind eq "wire"} {
          dict update wire_spread [expr {$reach <= $jog_reach ? "jogs" : "runs"}] spread {
            lassign $spread count total
            set spread [list [incr count] [expr {$total + $length}]]
          }
        }
        set farthest_stub [expr {max($farthest_stub, [um $reach])}]
        dict update strays $layer_name stray {
          lassign [expr {[info exists stray] ? $stray : {0 0 0}}] farthest total count
          set stray [list [expr {max($farthest, [um $reach])}] [expr {$total + ($kind eq "wire" ? $length : 0)}] \
            [incr count]]
        }
      } else {
        dict update strays $layer_name stray {
          lassign [expr {[info exists stray] ? $stray : {0 0 0}}] farthest total count
          set stray [list Inf [expr {$total + ($kind eq "wire" ? $length : 0)}] [incr count]]
        }
      }
    }
    dict for {layer_name stray} $strays {
      lassign $stray farthest total count
      if {$farthest == Inf} {
        fault layer [format "%s runs on %s (%.1f um of wire, %d shapes)" $name $layer_name $total $count]
      } else {
        fault layer [format "%s runs on %s up to %.2f um from its pins (%.1f um of wire, %d shapes)" \
          $name $layer_name $farthest $total $count]
      }
    }
    dict for {layer_name narrowest} $narrow {
      fault width [format "%s has a %.2f um wire on %s" $name [um $narrowest] $layer_name]
    }
  }
}

# Spacing on Metal4 and Metal5
# Trunk shapes are binned on a 10 um grid, each grown by the double spacing. Every other shape on the two
# layers (wires, vias and patches of every net, supply wires, pins, obstructions, fill) is then looked up
# in the bins it covers, and its distance to each trunk shape there is measured corner to corner.
set bin_size [ord::microns_to_dbu 10]
set required [dict create]
foreach layer_name $trunk_layers {
  dict set required $layer_name [expr {2 * [[$tech findLayer $layer_name] getSpacing]}]
}
array set bins {}
set index 0
foreach entry $trunk_shapes {
  lassign $entry net layer_name kind x1 y1 x2 y2
  set grow [dict get $required $layer_name]
  for {set bin_x [expr {($x1 - $grow) / $bin_size}]} {$bin_x <= ($x2 + $grow) / $bin_size} {incr bin_x} {
    for {set bin_y [expr {($y1 - $grow) / $bin_size}]} {$bin_y <= ($y2 + $grow) / $bin_size} {incr bin_y} {
      lappend bins($layer_name,$bin_x,$bin_y) $index
    }
  }
  incr index
}

# Rectangle turned by an instance orientation
proc orient_box {orient x1 y1 x2 y2} {
  set corners [switch $orient {
    R0 { list $x1 $y1 $x2 $y2 }
    R90 { list [expr {-$y1}] $x1 [expr {-$y2}] $x2 }
    R180 { list [expr {-$x1}] [expr {-$y1}] [expr {-$x2}] [expr {-$y2}] }
    R270 { list $y1 [expr {-$x1}] $y2 [expr {-$x2}] }
    MY { list [expr {-$x1}] $y1 [expr {-$x2}] $y2 }
    MYR90 { list [expr {-$y1}] [expr {-$x1}] [expr {-$y2}] [expr {-$x2}] }
    MX { list $x1 [expr {-$y1}] $x2 [expr {-$y2}] }
    MXR90 { list $y1 $x1 $y2 $x2 }
  }]
  lassign $corners ax ay bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

set closest [dict create]
set neighbour_shapes 0
set nearest [dict create]
proc neighbour {source owner owner_net layer_name x1 y1 x2 y2} {
  global bins bin_size trunk_shapes required closest neighbour_shapes nearest
  incr neighbour_shapes
  set limit [dict get $required $layer_name]
  for {set bin_x [expr {$x1 / $bin_size}]} {$bin_x <= $x2 / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y1 / $bin_size}]} {$bin_y <= $y2 / $bin_size} {incr bin_y} {
      if {![info exists bins($layer_name,$bin_x,$bin_y)]} continue
      foreach index $bins($layer_name,$bin_x,$bin_y) {
        lassign [lindex $trunk_shapes $index] net - - tx1 ty1 tx2 ty2
        if {$net eq $owner_net} continue
        set dx [expr {max(0, $tx1 - $x2, $x1 - $tx2)}]
        set dy [expr {max(0, $ty1 - $y2, $y1 - $ty2)}]
        set gap [expr {hypot($dx, $dy)}]
        if {![dict exists $nearest $source] || $gap < [dict get $nearest $source]} {
          dict set nearest $source $gap
        }
        if {$gap >= $limit} continue
        set key [list [display_name $net] $owner $layer_name]
        if {![dict exists $closest $key] || $gap < [dict get $closest $key]} {
          dict set closest $key $gap
        }
      }
    }
  }
}

if {!$guides_only} {
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [wire_shapes $wire $trunk_layers] {
        neighbour wires [display_name $net] $net {*}[lreplace $shape 1 1]
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
          set x [$sbox xMin]
          set y [$sbox yMin]
          foreach {layer_name x1 y1 x2 y2} [via_pads $via] {
            if {$layer_name in $trunk_layers} {
              neighbour supply [display_name $net] $net $layer_name [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]
            }
          }
        } elseif {[[$sbox getTechLayer] getName] in $trunk_layers} {
          neighbour supply [display_name $net] $net [[$sbox getTechLayer] getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        }
      }
    }
  }

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer_name [[$box getTechLayer] getName]
        if {$layer_name in $trunk_layers} {
          neighbour ports "port [$bterm getName]" [$bterm getNet] $layer_name \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Pins and obstructions of cells
  # Only masters with shapes on Metal4 or Metal5 are looked at, so the standard cells are skipped. The
  # obstructions are turned by the instance's orientation and moved onto its outline by hand, because the
  # Tcl binding of dbTransform::apply takes no rectangle.
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {![dict exists $masters $master_name]} {
      set upper 0
      foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] in $trunk_layers} {
          set upper 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $trunk_layers} {
              set upper 1
            }
          }
        }
      }
      dict set masters $master_name $upper
    }
    if {![dict get $masters $master_name]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        if {[$layer getName] in $trunk_layers} {
          neighbour pins "pin [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]" $net [$layer getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    set orient [$inst getOrient]
    set bbox [$inst getBBox]
    lassign [orient_box $orient 0 0 [$master getWidth] [$master getHeight]] outline_x outline_y
    set shift_x [expr {[$bbox xMin] - $outline_x}]
    set shift_y [expr {[$bbox yMin] - $outline_y}]
    foreach box [$master getObstructions] {
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni $trunk_layers} continue
      lassign [orient_box $orient [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      neighbour obstructions "obstruction of [string map {\\ {}} [$inst getName]]" NULL $layer_name \
        [expr {$x1 + $shift_x}] [expr {$y1 + $shift_y}] [expr {$x2 + $shift_x}] [expr {$y2 + $shift_y}]
    }
  }
  foreach fill [$block getFills] {
    set layer_name [[$fill getTechLayer] getName]
    if {$layer_name in $trunk_layers} {
      set rect [$fill getRect]
      neighbour fill "metal fill" NULL $layer_name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer_name [[$box getTechLayer] getName]
    if {$layer_name in $trunk_layers} {
      neighbour obstructions "block obstruction" NULL $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  if {$neighbour_shapes == 0} {
    utl::error FLW 805 "No shape on Metal4 or Metal5 besides the trunks in $database."
  }

  dict for {key gap} $closest {
    lassign $key name owner layer_name
    fault spacing [format "%s is %.2f um from %s on %s" $name [um [expr {round($gap)}]] $owner $layer_name]
  }
}

# Report
set lines [list \
  [format "%-28s %s" database [file tail $database]] \
  [format "%-28s %s" judged [expr {$guides_only ? "global route guides" : "routed wires"}]] \
  [format "%-28s %s" clock_roots [join [lmap net [dict values $roots] {$net getName}] " "]] \
  [format "%-28s %d" trunk_nets [llength $trunks]] \
  [format "%-28s %d" leaf_nets $leaves] \
  [format "%-28s %.0f" trunk_wire_um $trunk_length]]
if {$guides_only} {
  lappend lines \
    [format "%-28s %.0f" wire_below_metal4_off_pins_um $low_length] \
    [format "%-28s %.2f (at most %.1f)" farthest_low_wire_um $farthest_stub $stub_reach]
} else {
  lappend lines \
    [format "%-28s %.2f um, patches %.2f um" low_shape_reach [um $stack_reach] [um $landing_reach]] \
    {*}[lmap kind {wire via patch} {
      lassign [dict get $low_counts $kind] passed failed failed_length
      format "%-28s %d within reach, %d beyond (%.1f um)" low_${kind}_shapes $passed $failed $failed_length
    }] \
    {*}[lmap spread {jogs runs} {
      lassign [dict get $wire_spread $spread] count total
      format "%-28s %d (%.1f um)" low_wire_$spread $count $total
    }] \
    [format "%-28s %.2f" farthest_low_shape_um $farthest_stub] \
    [format "%-28s %d" neighbour_shapes $neighbour_shapes] \
    [format "%-28s %s" nearest_neighbour_um [join [lmap source {wires supply pins ports obstructions fill} {
      if {[dict exists $nearest $source]} {
        format "%s:%.2f" $source [um [expr {round([dict get $nearest $source])}]]
      } else {
        format "%s:none" $source
      }
    }] " "]]
}
lappend lines \
  [format "%-28s %.1f" run_time_s [expr {([clock milliseconds] - $started) / 1000.0}]] \
  [format "%-28s %d (%s)" faults [llength $faults] [join [lmap {class count} $classes {format "%s %d" $class $count}] ", "]]
if {[info exists planted]} {
  foreach entry $planted {
    lappend lines "PLANTED $entry"
  }
}
foreach fault $faults {
  lappend lines "FAIL $fault"
}
set handle [open $build_dir/reports/$report_name w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines 0 50] \n]
if {[llength $faults] > 0} {
  utl::error FLW 802 "[llength $faults] clock trunk faults in $block_name, see $build_dir/reports/$report_name."
}
