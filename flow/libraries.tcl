# Libraries

set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# Read the technology and cell LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}

# Read Liberty at the chosen corner
set lib_releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $vt_flavours {
  dict for {group release} $lib_releases {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty [string map [list CORNER $corner] $::env(BLOCK_LIB)]
}
