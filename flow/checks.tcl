# Placement checks

set block [ord::get_db_block]
set failures {}

# Find constraints that matched nothing when read
foreach line [split $sdc_messages "\n"] {
  if {[string match "*not found*" $line]} {
    lappend failures "constraint matches nothing: $line"
  }
}

# Find endpoints without a timing check
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set unconstrained [string trim $unconstrained]
if {$unconstrained ne ""} {
  lappend failures "unconstrained endpoints:\n$unconstrained"
}

# Check each macro or partition: fixed, on the grid, inside the core, allowed turn, no overlap
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  foreach other $macros {
    lassign $other other_name x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find supply pins left off their nets, then check the grid itself
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
if {$floating > 10} {
  lappend failures "[expr {$floating - 10}] more supply pins are not connected"
}
foreach supply {VDD VSS} {
  if {[catch {check_power_grid -net $supply {*}$grid_check_options} message]} {
    lappend failures "supply $supply: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "CHECK FAILED: $failure"
  }
  error "[llength $failures] placement checks failed"
}
puts "checks: constraints, endpoints, [llength $macros] macros and supplies pass"
