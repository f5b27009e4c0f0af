# Partition settings

set revision $::env(REV)

# Libraries
set vt_flavours {R L SL}
set macro_masters {fakeram_256x64 fakeram7_256x32}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*}

# Floorplan
# The outline gives 50% utilization of the core outside the macros, as
# routed: the routed cells and taps of the earlier outline (3,168 um2, 54.3%
# of 5,835 um2) over 6,344 um2 (core 121.608 x 101.250 um less 5,969 um2 of
# macros). It is wide and low, so that eight partitions in a row over the
# spine make a block of about 7:1. The width is a whole number of 1.728 um
# steps (placement sites and M4 to M7 tracks), the height of rows. The b0
# strip is 21 rows (5.67 um), which takes the same cells to 56%, and it
# comes out of the north band alone.
set row_height 0.270
set die_width 122.688
set b0_strip 5.670
set die_height 102.330
if {$revision eq "b0"} {
  set die_height [expr {$die_height - $b0_strip}]
}
set core_margin 0.540
set utilization_target [dict get {a0 50 b0 56} $revision]
set utilization_tolerance 3

# Macros
# Data macros stand in two rows of four from the south band up. Each column
# pair is mirrored so that both pin edges face the channel between them.
set data_master fakeram_256x64
set link_master fakeram7_256x32
set south_band 3.240
set west_band 5.400
set data_channel 8.640
set pair_gap 0.000
# Leave a gap between the two macro rows: the lowest pin of a north macro sits
# 48 nm above its edge, and wide M4 beside the obstruction of the macro below
# needs 72 nm.
set macro_row_gap 0.096
set link_channel 6.480
set macro_halo_x 1.080
set macro_halo_y 0.540
set row_min_width 3.000

# Pins
set pin_layer M5
set pin_margin 2.000
set clock_port clk_core
set north_pattern {port_*}
set south_groups {
  {xp_out* xp_in* xf_sync}
  {wr_* rd_valid rd_addr*}
  {rd_data* lk_valid lk_we lk_row* lk_wdata* lk_rdata*}
  {cd_* hd_* adm_* xoff_req* cb_*}
  {rst_core_n slice_id* scan_en test_mode scan_in* scan_out*}
}

# Power grid
set tap_distance 25
set rail_width 0.018
set m5_strap_width 0.120
set m5_strap_spacing 0.072
set m5_strap_pitch 2.700
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.400
set power_pin_layer M6

# Scan
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domains {clk_core {0 1 2 3}}
set scan_band 5.0
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.65
set macro_orientations {R0 MY}
set max_wire_length 0
set setup_goal_ps -50

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# The tree is estimated on M5, which has a third of the platform's average
# clock wire resistance. The skew bound keeps port registers within the
# specification's 30 ps of the mean, and the slew aim leaves room under
# 60 ps at the typical corner.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_max_skew 25
set clock_max_slew 45

# Timing repair
# The macros need 50 ps of hold at every corner, and sign-off derates the
# clock and the data by 5% each way, so hold is repaired with a margin.
# Sign-off reads up to 6 ps less setup than the routed extraction here on
# the spine input pins, where hold buffers and setup share 250 ps, so setup
# keeps 20 ps.
set repair_corners {SS FF}
set setup_margin 20
set hold_margin 15
# The routed top read -5.1 ps of hold at FF from a MAC port into its
# partition, so the partition's repair gives the MAC inputs more. In the
# wide outline the MAC inputs' hold at FF rose by about 20 ps in the timing
# view, and the top then buffered 187 of them across the partitions on M7
# (run 38), so the margin is 40 ps.
# In b0 the north strip is gone, and the top has no row between a MAC port
# and its partition pin, so its ECO's hold buffers there ran the nets about
# 220 um down the partition and back: on eight inputs of partition 2 of
# run 116 they cost 200 ps of setup at SS in sign-off (run 119). b0's
# partitions give those inputs 20 ps more.
set port_hold_margin [dict get {a0 40 b0 60} $revision]

# Routing
set route_adjustment 0.15
# The top's east-west wires cross the partitions on M6 in two bands (um from
# the south edge, on M6 tracks), where the partition keeps its own signal and
# clock wires off M6. Below the partitions the spine holds about 1,700 tracks
# across any line north to south, against 2,050 nets that cross its busiest
# line (run 65). The bands give the top about 700 more, and leave the
# partition 47 of its 102 um of M6, where it used 15% to 25% of the tracks.
set top_m6_bands {{15.104 40.512} {56.704 86.400}}
set fill_cells {}
foreach vt $vt_flavours {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set tap_master TAPCELL_ASAP7_75t_R

# Extraction for the routed reports and timing views
set extraction_rules rcx_patterns.rules
