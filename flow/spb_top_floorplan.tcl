# Partition row

set block [ord::get_db_block]

# Find the partitions by instance name and place them in a row against the north edge
set placed 0
foreach inst [$block getInsts] {
  if {![regexp $partition_pattern [$inst getName] -> index]} {
    continue
  }
  if {[[$inst getMaster] getName] ne $partition_master} {
    error "[$inst getName] is a [[$inst getMaster] getName], not a $partition_master"
  }
  set x [expr {$partition_x + $index * $partition_pitch}]
  set partition_height [expr {[[$inst getMaster] getHeight] / 1000.0}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0
  puts [format "partition %s at %.3f %.3f" [$inst getName] $x $partition_y]
  incr placed
}
if {$placed != $partition_count} {
  error "found $placed partitions, expected $partition_count"
}

# Remove the rows above the partitions, a strip that only the port wires cross
set strip_bottom [expr {round(($partition_y + $partition_height) * 1000)}]
set removed 0
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= $strip_bottom} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "rows: $removed removed above the partitions"
