# spb_top functional mode

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mgmt_clk
create_clock -name mgmt_clk -period 3200 [get_ports mgmt_clk]
set_clock_uncertainty -setup 96 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Hold the scan enable low so that every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that both resets pass their synchronizers.
set_case_analysis 0 [get_ports test_mode]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set mgmt [at_mean_arrival mgmt_clk]

# MAC ports, north edge
set mac_inputs [get_ports {port_tvalid* port_tlast* port_tdata* port_tuser*}]
set mac_outputs [get_ports {port_tready* port_xoff*}]
set_input_delay {*}$core -max 400 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 400 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# uplink, south edge
set_input_delay {*}$core -max 500 [get_ports up_tready]
set_input_delay {*}$core -min 0 [get_ports up_tready]
set uplink_outputs [get_ports {up_tdata* up_tkeep* up_tvalid up_tlast up_tuser*}]
set_output_delay {*}$core -max 550 $uplink_outputs
set_output_delay {*}$core -min 0 $uplink_outputs

# configuration, west edge
set config_inputs [get_ports {cfg_in_tvalid cfg_in_tdata* cfg_in_tlast cfg_out_tready}]
set config_outputs [get_ports {cfg_in_tready cfg_out_tvalid cfg_out_tdata* cfg_out_tlast}]
set_input_delay {*}$mgmt -max 1600 $config_inputs
set_input_delay {*}$mgmt -min 0 $config_inputs
set_output_delay {*}$mgmt -max 1600 $config_outputs
set_output_delay {*}$mgmt -min 0 $config_outputs

# resets
# Both resets are asserted asynchronously and released through a two-flop
# synchronizer, so they carry no input delay. Outside test mode each pin
# reaches only the reset pins of its own synchronizer, and is bounded by one
# period of that synchronizer's clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_core_n] -to [all_registers]
set_max_delay 3200 -ignore_clock_latency -from [get_ports rst_mgmt_n] -to [all_registers]
# The release may land anywhere in the cycle and the second synchronizer flop
# absorbs a late removal, so no hold check applies at the pin.
set_false_path -hold -from [get_ports {rst_core_n rst_mgmt_n}]

# scan ports, east edge
# Chains 0 to 39 run on clk_core, chain 40 on mgmt_clk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 400 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 400 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$mgmt -max 1600 [get_ports {scan_in[40]}]
set_input_delay {*}$mgmt -min 0 [get_ports {scan_in[40]}]
set_output_delay {*}$mgmt -max 1600 [get_ports {scan_out[40]}]
set_output_delay {*}$mgmt -min 0 [get_ports {scan_out[40]}]

# Scan data moves only while scan_en is 1, which the shift mode times at
# 100 MHz, so setup from the east-edge scan pins into the chains is not
# checked here. The pins of the far partitions lie about 1 mm away.
set_false_path -setup -from [get_ports scan_in*]
# The chain ends are read at the scan_out pins only in shift, so their setup
# to the east edge is not checked here either. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]

# configuration crossing
# The request word is held while its toggle passes a two-flop synchronizer on
# clk_core, so it only has to settle within one clk_core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk_core]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk_core]
# The response word and the reset handshake return the same way. One clk_core
# period is tighter than the synchronizer on mgmt_clk needs and keeps the
# held word beside its synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mgmt_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mgmt_clk]
