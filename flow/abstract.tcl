# Partition abstract

source $::env(FLOW_DIR)/load.tcl

# Write the abstract with every used layer blocked over the die
write_abstract_lef -bloat_occupied_layers $out.lef
puts "abstract: $out.lef"
