# Top settings

set revision $::env(REV)

# Libraries
set vt_flavours {R L SL}
set macro_masters {}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan
# The partitions are 122.688 um wide on a pitch of 127.680 um, a whole number
# of M4 to M7 tracks, so that their pins stay on the top's tracks, with
# channels of 4.992 um. Their origin at 43.2 um is on the cell rows and on
# the M4 and M6 tracks alike. The spine below them is that tall for its
# horizontal wires, since global routing of a 34.56 um spine overflowed with
# 98,000 cells. The block is 1025.136 x 147.690 um, 6.94:1.
set row_height 0.270
set die_width 1025.136
set b0_strip 5.670
set die_height 147.690
if {$revision eq "b0"} {
  set die_height [expr {$die_height - $b0_strip}]
}
set core_margin 0.540
# Block of about 7:1, in the specification's outline
set aspect_min 6.7
set partition_master spb_slice
set partition_pattern {^u_slice(\d+)$}
set partition_count 8
set partition_x 4.320
set partition_y 43.200
set partition_pitch 127.680
set macro_halo_x 1.080
set macro_halo_y 0.540
set row_min_width 3.000

# Pins
set vertical_pin_layer M5
set horizontal_pin_layer M4
set pin_margin 2.000
# Each lane's pins are packed under the middle of its partition, so that the
# lane's output multiplexer sits within a few microns of every pin.
set lane_pin_span 36.000
# A lane's region sits on the south edge over its pins, large enough for its
# 448 flops and output multiplexer at about 45% density.
set lane_region_width 36.000
set lane_region_height 14.040
set clock_port clk_core
set north_pattern {port_*}
set lane_patterns {up_tdata* up_tkeep*}
set centre_patterns {rst_core_n up_tvalid up_tlast up_tuser* up_tready}
set west_patterns {cfg_in_* mgmt_clk rst_mgmt_n cfg_out_*}
set east_patterns {scan_en test_mode scan_in* scan_out*}

# Power grid
# Bumps of each rail are 50 um apart in x and y, over M9 straps on the same pitch.
set tap_distance 25
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 5.400
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set m7_strap_width 0.544
set m7_strap_pitch 10.800
set m8_strap_width 1.600
set m8_strap_pitch 25.000
set m9_strap_width 1.600
set m9_strap_pitch 50.000
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114
set power_pin_layer M9
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Scan
# The partitions' chains pass through on scan_in and scan_out 0 to 31.
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {clk_core {32 33 34 35 36 37 38 39} mgmt_clk {40}}
set scan_band 5.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M7
set clock_layers M4-M7
# At 0.65 the netlist of the user lane's registered heads left global routing
# over capacity on the south rows under the lanes' pins (15% of the die, up to
# 161% near x = 347 um, run 99). At 0.60 it routes (run 104).
set place_density 0.60
# Runs 41 and 42 asked up to 132% of the tracks at x = 350 to 500 um in global routing
set place_routability 1
set macro_orientations {R0}
set lane_register_tolerance 0.10
set max_wire_length 100
set setup_goal_ps -50

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# clk_core runs east and west along the spine, so the tree is estimated on
# M6. The partitions' clock pins count as sinks with the insertion delay of
# their timing views, so the top's flops are balanced against the
# partitions' own trees. The skew bound keeps port registers within the
# specification's 30 ps of the mean.
set clock_wire_layer M6
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 25
set clock_max_slew 45

# Timing repair
# Flat timing reads hold inside a partition a few ps worse than the views
# do, and the first routed sign-off read a feedthrough's hold 8 ps below
# the flow's figure, so the top keeps 20 ps of hold margin.
set repair_corners {SS FF}
set setup_margin 20
set hold_margin 20

# Hold ECO
# The north ports reach their partition's pins with no top-level cell, so
# routing repair leaves them alone. The routed top read -5.1 ps of hold at
# FF on two of them, and the ECO gives each input within 10 ps of hold a
# chain of two buffers.
set eco_hold_margin 10
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_hold_stages 2

# Routing
set route_adjustment 0.15
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set tap_master TAPCELL_ASAP7_75t_R

# Extraction for the routed reports
set extraction_rules rcx_patterns.rules
