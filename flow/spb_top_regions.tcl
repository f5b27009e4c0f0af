# Lane regions

# Keep each uplink lane under its partition, next to its up_tdata pins. The
# lanes' pointers also see up_tready from the centre, and without a region
# the placer pulls their read multiplexers towards it, far from the pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lane_regions {}
for {set lane 0} {$lane < $partition_count} {incr lane} {
  set region [odb::dbRegion_create $block lane_$lane]
  $region setRegionType INCLUSIVE
  set middle [expr {$partition_x + $lane * $partition_pitch + $partition_pitch / 2.0}]
  set left [expr {$middle - $lane_region_width / 2.0}]
  set right [expr {$middle + $lane_region_width / 2.0}]
  set top [expr {$core_margin + $lane_region_height}]
  odb::dbBox_create $region [expr {round($left * $units)}] [expr {round($core_margin * $units)}] \
    [expr {round($right * $units)}] [expr {round($top * $units)}]
  lappend lane_regions $region
}

# Put every cell of lane k's store and pointers in region k, with partition
# k's copy of the configuration bus
set members [lrepeat $partition_count 0]
foreach inst [$block getInsts] {
  if {[regexp {^(?:u_qm\.g_lane|g_config)\\?\[(\d+)\\?\]\.} [$inst getName] -> lane]} {
    [lindex $lane_regions $lane] addInst $inst
    lset members $lane [expr {[lindex $members $lane] + 1}]
  }
}
puts "regions: lane cells per region $members"
