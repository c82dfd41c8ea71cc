# ----------------------------------------------------------------------------
# eco.tcl: repair with sign-off parasitics inside the detailed route
# ----------------------------------------------------------------------------

# Sourced by route_detail.tcl after the first detailed route. The router
# reads a routed database of an earlier session back wrongly: on run 18 it
# took paths with extension points for non-orthogonal wires (DRT-1010),
# and with those nets laid again it still counted 1.19 million shorts and
# spacing faults in wires that had none. So the repair runs in the session
# that routed the block, whose router keeps its own copy of the routes and
# follows the changes to the netlist, as it does for antenna diodes.

set eco_report $report_dir/eco_stages.txt
file delete $eco_report
proc report_eco {title} {
    set handle [open $::eco_report a]
    puts $handle "$title ([clock format [clock seconds] -format %H:%M:%S])"
    foreach corner {slow fast} {
        puts $handle [format "  %-4s wns %7.2f ns  tns %9.1f ns  hold %6.2f ns  hold tns %8.1f ns" $corner \
            [corner_slack $corner max] [corner_tns $corner max] \
            [corner_slack $corner min] [corner_tns $corner min]]
    }
    puts $handle [format "  cells %d" [llength [get_cells *]]]
    close $handle
}

extract_signoff $out_dir/eco_routed
report_eco "routed, extracted"

# A block that meets setup and hold at both corners as sign-off extracts it
# is left as routed: every repair here costs a second detailed route.
set ::eco_needed 0
foreach corner {slow fast} {
    if {[corner_slack $corner max] < 0 || [corner_slack $corner min] < 0} {
        set ::eco_needed 1
    }
}
set eco_skip ""
if {!$::eco_needed} {
    set eco_skip "no repair: setup and hold met at both corners"
}

# ECO=0 in the environment leaves a failing block as routed, so that a run
# can be signed off as routed with a single detailed route
if {$::eco_needed && [info exists ::env(ECO)] && $::env(ECO) eq "0"} {
    set ::eco_needed 0
    set eco_skip "no repair: ECO=0"
}
if {!$::eco_needed} {
    set handle [open $eco_report a]
    puts $handle $eco_skip
    close $handle
    return
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

snapshot_cells
global_route -start_incremental

# Sizing only. On run 18's trial, repair_design here added 1,086 buffers
# against estimated wires for their new nets; routed, some of them drove
# up to 469 fF (wire23962, a buf_1 at 2.4 ns of slew), and sign-off read
# -2.93 ns where the stage had read -0.81 ns.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_buffering
report_eco "after repair_timing -setup without buffering"
repair_timing -hold -hold_margin 0.05
report_eco "after repair_timing -hold"

legalize_changed
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt

# Cells that the repair added or resized
set added 0
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::cell_masters $name]} {
        incr added
    } elseif {[dict get $::cell_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set handle [open $eco_report a]
puts $handle "cells added $added, resized $resized"
close $handle
