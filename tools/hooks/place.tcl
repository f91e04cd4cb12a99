# ----------------------------------------------------------------------------
# place.tcl: place-and-route settings of its own, before placement
# ----------------------------------------------------------------------------

# Repairs would otherwise buffer resets, block inputs and wires over the
# partitions against crosstalk, which no limit of the sign-off asks for.
# The setting is kept in the database for the later steps.
set_signoff_parts -noise_cures 0
