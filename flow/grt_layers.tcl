# ----------------------------------------------------------------------------
# grt_layers.tcl    global-route layer adjustments and routing layers
# ----------------------------------------------------------------------------

# The stock 0.25 on every layer left M2 and M3 33% used and M4 to M6 8 to 12% (grt-3), and the
# detailed route of that database met 23,620 markers at its first iteration, most of them M2
# end-of-line and M3 spacing where the cells' pins lie (route-1). Less M2 and M3 capacity in
# the global route moves the long wires up, where the router has room.
# Set before global routing only: the placer reads the adjustments too and would inflate cells.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M7 0.15

# The clock tree stage routes with these settings too, and the flow clears the routing-layer
# variables there, so the layers of config.mk and the platform (M4 up for clocks) are named.
set_routing_layers -signal M2-M7 -clock M4-M7

# Layer parasitics of the global-route estimate, fitted to extraction (wire_rc record)
source [file join [file dirname [info script]] wire_rc.tcl]
