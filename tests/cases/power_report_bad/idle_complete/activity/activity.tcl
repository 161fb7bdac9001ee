set "::so::activity(u_nms.u_iou.width_a_1\[0\]\$_DFF_P_.QN)" {1e+07 0.5}
set "::so::activity(u_nms.u_iou.width_a_1\[0\]\$_DFF_P_.CLK)" {5e+07 0.5}

foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
