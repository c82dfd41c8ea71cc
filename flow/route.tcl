# ----------------------------------------------------------------------------
# route.tcl: macro diodes and global routing
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
thread_setup
load_corners cts
set ::clock_tree_built 1
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

set block [ord::get_db_block]
set diode_cell sg13g2_antennanp

# ----------------------------------------------------------------------------
# Macro diodes
# ----------------------------------------------------------------------------

# The router judges a macro pin by the gate and diffusion areas of its LEF
# alone, while the kit's stricter antenna check counts a driver only once a
# higher metal joins it. A diode goes beside each macro input that logic
# drives and beside each gate that a macro output drives. Inputs tied by a
# tie cell are left out, since the tie cell beside them is a driver too.
set diode_master [[ord::get_db] findMaster $diode_cell]
set tie_masters [list [lindex $tie_high 0] [lindex $tie_low 0]]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master macro_diode_[incr ::diodes]]

    # The macro output nets are kept from repair, which bars connecting too
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] in $tie_masters} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            add_diode $net $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "macro diodes: $diodes"

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 carries the pin access of the dense rows, so it keeps most of its
# tracks free for detailed routing. A net that crosses a macro row runs
# east-west along the row's edge or over the macros to a channel, so the
# horizontal layers keep more. With 0.50 on Metal3 and 0.15 on Metal5, run
# 16's global route left 2,464 overflows, 1,636 of them nets pushed
# straight over the macros. With 0.35 and 0, it left 30.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.00

# Overflow left after ten extra passes is passed on to detailed routing and
# counted in the report.
# The router writes the report only when overflow is left, so an old one
# is removed first.
file delete $report_dir/route_congestion.rpt
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $report_dir/route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Antenna repair on the global routes
# ----------------------------------------------------------------------------

# On run 21 the antenna rounds after detailed routing put 650 diodes on 340
# nets after the last timing repair: they cost 0.49 ns of setup and broke
# fast-corner hold at 14 macro data inputs by up to 0.17 ns, and each round
# rerouted the block. Repaired here, on the global routes and with a
# margin on the ratio, the diodes and jumpers stand before timing repair,
# which then sees their load, and detailed routing should leave few nets
# for a round of its own.
set antenna_report $report_dir/route_global_antennas.txt
file delete $antenna_report
proc diode_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $::diode_cell} {
            incr count
        }
    }
    return $count
}
proc antenna_round {title iterations} {
    set before [diode_count]
    check_antennas
    set found [ant::antenna_violation_count]
    set start [clock seconds]
    if {$found} {
        repair_antennas $::diode_cell -iterations $iterations -ratio_margin 20 -allow_congestion
    }
    set seconds [expr {[clock seconds] - $start}]
    check_antennas
    set left [ant::antenna_violation_count]
    set handle [open $::antenna_report a]
    puts $handle [format "%s: %d nets found, %d left, %d diodes added, %d s" $title \
        $found $left [expr {[diode_count] - $before}] $seconds]
    close $handle
}
# The repair places its diodes itself. Should one stand on another cell,
# the changed cells are legalized and their nets routed again.
proc legalize_diodes {} {
    if {[catch {check_placement -verbose} message]} {
        puts "diodes not legal ($message), legalizing"
        global_route -start_incremental
        legalize_changed
        global_route -end_incremental -allow_congestion -congestion_report_file $::report_dir/route_congestion_diodes.rpt
        check_placement -verbose
    }
}
# The first estimate registers the estimator's database callbacks, which
# then mark every net that a diode joins as changed, and estimate_parasitics
# does not clear those marks: with this repair after the first estimate,
# run 25's first try stopped in repair_design with EST-0104 ("inconsistent
# parasitics state"). So the repair comes before any estimate.
snapshot_cells
antenna_round "before timing repair" 3
legalize_diodes

# ----------------------------------------------------------------------------
# Repair with global-route parasitics
# ----------------------------------------------------------------------------

set stage_report $report_dir/route_global_stages.txt
file delete $stage_report
proc report_stage {title} {
    set handle [open $::stage_report a]
    puts $handle $title
    foreach corner {slow fast} {
        puts $handle [format "  %-4s wns %7.2f ns  tns %9.1f ns  hold %6.2f ns  hold tns %8.1f ns" $corner \
            [corner_slack $corner max] [corner_tns $corner max] \
            [corner_slack $corner min] [corner_tns $corner min]]
    }
    puts $handle [format "  cells %d" [llength [get_cells *]]]
    close $handle
}

# Routed wires gave the reset tree 2.1 ns of slew and the macro data pins
# 1 ns of hold miss on run 14, where nothing was repaired after this stage.
estimate_parasitics -global_routing
report_stage "after global routing and antenna repair"

unset_case_analysis [get_ports scan_en]
set_max_transition 0.75 [current_design]
snapshot_cells
repair_design -slew_margin 20 -cap_margin 20
report_stage "after repair_design"

# Each incremental route keeps the overflow allowance, or it stops with
# GRT-0232 on the few cells that the first route left over capacity.
global_route -start_incremental
legalize_changed
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_design.rpt

estimate_parasitics -global_routing
snapshot_cells
repair_timing -setup -repair_tns 100 -max_iterations 300
report_stage "after repair_timing -setup"

# Chained rebuffer cells are left in place here. With global-route wires
# most of them repeat long nets: on run 19 taking 166 out cost 0.26 ns
# and 441 ns of TNS, and a second repair without buffering won none of it
# back (on run 17, with buffering, -0.56 ns became -1.48 ns).
repair_timing -hold -hold_margin 0.1
report_stage "after repair_timing -hold"
global_route -start_incremental
legalize_changed
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_timing.rpt

estimate_parasitics -global_routing
report_stage "after detailed_placement"

# On run 23 the repair reached -0.31 ns and the stage ended at -0.62 ns
# after hold repair and legalization. The setup repair on the legal
# placement mends the paths that legalization stretched; it keeps the hold
# buffers (no buffer removal), and hold is repaired again for what it
# changed, with only the changed cells legalized. That legalization, with
# the changed nets routed again, gave back 0.26 ns on run 45 (0.00 to
# -0.26 ns), so the round is repeated with a margin until one ends with
# setup met, at most three times.
for {set round 1} {$round <= 3} {incr round} {
    snapshot_cells
    repair_timing -setup -repair_tns 100 -max_iterations 200 -skip_buffer_removal -setup_margin 0.1
    report_stage "after repair_timing -setup on the legal placement, round $round"
    repair_timing -hold -hold_margin 0.1
    report_stage "after repair_timing -hold on the legal placement, round $round"
    global_route -start_incremental
    legalize_changed
    global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_round$round.rpt
    estimate_parasitics -global_routing
    report_stage "after detailed_placement, round $round"
    if {[corner_slack slow max] >= 0} {
        break
    }
}

# Nets that timing repair rebuffered or lengthened are checked once more
snapshot_cells
antenna_round "after timing repair" 2
legalize_diodes
estimate_parasitics -global_routing
report_stage "after the second repair_antennas"
set report $report_dir/route_global_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
}

# On run 14, antenna repair here (without -allow_congestion) rerouted its
# nets globally with the overflow passes of that time, 4,977 overflow
# cells, and had not ended after 20 minutes; run 23 left 34.

set report $report_dir/route_global.txt
set handle [open $report w]
puts $handle "macro diodes $diodes"
puts $handle "diodes in all [diode_count]"
if {[file exists $report_dir/route_congestion.rpt]} {
    set congestion [open $report_dir/route_congestion.rpt]
    puts $handle "global route cells left overflowed [regexp -all {violation type} [read $congestion]]"
    close $congestion
} else {
    puts $handle "global route cells left overflowed 0 (no congestion report written)"
}
close $handle

write_db $out_dir/route_global.odb
