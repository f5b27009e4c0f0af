# Ports wired straight to a partition

# Hold every net that joins a port to partition pins alone, so that no repair
# puts a cell on it. A buffer on one runs its net down M7 across the
# partition to the spine and back beside another such net, and in runs 38
# and 40 the hold buffers on three of them left over 600 shorts on M7. Each
# stage sets the flag again before its repairs.
set direct_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
    continue
  }
  set direct 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set direct 0
    }
  }
  if {$direct} {
    $net setDoNotTouch 1
    lappend direct_nets $net
  }
}
puts "ports: [llength $direct_nets] wired straight to a partition, held from repair"
