# ----------------------------------------------------------------------------
# clock_leaves.tcl    leaf buffers near clock sinks far from their driver
# ----------------------------------------------------------------------------

# The tree builder can leave a leaf buffer far from its registers where they sit in a full
# region: the read-data registers of u_bank_regs_0, in the west bank channel, hung 40 um from
# their BUFx8, and 9 of them had 69.1 ps of clock slew at TT (signoff-4) against 60. Registers
# more than leaf_reach from their leaf driver are gathered in groups of leaf_group across, and
# each group gets a BUFx4 at its centre. Sourced by clock_post.tcl before balancing, so the
# chains take the buffer's delay into account.

namespace eval flow {}

set flow::leaf_reach  25.0
set flow::leaf_group  15.0
set flow::leaf_count  0

proc flow::leaf_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [flow::um $x] [flow::um $y]]
}

set leaf_nets 0
foreach net [[flow::block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [flow::leaf_location $driver] driver_x driver_y

    # Register clock pins beyond the reach, farthest first
    set far {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        lassign [flow::leaf_location $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $flow::leaf_reach} { lappend far [list $distance $x $y $iterm] }
    }
    if {![llength $far]} continue
    set far [lsort -real -decreasing -index 0 $far]
    incr leaf_nets

    # Groups around the farthest pin left
    while {[llength $far]} {
        lassign [lindex $far 0] distance seed_x seed_y
        set group {}
        set rest {}
        foreach entry $far {
            lassign $entry distance x y iterm
            if {abs($x - $seed_x) + abs($y - $seed_y) <= $flow::leaf_group} {
                lappend group $entry
            } else {
                lappend rest $entry
            }
        }
        set far $rest
        set pins {}
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $group {
            lassign $entry distance x y iterm
            lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $group]
        set name clkleaf_[incr flow::leaf_count]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins \
            -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
            -buffer_name $name -net_name ${name}_net
        $net setSigType CLOCK
        set buffer [[flow::block] findInst $name]
        if {$buffer ne "NULL"} { [[$buffer findITerm Y] getNet] setSigType CLOCK }
    }
}
puts "clock: $flow::leaf_count leaf buffers on $leaf_nets clock nets with registers over $flow::leaf_reach um from their driver"
