# Global placement of revision b0

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold groups of cells to their regions where the level asks for it
if {[file exists $flow_dir/${design}_regions.tcl]} {
  source $flow_dir/${design}_regions.tcl
}

# The scan chains come stitched from a0 and keep its order, so nothing is
# stitched between passes. The partition places by timing in one pass. A
# level whose placement is driven by routability too (the top) places as a0
# does: once by wire length, then again from that result, driven by timing
# and routability. Run 44 placed the top in one timing-driven pass and
# failed global routing, with 14% of the die over capacity.
if {[info exists place_routability] && $place_routability} {
  global_placement -density $place_density
  global_connect
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  global_placement -timing_driven -routability_driven -incremental -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}
global_connect

# Check the grid as a floorplan, since the cells are not yet on their rows
set grid_check_options -floorplanning
source $flow_dir/checks.tcl
write_db $out.odb
write_def $out.def
write_verilog $out.v
