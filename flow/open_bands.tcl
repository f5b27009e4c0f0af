# Open the top's M6 bands in the abstract

# The abstract blocks M6 over the whole die. Block it only outside the bands,
# where this level's own M6 wires run, since its M6 straps stay as supply pins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($units)}]
set height [expr {[$die dy] / double($units)}]

set channel [open $out.lef]
set text [read $channel]
close $channel

set rects ""
set bottom 0.0
foreach band [concat $top_m6_bands [list [list $height $height]]] {
  lassign $band band_bottom band_top
  if {$band_bottom > $bottom} {
    append rects [format "     RECT  0 %.3f %.3f %.3f ;\n" $bottom $width $band_bottom]
  }
  set bottom $band_top
}

# replace the one whole-die block on M6
set whole [format {(\n\s*LAYER M6 ;\n)\s*RECT\s+0 0 %s %s ;\n} \
  [string map {. \\.} [format %g $width]] [string map {. \\.} [format %g $height]]]
set count [regsub $whole $text "\\1$rects" text]
if {$count != 1} {
  error "abstract $out.lef: $count whole-die blocks on M6, expected 1"
}
set channel [open $out.lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: M6 open in [llength $top_m6_bands] bands"
