# ----------------------------------------------------------------------------
# wire_rc.tcl    layer parasitics of the global-route estimate
# ----------------------------------------------------------------------------

# Source after setRC.tcl and clock_pre.tcl, ahead of estimate_parasitics -global_routing:
# set_wire_rc -clock -layer M5 copies M5's values when it runs. Cut resistances stay at the
# platform's, since they equal sign-off's and the extractor reads them from the database.

# Resistance: the extraction rules' wire resistance per um (RESOVER, minimum width). The routed
# wires of route-3 extract to within 1% of it.
#
# Capacitance: extracted capacitance per um of routed wire, by least squares over every net of
# route-3. The estimate adds an M2 stub from each pin to its gcell centre (twice the routed M2
# in all); it is costed as wire on purpose, because it stands in for the pin access that the
# router builds, about one V1 and one or two V2 per pin.
#
# M4 and M5 take the values of the clock's double-spaced nets (ports, tree roots and the delay
# chains inserted on them, 699 nets), 0.111 and 0.114 fF/um, because every register lies behind
# them. Signal wire extracts at 0.16 there, so the estimate costs it about 30% light per um.

set_layer_rc -layer M2 -resistance 2.971E-02 -capacitance 0.161
set_layer_rc -layer M3 -resistance 3.129E-02 -capacitance 0.149
set_layer_rc -layer M4 -resistance 1.804E-02 -capacitance 0.111
set_layer_rc -layer M5 -resistance 1.899E-02 -capacitance 0.114
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 0.176
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 0.204
