# ----------------------------------------------------------------------------
# bumps.tcl    bump sites as supply feed points for the drop analysis
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/2_floorplan.odb

set bump_pitch 40.0
set pad_width  16.0
set layer      M9

lassign [flow::core] core_x0 core_y0 core_x1 core_y1

# Bump sites
# Each rail has a bump at most 40 um from the next in x and y. VSS sits half a pitch off VDD
# in both directions, so the two rails alternate over the bank array as over the logic.
set columns [expr {int(ceil(($core_x1 - $core_x0) / $bump_pitch))}]
set rows    [expr {int(ceil(($core_y1 - $core_y0) / $bump_pitch))}]
set pitch_x [expr {($core_x1 - $core_x0) / $columns}]
set pitch_y [expr {($core_y1 - $core_y0) / $rows}]
set sites {}
for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
        set x [expr {$core_x0 + ($i + 0.25) * $pitch_x}]
        set y [expr {$core_y0 + ($j + 0.25) * $pitch_y}]
        lappend sites [list VDD $x $y]
        lappend sites [list VSS [expr {$x + $pitch_x / 2}] [expr {$y + $pitch_y / 2}]]
    }
}

# M9 straps of each rail, as {x0 x1 y0 y1}
proc straps {net_name layer_name} {
    set found {}
    foreach swire [[[flow::block] findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
            lappend found [list [flow::um [$wire xMin]] [flow::um [$wire xMax]] [flow::um [$wire yMin]] [flow::um [$wire yMax]]]
        }
    }
    return $found
}
set strap_list(VDD) [straps VDD $layer]
set strap_list(VSS) [straps VSS $layer]

# Feed points
# A pad feeds every strap of its rail that runs under it, at the pad's centre line.
set points(VDD) {}
set points(VSS) {}
foreach site $sites {
    lassign $site net x y
    set count 0
    foreach strap $strap_list($net) {
        lassign $strap x0 x1 y0 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {abs($centre - $x) > $pad_width / 2 || $y < $y0 || $y > $y1} continue
        lappend points($net) [format {["%s", %.3f, %.3f]} $layer $centre $y]
        incr count
    }
    if {$count < 2} {
        error [format "bumps: %s bump at %.1f %.1f reaches %d straps" $net $x $y $count]
    }
}

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out "# power_sources.toml    bump feed points, written by flow/bumps.tcl (make flow-bumps) from the power grid"
puts $out "\[power.sources\]"
foreach net {VDD VSS} {
    puts $out "$net = \[\n    [join $points($net) ",\n    "]\n\]"
}
close $out
puts "bumps: [llength $sites] bumps, [llength $points(VDD)] VDD and [llength $points(VSS)] VSS feed points in power_sources.toml"
