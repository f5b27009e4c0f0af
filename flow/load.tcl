# Stage start

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set out $::env(OUT)
if {![info exists corner]} {
  set corner SS
}
source $flow_dir/settings/$design.tcl
source $flow_dir/libraries.tcl

# Read the previous stage, or the netlist for the first one
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $design
}

# Read the constraints and keep their messages for the checks
if {![info exists sdc_file]} {
  set sdc_file $::env(SDC)
}
with_output_to_variable sdc_messages { read_sdc $sdc_file }
puts -nonewline $sdc_messages

# Set wire values and cells kept out of repair
source $platform_dir/setRC.tcl
# Give the power layers above M7 the resistance that the platform leaves out
if {[info exists power_layer_resistance]} {
  dict for {layer resistance} $power_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
}
set_dont_use $dont_use_cells
puts "stage $out: $design revision $revision at $corner"
