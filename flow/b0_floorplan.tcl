# Floorplan of revision b0

source $::env(FLOW_DIR)/load.tcl

# Make the outline and rows
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Take out every buffer of the a0 netlist, clock trees and port buffers too
# (remove_buffers with no list), so that the later stages build them again
# in the new outline. The top's north ports must meet their partition pins
# directly again before the pins are placed.
set cells_before [llength [[ord::get_db_block] getInsts]]
remove_buffers
puts "b0: [expr {$cells_before - [llength [[ord::get_db_block] getInsts]]}] buffers of a0 removed"

# Keep the logic as it is through every later stage, since only sizes,
# buffers and the clock tree may change in b0. The router's hook holds the
# setting for a router whose repairs would otherwise rebuild logic.
if {[info exists ::env(KEEP_LOGIC_HOOK)]} {
  source $::env(KEEP_LOGIC_HOOK)
  puts "b0: logic kept by $::env(KEEP_LOGIC_HOOK)"
}

# Place macros or partitions, then pins
source $flow_dir/${design}_floorplan.tcl
source $flow_dir/${design}_pins.tcl

# Read where the a0 layout has each macro or partition
set a0_places [dict create]
set channel [open $::env(A0_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+FIXED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;} \
        $line -> name master x y orientation]} {
    dict set a0_places [string map {\\ ""} $name] [list $master $x $y $orientation]
  } elseif {[string match "END COMPONENTS*" [string trim $line]]} {
    break
  }
}
close $channel

# Fail on any macro or partition that stands elsewhere than in a0
set def_orientations {R0 N R90 W R180 S R270 E MY FN MX FS MXR90 FW MYR90 FE}
set moved {}
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr blocks
  set name [$inst getName]
  set box [$inst getBBox]
  set place [list [[$inst getMaster] getName] [$box xMin] [$box yMin] \
    [dict get $def_orientations [$inst getOrient]]]
  if {![dict exists $a0_places $name]} {
    lappend moved "$name (not fixed in a0)"
  } elseif {[dict get $a0_places $name] ne $place} {
    lappend moved "$name ($place, a0 [dict get $a0_places $name])"
  }
}
if {[llength $moved] > 0} {
  error "[llength $moved] of $blocks macros or partitions differ from a0: $moved"
}
puts "b0: $blocks macros or partitions where a0 has them"

# Cut rows around the macros and add taps, as in a0
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

write_db $out.odb
write_def $out.def
