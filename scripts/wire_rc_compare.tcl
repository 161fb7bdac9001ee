# ----------------------------------------------------------------------------
# wire_rc_compare.tcl    clock, slack and wire parasitics of one database
# ----------------------------------------------------------------------------

# Without WIRE_RC_SPEF the parasitics are the global-route estimate, after the platform's
# setRC.tcl and then WIRE_RC_FILE, if given. WIRE_RC_CORNER is slow, fast or both.
set database $::env(WIRE_RC_DATABASE)
set corner   $::env(WIRE_RC_CORNER)
set out      $::env(WIRE_RC_OUT)
set spef     [expr {[info exists ::env(WIRE_RC_SPEF)] ? $::env(WIRE_RC_SPEF) : ""}]
set rc_file  [expr {[info exists ::env(WIRE_RC_FILE)] ? $::env(WIRE_RC_FILE) : ""}]
file mkdir $out

# Liberty of the flow's corners: LVT and SLVT cells, macros by their typical view. With "both",
# the two corners share one session, as in the flow's repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners [expr {$corner eq "both" ? {slow fast} : [list $corner]}]
define_corners {*}$corners
foreach name $corners {
    set tag [dict get {slow SS fast FF} $name]
    foreach vt {LVT SLVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            set found [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
            if {[llength $found] != 1} { error "wire_rc: expected one $group $vt $tag library, found $found" }
            read_liberty -corner $name $found
        }
    }
    read_liberty -corner $name $lib_dir/fakeram_256x64.lib
    read_liberty -corner $name $lib_dir/fakeregfile_64x64.lib
}

read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$rc_file ne ""} { source $rc_file }

proc parasitics {} {
    if {$::spef ne ""} {
        foreach name $::corners { read_spef -corner $name $::spef }
    } elseif {[info exists ::env(WIRE_RC_WRITE_SPEF)]} {
        estimate_parasitics -global_routing -spef_file $::out/estimate.spef
    } else {
        estimate_parasitics -global_routing
    }
}

# The SDC places port budgets at the registers' mean clock arrival, so the parasitics go in
# ahead of it, and again after it, since its set_load comes after the first read.
# WIRE_RC_SDC_FIRST reads the SDC first, as the ECO stage does.
if {![info exists ::env(WIRE_RC_SDC_FIRST)]} { parasitics }
set ::env(FLOW_SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(WIRE_RC_SDC)
parasitics

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

set handle [open $out/ends.csv w]
puts $handle "end,setup,hold"
foreach pin [sta::endpoints] {
    puts $handle [format "%s,%s,%s" [get_full_name $pin] [get_property $pin slack_max] [get_property $pin slack_min]]
}
close $handle

set handle [open $out/summary.csv w]
puts $handle "figure,value"
puts $handle [format "setup_wns,%.3f" [sta::worst_slack -max]]
puts $handle [format "hold_wns,%.3f" [sta::worst_slack -min]]
puts $handle [format "setup_ends,%d" [sta::endpoint_violation_count max]]
puts $handle [format "hold_ends,%d" [sta::endpoint_violation_count min]]
if {[info commands at_mean_arrival] ne ""} {
    foreach clock {clk ring_clk} {
        puts $handle "reference_$clock,[get_full_name [lindex [at_mean_arrival $clock] end]]"
    }
}
close $handle

# ----------------------------------------------------------------------------
# Clock arrival at every register
# ----------------------------------------------------------------------------

proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_port {net} {
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set inst [driver $net]
        if {$inst eq ""} { return "" }
        set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

set block [ord::get_db_block]
set handle [open $out/clock.csv w]
puts $handle "register,clock,late,early"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [is_gate $inst]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set port [clock_port [$clock_pin getNet]]
    if {$port eq ""} continue
    set pin [get_pins "[$inst getName]/CLK"]
    puts $handle [format "%s,%s,%.3f,%.3f" [$inst getName] $port \
                      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
close $handle

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

set handle [open $out/nets.csv w]
puts $handle "net,type,rule,pins"
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set rule [expr {[$net getNonDefaultRule] eq "NULL" ? "" : [[$net getNonDefaultRule] getName]}]
    puts $handle [format "%s,%s,%s,%d" [$net getName] $type $rule [$net getITermCount]]
}
close $handle

# Netlist without fill, to show that both databases hold the same cells
set handle [open $out/cells.txt w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
    puts $handle "[$inst getName] $master"
}
close $handle

puts "wire_rc: $corner [file tail $database] written to $out"
