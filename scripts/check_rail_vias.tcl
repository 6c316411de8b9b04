# Vias on the Metal1 rails of a block's power grid, run in openroad
# Every Metal1 rail must reach the grid above it through a Via1 at each TopMetal1 strap it crosses. pdngen drops
# a via where the via stack would come within spacing of a macro's grid halo, and a rail that loses its vias is
# fed along its own length (run 21: 5 vias over 4.09 mm on the outer rails of the crossbar and south strips,
# 3.92% of drop on VDD). The check measures, on each rail segment, the largest stretch without a via: between two
# vias, or from a segment's end to its nearest via. A segment without any via fails too.
# The bound is the strap pitch of one net (37.8 um) plus the strap width and a row of slack, 45 um.
set block_name $::env(BLOCK)
set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/2_floorplan.odb"}]
set report_name [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "check_rail_vias.txt"}]
set bound [expr {[info exists ::env(RAIL_VIA_BOUND)] ? $::env(RAIL_VIA_BOUND) : 45.0}]
read_db $database
file mkdir $build_dir/reports

set block [ord::get_db_block]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

set lines {}
set faults {}
set summary {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # Rails by centre line, and the x of every via from Metal1 by centre line
  set rails [dict create]
  set vias [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[via_bottom $box] ne "Metal1"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend vias $y [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        dict lappend rails $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set segments 0
  set via_count 0
  set worst 0.0
  set worst_at ""
  set failing 0
  set bare 0
  foreach y [lsort -integer [dict keys $rails]] {
    set xs [expr {[dict exists $vias $y] ? [lsort -integer [dict get $vias $y]] : {}}]
    foreach span [lsort -integer -index 0 [dict get $rails $y]] {
      lassign $span x0 x1
      incr segments
      set on {}
      foreach x $xs {
        if {$x >= $x0 && $x <= $x1} {
          lappend on $x
        }
      }
      incr via_count [llength $on]
      if {[llength $on] == 0} {
        set stretch [um [expr {$x1 - $x0}]]
        incr bare
      } else {
        set stretch [um [expr {max([lindex $on 0] - $x0, $x1 - [lindex $on end])}]]
        for {set index 1} {$index < [llength $on]} {incr index} {
          set stretch [expr {max($stretch, [um [expr {[lindex $on $index] - [lindex $on [expr {$index - 1}]]}]])}]
        }
      }
      set where [format "y %.2f um, x %.2f to %.2f um" [um $y] [um $x0] [um $x1]]
      if {$stretch > $worst} {
        set worst $stretch
        set worst_at $where
      }
      if {[llength $on] == 0 || $stretch > $bound} {
        incr failing
        lappend faults [format "FAIL %s rail at %s: %d vias over %.2f um, largest via-free stretch %.2f um" \
          $net_name $where [llength $on] [um [expr {$x1 - $x0}]] $stretch]
      }
    }
  }
  lappend summary [format "%-4s %8d rail segments %8d vias  worst stretch %8.2f um at %s  failing %d (of which %d without a via)" \
    $net_name $segments $via_count $worst $worst_at $failing $bare]
}

# A grid without rails is no pass.
set rail_segments 0
foreach line $summary {
  incr rail_segments [lindex $line 1]
}
if {$rail_segments == 0} {
  lappend faults "FAIL no Metal1 rails found"
}

set handle [open $build_dir/reports/$report_name w]
puts $handle [format "%-28s %s" database [file tail $database]]
puts $handle [format "%-28s %.1f um" bound $bound]
foreach line $summary {
  puts $handle $line
}
puts $handle [format "%-28s %d" faults [llength $faults]]
foreach fault [lrange $faults 0 199] {
  puts $handle $fault
}
close $handle
foreach line $summary {
  puts $line
}
puts "[llength $faults] rail segments over [format %.1f $bound] um without a via, see $build_dir/reports/$report_name"
if {[llength $faults] > 0} {
  exit 1
}
