# spb_top scan shift mode

# clk_core carries the 100 MHz scan clock
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# mgmt_clk carries the 100 MHz scan clock
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 300 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [get_clocks mgmt_clk]

# Hold the scan enable high so that every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Hold test_mode high so that both resets follow their pins.
set_case_analysis 1 [get_ports test_mode]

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

# every port
# The tester gives 2.0 ns outside every pin. The configuration pins, reset
# and chain 40 belong to mgmt_clk, all others to clk_core.
set mgmt_inputs [get_ports {rst_mgmt_n cfg_in_tvalid cfg_in_tdata* cfg_in_tlast cfg_out_tready scan_in[40]}]
set mgmt_outputs [get_ports {cfg_in_tready cfg_out_tvalid cfg_out_tdata* cfg_out_tlast scan_out[40]}]
set core_inputs [get_ports {rst_core_n port_tvalid* port_tlast* port_tdata* port_tuser* up_tready scan_en test_mode}]
set core_outputs [get_ports {port_tready* port_xoff* up_tdata* up_tkeep* up_tvalid up_tlast up_tuser*}]
for {set chain 0} {$chain < 40} {incr chain} {
    lappend core_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$mgmt -max 2000 $mgmt_inputs
set_input_delay {*}$mgmt -min 0 $mgmt_inputs
set_output_delay {*}$mgmt -max 2000 $mgmt_outputs
set_output_delay {*}$mgmt -min 0 $mgmt_outputs

# configuration crossing
# The tester drives the two clock pins apart and no chain crosses between the
# domains, so the functional crossing stays asynchronous in shift. Its held
# words only have to settle within one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk_core]
# The clocks are not related in shift, so no hold relation exists between them.
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk_core]
# The response word and the reset handshake return the same way.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mgmt_clk]
# The clocks are not related in shift, so no hold relation exists between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mgmt_clk]
