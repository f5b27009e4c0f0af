# Top ECO round on the routed layout, making the edits that the finding
# step wrote: hold buffers on port feedthroughs, a delay chain on the
# management reset synchronizer's reset pins, repair of the nets over a
# slew or load limit, and setup repair

set ::clock_tree_built 1
source $::env(FLOW_DIR)/spb_top_corners.tcl
source $flow_dir/report_corners.tcl
source $flow_dir/settings/spb_top_closure.tcl
source $flow_dir/settings/spb_top_eco.tcl
file delete $out.summary
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
set block [ord::get_db_block]
source $::env(EDITS)

# Time on the parasitics of the finding step: extraction here would drop
# the router's patches from the database that this round writes. New nets
# get estimates.
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]
if {!$eco_repair_limits} {
  puts "eco: [llength $eco_limit_nets] nets over a limit left as they are"
  set eco_limit_nets {}
}
# Find the loads that the repairs left on an input port's own net. The
# placement's repair split scan_en's net in run 106 and left three scan flops
# on the port, and buffer_ports passes over an input under case analysis.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_loads {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    lappend port_loads [list [$bterm getName] $loads]
  }
}

if {[llength $eco_short_pins] == 0 && !$eco_reset_chain && !$eco_core_reset_chain && [llength $eco_limit_nets] == 0
    && !$eco_setup_repair && [llength $port_loads] == 0 && !$eco_skew} {
  puts "eco: nothing to change"
  write_db $out.odb
  write_def $out.def
  exit
}
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set destroyed {}
proc destroy_wire {net} {
  global destroyed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend destroyed [$net getName]
  }
}
# Count the violations in a router report, and the signal nets they touch
proc drc_nets {path} {
  set count 0
  set nets {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $count $nets]
}
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    puts "eco: no net $name"
    exit 1
  }
  return $net
}

# Put delay buffers in front of each short feedthrough pin
foreach item $eco_short_pins {
  lassign $item inst_name pin_name slack
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  [$iterm getNet] setDoNotTouch 0
  destroy_wire [$iterm getNet]
  set load [sta::db_to_sta_pin $iterm]
  for {set stage 0} {$stage < $eco_hold_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $eco_hold_buffer -load_pins $load -buffer_name eco_hold]
    set load [sta::db_to_sta_pin [$buffer findITerm A]]
  }
  puts [format "eco: %s/%s, %.1f ps of hold, %d buffers" $inst_name $pin_name $slack $eco_hold_stages]
}

# Put a delay chain in front of the synchronizer's reset pins
if {$eco_reset_chain} {
  set reset_pins {}
  foreach inst [$block getInsts] {
    if {[regexp $reset_delay_instances [string map {\\ ""} [$inst getName]]]} {
      set iterm [$inst findITerm $reset_delay_pin]
      if {$iterm ne "NULL"} {
        lappend reset_pins $iterm
      }
    }
  }
  if {[llength $reset_pins] != $reset_delay_pin_count} {
    puts "eco: [llength $reset_pins] reset pins match $reset_delay_instances, $reset_delay_pin_count expected"
    exit 1
  }
  set reset_nets [lsort -unique [lmap iterm $reset_pins {[$iterm getNet] getName}]]
  if {[llength $reset_nets] != 1} {
    puts "eco: the reset pins lie on [llength $reset_nets] nets: $reset_nets"
    exit 1
  }
  destroy_wire [find_net [lindex $reset_nets 0]]
  set loads [lmap iterm $reset_pins {sta::db_to_sta_pin $iterm}]
  for {set stage 0} {$stage < $reset_delay_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $reset_delay_cell -load_pins $loads -buffer_name $reset_delay_name]
    set loads [list [sta::db_to_sta_pin [$buffer findITerm A]]]
  }
  puts "eco: $reset_delay_stages buffers in front of [llength $reset_pins] synchronizer reset pins on $reset_nets"
}

# Put a delay chain between the core reset pin and its port buffer
if {$eco_core_reset_chain} {
  set net [[$block findBTerm $core_reset_port] getNet]
  destroy_wire $net
  set loads [lmap iterm [$net getITerms] {sta::db_to_sta_pin $iterm}]
  set load_count [llength $loads]
  for {set stage 0} {$stage < $core_reset_stages} {incr stage} {
    set buffer [insert_buffer -buffer_cell $reset_delay_cell -load_pins $loads -buffer_name $core_reset_name]
    set loads [list [sta::db_to_sta_pin [$buffer findITerm A]]]
  }
  puts "eco: $core_reset_stages buffers between $core_reset_port and its $load_count loads"
}

source $flow_dir/spb_top_direct_nets.tcl

# Put a port buffer in front of those loads
foreach item $port_loads {
  lassign $item port_name loads
  insert_buffer -buffer_cell $port_buffer -load_pins [lmap iterm $loads {sta::db_to_sta_pin $iterm}] \
    -buffer_name port_buffer
  puts "eco: a buffer put in front of [llength $loads] loads of $port_name"
}

# Repair only the nets over a limit: every other signal net is held
if {[llength $eco_limit_nets] > 0} {
  foreach name $eco_limit_nets {
    find_net $name
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getName] ni $eco_limit_nets} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin $limit_slew_margin -cap_margin $limit_cap_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  puts "eco: [llength $eco_limit_nets] nets over a limit repaired"
}

# Delay the clocks of registers that miss setup where the paths they launch
# have room, and route their leaf nets again
if {$eco_skew} {
  source $flow_dir/spb_top_skew.tcl
  foreach name $skew_nets {
    destroy_wire [find_net $name]
  }
}

# Repair setup, with pins and gates as they are
if {$eco_setup_repair} {
  repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning
  report_worst_slack -max -digits 1
}

# Take the wires off every net of a new or resized cell
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        destroy_wire $net
      }
    }
  }
}
puts "eco: [llength $changed] new or resized cells, wires of [llength $destroyed] nets taken off"

# Legalize only the new and resized cells, then route what changed
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
# Keep the new and resized cells out of the rows under the partitions'
# south pins, whose pin access the router needs
set zone_blockages {}
if {$eco_pin_zone_um > 0} {
  set zone [expr {int($eco_pin_zone_um * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend zone_blockages [odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $zone}] \
        [$box xMax] [$box yMin]]
    }
  }
  puts "eco: new and resized cells kept $eco_pin_zone_um um clear of [llength $zone_blockages] partitions' south edges"
}
detailed_placement
foreach blockage $zone_blockages {
  odb::dbBlockage_destroy $blockage
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1

# Route again, from new wires, the nets that the router left with a
# violation, a few times at most
for {set pass 1} {$pass <= $eco_route_passes} {incr pass} {
  set nets [drc_nets $out.drc.rpt]
  puts "eco: pass $pass, [lindex $nets 0] router violations on [llength [lindex $nets 1]] signal nets"
  if {[lindex $nets 0] == 0} {
    break
  }
  set destroyed {}
  foreach name [lindex $nets 1] {
    destroy_wire [find_net $name]
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -output_drc $out.drc.rpt -droute_end_iter 64 -verbose 1
}
set nets [drc_nets $out.drc.rpt]
puts "eco: [lindex $nets 0] router violations left"
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $out.odb
write_def $out.def

# Report slack and limits on extracted wires
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
read_spef $out.spef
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
report_corners "eco" $repair_corners
