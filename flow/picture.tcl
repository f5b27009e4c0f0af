# Layout picture

set design $::env(DESIGN)
source $::env(FLOW_DIR)/settings/$design.tcl
set platform_dir $::env(PLATFORM_DIR)

# Read the LEFs and the placed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {$design ne "spb_slice"} {
  read_lef $::env(BLOCK_LEF)
}
read_def $::env(DEF)

# Draw cells and macros alone. The top's cells are too small to see at this
# scale, so its picture shows their density instead.
# The drawing commands run inside the viewer, which exists only while shown.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $::env(IMAGE_WIDTH)}]
set controls [list \
  {gui::set_display_controls "Tracks/*" visible false} \
  {gui::set_display_controls "Layers/*" visible false} \
  {gui::set_display_controls "Instances/*" visible true}]
if {$design ne "spb_slice"} {
  lappend controls {gui::set_display_controls "Heat Maps/Placement Density" visible true}
}
lappend controls "save_image -resolution $resolution $::env(IMAGE)" exit
gui::show [join $controls "\n"] false
