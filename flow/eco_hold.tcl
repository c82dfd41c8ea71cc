# ----------------------------------------------------------------------------
# eco_hold.tcl: hold at the fast corner, timed as sign-off times it
# ----------------------------------------------------------------------------

# The port budgets are referred to the register clock pin whose arrival
# lies nearest the mean, and the constraints choose that pin from the
# corners that the session has loaded. Sign-off loads one corner a
# session; the flow's stages load both and choose a pin that suits both.
# On run 25's repaired block the flow read output hold at the fast corner
# +0.07 ns at piece_data[117], a session with the fast corner alone
# -0.14 ns, and sign-off -0.02 ns on 13 output ports. This stage loads the
# fast corner alone, repairs what misses hold there, and routes the
# changed nets again. Setup at the slow corner is left to sign-off: the
# output ports that miss hold have the slow corner's output budget of
# 3.6 ns and more than 1 ns of setup slack.

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
source flow/be_route.tcl
source flow/be_eco.tcl
thread_setup
read_db $out_dir/eco_setup.odb
define_corners fast
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
set ::clock_tree_built 1

# The extraction is read before the constraints, since the constraints
# choose their reference pin from the clock arrivals at the time they are
# read: without wires the probe of run 25 chose a pin 0.11 ns later than
# sign-off's.
read_spef -corner fast $out_dir/eco_setup_fast.spef
read_constraints func
set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

set hold_report $report_dir/eco_hold_stages.txt
file delete $hold_report
proc hold_note {text} {
    set handle [open $::hold_report a]
    puts $handle $text
    close $handle
    puts "eco_hold: $text"
}
proc hold_line {title} {
    hold_note [format "%s: fast hold %6.3f ns, hold tns %7.3f ns, setup %6.2f ns, cells %d" $title \
        [corner_slack fast min] [corner_tns fast min] [corner_slack fast max] \
        [llength [get_cells *]]]
}

# The fitted wire values are written for both corners together, so new
# nets take their pins' load alone until they are routed and extracted;
# every other net keeps the setup stage's extraction.
hold_line "repaired block, fast corner alone"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format summary \
    > $report_dir/eco_hold_before.txt

if {[corner_slack fast min] >= 0} {
    hold_note "no repair: hold met"
    # The copy keeps the old file time, so make would run the stage again
    file copy -force $out_dir/eco_setup.odb $out_dir/eco_hold.odb
    file mtime $out_dir/eco_hold.odb [clock seconds]
    exit
}

# Kept nets as in the repair stage
set block [ord::get_db_block]
set kept_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend kept_nets $net
        }
    }
}

set signatures [net_signatures]

snapshot_cells
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
    hold_note "repair_timing -hold stopped: $message"
}
hold_line "after repair_timing -hold"
legalize_changed
check_placement -verbose

set changed [reroute_changed $signatures]
hold_note "nets routed again $changed"
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_hold_congestion.rpt
foreach net $kept_nets {
    $net setDoNotTouch 0
}

set drt_flags [list \
    -output_drc $report_dir/eco_hold_drc.rpt \
    -output_maze $out_dir/eco_hold_maze.log \
    -droute_end_iter 10 \
    -verbose 1]
detailed_route {*}$drt_flags
antenna_rounds $report_dir/eco_hold_antenna_rounds.txt 2 $drt_flags
hold_note "router violations [drt::detailed_route_num_drvs], antenna violations [ant::antenna_violation_count]"

# Written before the extraction, which drops the router's patches
write_db $out_dir/eco_hold.odb

if {![info exists ::rcx_corner_defined]} {
    define_process_corner -ext_model_index 0 nominal
}
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $out_dir/eco_hold_fast.spef
read_spef -corner fast $out_dir/eco_hold_fast.spef
hold_line "after routing the repair, extracted"
