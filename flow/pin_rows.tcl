# Pin rows

# List the ports that match each pattern in turn, bits in index order
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    foreach name [lsort -dictionary $matched] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Give the group of a bus bit, when the bus is cut into equal groups
proc bit_group {name groups} {
  set bus [regsub {\[\d+\]$} $name {}]
  if {![regexp {\[(\d+)\]$} $name -> bit]} {
    return 0
  }
  set width [llength [get_ports -quiet "$bus\[*\]"]]
  return [expr {$bit * $groups / $width}]
}

# Give the first track and the track pitch of a layer across its direction
proc track_grid {layer_name} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [lrange [$grid getGridX] 0 1]
  } else {
    set tracks [lrange [$grid getGridY] 0 1]
  }
  return [list [expr {[lindex $tracks 0] / 1000.0}] \
    [expr {([lindex $tracks 1] - [lindex $tracks 0]) / 1000.0}]]
}

# Round a coordinate to the nearest routing track of a layer
proc snap_to_track {layer_name value} {
  lassign [track_grid $layer_name] offset pitch
  set track [expr {round(($value - $offset) / $pitch)}]
  return [expr {round(($offset + $track * $pitch) * 1000) / 1000.0}]
}

# Spread pins evenly from start to end along one edge
proc place_pin_row {names layer edge start end} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($end - $start) / $count}]
  set index 0
  foreach name $names {
    place_edge_pin $name $layer $edge [expr {$start + ($index + 0.5) * $step}]
    incr index
  }
  puts [format "pins: %d on the %s edge from %.2f to %.2f um, step %.3f um" $count $edge $start $end $step]
}

# Place one pin at a position along an edge, on a track
proc place_edge_pin {name layer edge position} {
  set die [[ord::get_db_block] getDieArea]
  set width [expr {[$die xMax] / 1000.0}]
  set height [expr {[$die yMax] / 1000.0}]
  set position [snap_to_track $layer $position]
  switch $edge {
    north {set location [list $position $height]}
    south {set location [list $position 0]}
    west {set location [list 0 $position]}
    east {set location [list $width $position]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Fail on a port left without a place
proc check_pins_placed {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a pin place: $unplaced"
  }
}
