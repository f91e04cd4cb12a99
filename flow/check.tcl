# ----------------------------------------------------------------------------
# check.tcl: constraints, placement and supplies of a placed level
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
set level    $::env(FLOW_LEVEL)
set results  $::env(FLOW_RESULTS)
source $flow_dir/kit.tcl

kit_read_lefs
kit_read_libs
read_db $results/2_place.odb

set faults {}

# A constraint that names nothing only warns while it is read
sta::redirect_string_begin
read_sdc $::env(FLOW_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match {*WARNING*} $line]} {
    lappend faults "constraints: $line"
  }
}

# Unconstrained endpoints, clocks and loops
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
        -loops -generated_clocks]} {
  lappend faults "constraints: check_setup reports gaps"
}

# Legal cells and macros
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# Every supply pin on the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    lappend faults "grid: $net has unconnected shapes or pins"
  }
}

foreach fault $faults {
  puts "FAULT $fault"
}
if {[llength $faults]} {
  error "$level: [llength $faults] faults in the placed design"
}
puts "$level: constraints, placement and supplies are clean"
