# Floorplan

source $::env(FLOW_DIR)/load.tcl

# Make the outline and rows
set core_area [list $core_margin $core_margin \
  [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area $core_area -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Place macros or partitions, then pins
source $flow_dir/${design}_floorplan.tcl
source $flow_dir/${design}_pins.tcl

# Cut rows around the macros and add taps. Row pieces narrower than a few
# microns, as in the channels between partitions, are dropped to keep them for wires.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $row_min_width

write_db $out.odb
write_def $out.def
