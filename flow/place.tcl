# Detailed placement

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Move registers that the placer left far from the middle of their wire
if {[file exists $flow_dir/${design}_registers.tcl]} {
  source $flow_dir/${design}_registers.tcl
}

# Repair slew, load and fanout, legalize, then repair setup. The functional
# case analysis holds scan_en and test_mode at 0, which hides their fanout
# from the design repair, so they are repaired as live nets.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 40
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
set grid_check_options {}
source $flow_dir/checks.tcl

# Report timing at the slow corner with placement parasitics
estimate_parasitics -placement
set report $out.timing.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set summary [format "setup at SS: WNS %.1f ps, TNS %.1f ps, goal %s ps" $wns $tns $setup_goal_ps]
puts $summary
set channel [open $out.summary w]
puts $channel $summary
close $channel

write_db $out.odb
write_def $out.def
write_verilog $out.v
