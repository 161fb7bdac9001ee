# ----------------------------------------------------------------------------
# gate_enable_slack.tcl    enable slack and clock arrival of every clock gate
# ----------------------------------------------------------------------------
#
# openroad -exit scripts/gate_enable_slack.tcl, with in the environment:
#   TIMING    a sign-off timing folder (build/signoff/NAME/timing/func/SS), whose sta.tcl names
#             the Liberty, database, parasitics and SDC of that corner
#   OUT       TSV file: gate, enable setup slack, clock-pin arrival and enable arrival, in ps

foreach variable {TIMING OUT} {
    if {![info exists ::env($variable)]} { error "gate_enable_slack: $variable is not set" }
}
set source [open $::env(TIMING)/sta.tcl]
set text [read $source]
close $source
foreach key {libs sdc vars} {
    if {![regexp "set ::so::$key \\\[list (\[^\\\]\]*)\\\]" $text -> value]} {
        error "gate_enable_slack: no $key in $::env(TIMING)/sta.tcl"
    }
    set setting($key) [lmap item $value { string trim $item \" }]
}
foreach key {odb spef helper} {
    if {![regexp "set ::so::$key \"(\[^\"\]*)\"" $text -> value]} {
        error "gate_enable_slack: no $key in $::env(TIMING)/sta.tcl"
    }
    set setting($key) $value
}

suppress_message STA 1212
foreach library $setting(libs) { read_liberty $library }
read_db $setting(odb)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $setting(spef)] 1]
read_spef $setting(spef)
sta::set_path_divider /
foreach {name value} $setting(vars) { set ::env($name) $value }
source $setting(helper)
set ::clock_tree_built 1
foreach file $setting(sdc) { source $file }

set out [open $::env(OUT) w]
puts $out "gate\tena_slack_ps\tclk_arrival_ps\tena_arrival_ps"
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set cell [get_cells [$inst getName]]
    set enable [get_pins -of_objects $cell -filter "name==ENA"]
    set clock [get_pins -of_objects $cell -filter "name==CLK"]
    puts $out [join [list [string map {\\ {}} [$inst getName]] [get_property $enable slack_max] \
                         [get_property $clock arrival_max_rise] [get_property $enable arrival_max_rise]] \t]
    incr count
}
close $out
if {!$count} { error "gate_enable_slack: no clock gates in $setting(odb)" }
puts "gate_enable_slack: $count gates"
