# ----------------------------------------------------------------------------
# place_connect.tcl    supply pins of the placement repair cells
# ----------------------------------------------------------------------------

# Buffers and resized cells from the repair after global placement come without
# supply connections, so they are tied to the grid before detailed placement.
global_connect
