# ----------------------------------------------------------------------------
# stage_paths.tcl: worst paths into each lane stage at placement
# ----------------------------------------------------------------------------

# FLOW_DIR=<flow folder> OUT=<tsv> openroad -exit -no_init -threads 4 \
#     flow/analysis/stage_paths.tcl, from the repository's top. Reads the
#     placed database with the flow's wire estimates and prints, for the
#     input, grid and cut registers of every lane and for the dispatch, the worst
#     setup path with its slack, logic depth (cells other than buffers and
#     inverters), cell count and the distance between its two registers.

source flow/settings.tcl
source flow/load.tcl
thread_setup

load_checkpoint place
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route
estimate_parasitics -placement

# Class, cells, data pins of their registers and clock gates
set classes {}
for {set lane 0} {$lane < 4} {incr lane} {
    lappend classes "lane $lane input" "g_lane?$lane?.u_lane.input_* g_lane?$lane?.u_lane.u_input_gate.*"
    lappend classes "lane $lane grid" "g_lane?$lane?.u_lane.u_grid.*"
    lappend classes "lane $lane cut" "g_lane?$lane?.u_lane.u_cut.*"
}
lappend classes "dispatch flags" "u_dispatch.offer* u_dispatch.broadcast_valid* u_dispatch.skid_valid*"
lappend classes "dispatch gates" "u_dispatch.u_broadcast_gate.* u_dispatch.u_skid_gate.*"
lappend classes "dispatch record" "u_dispatch.broadcast_record* u_dispatch.skid_record*"

set handle [open $::env(OUT) w]
puts $handle "class\tslack_ns\tdepth\tcells\tdistance_um\tstartpoint\tendpoint"
foreach {class pattern} $classes {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
        continue
    }
    set pins {}
    foreach pin [get_pins -quiet -of_objects $cells -filter "direction == input"] {
        if {[string match */D [get_full_name $pin]] || [string match */GATE [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set paths [sta::find_timing_paths -path_delay max -to $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "$class: no timed path"
    }
    set path [lindex $paths 0]
    set depth 0
    set count 0
    set seen {}
    foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        set name [get_full_name $cell]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        incr count
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            incr depth
        }
    }
    # Start and end registers are not logic
    incr depth -2
    set start [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    set end [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    set distance 0.0
    if {$start ne "NULL" && $end ne "NULL"} {
        lassign [$start getLocation] x0 y0
        lassign [$end getLocation] x1 y1
        set unit [[ord::get_db_tech] getDbUnitsPerMicron]
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($unit)}]
    }
    puts $handle [format "%s\t%.3f\t%d\t%d\t%.0f\t%s\t%s" $class [expr {[$path slack] * 1e9}] $depth $count \
        $distance [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $handle
