# ----------------------------------------------------------------------------
# estimate_spef.tcl: placement wire estimates of one level as SPEF
# ----------------------------------------------------------------------------

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow_dir/kit.tcl

# The database carries its own LEF, partitions included, so only the cell
# timing is read
kit_read_libs
read_db $::env(CHECKS_DATABASE)
kit_wire_values

estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
puts "[file tail $::env(CHECKS_DATABASE)]: placement estimates in $::env(CHECKS_SPEF)"
