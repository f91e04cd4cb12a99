# ----------------------------------------------------------------------------
# repair.tcl: place-and-route settings of its own, for repairs
# ----------------------------------------------------------------------------

# The sizer of repair_timing prices a percent of period against a percent
# of area, and power at set_opt_config -area_per_power, 0.5 by default.
# Near its target the period's price rises to 3, and up to 81 to close a
# near miss (RSZ-9940), so that power counts for next to nothing. An SLVT
# cell has the area of its RVT twin, and the repair then takes SLVT for
# cells on paths that met. In release 1.3, with the spares in the lane (its
# clock tree of 62 cells, not 47, and 49 ps later at SS), the repair after
# the tree started 10 ps nearer its target and the one on global routes
# with 18 failing ends, and these two repairs raised the lane's SLVT share
# from 1.0% to 6.2%, where release 1.2's took it from 2.4% to 0.7%. From
# the tree on, one percent of power is priced as one percent of area, the
# price that the tool itself gives power on a power test and below the 2
# from which it costs period.
set_opt_config -area_per_power 1

# A level that sets repair_few_cells has its setup repairs after the tree
# change the cells of failing paths alone
set ::setup_repair_options {}
if {[info exists ::repair_few_cells] && $::repair_few_cells} {
  set ::setup_repair_options -few_cells
}
