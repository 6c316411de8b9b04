# Abstract and timing views of the slice for the top
source $::env(FLOW_DIR)/stages/common.tcl
source $::env(FLOW_DIR)/stages/parasitics.tcl
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set view_dir $build_dir/views
file mkdir $view_dir

# Abstract
# Every layer that the slice uses is blocked over its whole area, but write_abstract_lef then covers the
# slice's own pins with that blockage too, and the top's router cannot reach them (global route overflowed
# by 13,425 and ran over the slices). Each blockage is rewritten here with a cut-out around every pin on
# its layer, the pin widened by the layer's spacing, where no other net of the slice can be.
proc obstruction_cuts {outline pins} {
  lassign $outline x0 y0 x1 y1
  set edges [list $y0 $y1]
  foreach pin $pins {
    lappend edges [expr {max($y0, min($y1, [lindex $pin 1]))}] [expr {max($y0, min($y1, [lindex $pin 3]))}]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach bottom [lrange $edges 0 end-1] top [lrange $edges 1 end] {
    set gaps {}
    foreach pin $pins {
      if {[lindex $pin 1] < $top && [lindex $pin 3] > $bottom} {
        lappend gaps [list [lindex $pin 0] [lindex $pin 2]]
      }
    }
    set from $x0
    foreach gap [lsort -real -index 0 $gaps] {
      lassign $gap left right
      if {$left > $from} {
        lappend rects [list $from $bottom [expr {min($left, $x1)}] $top]
      }
      set from [expr {max($from, $right)}]
    }
    if {$from < $x1} {
      lappend rects [list $from $bottom $x1 $top]
    }
  }
  return $rects
}

if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  set lef $view_dir/$block_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
    utl::error FLW 901 "$lef has no OBS section."
  }

  set pins [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set space [ord::dbu_to_microns [$layer getSpacing]]
        dict lappend pins [$layer getName] [list \
          [expr {[ord::dbu_to_microns [$box xMin]] - $space}] [expr {[ord::dbu_to_microns [$box yMin]] - $space}] \
          [expr {[ord::dbu_to_microns [$box xMax]] + $space}] [expr {[ord::dbu_to_microns [$box yMax]] + $space}]]
      }
    }
  }

  set lines {}
  set cut 0
  foreach {-> layer x0 y0 x1 y1} [regexp -all -inline {LAYER (\S+) ;\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $section] {
    lappend lines "    LAYER $layer ;"
    set rects [list [list $x0 $y0 $x1 $y1]]
    if {[dict exists $pins $layer]} {
      set rects [obstruction_cuts [list $x0 $y0 $x1 $y1] [dict get $pins $layer]]
      incr cut
    }
    foreach rect $rects {
      lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$rect]
    }
  }
  if {$cut == 0} {
    utl::error FLW 902 "No blockage of $lef lies on a pin layer, so the pins stay covered."
  }
  set text [string map [list $section [join $lines \n]] $text]
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
  utl::info FLW 903 "Pin cut-outs made in the blockages of $cut layers."
  exit
}

# One corner a session
# With several corners loaded, every view gets the slow corner's clock-to-output. Input drivers are
# dropped while the SDC is read, because write_timing_model adds the clock port's driver to every arc.
set ::env(VIEW_CORNER) $view
read_db $build_dir/$source.odb
source $block_dir/setup.tcl
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The routed block is timed with its tree and extracted parasitics, a block after the tree or the global route
# with its tree and estimated parasitics. A placed block, as CI writes it for the top's early checks, has
# ideal clocks and placement estimates.
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_corner_parasitics $build_dir/6_final.spef
} elseif {$source in {4_cts 5_1_grt}} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  estimate_parasitics [expr {$source eq "5_1_grt" ? "-global_routing" : "-placement"}]
} else {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ${block_name}_$view -cell_name $block_name $view_dir/${block_name}_$view.lib
