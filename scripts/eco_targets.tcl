# Targets of a metal-only ECO on the routed top, the ECO's final database against the base's, run in openroad
set started [clock seconds]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "eco_targets.txt"}]

# An input that can't be read stops the check with status 2, so that it is never taken for a clean ECO.
proc give_up {message} {
  set line "ECO_TARGETS FAIL $message"
  puts $line
  catch {
    file mkdir [file dirname $::report_path]
    set handle [open $::report_path w]
    puts $handle $line
    close $handle
  }
  exit 2
}

foreach name {BASE_ODB ECO_ODB} {
  if {![info exists ::env($name)]} {
    give_up "$name is not set"
  }
  if {![file readable $::env($name)]} {
    give_up "can't read $::env($name)"
  }
}
set base_path $::env(BASE_ODB)
set eco_path $::env(ECO_ODB)

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Wire shapes
# A routed wire is read as segments and vias from the path iterator, and patches from the decoder, because the
# iterator skips the decoder's RECT entries. A wire's length is taken along its segments' centre lines.
proc wire_shapes {wire} {
  global path_itr path pshape decoder
  set shapes {}
  set length 0
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    set point [$path cget -point]
    set x [$point getX]
    set y [$point getY]
    while {[$path_itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set point [$pshape cget -point]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] [$shape xMin] [$shape yMin]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        incr length [expr {abs([$point getX] - $x) + abs([$point getY] - $y)}]
      }
      set x [$point getX]
      set y [$point getY]
    }
  }

  $decoder begin $wire
  set layer_name ""
  set x 0
  set y 0
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
        $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer_name [[$decoder getLayer] getName]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] x1 y1 x2 y2
      lappend shapes [list patch $layer_name [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return [list [lsort $shapes] $length]
}

# Layout of one database
# Each cell by name with its master, origin and orientation, the signal pins of the spare cells, and each net
# with its connections, wire shapes, wire length and special wires.
proc read_layout {database} {
  global path_itr path pshape decoder
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $database} message]} {
    give_up "can't read $database: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$database holds no block"
  }
  set block [$chip getBlock]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set pshape [odb::dbWirePathShape]
  set decoder [odb::dbWireDecoder]

  set cells [dict create]
  set spares [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set cells $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![string match spare* $name]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      dict set pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set spares $name $pins
  }

  set nets [dict create]
  set total 0
  foreach net [$block getNets] {
    set connections [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend connections {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    set shapes {}
    set length 0
    if {[$net getWire] ne "NULL"} {
      lassign [wire_shapes [$net getWire]] shapes length
    }
    set special {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend special [list via [$via getName] [$box xMin] [$box yMin]]
        } else {
          lappend special [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    dict set nets [$net getName] [list [lsort $connections] $shapes $length [lsort $special]]
    incr total $length
  }

  set layout [dict create block [$block getName] dbu [$block getDbUnitsPerMicron] cells $cells spares $spares \
    nets $nets total $total]
  odb::dbDatabase_destroy $db
  return $layout
}

set base [read_layout $base_path]
set eco [read_layout $eco_path]
if {[dict get $base block] ne [dict get $eco block]} {
  give_up "the base holds [dict get $base block] and the ECO [dict get $eco block]"
}
set dbu [dict get $base dbu]
if {[dict get $eco dbu] != $dbu} {
  give_up "the base has $dbu database units per micron and the ECO [dict get $eco dbu]"
}

# Cells
set base_cells [dict get $base cells]
set eco_cells [dict get $eco cells]
set failures {}
foreach kind {added removed moved resized} {
  set changed($kind) {}
}
dict for {name cell} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend changed(added) $name
    lappend failures "FAIL added $name [lindex $cell 0] at [format {%.3f %.3f} [um [lindex $cell 1]] [um [lindex $cell 2]]]"
    continue
  }
  lassign [dict get $base_cells $name] base_master base_x base_y base_orient
  lassign $cell master x y orient
  if {$master ne $base_master} {
    lappend changed(resized) $name
    lappend failures "FAIL resized $name from $base_master to $master"
  }
  if {$x != $base_x || $y != $base_y || $orient ne $base_orient} {
    lappend changed(moved) $name
    lappend failures [format "FAIL moved %s %s from %.3f %.3f %s to %.3f %.3f %s" $name $master \
      [um $base_x] [um $base_y] $base_orient [um $x] [um $y] $orient]
  }
}
dict for {name cell} $base_cells {
  if {![dict exists $eco_cells $name]} {
    lappend changed(removed) $name
    lappend failures "FAIL removed $name [lindex $cell 0]"
  }
}

# Spare cells used
# A spare is used when one of its signal pins is on a net in the ECO that it was not on in the base, other than
# a spare tie net. The spare flops' clock pins are on the clock tree from the start.
set used {}
set base_spares [dict get $base spares]
dict for {name pins} [dict get $eco spares] {
  set base_pins [expr {[dict exists $base_spares $name] ? [dict get $base_spares $name] : {}}]
  set joined {}
  dict for {pin net} $pins {
    if {$net eq "" || [string match spare*_tie_*_net $net]} continue
    if {[dict exists $base_pins $pin] && [dict get $base_pins $pin] eq $net} continue
    lappend joined $pin=$net
  }
  if {[llength $joined] == 0} continue
  set group [expr {[regexp {^spare_([0-9]+)_} $name -> number] ? $number : "-"}]
  lassign [dict get $eco_cells $name] master x y
  lappend used [list $name $master $group [um $x] [um $y] $joined]
}

# Nets
# A net is rerouted when its wire shapes or its connections differ, and a supply net is changed when its
# special wires differ.
set base_nets [dict get $base nets]
set eco_nets [dict get $eco nets]
set rerouted {}
set supplies {}
foreach name [lsort -unique [concat [dict keys $base_nets] [dict keys $eco_nets]]] {
  if {![dict exists $base_nets $name]} {
    lappend rerouted [list $name new 0 [lindex [dict get $eco_nets $name] 2]]
    continue
  }
  lassign [dict get $base_nets $name] base_connections base_shapes base_length base_special
  if {![dict exists $eco_nets $name]} {
    lappend rerouted [list $name removed $base_length 0]
    continue
  }
  lassign [dict get $eco_nets $name] connections shapes length special
  set change {}
  if {$shapes ne $base_shapes} {
    lappend change wires
  }
  if {$connections ne $base_connections} {
    lappend change pins
  }
  if {[llength $change] > 0} {
    lappend rerouted [list $name [join $change +] $base_length $length]
  }
  if {$special ne $base_special} {
    lappend supplies $name
    lappend failures "FAIL supply $name has special wires that differ from the base"
  }
}

# Report
set lines [list "[dict get $eco block] ECO targets" \
  [format "%-6s %s" base $base_path] \
  [format "%-6s %s" eco $eco_path] \
  "" \
  [format "%-22s %7s %6s  %s" target count limit result]]
foreach {label count} [list "cells added" [llength $changed(added)] "cells removed" [llength $changed(removed)] \
    "cells moved" [llength $changed(moved)] "cells resized" [llength $changed(resized)] \
    "supply nets changed" [llength $supplies]] {
  lappend lines [format "%-22s %7d %6d  %s" $label $count 0 [expr {$count == 0 ? "PASS" : "FAIL"}]]
}
lappend lines [format "%-22s %7d" "spare cells used" [llength $used]] \
  [format "%-22s %7d" "nets rerouted" [llength $rerouted]] \
  "" \
  [format "%-22s %12s %12s %10s" "routed wire" base_um eco_um added_um] \
  [format "%-22s %12.2f %12.2f %10.2f" "all nets" [um [dict get $base total]] [um [dict get $eco total]] \
    [um [expr {[dict get $eco total] - [dict get $base total]}]]] \
  [format "%-22s %12d %12d" cells [dict size $base_cells] [dict size $eco_cells]]

if {[llength $used] > 0} {
  lappend lines "" "Spare cells used" [format "%-24s %-18s %5s %10s %10s  %s" instance master group x_um y_um pins]
  set by_master [dict create]
  set by_group [dict create]
  foreach spare [lsort -dictionary -index 0 $used] {
    lassign $spare name master group x y joined
    lappend lines [format "%-24s %-18s %5s %10.2f %10.2f  %s" $name $master $group $x $y [join $joined " "]]
    dict incr by_master $master
    dict incr by_group $group
  }
  lappend lines "" [format "%-18s %5s" master used]
  foreach master [lsort [dict keys $by_master]] {
    lappend lines [format "%-18s %5d" $master [dict get $by_master $master]]
  }
  lappend lines "" [format "%-6s %5s" group used]
  foreach group [lsort -dictionary [dict keys $by_group]] {
    lappend lines [format "%-6s %5d" $group [dict get $by_group $group]]
  }
}

if {[llength $rerouted] > 0} {
  lappend lines "" "Nets rerouted" [format "%-40s %-12s %10s %10s %10s" net change base_um eco_um added_um]
  foreach net $rerouted {
    lassign $net name change base_length length
    lappend lines [format "%-40s %-12s %10.2f %10.2f %10.2f" $name $change [um $base_length] [um $length] \
      [um [expr {$length - $base_length}]]]
  }
}

if {[llength $failures] > 0} {
  lappend lines "" {*}$failures
}
lappend lines "" "read and compared in [expr {[clock seconds] - $started}] s"

# Verdict
# The last line names up to five cells or nets for each target that is missed.
set missed {}
foreach {kind names} [list added $changed(added) removed $changed(removed) moved $changed(moved) \
    resized $changed(resized) "supply nets changed" $supplies] {
  if {[llength $names] == 0} continue
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  lappend missed "$kind [llength $names] ([join $shown " "])"
}
lappend lines [expr {[llength $missed] == 0 ? "ECO_TARGETS PASS" : "ECO_TARGETS FAIL [join $missed ", "]"}]

file mkdir [file dirname $report_path]
set handle [open $report_path w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {[llength $missed] == 0 ? 0 : 1}]
