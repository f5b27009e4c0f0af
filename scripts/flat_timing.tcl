# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set block $::env(BLOCK)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set missing {}

puts "flat timing: $top with every $block, mode $mode, corner $corner"

# Check the inputs before reading any
foreach name {TOP_NETLIST BLOCK_NETLIST TOP_SPEF BLOCK_SPEF SDC} {
  set path $::env($name)
  if {$path eq "" || ![file exists $path]} {
    lappend missing "$name ($path)"
  }
}
if {[llength $missing] > 0} {
  puts "flat timing: missing [join $missing {, }]"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Read the cells of the corner and the macros
# The macros have a typical view only, which serves both corners.
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {R L SL} {
  dict for {group release} $lib_releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$master.lib
}

# Link the top with the partition's own netlist
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $top
set instances [lsort [lmap cell [get_cells -filter "ref_name == $block" *] {get_full_name $cell}]]
puts "flat timing: [llength $instances] instances of $block: $instances"
if {[llength $instances] == 0} {
  puts "flat timing: no $block in $top"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Read each level's parasitics, the partition's once per instance
# Instance paths are joined with '/', so a file with another divider would
# annotate nothing inside the partitions.
foreach file [list $::env(TOP_SPEF) $::env(BLOCK_SPEF)] {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  if {$divider ne "/"} {
    puts "flat timing: $file divides names with '$divider'"
    puts "FLAT TIMING FAIL"
    exit 1
  }
}
read_spef $::env(TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(BLOCK_SPEF)
}

# Constrain the mode with the clock tree in place
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Count drivers left without parasitics
# Ports and the partitions' boundary nets may stand unannotated or in part,
# but a cell inside a level never does, unless its output drives nothing
# (unused full-adder outputs and partition outputs): such a net has no wire
# to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set cell_drivers {}
set unloaded_drivers 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    puts "flat timing: $count drivers [expr {$partial eq "" ? "without" : "with partial"}] parasitics"
  } elseif {$section eq "none" && [string match "*/*" [string trim $line]]} {
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      puts "flat timing: unparsed annotation line: $line"
      puts "FLAT TIMING FAIL"
      exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
      incr unloaded_drivers
    } else {
      lappend cell_drivers [string trim $line]
    }
  }
}
puts "flat timing: $unloaded_drivers cell outputs that drive nothing, without parasitics"
if {$section eq ""} {
  puts "flat timing: no annotation report"
  puts "FLAT TIMING FAIL"
  exit 1
}

# Report the worst paths of each side
set failed 0
if {[llength $cell_drivers] > 0} {
  puts "flat timing: [llength $cell_drivers] cell outputs without parasitics, such as [lrange $cell_drivers 0 4]"
  set failed 1
}
foreach side {max min} {
  set label [expr {$side eq "max" ? "setup" : "hold"}]
  set slack [worst_slack -$side]
  if {![string is double -strict $slack]} {
    puts "flat timing: no $label slack ($slack)"
    set failed 1
    continue
  }
  report_checks -path_delay $side -group_path_count 3 -format end
  report_checks -path_delay $side -digits 1
  puts [format "flat timing: %s WNS %.1f ps, mode %s, corner %s" $label $slack $mode $corner]
  if {$slack < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
