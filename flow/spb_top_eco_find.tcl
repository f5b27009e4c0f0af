# Top ECO, finding step: time the routed layout on extracted wires and
# write the edits that the next ECO round makes, with the parasitics it
# read them from. Extraction re-encodes the wires and drops the router's
# patches, so this step saves no database: the round reads the routed
# database afresh, and these parasitics.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/spb_top_corners.tcl
source $flow_dir/report_corners.tcl
source $flow_dir/settings/spb_top_closure.tcl
source $flow_dir/settings/spb_top_eco.tcl
file delete $out.summary
set block [ord::get_db_block]

extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
read_spef $out.spef
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_corners "routed" $repair_corners
# Every driver with a load must have parasitics now. Outputs that drive
# nothing, such as unused full-adder outputs, have no wire to extract.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "eco find: unparsed annotation line: $line"
    exit 1
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] + [llength [get_ports -quiet -of_objects [get_nets -of_objects $pin]]] > 1} {
    lappend bare $name
  } else {
    incr unloaded
  }
}
puts "eco find: $unloaded drivers without a load and without parasitics"
if {[llength $bare] > 0} {
  puts "eco find: [llength $bare] drivers with a load lack parasitics, such as [lrange $bare 0 4]"
  exit 1
}

# Partition input pins that a north port drives with no cell between, and
# that miss the hold margin at FF. Routing repair leaves these port nets
# alone, since they have no top-level buffer.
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
  lappend short_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $path slack]]
}
puts "eco find: [llength $short_pins] port inputs of partitions within $eco_hold_margin ps of hold at FF"

# The management reset synchronizer's reset pins take a delay chain once.
# In scan shift the tester's reset meets these flops with no hold relief.
set reset_chain [expr {[llength [get_cells -quiet ${reset_delay_name}*]] == 0}]
puts "eco find: reset delay chain [expr {$reset_chain ? {to add} : {in place}}]"
set core_reset_chain [expr {[llength [get_cells -quiet ${core_reset_name}*]] == 0}]
puts "eco find: core reset delay chain [expr {$core_reset_chain ? {to add} : {in place}}]"

# Nets over a slew or load limit at any corner, with scan_en and test_mode
# live, since sign-off measures their trees in both modes. Slew is judged
# against a limit a little below Liberty's, since sign-off reads some pins
# a few percent slower.
unset_case_analysis [get_ports {scan_en test_mode}]
set_max_transition $eco_find_max_slew [current_design]
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set_case_analysis 0 [get_ports {scan_en test_mode}]
set limit_nets {}
set limit_pins 0
foreach line [split $limits "\n"] {
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
    puts "eco find: unparsed limit line: $line"
    exit 1
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    puts "eco find: no pin or port $name"
    exit 1
  }
  incr limit_pins
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {[$net getName] ni $limit_nets} {
    lappend limit_nets [$net getName]
  }
}
puts "eco find: $limit_pins pins over a slew or load limit on [llength $limit_nets] nets"

# Setup on the extracted wires
set worst_setup [sta::worst_slack -max]
set setup_repair [expr {$eco_repair_setup && $worst_setup < $eco_setup_margin && $worst_setup >= -$eco_setup_reach}]
if {$worst_setup < -$eco_setup_reach} {
  set setup_note "left out, beyond the ECO's reach of $eco_setup_reach ps"
} elseif {$setup_repair} {
  set setup_note "to run"
} else {
  set setup_note "not needed"
}
puts [format "eco find: worst setup %.1f ps, setup repair %s" $worst_setup $setup_note]
set skew [expr {$eco_useful_skew && $worst_setup < 0}]
puts "eco find: useful skew [expr {$skew ? {to run} : {not needed}}]"

set file [open $out.edits w]
puts $file "# ECO edits found on [file tail $::env(IN_DB)] (generated by the ECO finding step)"
puts $file [list set eco_short_pins $short_pins]
puts $file [list set eco_reset_chain $reset_chain]
puts $file [list set eco_core_reset_chain $core_reset_chain]
puts $file [list set eco_limit_nets $limit_nets]
puts $file [list set eco_setup_repair $setup_repair]
puts $file [list set eco_skew $skew]
close $file
