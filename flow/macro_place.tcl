# ----------------------------------------------------------------------------
# macro_place.tcl    store and bank macros placed by region
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

lassign [flow::core] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set row_height  0.27
set site_width  0.054

# Regions along the data flow
# The west region holds intake, decode, sorter and NMS, the east region the crossbar, lerp
# slots, accumulators and pool output. Each is a share of the core width, as the floorplan
# table of the specification gives it: 28.5% west and 27.6% east, which on the frozen core of
# 260.496 um are 74.2 and 71.9 um, and leave 114.4 um for the 92.9 um bank array (four banks
# of 16.74 um and two channels of 12.96 um) with the sample generator and arbiter beside it.
set west_end   [expr {$core_x0 + 0.285 * $core_width}]
set east_start [expr {$core_x1 - 0.276 * $core_width}]

proc place_block {inst x y orientation} {
    upvar site_width site row_height row
    set x [flow::snap $x $site]
    set y [flow::snap $y $row]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "macro: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# Box and kept stores on the north edge of the west region
# Both face west, the box store toward decode and the kept store toward the sorter and NMS.
set box_store  [flow::macro fakeregfile_64x64 *u_box_store*u_ram*]
set kept_store [flow::macro fakeregfile_64x64 *u_kept_store*u_ram*]
set store_width  [flow::um [[$box_store getMaster] getWidth]]
set store_height [flow::um [[$box_store getMaster] getHeight]]
set west_width   [expr {$west_end - $core_x0}]
set store_y      [expr {$core_y1 - $store_height}]
place_block $box_store  [expr {$core_x0 + 0.25 * $west_width}] $store_y R0
place_block $kept_store [expr {$core_x0 + 0.65 * $west_width}] $store_y R0

# Bank array
# Two rows of four, east-aligned in the middle region so that the sample generator and arbiter
# sit on its west side. Each pair is mirrored (MY beside R0) so that both banks face one shared
# vertical channel for their address, write data and read data registers.
set banks [flow::instances fakeram_256x64 *u_bank_*u_ram*]
if {[llength $banks] != 8} {
    error "macro: expected 8 banks, found [llength $banks]"
}
set bank_width   [flow::um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height  [flow::um [[[lindex $banks 0] getMaster] getHeight]]
set channel      $::env(BANK_CHANNEL_WIDTH)

# Banks abut on whole sites, so that snapping each origin cannot make neighbours overlap
set bank_step    [expr {ceil($bank_width / $site_width - 1e-6) * $site_width}]
set channel      [expr {ceil($channel / $site_width - 1e-6) * $site_width}]
set array_width  [expr {4 * $bank_step + 2 * $channel}]
set bank_rise    [expr {ceil($bank_height / $row_height - 1e-6) * $row_height}]
set array_height [expr {2 * $bank_rise}]
set array_x0     [flow::snap_down [expr {$east_start - $array_width}] $site_width]
set array_y0     [flow::snap_down [expr {$core_y0 + ($core_height - $array_height) / 2}] $row_height]
if {$array_x0 < $west_end} {
    utl::warn FLW 1 [format "bank array starts %.1f um inside the west region" [expr {$west_end - $array_x0}]]
}
if {$array_height > $core_height} {
    error "macro: bank array is taller than the core"
}

# Bank k sits in column k mod 4 and row k / 4
foreach bank $banks {
    if {![regexp {u_bank_(\d+)} [$bank getName] -> index]} {
        error "macro: no bank number in [$bank getName]"
    }
    set column [expr {$index % 4}]
    set row    [expr {$index / 4}]
    set pair_x [expr {$array_x0 + ($column / 2) * (2 * $bank_step + $channel)}]
    if {$column % 2 == 0} {
        place_block $bank $pair_x [expr {$array_y0 + $row * $bank_rise}] MY
    } else {
        place_block $bank [expr {$pair_x + $bank_step + $channel}] [expr {$array_y0 + $row * $bank_rise}] R0
    }
}
