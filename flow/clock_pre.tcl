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
        lappend ::flow_macro_clocks [list [$inst getName] [$mterm getName] [$net getName] $siblings]
        $iterm disconnect
    }
}
puts "clock: [llength $::flow_macro_clocks] macro clock pins taken off the tree"
