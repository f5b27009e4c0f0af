# Top ECO settings, beside the top's own settings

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

# Slew and load repair on the routed layout. The routing stage leaves
# repair_design out, and run 21 left 226 pins over the slew limit at SS,
# most on the scan enable's tree. The ECO can repair only the nets over a
# limit, with a margin for the wires it adds, but in run 23 its 380 buffers
# and 148 resized cells left 41 router violations under the partitions'
# south edges (x = 320 to 352 um and 440 um), and routing those nets again
# from new wires left 48. The repair stays off until it routes clean.
set eco_repair_limits 0
set eco_slew_margin 20
set eco_cap_margin 10

# Nets that the router leaves with a violation are routed again from new
# wires, a few times at most.
set eco_route_passes 3
