# ----------------------------------------------------------------------------
# eco_skew.tcl    useful clock skew at failing setup ends, sourced by eco.tcl
# ----------------------------------------------------------------------------

# A register whose setup fails while its clock comes early can take its clock later, when the
# paths that it launches and the hold checks at its own inputs leave room for the delay. In
# signoff-9 the 14 operand registers of the sample generator failed setup by up to 20.7 ps on the
# global route, from u_sample_gen.command_box[0] through a carry chain that is all SLVT already,
# because the launching register's clock comes 170 ps after theirs. Their hold slack was 39 to
# 56 ps and their outputs had 138 ps or more of setup slack.
#
# The registers that fail on one clock net get a BUFx2 at the centre of their clock pins, one
# stage at a time, as long as every register behind the stage still has stage_room of hold slack
# at its data input and of setup slack at its outputs. Each further stage goes behind the last,
# for registers behind that one. The scan input is left to the hold repair
# that follows, whose buffers there lie on shift paths only. The stages are named clkskew_*, so that the
# delay-chain trim of eco.tcl, which follows clkdelay_* stages, leaves them alone.
#
# margin      setup slack to reach, ps
# stage_room  slack that a register must have for one more stage, ps
# max_stages  stages per clock net at most
# Returns the number of stages inserted.
proc flow::register_room {name} {
    set room 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set direction [get_property $pin direction]
        set slack ""
        if {$direction eq "input" && [get_property $pin lib_pin_name] ni {CLK SI SE}} {
            set slack [get_property $pin slack_min]
        } elseif {$direction eq "output"} {
            set slack [get_property $pin slack_max]
        }
        if {[string is double -strict $slack] && $slack < $room} { set room $slack }
    }
    return $room
}

proc flow::skew_captures {margin stage_room max_stages} {
    # Register D pins that fail, by the net at their clock pin
    set ends {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$margin - 0.001}]] {
        lappend ends [get_full_name [get_property $path_end endpoint]]
    }
    set groups [dict create]
    foreach end_name $ends {
        set pin [get_pins $end_name]
        if {[get_property $pin lib_pin_name] ne "D"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set clock_pin [get_pins -quiet $name/CLK]
        if {$clock_pin eq ""} continue
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $name
    }

    set inserted 0
    dict for {net_name registers} $groups {
        for {set stage 0} {$stage < $max_stages} {incr stage} {
            set chosen {}
            foreach name $registers {
                set setup [get_property [get_pins $name/D] slack_max]
                if {$setup >= $margin} continue
                if {[flow::register_room $name] < $stage_room} continue
                lappend chosen $name
            }
            if {![llength $chosen]} break
            set pins {}
            set sum_x 0.0
            set sum_y 0.0
            foreach name $chosen {
                set pin [get_pins $name/CLK]
                set iterm [sta::sta_to_db_pin $pin]
                lappend pins $pin
                lassign [$iterm getAvgXY] found x y
                set sum_x [expr {$sum_x + [flow::um $x]}]
                set sum_y [expr {$sum_y + [flow::um $y]}]
            }
            set count [llength $chosen]
            set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            set name clkskew_[incr inserted]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -location $location \
                -buffer_name $name -net_name ${name}_net
            set new_net [[sta::sta_to_db_pin [get_pins [lindex $chosen 0]/CLK]] getNet]
            $new_net setSigType CLOCK
            set worst 1e30
            foreach register $chosen {
                set worst [expr {min($worst, [get_property [get_pins $register/D] slack_max])}]
            }
            puts [format "eco: %s delays the clock of %d registers on %s, worst setup among them now %.1f ps" \
                      [[flow::driver $new_net] getName] $count $net_name $worst]
            # The next stage goes behind this one, so it takes only registers on the new net. A
            # register of the group left out here can fail by now, since the delayed registers
            # launch into it, but its clock pin is still on the net ahead of the stage.
            set registers $chosen
        }
    }
    return $inserted
}
