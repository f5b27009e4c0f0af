# Global placement of revision b0

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Hold groups of cells to their regions where the level asks for it
if {[file exists $flow_dir/${design}_regions.tcl]} {
  source $flow_dir/${design}_regions.tcl
}

# Keep the core reset synchronizer beside its pin. Placed afresh in b0 (run
# 141), it went to x = 115 um, 400 um west of rst_core_n at the centre of
# the south edge, and the port's path to it took about 30 buffers and missed
# its recovery check at SS by 41.6 ps; a0's placement keeps it beside the pin.
# The region is a square of reset_sync_region_um at the south edge under the pin.
set reset_sync_port rst_core_n
set reset_sync_pattern {^u_core_reset_sync\.(meta|sync)\$}
set reset_sync_region_um 20
if {$design eq "spb_top"} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm $reset_sync_port] getBPins] 0] getBBox]
  set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set half [expr {round($reset_sync_region_um * $units / 2)}]
  set region [odb::dbRegion_create $block reset_sync]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {$middle - $half}] [expr {round($core_margin * $units)}] \
    [expr {$middle + $half}] [expr {round(($core_margin + $reset_sync_region_um) * $units)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $reset_sync_pattern [string map {\\ ""} [$inst getName]]]} {
      $region addInst $inst
      incr members
    }
  }
  # its two flops, and the cells that scan insertion named after them
  puts "b0: $members cells of the core reset synchronizer held within $reset_sync_region_um um of $reset_sync_port"
  if {$members < 2} {
    puts "b0: the synchronizer's two flops expected"
    exit 1
  }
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
