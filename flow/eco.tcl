# ----------------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] port_skew.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Extracted parasitics, read for each corner in its own right
# The extractor rewrites the wires it reads, after which the router found 825,000 markers in
# the untouched routing of route-2. So the routed database is extracted in a session of its own
# and only the SPEF comes back.
proc flow::extract {spef {database ""}} {
    if {$database eq ""} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    } else {
        set script [file rootname $spef].tcl
        set handle [open $script w]
        puts $handle "read_db $database"
        puts $handle "define_process_corner -ext_model_index 0 X"
        puts $handle "extract_parasitics -ext_model_file $::env(RCX_RULES)"
        puts $handle "write_spef $spef"
        close $handle
        exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) $script \
            > [file rootname $spef].log 2>@1
    }
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc flow::report_slack {label} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "eco: %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" $label \
              $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
    return [expr {$setup >= 0.0 && $hold >= 0.0}]
}

# ----------------------------------------------------------------------------
# Clock arrivals on extracted parasitics
# ----------------------------------------------------------------------------

proc flow::is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc flow::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc flow::clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [flow::driver $net]
        if {$driver eq ""} { return "" }
        set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

proc flow::arrival {inst pin} {
    return [get_property [get_pins "[$inst getName]/$pin"] arrival_max_rise]
}

# Registers of each clock with their late arrival at the slow corner
proc flow::clock_arrivals {} {
    set found [dict create]
    foreach inst [[flow::block] getInsts] {
        if {![flow::is_register $inst]} continue
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
        set port [flow::clock_port [$clock_pin getNet]]
        if {$port eq ""} continue
        dict lappend found $port [list $inst [flow::arrival $inst CLK]]
    }
    return $found
}

proc flow::report_clocks {label} {
    dict for {port registers} [flow::clock_arrivals] {
        set values {}
        foreach entry $registers { lappend values [lindex $entry 1] }
        set sum 0.0
        foreach value $values { set sum [expr {$sum + $value}] }
        set values [lsort -real $values]
        puts [format "eco: %s %s, %d registers, mean %.1f ps, min %.1f, max %.1f" $label $port \
                  [llength $values] [expr {$sum / [llength $values]}] [lindex $values 0] [lindex $values end]]
    }
}

define_process_corner -ext_model_index 0 X
flow::extract $::env(RESULTS_DIR)/5_4_eco_before.spef $::env(RESULTS_DIR)/5_3_fillcell.odb
# The SDC picks the port budgets' reference registers by their clock arrival when it is read,
# so it is read again on the extracted parasitics: read before them, it took the arrivals of a
# database without parasitics, which put hold about 7 ps from sign-off's on route-3.
read_sdc $::env(FLOW_SDC_FILE)
flow::report_clocks "routed, extracted"
set port_skew [flow::report_port_skew "routed, extracted"]
set slew_misses [sta::max_slew_violation_count]
puts "eco: $slew_misses max slew violations"
flow::report_slack "routed"

# ----------------------------------------------------------------------------
# Clock nets that the route left slow
# ----------------------------------------------------------------------------

# The clock and global-route stages cost clock wire at the clock rule's capacitance (0.114 fF/um
# on M5, flow/wire_rc.tcl), but the tree's lower levels have no rule and extract at about 0.16.
# In signoff-8 the net of clkbuf_4_13_0_core_clk ran 209 um to the unit gates of the proposal
# sequencer and of banks 4 and 5 and to one leaf buffer, whose clock pins read 276 to 297 ps of
# slew at SS and 89 to 97 ps of wire delay on the extracted route. The 1,308 registers of the
# proposal sequencer arrived up to 100 ps after their estimate, and setup read -69.0 ps. Where a
# clock net's sinks read over 200 ps of slew, a BUFx12 at their centre drives them (below, with
# the repairs). The next slowest sinks of signoff-8 read 176 ps (lerp slot 0's gates).
# SRAM clock pins are left out: their reading rests on the macro's model, and a buffer there
# would move the macro's clock.
set clock_slew_limit 200.0
proc flow::slow_clock_sinks {limit} {
    set found [dict create]
    foreach net [[flow::block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
        foreach iterm [$net getITerms] {
            # An SRAM's clock pin reads its own Liberty slew, over the limit at every bank.
            if {[$iterm isOutputSignal] || [[[$iterm getInst] getMaster] isBlock]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max_rise]
            if {$slew > $limit} { dict lappend found [$net getName] $iterm }
        }
    }
    return $found
}
set slow_clock [flow::slow_clock_sinks $clock_slew_limit]
if {[dict size $slow_clock]} {
    puts "eco: [dict size $slow_clock] clock nets with sinks over $clock_slew_limit ps of slew"
} else {
    puts "eco: no clock sink over $clock_slew_limit ps of slew"
}

# Setup and slew alone are repaired on the routed wires
# Threshold-voltage swaps keep every wire (flow/eco_vt.tcl), so a database whose hold and port
# skew pass needs no new route once swaps have mended its slew and setup. The whole-design route
# that any other repair brings took 5,853 s in signoff-4. The port-skew bound here is 45 ps of
# the flow's measure: it takes late arrivals under the SDC's 5% derates and reads about 7% above
# sign-off's measure of the same register (73.3 against 67.8 ps in signoff-4), so 45 ps stands
# for about 42 ps against sign-off's 50.
set port_bound 45.0
if {![dict size $slow_clock] && [sta::worst_slack -min] >= 0.0 && $port_skew <= $port_bound} {
    source [file join [file dirname [info script]] eco_vt.tcl]
    if {$slew_misses > 0} {
        set swapped [flow::vt_swap_slew [expr {min(2.0, [sta::worst_slack -min])}]]
        set slew_misses [sta::max_slew_violation_count]
        puts "eco: $swapped slew drivers swapped to their SLVT twins, $slew_misses max slew violations left"
    }
    if {$slew_misses == 0} {
        if {[sta::worst_slack -max] < 0.0} {
            set swapped [flow::vt_swap_setup 3.0 [expr {min(2.0, [sta::worst_slack -min])}]]
            puts "eco: $swapped data-path cells swapped to their SLVT twins on the routed wires"
        }
        if {[flow::report_slack "routed, swapped"]} {
            orfs_write_db $::env(RESULTS_DIR)/5_route.odb
            puts "eco: no new route needed"
            exit
        }
    }
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
source [file join [file dirname [info script]] grt_layers.tcl]
global_route -start_incremental

set placed {}
foreach inst [[flow::block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock split
# The buffers go in with the other repairs and are routed with them, so that the design is routed
# once. Routed on their own among the kept wires in signoff-8, the split's four nets moved two
# scan-enable nets, which then lacked access points (DRT-1231), and 86 markers were left after
# ten iterations. Until the route, the new nets carry the incremental global route's estimate and
# every other net its extracted parasitics.
set split 0
dict for {net_name iterms} $slow_clock {
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + [flow::um $x]}]
        set sum_y [expr {$sum_y + [flow::um $y]}]
    }
    set count [llength $iterms]
    set name clksplit_[incr split]
    set location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $pins -location $location \
        -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the names given, so the new net is found at a sink.
    set old_net [[flow::block] findNet $net_name]
    if {$old_net ne "NULL"} { $old_net setSigType CLOCK }
    set new_net [[lindex $iterms 0] getNet]
    if {$new_net eq "NULL" || $new_net eq "" || [$new_net getName] eq $net_name} {
        error "eco: no buffer was inserted ahead of the sinks of $net_name"
    }
    $new_net setSigType CLOCK
    set name [[flow::driver $new_net] getName]
    puts [format "eco: %s drives %d sinks of %s over %.0f ps of slew, at %.1f %.1f um" \
              $name $count $net_name $clock_slew_limit {*}$location]
}
if {$split} {
    flow::report_clocks "split, extracted wires kept"
    set port_skew [flow::report_port_skew "split, extracted wires kept"]
    set slew_misses [sta::max_slew_violation_count]
    puts "eco: $slew_misses max slew violations"
    flow::report_slack "split"
}

# Useful skew at failing setup ends (flow/eco_skew.tcl)
# The stages go in ahead of the other repairs, so that the hold repair below mends the scan inputs
# behind them, and they are routed with the repaired nets. On signoff-9's global route it took
# setup from -20.7 to +6.0 ps with six stages, and hold from +6.4 to +0.9 ps at scan inputs.
source [file join [file dirname [info script]] eco_skew.tcl]
set skewed [flow::skew_captures 5.0 30.0 3]
puts "eco: $skewed clock stages for useful skew"
if {$skewed} { flow::report_slack "skewed" }

# Delay chains that the extracted clock leaves late
# clock_post.tcl sized the chains on global-route parasitics. Where a chain's registers now
# arrive at least half a stage after their clock's mean, stages come out from the chain's input
# end. Edits go through the resizer, since odb edits leave its parasitics behind (EST-0104).
proc flow::chain_end {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        set driver [flow::driver $net]
        if {$driver eq ""} { return "" }
        if {[string match clkdelay_* [$driver getName]]} { return $driver }
        set master [[$driver getMaster] getName]
        set input [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Only when the port skew needs it: removing a routed chain stage stops the incremental global
# route with GRT-0703 (seen on route-2, whose port skew was 30.1 ps and needed no trim, and in
# signoff-5, whose trim was started by 40.0 ps of the flow's measure). The trims and the port
# delays below start only above port_bound, which stands for about 42 ps of sign-off's 50.
set trimmed_nets {}
set trimmed 0
set touched [dict create]
set clock_edits [expr {$port_skew > $port_bound ? [flow::clock_arrivals] : {}}]
dict for {port registers} $clock_edits {
    set sum 0.0
    foreach entry $registers { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [llength $registers]}]
    array unset group
    foreach entry $registers {
        lassign $entry inst arrival
        set end [flow::chain_end [[$inst findITerm CLK] getNet]]
        if {$end ne ""} { lappend group([$end getName]) $arrival }
    }
    foreach end_name [array names group] {
        set end [[flow::block] findInst $end_name]
        set chain [list $end]
        while 1 {
            set upstream [flow::driver [[[lindex $chain end] findITerm A] getNet]]
            if {$upstream eq "" || ![string match clkdelay_* [$upstream getName]]} break
            lappend chain $upstream
        }
        # A chain that shares stages with one already trimmed is left, since its arrivals
        # were taken before that trim.
        set shared 0
        foreach buffer $chain {
            if {[dict exists $touched [$buffer getName]]} { set shared 1 }
        }
        if {$shared} continue
        foreach buffer $chain { dict set touched [$buffer getName] 1 }
        set top [lindex $chain end]
        set stage [expr {([flow::arrival $end Y] - [flow::arrival $top A]) / [llength $chain]}]
        set sum 0.0
        foreach arrival $group($end_name) { set sum [expr {$sum + $arrival}] }
        set late [expr {$sum / [llength $group($end_name)] - $mean}]
        set count [expr {min(int(floor($late / $stage + 0.5)), [llength $chain] - 1)}]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [lindex $chain end-$index]
            lappend trimmed_nets [[[$buffer findITerm A] getNet] getName] [[[$buffer findITerm Y] getNet] getName]
            remove_buffers [$buffer getName]
            incr trimmed
        }
    }
}
puts "eco: $trimmed delay-chain stages taken out"

# Port registers that arrive early
# A port register more than 40 ps before its clock's mean gets BUFx2 stages of its own ahead of
# its clock pin, one for every 15 ps or so, at most four. A late one is left to the chain trim.
set port_names [expr {$port_skew > $port_bound ? [flow::port_registers] : {}}]
set delayed 0
dict for {port registers} [expr {$port_skew > $port_bound ? [flow::clock_arrivals] : {}}] {
    set sum 0.0
    foreach entry $registers { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [llength $registers]}]
    foreach entry $registers {
        lassign $entry inst arrival
        set offset [expr {$arrival - $mean}]
        if {$offset >= -40.0} continue
        if {![dict exists $port_names [string map {\\ ""} [$inst getName]]]} continue
        set clock_pin [$inst findITerm CLK]
        lassign [$clock_pin getAvgXY] found x y
        set location [list [flow::um $x] [flow::um $y]]
        set stages [expr {min(4, int(floor(-$offset / 15.0 + 0.5)))}]
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name clkdelay_eco_[incr delayed]
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins "[$inst getName]/CLK"] \
                -location $location -buffer_name $name -net_name ${name}_net
        }
    }
}
puts "eco: $delayed delay buffers ahead of early port registers"
flow::report_clocks "trimmed, extracted wires kept"
flow::report_port_skew "trimmed, extracted wires kept"

# The flow's own stages bar the platform's *xp* cells, and this session must too: without the
# list, hold repair chose 228 HB4xp67 delay cells.
set_dont_use $::env(DONT_USE_CELLS)

# Slew and capacitance on the extracted wires, ahead of the timing repairs
# signoff-4 read up to 447 ps against 320 on 50 data pins, scan inputs and the QN outputs of
# SDFHx1 flops, whose nets grew when the chains were walked again after the tree. SLVT swaps of
# the drivers come first (flow/eco_vt.tcl), and repair_design only for what they leave. It runs
# before the setup repair: in signoff-6's first ECO it came after it and stopped at once with
# RSZ-0074 on net _044834_ (NOR2x1 _112389_ to two loads within 0.4 um), whose global route
# reached 1 of its 2 pins once the setup repair had resized 16 cells, 2 of them to a larger
# footprint. Repair may size a scan flop up within its own family here, since synthesis and
# scan insertion are done.
source [file join [file dirname [info script]] eco_vt.tcl]
if {$slew_misses > 0} {
    set swapped [flow::vt_swap_slew [expr {min(2.0, [sta::worst_slack -min])}]]
    set slew_misses [sta::max_slew_violation_count]
    puts "eco: $swapped slew drivers swapped to their SLVT twins, $slew_misses max slew violations left"
}
set cap_misses [sta::max_capacitance_violation_count]
if {$slew_misses > 0 || $cap_misses > 0} {
    puts "eco: repair_design for $slew_misses slew and $cap_misses capacitance violations"
    unset_dont_use [get_lib_cells SDFH*]
    repair_design -slew_margin 10 -cap_margin 10
    set_dont_use $::env(DONT_USE_CELLS)
} else {
    puts "eco: no slew or capacitance violation left, repair_design not run"
}

# The whole design is routed again after the repair, which moves every wire a little, so the
# hold margin here is 10 ps against the 5 ps of the earlier stages, and setup keeps 5 ps (0
# before): eco-5's routed database read -17.4 ps of setup where global route had read +0.06.
set ::env(HOLD_SLACK_MARGIN) 10
set ::env(SETUP_SLACK_MARGIN) 5

# Setup is repaired without buffering or cloning. With the incremental global route started,
# the resizer builds a net that it buffers from the net's global route, and eco-5's setup repair
# (the first that the stage met) stopped there with RSZ-0074: the global route of
# u_proposal_seq.state[1]'s net reached 1 of its 3 pins. Started without the incremental global
# route, the first resized cell crashed the router (GlobalRouter::addDirtyNet). Hold repair
# inserts its buffers at the load pins and met neither in eco-3.
repair_timing_helper -setup -skip_buffering -skip_gate_cloning
repair_timing_helper -hold

# Only new and resized cells move in legalization.
set changed {}
foreach inst [[flow::block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [[flow::block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $placed [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

global_route -end_incremental

# As the route stage routes: the same arguments and the same antenna repair
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
lappend route_args -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
set repair_route_args $route_args

# Only the changed nets, when FLOW_ECO_ROUTE is incremental (flow/eco_incremental.tcl)
source [file join [file dirname [info script]] eco_incremental.tcl]
set reason "the whole design is the stage's default"
if {[info exists ::env(FLOW_ECO_ROUTE)] && $::env(FLOW_ECO_ROUTE) eq "incremental"} {
    set reason [flow::route_incremental $placed $trimmed_nets $route_args]
    if {$reason ne ""} { puts "eco: incremental route failed ($reason), the whole design is routed again" }
}

# Every signal net is routed again
# Routing only the nets of the new, resized and moved cells, among the fixed wires of all the
# others, did not converge on route-2's database: 3,004 markers at the router's first
# iteration (eco-1), and with the 2,050 nets whose guides ran over the changed cells routed
# again as well, 10,063 after its first pass and 6,568 at 60% of the next (eco-2). The route
# stage starts the whole design at about 21,000 and clears them in 7 iterations. So by default
# every signal wire goes, and the whole design gets a pin access, a global route with the layer
# settings of the route stage, and a detailed route (flow::route_whole).
if {$reason ne ""} {
    puts "eco: [llength $changed] new or resized cells"
    flow::route_whole $route_args
}
flow::route_antennas $route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
# design_is_routed below passes a route that still has markers, so their count is printed.
puts "eco: [detailed_route_num_drvs] router markers after the route"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} { error "eco: unrouted nets after the repair" }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# The written database is extracted in a session of its own, so that this session's wires stay
# as routed and the database can be written again below. The SDC is read again on the new
# parasitics, for the port budgets' reference registers.
flow::extract $::env(RESULTS_DIR)/5_4_eco_after.spef $::env(RESULTS_DIR)/5_route.odb
read_sdc $::env(FLOW_SDC_FILE)
flow::report_slack "repaired"
flow::report_clocks "repaired, extracted"
flow::report_port_skew "repaired, extracted"

# Setup and hold that the route left are repaired among the routed wires (flow/eco_routed.tcl),
# in two rounds at most, since each round's route moves its own nets again: on signoff-9's ECO
# database, 40 hold buffers and a clean route of their 74 nets took hold from -21.1 to +5.3 ps
# in a session of its own.
source [file join [file dirname [info script]] eco_routed.tcl]
for {set round 1} {$round <= 2} {incr round} {
    if {[sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
    set changed [flow::repair_routed $repair_route_args]
    puts "eco: round $round of the repair on the routed wires, $changed cells added, resized or moved"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    flow::extract $::env(RESULTS_DIR)/5_4_eco_routed_$round.spef $::env(RESULTS_DIR)/5_route.odb
    read_sdc $::env(FLOW_SDC_FILE)
    flow::report_slack "repaired on the routed wires, round $round"
}

# Setup that the route left is repaired by threshold-voltage swaps on the routed wires
# (flow/eco_vt.tcl): eco-5's route took setup from +5.6 ps on the repair's estimates to -3.9 ps
# on 2 ends, and 5 swaps on the same database and parasitics gave +2.3 ps with hold unchanged.
if {[sta::worst_slack -max] < 0.0} {
    source [file join [file dirname [info script]] eco_vt.tcl]
    set swapped [flow::vt_swap_setup 3.0 [expr {min(2.0, [sta::worst_slack -min])}]]
    puts "eco: $swapped data-path cells swapped to their SLVT twins on the routed wires"
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    flow::report_slack "swapped"
}
