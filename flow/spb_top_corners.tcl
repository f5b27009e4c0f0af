# Top stage start at two corners

set design $::env(DESIGN)
set flow_dir $::env(FLOW_DIR)
set out $::env(OUT)
source $flow_dir/settings/$design.tcl
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read the technology, cell and partition LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BLOCK_LEF)

# Read each corner's cells and the partition's view of that corner
define_corners {*}$repair_corners
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach corner $repair_corners {
  foreach vt $vt_flavours {
    dict for {group release} $lib_releases {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
    }
  }
  read_liberty -corner $corner [string map [list CORNER $corner] $::env(BLOCK_LIB)]
}

read_db $::env(IN_DB)
set sdc_file $::env(SDC)
read_sdc $sdc_file

# Set wire values, the power layers' resistance and cells kept out of repair
source $platform_dir/setRC.tcl
dict for {layer resistance} $power_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
set_dont_use $dont_use_cells
puts "stage $out: $design revision $revision at [join $repair_corners { and }]"
