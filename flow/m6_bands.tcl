# M6 bands for the top

# block the bands on M6 for this level's own wires
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[$block getTech] findLayer M6]
foreach band $top_m6_bands {
  lassign $band bottom top
  odb::dbObstruction_create $block $layer [$die xMin] [expr {round($bottom * $units)}] \
    [$die xMax] [expr {round($top * $units)}]
  puts [format "M6 band %.3f to %.3f um kept for the top" $bottom $top]
}
