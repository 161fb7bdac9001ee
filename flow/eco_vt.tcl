# ----------------------------------------------------------------------------
# eco_vt.tcl    setup repair on a routed database by threshold-voltage swaps, sourced by eco.tcl
# ----------------------------------------------------------------------------

# A cell of the platform's L or R flavour swapped for its SL twin keeps its footprint, its pins
# and so every wire, so the routed database needs no new route and its parasitics stay; only the
# GDS changes. eco-5 ended its whole-design route at -3.9 ps of setup on 2 ends, after the
# repair had left +5.6 ps on global-route estimates for the nets it changed. Only data-path
# cells are swapped: no register, clock gate, clock buffer or balancing chain, so clock
# arrivals stay as they are. A swap that takes the worst hold below hold_floor is undone.
#
# margin      setup slack to reach, ps
# hold_floor  least hold slack allowed after a swap, ps
# Returns the number of cells swapped.
proc flow::vt_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem flavour]} { return "" }
    set twin [[ord::get_db] findMaster ${stem}SL]
    if {$twin eq "NULL"} { return "" }
    return $twin
}

proc flow::vt_swap_setup {margin hold_floor} {
    set swapped 0
    set tried [dict create]
    for {set round 0} {$round < 1000} {incr round} {
        set worst [sta::worst_slack -max]
        if {$worst >= $margin} break
        # The worst path's data cells, from its end back to its start
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
        if {$path_end eq ""} break
        # The path's pins run from its end back through the launching register to the clock
        # source: the data cells are those ahead of the first register or port met.
        set candidates {}
        set first 1
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} break
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {$first} { set first 0; continue }
            if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} break
            if {[dict exists $tried [$inst getName]]} continue
            set name [$inst getName]
            if {[string match clkdelay_* $name] || [string match clkbuf* $name] || [string match clkload* $name]} continue
            if {[flow::vt_twin $master] eq ""} continue
            lappend candidates $inst
        }
        if {$candidates eq ""} break
        set inst [lindex $candidates 0]
        dict set tried [$inst getName] 1
        set old [$inst getMaster]
        replace_cell [$inst getName] [[flow::vt_twin $old] getName]
        if {[sta::worst_slack -min] < $hold_floor || [sta::worst_slack -max] < $worst} {
            replace_cell [$inst getName] [$old getName]
            continue
        }
        incr swapped
    }
    return $swapped
}

# Slew misses on the routed wires
# A data pin over its slew limit is mended by swapping the driver of its net to its SLVT twin,
# whose stronger output keeps the routed wires. Clock cells are left alone. A swap that takes the
# worst hold below hold_floor, or that leaves the pin's slew as it was, is undone. The pins come
# from report_check_types, which the timer gives only as a report.
proc flow::slew_violators {} {
    set report [file join $::env(REPORTS_DIR) eco_slew_violators.txt]
    report_check_types -max_slew -violators > $report
    set pins {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {[string first "(VIOLATED)" $line] < 0} continue
        lappend pins [lindex $line 0]
    }
    close $handle
    return [lsort -unique $pins]
}

proc flow::pin_slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc flow::vt_swap_slew {hold_floor} {
    set swapped 0
    set tried [dict create]
    foreach name [flow::slew_violators] {
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set driver ""
        foreach candidate [get_pins -quiet -of_objects $net -filter "direction == output"] { set driver $candidate }
        if {$driver eq ""} continue
        set iterm [sta::sta_to_db_pin $driver]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {[dict exists $tried $inst_name]} continue
        dict set tried $inst_name 1
        if {[[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[string match clk* $inst_name] || [string match ICG* [[$inst getMaster] getName]]} continue
        set old [$inst getMaster]
        set twin [flow::vt_twin $old]
        if {$twin eq ""} continue
        set before [flow::pin_slew $pin]
        replace_cell $inst_name [$twin getName]
        if {[sta::worst_slack -min] < $hold_floor || [flow::pin_slew $pin] >= $before} {
            replace_cell $inst_name [$old getName]
            continue
        }
        incr swapped
    }
    return $swapped
}
