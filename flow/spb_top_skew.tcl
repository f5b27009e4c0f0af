# Useful skew on the routed layout, sourced by an ECO round
#
# A register on a failing setup path may take its clock later, by a chain of
# buffers of its own in front of its clock pin, or earlier, by moving
# its clock pin from its leaf net to the net that feeds the leaf buffer. Each
# register of the failing paths, worst path first, takes the choice that
# leaves the least of its worst path in and its worst path out highest, read
# with the choices already made for the registers at their other ends, and
# only if that gains eco_skew_min_gain. So no path falls below the slack that
# the register at either of its ends had before.
#
# Registers that a port reaches, or that reach a port, through logic keep
# their clocks.
#
# Hold: a later clock keeps eco_skew_hold_margin at the register's D pin at SS
# and FF, and an earlier one at the D pins that the register launches to. The
# scan inputs that meet these registers, through no logic, are then mended
# by buffers in front of them.
#
# Settings (flow/settings/spb_top_eco.tcl): eco_skew_buffer; eco_skew_max_stages;
# eco_skew_gain and eco_skew_loss,
# a stage's early and late delay at SS; eco_skew_hold_loss, its late delay at
# FF; eco_skew_lift_gain, eco_skew_lift_loss and eco_skew_lift_hold_loss, a leaf
# buffer's late and early delay at SS and early delay at FF; eco_skew_hold_margin;
# eco_skew_target; eco_skew_min_gain; eco_skew_max_ends; eco_skew_scan_buffer and
# eco_skew_scan_stages.

proc skew_inst_name {pin} {
  if {[catch {set iterm [sta::sta_to_db_pin $pin]}] || $iterm eq "NULL"} {
    return ""
  }
  return [[$iterm getInst] getName]
}

# Registers that the step may move: flops of the top, not macros, partitions
# or clock gates, with CLK, D and SI connected
proc skew_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach pin {CLK D SI} {
    if {[$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      return 0
    }
  }
  return 1
}

# The buffer that drives a register's leaf net, if it is a clock tree buffer
# (never a clock gate), and the net that feeds it
proc skew_leaf_parent {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        return ""
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return ""
}

# Shift of a path's slack for its capturing (in) and launching (out) register's choice:
# -1 earlier by a tree level, 0 as built, k later by k stages
proc skew_in_shift {choice} {
  global eco_skew_gain eco_skew_lift_loss
  return [expr {$choice < 0 ? -$eco_skew_lift_loss : $choice * $eco_skew_gain}]
}
proc skew_out_shift {choice} {
  global eco_skew_loss eco_skew_lift_gain
  return [expr {$choice < 0 ? $eco_skew_lift_gain : -$choice * $eco_skew_loss}]
}
proc skew_choice {name} {
  global skew_choices
  return [expr {[dict exists $skew_choices $name] ? [dict get $skew_choices $name] : 0}]
}
proc skew_corner_hold {pin corner} {
  set hold 1e9
  foreach path [find_timing_paths -path_delay min -corner $corner -to $pin -group_path_count 1 -endpoint_path_count 1] {
    set hold [get_property $path slack]
  }
  return $hold
}
proc skew_worst_hold {pin} {
  return [expr {min([skew_corner_hold $pin SS], [skew_corner_hold $pin FF])}]
}

set skew_block [ord::get_db_block]
set skew_choices [dict create]
set skew_reach [expr {$eco_skew_target + $eco_skew_max_stages * max($eco_skew_gain, $eco_skew_loss) \
                        + max($eco_skew_lift_gain, $eco_skew_lift_loss)}]

# Registers at either end of the failing paths, worst path first. Port
# registers keep their clocks, since their port budgets count from the mean
# arrival and sign-off holds their clocks to a window round it.
set skew_candidates {}
set skew_port_registers {}
set skew_inputs [all_inputs]
set skew_outputs [all_outputs]
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count $eco_skew_max_ends \
                -endpoint_path_count 1 -slack_max $eco_skew_target] {
  foreach end {endpoint startpoint} {
    set name [skew_inst_name [get_property $path $end]]
    if {$name eq "" || [lsearch -exact $skew_candidates $name] >= 0 || [lsearch -exact $skew_port_registers $name] >= 0
        || ![skew_register [$skew_block findInst $name]]} {
      continue
    }
    set inst [$skew_block findInst $name]
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set data_pin [sta::db_to_sta_pin [$inst findITerm D]]
    if {[llength [find_timing_paths -path_delay max -from $clock_pin -to $skew_outputs -group_path_count 1]] > 0
        || [llength [find_timing_paths -path_delay max -from $skew_inputs -to $data_pin -group_path_count 1]] > 0} {
      lappend skew_port_registers $name
      continue
    }
    lappend skew_candidates $name
  }
}
puts "eco skew: [llength $skew_candidates] registers at the ends of paths that miss setup by less than $eco_skew_target ps,\
  [llength $skew_port_registers] port registers left as they are"

set skew_counts [dict create]
foreach name $skew_candidates {
  set inst [$skew_block findInst $name]
  set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
  set data_pin [sta::db_to_sta_pin [$inst findITerm D]]
  # worst paths in and out, each with the choice of its other end
  set in_paths {}
  foreach path [find_timing_paths -path_delay max -corner SS -to $data_pin -group_path_count 40 -endpoint_path_count 40 \
                  -slack_max $skew_reach] {
    lappend in_paths [list [get_property $path slack] [skew_inst_name [get_property $path startpoint]]]
  }
  set out_paths {}
  foreach path [find_timing_paths -path_delay max -corner SS -from $clock_pin -group_path_count 40 -endpoint_path_count 40 \
                  -slack_max $skew_reach] {
    lappend out_paths [list [get_property $path slack] [skew_inst_name [get_property $path endpoint]]]
  }
  # the choices that hold allows
  set choices {0}
  set hold_ss [skew_corner_hold $data_pin SS]
  set hold_ff [skew_corner_hold $data_pin FF]
  for {set stages 1} {$stages <= $eco_skew_max_stages} {incr stages} {
    if {$hold_ss - $stages * $eco_skew_loss >= $eco_skew_hold_margin
        && $hold_ff - $stages * $eco_skew_hold_loss >= $eco_skew_hold_margin} {
      lappend choices $stages
    }
  }
  if {[skew_leaf_parent $inst] ne ""} {
    set hold_out 1e9
    foreach corner {SS FF} {
      set loss [expr {$corner eq "SS" ? $eco_skew_lift_loss : $eco_skew_lift_hold_loss}]
      foreach path [find_timing_paths -path_delay min -corner $corner -from $clock_pin -group_path_count 40 \
                      -endpoint_path_count 40 -slack_max [expr {$eco_skew_hold_margin + $loss}]] {
        set end_pin [get_property $path endpoint]
        if {[get_full_name $end_pin] ne "" && [string match */SI [get_full_name $end_pin]]} {
          continue
        }
        set hold_out [expr {min($hold_out, [get_property $path slack] - $loss)}]
      }
    }
    if {$hold_out >= $eco_skew_hold_margin} {
      lappend choices -1
    }
  }
  # the choice that leaves the worst path in or out highest
  set best 0
  set best_slack ""
  foreach choice $choices {
    set worst 1e9
    foreach item $in_paths {
      lassign $item slack from
      set worst [expr {min($worst, $slack + [skew_in_shift $choice] + [skew_out_shift [skew_choice $from]])}]
    }
    foreach item $out_paths {
      lassign $item slack to
      set worst [expr {min($worst, $slack + [skew_out_shift $choice] + [skew_in_shift [skew_choice $to]])}]
    }
    if {$choice == 0} {
      set before $worst
    }
    if {$best_slack eq "" || $worst > $best_slack + 0.001} {
      set best $choice
      set best_slack $worst
    }
  }
  if {$best != 0 && $best_slack - $before >= $eco_skew_min_gain} {
    dict set skew_choices $name $best
    dict incr skew_counts $best
  }
}
dict for {choice count} $skew_counts {
  puts "eco skew: $count registers [expr {$choice < 0 ? {clocked a tree level earlier} : "clocked $choice stages later"}]"
}

# Earlier clocks: each clock pin moves up to the net that feeds its leaf buffer
set skew_nets {}
set skew_lifted {}
dict for {name choice} $skew_choices {
  if {$choice >= 0} {
    continue
  }
  set inst [$skew_block findInst $name]
  set iterm [$inst findITerm CLK]
  set parent [skew_leaf_parent $inst]
  lappend skew_nets [[$iterm getNet] getName] [$parent getName]
  $iterm disconnect
  $iterm connect $parent
  lappend skew_lifted $name
}

# Later clocks: a chain of its own for each register, so that a stage
# drives one clock pin
set skew_buffers 0
dict for {name choice} $skew_choices {
  if {$choice <= 0} {
    continue
  }
  set iterm [[$skew_block findInst $name] findITerm CLK]
  lappend skew_nets [[$iterm getNet] getName]
  set load [sta::db_to_sta_pin $iterm]
  for {set stage 0} {$stage < $choice} {incr stage} {
    set buffer [insert_buffer -buffer_cell $eco_skew_buffer -load_pins $load -buffer_name eco_skew]
    set load [sta::db_to_sta_pin [$buffer findITerm A]]
    incr skew_buffers
  }
}
set skew_nets [lsort -unique $skew_nets]
puts "eco skew: $skew_buffers buffers in front of clock pins, [llength $skew_lifted] clock pins moved up"

# Mend hold at the scan inputs of the later registers and of the chain
# registers after the earlier ones, a buffer at a time
set skew_scan_pins {}
dict for {name choice} $skew_choices {
  if {$choice > 0} {
    lappend skew_scan_pins [[$skew_block findInst $name] findITerm SI]
  } else {
    set clock_pin [sta::db_to_sta_pin [[$skew_block findInst $name] findITerm CLK]]
    foreach path [find_timing_paths -path_delay min -corner FF -from $clock_pin -group_path_count 40 \
                    -endpoint_path_count 40 -slack_max [expr {$eco_skew_hold_margin + 20}]] {
      set end_pin [get_property $path endpoint]
      if {[string match */SI [get_full_name $end_pin]]} {
        lappend skew_scan_pins [sta::sta_to_db_pin $end_pin]
      }
    }
  }
}
set skew_scan_buffers 0
set skew_scan_left {}
foreach iterm [lsort -unique $skew_scan_pins] {
  for {set stage 0} {$stage <= $eco_skew_scan_stages} {incr stage} {
    set hold [skew_worst_hold [sta::db_to_sta_pin $iterm]]
    if {$hold >= $eco_skew_hold_margin} {
      break
    }
    if {$stage == $eco_skew_scan_stages} {
      lappend skew_scan_left [format "%s %.1f" [[$iterm getInst] getName] $hold]
      break
    }
    insert_buffer -buffer_cell $eco_skew_scan_buffer -load_pins [sta::db_to_sta_pin $iterm] -buffer_name eco_skew_scan
    incr skew_scan_buffers
  }
}
puts "eco skew: $skew_scan_buffers buffers in front of [llength [lsort -unique $skew_scan_pins]] scan inputs"
if {[llength $skew_scan_left] > 0} {
  puts "eco skew: scan inputs still under the hold margin: $skew_scan_left"
}
