# Partition macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]

# Find the macros by master, data banks in name order
set data_macros {}
set link_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $data_master} {
    lappend data_macros [$inst getName]
  } elseif {$master eq $link_master} {
    lappend link_macros [$inst getName]
  }
}
set data_macros [lsort -dictionary $data_macros]
if {[llength $data_macros] != 8 || [llength $link_macros] != 1} {
  error "expected 8 $data_master and 1 $link_master, found [llength $data_macros] and [llength $link_macros]"
}

# Size the pairs from the macro master
set master [[ord::get_db] findMaster $data_master]
set data_width [expr {[$master getWidth] / 1000.0}]
set data_height [expr {[$master getHeight] / 1000.0}]
set pair_width [expr {2 * $data_width + $data_channel}]
set pair_step [expr {$pair_width + $pair_gap}]

# Place banks 0 to 3 in the south row and 4 to 7 above them.
# The west macro of each pair is mirrored so its pins face the channel.
foreach name $data_macros {
  set bank [lsearch -exact $data_macros $name]
  set column [expr {$bank % 4}]
  set row [expr {$bank / 4}]
  set pair [expr {$column / 2}]
  set side [expr {$column % 2}]
  set x [expr {$core_x + $west_band + $pair * $pair_step + $side * ($data_width + $data_channel)}]
  set y [expr {$core_y + $south_band + $row * ($data_height + $macro_row_gap)}]
  set orientation [expr {$side == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  puts [format "bank %d %-32s %s at %.3f %.3f" $bank $name $orientation $x $y]
}

# Place the link macro at the south edge, east of the data macros, pins west
set link [lindex $link_macros 0]
set x [expr {$core_x + $west_band + 2 * $pair_width + $pair_gap + $link_channel}]
place_macro -macro_name $link -location [list $x $core_y] -orientation R0
puts [format "link %-32s R0 at %.3f %.3f" $link $x $core_y]
