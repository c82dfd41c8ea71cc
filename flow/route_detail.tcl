# ----------------------------------------------------------------------------
# route_detail.tcl: detailed routing and antenna count
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
thread_setup
load_corners route_global
set ::clock_tree_built 1
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route

# The router's passes are capped, so that a run whose violations stop
# falling still ends, with its markers counted below. On run 14 the first
# three passes took 13 to 16 minutes each, and the fifth under 3.
set drt_flags [list \
    -output_drc $report_dir/route_drc.rpt \
    -output_maze $out_dir/route_maze.log \
    -droute_end_iter 10 \
    -verbose 1]
detailed_route {*}$drt_flags

# Repair with sign-off parasitics, then the router lays the changed nets
source flow/eco.tcl
if {$::eco_needed} {
    detailed_route {*}$drt_flags
}

# The macro output nets were kept from repair. Antenna repair may put
# diodes on them, which a kept net would refuse (ODB-0373).
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# A diode added after detailed routing needs another routing pass. One
# round left 19 nets on run 18, so rounds of check, repair and routing go
# on until none is left, three at most.
for {set round 1} {$round <= 3} {incr round} {
    check_antennas
    set left [ant::antenna_violation_count]
    puts "antenna round $round: $left nets"
    if {$left == 0} {
        break
    }
    repair_antennas sg13g2_antennanp
    detailed_route {*}$drt_flags
}
check_antennas -report_file $report_dir/route_antennas.txt
extract_signoff $out_dir/eco_final
report_eco "after routing the repair, extracted"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $report_dir/route.txt
set handle [open $report w]
puts $handle "router violations [drt::detailed_route_num_drvs]"
puts $handle "antenna violations [ant::antenna_violation_count]"
close $handle

# dbWire getLength returns an unconverted uint64 pointer in Tcl, which
# stopped run 17 here (12:23) before route.odb was written; the router's
# log gives the wire length by layer. report_design_area writes to the log
# only.
report_design_area

# Violations left are reported, and sign-off judges them
if {[drt::detailed_route_num_drvs] || [ant::antenna_violation_count]} {
    puts "routing left violations, see $report"
}

write_db $out_dir/route.odb
