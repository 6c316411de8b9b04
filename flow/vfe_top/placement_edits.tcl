# Top edits after global placement
# The B-mode pass-through's first stage belongs beside its input pins on the west edge, and its second stage
# beside its output pins on the east edge, so that only the register-to-register wire between them crosses the
# bank field. Global placement is driven by wire length alone, and on the straight line from a west pin to an
# east pin a stage weighs the same anywhere: in run 38 it put most second-stage registers and their port buffers
# in the west half, up to 3.2 mm from their pins, and 55 outputs broke the 1.2 ns transition limit. Here each
# stage register moves to its pin's height in its end strip, with its port buffer and the tie cell that holds
# its reset, and the next stage's detailed placement legalizes them with the rest.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [ord::microns_to_dbu 3.78]
set moved 0
foreach {port stage edge} {bmode_in bmode_mid west bmode_out bmode_out east} {
  for {set bit 0} {$bit < 128} {incr bit} {
    set bterm [$block findBTerm "$port\[$bit\]"]
    # Synthesis escapes the brackets in register names.
    set register [$block findInst "$stage\\\[$bit\\\]_reg"]
    if {$bterm eq "NULL" || $register eq "NULL"} {
      utl::error FLW 311 "The pass-through has no port $port\[$bit\] or no register $stage\[$bit\]_reg."
    }
    # The port buffer is the one other cell on the port's net.
    set buffers [lsearch -all -inline -not [lmap iterm [[$bterm getNet] getITerms] {$iterm getInst}] $register]
    if {[llength $buffers] != 1} {
      utl::error FLW 312 "Port $port\[$bit\] has [llength $buffers] cells besides its register, not one buffer."
    }
    set cells [list [lindex $buffers 0] $register]
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 2} continue
      foreach other [$net getITerms] {
        if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          lappend cells [$other getInst]
        }
      }
    }
    # Cells sit side by side from the edge inward, in the row at the pin's height.
    set pin [$bterm getBBox]
    set y [expr {[$core yMin] + round(double(([$pin yMin] + [$pin yMax]) / 2 - [$core yMin]) / $row) * $row}]
    set x [expr {$edge eq "west" ? [$core xMin] : [$core xMax]}]
    foreach cell $cells {
      set width [[$cell getMaster] getWidth]
      if {$edge eq "east"} {
        set x [expr {$x - $width}]
        $cell setLocation $x $y
      } else {
        $cell setLocation $x $y
        set x [expr {$x + $width}]
      }
      $cell setPlacementStatus PLACED
      incr moved
    }
  }
}
utl::info FLW 313 "Pass-through stages moved to their end strips: $moved cells."
