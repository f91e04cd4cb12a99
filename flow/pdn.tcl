# ----------------------------------------------------------------------------
# pdn.tcl: supply nets, rails, straps and macro connections
# ----------------------------------------------------------------------------

# A connect is the two layers, then an optional cut pitch and a list of
# further options of the via rule
proc grid_connects {grid connects} {
  foreach connect $connects {
    lassign $connect lower upper cut_pitch options
    if {$cut_pitch ne ""} {
      lappend options -cut_pitch $cut_pitch
    }
    add_pdn_connect -grid $grid -layers [list $lower $upper] {*}$options
  }
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -starts_with POWER -pins $supply_pins
foreach layer $grid_rails {
  add_pdn_stripe -grid core -layer $layer -width 0.018 -followpins
}
foreach strap $grid_straps {
  lassign $strap layer width pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -offset $offset -extend_to_boundary
  dict set strap_pitch $layer $pitch
}

# Single straps of one net at row ends that the pitch feeds from one side
set core_x [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
foreach feed $grid_feeds {
  lassign $feed layer width x net
  add_pdn_stripe -grid core -layer $layer -width $width -nets $net \
    -pitch [dict get $strap_pitch $layer] -offset [expr {$x - $core_x}] \
    -number_of_straps 1 -extend_to_boundary
}
grid_connects core $grid_connects

# ============================================================================
# Macro and block grids
# ============================================================================

# Each macro grid joins the instances' own supply pins to the core straps
# that cross them, or to straps of its own over each instance
foreach macro_grid $macro_grids {
  lassign $macro_grid name cells connects straps
  define_pdn_grid -macro -name $name -cells $cells -starts_with POWER \
    -halo [list $macro_halo $macro_halo]
  foreach strap $straps {
    lassign $strap layer width pitch offset
    add_pdn_stripe -grid $name -layer $layer -width $width -pitch $pitch -offset $offset
  }
  grid_connects $name $connects
}

pdngen
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply $net has unconnected shapes or pins"
  }
}
