# Global placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold groups of cells to their regions where the level asks for it
if {[file exists $flow_dir/${design}_regions.tcl]} {
  source $flow_dir/${design}_regions.tcl
}

# Place once by wire length, then stitch the chains by location
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
global_connect

# Place again, driven by timing, from the first result. Where a level asks
# for it, the pass is driven by routability too: it spreads cells where the
# global routing estimate runs over capacity, with the routing stage's layer
# adjustment.
set place_options {}
if {[info exists place_routability] && $place_routability} {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  lappend place_options -routability_driven
}
global_placement -timing_driven {*}$place_options -incremental -density $place_density

# Check the grid as a floorplan, since the cells are not yet on their rows
set grid_check_options -floorplanning
source $flow_dir/checks.tcl
write_db $out.odb
write_def $out.def
write_verilog $out.v
