# ----------------------------------------------------------------------------
# wire_rc_layers.tcl    global-route estimate split by layer, per net
# ----------------------------------------------------------------------------

# The estimate is linear in each layer's resistance and capacitance. With one layer at 1 kohm/um
# and 1 fF/um and every other layer and cut at zero, each net's SPEF totals give the length that
# the estimate lays on that layer. A cut at 1 kohm gives its cut count.
set database $::env(WIRE_RC_DATABASE)
set out      $::env(WIRE_RC_OUT)
file mkdir $out

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach vt {LVT SLVT} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $database

set metals {M1 M2 M3 M4 M5 M6 M7}
set cuts   {V1 V2 V3 V4 V5 V6}

proc clear {} {
    foreach layer $::metals { set_layer_rc -layer $layer -resistance 0 -capacitance 0 }
    foreach cut $::cuts { set_layer_rc -via $cut -resistance 0 }
}

foreach layer $metals {
    clear
    set_layer_rc -layer $layer -resistance 1 -capacitance 1
    estimate_parasitics -global_routing -spef_file $out/$layer.spef
}
foreach cut $cuts {
    clear
    set_layer_rc -via $cut -resistance 1
    estimate_parasitics -global_routing -spef_file $out/$cut.spef
}
puts "wire_rc: layer split of [file tail $database] written to $out"
