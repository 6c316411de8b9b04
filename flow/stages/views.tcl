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

# write_timing_model sets the port budgets aside, and the derates below need inputs without them, since the
# budgets count from the clock tree and a reference pin's delay can't be unset. So they are not read.
rename set_input_delay sdc_set_input_delay
proc set_input_delay {args} {}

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
rename set_input_delay {}
rename sdc_set_input_delay set_input_delay
write_timing_model -scene $view -library_name ${block_name}_$view -cell_name $block_name $view_dir/${block_name}_$view.lib

# Derates in the check arcs
# write_timing_model sets the derates aside while it times the block, and a chip's derates act on delay arcs
# only, so the setup and hold arcs would come out without them. Each arc is moved here by the change in its
# input's slack when the derates are taken off. The slack of an input holds every path from it, so the
# largest margin of the arc moves by exactly that change. A copy without the derates is kept for the model
# check's planted fault.
proc input_slacks {ports} {
  set slacks [dict create]
  foreach port $ports {
    set figures {}
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      lappend figures [get_property $port $property]
    }
    dict set slacks [get_full_name $port] $figures
  }
  return $slacks
}

set lib $view_dir/${block_name}_$view.lib
set handle [open $lib]
set lines [split [read $handle] \n]
close $handle
file copy -force $lib $view_dir/${block_name}_${view}_no_derate.lib

# Each input with a check arc arrives at time 0 against the clocks of its arcs, as the model is timed.
set related [dict create]
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {related_pin : "([^"]+)";} $line -> clock_pin]} {
    set clock_name $clock_pin
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line]} {
    dict set related $pin $clock_name 1
  }
}
set clock_of [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] $clock
  }
}
# The inputs' own exceptions are set aside as well. The reset's maximum delay, which ignores clock latency,
# would leave the derated clock tree out of the change, while the arc, like the chip's timing, takes in
# the recovery check with its clock.
foreach pin [dict keys $related] {
  unset_path_exceptions -from [get_ports $pin]
}
dict for {pin clocks} $related {
  set option {}
  foreach clock_pin [dict keys $clocks] {
    set_input_delay 0 -clock [dict get $clock_of $clock_pin] {*}$option [get_ports $pin]
    set option -add_delay
  }
}
set derated [input_slacks [get_ports [dict keys $related]]]
unset_timing_derate
set plain [input_slacks [get_ports [dict keys $related]]]

set pin ""
set check ""
set moved 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
    set pin $name
  } elseif {[regexp {timing_type : (setup|hold)_(rising|falling);} $line -> kind]} {
    set check $kind
  } elseif {[regexp {timing_type :} $line]} {
    set check ""
  } elseif {$check ne "" && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]} {
    set edge_index [expr {($check eq "hold" ? 2 : 0) + ($edge eq "fall" ? 1 : 0)}]
    if {![dict exists $plain $pin]} {
      utl::error FLW 904 "$pin has a $check arc in $lib but no slack."
    }
    set before [lindex [dict get $plain $pin] $edge_index]
    set after [lindex [dict get $derated $pin] $edge_index]
    if {![string is double -strict $before] || ![string is double -strict $after] ||
        abs($before) > 1e6 || abs($after) > 1e6} {
      utl::error FLW 905 "$pin has a $check arc but no $edge slack to move it by ($before, $after)."
    }
    set shift [expr {$before - $after}]
  } elseif {$check ne "" && [info exists shift] && [regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value]} {
    set line [format {%svalues("%.5f");} $indent [expr {$value + $shift}]]
    unset shift
    incr moved
  }
  lappend output $line
}
if {$moved == 0} {
  utl::error FLW 906 "No check arc of $lib was moved by the derates."
}
set handle [open $lib w]
puts -nonewline $handle [join $output \n]
close $handle
utl::info FLW 907 "Derates moved $moved check arc values of $lib."
