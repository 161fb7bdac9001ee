# ----------------------------------------------------------------------------
# views.tcl    abstract, netlist, parasitics and timing models of the block
# ----------------------------------------------------------------------------

# One session for each view: with several corners loaded, a timing model takes the slow
# corner's clock to output at the fast corner too, which hides hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl

set view    $::env(FLOW_VIEW)
set folder  $::env(FLOW_VIEWS_DIR)
set design  $::env(DESIGN_NAME)
set corners {slow typical fast}

set libraries [dict create slow    $::env(SLOW_LIB_FILES) \
                           typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
                           fast    $::env(FAST_LIB_FILES)]
set corner [expr {$view eq "abstract" ? "slow" : $view}]
foreach library [dict get $libraries $corner] { read_liberty $library }
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_abstract_lef $folder/$design.lef
    write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v

    # The platform has one set of extraction rules, so every corner gets the same parasitics.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    foreach corner $corners {
        write_spef $folder/${design}_$corner.spef
        if {![file size $folder/${design}_$corner.spef]} { error "views: empty SPEF for $corner" }
    }

    # The model SDC is func.sdc without its driving cell, which write_timing_model would
    # otherwise count into every arc from an input.
    set sdc [open $::env(FLOW_SDC_FILE)]
    set text [read $sdc]
    close $sdc
    regsub -all -line {^set_driving_cell .*$} $text "" text
    set model [open $folder/${design}_model.sdc w]
    puts -nonewline $model $text
    close $model
    puts "views: $design.lef, $design.v and [llength $corners] SPEF files written"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $folder/${design}_model.sdc
read_spef $folder/${design}_$view.spef

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$view -cell_name $design $folder/${design}_$view.lib
puts "views: ${design}_$view.lib written"
