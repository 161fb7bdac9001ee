# ----------------------------------------------------------------------------
# worst_by_unit.tcl    worst setup and hold slack of each unit's register ends
# ----------------------------------------------------------------------------

# Run through the flow (make flow-worst-by-unit): the database and SDC of one stage, the
# parasitics in WORST_SPEF read for each corner, slack taken over both corners. A unit is
# the first component of the register's name; ends at the macros count under the macro's
# instance. Output: one line for each unit, worst first, and a TOTAL line.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WORST_ODB) $::env(WORST_SDC)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if {[info exists ::env(WORST_SPEF)] && $::env(WORST_SPEF) ne ""} {
    foreach corner {slow fast} { read_spef -corner $corner $::env(WORST_SPEF) }
} elseif {[info exists ::env(WORST_ESTIMATE)] && $::env(WORST_ESTIMATE) eq "placement"} {
    estimate_parasitics -placement
} else {
    error "worst_by_unit: give WORST_SPEF, or WORST_ESTIMATE=placement for a database without wires"
}

# Register data pins, and the input pins of the macros that have timing checks
set ends [all_registers -data_pins]
foreach macro [get_cells -filter "ref_name =~ fake*"] {
    set ends [concat $ends [get_pins -of_objects $macro -filter "direction == input"]]
}

set units {}
set counted 0
foreach pin $ends {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {$setup eq "INF" && $hold eq "INF"} continue
    set instance [get_full_name [get_cells -of_objects $pin]]
    set unit [expr {[string first . $instance] < 0 ? "(top)" : [lindex [split $instance .] 0]}]
    incr counted
    if {![dict exists $units $unit]} { dict set units $unit [list 1e30 1e30 0 0 0] }
    lassign [dict get $units $unit] worst_setup worst_hold count setup_misses hold_misses
    incr count
    if {$setup ne "INF" && $setup < $worst_setup} { set worst_setup $setup }
    if {$hold ne "INF" && $hold < $worst_hold} { set worst_hold $hold }
    if {$setup ne "INF" && $setup < 0} { incr setup_misses }
    if {$hold ne "INF" && $hold < 0} { incr hold_misses }
    dict set units $unit [list $worst_setup $worst_hold $count $setup_misses $hold_misses]
}
if {$counted == 0} { error "worst_by_unit: no timed register or macro input found" }

set rows {}
dict for {unit figures} $units { lappend rows [concat [list $unit] $figures] }
puts [format "%-28s %10s %10s %7s %7s %7s" unit setup_ps hold_ps ends setup<0 hold<0]
foreach row [lsort -real -index 1 $rows] {
    lassign $row unit setup hold ends setup_misses hold_misses
    puts [format "%-28s %10.1f %10.1f %7d %7d %7d" $unit $setup $hold $ends $setup_misses $hold_misses]
}
puts [format "TOTAL %d timing-check pins in %d units; worst setup %.1f ps, worst hold %.1f ps" $counted \
          [dict size $units] [sta::worst_slack -max] [sta::worst_slack -min]]
