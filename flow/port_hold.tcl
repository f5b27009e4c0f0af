# Hold margin on the MAC inputs

# The top wires each MAC port straight to its partition's pin, with no cell
# that its repair could delay, and sees the partition's flops a few ps after
# its own mean clock arrival. Repair here therefore aims the MAC inputs'
# earliest arrival port_hold_margin ps before their budget. The reports and
# the timing views keep the budget itself.
set_input_delay {*}[at_mean_arrival clk_core] -min [expr {-$port_hold_margin}] \
  [get_ports {port_tvalid* port_tlast* port_tdata* port_tuser*}]
