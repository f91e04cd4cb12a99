# ----------------------------------------------------------------------------
# views.tcl: abstract and timing view of a routed partition
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
set corner   $::env(FLOW_CORNER)
source $flow_dir/kit.tcl

# One corner a session: with several loaded, the fast view would take the
# slow corner's clock to output and hide hold misses at the top
kit_read_lefs
kit_read_libs $corner
read_db $results/6_final.odb

# The top drives the ports itself, and the timing model would count the
# driving cell of the partition's constraints into every arc, so its lines
# are left out of the constraints that the view is written from. So is the
# mode's case analysis: with scan_en held at 0 the gated scan outputs are
# constant and the view would give them no arc, while the top times them.
set source [open $::env(FLOW_SDC)]
set constraints [open $results/views_$corner.sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_case_analysis)\M} $line]} {
    puts $constraints $line
  }
}
close $source
close $constraints

set ::clock_tree_built 1
read_sdc $results/views_$corner.sdc
set_propagated_clock [all_clocks]
kit_wire_values
read_spef $results/6_final.spef

write_timing_model -library_name ${level}_$corner -cell_name $level $results/${level}_$corner.lib

# The abstract closes every layer that the partition uses, except at pins
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/$level.lef
}
