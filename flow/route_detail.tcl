# ----------------------------------------------------------------------------
# route_detail.tcl: detailed routing, antenna rounds and the routed reading
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
source flow/be_route.tcl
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

# The macro output nets were kept from repair. Antenna repair may put
# diodes on them, which a kept net would refuse (ODB-0373).
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}

# A diode added after detailed routing needs another routing pass. The
# global-route stage repairs antennas with a ratio margin, so that few nets
# are left for these rounds; they go on until none is left, three at most.
antenna_rounds $report_dir/route_antenna_rounds.txt 3 $drt_flags
check_antennas -report_file $report_dir/route_antennas.txt

set report $report_dir/route.txt
set handle [open $report w]
puts $handle "router violations [drt::detailed_route_num_drvs]"
puts $handle "antenna violations [ant::antenna_violation_count]"
close $handle
if {[drt::detailed_route_num_drvs] || [ant::antenna_violation_count]} {
    puts "routing left violations, see $report"
}

# The database is written before any extraction. extract_parasitics drops
# the router's patches from the stored wires: runs 19 and 21 extracted in
# this stage before writing route.odb, and sign-off's routing check then
# found 19,476 and 19,097 markers, nearly all minimum-area faults.
write_db $out_dir/route.odb

# dbWire getLength returns an unconverted uint64 pointer in Tcl, which
# stopped run 17 here (12:23) before route.odb was written; the router's
# log gives the wire length by layer. report_design_area writes to the log
# only.
report_design_area

# Sign-off's extraction of the routed block, which the repair stage reads
set eco_report $report_dir/route_stages.txt
file delete $eco_report
extract_signoff $out_dir/route
report_eco $eco_report "routed, extracted"
