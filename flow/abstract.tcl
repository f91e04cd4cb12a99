# ----------------------------------------------------------------------------
# abstract.tcl: early LEF abstract and timing view of a placed partition
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl

kit_read_lefs
kit_read_libs
read_db $results/2_place.odb
read_sdc $::env(FLOW_SDC)
kit_wire_values
estimate_parasitics -placement

# The top drives the ports itself, so the view must not count the driving
# cell of the partition's constraints into every arc.
set_drive 0 [all_inputs]

# Every layer that the partition uses is closed to the top, except at pins
write_abstract_lef -bloat_occupied_layers $results/$level.place.lef
write_timing_model -library_name $level -cell_name $level $results/$level.place.lib
