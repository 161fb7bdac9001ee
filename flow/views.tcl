# ----------------------------------------------------------------------------
# views.tcl    hand-off views of the block, one kind a session
# ----------------------------------------------------------------------------

# One session for each kind of view. A timing model is written with its own corner alone:
# with several loaded, it takes the slow corner's clock to output at the fast corner too,
# which hides hold misses at the top.

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's own stages leave the scan enable free. The views hold it as sign-off does.
unset -nocomplain ::env(FLOW_SCAN_ENABLE_FREE)

set view     $::env(FLOW_VIEW)
set folder   $::env(FLOW_VIEWS_DIR)
set work     $folder/work
set database $::env(FLOW_VIEWS_DATABASE)
set design   $::env(DESIGN_NAME)
set corners  {slow typical fast}
file mkdir $work

set libraries [dict create slow    $::env(SLOW_LIB_FILES) \
                           typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
                           fast    $::env(FAST_LIB_FILES)]

# ----------------------------------------------------------------------------
# Abstract, netlist and parasitics
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
    foreach library [dict get $libraries slow] { read_liberty $library }
    read_db $database

    source [file join [file dirname [info script]] .. scripts views_abstract.tcl]
    write_abstract_lef -bloat_occupied_layers $work/bloated.lef
    set shapes [views::write_abstract $work/bloated.lef $folder/$design.lef $::env(MAX_ROUTING_LAYER)]
    puts "views: obstructions by layer: $shapes"

    write_verilog -remove_cells [find_physical_only_masters] $folder/$design.v

    # The platform has one set of extraction rules, so every corner gets the same parasitics.
    # A database without wires (a test copy of a placed stage) takes placement estimates.
    set spef $folder/${design}_[lindex $corners 0].spef
    if {$::env(FLOW_VIEWS_PARASITICS) eq "placement"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement -spef_file $spef
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    if {[file size $spef] < 1000} { error "views: no parasitics in $spef" }
    foreach corner [lrange $corners 1 end] {
        file copy -force $spef $folder/${design}_$corner.spef
    }
    puts "views: $design.lef, $design.v and [llength $corners] SPEF files written"
    exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode, resolved
# ----------------------------------------------------------------------------

# The mode's SDC takes its port budgets from the sign-off helper's mean clock arrival. Read
# with all three corners and their parasitics, the helper names one reference register for
# every corner, and write_sdc then gives plain commands with numbers and names.
if {$view in {func shift}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach library [dict get $libraries $corner] { read_liberty -corner $corner $library }
    }
    read_db $database
    foreach corner $corners {
        read_spef -corner $corner $folder/${design}_$corner.spef
    }

    set ::clock_tree_built 1
    read_sdc [file dirname $::env(FLOW_SDC_FILE)]/$view.sdc

    set slacks [open $work/${view}_slacks.txt w]
    foreach corner $corners {
        foreach side {max min} {
            set slack [sta::worst_slack -corner $corner -$side]
            puts $slacks "$corner $side $slack"
            puts "views: $view $corner worst slack $side $slack"
        }
    }
    close $slacks

    # write_sdc repeats a macro's derate once for each corner's copy of its library
    write_sdc -no_timestamp $work/${view}_written.sdc
    set handle [open $work/${view}_written.sdc]
    set lines {}
    foreach line [split [string trimright [read $handle] "\n"] "\n"] {
        if {[string match "set_timing_derate *" $line] && $line in $lines} continue
        lappend lines $line
    }
    close $handle
    set text [join $lines "\n"]\n
    regsub {^(#+\n)?# Created by write_sdc\n(#+\n)?} $text "" text
    set handle [open $folder/${design}_$view.sdc w]
    puts $handle "# ${design}_$view.sdc    $view mode of $design, resolved by flow/views.tcl"
    puts $handle "# from constraints/$view.sdc on [file tail $database], in ps and fF"
    puts $handle "set_units -time ps -capacitance fF"
    puts -nonewline $handle $text
    close $handle

    # The timing models take the functional mode without its driving cell, which
    # write_timing_model would otherwise count into every arc from an input.
    if {$view eq "func"} {
        regsub -all -line {^set_driving_cell .*\n} $text "" text
        set handle [open $work/model.sdc w]
        puts -nonewline $handle $text
        close $handle
    }
    puts "views: ${design}_$view.sdc written"
    exit
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

foreach library [dict get $libraries $view] { read_liberty $library }
read_db $database
read_spef $folder/${design}_$view.spef
read_sdc $work/model.sdc

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name ${design}_$view -cell_name $design $work/${design}_$view.lib

# write_timing_model gives the supply pins as signal inputs. They become pg_pins on the
# library's own voltage.
set handle [open $work/${design}_$view.lib]
set text [read $handle]
close $handle
if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> voltage]} {
    error "views: no nom_voltage in the $view timing model"
}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    lappend supplies "  voltage_map ($name, [expr {$type eq "POWER" ? $voltage : 0}]);"
    set pin "pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set pg "pg_pin(\"$name\") {\n      pg_type : primary_[string tolower $type];\n      voltage_name : $name;\n    }"
    if {[regsub $pin $text $pg text] != 1} { error "views: no supply pin $name in the $view timing model" }
}
regsub -line {^(\s*nom_voltage\s*:.*)$} $text "\\1\n[join $supplies \n]" text
set handle [open $folder/${design}_$view.lib w]
puts $handle "/* ${design}_$view.lib    $view corner timing model of $design, written by flow/views.tcl */"
puts -nonewline $handle $text
close $handle
puts "views: ${design}_$view.lib written"
