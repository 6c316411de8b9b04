# Flat timing of vfe_top with its four slices at one corner, run in sta
set corner $::env(CORNER)
set signoff_dir [expr {[info exists ::env(SIGNOFF_DIR)] ? $::env(SIGNOFF_DIR) : "build/signoff"}]
set longlife_dir [expr {[info exists ::env(LONGLIFE_DIR)] ? $::env(LONGLIFE_DIR) : "build/longlife"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "build/flat_timing"}]
set inputs [dict create \
  top_netlist $signoff_dir/vfe_top/layout/final.v \
  slice_netlist $signoff_dir/vfe_slice/layout/final.v \
  top_spef $signoff_dir/vfe_top/parasitics/$corner.spef \
  slice_spef $signoff_dir/vfe_slice/parasitics/$corner.spef]
foreach key [dict keys $inputs] {
  if {[info exists ::env([string toupper $key])]} {
    dict set inputs $key $::env([string toupper $key])
  }
}
file mkdir $report_dir

# Corner
# Setup is judged at the aged slow corner and hold at the fast one. The kit ships the SRAMs' fast view only
# at 1.32 V and -55 C, so the fast corner reads that one, as sign-off does.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch $corner {
  slow_1p08V_125C_aged {
    set check setup
    set path_delay max
    set libs [list $longlife_dir/sg13g2_stdcell_slow_1p08V_125C_aged.lib]
    foreach sram $srams {
      lappend libs $longlife_dir/${sram}_slow_1p08V_125C_aged.lib
    }
  }
  fast_1p32V_m40C {
    set check hold
    set path_delay min
    set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach sram $srams {
      lappend libs $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
    }
  }
  default {
    error "No flat check is set for corner $corner."
  }
}
# Hold at the slow corner as well, when CHECK asks for it
set tag $corner
if {[info exists ::env(CHECK)] && $::env(CHECK) ne $check} {
  set check $::env(CHECK)
  set path_delay [expr {$check eq "hold" ? "min" : "max"}]
  set tag ${corner}_$check
}

foreach file [concat $libs [dict values $inputs]] {
  if {![file readable $file]} {
    error "$file is missing."
  }
}

# Name checks
# Every step runs with its messages captured, so that a name that matches nothing is counted and fails the
# run instead of leaving a net without parasitics or a path without constraints.
set misses 0
proc logged {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set log [sta::redirect_string_end]
  set missed [regexp -all -inline -line {^Warning.* not found.*$} $log]
  set shown [lsearch -all -inline -not -regexp [split [string trimright $log \n] \n] { not found}]
  set printed [concat $shown [lrange $missed 0 9]]
  if {[llength $printed] > 0} {
    puts [join $printed \n]
  }
  if {[llength $missed] > 10} {
    puts "... and [expr {[llength $missed] - 10}] more names not found"
  }
  if {$failed} {
    error $message
  }
  incr ::misses [llength $missed]
  return $log
}

# Libraries and netlists
# The slice's Liberty view is not read, so every slice instance links to its netlist.
foreach lib $libs {
  logged [list read_liberty $lib]
}
logged [list read_verilog [dict get $inputs slice_netlist]]
logged [list read_verilog [dict get $inputs top_netlist]]
logged {link_design vfe_top}
set slices [lsort [lmap cell [get_cells -quiet {gen_slice[*].u_slice}] {get_full_name $cell}]]
if {[llength $slices] != 4 || [llength [get_cells -quiet {gen_slice[0].u_slice/*}]] == 0} {
  error "vfe_top does not hold four linked slices: $slices"
}

# Parasitics
logged [list read_spef [dict get $inputs top_spef]]
foreach slice $slices {
  logged [list read_spef -path $slice [dict get $inputs slice_spef]]
}

# Constraints
# Port budgets count from the mean clock arrival at the top's own registers. At sign-off each slice is a timing
# view with no registers of its own, while read flat the slices' registers pull that mean from 1.311 to 1.14 ns
# at the fast corner and launch every input 0.17 ns early (run 31). The slices' registers are therefore left
# out of the register list while the constraints are read.
rename sta::all_registers sta::all_registers_flat
proc sta::all_registers {args} {
  set registers {}
  foreach object [sta::all_registers_flat {*}$args] {
    if {![string match {gen_slice\[*\].u_slice/*} [get_full_name $object]]} {
      lappend registers $object
    }
  }
  return $registers
}
set ::clock_tree_built 1
logged {read_sdc constraints/vfe_top/func.sdc}
rename sta::all_registers {}
rename sta::all_registers_flat sta::all_registers
set_propagated_clock [all_clocks]
set references {}
foreach clock {clk_core clk_ahb} {
  set chosen [array names ::clock_arrival::chosen $clock,*]
  if {[llength $chosen] != 1} {
    error "The constraints chose [llength $chosen] budget references for $clock."
  }
  set pin [lindex [split [lindex $chosen 0] ,] 1]
  if {[string match {gen_slice*} $pin]} {
    error "The budget reference of $clock lies in a slice: $pin"
  }
  lappend references "$clock $pin"
}

# Stitched slice scan outputs
# The top's constraints hold a slice scan output at 0 when the slice view has no arc to it, which is always
# so for a hierarchical pin. We lift the hold where the pin is driven by logic rather than a tie cell, as the
# view of a stitched slice would.
set lifted 0
foreach pin [get_pins {gen_slice[*].u_slice/scan_out[*]}] {
  set drivers [get_fanin -to $pin -levels 1 -flat -only_cells]
  if {[llength $drivers] > 0 && ![string match sg13g2_tie* [get_property [lindex $drivers 0] ref_name]]} {
    unset_case_analysis $pin
    incr lifted
  }
}
puts "Slice scan outputs driven by logic: $lifted"

# Annotation
set annotation [logged {report_parasitic_annotation}]
set unannotated 0
set dangling 0
if {[regexp {Found (\d+) (?:partially )?unannotated drivers} $annotation]} {
  # A driver whose net has no load (an SRAM's unused read port, an input that nothing reads) has no
  # parasitics to annotate. Every other unannotated driver counts.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  set handle [open $report_dir/flat_${corner}_unannotated.txt w]
  puts -nonewline $handle $listing
  close $handle
  foreach line [split $listing \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      incr unannotated
      continue
    }
    set loads 0
    if {$net ne ""} {
      set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads == 0} {
      incr dangling
    } else {
      incr unannotated
    }
  }
}

# Paths by region
# A path is inside a slice when every pin on it lies in the same slice, inside the top when none lies in a
# slice, and crosses a boundary otherwise. Each endpoint is taken with its worst path only.
proc region {pin} {
  if {[regexp {^(gen_slice\[\d+\]\.u_slice)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

set path_ends [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack]
set worst [dict create crossing {} slice {} top {}]
set counts [dict create crossing {0 0} slice {0 0} top {0 0}]
foreach path_end $path_ends {
  set slack [get_property $path_end slack]
  if {$slack eq "INF" || $slack eq "-INF"} continue
  set regions [lsort -unique [lmap point [get_property $path_end points] {region [get_property $point pin]}]]
  if {[llength $regions] > 1} {
    set class crossing
  } elseif {$regions eq "top"} {
    set class top
  } else {
    set class slice
  }
  lassign [dict get $counts $class] endpoints violating
  dict set counts $class [list [incr endpoints] [expr {$violating + ($slack < 0.0)}]]
  if {[llength [dict get $worst $class]] < 5} {
    dict lappend worst $class $path_end
  }
}

# Report
set lines [list \
  "vfe_top flat, $check at $corner" \
  "top netlist       [dict get $inputs top_netlist]" \
  "slice netlist     [dict get $inputs slice_netlist]" \
  "top parasitics    [dict get $inputs top_spef]" \
  "slice parasitics  [dict get $inputs slice_spef], at [join $slices {, }]" \
  "unannotated       $unannotated drivers, and $dangling drivers without a load" \
  "names not found   $misses" \
  "budget reference  [join $references {, }]" \
  "" \
  [format "%-9s %9s %9s %9s" region endpoints violating worst_ns]]
set failures 0
foreach class {crossing slice top} {
  lassign [dict get $counts $class] endpoints violating
  set slack -
  if {[llength [dict get $worst $class]] > 0} {
    set slack [format %.3f [get_property [lindex [dict get $worst $class] 0] slack]]
  }
  lappend lines [format "%-9s %9d %9d %9s" $class $endpoints $violating $slack]
  incr failures $violating
}
lappend lines "" [format "%-9s %9s  %s" region slack_ns "startpoint -> endpoint"]
foreach class {crossing slice top} {
  foreach path_end [dict get $worst $class] {
    lappend lines [format "%-9s %9.3f  %s -> %s" $class [get_property $path_end slack] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
set handle [open $report_dir/flat_$tag.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

sta::redirect_file_begin $report_dir/flat_${tag}_paths.txt
foreach class {crossing slice top} {
  set path_end [lindex [dict get $worst $class] 0]
  if {$path_end ne ""} {
    sta::report_line "Worst $check path, $class"
    sta::report_path_end $path_end
    sta::report_line ""
  }
}
sta::redirect_file_end

# Verdict
set faults {}
if {$failures > 0} {
  lappend faults "$failures endpoints with negative $check slack"
}
if {$unannotated > 0} {
  lappend faults "$unannotated drivers without parasitics, see flat_${corner}_unannotated.txt"
}
if {$misses > 0} {
  lappend faults "$misses names not found"
}
if {[llength $faults] > 0} {
  puts "FAIL flat $check at $corner: [join $faults {; }]"
  exit 1
}
puts "PASS flat $check at $corner"
