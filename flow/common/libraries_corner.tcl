# Technology, cells and macros at one corner (corner: slow, typical or fast), for sessions that must not mix corners
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vts $::env(ASAP7_USE_VT)
set macros {fakeram_256x64 fakeram_256x128}
set kind [dict get {slow SS typical TT fast FF} $corner]

define_corners $corner

foreach vt $vts {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${kind}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kind}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${kind}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kind}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${kind}_nldm_220123.lib
}

# The macros have a typical view only, used at every corner
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Layout views in openroad only; sta reads a netlist
if { [info commands read_lef] ne "" } {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform_dir/lef/$macro.lef
  }
  source $platform_dir/liberty_suppressions.tcl
}
