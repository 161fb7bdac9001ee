# ----------------------------------------------------------------------------
# pins.tcl    top pins in interface order on the west and east edges
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

set pin_layer   M4
set track_pitch 0.048
set track_start 0.012
set pin_length  0.192
set pin_width   0.024

lassign [flow::die] die_x0 die_y0 die_x1 die_y1
lassign [flow::core] core_x0 core_y0 core_x1 core_y1
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# Spread ports evenly from top to bottom of a span of one edge, each on an M4 track
proc place_run {bterms x top bottom} {
    upvar pin_layer layer track_pitch pitch track_start start pin_length length pin_width width
    set count [llength $bterms]
    set step [expr {($top - $bottom) / $count}]
    if {$step < 2 * $pitch} {
        error "pins: $count pins do not fit between $bottom and $top um"
    }
    set index 0
    foreach bterm $bterms {
        set y [flow::snap [expr {$top - ($index + 0.5) * $step}] $pitch $start]
        place_pin -pin_name [$bterm getName] -layer $layer -location [list $x $y] \
            -pin_size [list $length $width] -force_to_die_boundary
        incr index
    }
}

# West edge, north half
# RPN intake, then the core clock, its reset and the scan inputs of clk's chains near the middle.
set west_north [flow::interface {
    rpn_tdata rpn_tvalid rpn_tuser rpn_tlast rpn_tready
    clk rst_n scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
}]
place_run $west_north $die_x0 $core_y1 $core_middle

# West edge, south half
# The ring link and its chain's scan input, then the refill intake.
set west_south [flow::interface {
    ring_clk ring_rst_n ring_in_valid ring_in_data scan_in[15]
    fill_tdata fill_tvalid fill_tuser fill_tlast fill_tready
}]
place_run $west_south $die_x0 $core_middle $core_y0

# East edge
set east [flow::interface {
    pool_tdata pool_tvalid pool_tuser pool_tlast pool_tready
    ring_out_valid ring_out_data
    scan_out
}]
place_run $east $die_x1 $core_y1 $core_y0

# Every port must have a place
set missing {}
foreach bterm [[flow::block] getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend missing [$bterm getName] }
}
if {[llength $missing]} {
    error "pins: ports without a place: $missing"
}
