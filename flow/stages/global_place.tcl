# Global placement
source $::env(FLOW_DIR)/stages/common.tcl
load_stage 2_floorplan.odb

# Port buffers
# Every switching port gets a buffer of its own, so the block drives and loads its edges predictably.
buffer_ports
global_connect

# Global placement is not timing-driven on this kit while scan insertion is under way.
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# The block's own edits to the global placement, legalized with the rest in the next stage
source $block_dir/placement_edits.tcl
estimate_parasitics -placement

write_db $build_dir/3_1_global_place.odb
write_stage_report 3_1_global_place
