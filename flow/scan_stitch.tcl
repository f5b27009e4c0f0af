# Scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]

# Trace a clock pin back through buffers and clock gates to its port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next $input
        break
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Tell whether a flop output feeds another flop's data pin directly
proc feeds_flop_data {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return 1
    }
  }
  return 0
}

# Remove the logic that drives a net, back to the last gate with other loads
proc remove_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      error "[$net getName] is driven by the register [$inst getName]"
    }
    $iterm disconnect

    # Keep a gate that still drives something else
    set still_used 0
    set inputs {}
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL"} {
        continue
      }
      if {[$other isOutputSignal]} {
        set still_used 1
      } elseif {[$other isInputSignal]} {
        lappend inputs [$other getNet]
      }
    }
    if {$still_used} {
      continue
    }
    odb::dbInst_destroy $inst

    # Follow the inputs that are now left without loads
    foreach input $inputs {
      if {[llength [$input getBTerms]] > 0} {
        continue
      }
      set loads 0
      foreach load [$input getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        remove_drivers $input
        odb::dbNet_destroy $input
      }
    }
  }
}

# Get a port's net, making one if the port is unused
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Collect the scan flops by clock and edge
set domains [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x} $master_name -> edge]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan flop [$inst getName] has no clock port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains "$source $edge" [list $x $y $inst]
}

# Split each domain into its chains by x, then snake through each chain in bands of y
set band [expr {round($scan_band * 1000)}]
dict for {key flops} $domains {
  lassign $key source edge
  if {![dict exists $scan_domains $source] || $edge ne "H"} {
    error "no chains planned for flops on $source, edge $edge ([llength $flops] flops)"
  }
  set chain_ports [dict get $scan_domains $source]
  set chain_count [llength $chain_ports]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set members {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set key_x [expr {$row % 2 == 0 ? $x : -$x}]
      lappend members [list $row $key_x $inst]
    }
    set members [lsort -integer -index 1 $members]
    set members [lsort -integer -index 0 $members]
    set order {}
    foreach member $members {
      lappend order [lindex $member 2]
    }

    # Keep a synchronizer's first stage off the chain end
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      set candidate [lindex $order $index]
      if {![feeds_flop_data [[$candidate findITerm QN] getNet]]} {
        break
      }
    }
    if {$index < 0} {
      error "every flop of chain $chain on $source feeds a flop directly"
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

    # Link scan in, each flop to the next, and the last flop to scan out
    set port_index [lindex $chain_ports $chain]
    set previous [port_net "$scan_in_port\[$port_index\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $previous
      }
    }

    # Drive scan out through a buffer, in place of the constant that held it low
    set out_net [port_net "$scan_out_port\[$port_index\]"]
    remove_drivers $out_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$port_index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port_index on $source, [llength $order] flops"
  }
}
