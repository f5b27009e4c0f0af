# Top routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/spb_top_corners.tcl
source $flow_dir/report_corners.tcl
source $flow_dir/settings/spb_top_closure.tcl
file delete $out.summary
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Estimate global routes by the extraction rules, where the router's hook
# offers it. By the wire values alone the top's flops were clocked 200 ps
# later than extraction shows, and hold repair added 10,400 buffers against
# skew that the routed tree lacks.
if {[info exists ::env(ROUTE_ESTIMATE_HOOK)]} {
  source $::env(ROUTE_ESTIMATE_HOOK)
}

# Route globally, which stops on any overflow
global_route -congestion_report_file $out.congestion.rpt
estimate_parasitics -global_routing
report_corners "global route" $repair_corners

source $flow_dir/spb_top_direct_nets.tcl

# Repair timing on the global routes and update the routes that moved.
# Leave repair_design on every net out here, because in the crowded spine
# it buffered 45,000 nets against the detours and took setup from -0.49 to
# -2.27 ns.
global_route -start_incremental
# Repair slew and load on the global routes only on the nets near or over a
# limit, with scan_en and test_mode live, since sign-off measures their
# trees in both modes. Every other signal net is held, so that the repair
# does not buffer the spine against its detours. Routed wires run longer
# than the global routes, so nets within a share of their limit count too.
if {$route_repair_limits} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_count 1000000 }
  set limit_nets {}
  foreach line [split $limits "\n"] {
    if {![regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((VIOLATED|MET)\)} $line -> name limit value slack]} {
      if {[string match "*VIOLATED*" $line] || [string match "*(MET)*" $line]} {
        puts "route: unparsed limit line: $line"
        exit 1
      }
      continue
    }
    if {$slack >= $limit * $limit_select_margin / 100.0} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      puts "route: no pin or port $name"
      exit 1
    }
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getName] ni $limit_nets} {
      lappend limit_nets [$net getName]
    }
  }
  puts "route: [llength $limit_nets] nets within $limit_select_margin% of a slew or load limit on the global routes"
  set held_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $limit_nets} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  repair_design -slew_margin $limit_slew_margin -cap_margin $limit_cap_margin
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route repaired" $repair_corners

# Route in detail, then check antennas
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
set antenna_violations [check_antennas -report_file $out.antenna.rpt]
puts "route: $antenna_violations antenna violations"

# Fill every gap in the rows, keeping the taps
filler_placement $fill_cells
global_connect
check_placement -verbose
set taps [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] $tap_master]]
puts "route: $taps taps kept"

# Save before extraction, which drops the router's patches
write_db $out.odb
write_def $out.def

# Report slack on extracted wires
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
read_spef $out.spef

# Read the constraints again, because the port budgets count from the mean
# clock arrival, which moved from the estimated tree to the extracted one
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set report $out.timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap} -digits 1 > $report
foreach corner $repair_corners {
  report_checks -path_delay min -corner $corner -group_path_count 10 -sort_by_slack -digits 1 >> $report
}
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_skew >> $report
report_clock_latency >> $report
report_design_area >> $report
report_corners "route" $repair_corners
