# Final database and abstract

source $::env(FLOW_DIR)/load.tcl

# Write the routed layout, and the netlist without taps and fill
write_def $out.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out.v

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out.lef
if {[info exists top_m6_bands]} {
  source $flow_dir/open_bands.tcl
}

# List the LEFs and cell layouts that the GDS merge reads
set channel [open $out.layouts w]
puts $channel "lef $platform_dir/lef/asap7_tech_1x_201209.lef"
foreach vt $vt_flavours {
  puts $channel "lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef"
}
foreach master $macro_masters {
  puts $channel "lef $platform_dir/lef/$master.lef"
  puts $channel "empty $master"
}
foreach vt $vt_flavours {
  puts $channel "gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds"
}
close $channel
puts "final: $out.def, $out.v, $out.lef"
