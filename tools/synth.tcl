# Synthesis of one level

# arguments: top, file list, constraints, output folder, black boxes
lassign $argv top file_list constraints out_dir
set black_boxes [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
puts "synthesis of $top from $file_list"

set_thread_count $::env(SYNTH_THREADS)

# standard cells at SS, RVT first for the units
set liberty {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}

# macros last, since their Liberty is in ns and pF
lappend liberty $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram7_256x32.lib
foreach file $liberty {
    read_liberty $file
}

# keep the list for the equivalence reference
set record [open $out_dir/$top.liberty w]
puts $record [join $liberty \n]
close $record

# wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach tag {R L SL} {
    read_lef -library $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeram_256x64.lef
read_lef -library $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# cells kept out of the netlist
# Scan flops come in at the floorplan, and DFFHQx4 and DFFLQx4 have no scan
# twin. The fractional drives follow the platform's own list.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# read the RTL
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $list_file
set options [list -top $top -ignore_assertions]
foreach box $black_boxes {
    lappend options -blackbox $box
}
read_rtl {*}$options {*}$sources

# keep registers for the RTL comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gating
# The uplink lanes' pointers, counts and valid flags keep their multiplexers
# rather than a clock gate. They change with each lane's pop, and a gate's
# enable would be due before the lane's clock.
set ungated {}
if {$top eq "spb_top"} {
    foreach lane {u_qm.u_lane_user u_qm.g_lane*.u_lane} {
        lappend ungated $lane.read_hot* $lane.stored* $lane.out_valid*
    }
}
if {[llength $ungated] > 0} {
    set_clock_gating -cells ICGx1_ASAP7_75t_R -except $ungated
} else {
    set_clock_gating -cells ICGx1_ASAP7_75t_R
}

# constraints
read_sdc -read_dir /opt/signoff $constraints

# Port budgets count from the registers' mean clock arrival, so the depth of
# the clock tree must not be taken off them. A propagated clock without a
# tree arrives at the registers as at the port.
set_propagated_clock [all_clocks]

# Aim 5% beyond the late derate of the layout, which leaves room for the
# wires and hold buffers that placement adds. The top aims 20% beyond it,
# because its admission crosses the spine on long wires that the estimate
# leaves out (run 76).
if {$top eq "spb_top"} {
    set_timing_derate -late -cell_delay 1.25
} else {
    set_timing_derate -late -cell_delay 1.10
}
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */fakeram*]

# build
synthesize -effort high -stages $out_dir/$top.hints
write_hints $out_dir/$top.hints

# netlist
write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

# reports
report_results > $out_dir/$top.results.txt
report_estimate -path_count 4 > $out_dir/$top.estimate.txt
report_checks -path_delay max -group_path_count 10 -format full > $out_dir/$top.paths.txt
report_cell_usage > $out_dir/$top.usage.txt

# count cells by kind
set count [dict create total 0 flops 0 latches 0 buffers 0 inverters 0 clock_gates 0 ties 0 macros 0 blocks 0 R 0 L 0 SL 0]
set area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master in $black_boxes} {
        dict incr count blocks
        continue
    }
    if {[string match fakeram* $master]} {
        dict incr count macros
        set area [expr {$area + [get_property $cell area]}]
        continue
    }
    dict incr count total
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} { dict incr count $vt }
    if {[string match DFF* $master] || [string match SDF* $master]} {
        dict incr count flops
    } elseif {[string match DHL* $master] || [string match DLL* $master]} {
        dict incr count latches
    } elseif {[string match ICG* $master]} {
        dict incr count clock_gates
    } elseif {[string match TIE* $master]} {
        dict incr count ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr count buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr count inverters
    }
}
set total [dict get $count total]
set logic [expr {$total - [dict get $count buffers] - [dict get $count ties]}]
set report [open $out_dir/$top.cells.txt w]
puts $report "design            $top"
puts $report "cells             $total"
puts $report "logic cells       $logic"
foreach kind {flops latches clock_gates buffers inverters ties macros blocks} {
    puts $report [format "%-17s %d" [string map {_ " "} $kind] [dict get $count $kind]]
}
foreach {vt name} {R RVT L LVT SL SLVT} {
    puts $report [format "%-17s %d (%.1f%%)" $name [dict get $count $vt] [expr {$total ? 100.0 * [dict get $count $vt] / $total : 0}]]
}
puts $report [format "area              %.1f um2 (macros included, partitions not)" $area]
puts $report [format "worst setup slack %.1f ps" [worst_slack -max]]
close $report
puts "cells $total, flops [dict get $count flops], SLVT [dict get $count SL], worst slack [format %.1f [worst_slack -max]] ps"
