# Clock skew and insertion delay of a routed level

set design $::env(DESIGN)
set corner $::env(CORNER)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

puts "clock report: $design at $corner from $::env(DB)"

# Check the inputs before reading any
foreach name {DB SDC} {
  if {![file exists $::env($name)]} {
    puts "clock report: missing $name ($::env($name))"
    puts "CLOCK REPORT FAIL"
    exit 1
  }
}

# Read the corner's cells, the macros and the partition's view
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt {R L SL} {
  dict for {group release} $lib_releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach master {fakeram_256x64 fakeram7_256x32} {
  read_liberty $lib_dir/$master.lib
}
if {[info exists ::env(BLOCK_LIB)] && $::env(BLOCK_LIB) ne ""} {
  read_liberty [string map [list CORNER $corner] $::env(BLOCK_LIB)]
}

# Read the routed database and extract its wires
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $::env(WORK)/${design}_$corner.spef
write_spef $spef
read_spef $spef

# Report the tree without the on-chip variation derates, as built
unset_timing_derate

# Report each clock's latency and skew at its registers
set failed 0
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set sinks [llength [all_registers -clock $clock -clock_pins]]
  if {$sinks == 0} {
    puts "clock report: $clock reaches no register"
    set failed 1
    continue
  }
  with_output_to_variable latency {report_clock_latency -clock $clock -digits 1}
  with_output_to_variable skew {report_clock_skew -setup -clock $clock -digits 1}
  puts $latency
  puts $skew

  # Take the smallest and largest insertion delay of either edge
  set insertion {}
  foreach {match early late} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$} $latency] {
    lappend insertion $early $late
  }
  set skew_value ""
  regexp -line {^\s*(-?[\d.]+)\s+setup skew} $skew -> skew_value
  if {[llength $insertion] == 0 || $skew_value eq ""} {
    puts "clock report: no figures for $clock"
    set failed 1
    continue
  }
  set lowest [tcl::mathfunc::min {*}$insertion]
  set highest [tcl::mathfunc::max {*}$insertion]
  puts [format "clock report: %s %s %s, %d registers, insertion %.1f to %.1f ps, spread %.1f ps, setup skew %.1f ps with uncertainty" \
    $design $clock $corner $sinks $lowest $highest [expr {$highest - $lowest}] $skew_value]
}

if {$failed} {
  puts "CLOCK REPORT FAIL"
  exit 1
}
puts "CLOCK REPORT PASS"
