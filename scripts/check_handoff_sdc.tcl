# Hand-off constraints in a fresh timer with the kit's Liberty, the aged Liberty, the slice's Liberty and the routed netlist
set sdc $::env(SDC)
set report $::env(REPORT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set aged $::env(LONGLIFE_DIR)
set slice $::env(SLICE_VIEWS)
set srams {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Libraries
set libs [dict create]
dict set libs slow_1p08V_125C_aged [concat $aged/sg13g2_stdcell_slow_1p08V_125C_aged.lib \
  [lmap sram $srams {string cat $aged/${sram}_slow_1p08V_125C_aged.lib}] $slice/vfe_slice_slow_1p08V_125C_aged.lib]
dict set libs typ_1p20V_25C [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap sram $srams {string cat $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib}] $slice/vfe_slice_typ_1p20V_25C.lib]
dict set libs fast_1p32V_m40C [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap sram $srams {string cat $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib}] $slice/vfe_slice_fast_1p32V_m40C.lib]
define_corners {*}[dict keys $libs]
dict for {corner files} $libs {
  foreach file $files {
    if {![file exists $file]} {
      error "check_handoff_sdc: missing $file"
    }
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(NETLIST)
link_design vfe_top

# Constraints
sta::redirect_string_begin
read_sdc $sdc
set log [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:Warning|WARNING|Error|ERROR).*$} $log]
set misses [regexp -all -inline -line {^.*not found.*$} $log]

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set endpoint_log [sta::redirect_string_end]
set unconstrained [regexp -all -inline -line {^  \S+$} $endpoint_log]
if {![regexp {nconstrained endpoints} $endpoint_log] && [llength $unconstrained] == 0 && $endpoint_log ne ""} {
  error "check_handoff_sdc: unparsed check_setup output: $endpoint_log"
}

sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -multiple_clock -no_input_delay -no_output_delay -loops -generated_clocks]
set setup_log [sta::redirect_string_end]

set lines [list "constraints $sdc" "netlist $::env(NETLIST)" \
  "warnings while reading: [llength $warnings]" {*}[lmap line $warnings {string cat "  " $line}] \
  "names matching nothing: [llength $misses]" {*}[lmap line $misses {string cat "  " $line}] \
  "unconstrained endpoints: [llength $unconstrained]" {*}[lrange $unconstrained 0 49] \
  "other check_setup findings: [expr {$clean ? "none" : "see below"}]" $setup_log]
set failed [expr {[llength $warnings] > 0 || [llength $misses] > 0 || [llength $unconstrained] > 0 || !$clean}]
lappend lines [expr {$failed ? "check_handoff_sdc: FAIL" : "check_handoff_sdc: PASS"}]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
if {$failed} {
  exit 1
}
