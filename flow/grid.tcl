# Power grid

source $::env(FLOW_DIR)/load.tcl

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source $flow_dir/${design}_grid.tcl
pdngen
if {[info exists top_m6_bands]} {
  source $flow_dir/m6_bands.tcl
}

write_db $out.odb
write_def $out.def
