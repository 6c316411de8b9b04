# Floorplan stage of the top in the arrangement named by TOP_ARRANGEMENT
# The stage script sources the block's floorplan.tcl, and the stamps of both levels hash that script, so it
# stays as it is. For this session its one call is sent to the arrangement's own script instead.
rename source source_file
proc source {file args} {
  if {[info exists ::block_dir] && $file eq "$::block_dir/floorplan.tcl"} {
    set file $::block_dir/floorplan_$::env(TOP_ARRANGEMENT).tcl
  }
  uplevel 1 [list source_file $file {*}$args]
}
source_file $::env(FLOW_DIR)/stages/floorplan.tcl
