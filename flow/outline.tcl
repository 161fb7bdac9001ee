# ----------------------------------------------------------------------------
# outline.tcl    die and core outline from the synthesized area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]
read_db $::env(RESULTS_DIR)/1_synth.odb

set utilization $::env(FLOORPLAN_UTILIZATION)
set aspect      $::env(FLOORPLAN_ASPECT)
set margin      $::env(FLOORPLAN_MARGIN)
set row_pitch   0.54
set column_pitch 0.432

# Cell and macro area
# Flops are counted at the size of their scan twin, because scan_swap.tcl replaces them
# right after the floorplan is made and utilization is judged after that.
set cell_area  0.0
set macro_area 0.0
set cells  0
set flops  0
set macros 0
foreach inst [[flow::block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow::um [$master getWidth]] * [flow::um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [flow::master SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[flow::um [$twin getWidth]] * [flow::um [$twin getHeight]]}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
}

# Core of the wanted utilization and aspect
set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [expr {sqrt($core_area * $aspect)}]
set core_height [expr {$core_width / $aspect}]
set core_width  [flow::snap $core_width $column_pitch]
set core_height [flow::snap $core_height $row_pitch]
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]
set achieved    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "outline: %d cells (%d flops at scan size) %.1f um2, %d macros %.1f um2" \
          $cells $flops $cell_area $macros $macro_area]
puts [format "outline: core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height [expr {100 * $achieved}]]

set out [open $::env(FLOW_OUTLINE) w]
puts $out "# outline.mk    written by flow/outline.tcl from the synthesized netlist"
puts $out [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts $out [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin \
               [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
