# Global placement of revision b0

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold groups of cells to their regions where the level asks for it
if {[file exists $flow_dir/${design}_regions.tcl]} {
  source $flow_dir/${design}_regions.tcl
}

# Place by timing in one pass. The scan chains come stitched from a0 and
# keep its order, so there is nothing to stitch between passes.
global_placement -timing_driven -density $place_density
global_connect

# Check the grid as a floorplan, since the cells are not yet on their rows
set grid_check_options -floorplanning
source $flow_dir/checks.tcl
write_db $out.odb
write_def $out.def
write_verilog $out.v
