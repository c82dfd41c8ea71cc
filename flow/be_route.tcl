# ----------------------------------------------------------------------------
# be_route.tcl: procedures of the route and repair stages
# ----------------------------------------------------------------------------

# Setup and hold of both corners, appended to a stage's report
proc report_eco {file title} {
    set handle [open $file a]
    puts $handle "$title ([clock format [clock seconds] -format %H:%M:%S])"
    foreach corner {slow fast} {
        puts $handle [format "  %-4s wns %7.2f ns  tns %9.1f ns  hold %6.2f ns  hold tns %8.1f ns" $corner \
            [corner_slack $corner max] [corner_tns $corner max] \
            [corner_slack $corner min] [corner_tns $corner min]]
    }
    puts $handle [format "  cells %d" [llength [get_cells *]]]
    close $handle
}

# Rounds of antenna check, repair and detailed routing on a routed block,
# until no net is left or after the given number of rounds; each round's
# count goes to the file
proc antenna_rounds {file rounds drt_flags} {
    set handle [open $file w]
    for {set round 1} {$round <= $rounds} {incr round} {
        check_antennas
        set left [ant::antenna_violation_count]
        puts $handle "round $round: $left nets"
        flush $handle
        if {$left == 0} {
            break
        }
        repair_antennas sg13g2_antennanp
        detailed_route {*}$drt_flags
    }
    check_antennas
    puts $handle "left: [ant::antenna_violation_count] nets"
    close $handle
}
