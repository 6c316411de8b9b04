# Fill cells and the detailed route of the clock trunks alone
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/trunks.tcl
set ::clock_tree_built 1
load_stage 5_1_grt.odb
if {![grt::have_routes]} {
  utl::error FLW 701 "5_1_grt.odb holds no global route."
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set highest [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set clock_lowest [[$tech findRoutingLayer [$block getMinLayerForClock]] getName]
set clock_highest [[$tech findRoutingLayer [$block getMaxLayerForClock]] getName]

# Fill cells
# Plain fill takes the sites that the decap of the global route stage left. Every later round takes out
# only this fill and keeps the decap.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Other nets set aside
# Routed together with the signals, the trunks get Metal2 and Metal3 jogs and runs beside their pins although
# their guides keep to Metal4 and Metal5 (441 faults of the trunk check on the slice). Routed alone from
# Metal4 up, every trunk gets plain via stacks down to its pins. Every other net therefore gives up its cell
# pins and guides for this route, and a net on a port keeps only the port. The spare cells and their tie nets
# lose their hold from repair meanwhile, because a held net cannot give up its pins.
set trunks [trunk_nets]
if {[llength $trunks] == 0} {
  utl::error FLW 705 "No net carries the clock rule."
}
set held_spares {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held_spares $object
  }
}
set detached {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} continue
  set pins [$net getITerms]
  foreach iterm $pins {
    $iterm disconnect
  }
  lappend detached [list $net $pins [take_guides $net]]
}
utl::info FLW 706 "[llength $trunks] clock trunks routed alone, [llength $detached] nets set aside."

# Trunks above Metal5
# The global router gave a trunk a TopMetal1 hop where its branch left a bank for the channel below, across
# the bank's Metal5 stripe, although the clock layers end at Metal5 there (22.6 um, run 31). Such trunks are
# routed globally once more, alone and with Metal5 as the highest layer, so that they leave the bank field
# through a column gap or a channel on Metal4. The clock rule is lifted for it as in the global route.
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
set high_trunks {}
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $metal5} {
      lappend high_trunks $net
      break
    }
  }
}
if {[llength $high_trunks] > 0} {
  set other_trunks {}
  foreach net $trunks {
    if {$net in $high_trunks} continue
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    lappend other_trunks [list $net $pins [take_guides $net]]
  }
  set lifted_rules {}
  foreach net $high_trunks {
    lappend lifted_rules $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
    $net clearGuides
  }
  set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
  global_route -verbose
  foreach {net net_rule} $lifted_rules {
    $net setNonDefaultRule $net_rule
  }
  foreach entry $other_trunks {
    lassign $entry net pins guides
    foreach iterm $pins {
      $iterm connect $net
    }
    restore_guides $net $guides
  }
  utl::info FLW 717 "[llength $high_trunks] trunks routed globally again below TopMetal1:\
    [lmap net $high_trunks {$net getName}]"
}
foreach net $trunks {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $metal5} {
      utl::error FLW 718 "Trunk [$net getName] still has a guide on [[$guide getLayer] getName]."
    }
  }
}

# Pins of hardened blocks
# Set aside, a block's pin left its way in free to the trunk route, and a trunk took the Metal4 track beside a
# slice pin at the slice's edge. With the trunk held at its double spacing, the signal route then had no way
# into the pin (3 shorts, run 30). Each set-aside pin of a block is covered for this route by an obstruction
# 1 um wider than the pin on every side, which keeps its own track and its neighbours free.
set cover_margin [ord::microns_to_dbu 1.0]
set pin_covers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 0 && $layer ni $layers} {
          lappend layers $layer
        }
      }
    }
    foreach layer $layers {
      lappend pin_covers [odb::dbObstruction_create $block $layer [expr {[$box xMin] - $cover_margin}] \
        [expr {[$box yMin] - $cover_margin}] [expr {[$box xMax] + $cover_margin}] [expr {[$box yMax] + $cover_margin}]]
    }
  }
}
utl::info FLW 709 "[llength $pin_covers] block pin shapes covered for the trunk route."

# Trunk route
set_routing_layers -signal Metal4-Metal5
set route_args [list -output_drc $report_dir/5_2_route_trunks_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Trunk antennas
set diodes_before [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "sg13g2_antennanp" ? $inst : ""}}]
set diodes_before [lsearch -all -inline -not $diodes_before {}]
set rounds 0
while {[check_antennas -report_file $report_dir/5_2_route_trunks_antennas.txt] > 0 && $rounds < 3} {
  remove_fill_cells
  clear_decap_near_antennas $report_dir/5_2_route_trunks_antennas.txt 20.0
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr rounds
}

# Diodes on the trunk's own track
# A trunk that runs a long way on Metal4 can land straight on a leaf buffer's pin, and the diode that repair
# puts at the cell's west end is then joined over Metal5, which leaves the Metal4 run unprotected: on the top
# of run 39, 830 um of Metal4 through a slice channel reached clkbuf_leaf_199's pin at a ratio of 229 against
# 200 after three rounds, with three diodes joined over Metal5. Up to two more rounds therefore put a diode
# in the row next to each listed pin on the side of the net's driver, with its own pin on the trunk pin's
# vertical track, where the run from the driver passes over it. The diodes that this stage's repair rounds put
# on such a net go, since they protect nothing and count against the fanout limit of 8 (the trunk above had
# nine loads with them). The net is routed globally again with its new pin, as repair does, since the
# detailed router leaves a pin without a guide unconnected, and its old wires go with it.
proc violating_antenna_pins {report} {
  set block [ord::get_db_block]
  set handle [open $report]
  set pins {}
  set current ""
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)/([^/\s]+)\s} $line -> name pin]} {
      set inst [$block findInst $name]
      set current [expr {$inst eq "NULL" ? "" : [$inst findITerm $pin]}]
    } elseif {[string match *VIOLATED* $line] && $current ne "" && $current ne "NULL" && $current ni $pins} {
      lappend pins $current
    }
  }
  close $handle
  return $pins
}

proc place_track_diodes {pins} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set site [ord::microns_to_dbu 0.48]
  set row_height [ord::microns_to_dbu 3.78]
  set rows [dict create]
  foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
  }
  set placed {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {round(($pin_x - [$diode getWidth] / 2.0) / $site) * $site}]
    set cell_y [lindex [[$iterm getInst] getLocation] 1]
    set driver_y $cell_y
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver_y [lindex [[$other getInst] getLocation] 1]
      }
    }
    set step [expr {$driver_y > $cell_y ? $row_height : -$row_height}]
    set y [expr {$cell_y + $step}]
    if {![dict exists $rows $y]} {
      set y [expr {$cell_y - $step}]
    }
    if {![dict exists $rows $y]} {
      utl::error FLW 721 "No row beside [[$iterm getInst] getName] for a diode."
    }
    set cell [odb::dbInst_create $block $diode "trunk_diode_[incr ::trunk_diodes]"]
    $cell setOrient [dict get $rows $y]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect [$iterm getNet]
    lappend placed [list $cell $pin_x]
  }
  return $placed
}

set ::trunk_diodes 0
set track_rounds 0
while {[check_antennas -report_file $report_dir/5_2_route_trunks_antennas.txt] > 0 && $track_rounds < 2} {
  set pins [violating_antenna_pins $report_dir/5_2_route_trunks_antennas.txt]
  if {[llength $pins] == 0} {
    utl::error FLW 719 "The trunk antenna report names no violating pin."
  }
  remove_fill_cells
  clear_decap_near_antennas $report_dir/5_2_route_trunks_antennas.txt 20.0
  global_route -start_incremental
  set removed 0
  foreach net [lsort -unique [lmap iterm $pins {$iterm getNet}]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && $inst ni $diodes_before} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 723 "$removed diodes of the repair rounds removed from the listed trunks."
  set placed [place_track_diodes $pins]
  detailed_placement
  global_route -end_incremental
  # The legalized diode's pin should stay within a site of the trunk pin's track.
  foreach entry $placed {
    lassign $entry cell pin_x
    set box [[$cell findITerm A] getBBox]
    set off [ord::dbu_to_microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]]
    utl::info FLW 722 "[$cell getName] on [[[$cell findITerm A] getNet] getName], [format %.2f $off] um off the pin's track."
  }
  filler_placement $fill_cells
  global_connect
  detailed_route {*}$route_args
  incr track_rounds
  utl::info FLW 720 "[llength $placed] diodes placed on the tracks of trunk pins in round $track_rounds."
}
set antenna_nets [check_antennas -report_file $report_dir/5_2_route_trunks_antennas.txt]
if {$antenna_nets > 0} {
  utl::error FLW 708 "$antenna_nets trunks break the antenna rule after $rounds repair rounds and $track_rounds rounds of\
    diodes on their tracks."
}
set markers [detailed_route_num_drvs]
if {$markers > 0} {
  utl::error FLW 707 "The trunk route left $markers violations, see $report_dir/5_2_route_trunks_drc.rpt."
}
set_routing_layers -signal $lowest-$highest -clock $clock_lowest-$clock_highest
foreach cover $pin_covers {
  odb::dbObstruction_destroy $cover
}

# Other nets back
foreach entry $detached {
  lassign $entry net pins guides
  foreach iterm $pins {
    $iterm connect $net
  }
  restore_guides $net $guides
}
foreach object $held_spares {
  $object setDoNotTouch 1
}
write_db $build_dir/5_2_route_trunks.odb
