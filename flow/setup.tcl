# ----------------------------------------------------------------------------
# setup.tcl    shared queries of the erigeron_roi layout scripts
# ----------------------------------------------------------------------------

namespace eval flow {}

proc flow::block {} {
    return [ord::get_db_block]
}

proc flow::um {dbu} {
    return [expr {double($dbu) / [[flow::block] getDbUnitsPerMicron]}]
}

proc flow::dbu {um} {
    return [expr {round($um * [[flow::block] getDbUnitsPerMicron])}]
}

proc flow::snap {value pitch {offset 0.0}} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc flow::snap_down {value pitch {offset 0.0}} {
    return [expr {$offset + floor(($value - $offset) / $pitch + 1e-9) * $pitch}]
}

# Box as {x0 y0 x1 y1} in microns
proc flow::box_um {box} {
    return [list [flow::um [$box xMin]] [flow::um [$box yMin]] [flow::um [$box xMax]] [flow::um [$box yMax]]]
}

proc flow::core {} {
    return [flow::box_um [[flow::block] getCoreArea]]
}

proc flow::die {} {
    return [flow::box_um [[flow::block] getDieArea]]
}

# Instances whose master and name match the glob patterns, sorted by name
proc flow::instances {master_pattern {name_pattern *}} {
    set found {}
    foreach inst [[flow::block] getInsts] {
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {![string match $name_pattern [$inst getName]]} continue
        lappend found [list [$inst getName] $inst]
    }
    set sorted {}
    foreach pair [lsort -dictionary -index 0 $found] { lappend sorted [lindex $pair 1] }
    return $sorted
}

# The one instance of a macro, found by master and instance path
proc flow::macro {master name_pattern} {
    set found [flow::instances $master $name_pattern]
    if {[llength $found] != 1} {
        error "flow: expected one $master matching $name_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# Top ports of a bus or scalar in index order; bits named NAME[i]
proc flow::ports {name} {
    set found {}
    foreach bterm [[flow::block] getBTerms] {
        set port [$bterm getName]
        if {$port eq $name} {
            lappend found [list -1 $bterm]
        } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> index]} {
            lappend found [list $index $bterm]
        }
    }
    if {![llength $found]} { error "flow: no port named $name" }
    set sorted {}
    foreach pair [lsort -integer -index 0 $found] { lappend sorted [lindex $pair 1] }
    return $sorted
}

# Port bits of several interface signals, in the order given; NAME[i] picks one bit
proc flow::interface {names} {
    set bterms {}
    foreach name $names {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
            set bterm [[flow::block] findBTerm $name]
            if {$bterm eq "NULL"} { error "flow: no port named $name" }
            lappend bterms $bterm
        } else {
            lappend bterms {*}[flow::ports $name]
        }
    }
    return $bterms
}

proc flow::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "flow: no master named $name" }
    return $master
}
