# ----------------------------------------------------------------------------
# scan_restitch.tcl    scan chains reordered by clock leaf after the tree
# ----------------------------------------------------------------------------

# Chains were stitched by location before the tree existed, so neighbours in a chain often sit
# on different leaves of the clock, and the 5% derates on their unshared clock paths turn each
# such hop into a hold repair (6,584 hold buffers at cts-3, most of them on scan inputs). Each
# chain keeps its flops, but they are now walked leaf by leaf, and the flops of a leaf from west
# to east, so that most hops share the clock up to the leaf buffer. On the balanced tree the
# leaves go latest first, in bins of 20 ps and west to east within a bin, so that a hop between
# bins always reaches an earlier clock: with the unit gates the registers spread over 172 ps,
# and hold repair met 2,813 ends, most of them scan inputs (cts-6). Before balancing, the leaves
# go west to east. A synchronizer's first stage stays right ahead of its second.

set report_path $::env(REPORTS_DIR)/scan_chains.txt
set by_arrival  [info exists ::flow::restitch_by_arrival]
set first_stage $::env(SCAN_SYNC_FIRST_STAGE)

proc flow::centre_x {inst} {
    set box [$inst getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2.0}]
}

# Chains as the netlist holds them
# Each chain is traced from its scan_in port, through buffers, from each flop's QN to the next
# scan input, until scan_out. The stitching step's report is not read, since this step rewrites
# it and may run again.
proc flow::scan_successor {net} {
    set frontier [list $net]
    set found {}
    set at_port 0
    while {[llength $frontier]} {
        set next {}
        foreach current $frontier {
            if {[llength [$current getBTerms]]} {
                foreach bterm [$current getBTerms] {
                    if {[string match scan_out* [$bterm getName]]} { set at_port 1 }
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|HB)} $master]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
        }
        set frontier $next
    }
    if {[llength $found] > 1 || ([llength $found] == 1 && $at_port)} {
        error "scan: [$net getName] reaches [llength $found] scan inputs and [expr {$at_port ? "" : "no "}]scan output"
    }
    return [lindex $found 0]
}

set chains {}
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set scan_in [[flow::block] findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL"} { error "scan: no port scan_in\[$index\]" }
    set flops {}
    set net [$scan_in getNet]
    while {[set flop [flow::scan_successor $net]] ne ""} {
        if {[llength $flops] > 20000} { error "scan: chain $index does not end" }
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {![llength $flops]} { error "scan: chain $index is empty" }
    set clock [expr {$index == $::env(SCAN_RING_CHAIN) ? "ring_clk" : "clk"}]
    lappend chains [list $index $clock $flops]
}

# Loads of a net: input pins and ports
proc flow::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    return $count
}

# A net left without loads loses its driving buffer, and so on upstream
proc flow::sweep_buffers {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 0 }
    }
    if {[llength [$net getBTerms]]} { return 0 }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return 0 }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    return [expr {1 + [flow::sweep_buffers $input]}]
}

# Mean clock arrival of each clock's registers, for the chain heads
# The first flop of a chain is on the scan_in port's path, so sign-off holds it within 50 ps
# of its clock's mean. Walked latest first, the heads were the latest registers of their
# chains, up to 67.7 ps after the mean (signoff-4). Each head is therefore the single flop of
# the chain nearest the mean, and the walk goes on latest first behind it.
array set clock_sum {}
array set clock_count {}
if {$by_arrival} {
    foreach inst [[flow::block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        if {![info exists clock_sum($clock)]} {
            set clock_sum($clock) 0.0
            set clock_count($clock) 0
        }
        set clock_sum($clock) [expr {$clock_sum($clock) + [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]}]
        incr clock_count($clock)
    }
}

set hops_before 0
set hops_after  0
array set head_offsets {}
array set tail_offsets {}
set swept       0
set rewritten {}
foreach chain $chains {
    lassign $chain index clock flops

    # Units: a synchronizer pair or a single flop, on the leaf of its last member
    set units {}
    for {set position 0} {$position < [llength $flops]} {incr position} {
        set flop [lindex $flops $position]
        set members [list $flop]
        if {[string match $first_stage [$flop getName]]} {
            incr position
            lappend members [lindex $flops $position]
        }
        lappend units $members
    }
    set previous_leaf ""
    foreach unit $units {
        set leaf [[[lindex $unit end] findITerm CLK] getNet]
        if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr hops_before }
        set previous_leaf $leaf
    }

    # Leaves from west to east by their centre, flops of a leaf from west to east. The last
    # unit stays last, since the path to scan_out behind it may hold repair buffers, unless the
    # chain is walked by arrival: the last flop is on the scan_out port's path too, and it then
    # gives way to the single flop nearest the mean (signoff-5's global route read chain 14's
    # last flop 43.0 ps after the mean).
    set last_unit [lindex $units end]
    set old_last [lindex $last_unit end]
    set walked [lrange $units 0 end-1]
    if {$by_arrival && [info exists clock_count($clock)]} {
        set mean [expr {$clock_sum($clock) / $clock_count($clock)}]
        set best ""
        set best_offset 1e30
        foreach unit $units {
            if {[llength $unit] != 1} continue
            set arrival [get_property [get_pins "[[lindex $unit 0] getName]/CLK"] arrival_max_rise]
            set offset [expr {abs($arrival - $mean)}]
            if {$offset < $best_offset} {
                set best_offset $offset
                set best $unit
            }
        }
        if {$best ne "" && $best ne $last_unit} {
            set walked {}
            foreach unit $units {
                if {$unit ne $best} { lappend walked $unit }
            }
            set last_unit $best
        }
        if {$best ne ""} { set tail_offsets($index) $best_offset }
    }
    array unset leaf_units
    foreach unit $walked {
        set leaf [[[[lindex $unit end] findITerm CLK] getNet] getName]
        lappend leaf_units($leaf) [list [flow::centre_x [lindex $unit 0]] $unit]
    }
    set leaves {}
    foreach leaf [array names leaf_units] {
        set sum 0.0
        foreach entry $leaf_units($leaf) { set sum [expr {$sum + [lindex $entry 0]}] }
        set bin 0
        if {$by_arrival} {
            set member [lindex [lindex $leaf_units($leaf) 0] 1 end]
            set arrival [get_property [get_pins "[$member getName]/CLK"] arrival_max_rise]
            set bin [expr {-int(floor($arrival / 20.0))}]
        }
        lappend leaves [list $bin [expr {$sum / [llength $leaf_units($leaf)]}] $leaf]
    }
    set order {}
    foreach leaf [lsort -integer -index 0 [lsort -real -index 1 $leaves]] {
        foreach entry [lsort -real -index 0 $leaf_units([lindex $leaf 2])] {
            lappend order {*}[lindex $entry 1]
        }
    }
    if {$by_arrival && [info exists clock_count($clock)]} {
        set mean [expr {$clock_sum($clock) / $clock_count($clock)}]
        set head ""
        set head_offset 1e30
        foreach unit $walked {
            if {[llength $unit] != 1} continue
            set arrival [get_property [get_pins "[[lindex $unit 0] getName]/CLK"] arrival_max_rise]
            set offset [expr {abs($arrival - $mean)}]
            if {$offset < $head_offset} {
                set head_offset $offset
                set head [lindex $unit 0]
            }
        }
        if {$head ne ""} {
            set position [lsearch -exact $order $head]
            set order [linsert [lreplace $order $position $position] 0 $head]
            set head_offsets($index) $head_offset
        }
    }
    lappend order {*}$last_unit
    set hops_after [expr {$hops_after + [llength $leaves] - 1}]

    # Each scan input onto the output of the flop before it. Buffers that repair put on the
    # old hops are left driving nothing and are swept.
    set old_nets {}
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} { error "scan: [$flop getName] has no net on QN" }
    }
    # The scan_out tap moves from the old last flop's output to the new one's. The path from the
    # old last flop to scan_out may run through buffers that also drive the flop's functional
    # loads (placement's repair shares them), so the tap is cut at the net nearest scan_out
    # that has any other load, and every load but the path's own stays where it was.
    set new_last [lindex $order end]
    if {$new_last ne $old_last} {
        set tap [[flow::block] findBTerm "scan_out\[$index\]"]
        if {$tap eq "NULL"} { error "scan: no port scan_out\[$index\]" }
        set net [$tap getNet]
        set old_output [[$old_last findITerm QN] getNet]
        set cut ""
        while 1 {
            if {$cut eq "" && ($net eq $old_output || [flow::load_count $net] > 1)} { set cut $tap }
            if {$net eq $old_output} break
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                error "scan: scan_out\[$index\] does not lead back to [$old_last getName]"
            }
            set tap [$driver findITerm A]
            set net [$tap getNet]
        }
        $cut disconnect
        $cut connect [[$new_last findITerm QN] getNet]
    }
    foreach net $old_nets { incr swept [flow::sweep_buffers $net] }
    lappend rewritten [list $index $clock $order]
}

# The chain report, in the stitching step's form
set report [open $report_path w]
foreach chain $rewritten {
    lassign $chain index clock order
    puts $report "chain $index clock $clock length [llength $order]"
    foreach flop $order { puts $report "  [$flop getName]" }
}
close $report
puts "scan: [llength $rewritten] chains walked leaf by leaf[expr {$by_arrival ? ", latest first" : ""}], hops between clock leaves $hops_before before, $hops_after after, $swept buffers swept"
foreach index [lsort -integer [array names head_offsets]] {
    puts [format "scan: chain %d head %.1f ps and last flop %.1f ps from its clock's mean" \
              $index $head_offsets($index) $tail_offsets($index)]
}

# Each chain traced again must give the new order
foreach chain $rewritten {
    lassign $chain index clock order
    set net [[[flow::block] findBTerm "scan_in\[$index\]"] getNet]
    set traced {}
    while {[set flop [flow::scan_successor $net]] ne ""} {
        if {[llength $traced] > [llength $order]} break
        lappend traced $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {$traced ne $order} { error "scan: chain $index traces to [llength $traced] flops, not its new order" }
}
