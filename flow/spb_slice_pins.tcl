# Partition pins

source $flow_dir/pin_rows.tcl

# Place each MAC port's pins over its own half of the north edge
set north_halves {{} {}}
foreach name [ports_matching $north_pattern] {
  set local_port [bit_group $name 2]
  lset north_halves $local_port [concat [lindex $north_halves $local_port] [list $name]]
}
set half_width [expr {$die_width / 2.0}]
foreach local_port {0 1} {
  set start [expr {$local_port * $half_width + $pin_margin}]
  set end [expr {($local_port + 1) * $half_width - $pin_margin}]
  place_pin_row [lindex $north_halves $local_port] $pin_layer north $start $end
}

# Order the south pins by data flow, on an even step, with the clock in the middle.
# The step is a whole number of tracks so that the clock stays on a track.
set south_names {}
foreach group $south_groups {
  set south_names [concat $south_names [ports_matching $group]]
}
set centre [snap_to_track $pin_layer [expr {$die_width / 2.0}]]
set track [lindex [track_grid $pin_layer] 1]
set middle [expr {[llength $south_names] / 2}]
set step [expr {floor(($die_width - 2 * $pin_margin) / [llength $south_names] / $track) * $track}]
place_edge_pin $clock_port $pin_layer south $centre
set slot [expr {-$middle}]
foreach name $south_names {
  if {$slot == 0} {
    incr slot
  }
  place_edge_pin $name $pin_layer south [expr {$centre + $slot * $step}]
  incr slot
}
puts [format "pins: %d on the south edge and the clock at %.3f um, step %.3f um" [llength $south_names] $centre $step]

check_pins_placed
