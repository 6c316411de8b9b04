# Top clock tree settings
source $::env(LONGLIFE_DIR)/clock_ndr.tcl

# Tree shape
# Leaf clusters hold 8 sinks at most, because the Liberty fanout limit of 8 binds clock nets too. The slices form
# their own clusters near the root. Buffers stand 300 um apart along the trunks, which a 16x buffer drives well
# within the clock slew limit, so the tree across the 4.1 mm die is about half as deep as at 150 um.
# The rule is assigned by hand to the nets above the leaf buffers, since the tree's own NDR strategies can stop repair (ODB-0445).
set_cts_config -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 300 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 800 -apply_ndr none

# Routed clock wire
# Resistance and capacitance per um of the top's routed clock wires, for the estimates after the tree: half the
# kit's Metal4 resistance for a double-width trunk, and a capacitance fitted to the routed tree. On the build of
# run 40 with the second aim of its taps, the tree stage's estimate with these values put the port registers'
# arrivals about their mean within 0.064 ns rms (worst 0.18 ns) of the routed and extracted ones, against
# 0.27 ns rms (worst 0.69 ns) with the platform's clock wire, whose resistance is eight times higher.
set routed_clock_wire {3.16e-04 1.8e-04}

# SRAM clock pins off the tree
# The tree builder puts the SRAMs on the slices' macro tree and balances them with the slices' internal latency,
# which clocked the banks up to 1.3 ns after their channel registers (run 19). Their clock pins are therefore
# left out of the tree and tapped from it afterwards, early, by tap_clock_sinks.
set core_clock [[ord::get_db_block] findNet clk_core]
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {[$iterm getNet] ne $core_clock} {
      utl::error FLW 510 "[$inst getName]/$name is not on clk_core."
    }
    $iterm disconnect
    lappend ::sram_clock_pins $iterm
  }
}
utl::info FLW 511 "[llength $::sram_clock_pins] SRAM clock pins taken off clk_core for the tree."

# Early SRAMs and balanced clock gates
# Each SRAM clock pin and each clock gate of clk_core gets a buffer of its own, fed from the ungated part of the
# built tree at a chosen arrival. An SRAM is clocked 0.8 ns before the median register within 400 um of it:
# that margin goes to its read path and to the hold at its inputs, and its address and data have several ns to
# spare. The tree builder also hangs the clock gates on the macro tree, so the write-data registers of the
# channels came 2.8 ns before the other channel registers (run 19). A gate is tapped where its own subtree then
# ends at that median. The tap is the tree buffer with the right output arrival nearest to the sink.
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# Median register arrival within a radius of a point, or over the whole block where fewer than 8 are near
proc local_median {registers x y radius} {
  set near {}
  foreach register $registers {
    lassign $register box value
    if {abs([$box xMin] - $x) + abs([$box yMin] - $y) < $radius} {
      lappend near $value
    }
  }
  if {[llength $near] < 8} {
    set near [lmap register $registers {lindex $register 1}]
  }
  return [median $near]
}

# Long leaves
# The tree builder leaves some leaves of the channels' write gates spread along a whole bank row, up to
# 1.1 mm across for 8 registers (run 27). The routing stage then puts antenna diodes on such a leaf, and the
# leaf misses the clock slew limit at the typical corner. Other leaves hang on a buffer up to 580 um from
# their registers, which gave 0.63 ns at typical after routing (run 28). A leaf whose registers and buffer
# span more than leaf_span is cut into groups of neighbouring registers from west to east. The group nearest
# the leaf buffer keeps it, and the buffer moves among its registers. Every other group gets a copy of the
# buffer, fed from the same net and placed among its registers. The tree builder also hangs a few registers
# straight on branch nets beside leaf buffers, up to 900 um from the branch buffer, and 11 of them were over
# 150 ps at typical (run 30). Such registers, where they stand farther than leaf_span from the branch buffer,
# get copies of it among them in the same way, and the branch buffer stays where it is.
set ::leaf_span 150

proc split_long_leaves {} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $::leaf_span]
  set copies 0
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set registers {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
        continue
      }
      if {![$iterm isInputSignal]} continue
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm GCLK] ne "NULL" || [string match sg13g2_buf_* [$master getName]]} {
        set leaf 0
        continue
      }
      lappend registers $iterm
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || [llength $registers] == 0} continue
    set output [$driver findITerm X]
    if {[span [concat $registers [list $output]]] <= $limit} continue

    set registers [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $registers]
    set groups {}
    set group {}
    foreach register $registers {
      if {[llength $group] > 0 && [span [concat $group [list $register]]] > $limit} {
        lappend groups $group
        set group {}
      }
      lappend group $register
    }
    lappend groups $group

    set driver_box [$driver getBBox]
    set nearest 0
    set best Inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centre [lindex $groups $index]] x y
      set distance [expr {abs($x - [$driver_box xMin]) + abs($y - [$driver_box yMin])}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
    }
    set input [[$driver findITerm A] getNet]
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      if {$leaf && $index == $nearest} {
        $driver setLocation {*}[centre $group]
        continue
      }
      if {!$leaf && [span [concat $group [list $output]]] <= $limit} continue
      set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split_$copies"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split_$copies"]
      $copy_net setSigType CLOCK
      lassign [centre $group] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      [$copy findITerm X] connect $copy_net
      foreach register $group {
        $register disconnect
        $register connect $copy_net
      }
      incr copies
    }
    incr nets
  }
  utl::info FLW 515 "$nets clock nets with registers wider than $::leaf_span um split with $copies buffer copies."
}

# Branches across the slice row
# The tree builder measures wires as if the macros were not there, and its wire repair judges clock nets
# against the 1.2 ns data limit, since OpenSTA does not apply the 0.6 ns clock limit. A branch buffer in the
# channel north of the bank row 3 then drove five leaf buffers in the south strip, and the global route took
# that net 3.5 mm around the slices, up to TopMetal1, at 0.83 ns of transition at the aged slow corner. The
# taps to the order RAMs crossed the row in the same way (0.65 ns). Loads on the far side of the slice row
# from their driver are therefore moved to a pair of repeaters in the gap between two slices nearest to them,
# one at each end of the gap. The tree's own nets get them before the taps and each tap's trunk as it is
# made, so that the taps are aimed with the repeaters in place.
set ::row_repeaters 0
proc cross_slice_row {} {
  set block [ord::get_db_block]
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [repeat_across_slice_row $net]} {
      incr nets
    }
  }
  utl::info FLW 524 "$nets clock nets across the slice row given a repeater pair in a slice gap."
}

proc repeat_across_slice_row {net} {
  set block [ord::get_db_block]
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "vfe_slice" ? $inst : [continue]}}]]
  set bottom [tcl::mathfunc::min {*}[lmap slice $slices {[$slice getBBox] yMin}]]
  set top [tcl::mathfunc::max {*}[lmap slice $slices {[$slice getBBox] yMax}]]
  set gaps {}
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    lappend gaps [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
  }
  set clearance [ord::microns_to_dbu 10]

  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [string match clkbuf_row_*_near [[$driver getInst] getName]]} {
    return 0
  }
  set driver_y [[$driver getBBox] yMin]
  if {$driver_y > $bottom && $driver_y < $top} {
    return 0
  }
  set north [expr {$driver_y >= $top}]
  set far [lmap load $loads {
    set y [[$load getBBox] yMin]
    expr {($north ? $y <= $bottom : $y >= $top) ? $load : [continue]}
  }]
  if {[llength $far] == 0} {
    return 0
  }

  lassign [centre $far] x
  set gap [lindex [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x)}}} $x] $gaps] 0]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set input $net
  set index [incr ::row_repeaters]
  foreach end {near far} y [list [expr {$north ? $top + $clearance : $bottom - $clearance}] \
      [expr {$north ? $bottom - $clearance : $top + $clearance}]] {
    set name "clkbuf_row_${index}_$end"
    set repeater [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    $repeater setLocation $gap $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $input
    [$repeater findITerm X] connect $output
    set input $output
  }
  foreach load $far {
    $load disconnect
    $load connect $input
  }
  return 1
}

# Long trunks
# A tap's source is chosen by arrival, and the nearest source with the right arrival can be far away: on one
# global route the trunk of bank row 0 column 0's B_CLK ran 3.1 mm from a root in the channel at x 2,712 um,
# and its transition was estimated at 0.649 ns at the aged slow corner, over the 0.6 ns clock limit. Each
# stretch of a tap's chain, from its root through any slice-row pair to the tap buffer, that is longer than
# trunk_stretch is therefore cut by repeaters into equal parts. They stand on the L-shaped path from the
# stretch's driver to its load that crosses fewer macros, and a repeater that falls on a macro is moved just
# outside it on the side nearest to it. The taps' later passes time the trunk with its repeaters in place.
set ::trunk_stretch 1500
set ::trunk_repeaters 0
proc macro_boxes {} {
  set boxes {}
  set clearance [ord::microns_to_dbu 10]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }
  return $boxes
}

proc inside_macro {boxes x y} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

proc outside_macros {boxes x y} {
  set box [inside_macro $boxes $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set sides [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] \
    [list [expr {$y - $y1}] $x $y1] [list [expr {$y2 - $y}] $x $y2]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] step x y
  return [list $x $y]
}

proc repeat_long_trunk {root cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set limit [ord::microns_to_dbu $::trunk_stretch]
  set boxes [macro_boxes]
  set load [$cell findITerm A]
  set added 0
  while {[$load getInst] ne $root} {
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 526 "[$net getName] on the tap chain of [$cell getName] has no driver."
    }
    set from [$driver getBBox]
    set to [$load getBBox]
    set x1 [$from xMin]
    set y1 [$from yMin]
    set x2 [$to xMin]
    set y2 [$to yMin]
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set parts [expr {int(ceil(double($length) / $limit))}]
    if {$parts > 1} {
      # Points on both L-shaped paths, the horizontal leg first or the vertical leg first
      set paths {}
      foreach first {x y} {
        set points {}
        set hits 0
        for {set k 1} {$k < $parts} {incr k} {
          set along [expr {$length * $k / $parts}]
          set dx [expr {abs($x2 - $x1)}]
          set dy [expr {abs($y2 - $y1)}]
          set sx [expr {$x2 >= $x1 ? 1 : -1}]
          set sy [expr {$y2 >= $y1 ? 1 : -1}]
          if {$first eq "x"} {
            set x [expr {$x1 + $sx * min($along, $dx)}]
            set y [expr {$y1 + $sy * max(0, $along - $dx)}]
          } else {
            set y [expr {$y1 + $sy * min($along, $dy)}]
            set x [expr {$x1 + $sx * max(0, $along - $dy)}]
          }
          if {[inside_macro $boxes $x $y] ne ""} {
            incr hits
          }
          lappend points [outside_macros $boxes $x $y]
        }
        lappend paths [list $hits $points]
      }
      set points [lindex [lsort -integer -index 0 $paths] 0 1]
      # Repeaters from the load back to the driver
      set output $net
      foreach point [lreverse $points] {
        lassign $point x y
        set name "clkbuf_trunk_[incr ::trunk_repeaters]"
        set repeater [odb::dbInst_create $block $master $name]
        set input [odb::dbNet_create $block "${name}_net"]
        $input setSigType CLOCK
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        foreach iterm [$output getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        [$repeater findITerm X] connect $output
        [$repeater findITerm A] connect $input
        set output $input
        incr added
      }
    }
    set load [[$driver getInst] findITerm A]
    if {$load eq "NULL"} {
      utl::error FLW 527 "[[$driver getInst] getName] on the tap chain of [$cell getName] has no input A."
    }
  }
  return $added
}

# A moved tap root takes its trunk's repeater pair away with it, since the pair stands in the slice gap
# that the old root needed: left in place it sent a trunk 256 um long around a gap 1 mm away, and the
# vector output's gate came 0.59 ns late.
proc drop_row_pair {cell trunk} {
  set block [ord::get_db_block]
  set input [$cell findITerm A]
  set net [$input getNet]
  set pair {}
  while {$net ne $trunk} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || !([string match clkbuf_row_* [$driver getName]] || [string match clkbuf_trunk_* [$driver getName]])} {
      utl::error FLW 525 "[$cell getName] is not fed from its trunk through repeaters."
    }
    lappend pair $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $pair] == 0} {
    return
  }
  $input disconnect
  $input connect $trunk
  foreach repeater $pair {
    set output [[$repeater findITerm X] getNet]
    [$repeater findITerm A] disconnect
    [$repeater findITerm X] disconnect
    odb::dbNet_destroy $output
    odb::dbInst_destroy $repeater
  }
}

# Half perimeter of a group of pins, and its centre
proc span {pins} {
  set boxes [lmap pin $pins {$pin getBBox}]
  set xs [lsort -integer [lmap box $boxes {$box xMin}]]
  set ys [lsort -integer [lmap box $boxes {$box yMin}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc centre {pins} {
  set x 0
  set y 0
  foreach pin $pins {
    set x [expr {$x + [[$pin getBBox] xMin]}]
    set y [expr {$y + [[$pin getBBox] yMin]}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

# Early crossbar selects
# The row select registers beside each bank column, and the channel and group registers of each slice lane,
# launch the crossbar's select paths into the slices' lane inputs. These are the longest one-cycle paths of
# the top, and the row selects ended at -0.247 ns into slice 0 after routing (run 27). Each of these
# registers takes its input from a pipeline register of its own channel or of the crossbar over a short path
# with more than 6 ns to spare, so they are tapped from the tree early_skew ahead of their leaf, like the
# SRAMs. The hold that this takes from their scan neighbours and the lane tags is repaired after the tree.
# The slice's timing view reads these paths about 0.1 ns better than flat timing of both netlists: at 0.4 ns
# early, channel 1's fourth column select launched 0.35 ns before the port registers' mean and still missed
# its crossing into slice 0 by 0.052 ns in flat timing while the top's own timing met (run 41). They are aimed
# 0.6 ns early. None of them is a port register, so port skew does not judge them.
set ::early_register_pattern {^(u_chan[12]\.gen_column\[[0-9]+\]\.column_select|u_xbar\.gen_slice\[[0-9]+\]\.(channel|group\[[0-9]+\]))_reg$}
set ::early_register_count 20
set ::early_skew 0.6

# Port registers
# The leaves and gates of the port registers are aimed at the port registers' mean when they reach beyond
# port_window of it. Sign-off allows 0.5 ns; the clock wire estimate of this stage put single port registers
# up to 0.18 ns from their routed arrivals about the mean on the build of run 40.
set ::port_window 0.25

# Slice clock spine
# The tree builder joins the four slice clock pins by a two-level macro tree whose nets run across the slice
# row, up to 2 mm for two slices on one 16x buffer, so the slices' clock pins saw 0.79 and 0.93 ns of
# transition after routing against 0.6 ns (run 28). The builder's arrival at the slice pins stays, because it
# balances the register tree against the slices' internal latency. The pins are then driven by a spine of
# their own along the channel north of the slice row: a root at the middle of the four pins, one buffer in the
# middle of each pair and one beside each pin, so every branch has the same length. The root is tapped from
# the tree like the SRAMs, at the arrival that the spine's own delay leaves.
set ::spine_offset 12

proc spine_buffer {name x y input} {
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  if {$input ne ""} {
    [$cell findITerm A] connect $input
  }
  [$cell findITerm X] connect $net
  return $cell
}

proc drive_slice_clocks {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vfe_slice"} continue
    lappend pins [$inst findITerm clk_core]
  }
  if {[llength $pins] != 4} {
    utl::error FLW 517 "[llength $pins] slice clock pins found, 4 expected."
  }
  set pins [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pins]
  set arrivals [lmap pin $pins {arrival "[[$pin getInst] getName]/clk_core"}]
  set target [expr {[tcl::mathop::+ {*}$arrivals] / 4.0}]
  set ::slice_clock_target $target
  set source [[lindex $pins 0] getNet]

  set offset [ord::microns_to_dbu $::spine_offset]
  set y [expr {[[[lindex $pins 0] getBBox] yMax] + $offset}]
  set xs [lmap pin $pins {expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}}]
  set root [spine_buffer clkbuf_slice_root [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}] $y ""]
  set root_net [[$root findITerm X] getNet]
  foreach pair {{0 1} {2 3}} side {west east} {
    lassign $pair first second
    set middle [spine_buffer clkbuf_slice_$side [expr {([lindex $xs $first] + [lindex $xs $second]) / 2}] $y $root_net]
    foreach index $pair {
      set pin [lindex $pins $index]
      set leaf [spine_buffer clkbuf_slice_$index [lindex $xs $index] $y [[$middle findITerm X] getNet]]
      $pin disconnect
      $pin connect [[$leaf findITerm X] getNet]
    }
  }

  # The spine's own delay is read with the root on the tree's source net for a moment.
  [$root findITerm A] connect $source
  estimate_parasitics -placement
  set delays [lmap pin $pins {expr {[arrival "[[$pin getInst] getName]/clk_core"] - [arrival clkbuf_slice_root/A]}}]
  set delay [expr {[tcl::mathop::+ {*}$delays] / 4.0}]
  [$root findITerm A] disconnect
  utl::info FLW 518 [format "Slice clock spine: %.3f ns from its root to the slice pins, pins wanted at %.3f ns." \
    $delay $target]
  return [list [$root findITerm A] [expr {$target - $delay}]]
}

# Tree buffers left without loads are removed upward. The tree builder's wire repeaters count too: moving
# the banks and gates to their taps left one of them driving nothing in the build with spare flops.
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set names {}
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set output [$inst findITerm X]
      if {$output eq "NULL" || ![regexp {^(clkbuf|delaybuf|wire)[_0-9]} [$inst getName]]} continue
      set net [$output getNet]
      if {$net eq "NULL" || [llength [lsearch -all -inline -not [lmap load [$net getITerms] {$load isInputSignal}] 0]] > 0} continue
      lappend names [$inst getName]
      [$inst findITerm A] disconnect
      $output disconnect
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
      incr removed
      set again 1
    }
  }
  utl::info FLW 513 "$removed clock buffers without loads removed[expr {$removed > 0 ? ": [join $names {, }]" : ""}]."
  return $names
}

# Port registers
# Sign-off holds every register that launches to an output port or captures from an input port within 0.5 ns
# of their mean clock arrival. They are found here as sign-off's functional mode sees them, with scan enable
# and test mode held at 0 for the search, since the flow leaves both free.
proc port_register_names {} {
  set held [get_ports {scan_en test_mode}]
  set_case_analysis 0 $held
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -path_delay max] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -path_delay max] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  unset_case_analysis $held
  return $names
}

# Port registers of clk_core under a clock net, through buffers and clock gates, with their arrivals
proc port_register_arrivals {net port_names} {
  set arrivals {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {[dict exists $port_names [string map {\\ {}} [$inst getName]]]} {
        lappend arrivals [arrival [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $arrivals
}

# Spread of the port registers of clk_core about their mean, for the stage log
proc port_register_spread {port_names} {
  set arrivals [port_register_arrivals [[ord::get_db_block] findNet clk_core] $port_names]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set sorted [lsort -real $arrivals]
  return [list [llength $arrivals] $mean [expr {[lindex $sorted 0] - $mean}] [expr {[lindex $sorted end] - $mean}]]
}

proc tap_clock_sinks {} {
  set block [ord::get_db_block]
  set buffer [[ord::get_db] findMaster sg13g2_buf_16]
  cross_slice_row
  split_long_leaves
  set spine_sink [drive_slice_clocks]
  remove_unloaded_buffers
  set early 0.8
  set radius [ord::microns_to_dbu 400]
  estimate_parasitics -placement

  # Ungated tree buffers and register clock pins of clk_core
  set taps {}
  set registers {}
  set early_registers {}
  set gates {}
  set port_names [port_register_names]
  set port_leaves [dict create]
  set port_arrivals {}
  set pending [list [$block findNet clk_core]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
      } elseif {[string match sg13g2_buf_* [$master getName]]} {
        set output [$inst findITerm X]
        lappend taps [list $inst [arrival [$inst getName]/X] [$output getBBox] [$inst getName]]
        lappend pending [$output getNet]
      } elseif {![$master isBlock]} {
        set pin_arrival [arrival [$inst getName]/[[$iterm getMTerm] getName]]
        lappend registers [list [$iterm getBBox] $pin_arrival]
        if {[regexp $::early_register_pattern [string map {\\ {}} [$inst getName]]]} {
          lappend early_registers [list $iterm $pin_arrival]
        } elseif {[dict exists $port_names [string map {\\ {}} [$inst getName]]]} {
          lappend port_arrivals $pin_arrival
          foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
              dict lappend port_leaves [[$driver getInst] getName] $pin_arrival
            }
          }
        }
      }
    }
  }

  # Port registers on the ungated tree
  # Their mean is the aim for the port registers' leaves and gates below. A leaf buffer whose port registers
  # reach beyond port_window of it is tapped like the other sinks, so that they centre on the mean; its other
  # registers move with it. Such a leaf, and any buffer below it, offers no tap, since that would close a loop. The crossbar selects have taps of their own
  # and count for no leaf, so a leaf that only they load is left to lose its loads.
  if {[llength $port_arrivals] == 0} {
    utl::error FLW 519 "No port register of clk_core found on the ungated tree."
  }
  set port_mean [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}]
  set port_sinks {}
  dict for {leaf arrivals} $port_leaves {
    set sorted [lsort -real $arrivals]
    set low [expr {[lindex $sorted 0] - $port_mean}]
    set high [expr {[lindex $sorted end] - $port_mean}]
    if {$high <= $::port_window && $low >= -$::port_window} continue
    set pin [[$block findInst $leaf] findITerm A]
    lappend port_sinks [list $pin [expr {[arrival $leaf/A] - ($low + $high) / 2}]]
  }
  set moved_leaves [lmap sink $port_sinks {[[lindex $sink 0] getInst] getName}]
  set below [dict create]
  set pending [lmap sink $port_sinks {[[[lindex $sink 0] getInst] findITerm X] getNet}]
  foreach name $moved_leaves {
    dict set below $name 1
  }
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        dict set below [$inst getName] 1
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  set kept {}
  foreach tap $taps {
    if {![dict exists $below [lindex $tap 3]]} {
      lappend kept $tap
    }
  }
  set taps $kept
  utl::info FLW 520 [format "%d port registers on the ungated tree, mean arrival %.3f ns; %d of their leaves tapped to centre them." \
    [llength $port_arrivals] $port_mean [llength $port_sinks]]

  # Sinks
  # Each sink has a kind, and its target is worked out again before every pass, because each tap loads the
  # tree and moves every later arrival (the mean of the port registers moved by 0.5 ns while the taps of one
  # build went in).
  set sinks {}
  foreach iterm $::sram_clock_pins {
    lappend sinks [list $iterm sram]
  }
  foreach gate $gates {
    lappend sinks [list [$gate findITerm CLK] gate]
  }
  foreach sink $port_sinks {
    lappend sinks [list [lindex $sink 0] leaf]
  }
  if {[llength $early_registers] != $::early_register_count} {
    utl::error FLW 516 "[llength $early_registers] crossbar select registers found on the ungated tree, $::early_register_count expected."
  }
  foreach entry $early_registers {
    lappend sinks [list [lindex $entry 0] select]
  }
  lassign $spine_sink spine_pin spine_target
  lappend sinks [list $spine_pin spine]
  set register_median [median [lmap register $registers {lindex $register 1}]]

  # Taps
  # A sink is fed through a tap of two buffers from the ungated tree buffer whose output arrival, with the
  # tap's buffers and wire, comes nearest its target; nearer sources are preferred within 0.1 ns. The tap was
  # first allowed 0.27 ns for its buffers and 0.3 ns per mm of wire (run 28: 0.17 ns at 103 um and 0.42 ns at
  # 779 um for one buffer). Later passes take each sink's own buffer delays and wire rate from its last tap, and
  # move the tap's root where the sink misses its target by more than 0.1 ns. A source takes new taps only
  # while its net stays within the fanout limit of 8, since the cloning after this stage would add a level to
  # it, and with three taps at most.
  set report [open $::report_dir/4_cts_taps.txt w]
  puts $report [format "%-60s %4s %8s %8s %8s %8s" sink pass target before tap_out distance]
  set count 0
  set cells [dict create]
  set aimed 0
  set trunk_repeaters 0
  for {set pass 0} {$pass <= 4} {incr pass} {
    cross_slice_row
    estimate_parasitics -placement
    set taps [lmap tap $taps {lreplace $tap 1 1 [arrival "[lindex $tap 3]/X"]}]
    set targets [sink_targets $sinks $port_names $register_median $spine_target $radius $early]
    set moves 0
    foreach sink $sinks target $targets {
      lassign $sink iterm kind
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set box [$iterm getBBox]
      set rate 0.3e-3
      set local 0.17
      set current ""
      set reached ""
      set root_delay 0.1
      if {[dict exists $cells $name]} {
        lassign [dict get $cells $name] root cell
        set reached [arrival $name]
        if {abs($reached - $target) <= 0.1} continue
        set current [[$root findITerm A] getNet]
        set root_box [[$root findITerm X] getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$root_box xMin] - [$box xMin]) + abs([$root_box yMin] - [$box yMin])}]]
        set root_delay [expr {[arrival [$root getName]/X] - [arrival [$root getName]/A]}]
        set wire [expr {[arrival [$cell getName]/A] - [arrival [$root getName]/X]}]
        set local [expr {$reached - [arrival [$cell getName]/A]}]
        if {$distance > 100} {
          set rate [expr {max(0.1e-3, $wire / $distance)}]
        }
      }
      set best ""
      set best_cost Inf
      foreach tap $taps {
        lassign $tap inst value tap_box
        set net [[$inst findITerm X] getNet]
        if {$net ne $current && ([llength [$net getITerms]] > 8 || [tap_loads $net] >= 3)} continue
        set distance [ord::dbu_to_microns [expr {abs([$tap_box xMin] - [$box xMin]) + abs([$tap_box yMin] - [$box yMin])}]]
        set lateness [expr {$value + $root_delay + $local + $rate * $distance - $target}]
        set cost [expr {$distance / 1000.0 + (abs($lateness) > 0.1 ? abs($lateness) * 10 : 0)}]
        if {$cost < $best_cost} {
          set best $tap
          set best_cost $cost
          set best_distance $distance
        }
      }
      lassign $best inst value tap_box
      set source_net [[$inst findITerm X] getNet]
      if {$source_net eq $current} continue
      if {![dict exists $cells $name]} {
        # A tap is two buffers: a root beside the source, so that the source sees one buffer and not the long
        # wire, and a buffer beside the sink, so that the long wire between them feeds a buffer and runs as a
        # trunk on Metal4 and Metal5 at double width. Beside the tree buffer alone it left a long leaf on the
        # lower layers, which gave order RAM 0's B_CLK 0.66 ns against the SRAM's 0.595 ns (run 28), and
        # beside the sink alone its wire loaded the source, so that 69 taps moved the register tree 0.6 ns later.
        set trunk_net [odb::dbNet_create $block "clk_core_tap_${count}_trunk"]
        $trunk_net setSigType CLOCK
        set tap_net [odb::dbNet_create $block "clk_core_tap_$count"]
        $tap_net setSigType CLOCK
        set root [odb::dbInst_create $block $buffer "clkbuf_tap_${count}_root"]
        $root setLocation [$tap_box xMin] [$tap_box yMin]
        $root setPlacementStatus PLACED
        set cell [odb::dbInst_create $block $buffer "clkbuf_tap_$count"]
        $cell setLocation [$box xMin] [$box yMin]
        $cell setPlacementStatus PLACED
        [$root findITerm A] connect $source_net
        [$root findITerm X] connect $trunk_net
        [$cell findITerm A] connect $trunk_net
        [$cell findITerm X] connect $tap_net
        $iterm disconnect
        $iterm connect $tap_net
        repeat_across_slice_row $trunk_net
        incr trunk_repeaters [repeat_long_trunk $root $cell]
        dict set cells $name [list $root $cell]
        incr count
      } else {
        [$root findITerm A] disconnect
        [$root findITerm A] connect $source_net
        $root setLocation [$tap_box xMin] [$tap_box yMin]
        drop_row_pair $cell [[$root findITerm X] getNet]
        repeat_across_slice_row [[$root findITerm X] getNet]
        incr trunk_repeaters [repeat_long_trunk $root $cell]
        incr aimed
      }
      incr moves
      puts $report [format "%-60s %4d %8.3f %8s %8.3f %8.1f" $name $pass $target \
        [expr {$reached eq "" ? "-" : [format %.3f $reached]}] $value $best_distance]
    }

    # Tree buffers that carried the gates on the macro tree are left without loads, and so are those above a
    # tapped leaf. They offer no tap from here on.
    set removed [remove_unloaded_buffers]
    set kept {}
    foreach tap $taps {
      if {[lindex $tap 3] ni $removed} {
        lappend kept $tap
      }
    }
    set taps $kept
    if {$moves == 0} break
  }

  # Arrivals reached
  cross_slice_row
  estimate_parasitics -placement
  set targets [sink_targets $sinks $port_names $register_median $spine_target $radius $early]
  puts $report "\n[format "%-60s %8s %8s" sink target arrival]"
  set misses 0
  foreach sink $sinks target $targets {
    set iterm [lindex $sink 0]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set reached [arrival $name]
    if {abs($reached - $target) > 0.1} {
      incr misses
    }
    puts $report [format "%-60s %8.3f %8.3f" $name $target $reached]
  }
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == vfe_slice"] -filter "name == clk_core"] {
    puts $report [format "%-60s %8s %8.3f" [get_full_name $pin] - [arrival [get_full_name $pin]]]
  }
  close $report
  lassign [port_register_spread $port_names] spread_count mean low high
  utl::info FLW 521 [format "%d port registers of clk_core after the taps: mean arrival %.3f ns, from %+.3f to %+.3f ns of it." \
    $spread_count $mean $low $high]
  utl::info FLW 512 "$count SRAM clock pins, clock gates, port-register leaves, crossbar selects and the slice spine tapped\
    from the tree, $aimed taps moved in later passes, $trunk_repeaters repeaters on long trunks, $misses more than 0.1 ns from their targets, see $::report_dir/4_cts_taps.txt."
}

# Tap buffers on a net
proc tap_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_tap_* [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}

# Targets of the sinks on the tree as it stands
# An SRAM is clocked 0.8 ns (early) before the median register within 400 um of it. A gate over port registers,
# and a port-register leaf, centres its port registers on the mean of all port registers; another gate ends its
# own subtree at the local median. A select is aimed early_skew before the local median or the port registers'
# mean, whichever is earlier. The slice spine's root follows the median register by as much as that has moved
# since the tree was built, so that the slices keep their place against the registers.
proc sink_targets {sinks port_names register_median spine_target radius early} {
  set block [ord::get_db_block]
  set registers {}
  set pending [list [$block findNet clk_core]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm GCLK] ne "NULL"} continue
      if {[string match sg13g2_buf_* [$master getName]]} {
        lappend pending [[$inst findITerm X] getNet]
      } elseif {![$master isBlock] && ![string match RM_* [$master getName]]} {
        lappend registers [list [$iterm getBBox] [arrival [$inst getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  set shift [expr {[median [lmap register $registers {lindex $register 1}]] - $register_median}]
  lassign [port_register_spread $port_names] count port_mean
  set targets {}
  foreach sink $sinks {
    lassign $sink iterm kind
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set pin_arrival [arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
    switch $kind {
      sram {
        lappend targets [expr {[local_median $registers [$box xMin] [$box yMin] $radius] - $early}]
      }
      gate - leaf {
        set output [$inst findITerm [expr {$kind eq "gate" ? "GCLK" : "X"}]]
        set under [lsort -real [port_register_arrivals [$output getNet] $port_names]]
        if {[llength $under] > 0} {
          lappend targets [expr {$pin_arrival + $port_mean - ([lindex $under 0] + [lindex $under end]) / 2}]
        } else {
          set leaves {}
          set pending [list [$output getNet]]
          while {[llength $pending] > 0} {
            set pending [lassign $pending net]
            foreach load [$net getITerms] {
              if {![$load isInputSignal]} continue
              set next [$load getInst]
              if {[string match sg13g2_buf_* [[$next getMaster] getName]]} {
                lappend pending [[$next findITerm X] getNet]
              } else {
                lappend leaves [arrival [$next getName]/[[$load getMTerm] getName]]
              }
            }
          }
          lappend targets [expr {[local_median $registers [$box xMin] [$box yMin] $radius] - ([median $leaves] - $pin_arrival)}]
        }
      }
      select {
        lappend targets [expr {min([local_median $registers [$box xMin] [$box yMin] $radius], $port_mean) - $::early_skew}]
      }
      spine {
        lappend targets [expr {$spine_target + $shift}]
      }
    }
  }
  return $targets
}
