# Scan chains stitched by location, called by the place stage after global placement

# Chains of each block by clock source port
# The slices' own chains reach the top's scan_in and scan_out 0 to 7 through the RTL.
set scan_chain_ports [dict create \
  vfe_slice {clk_core {0 1}} \
  vfe_top {clk_core {8 9 10} clk_ahb {11}}]

# A synchronizer's first stage is always followed by the flop that its output feeds, so that no chain
# ends on it and it drives no flop but its own second stage.
set scan_first_stages [list {\.stage1(\[[0-9]+\])?_reg$} {_sync\.stages\[0\]_reg$}]
set scan_band_height 30.24

proc scan_master_is {inst terms} {
  foreach term $terms {
    if {[[$inst getMaster] findMTerm $term] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

# A flop has a reset unless its reset pin is tied off
proc scan_has_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [scan_driver $net]
  if {$driver eq "NULL"} {
    return 1
  }
  return [expr {![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

# Clock source of a flop
# The clock is traced back through buffers and clock gates to its port. An inverter on the way would call
# for a lockup latch, which the chains do not have, so it stops the stage.
proc scan_clock_source {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set port [scan_input_port $net]
    if {$port ne ""} {
      return $port
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
    if {[scan_master_is $inst {CLK GCLK}]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$cell ne "NULL" && [$cell is_buffer]} {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 401 "[$flop getName] is clocked through [$inst getName], neither a buffer nor a clock gate."
    }
  }
  utl::error FLW 402 "The clock of [$flop getName] reaches no port."
}

proc scan_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine order
# Bands are walked south to north, or north to south, and each band alternately west to east and back.
proc scan_serpentine {items northward} {
  set bands [dict create]
  foreach item $items {
    set band [expr {int(floor([lindex $item 2] / $::scan_band_height))}]
    dict lappend bands $band $item
  }
  set order {}
  set eastward 1
  foreach band [lsort -integer [expr {$northward ? "-increasing" : "-decreasing"}] [dict keys $bands]] {
    set direction [expr {$eastward ? "-increasing" : "-decreasing"}]
    lappend order {*}[lsort -real $direction -index 1 [dict get $bands $band]]
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Port buffer
# Chain ends get a buffer beside their pin, as every other switching port has.
proc scan_port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set name "scan_port_[string map {[ _ ] {}} [$bterm getName]]"
  set buffer [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  return $buffer
}

proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set chain_ports [dict get $::scan_chain_ports $::block_name]

  # Scan enable
  # Flops share the buffered scan_en net with the clock gates. Repair buffers its fanout afterwards.
  set enable_net [[$block findBTerm scan_en] getNet]
  set enable_loads [$enable_net getITerms]
  if {[llength $enable_loads] == 1 && [[[lindex $enable_loads 0] getInst] findITerm X] ne "NULL"} {
    set enable_net [[[[lindex $enable_loads 0] getInst] findITerm X] getNet]
  }

  # Flops by clock
  set flops [dict create]
  set first_stages {}
  foreach inst [$block getInsts] {
    if {![scan_master_is $inst {SCD SCE CLK}]} continue
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      utl::error FLW 403 "[$inst getName] is already on a chain."
    }
    set source [scan_clock_source $inst]
    if {![dict exists $chain_ports $source]} {
      utl::error FLW 404 "[$inst getName] is clocked from $source, which has no chain."
    }
    dict lappend flops $source $inst
    foreach pattern $::scan_first_stages {
      if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend first_stages $inst
      }
    }
  }

  # Synchronizer pairs
  # Each first stage is joined to the flop whose D it drives, and the pair travels as one item.
  set second_of [dict create]
  foreach first $first_stages {
    set second ""
    foreach iterm [[[$first findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [scan_master_is [$iterm getInst] {SCD SCE}]} {
        set second [$iterm getInst]
      }
    }
    if {$second eq ""} {
      utl::error FLW 405 "Synchronizer stage [$first getName] drives no second stage."
    }
    dict set second_of [$first getName] $second
  }

  set handle [open $::report_dir/scan_chains.txt w]
  puts $handle [format "%-6s %-10s %6s %10s  %s" chain clock flops length_um "first, last"]
  dict for {source indices} $chain_ports {
    if {![dict exists $flops $source]} {
      utl::error FLW 406 "No flop is clocked from $source."
    }
    set paired {}
    foreach first $first_stages {
      lappend paired [dict get $second_of [$first getName]]
    }
    set items {}
    foreach inst [dict get $flops $source] {
      if {$inst in $paired} continue
      set members [list $inst]
      if {[dict exists $second_of [$inst getName]]} {
        lappend members [dict get $second_of [$inst getName]]
      }
      lassign [scan_center $inst] x y
      lappend items [list $members $x $y]
    }

    # Stripes of equal size, one for each chain, each walked north on its west half and south on its east half
    set items [lsort -real -index 1 $items]
    set count [llength $indices]
    set total [llength $items]
    for {set chain 0} {$chain < $count} {incr chain} {
      set stripe [lrange $items [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      set half [expr {[llength $stripe] / 2}]
      set order [concat [scan_serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
        [scan_serpentine [lrange $stripe $half end] 0]]

      # Chain end
      # The last flop is the nearest one to the end that has a reset and is no synchronizer stage, so that
      # scan_out is known after a reset in functional mode and no chain ends on a first stage.
      set index [expr {[llength $order] - 1}]
      while {$index >= 0} {
        set members [lindex $order $index 0]
        if {[llength $members] == 1 && [scan_has_reset [lindex $members 0]]} break
        incr index -1
      }
      if {$index < 0} {
        utl::error FLW 410 "Chain $chain of $source has no flop with a reset to end on."
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
      set members [concat {*}[lmap item $order {lindex $item 0}]]
      if {[llength [lindex $order end 0]] > 1} {
        utl::error FLW 407 "Chain $chain of $source ends on a synchronizer."
      }

      # Stitching
      set index [lindex $indices $chain]
      set scan_in [$block findBTerm "scan_in\[$index\]"]
      set scan_out [$block findBTerm "scan_out\[$index\]"]
      set head_net [odb::dbNet_create $block "scan_chain_${index}_head"]
      scan_port_buffer $scan_in [$scan_in getNet] $head_net
      set previous $head_net
      set length 0.0
      set position [scan_center [lindex $members 0]]
      foreach flop $members {
        [$flop findITerm SCE] connect $enable_net
        [$flop findITerm SCD] connect $previous
        set previous [[$flop findITerm Q] getNet]
        set next [scan_center $flop]
        set length [expr {$length + abs([lindex $next 0] - [lindex $position 0]) + abs([lindex $next 1] - [lindex $position 1])}]
        set position $next
      }

      # The RTL ties the unstitched output low, and that tie cell goes.
      set out_net [$scan_out getNet]
      set tie [scan_driver $out_net]
      if {$tie ne "NULL"} {
        if {![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
          utl::error FLW 408 "scan_out\[$index\] is driven by [[$tie getInst] getName], not by a tie cell."
        }
        odb::dbInst_destroy [$tie getInst]
      }
      scan_port_buffer $scan_out $previous $out_net
      puts $handle [format "%-6s %-10s %6d %10.0f  %s, %s" $index $source [llength $members] $length \
        [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
  }
  close $handle
  utl::info FLW 409 "Scan chains stitched, see $::report_dir/scan_chains.txt."
}
