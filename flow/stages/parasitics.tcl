# Extracted parasitics by corner
# Extraction gives nominal values. Sign-off reads the capacitance times 1.12 at the slow corner and 0.88 at
# the fast one, so each corner gets a copy of the SPEF whose capacitance unit carries that factor.
proc extract_corner_parasitics {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  write_spef $spef
  read_corner_parasitics $spef
}

proc read_corner_parasitics {spef} {
  set scale [dict create slow_1p08V_125C_aged 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88]
  set handle [open $spef]
  set text [read $handle]
  close $handle
  if {![regexp {\n\*C_UNIT 1 PF\n} $text]} {
    utl::error FLW 106 "$spef does not give its capacitance in units of 1 PF."
  }
  foreach corner [sta::scenes] {
    set factor [dict get $scale $corner]
    set copy [file rootname $spef]_$corner.spef
    set handle [open $copy w]
    puts -nonewline $handle [string map [list "\n*C_UNIT 1 PF\n" "\n*C_UNIT $factor PF\n"] $text]
    close $handle
    read_spef -corner $corner $copy
  }
}
