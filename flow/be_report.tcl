# ----------------------------------------------------------------------------
# be_report.tcl: timing of one back-end checkpoint in one mode
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
thread_setup

set stage $::env(STAGE)
set mode  $::env(MODE)
load_corners $stage
set ::clock_tree_built 1
set_rc
set_routing_layers -signal $min_route-$max_route

# Placed wires are estimated, routed ones extracted as sign-off extracts
# them: the kit's rules, capacitance times 1.12 slow and 0.88 fast. The
# parasitics come before the constraints, which choose the reference pin
# of the port budgets from the clock arrivals at the time they are read.
if {$stage eq "cts"} {
    set parasitics "estimated from placement"
    estimate_parasitics -placement
} else {
    set parasitics "extracted with the kit's rules, capacitance x1.12 slow, x0.88 fast"
    extract_signoff $out_dir/${stage}_$mode
}
read_constraints $mode
check_constraints $mode

set report $report_dir/${stage}_${mode}_timing.txt
set handle [open $report w]
puts $handle "$stage, mode $mode, parasitics $parasitics"
foreach corner {slow fast} {
    puts $handle [format "  %-4s wns %7.2f ns  tns %9.1f ns  hold %6.2f ns  hold tns %8.1f ns" $corner \
        [corner_slack $corner max] [corner_tns $corner max] \
        [corner_slack $corner min] [corner_tns $corner min]]
}
close $handle

foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -format summary >> $report
}
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -scenes fast -fields {slew cap fanout} -digits 3 >> $report

# Recovery and removal
report_checks -path_delay max -path_group asynchronous -group_path_count 3 -format summary >> $report
report_checks -path_delay min -path_group asynchronous -group_path_count 3 -format summary >> $report

report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set handle [open $report]
puts [read $handle]
close $handle
