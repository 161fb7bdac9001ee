# ----------------------------------------------------------------------------
# clock_post.tcl    SRAM clocks, latency balancing and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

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

# Leaf buffers near registers far from their driver
source [file join [file dirname [info script]] clock_leaves.tcl]

# Port budgets
# The SDC is read again now that the tree is built, so that at_mean_arrival gives each budget
# a reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Clock wires as routed
# Balancing on the M5 estimate of clock_pre.tcl left the routed clock 74 ps faster than the
# estimate (mean 457 against 531 ps at SS, signoff-1), while the chains' cell delays stayed, so
# chained port registers arrived up to 72 ps late. The design is therefore routed globally
# here, with the layer settings of the global-route stage, and the clock is balanced and
# repaired on those wires' parasitics.
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -congestion_iterations 30
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Latency balancing
# ----------------------------------------------------------------------------

# The tree is built without insertion delays, so every sink of one net, clock gate or register,
# gets the same latency. A register then lags the registers of its clock by every gate and
# subtree that it has fewer of above it. Chains of buffers delay the early sinks toward the
# median register arrival of their clock.
#
# A leaf gate's chain goes behind the gate, on its gated clock, so that it stops with the gate:
# ahead of the gates the chains toggled at partial load as at full load (1.19 of 1.22 mW,
# signoff-1). A register straight below a unit gate gets its chain on the unit's clock, which
# stops with the unit. A register whose clock runs whenever its port's clock or the root gate
# runs gets a chain only as long as its own setup or its port-skew group needs (power-1: such
# chains drew 0.69 of the 7.50 mW at partial load). Chains are of BUFx2, whose input load and
# internal power are the smallest of the clock buffers, with a BUFx4 last where the chain
# drives the original loads. A gate whose enable path has under 40 ps of setup slack keeps its
# chain ahead: behind it, the fill intake's entry gates missed by 27.6 ps at the enable after
# repair.

set flow::clock_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set flow::root_gate     u_frame_ctrl.u_gate_root.*
set flow::setup_margin  60.0
set flow::early_limit   48.0
set flow::delay_cell    BUFx2_ASAP7_75t_L
set flow::drive_cell    BUFx4_ASAP7_75t_L
set flow::delay_count   0
set flow::enable_margin 40.0
set flow::gates_ahead   0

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

# Inputs on a net: the loads that a chain on it takes over
proc flow::net_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# A chain of n buffers ahead of the pins, drawn at their centre; the last drives the pins.
# Each insert_buffer puts its buffer next to the pins, so the BUFx4 is drawn last.
proc flow::insert_chain {iterms stages} {
    set pins {}
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lappend pins [flow::sta_pin $iterm]
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    set count [llength $pins]
    set location [list [flow::um [expr {$x / $count}]] [flow::um [expr {$y / $count}]]]
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name clkdelay_[incr flow::delay_count]
        set cell [expr {$stage == $stages - 1 ? $flow::drive_cell : $flow::delay_cell}]
        insert_buffer -buffer_cell $cell -load_pins $pins -location $location \
            -buffer_name $name -net_name ${name}_net
        [[lindex $iterms 0] getNet] setSigType CLOCK
    }
}

# Chains for one clock, measured in one pass: a chain of n buffers for every sink that is at
# least n steps early. Free registers that share a net and a count share a chain; a gate's
# chain is its own, behind it.
proc flow::plan_clock {port step} {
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
            if {$above eq ""} {
                lappend sinks [list always $clock_pin $arrival]
            } elseif {[string match $flow::root_gate [$above getName]]} {
                lappend sinks [list always $clock_pin $arrival]
            } elseif {[info exists parent_gates([$above getName])]} {
                lappend sinks [list free $clock_pin $arrival]
            }
        } elseif {[flow::is_gate $inst] && ![info exists parent_gates([$inst getName])]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            if {$gated_net eq "NULL"} continue
            set below {}
            foreach iterm [flow::registers_below $gated_net] { lappend below [flow::late_arrival $iterm] }
            if {![llength $below]} continue
            # A chain behind the gate leaves its clock pin early, so the enable path must
            # afford that; a gate whose enable has less than the margin keeps its chain ahead.
            set enable_slack [get_property [flow::sta_pin [$inst findITerm ENA]] slack_max]
            if {![string is double -strict $enable_slack] || $enable_slack >= $::flow::enable_margin} {
                lappend sinks [list gate [$inst findITerm GCLK] [flow::mean $below]]
            } else {
                lappend sinks [list free $clock_pin [flow::mean $below]]
                incr ::flow::gates_ahead
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

    # A register whose clock runs whenever its clock port or the root gate does may stay up to
    # early_limit ahead of the median, unless its own setup needs the delay or it is on a port
    # path, whose skew sign-off bounds. Paths launched from it then gain time, and hold repair
    # covers the paths that it reaches early with a few buffers. Left fully unbalanced, such
    # registers on clk arrived 390 ps early, and hold repair met 3,235 ends at up to -364 ps,
    # most of them scan inputs.
    set port_registers [flow::port_registers]
    array set groups {}
    set chains {}
    set stage_count 0
    set always_kept 0
    array set by_kind {free 0 gate 0 always 0}
    foreach sink $sinks {
        lassign $sink kind iterm arrival
        set stages [expr {int(floor(($target - $arrival) / $step))}]
        if {$stages < 1} continue
        if {$kind eq "always"} {
            set name [string map {\\ ""} [[$iterm getInst] getName]]
            set data_pin [get_pins -quiet "[[$iterm getInst] getName]/D"]
            if {![dict exists $port_registers $name] && [llength $data_pin]} {
                set slack [get_property $data_pin slack_max]
                if {![string is double -strict $slack]} { set slack 0.0 }
                set needed [expr {$slack >= $flow::setup_margin ? 0 : int(ceil(($flow::setup_margin - $slack) / $step))}]
                set needed [expr {max($needed, $stages - int(floor($flow::early_limit / $step)))}]
                if {$needed < $stages} { incr always_kept [expr {$stages - $needed}] }
                set stages [expr {min($stages, $needed)}]
                if {$stages < 1} continue
            }
        }
        incr stage_count $stages
        incr by_kind($kind) $stages
        if {$kind in {free always}} {
            lappend groups([[$iterm getNet] getName],$stages) $iterm
        } else {
            lappend chains [list [flow::net_loads [$iterm getNet]] $stages]
        }
    }
    set gate_chains [llength $chains]
    foreach key [array names groups] {
        lappend chains [list $groups($key) [lindex [split $key ,] end]]
    }
    puts [format "clock: %s median register arrival %.1f ps, %d registers, %d sinks, %d chains (%d behind gates, %d gates kept ahead for their enable), %d delay buffers" \
              $port $target [llength $arrivals] [llength $sinks] [llength $chains] $gate_chains $::flow::gates_ahead $stage_count]
    puts [format "clock: %s %d buffers ahead of registers and gates below unit gates, %d behind gates, %d ahead of registers on always-running nets (%d stages left out within the early limit)" \
              $port $by_kind(free) $by_kind(gate) $by_kind(always) $always_kept]
    set ::flow::gates_ahead 0
    return $chains
}

# Spread of the registers' arrivals about their mean, for the record
proc flow::report_spread {port label} {
    set arrivals {}
    foreach inst [[flow::block] getInsts] {
        if {![flow::is_register $inst]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        if {[flow::clock_port [$clock_pin getNet]] ne $port} continue
        lappend arrivals [flow::late_arrival $clock_pin]
    }
    set mean [flow::mean $arrivals]
    set arrivals [lsort -real $arrivals]
    puts [format "clock: %s %s, %d registers, mean %.1f ps, min %.1f, max %.1f" $port $label \
              [llength $arrivals] $mean [lindex $arrivals 0] [lindex $arrivals end]]
}

flow::report_spread clk "before balancing, global-route parasitics"

# Two passes, the second with a finer step after the first chains are timed. The chains are
# planned on the global route, drawn, legalized and routed globally again with the design, so
# that each pass measures them on their own wires.
foreach step {24 16} {
    set chains [concat [flow::plan_clock clk $step] [flow::plan_clock ring_clk $step]]
    estimate_parasitics -placement
    foreach chain $chains { flow::insert_chain {*}$chain }
    detailed_placement
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
}
# Scan chains by clock arrival on the balanced tree
# The odb edits leave the timer's parasitics behind (EST-0104 in the repair), so the estimate
# is taken afresh from the placement before the design is routed globally again.
set ::flow::restitch_by_arrival 1
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
global_route -congestion_iterations 30
estimate_parasitics -global_routing

flow::report_spread clk "balanced, global-route parasitics"
flow::report_spread ring_clk "balanced, global-route parasitics"
estimate_parasitics -placement
flow::report_spread clk "balanced, placement estimate with M5 clock wires"

estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair at the slow and fast corners, on the global route's parasitics
# ----------------------------------------------------------------------------

# The port budgets' reference registers are taken again on the balanced tree: taken before the
# chains, the reference sat 8.4 ps ahead of the register mean (wire_rc record).
read_sdc $::env(FLOW_SDC_FILE)
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose
