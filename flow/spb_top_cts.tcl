# Top clock tree

source $::env(FLOW_DIR)/spb_top_corners.tcl
source $flow_dir/report_corners.tcl
file delete $out.summary
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Buffer every port but those wired straight to a partition. The MAC ports
# meet their partition's pins a few microns away, behind the partition's
# own port buffers, while the nearest rows lie in the spine 110 um south.
source $flow_dir/spb_top_direct_nets.tcl
buffer_ports -buffer_cell $port_buffer

# Buffer the nets of test_mode and scan_en too, which case analysis hides from repair
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Build both trees from their ports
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

# Report the tree, its arrival at each partition and the slack after repair
estimate_parasitics -placement
set report $out.timing.rpt
report_clock_skew > $report
report_clock_latency >> $report
foreach corner $repair_corners {
  report_clock_skew -corner $corner >> $report
  report_clock_latency -corner $corner >> $report
  foreach pin [get_pins -quiet u_slice*/clk_core] {
    report_checks -path_delay max -corner $corner -through $pin -format end >> $report
  }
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
