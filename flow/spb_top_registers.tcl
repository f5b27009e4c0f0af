# Lane registers

set block [ord::get_db_block]

# Follow a net through buffers and inverters to a partition pin, either way
proc partition_pin_through {net direction} {
  global partition_master
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getName] eq $partition_master} {
        if {($direction eq "up" && [$iterm isOutputSignal]) ||
            ($direction eq "down" && [$iterm isInputSignal])} {
          return $iterm
        }
        continue
      }
      if {[$master isSequential]} {
        continue
      }
      set inputs {}
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend inputs $other
        } elseif {[$other isOutputSignal]} {
          lappend outputs $other
        }
      }
      if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        continue
      }
      if {$direction eq "up" && [$iterm isOutputSignal]} {
        set next [[lindex $inputs 0] getNet]
      } elseif {$direction eq "down" && [$iterm isInputSignal]} {
        set next [[lindex $outputs 0] getNet]
      }
    }
    set net $next
  }
  return "NULL"
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Find each register between one partition's lane output and another's lane input,
# and move it to the middle of its wire when the placer left it far off
set lanes 0
set moved 0
set worst 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} {
    continue
  }
  set data [$inst findITerm D]
  set output [$inst findITerm QN]
  if {$data eq "NULL" || $output eq "NULL"} {
    continue
  }
  set source [partition_pin_through [$data getNet] up]
  set sink [partition_pin_through [$output getNet] down]
  if {$source eq "NULL" || $sink eq "NULL"} {
    continue
  }
  incr lanes
  set source_x [pin_x $source]
  set sink_x [pin_x $sink]
  set middle [expr {($source_x + $sink_x) / 2}]
  set span [expr {abs($sink_x - $source_x)}]
  lassign [$inst getLocation] x y
  set offset [expr {abs($x - $middle)}]
  if {$offset > $worst} {
    set worst $offset
  }
  if {$offset > $lane_register_tolerance * $span} {
    $inst setLocation [expr {round($middle)}] $y
    incr moved
  }
}
puts [format "lanes: %d registers, %d moved to the middle of their wire, farthest was %.1f um off" \
  $lanes $moved [expr {$worst / 1000.0}]]
