# ----------------------------------------------------------------------------
# grt_post.tcl    port-register skew on the global route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] port_skew.tcl]
estimate_parasitics -global_routing
flow::report_port_skew "global route"
