# ----------------------------------------------------------------------------
# be_eco.tcl: procedures of the repair stages on a routed block
# ----------------------------------------------------------------------------

# Pins and places of a signal net's cells, to find the nets whose wires no
# longer fit after a repair
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
            [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

# Signature of every signal net of the block
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        dict set signatures [$net getName] [net_signature $net]
    }
    return $signatures
}

# Takes out the wires of every signal net that is new or whose signature
# changed, so that the incremental global route and the router lay them
# again; returns their count
proc reroute_changed {signatures} {
    set changed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    return $changed
}
