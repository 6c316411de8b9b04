# Hand-off constraints of one mode, standing alone
# The mean clock arrival that the budgets count from is written out as a reference pin, measured on the routed top
# with its extracted parasitics, so that the file needs neither the sign-off tool's Tcl nor the flow's.
source $::env(FLOW_DIR)/stages/common.tcl
set sdc_file $::env(SDC_FILE)
set mode [file rootname [file tail $sdc_file]]
set output $::env(HANDOFF_DIR)/${block_name}_$mode.sdc
file mkdir $::env(HANDOFF_DIR)

read_db $build_dir/6_final.odb
source $block_dir/setup.tcl
set ::clock_tree_built 1
read_constraints $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/6_final.spef

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# Mean arrivals
# at_mean_arrival is asked again after the parasitics are read, because the choice made while the SDC was read
# had no wires.
set arrivals [dict create]
set notes {}
set interfaces_file [file join [file dirname $sdc_file] interfaces.sdc]
set interfaces [read_text $interfaces_file]
foreach {-> variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $interfaces] {
  lassign [at_mean_arrival $clock] -> name -> pin
  if {$pin eq ""} {
    utl::error FLW 921 "$clock has no propagated arrival on the routed top."
  }
  set pin_name [get_full_name $pin]
  dict set arrivals $variable "-clock $clock -reference_pin \[get_pins {$pin_name}\]"
  set means {}
  foreach corner [sta::scenes] {
    lappend means [format "%s %.3f ns" $corner [mean_clock_arrival $clock $corner]]
  }
  lappend notes "#   $clock at [join $means {, }], nearest register clock pin $pin_name"
}
if {[dict size $arrivals] == 0} {
  utl::error FLW 922 "$interfaces_file asks for no mean arrival."
}

# Interfaces, flattened
set header [join [list \
  "# On the routed top the means are" \
  {*}$notes \
  "# Each budget refers to the pin named, the register clock pin nearest the mean at every corner."] \n]
if {![regsub -line {^source /opt/signoff/sdc\.tcl$} $interfaces $header interfaces]} {
  utl::error FLW 926 "$interfaces_file does not source the mean arrival procedures where expected."
}
regsub -all -line {^set \w+ \[at_mean_arrival \w+\]\n} $interfaces {} interfaces
regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*(set_propagated_clock \[all_clocks\])\n\}} \
  $interfaces {\1} interfaces

# Slice scan outputs without an arc in the slice's view are held at 0 pin by pin, as the loop in the SDC does.
set held {}
foreach pin [get_pins -quiet {gen_slice[*].u_slice/scan_out[*]}] {
  if {[llength [get_timing_edges -to $pin]] == 0} {
    lappend held "set_case_analysis 0 \[get_pins {[get_full_name $pin]}\]"
  }
}
if {[llength $held] == 0} {
  set held [list "# Every slice scan output has an arc in the slice's view, so none is held."]
}
set loop {foreach pin \[get_pins \{gen_slice\[\*\]\.u_slice/scan_out\[\*\]\}\] \{\n.*?\n\}\n}
if {![regsub $loop $interfaces "[join $held \n]\n" interfaces]} {
  utl::error FLW 923 "The loop over the slices' scan outputs is not in $interfaces_file."
}

set text [read_text $sdc_file]
set text [string map [list {source [file join [file dirname [info script]] interfaces.sdc]} $interfaces] $text]
dict for {variable words} $arrivals {
  set text [string map [list "\{*\}\$$variable" $words] $text]
}

# Whatever Tcl is left needs the flow, so it stops the writer.
foreach pattern {{\{\*\}} {\msource\M} {\mforeach\M} {\mif \{} {::} {at_mean_arrival}} {
  if {[regexp -line "^\[^#\]*$pattern.*$" $text line]} {
    utl::error FLW 924 "Tcl left in the $mode constraints: $line"
  }
}

set handle [open $output w]
puts $handle "# $block_name hand-off constraints, $mode mode"
puts $handle "# Written by flow/handoff/constraints.tcl from [file tail $sdc_file] and [file tail $interfaces_file] of\
  constraints/$block_name and the routed top's [file tail $build_dir]/6_final.odb and 6_final.spef."
puts $handle ""
puts -nonewline $handle [regsub {^# [^\n]*\n+} $text {}]
close $handle
utl::info FLW 925 "Wrote $output."
