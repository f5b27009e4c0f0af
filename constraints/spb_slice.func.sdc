# spb_slice functional mode

# clk_core
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the scan enable low so that every flop takes its functional data.
set_case_analysis 0 [get_ports scan_en]
# Hold test_mode low so that the reset path is the functional one.
set_case_analysis 0 [get_ports test_mode]

# drive and load at every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# MAC ports, north edge
# The block's own budget is 400 ps outside its pins. The partition sits
# against the north edge, and the top wires each block pin straight to the
# partition pin, so 50 ps more covers that short wire. 550 ps stay inside.
set mac_inputs [get_ports {port_tvalid* port_tlast* port_tdata* port_tuser*}]
set mac_outputs [get_ports {port_tready* port_xoff*}]
set_input_delay {*}$core -max 450 $mac_inputs
set_input_delay {*}$core -min 0 $mac_inputs
set_output_delay {*}$core -max 450 $mac_outputs
set_output_delay {*}$core -min 0 $mac_outputs

# spine interface, registered beside the pin
# A register at the pin needs about 150 ps for clock to output, the port
# buffer and setup. 250 ps stay inside, and the spine gets 750 ps for its
# own register and up to half the block width of buffered wire (lanes,
# head requests and descriptors to the centre, commands back).
set spine_inputs [get_ports {slice_id* xf_sync xp_in* adm_valid* adm_accept* wr_valid wr_addr* wr_src* rd_valid rd_addr* cb_valid cb_addr* cb_data* xoff_req*}]
set spine_outputs [get_ports {xp_out* hd_valid* hd_bad* hd_class* hd_cells* cd_valid cd_port cd_class* cd_first cd_last cd_len* cd_err cd_unused* rd_data* lk_rdata*}]
set_input_delay {*}$core -max 750 $spine_inputs
set_input_delay {*}$core -min 0 $spine_inputs
set_output_delay {*}$core -max 750 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# reset from the spine
# The reset also forces the MAC-side outputs low before its pin register, so
# it gets the MAC ports' budget. The spine's reset register for each partition
# stands right under it.
set_input_delay {*}$core -max 450 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# link command, straight into the link macro
# The command drives the macro and its clock gate without a register, so
# the partition keeps 450 ps for the hold buffers of the macro inputs, the
# gate and the macro setup with its derate. The spine register sits under
# the partition and gets 550 ps.
set link_inputs [get_ports {lk_valid lk_we lk_row* lk_wdata*}]
set_input_delay {*}$core -max 550 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs

# scan ports
set_input_delay {*}$core -max 750 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 750 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Scan data moves only while scan_en is 1, which the shift mode times at
# 100 MHz, so setup into the first flop of a chain is not checked here.
set_false_path -setup -from [get_ports scan_in*]
# The last flop of a chain is read at the scan_out pin only in shift, so its
# setup to the port is not checked here either. Hold stays checked.
set_false_path -setup -to [get_ports scan_out*]
