# Clock tree

source $::env(FLOW_DIR)/corners.tcl
source $flow_dir/report_corners.tcl
file delete $out.summary
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer every port, so that the top sees each pin through one cell
buffer_ports -buffer_cell $port_buffer
detailed_placement
estimate_parasitics -placement

# List the gated macro clocks. Each macro's clock gate is a leaf of the
# register tree, so the macro is clocked by that tree and gets no tree of
# its own.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_net [[$inst findITerm clk] getNet]
  set driver [$clock_net getFirstOutput]
  puts "clock tree: [$inst getName] clocked by [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

# Build the tree from the clock pin
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -max_slew $clock_max_slew
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $out.cts.rpt

# Read the constraints again, so that port budgets count from the mean
# arrival of the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $flow_dir/port_hold.tcl
estimate_parasitics -placement
report_corners "tree" $repair_corners

# Legalize the tree, then repair setup and hold at both corners
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report the tree and the slack after repair
estimate_parasitics -placement
set report $out.timing.rpt
report_clock_skew > $report
report_clock_latency >> $report
foreach corner $repair_corners {
  report_clock_skew -corner $corner >> $report
  report_clock_latency -corner $corner >> $report
}
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} -digits 1 >> $report
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
report_clock_skew
report_clock_latency
report_corners "clock tree" $repair_corners

write_db $out.odb
write_def $out.def
