# ----------------------------------------------------------------------------
# eco.tcl    timing repair on the routed database
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)

# Extracted parasitics, read for each corner in its own right
proc flow::extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc flow::report_slack {label} {
    set setup [sta::worst_slack -max]
    set hold  [sta::worst_slack -min]
    puts [format "eco: %s setup %.1f ps (%d ends), hold %.1f ps (%d ends)" $label \
              $setup [sta::endpoint_violation_count max] $hold [sta::endpoint_violation_count min]]
    return [expr {$setup >= 0.0 && $hold >= 0.0}]
}

define_process_corner -ext_model_index 0 X
flow::extract $::env(RESULTS_DIR)/5_4_eco_before.spef
if {[flow::report_slack "routed"]} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    puts "eco: nothing to repair"
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set placed {}
foreach inst [[flow::block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

repair_timing_helper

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

# Wires of every net on a new, resized or moved cell are routed again.
set nets {}
foreach inst [[flow::block] getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] $net
    }
}
foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"

global_route -end_incremental

set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
if {![design_is_routed]} { error "eco: unrouted nets after the repair" }
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

flow::extract $::env(RESULTS_DIR)/5_4_eco_after.spef
flow::report_slack "repaired"
