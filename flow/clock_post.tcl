# ----------------------------------------------------------------------------
# clock_post.tcl    SRAM clocks, port budgets and repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# SRAM clock pins onto the register tree
# Each pin joins the leaf net of the register nearest to it that shared its net before the
# tree, so the macro is clocked with its neighbours. Without such a register it goes back
# to its old net, which the tree now drives.
foreach entry $::flow_macro_clocks {
    lassign $entry inst_name pin_name net_name siblings
    set inst  [[flow::block] findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach sibling $siblings {
        lassign $sibling other_name other_pin
        set other [[[flow::block] findInst $other_name] findITerm $other_pin]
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
# a reference pin at the registers' mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC_FILE)

# Repair at the slow and fast corners
repair_timing_helper
detailed_placement
check_placement -verbose
