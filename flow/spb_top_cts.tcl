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
set block [ord::get_db_block]
set direct_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set direct 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set direct 0
    }
  }
  if {$direct} {
    $net setDoNotTouch 1
    lappend direct_nets $net
  }
}
buffer_ports -buffer_cell $port_buffer
foreach net $direct_nets {
  $net setDoNotTouch 0
}
puts "ports: [llength $direct_nets] wired straight to a partition, left without a buffer"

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

# Clock the uplink lanes' counts and valid flags later. up_tready's budget
# counts from the mean clock arrival, the tree reaches the lanes about 80 ps
# before it, and the counts are the deepest logic behind up_tready. The read
# pointers keep their clock, since they also drive up_tdata.
set lane_clock_pins [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^u_qm\.(g_lane\[\d\]\.u_lane|u_lane_user)\.(stored|out_valid)} $name]} {
    set clock_pin [$inst findITerm CLK]
    dict lappend lane_clock_pins [[$clock_pin getNet] getName] [sta::db_to_sta_pin $clock_pin]
  }
}
dict for {net pins} $lane_clock_pins {
  for {set stage 0} {$stage < $lane_clock_delay_stages} {incr stage} {
    insert_buffer -buffer_cell $lane_clock_delay_cell -buffer_name lane_clock_delay -load_pins $pins
  }
}
puts "clock tree: [dict size $lane_clock_pins] lane count nets delayed by $lane_clock_delay_stages buffers"
estimate_parasitics -placement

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
