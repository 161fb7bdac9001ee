# ----------------------------------------------------------------------------
# eco_incremental.tcl    ECO route of the changed nets only, sourced by eco.tcl
# ----------------------------------------------------------------------------

# Routes the nets of the new, resized and moved cells and of the trimmed chain stages, and
# keeps every other wire. Returns "" when the route ended clean, or the reason why it did not;
# eco.tcl then routes the whole design. The stage's default: it ended clean at its first start in
# signoff-7 (500 nets); in eco-4, on release 1.0's route, it had not (restarts on DRT-1231).
#
# placed       dict of cell name to {master location} before the repair
# trimmed_nets names of the nets of the chain stages taken out
# route_args   the route stage's detailed_route arguments
proc flow::route_incremental {placed trimmed_nets route_args} {
    set nets [dict create]
    set changed 0
    foreach inst [[flow::block] getInsts] {
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    foreach name $trimmed_nets {
        set net [[flow::block] findNet $name]
        if {$net ne "NULL"} { dict set nets $name $net }
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: $changed new or resized cells, [dict size $nets] nets routed again"

    # Clock rules off the kept wires
    # The router checks a kept wire of a clock net against the net's double-spacing rule, also
    # where the route stage had left only the default spacing. That gave 1,616 M1 and 1,028 M2
    # spacing markers on 636 untouched clock nets, against the rails and the pins, and the
    # second iteration left every one of them (eco-4). The rules come back before the caller
    # writes the database, and before a full route.
    set rules [dict create]
    foreach net [[flow::block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
        dict set rules [$net getName] $rule
        $net setNonDefaultRule NULL
    }
    puts "eco: clock rules taken off the kept wires of [dict size $rules] nets"

    # Every other net keeps its wires and its guide, so that the router can move it where a
    # marker needs that. A net that it moves can lack an access point on a pin (DRT-1231, met on
    # scan pins of untouched flops in eco-4), which ends the route. The wires of every net so
    # named are taken out as well and the route starts again, three times at most. Whatever is
    # left after ten iterations goes back to the caller as a reason.
    set reason ""
    for {set tries 0} 1 {incr tries} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args -droute_end_iter 10} message]
        set output [utl::teeStringEnd]
        if {!$failed} {
            set markers [detailed_route_num_drvs]
            if {$markers > 0} { set reason "$markers markers left after ten iterations" }
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {$tries == 3 || $pins eq ""} {
            set reason "the router stopped with $message"
            break
        }
        foreach {line pin} $pins {
            set iterm [[flow::block] findITerm $pin]
            if {$iterm eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} {
                set reason "the router found no access point on $pin"
                break
            }
            set net [$iterm getNet]
            odb::dbWire_destroy [$net getWire]
            dict set nets [$net getName] $net
            puts "eco: no access point on $pin, the wires of [$net getName] taken out"
        }
        if {$reason ne ""} break
    }
    dict for {name rule} $rules { [[flow::block] findNet $name] setNonDefaultRule $rule }
    if {$reason eq ""} { puts "eco: incremental route clean after [expr {$tries + 1}] starts" }
    return $reason
}

# Every signal wire taken out, and the whole design routed again after a fresh pin access and
# global route, as the global-route stage does them
# On the guides that the incremental global route leaves, the whole-design route kept 481
# markers from its fifth iteration to its last, on nets of the new and resized cells (signoff-11's
# ECO). The same placement, with a pin access and global route of its own, routed to no marker
# at the fourth iteration (record of signoff-11, section 5).
proc flow::route_whole {route_args} {
    set destroyed 0
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: the wires of all $destroyed routed nets taken out"
    set access_args {}
    append_env_var access_args dbProcessNode -db_process_node 1
    append_env_var access_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var access_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    pin_access {*}$access_args
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt \
        {*}$::env(GLOBAL_ROUTE_ARGS)
    puts "eco: pin access and global route of the whole design done"
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    detailed_route {*}$route_args
}

# Antenna repair as the route stage does it
proc flow::route_antennas {route_args} {
    if {!$::env(SKIP_ANTENNA_REPAIR_POST_DRT) && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        set antenna_rounds 1
        if {[repair_antennas]} { detailed_route {*}$route_args }
        while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}$route_args
            incr antenna_rounds
        }
    }
}
