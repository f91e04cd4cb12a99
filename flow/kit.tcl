# ----------------------------------------------------------------------------
# kit.tcl: ASAP7 libraries, views and wire values
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set lef_dir  $platform/lef

# Partitions that the top places as hard blocks, with their own views
set blocks {}
if {[info exists ::env(FLOW_BLOCKS)]} {
  set blocks [string trim $::env(FLOW_BLOCKS)]
}

proc kit_read_lefs {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::lef_dir/fakeregfile_128x64.lef
  read_lef $::lef_dir/fakeram_256x64.lef
  foreach block $::blocks {
    read_lef $::env(FLOW_RESULTS)/../$block/$block.lef
  }
}

proc kit_read_libs {} {
  foreach vt {RVT LVT SLVT} {
    read_liberty $::lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $::lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $::lib_dir/fakeregfile_128x64.lib
  read_liberty $::lib_dir/fakeram_256x64.lib
  foreach block $::blocks {
    read_liberty $::env(FLOW_RESULTS)/../$block/$block.lib
  }
}

proc kit_wire_values {} {
  source $::platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis, so the extraction rules' values are set here.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Repairs add no thin cells, no DFFHQx4, which has no scan twin, and no scan
# flops or clock gates, which only synthesis and the scan swap put in
proc kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
}

proc kit_timing_setup {} {
  kit_wire_values
  kit_dont_use
}

set_thread_count $::env(FLOW_THREADS)
