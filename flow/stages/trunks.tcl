# Clock trunks held as special wires around a detailed route

# Trunks
# Only the trunks carry the clock rule.
proc trunk_nets {} {
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Guides kept aside
proc take_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested]]
  }
  $net clearGuides
  return $guides
}

proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x1 y1 x2 y2 congested
    set box [odb::Rect]
    $box init $x1 $y1 $x2 $y2
    odb::dbGuide_create $net $layer $via_layer $box $congested
  }
}

# Wire type
# There is no setter for the type of a routed wire, so the wire is encoded again from its own decoding. The
# router writes one path per segment, via and patch, and anything else stops the stage.
proc recode_wire {net wire_type} {
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    switch -- $op \
      $::odb::dbWireDecoder_PATH { lappend steps path [$decoder getLayer] } \
      $::odb::dbWireDecoder_RULE { lappend steps rule [$decoder getRule] } \
      $::odb::dbWireDecoder_POINT { lappend steps point [$decoder getPoint] } \
      $::odb::dbWireDecoder_POINT_EXT { lappend steps extended [$decoder getPoint_ext] } \
      $::odb::dbWireDecoder_TECH_VIA { lappend steps tech_via [$decoder getTechVia] } \
      $::odb::dbWireDecoder_VIA { lappend steps via [$decoder getVia] } \
      $::odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lappend steps rect [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      } \
      default { utl::error FLW 710 "Wire of [$net getName] has a step ($op) that is not copied." }
  }
  set length [$wire length]
  set shapes [wire_shape_count $wire]
  odb::dbWire_destroy $wire

  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set layer NULL
  foreach {kind value} [concat $steps end {}] {
    # A path is opened only once it is known whether a rule follows.
    if {$layer ne "NULL"} {
      if {$kind eq "rule"} {
        $encoder newPath $layer $wire_type $value
        set layer NULL
        continue
      }
      $encoder newPath $layer $wire_type
      set layer NULL
    }
    switch $kind {
      path { set layer $value }
      point { $encoder addPoint {*}$value }
      extended { $encoder addPoint {*}$value }
      tech_via { $encoder addTechVia $value }
      via { $encoder addVia $value }
      rect { $encoder addRect {*}$value }
    }
  }
  $encoder end
  if {[$wire length] != $length || [wire_shape_count $wire] != $shapes} {
    utl::error FLW 711 "Wire of [$net getName] changed in the copy ($length to [$wire length] dbu)."
  }
}

proc wire_shape_count {wire} {
  set count 0
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      incr count
    }
  }
  return $count
}

# Special wires
# The router reads a special wire as a centre line with a width, so a box of odd width is drawn as two
# overlapping boxes of even width.
proc hold_rect {swire layer x1 y1 x2 y2} {
  set direction [expr {$x2 - $x1 >= $y2 - $y1 ? $::odb::dbSBox_HORIZONTAL : $::odb::dbSBox_VERTICAL}]
  set width [expr {$direction == $::odb::dbSBox_HORIZONTAL ? $y2 - $y1 : $x2 - $x1}]
  if {$width % 2 == 0} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE $direction
  } elseif {$direction == $::odb::dbSBox_HORIZONTAL} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] STRIPE $direction
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 STRIPE $direction
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 STRIPE $direction
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 STRIPE $direction
  }
}

# Margin around a held shape
# The router keeps a routed net's neighbours at its rule's spacing, but around a special wire it keeps only
# the layer's own spacing (0.28 um beside trunks on Metal4 in a first try, against 0.42 um). Where the rule
# asks for more, each held shape is therefore drawn larger by the difference on every side.
proc hold_margin {net layer} {
  set layer_rule [[$net getNonDefaultRule] getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc hold_grown_rect {swire net layer x1 y1 x2 y2} {
  set margin [hold_margin $net $layer]
  hold_rect $swire $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]
}

proc copy_to_special_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net FIXED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set x [$point getX]
        set y [$point getY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y STRIPE
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING" && [hold_margin $net $layer] > 0} {
            hold_grown_rect $swire $net $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          }
        }
      } else {
        hold_grown_rect $swire $net [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }

  # The path iterator skips patches, so they are read from the decoder.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      set layer [$decoder getLayer]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      hold_grown_rect $swire $net $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
  }
}

# Hold and release
# A held trunk is a special net whose shapes are copied into special wires, which the router takes as fixed.
# Its own wire stays, recoded FIXED, because the router neither reads the wire of a special net nor destroys
# a FIXED one. Its cell pins are detached while it is held, because the router fails to write back the
# access points of cell pins on a special net (DRT-0300). Its guides are kept aside, because the router
# stops on the guides of a special net.
proc hold_trunks {trunks} {
  set held {}
  foreach net $trunks {
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 712 "Trunk [$net getName] has no wire to hold."
    }
    copy_to_special_wire $net
    recode_wire $net FIXED
    set guides [take_guides $net]
    set pins [$net getITerms]
    foreach iterm $pins {
      $iterm disconnect
    }
    $net setSpecial
    lappend held [list $net $pins $guides]
  }
  utl::info FLW 713 "[llength $held] clock trunks held as special wires."
  return $held
}

proc release_trunks {held} {
  foreach entry $held {
    lassign $entry net pins guides
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    foreach iterm $pins {
      $iterm connect $net
    }
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 714 "Trunk [$net getName] lost its wire in the route."
    }
    recode_wire $net ROUTED
    restore_guides $net $guides
  }
  utl::info FLW 716 "[llength $held] clock trunks released."
}
