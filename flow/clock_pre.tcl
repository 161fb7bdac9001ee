# ----------------------------------------------------------------------------
# clock_pre.tcl    clock wire model and SRAM clock pins before the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M5 at 19.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder puts macros on a tree of their own, which clocks them well ahead of the
# registers. Their clock pins are taken off the net here and hung on the register tree
# afterwards by clock_post.tcl, next to the nearest register of the same net.
set ::flow_macro_clocks {}
foreach inst [[flow::block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "CLOCK" && [$mterm getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set siblings {}
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] isBlock]} continue
            if {[$other isInputSignal]} { lappend siblings [list [[$other getInst] getName] [[$other getMTerm] getName]] }
        }
        # A macro behind its own clock gate is the only load of that gate, so it stays on.
        if {![llength $siblings]} continue
        lappend ::flow_macro_clocks [list [$inst getName] [$mterm getName] [$net getName] $siblings]
        $iterm disconnect
    }
}
puts "clock: [llength $::flow_macro_clocks] macro clock pins taken off the tree"

# Unit gates at the roots of their subtrees
# Each unit gate is drawn at the centre of the clock pins that it drives, so that the tree above
# it carries one pin for the whole unit and the tree below it stops with the unit.
set moved 0
foreach inst [flow::instances ICG* *u_gate_unit*] {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
        incr count
    }
    if {!$count} continue
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    $inst setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts "clock: $moved unit gates drawn at the centre of their clock pins"
