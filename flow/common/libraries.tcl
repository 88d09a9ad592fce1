# Technology, cells and macros at the slow (SS, 100C) and fast (FF, 25C) corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vts $::env(ASAP7_USE_VT)
set macros {fakeram_256x64 fakeram_256x128}

define_corners slow fast

foreach {corner kind} {slow SS fast FF} {
  foreach vt $vts {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
  }

  # The macros have a typical view only, used at both corners
  foreach macro $macros {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform_dir/lef/$macro.lef
}

source $platform_dir/liberty_suppressions.tcl

set first_vt [string map {VT ""} [lindex $vts 0]]
set tap_master TAPCELL_ASAP7_75t_$first_vt
