# ----------------------------------------------------------------------------
# views_abstract.tcl    obstructions of the block's abstract LEF
# ----------------------------------------------------------------------------

# write_abstract_lef -bloat_occupied_layers covers every used layer with one
# rectangle, over the M4 signal pins, the M9 supply pins and the gaps between
# the M8 straps too, so its obstructions are rebuilt from the database.

namespace eval views {}

# Rectangles {x0 y0 x1 y1} of one rectangle less a list of holes
proc views::subtract {box holes} {
    lassign $box x0 y0 x1 y1
    set cuts [list $y0 $y1]
    set inside {}
    foreach hole $holes {
        lassign $hole hx0 hy0 hx1 hy1
        if {$hx1 <= $x0 || $hx0 >= $x1 || $hy1 <= $y0 || $hy0 >= $y1} continue
        set hole [list [expr {max($hx0, $x0)}] [expr {max($hy0, $y0)}] \
                       [expr {min($hx1, $x1)}] [expr {min($hy1, $y1)}]]
        lappend inside $hole
        lappend cuts [lindex $hole 1] [lindex $hole 3]
    }
    set cuts [lsort -integer -unique $cuts]

    # Horizontal slabs between hole edges, merged upward while the spans match
    set result {}
    set open {}
    foreach bottom [lrange $cuts 0 end-1] top [lrange $cuts 1 end] {
        set taken {}
        foreach hole $inside {
            lassign $hole hx0 hy0 hx1 hy1
            if {$hy0 <= $bottom && $hy1 >= $top} { lappend taken [list $hx0 $hx1] }
        }
        set spans {}
        set x $x0
        foreach span [lsort -integer -index 0 $taken] {
            lassign $span left right
            if {$left > $x} { lappend spans [list $x $left] }
            set x [expr {max($x, $right)}]
        }
        if {$x < $x1} { lappend spans [list $x $x1] }

        set still {}
        foreach item $open {
            lassign $item span start
            if {$span in $spans} {
                lappend still $item
            } else {
                lappend result [list [lindex $span 0] $start [lindex $span 1] $bottom]
            }
        }
        foreach span $spans {
            if {[lsearch -exact -index 0 $still $span] < 0} { lappend still [list $span $bottom] }
        }
        set open $still
    }
    foreach item $open {
        lassign $item span start
        lappend result [list [lindex $span 0] $start [lindex $span 1] $y1]
    }
    return $result
}

# The smaller of the decompositions in horizontal and in vertical slabs
proc views::cut {box holes} {
    set across [views::subtract $box $holes]
    set flipped {}
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend flipped [list $y0 $x0 $y1 $x1]
    }
    lassign $box x0 y0 x1 y1
    set along {}
    foreach piece [views::subtract [list $y0 $x0 $y1 $x1] $flipped] {
        lassign $piece y0 x0 y1 x1
        lappend along [list $x0 $y0 $x1 $y1]
    }
    return [expr {[llength $along] < [llength $across] ? $along : $across}]
}

proc views::contains {outer inner} {
    lassign $outer ox0 oy0 ox1 oy1
    lassign $inner ix0 iy0 ix1 iy1
    return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# Rewrites the OBS section of the LEF that write_abstract_lef wrote to source
proc views::write_abstract {source target top_layer} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDbUnitsPerMicron]
    set digits [expr {int(ceil(log10($dbu)))}]
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]

    # Pin shapes by layer
    set signal_pins [dict create]
    set supply_pins [dict create]
    foreach bterm [$block getBTerms] {
        set kind [expr {[$bterm getSigType] in {POWER GROUND} ? "supply_pins" : "signal_pins"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend $kind [[$box getTechLayer] getName] \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # Supply shapes above the top routing layer. A via counts with its whole outline on each of
    # its two metals, which can only widen the obstruction.
    set upper [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                set shape [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                if {[$sbox isVia]} {
                    set via [$sbox getBlockVia]
                    if {$via eq "NULL"} { set via [$sbox getTechVia] }
                    set layers [list [$via getBottomLayer] [$via getTopLayer]]
                } else {
                    set layers [list [$sbox getTechLayer]]
                }
                foreach layer $layers {
                    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} continue
                    dict lappend upper [$layer getName] $shape
                }
            }
        }
    }

    # Bloated obstructions as write_abstract_lef gave them
    set handle [open $source]
    set lines [split [read $handle] "\n"]
    close $handle
    set start [lsearch -exact $lines "  OBS"]
    if {$start < 0} { error "views: no OBS section in $source" }
    set bloated [dict create]
    set order {}
    set layer ""
    foreach line [lrange $lines [expr {$start + 1}] end] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend order $layer
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * $dbu)}] }
            dict lappend bloated $layer $box
        } elseif {[string trim $line] eq "END"} {
            break
        } else {
            error "views: unexpected line in the OBS section of $source: $line"
        }
    }

    # Obstructions by layer
    set obstructions [dict create]
    foreach layer $order {
        set tech_layer [$tech findLayer $layer]
        if {[$tech_layer getType] eq "ROUTING" && [$tech_layer getRoutingLevel] > $top_level} continue
        set notches {}
        if {[dict exists $signal_pins $layer]} {
            set space [$tech_layer getSpacing]
            foreach pin [dict get $signal_pins $layer] {
                lassign $pin x0 y0 x1 y1
                lappend notches [list [expr {$x0 - $space}] [expr {$y0 - $space}] \
                                      [expr {$x1 + $space}] [expr {$y1 + $space}]]
            }
        }
        foreach box [dict get $bloated $layer] {
            foreach piece [views::cut $box $notches] { dict lappend obstructions $layer $piece }
        }
    }

    # Above it, each shape that no pin or strap holds
    dict for {layer shapes} $upper {
        set pins [expr {[dict exists $supply_pins $layer] ? [dict get $supply_pins $layer] : {}}]
        set shapes [lsort -unique $shapes]
        set straps {}
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            if {$x1 - $x0 > 4 * ($y1 - $y0) || $y1 - $y0 > 4 * ($x1 - $x0)} { lappend straps $shape }
        }
        foreach shape $shapes {
            set held 0
            foreach pin $pins {
                if {[views::contains $pin $shape]} { set held 1; break }
            }
            foreach strap $straps {
                if {$held} break
                if {$strap ne $shape && [views::contains $strap $shape]} { set held 1 }
            }
            if {!$held} { dict lappend obstructions $layer $shape }
        }
    }

    # Header, pins, new obstructions, end
    set handle [open $target w]
    puts $handle "# [file tail $target]    abstract of [$block getName], written by flow/views.tcl"
    puts $handle [join [lrange $lines 0 [expr {$start - 1}]] "\n"]
    puts $handle "  OBS"
    foreach layer [$tech getLayers] {
        set name [$layer getName]
        if {![dict exists $obstructions $name]} continue
        puts $handle "    LAYER $name ;"
        foreach box [lsort -dictionary [dict get $obstructions $name]] {
            set values {}
            foreach value $box { lappend values [format %.${digits}f [expr {double($value) / $dbu}]] }
            puts $handle "     RECT  [join $values] ;"
        }
    }
    puts $handle "  END"
    puts $handle "END [$block getName]"
    puts $handle "END LIBRARY"
    close $handle
    return [dict map {layer shapes} $obstructions { llength $shapes }]
}
