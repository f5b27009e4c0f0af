# Top pins

source $flow_dir/pin_rows.tcl
set block [ord::get_db_block]

# Place each MAC pin right above the partition pin that it feeds
set north_count 0
foreach name [ports_matching $north_pattern] {
  set net [[$block findBTerm $name] getNet]
  set x ""
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    }
  }
  if {$x eq ""} {
    error "$name reaches no partition pin"
  }
  place_edge_pin $name $vertical_pin_layer north $x
  incr north_count
}
puts "pins: $north_count on the north edge above their partition pins"

# Place uplink lane k under partition k
set lanes [lrepeat $partition_count {}]
foreach name [ports_matching $lane_patterns] {
  set lane [bit_group $name $partition_count]
  lset lanes $lane [concat [lindex $lanes $lane] [list $name]]
}
for {set lane 0} {$lane < $partition_count} {incr lane} {
  set middle [expr {$partition_x + $lane * $partition_pitch + $partition_pitch / 2.0}]
  set start [expr {$middle - $lane_pin_span / 2.0}]
  set end [expr {$middle + $lane_pin_span / 2.0}]
  place_pin_row [lindex $lanes $lane] $vertical_pin_layer south $start $end
}

# Place the clock in the middle of the south edge, the rest of the uplink and the reset beside it
set centre [expr {$die_width / 2.0}]
place_edge_pin $clock_port $vertical_pin_layer south $centre
set centre_names [ports_matching $centre_patterns]
set half [expr {[llength $centre_names] / 2}]
set step [expr {4 * [lindex [track_grid $vertical_pin_layer] 1]}]
place_pin_row [lrange $centre_names 0 [expr {$half - 1}]] $vertical_pin_layer south \
  [expr {$centre - ($half + 1) * $step}] [expr {$centre - $step}]
place_pin_row [lrange $centre_names $half end] $vertical_pin_layer south \
  [expr {$centre + $step}] [expr {$centre + ([llength $centre_names] - $half + 1) * $step}]

# Place configuration on the west edge and scan on the east edge, beside the spine
set spine_top [expr {$partition_y - $pin_margin}]
place_pin_row [ports_matching $west_patterns] $horizontal_pin_layer west $pin_margin $spine_top
place_pin_row [ports_matching $east_patterns] $horizontal_pin_layer east $pin_margin $spine_top

check_pins_placed
