# Partition abstract

source $::env(FLOW_DIR)/load.tcl

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out.lef
if {[info exists top_m6_bands]} {
  source $flow_dir/open_bands.tcl
}
puts "abstract: $out.lef"
