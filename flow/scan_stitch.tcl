# ----------------------------------------------------------------------------
# scan_stitch.tcl    scan chains stitched by placed location
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set chain_count  $::env(SCAN_CHAINS)
set ring_chain   $::env(SCAN_RING_CHAIN)
set first_stage  $::env(SCAN_SYNC_FIRST_STAGE)
set port_buffer  [flow::master BUFx2_ASAP7_75t_L]

proc flow::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc flow::loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend found $iterm }
    }
    return $found
}

# The top port that clocks a pin, through buffers, inverters and clock gates
proc flow::clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [flow::driver $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc flow::net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [flow::block] $name]
        $iterm connect $net
    }
    return $net
}

# Remove ties and buffers left driving nothing
proc flow::sweep {net} {
    if {[llength [flow::loads $net]] || [llength [$net getBTerms]]} return
    set driver [flow::driver $net]
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    foreach input $inputs { flow::sweep $input }
}

# A port buffer placed at the pin, between two nets
proc flow::port_buffer {name master input output bterm} {
    set inst [odb::dbInst_create [flow::block] $master $name]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    set box [[lindex [$bterm getBPins] 0] getBBox]
    lassign [flow::core] core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max([flow::um [$box xMin]], $core_x0), $core_x1 - 1.0)}]
    set y [expr {min(max([flow::um [$box yMin]], $core_y0), $core_y1 - 0.27)}]
    $inst setLocation [flow::dbu $x] [flow::dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

# ----------------------------------------------------------------------------
# Scan flops by clock, in units
# ----------------------------------------------------------------------------

# The second stage of a synchronizer: the one flop whose D the first stage reaches through a
# little logic (an inverter, a synchronous reset gate). Synthesis names it after its output, so
# it is found by its connection.
proc flow::second_stage {first} {
    set found {}
    set frontier [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL"} continue
            foreach load [flow::loads $net] {
                set inst [$load getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master]} {
                    if {[[$load getMTerm] getName] eq "D" && $inst ni $found} { lappend found $inst }
                } elseif {![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isOutputSignal]} { lappend next [$iterm getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] != 1} {
        error "scan: [$first getName] reaches [llength $found] flops, not one second stage"
    }
    return [lindex $found 0]
}

# A synchronizer's first stage is kept right ahead of its second stage, so that it feeds only
# that stage and never ends a chain.
set units {}
set seconds {}
foreach inst [flow::instances SDFH*] {
    if {[string match $first_stage [$inst getName]]} {
        dict set seconds [[flow::second_stage $inst] getName] $inst
    }
}
foreach inst [flow::instances SDFH*] {
    set name [$inst getName]
    if {[string match $first_stage $name]} continue
    set members [list $inst]
    if {[dict exists $seconds $name]} {
        set members [list [dict get $seconds $name] $inst]
    }
    set clock [flow::clock_port [$inst findITerm CLK]]
    foreach member $members {
        if {[flow::clock_port [$member findITerm CLK]] ne $clock} {
            error "scan: [$member getName] and $name are clocked apart"
        }
    }
    lassign [$inst getLocation] x y
    dict lappend units $clock [list [flow::um $x] [flow::um $y] $members]
}

set core_units {}
set ring_units {}
dict for {clock list} $units {
    switch -- $clock {
        clk      { set core_units $list }
        ring_clk { set ring_units $list }
        default  { error "scan: [llength $list] scan flops on an unknown clock '$clock'" }
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# clk's chains take horizontal bands from north to south, each walked from west to east
# toward its scan output on the east edge. ring_clk's flops make the last chain.
proc flow::flop_count {units} {
    set count 0
    foreach unit $units { incr count [llength [lindex $unit 2]] }
    return $count
}

set core_chains [expr {$chain_count - 1}]
set total [flow::flop_count $core_units]
set chains {}
set band {}
set filled 0
set index 0
foreach unit [lsort -real -decreasing -index 1 $core_units] {
    lappend band $unit
    incr filled [llength [lindex $unit 2]]
    if {$filled >= ($index + 1) * $total / double($core_chains) && $index < $core_chains - 1} {
        lappend chains [lsort -real -index 0 $band]
        set band {}
        incr index
    }
}
lappend chains [lsort -real -index 0 $band]
if {[llength $chains] != $core_chains} {
    error "scan: [llength $chains] chains for clk, expected $core_chains"
}
lappend chains [lsort -real -index 0 $ring_units]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set chain 0
foreach units $chains {
    set flops {}
    foreach unit $units { lappend flops {*}[lindex $unit 2] }
    if {![llength $flops]} { error "scan: chain $chain is empty" }

    # Head: scan_in through a port buffer
    set scan_in  [[flow::block] findBTerm "scan_in\[$chain\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create [flow::block] "scan_chain_${chain}_in"]
        $scan_in connect $port_net
    }
    set head [odb::dbNet_create [flow::block] "scan_chain_${chain}_head"]
    flow::port_buffer "scan_in_buffer_$chain" $port_buffer $port_net $head $scan_in

    # Body: each flop's QN into the next flop's SI
    set previous $head
    set position 0
    foreach flop $flops {
        [$flop findITerm SI] connect $previous
        set previous [flow::net_of [$flop findITerm QN] "scan_chain_${chain}_$position"]
        incr position
    }

    # Tail: the last QN to scan_out through a port buffer, in place of the RTL's tie
    set scan_out [[flow::block] findBTerm "scan_out\[$chain\]"]
    set old_net  [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        flow::sweep $old_net
    }
    set tail [odb::dbNet_create [flow::block] "scan_chain_${chain}_out"]
    $scan_out connect $tail
    flow::port_buffer "scan_out_buffer_$chain" $port_buffer $previous $tail $scan_out

    set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
    puts $report "chain $chain clock $clock length [llength $flops]"
    foreach flop $flops { puts $report "  [$flop getName]" }
    puts "scan: chain $chain on $clock, [llength $flops] flops"
    incr chain
}
close $report
