# ----------------------------------------------------------------------------
# clock_post.tcl    SRAM clocks, latency balancing and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

proc flow::is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc flow::is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![flow::is_gate $inst]}]
}

# SRAM clock pins onto the register tree
# Each pin joins the leaf net of the register nearest to it that shared its net before the
# tree, so the macro is clocked with its neighbours. Clock gates on that net are passed over,
# because their pins sit a gate delay and a subtree ahead of the registers.
foreach entry $::flow_macro_clocks {
    lassign $entry inst_name pin_name net_name siblings
    set inst  [[flow::block] findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach sibling $siblings {
        lassign $sibling other_name other_pin
        set other_inst [[flow::block] findInst $other_name]
        if {![flow::is_register $other_inst]} continue
        set other [$other_inst findITerm $other_pin]
        lassign [$other getAvgXY] found other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $other
        }
    }
    if {$best ne ""} {
        set net [$best getNet]
    } else {
        set net [[flow::block] findNet $net_name]
    }
    $iterm connect $net
    puts [format "clock: %s/%s on %s, %.1f um from its register" $inst_name $pin_name [$net getName] [flow::um $best_distance]]
}

# Port budgets
# The SDC is read again now that the tree is built, so that at_mean_arrival gives each budget
# a reference pin at the registers' mean clock arrival. Parasitics are estimated after it,
# because reading the loads again leaves the nets timed without their wires.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# The tree is built without insertion delays, so every sink of one net, clock gate or register,
# gets the same latency. Registers behind a unit gate then lag the free ones by the gate and its
# subtree, and those on clk lead the ones behind the root gate by that gate and the whole
# core_clk tree (about 300 ps at SS). Each free register and each unit gate is therefore delayed
# by buffer chains until its registers reach the median register arrival of its clock.

set flow::clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set flow::delay_cell    BUFx4_ASAP7_75t_L
set flow::delay_count   0

proc flow::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# Input net of a clock buffer or gate
proc flow::upstream {inst} {
    set input [$inst findITerm [expr {[flow::is_gate $inst] ? "CLK" : "A"}]]
    if {$input eq "NULL"} { return "NULL" }
    return [$input getNet]
}

proc flow::clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [flow::driver $net]
        if {$driver eq ""} { return "" }
        set net [flow::upstream $driver]
    }
    return ""
}

# Nearest clock gate above a net, or none
proc flow::gate_above {net} {
    while {$net ne "NULL"} {
        set driver [flow::driver $net]
        if {$driver eq ""} { return "" }
        if {[flow::is_gate $driver]} { return $driver }
        set net [flow::upstream $driver]
    }
    return ""
}

proc flow::registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[flow::is_register $inst]} {
            lappend found $iterm
            continue
        }
        set output NULL
        if {[flow::is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[[$inst getMaster] getName] in $flow::clock_buffers} {
            set output [$inst findITerm Y]
        }
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            lappend found {*}[flow::registers_below [$output getNet]]
        }
    }
    return $found
}

proc flow::sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc flow::late_arrival {iterm} {
    return [get_property [flow::sta_pin $iterm] arrival_max_rise]
}

proc flow::mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    return [expr {$sum / [llength $values]}]
}

# One pass over a clock: a chain of n buffers ahead of every sink that is at least n steps early
proc flow::balance_clock {port step} {
    # Gates that clock further gates (the root gate) are not delayed; the sinks below them are.
    array set parent_gates {}
    foreach inst [[flow::block] getInsts] {
        if {![flow::is_gate $inst]} continue
        set above [flow::gate_above [flow::upstream $inst]]
        if {$above ne ""} { set parent_gates([$above getName]) 1 }
    }

    set arrivals {}
    set sinks {}
    foreach inst [[flow::block] getInsts] {
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[flow::clock_port [$clock_pin getNet]] ne $port} continue
        if {[flow::is_register $inst]} {
            set arrival [flow::late_arrival $clock_pin]
            lappend arrivals $arrival
            set above [flow::gate_above [$clock_pin getNet]]
            if {$above eq "" || [info exists parent_gates([$above getName])]} {
                lappend sinks [list $clock_pin $arrival]
            }
        } elseif {[flow::is_gate $inst] && ![info exists parent_gates([$inst getName])]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net eq "NULL"} continue
            set below {}
            foreach iterm [flow::registers_below $gated_net] { lappend below [flow::late_arrival $iterm] }
            if {[llength $below]} { lappend sinks [list $clock_pin [flow::mean $below]] }
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    array set groups {}
    foreach sink $sinks {
        lassign $sink iterm arrival
        set stages [expr {int(floor(($target - $arrival) / $step))}]
        if {$stages < 1} continue
        lappend groups([[$iterm getNet] getName],$stages) $iterm
    }

    set inserted 0
    foreach key [array names groups] {
        set stages [lindex [split $key ,] end]
        set pins {}
        set x 0.0
        set y 0.0
        foreach iterm $groups($key) {
            lappend pins [flow::sta_pin $iterm]
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
        }
        set count [llength $pins]
        set location [list [flow::um [expr {$x / $count}]] [flow::um [expr {$y / $count}]]]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name clkdelay_[incr flow::delay_count]
            insert_buffer -buffer_cell $flow::delay_cell -load_pins $pins -location $location \
                -buffer_name $name -net_name ${name}_net
            [[lindex $groups($key) 0] getNet] setSigType CLOCK
            incr inserted
        }
    }
    puts [format "clock: %s median register arrival %.1f ps, %d registers, %d sinks, %d delay buffers" \
              $port $target [llength $arrivals] [llength $sinks] $inserted]
}

# Two passes, the second with a finer step after the first chains are timed
foreach step {24 16} {
    flow::balance_clock clk $step
    flow::balance_clock ring_clk $step
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
