# ----------------------------------------------------------------------------
# estimate_gap.tcl: worst routed paths against placement estimates
# ----------------------------------------------------------------------------

# FLOW_DIR=<flow folder> STAGE=<checkpoint, final by default> SPEF=<its
#     slow-corner SPEF> OUT=<tsv> openroad -exit
#     -no_init -threads 4 flow/analysis/estimate_gap.tcl, from the
#     repository's top. Times the routed database twice, with the SPEF and
#     with the flow's placement estimates, and prints for the worst routed
#     setup endpoints both slacks and the half-perimeter length of the nets
#     on the path.

source flow/settings.tcl
source flow/load.tcl
thread_setup

load_checkpoint [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set ::clock_tree_built 1
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route

set spef $::env(SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Half-perimeter of a net, in um
proc net_length {sta_net} {
    set net [sta::sta_to_db_net $sta_net]
    if {$net eq "NULL"} {
        error "net [get_full_name $sta_net] not in the database"
    }
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double($unit)}]
}

set limit 200
set ends {}
set lengths {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0] {
    set end [get_full_name [get_property $path endpoint]]
    set hpwl 0.0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        set hpwl [expr {$hpwl + [net_length $net]}]
    }
    lappend ends $end
    dict set lengths $end [list [expr {[$path slack] * 1e9}] $hpwl \
        [get_full_name [get_property $path startpoint]]]
}
if {![llength $ends]} {
    error "no failing routed setup path to compare"
}

# Same endpoints with the placement estimates
estimate_parasitics -placement
set handle [open $::env(OUT) w]
puts $handle "endpoint\tslack_routed_ns\tslack_estimate_ns\tloss_ns\thpwl_um\tstartpoint"
foreach end $ends {
    lassign [dict get $lengths $end] slack hpwl start
    set pin [get_pins -quiet $end]
    if {![llength $pin]} {
        set pin [get_ports $end]
    }
    set estimate [get_property $pin slack_max]
    puts $handle [format "%s\t%.3f\t%.3f\t%.3f\t%.0f\t%s" $end $slack $estimate \
        [expr {$estimate - $slack}] $hpwl $start]
}
close $handle
