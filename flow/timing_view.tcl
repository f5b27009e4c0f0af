# Partition timing view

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

source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $out.lib
puts "timing view: $out.lib"
