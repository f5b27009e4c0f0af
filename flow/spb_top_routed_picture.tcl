# Routed top picture

set design $::env(DESIGN)
source $::env(FLOW_DIR)/settings/$design.tcl
set platform_dir $::env(PLATFORM_DIR)

# Read the LEFs, the partition's abstract and the routed DEF
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)
read_def $::env(DEF)

# Draw the partitions, the spine's cells and the signal and clock wires,
# with the grid and fill left out.
# The drawing commands run inside the viewer, which exists only while shown.
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / 1000.0 / $::env(IMAGE_WIDTH)}]
set controls [list \
  {gui::set_display_controls "Tracks/*" visible false} \
  {gui::set_display_controls "Nets/Power" visible false} \
  {gui::set_display_controls "Nets/Ground" visible false} \
  {gui::set_display_controls "Instances/Physical/*" visible false} \
  "save_image -resolution $resolution $::env(IMAGE)" exit]
gui::show [join $controls "\n"] false
