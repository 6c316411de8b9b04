# Abstract of the routed top for chip integration
source $::env(FLOW_DIR)/stages/common.tcl
set lef $::env(HANDOFF_DIR)/$block_name.lef
file mkdir $::env(HANDOFF_DIR)
read_db $build_dir/6_final.odb
write_abstract_lef $lef

set handle [open $lef]
set text [read $handle]
close $handle
# The OBS section is found by index, because a regular expression over the whole file takes hours.
set start [string first "\n  OBS\n" $text]
set end [string first "\n  END\n" $text $start]
if {$start < 0 || $end < 0} {
  utl::error FLW 911 "$lef has no OBS section."
}

# Blockages
# Metal1 to TopMetal1 are blocked over the whole die, less exactly the pins on each layer, so that the
# chip's router reaches the pins from outside the die and nothing else. TopMetal2 carries only the
# supply straps, which are the power pins, and stays free beside them.
set blocked {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_rect [list 0.0 0.0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  utl::error FLW 912 "The die does not start at the origin."
}

set pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] [list \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}
foreach layer [dict keys $pins] {
  if {$layer ni $blocked} {
    utl::error FLW 913 "Signal pins on $layer, which is not blocked."
  }
}

# Each layer is cut into bands at the pins' lower and upper edges, and a band is blocked between its pins.
proc blockage_rects {outline holes} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach hole $holes {
    lappend edges [lindex $hole 1] [lindex $hole 3]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set from $x0
    foreach hole [lsort -real -index 0 $holes] {
      lassign $hole left lower right upper
      if {$lower >= $top || $upper <= $bottom} continue
      if {$left > $from} {
        lappend rects [list $from $bottom $left $top]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x1} {
      lappend rects [list $from $bottom $x1 $top]
    }
  }
  return $rects
}

set lines {}
foreach layer $blocked {
  lappend lines "    LAYER $layer ;"
  set holes [expr {[dict exists $pins $layer] ? [dict get $pins $layer] : {}}]
  foreach rect [blockage_rects $die_rect $holes] {
    lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
  }
}
set text [string replace $text [expr {$start + 7}] [expr {$end - 1}] [join $lines \n]]
set handle [open $lef w]
puts $handle "# $block_name abstract, written by flow/handoff/abstract.tcl from [file tail $build_dir]/6_final.odb"
puts -nonewline $handle $text
close $handle
utl::info FLW 914 "Wrote $lef with [llength $lines] blockage lines."
