# Top floorplan, slices in two rows of two with the banks stacked west and east of them
set block [ord::get_db_block]
set row_height 3.78

proc size_of {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

lassign [size_of RM_IHPSG13_2P_512x32_c2_bm_bist] bank_width bank_height
lassign [size_of RM_IHPSG13_2P_256x32_c2_bm_bist] ram_width ram_height
lassign [size_of vfe_slice] slice_width slice_height

# Strips, channels and spines (um)
# Heights and widths are the clear space between macro edges, halos included. The slices' lane pins all
# face the crossbar strip between the two slice rows. Every wire that crosses the block from west to east
# passes the slices in one of three strips, and every wire from north to south in a spine or the slice
# channel. With strips of 105.84 um and spines of 61.44 um the global route overflowed by 38,598
# after 12 rounds, most of it over the slices: the crossbar strip took the fill writer's data to both
# stacks (200 wires), the row data (200) and the B-mode pass-through (128), and the spines took the north
# slices' results and configuration besides the write and row data of the pairs. The pass-through now
# crosses in the north strip, and the crossbar strip and the spines are widened to about 70% of their
# Metal3 and Metal5, or Metal2 and Metal4, tracks. At these sizes 1,473 remained after 12 rounds, 415 of it
# in the north strip, which would need about 60 um more (run 25).
# A bank pair faces a channel as wide as C1 and C2 of the stacked floorplan. The spines keep at least
# 40 um of rows, so that each stretch meets a VDD and a VSS strap.
set halo 10.0
set margin 10.08
set pair_channel 52.92
set pair_backs 22.68
set spine 101.76
set slice_channel 39.84
set crossbar_strip 200.34
set north_strip 128.52
set south_strip 105.84

# End strips
# The rows of an end strip must meet one VSS and one VDD strap of TopMetal1, whose phase is fixed at the
# core's west edge, so each strip ends just past the second strap that its rows reach.
set strap_width 2.2
set strap_spacing 16.7
set strap_pitch 37.8
set strap_offset 6.0

proc strip_to_straps {start} {
  global strap_width strap_spacing strap_pitch strap_offset
  set reach 0.0
  foreach centre [list $strap_offset [expr {$strap_offset + $strap_width + $strap_spacing}]] {
    set period [expr {ceil(($start - $centre + $strap_width / 2) / $strap_pitch)}]
    set reach [expr {max($reach, $centre + $strap_width / 2 + $period * $strap_pitch)}]
  }
  return [expr {ceil(($reach - $start) / 0.48) * 0.48}]
}

# Columns, west to east (core coordinates)
set quad_width [expr {2 * $slice_width + $slice_channel}]
set west_strip [expr {[strip_to_straps 0.0] + $halo}]
set west_stack_x [snap_up $west_strip 0.48]
set quad_x [snap_up [expr {$west_stack_x + $bank_width + $spine}] 0.48]
set east_stack_x [snap_up [expr {$quad_x + $quad_width + $spine}] 0.48]
set east_strip [expr {[strip_to_straps [expr {$east_stack_x + $bank_width + $halo}]] + $halo}]
set core_width [snap_up [expr {$east_stack_x + $bank_width + $east_strip}] 0.48]

# Bank stack
# Four pairs from north to south, the upper bank of each R0 with its pins south and the lower MX with its
# pins north, so that both face the pair's channel. Offsets are kept on the row grid from the stack's foot.
set offsets {}
set level 0.0
for {set pair 3} {$pair >= 0} {incr pair -1} {
  set lower [snap $level $row_height]
  set upper [snap [expr {$lower + $bank_height + $pair_channel}] $row_height]
  set offsets [linsert $offsets 0 [list $upper $lower]]
  set level [expr {$upper + $bank_height + $pair_backs}]
}
set stack_height [expr {[lindex $offsets 0 0] + $bank_height}]

# Die
# The slice column holds the order RAMs, the south strip, both slice rows with the crossbar strip and the
# north strip. The taller of it and the bank stacks sets the core, and the stacks stand at its north edge.
set column_height [expr {$ram_height + $south_strip + 2 * $slice_height + $crossbar_strip + $north_strip}]
set core_height [snap_up [expr {max($column_height, $stack_height)}] $row_height]
set core_x $margin
set core_y [expr {3 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * 3 * $row_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
make_block_layers

# Banks
# Rows 0 and 1 (channel C1) stand west of the slices and rows 2 and 3 (C2) east, and pair g holds group g,
# so each row multiplexer sits in its pair's channel between the two banks it selects from.
set stack_y [expr {$core_y + floor(($core_height - $stack_height) / $row_height) * $row_height}]
foreach bank [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist] {
  if {![regexp {row\D*(\d+)\D*col\D*(\d+)} [$bank getName] -> row column]} {
    utl::error FLW 301 "Bank [$bank getName] names no row and column."
  }
  set x [expr {$core_x + ($row < 2 ? $west_stack_x : $east_stack_x)}]
  set y [expr {$stack_y + [lindex $offsets $column [expr {$row % 2}]]}]
  set orientation [expr {$row % 2 == 0 ? "R0" : "MX"}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
}

# Slices
# Slices 0 and 1 form the south row at R0 and slices 2 and 3 the north row, mirrored (MX) so that their lane
# pins face south onto the crossbar strip. Their result and configuration pins face the outer strips.
set slice_y(0) [snap_up [expr {$core_y + $ram_height + $south_strip}] $row_height]
set slice_y(1) [expr {$slice_y(0) + $slice_height + $crossbar_strip}]
foreach slice [instances_of vfe_slice] {
  if {![regexp {slice\D*(\d+)} [$slice getName] -> index]} {
    utl::error FLW 302 "Slice [$slice getName] names no index."
  }
  set x [expr {$core_x + $quad_x + ($index % 2) * ($slice_width + $slice_channel)}]
  set orientation [expr {$index < 2 ? "R0" : "MX"}]
  place_macro -macro_name [$slice getName] -location [list $x $slice_y([expr {$index / 2}])] -orientation $orientation
}

# Order RAMs under the south slices at the west end, pins north toward the collector
# The two stand only their halos apart. The vector output, the AHB registers and the status counters gather
# east of them, where the gap, the east spine and the east stack's foot join: with a RAM at each end the
# counters spread over 1.5 mm of the south strip between the vector pins and the AHB pins, and the 32-bit
# tile count missed setup by 1.07 ns at placement.
set ram_x(0) [expr {$core_x + $quad_x}]
set ram_x(1) [expr {$core_x + [snap_up [expr {$quad_x + $ram_width + 2 * $halo}] 0.48]}]
foreach ram [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist] {
  if {![regexp {order\D*(\d+)} [$ram getName] -> index]} {
    utl::error FLW 303 "Order RAM [$ram getName] names no index."
  }
  place_macro -macro_name [$ram getName] -location [list $ram_x($index) $core_y] -orientation MX
}

# Halos and slice channels
# Rows under every macro and its halo are removed. The slice channels are blocked outright, because they carry
# the clock branches and the slices' supply joins.
cut_rows -halo_width_x $halo -halo_width_y $halo
set west_slice_east [expr {$core_x + $quad_x + $slice_width}]
foreach row {0 1} {
  create_blockage -region [list $west_slice_east $slice_y($row) [expr {$west_slice_east + $slice_channel}] \
    [expr {$slice_y($row) + $slice_height}]]
}

# Pins
# Fill pins sit over the slices on the north strip. The core clock and reset enter on the west edge at the
# crossbar strip, and the B-mode buses at the height of the north strip, where the pass-through crosses.
set quad_west [expr {$core_x + $quad_x}]
set quad_east [expr {$quad_west + $quad_width}]
set fill_pins [concat [bus fill_data 95] fill_valid fill_last fill_ready [bus fill_data 191 96]]
spread_pins $fill_pins north [expr {$quad_west + 40}] [expr {$quad_east - 40}] Metal4

set spine_y [expr {$slice_y(0) + $slice_height + $crossbar_strip / 2.0}]
spread_pins {clk_core rst_core_n} west [expr {$spine_y - 5}] [expr {$spine_y + 5}] Metal3
set core_north [expr {$core_y + $core_height}]
spread_pins [bus bmode_in 127] west [expr {$core_north - 300}] [expr {$core_north - 10}] Metal3
spread_pins [bus bmode_out 127] east [expr {$core_north - 300}] [expr {$core_north - 10}] Metal3

# South pins
# The vector pins stand east of the order RAMs with the AHB pins next to them, under the east spine and the
# east stack's foot, and the scan pins under the west stack's foot.
set vec_pins [concat [bus vec_data 63] vec_valid vec_last vec_ready]
set ahb_pins [concat ahb_hsel [bus ahb_haddr 11] [bus ahb_htrans 1] ahb_hwrite [bus ahb_hsize 2] [bus ahb_hwdata 31] \
  ahb_hready [bus ahb_hrdata 31] ahb_hreadyout ahb_hresp rst_ahb_n clk_ahb]
set test_pins [concat scan_en test_mode [bus scan_in 11] [bus scan_out 11]]
set east_ram [expr {$ram_x(1) + $ram_width}]
spread_pins $vec_pins south [expr {$east_ram + 20}] [expr {$east_ram + 220}] Metal4
spread_pins $ahb_pins south [expr {$east_ram + 240}] [expr {$east_ram + 560}] Metal4
spread_pins $test_pins south [expr {$core_x + $west_stack_x + 40}] [expr {$quad_west - 40}] Metal4

# Power grid
# As in the stacked floorplan: TopMetal2 runs east-west over the whole die and is fed at its west and east
# ends, TopMetal1 straps run north-south over the logic and the banks, Metal5 straps cross the SRAMs' Metal4
# supply pins, and the slices' TopMetal1 grids are joined from TopMetal2 alone.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width 12.0 -spacing 10.68 -pitch 45.36 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -macro -name sram -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -halo $halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

define_pdn_grid -macro -name slice -cells vfe_slice -halo $halo -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
pdngen

# Feed points
# Both ends of every TopMetal2 strap feed the grid. Sign-off takes these points as its power sources.
set handle [open $::report_dir/power_sources.txt w]
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
      set y [format %.2f [ord::dbu_to_microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]]
      lappend points "\[\"TopMetal2\", [format %.2f [expr {[ord::dbu_to_microns [$wire xMin]] + 2.5}]], $y\]"
      lappend points "\[\"TopMetal2\", [format %.2f [expr {[ord::dbu_to_microns [$wire xMax]] - 2.5}]], $y\]"
    }
  }
  puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

# Slice feed points, in the slice's own coordinates, where the TopMetal2 straps cross its TopMetal1 straps
# The mirrored north row meets the straps at other heights of its own, so each row gets its own list
# (slice_power_sources.txt for the south row, slice_power_sources_mx.txt for the north row).
foreach {row name} {0 slice_power_sources.txt 1 slice_power_sources_mx.txt} {
  foreach inst [instances_of vfe_slice] {
    if {[$inst getOrient] eq ($row == 0 ? "R0" : "MX")} {
      set slice $inst
    }
  }
  set slice_box [$slice getBBox]
  set handle [open $::report_dir/$name w]
  foreach net {VDD VSS} {
    set crossings {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} continue
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        if {$y > [$slice_box yMin] && $y < [$slice_box yMax]} {
          lappend crossings [expr {$row == 0 ? $y - [$slice_box yMin] : [$slice_box yMax] - $y}]
        }
      }
    }
    set straps {}
    foreach mterm [[$slice getMaster] getMTerms] {
      if {[$mterm getName] ne $net} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] eq "TopMetal1"} {
            lappend straps [format %.2f [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
          }
        }
      }
    }
    set points {}
    foreach x [lsort -real -unique $straps] {
      foreach y [lsort -integer $crossings] {
        lappend points "\[\"TopMetal1\", $x, [format %.2f [ord::dbu_to_microns $y]]\]"
      }
    }
    puts $handle "sources.$net = \[[join $points {, }]\]"
  }
  close $handle
}
