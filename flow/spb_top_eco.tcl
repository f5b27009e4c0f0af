# Top hold ECO on the routed layout

set ::clock_tree_built 1
source $::env(FLOW_DIR)/spb_top_corners.tcl
source $flow_dir/report_corners.tcl
file delete $out.summary
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]

# Time the routed layout on extracted wires, with budgets from the
# extracted tree
extract_parasitics -for_timing -ext_model_file $platform_dir/$extraction_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_corners "route" $repair_corners

# Find the partition input pins that a north port drives with no cell
# between, and that miss the hold margin at FF. Routing repair leaves these
# port nets alone, since they have no top-level buffer.
set short_pins {}
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 1000 -slack_max $eco_hold_margin] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] == 0 || [llength [$net getITerms]] != 1} {
    continue
  }
  lappend short_pins [list $pin $net [get_property $path slack]]
}
puts "eco: [llength $short_pins] port inputs of partitions within $eco_hold_margin ps of hold at FF"

# Keep the routed layout as it is when nothing needs a change
if {[llength $short_pins] == 0} {
  write_db $out.odb
  write_def $out.def
  report_corners "eco" $repair_corners
  exit
}

# Put delay buffers in front of each such pin and take the old wire off
remove_fillers
set eco_cells {}
foreach item $short_pins {
  lassign $item pin net slack
  odb::dbWire_destroy [$net getWire]
  set load $pin
  for {set stage 0} {$stage < $eco_hold_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $load -buffer_name eco_hold]
    lappend eco_cells $buffer
    set load [sta::db_to_sta_pin [$buffer findITerm A]]
  }
  puts [format "eco: %s, %.1f ps of hold, %d buffers" [get_full_name $pin] $slack $eco_hold_stages]
}

# Legalize only the new cells, then route what changed
set eco_names [lmap cell $eco_cells {$cell getName}]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $eco_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out.odb
write_def $out.def

# Report slack on extracted wires
extract_parasitics -for_timing -ext_model_file $platform_dir/$extraction_rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report $out.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_corners "eco" $repair_corners
