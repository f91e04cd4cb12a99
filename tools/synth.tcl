# ----------------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of one sign-off level
# ----------------------------------------------------------------------------

# Words: level, output folder, then NAME=VALUE parameters of the level's top
set level [lindex $argv 0]
set out_dir [file normalize [lindex $argv 1]]
set root [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

# --- Libraries --------------------------------------------------------------

# RVT comes first and alone holds the sequential cells, so flops and clock
# gates are RVT while LVT and SLVT logic stays available to the mapper
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set stdcell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {SIMPLE INVBUF AO OA} {
    lappend stdcell_libs [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  if {$vt eq "RVT"} {
    lappend stdcell_libs $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  }
}
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_128x64.lib]
read_liberty {*}$stdcell_libs {*}$macro_libs

set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [glob $lef_dir/asap7sc7p5t_28_*_1x_220121a.lef] $lef_dir/fakeram_256x64.lef $lef_dir/fakeregfile_128x64.lef

# The layout setup of the kit bars the xp and x1p sizes. Scan flops are
# swapped in after synthesis, so synthesis maps to plain flops only, and the
# flops with a Q output have no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_ASAP7_75t_R DFFLQx4_ASAP7_75t_R}

# --- Sources ----------------------------------------------------------------

set unit_dirs [dict create \
  lzd_lane       {rtl/lane} \
  lzd_transposer {rtl/transposer} \
  lzd_tile       {rtl/top rtl/lane rtl/transposer}]
set sources {}
foreach dir [concat [dict get $unit_dirs $level] rtl/common] {
  set files [lsort [glob -nocomplain $root/$dir/*.sv]]
  set packages [lsearch -all -inline $files *_pkg.sv]
  set sources [concat $packages [lsearch -all -inline -not $files *_pkg.sv] $sources]
}

# The tile is synthesized for its own logic, and the partitions are built
# at their own level
if {$level eq "lzd_tile"} {
  read_rtl -blackbox lzd_lane -blackbox lzd_transposer
}
foreach parameter [lrange $argv 2 end] {
  read_rtl -parameter $parameter
}
read_rtl -top $level {*}$sources

# --- Settings ---------------------------------------------------------------

set_thread_count 4
set_design_rules -same_polarity

# Registers keep their names, constant and equal ones included, so that the
# sign-off comparison with the RTL can pair them
set_register_policy keep
set_keep_registers

# Sets under 8 bits keep their multiplexers, since each gate is another
# sink for the clock tree to balance
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# The transposer's output register loads as out_tready allows, within the
# cycle that the port leaves it. A gate's enable is checked at the gate's
# own clock pin, which leads the registers by the gate's delay, with the
# gate's setup of 64 ps at SS, and at 909 ps those checks took out_tready
# 9 ps past its budget (run 020). The register keeps its multiplexers.
if {$level eq "lzd_transposer"} {
  set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 -except {u_out.out_tdata*}
}

# --- Constraints ------------------------------------------------------------

read_sdc -read_dir /opt/signoff $root/constraints/$level.func.sdc

# Build for a late derate 5% above the sign-off one, as room for what
# placement and routing lose
set_timing_derate -late 1.10

# An instantiated gate whose enable is constant would otherwise be removed
set hand_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $hand_gates]} {
  set_dont_touch $hand_gates
}

# --- Synthesis --------------------------------------------------------------

synthesize -stages $out_dir/stages
write_hints $out_dir/hints

# --- Results ----------------------------------------------------------------

write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/timing.txt
report_checks -path_count 400 -format end > $out_dir/endpoints.txt
report_check_types -violators > $out_dir/electrical.txt
write_reference -findings $out_dir/ref.findings $out_dir/ref.v

# --- Summary ----------------------------------------------------------------

# Partitions under a black box have no area, and macros are counted apart
# from the standard cells whose threshold share is limited
set counts [dict create total 0 R 0 L 0 SL 0 macro 0 box 0 register 0]
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  dict incr counts total
  if {$cell_area eq ""} {
    dict incr counts box
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[get_property $cell is_macro]} {
    dict incr counts macro
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> stamp]} {
    dict incr counts $stamp
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    dict incr counts register
  }
}
set stdcells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {$stdcells ? 100.0 * [dict get $counts SL] / $stdcells : 0.0}]

# The estimate counts placed wires and the clock tree, while report_checks
# takes ideal clocks and wires by fan-out, so both slacks are kept
set estimate_file [open $out_dir/estimate.txt]
set estimate_slacks [regexp -all -inline {, slack (-?[0-9.]+)} [read $estimate_file]]
close $estimate_file
set estimate_slack [tcl::mathfunc::min {*}[lmap {match value} $estimate_slacks {set value}] 1e30]

set figures [list \
  level              $level \
  parameters         [join [lrange $argv 2 end] { }] \
  cells              [dict get $counts total] \
  standard_cells     $stdcells \
  registers          [dict get $counts register] \
  macros             [dict get $counts macro] \
  black_boxes        [dict get $counts box] \
  area_um2           [format %.1f $area] \
  estimate_slack_ps  [format %.1f $estimate_slack] \
  ideal_slack_ps     [format %.1f [worst_slack -max]] \
  ideal_tns_ps       [format %.1f [total_negative_slack -max]] \
  rvt_cells          [dict get $counts R] \
  lvt_cells          [dict get $counts L] \
  slvt_cells         [dict get $counts SL] \
  slvt_share_pct     [format %.1f $slvt_share]]
set summary [open $out_dir/summary.txt w]
foreach {name value} $figures {
  puts $summary [format "%-18s %s" $name $value]
}
close $summary

# One line a run beside the levels' folders, kept across runs
set history_file [file join [file dirname $out_dir] runs.tsv]
set fresh [expr {![file exists $history_file]}]
set history [open $history_file a]
if {$fresh} {
  puts $history [join {time level parameters cells area_um2 estimate_slack_ps ideal_slack_ps slvt_share_pct} \t]
}
puts $history [join [list [clock format [clock seconds] -format %Y-%m-%dT%H:%M] \
  $level [join [lrange $argv 2 end] ,] [dict get $counts total] [format %.1f $area] \
  [format %.1f $estimate_slack] [format %.1f [worst_slack -max]] [format %.1f $slvt_share]] \t]
close $history
