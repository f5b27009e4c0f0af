# Uplink lane against the lane that takes up_tready straight

# read both lanes, the reference with the count bound assumed
read_verilog -formal -sv -DFORMAL spb_uplink_lane_direct.sv
read_verilog -sv spb_uplink_lane.sv
proc
memory -nomap
memory_map
opt_clean

# match the registers and wires of equal name, and prove them by induction
equiv_make spb_uplink_lane_direct spb_uplink_lane equiv
hierarchy -top equiv
async2sync
equiv_simple -seq 4
equiv_induct -seq 4 -set-assumes
equiv_status -assert
