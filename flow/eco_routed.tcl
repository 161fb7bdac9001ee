# ----------------------------------------------------------------------------
# eco_routed.tcl    setup and hold repair on the routed wires, sourced by eco.tcl
# ----------------------------------------------------------------------------

# The route that follows the repairs moves wires, so setup and hold can come out below the
# repair's margins: in signoff-9, hold read -21.1 ps on the extracted route where the repair's
# estimate had read +10.0 ps. Both are repaired once more among the routed wires: setup by
# sizing and swaps (no buffering, cloning or buffer removal), then hold by
# buffers at the load pins. Only the nets of the new, resized and moved cells are routed again
# (flow/eco_incremental.tcl). A route that does not end clean falls back to a route of the whole
# design, as the stage's first route does, although that moves every wire again.
#
# route_args  the route stage's detailed_route arguments
# Returns the number of cells added, resized or moved.
set ::flow::script_dir [file dirname [file normalize [info script]]]

proc flow::repair_routed {route_args} {
    uplevel #0 [list source [file join $::flow::script_dir eco_incremental.tcl]]
    remove_fillers
    uplevel #0 [list source [file join $::flow::script_dir grt_layers.tcl]]
    global_route -start_incremental
    set placed {}
    foreach inst [[flow::block] getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }

    set_dont_use $::env(DONT_USE_CELLS)
    set ::env(HOLD_SLACK_MARGIN) 5
    set ::env(SETUP_SLACK_MARGIN) 5
    # No buffer removal either: on signoff-13's ECO database the move took out 4 buffers whose
    # nets carried extracted parasitics, setup fell from -12.4 to -81.0 ps, and openroad then
    # stopped on signal 11 inside repair_timing.
    if {[sta::worst_slack -max] < 0.0} {
        repair_timing_helper -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal
    }
    if {[sta::worst_slack -min] < 0.0} {
        set ::env(SETUP_SLACK_MARGIN) 0
        repair_timing_helper -hold
    }

    set changed 0
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        } else {
            incr changed
        }
    }
    detailed_placement
    foreach inst [[flow::block] getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    global_route -end_incremental

    set reason [flow::route_incremental $placed {} $route_args]
    if {$reason ne ""} {
        puts "eco: the route of the repair on the routed wires did not end clean ($reason), the whole design is routed again"
        flow::route_whole $route_args
    }
    flow::route_antennas $route_args
    check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_routed_antennas.log
    puts "eco: [detailed_route_num_drvs] router markers after the route of the repair on the routed wires"
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    return $changed
}
