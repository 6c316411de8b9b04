# Abstract and timing views of the slice for the top
source $::env(FLOW_DIR)/stages/common.tcl
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set view_dir $build_dir/views
file mkdir $view_dir

if {$view eq "lef"} {
  read_db $build_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $view_dir/$block_name.lef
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

# The routed block is timed with its tree and extracted parasitics. A placed block, as CI writes it for the
# top's early checks, has ideal clocks and placement estimates.
if {$source eq "6_final"} {
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $build_dir/6_final.spef
} else {
  read_constraints $::env(SDC_FILE)
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view -library_name ${block_name}_$view -cell_name $block_name $view_dir/${block_name}_$view.lib
