# ----------------------------------------------------------------------------
# clock_tree_map.tcl    every instance on a clock network, with the gate above it
# ----------------------------------------------------------------------------
#
# openroad -exit scripts/clock_tree_map.tcl with DB (a database) and OUT (a TSV file) in the
# environment. The clock networks are walked from the ports clk and ring_clk through buffers,
# inverters and clock gates. Each row is one instance that the walk reached:
#
#   instance  cell  kind  port  gate  unit_gate  depth  x_um  y_um
#
# kind is buffer, gate, register or macro; gate is the nearest clock gate above the instance
# ("-" for none); unit_gate is the highest gate below the root gate above it ("-" for none,
# so that the instance runs whenever its port's clock or the root gate u_frame_ctrl.u_gate_root
# runs); depth counts the
# cells from the port. scripts/clock_power_tables.py joins the rows with the power runs.

read_db $::env(DB)
set ::root_gate u_frame_ctrl.u_gate_root.*
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(OUT) w]
puts $out "instance\tcell\tkind\tport\tgate\tunit_gate\tdepth\tx_um\ty_um"

proc kind_of {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match ICG* $name]} { return gate }
    if {[$master isBlock]} { return macro }
    if {[$master isSequential]} { return register }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name] || [string match CKINV* $name]} { return buffer }
    return other
}

set seen [dict create]
set counts [dict create]
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "clock_tree_map: no port $port" }
    # work list of {net gate unit_gate depth gates_passed}
    set work [list [list [$bterm getNet] - - 0 0]]
    while {[llength $work]} {
        set item [lindex $work end]
        set work [lrange $work 0 end-1]
        lassign $item net gate unit_gate depth passed
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [kind_of $inst]
            set pin [[$iterm getMTerm] getName]
            # Only clock pins of gates and clock inputs of registers and macros belong to the tree.
            if {$kind eq "gate" && $pin ne "CLK"} continue
            if {$kind eq "register" && [[$iterm getMTerm] getSigType] ne "CLOCK" && $pin ne "CLK"} continue
            if {$kind eq "other"} {
                puts "clock_tree_map: $port reaches [$inst getName] ([[$inst getMaster] getName]) at $pin"
                continue
            }
            set name [$inst getName]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            lassign [$inst getLocation] x y
            puts $out [join [list $name [[$inst getMaster] getName] $kind $port $gate $unit_gate $depth \
                                 [format %.2f [expr {double($x) / $dbu}]] [format %.2f [expr {double($y) / $dbu}]]] \t]
            dict incr counts $kind
            if {$kind eq "buffer"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend work [list $next $gate $unit_gate [expr {$depth + 1}] $passed] }
            } elseif {$kind eq "gate"} {
                set next [[$inst findITerm GCLK] getNet]
                # The first gate passed other than the root gate is the unit gate.
                set below_unit $unit_gate
                if {$unit_gate eq "-" && ![string match $::root_gate $name]} { set below_unit $name }
                if {$next ne "NULL"} { lappend work [list $next $name $below_unit [expr {$depth + 1}] [expr {$passed + 1}]] }
            }
        }
    }
}
close $out
puts "clock_tree_map: [dict size $seen] instances, $counts"
