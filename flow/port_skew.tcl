# ----------------------------------------------------------------------------
# port_skew.tcl    clock arrival of the port registers against the mean
# ----------------------------------------------------------------------------

# Sign-off holds every register on a port path within 50 ps of its clock's mean arrival at the
# registers. This gives the same figure on the stage's own parasitics, at the slow corner, so
# that a tree can be judged before routing. Clocks, resets and scan_en are left out. The scan
# ports count, as they do at sign-off: the first and last flop of each chain are port
# registers (signoff-4 read 67.7 ps on chain heads that this measure, without them, put at 14.3).


namespace eval flow {}

# Registers on port paths, by name
proc flow::port_registers {} {
    set data_inputs {}
    foreach port [all_inputs] {
        if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_en)$} [get_full_name $port]]} continue
        lappend data_inputs $port
    }
    set data_outputs [all_outputs]

    set on_ports [dict create]
    foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
        dict set on_ports [file dirname [get_full_name $pin]] 1
    }
    foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set on_ports [file dirname $name] 1
    }

    return $on_ports
}

proc flow::report_port_skew {label} {
    set block [ord::get_db_block]
    set on_ports [flow::port_registers]
    set arrivals [dict create]
    set port_arrivals [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set pin [get_pins "[$inst getName]/CLK"]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set clock [get_full_name [lindex $clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        dict lappend arrivals $clock $arrival
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $on_ports $name]} {
            dict lappend port_arrivals $clock [list $arrival $name]
        }
    }
    set overall 0.0
    dict for {clock values} $arrivals {
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set mean [expr {$sum / [llength $values]}]
        set worst 0.0
        set worst_name ""
        set count 0
        set over 0
        if {[dict exists $port_arrivals $clock]} {
            foreach entry [dict get $port_arrivals $clock] {
                lassign $entry arrival name
                incr count
                set skew [expr {abs($arrival - $mean)}]
                if {$skew > 50.0} { incr over }
                if {$skew > $worst} {
                    set worst $skew
                    set worst_name $name
                }
            }
        }
        puts [format "port skew: %s %s, mean %.1f ps over %d registers, %d port registers, worst %.1f ps (%s), %d over 50 ps" \
                  $label $clock $mean [llength $values] $count $worst $worst_name $over]
        set overall [expr {max($overall, $worst)}]
    }
    return $overall
}
