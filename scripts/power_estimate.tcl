# ----------------------------------------------------------------------------
# power_estimate.tcl    instance power of a layout stage before routing
# ----------------------------------------------------------------------------
#
# openroad -exit scripts/power_estimate.tcl, with in the environment:
#   DB        the stage's database
#   RUN       a sign-off power run folder on the same netlist, whose activity/activity.tcl
#             gives every pin's activity
#   OUT       folder for power/instances.tsv, laid out as a sign-off power run's
#   WIRES     global_route (estimate on a fresh global route) or placement
# The power is the timer's at TT, as in the sign-off power check, with the stage's estimated
# wires in place of extracted ones. Ports get the specification's driver and load.

foreach variable {DB RUN OUT WIRES} {
    if {![info exists ::env($variable)]} { error "power_estimate: $variable is not set" }
}
set run $::env(RUN)
if {![file readable $run/activity/activity.tcl]} { error "power_estimate: no $run/activity/activity.tcl" }

set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
        if {[llength $found] != 1} { error "power_estimate: no single TT Liberty for $group $vt" }
        read_liberty [lindex $found 0]
    }
}
read_liberty $library_dir/fakeram_256x64.lib
read_liberty $library_dir/fakeregfile_64x64.lib
read_db $::env(DB)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(WIRES) eq "global_route"} {
    source [file join [file dirname [info script]] .. flow grt_layers.tcl]
    global_route -congestion_iterations 30
    estimate_parasitics -global_routing
} elseif {$::env(WIRES) eq "placement"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    error "power_estimate: WIRES must be global_route or placement"
}

set_cmd_units -time ns -capacitance pF -resistance kOhm
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 0.005 [all_outputs]
namespace eval ::so {}
source $run/activity/activity.tcl

file mkdir $::env(OUT)/power
set table [open $::env(OUT)/power/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set unannotated 0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[lindex [get_property $pin activity] 2] ne "user"} { incr unannotated }
    }
}
close $table
file delete -force $::env(OUT)/activity
file link -symbolic $::env(OUT)/activity [file normalize $run/activity]
puts "power_estimate: $unannotated pins without activity from the run"
