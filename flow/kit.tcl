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

# The history macro is read from a copy whose M4 obstruction also covers
# the strip between its pins and its own supply shapes, as that of the bank
# macro does. In the kit's view the strip is open, and the router ran wires
# and vias into it that break the end-of-line rules against those shapes.
proc kit_read_lefs {} {
  read_lef $::lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $::lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(FLOW_RESULTS)/../macros/fakeregfile_128x64.lef
  read_lef $::lef_dir/fakeram_256x64.lef
  foreach block $::blocks {
    read_lef [kit_block_view $block lef]
  }
}

# Partition views: the routed ones once every corner's timing view is
# written, else those of placement, which have one corner only
set block_views ""
if {[info exists ::env(FLOW_BLOCK_VIEWS)]} {
  set block_views [string trim $::env(FLOW_BLOCK_VIEWS)]
}

proc kit_routed_views {block} {
  set folder $::env(FLOW_RESULTS)/../$block
  foreach view [list $block.lef ${block}_SS.lib ${block}_TT.lib ${block}_FF.lib] {
    if {![file exists $folder/$view]} {
      return 0
    }
  }
  return 1
}

proc kit_block_view {block kind {corner SS}} {
  set folder $::env(FLOW_RESULTS)/../$block
  set routed [expr {$::block_views eq "routed" ||
                    ($::block_views eq "" && [kit_routed_views $block])}]
  if {!$routed} {
    return $folder/$block.place.$kind
  }
  if {$kind eq "lef"} {
    return $folder/$block.lef
  }
  return $folder/${block}_$corner.lib
}

# Liberty of one corner (SS, TT or FF); the macros have a typical view only
proc kit_libs_of {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $::lib_dir/fakeregfile_128x64.lib $::lib_dir/fakeram_256x64.lib
  foreach block $::blocks {
    lappend files [kit_block_view $block lib $corner]
  }
  return $files
}

# One corner is read plainly, several each under its own name
proc kit_read_libs {{corners SS}} {
  if {[llength $corners] == 1} {
    foreach file [kit_libs_of $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [kit_libs_of $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc kit_wire_values {} {
  source $::platform/setRC.tcl

  # The platform gives M8 and M9 no resistance, which stops the grid
  # analysis, so the extraction rules' values are set here.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # Clock trees are routed on M4 to M6, far below the platform's 51 ohm/um
  # for clock wires, so the tree and its repairs are priced as M5.
  set_wire_rc -clock -layer M5
}

# Repairs add no thin cells, no DFFHQx4, which has no scan twin, and no scan
# flops or clock gates, which only synthesis and the scan swap put in
proc kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN*}
}

# A step's settings of the tool's own, from the tool folder
proc kit_hook {step} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$step.tcl]} {
    uplevel #0 [list source $::env(FLOW_HOOKS)/$step.tcl]
  }
}

# Hold repair may take the kit's delay cells, which no other repair uses
proc kit_hold_cells {allowed} {
  if {$allowed} {
    unset_dont_use {HB*xp67_ASAP7*}
  } else {
    set_dont_use {HB*xp67_ASAP7*}
  }
}

# The timer gives a net under case analysis the slew of a constant, while
# sign-off reads scan_en's tree as switching: 35 of the transposer's SE
# pins read 3 ps over the slew limit there with a tree that the repair took
# for met. Slews are judged with scan_en free, and the functional mode's
# case analysis is set again after.
proc kit_free_scan_enable {body} {
  set scan_enable [get_ports -quiet scan_en]
  if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
  }
  set result [uplevel 1 $body]
  if {[llength $scan_enable]} {
    set_case_analysis 0 $scan_enable
  }
  return $result
}

# Repair settings of the tool's own, from the tool folder, for the repairs
# from the clock tree on. They keep SLVT to the paths whose setup needs it.
proc kit_power_price {} {
  kit_hook repair
}

# Options of the setup repairs after the tree, which the hook may give: a
# level that sets repair_few_cells 1 has them change the cells of failing
# paths alone
proc kit_setup_options {} {
  if {[info exists ::setup_repair_options]} {
    return $::setup_repair_options
  }
  return {}
}

proc kit_timing_setup {} {
  kit_wire_values
  kit_dont_use
}

set_thread_count $::env(FLOW_THREADS)

# ============================================================================
# Threshold shares by step
# ============================================================================

# Each step that can size, add or swap cells is followed in the log by one
# line "vt: LEVEL after STEP: SLVT n of N (p%), LVT n, RVT n", logic cells
# only, as the stage summaries count them (no taps, fillers or decaps), so
# that a change of the SLVT share can be put on its step. A count that
# fails leaves the step as it was.
proc kit_vt_counts {} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || [string match FILLER* $master] ||
        [string match DECAP* $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      dict incr counts $vt
    }
  }
  return $counts
}

proc kit_vt_note {step} {
  if {[ord::get_db_block] eq "NULL"} {
    return
  }
  set counts [kit_vt_counts]
  set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
  if {$cells == 0} {
    return
  }
  puts [format "vt: %s after %s: SLVT %d of %d (%.2f%%), LVT %d, RVT %d" \
    [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "-"}] $step \
    [dict get $counts SL] $cells \
    [expr {100.0 * [dict get $counts SL] / $cells}] [dict get $counts L] [dict get $counts R]]
}

proc kit_vt_trace {command_string code result op} {
  catch {kit_vt_note [lrange $command_string 0 1]}
}

foreach step {global_placement detailed_placement repair_design repair_timing
              clock_tree_synthesis global_route detailed_route read_db} {
  if {[llength [info commands $step]]} {
    trace add execution $step leave kit_vt_trace
  }
}
