# Top closure settings for the routing stage and the ECO, beside the top's
# own settings

# In scan shift the tester's reset meets the management reset synchronizer
# with no hold relief, and run 21 missed removal there by 29.6 ps at SS and
# 19.7 ps at FF. Three buffers give about 40 ps at FF (13 to 15 ps each at
# light load), against a shift period of 10 ns; the functional reset is
# asynchronous and has 3.2 ns to reach every register.
set reset_delay_instances {^u_mgmt_reset_sync\.(meta|sync)\$}
set reset_delay_pin RESETN
set reset_delay_pin_count 2
set reset_delay_cell BUFx2_ASAP7_75t_R
set reset_delay_stages 3
set reset_delay_name eco_reset

# In scan shift test_mode passes rst_core_n straight to the partitions'
# reset registers, and the core reset synchronizer meets it with no hold
# relief. Run 109 missed removal at that synchronizer by 90.4 ps at SS and
# 59.8 ps at FF, and hold at slice_rst_n[3] by 4.8 ps at FF. Six buffers
# between the pin and its port buffer give about 85 ps at FF; the
# functional reset keeps 1 ns from the pin to every register.
set core_reset_port rst_core_n
set core_reset_stages 6
set core_reset_name eco_core_reset

# Slew and load repair. Run 21 left 226 pins over the slew limit at SS,
# most on the scan enable's tree, which case analysis hid from repair.
# - The routing stage repairs the nets near or over a limit on the global
#   routes, holding every other net, before it repairs timing. Run 24a
#   (nets over the limit, 20% slew margin) routed clean at +10.8 ps of setup
#   at SS, and sign-off's electrical check found 54 pins over the slew limit
#   at SS on it, against 226 on run 23's layout; run 24b (nets within 30% of
#   the limit, 30% margin) left fewer in the flow but missed setup by
#   31.9 ps. Run 24a's setting is the layout's from run 25 on.
# - The ECO can repair the nets still over a limit on the routed layout, but
#   in run 23 its 380 buffers and 148 resized cells left 41 router
#   violations under the partitions' south edges (x = 320 to 352 um and 440
#   um), and routing those nets again from new wires left 48. On run 25's
#   layout (run 32) it repaired 126 nets with 358 new or resized cells, and
#   the router swung between 6 and 85 violations for 61 iterations, all but
#   three at x = 350 to 360 um, y = 35 to 45 um, under partition 3's south
#   pins; the run was stopped.
# - Run 34 keeps the ECO's new and resized cells 10 um clear of the
#   partitions' south edges, where the rows hold the cells on the
#   partitions' pins and the router needs their pin access. The same 126
#   nets then routed clean in the first ECO round, and the second round
#   repaired the 5 nets left, at +12.4 ps of setup at SS. The ECO repair is
#   on from run 34.
set route_repair_limits 1
set limit_select_margin 0
set limit_slew_margin 20
set limit_cap_margin 10
set eco_repair_limits 1
# clear band under each partition's south edge for the ECO's cells (um)
set eco_pin_zone_um 10

# Nets that the router leaves with a violation are routed again from new
# wires, a few times at most.
set eco_route_passes 3
