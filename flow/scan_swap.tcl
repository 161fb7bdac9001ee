# ----------------------------------------------------------------------------
# scan_swap.tcl    flops swapped to SDFH scan flops
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] setup.tcl]

# OpenROAD's scan_replace does not work with ASAP7, so each DFFHQN is replaced by the SDFH of the
# same drive and Vt, keeping its name, place and nets. SE goes to scan_en at once and SI stays
# open until the chains are stitched after global placement. SDFH has only QN, as DFFHQN.
proc flow::replace_master {inst master} {
    set block [flow::block]
    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        dict set nets [[$iterm getMTerm] getName] $net
    }
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set twin [odb::dbInst_create $block $master $name]
    $twin setLocation {*}$location
    $twin setOrient $orient
    $twin setPlacementStatus $status
    dict for {pin net} $nets {
        set iterm [$twin findITerm $pin]
        if {$iterm eq "NULL"} { error "scan: $pin of $name has no twin on [$master getName]" }
        $iterm connect $net
    }
    return $twin
}

set scan_enable [[[flow::block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan: scan_en drives no net"
}

set swapped 0
set plain {}
foreach inst [[flow::block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        set twin [flow::replace_master $inst [flow::master SDFHx${drive}_ASAP7_75t_$vt]]
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
        lappend plain "[$inst getName] $master"
    }
}

set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
puts $report "swapped $swapped"
puts $report "left [llength $plain]"
foreach line $plain { puts $report "left $line" }
close $report
puts "scan: $swapped flops swapped to SDFH, [llength $plain] sequential cells left plain"
if {[llength $plain]} {
    utl::warn FLW 2 "scan: sequential cells without a scan twin are listed in scan_swap.txt"
}
