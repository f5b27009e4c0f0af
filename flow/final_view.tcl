# Routed timing view of one corner

# Load one corner only, since a second one would lend the view its delays
set corner $::env(CORNER)
set sdc_file $::env(OUT).sdc

# Drop the driving cells from the constraints, because the view would count
# the clock port's driver into every arc
set source_channel [open $::env(SDC)]
set text [read $source_channel]
close $source_channel
set kept {}
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    lappend kept $line
  }
}
set channel [open $sdc_file w]
puts $channel [join $kept "\n"]
close $channel

# Read the routed partition with its tree, so port budgets follow the tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/$extraction_rules
write_spef $out.spef
read_spef $out.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $out.lib
puts "timing view: $out.lib"
