# ----------------------------------------------------------------------------
# place.tcl: tie cells, repair and legalization
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
thread_setup
load_checkpoint global_place
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

# The resizer leaves nets under case analysis alone. The scan controls are
# freed here so that repair buffers their trees like any other net.
unset_case_analysis [get_ports {scan_en scan_mode}]

set block [ord::get_db_block]

set repair_report $report_dir/place_repair.txt
file delete $repair_report
proc report_stage {title} {
    set handle [open $::repair_report a]
    puts $handle $title
    puts $handle [format "  wns %9.2f ns" [expr {1e9 * [sta::worst_slack_cmd max]}]]
    puts $handle [format "  tns %9.0f ns" [expr {1e9 * [sta::total_negative_slack_cmd max]}]]
    puts $handle [format "  hold %8.2f ns" [expr {1e9 * [sta::worst_slack_cmd min]}]]
    puts $handle [format "  cells %7d" [llength [get_cells *]]]
    close $handle
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

set tie_low_pin  [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
set tie_high_pin [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
repair_tie_fanout -separation 5 $tie_low_pin
repair_tie_fanout -separation 5 $tie_high_pin

set tie_share 8

# repair_tie_fanout gives every constant pin its own cell, about 3,800 along
# the macro edges. Neighbouring pins of one macro share a cell, up to the
# Liberty fanout limit, and the kept cell moves to the middle of its group.
set shared 0
foreach {master pin} [concat $tie_high $tie_low] {
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $pin]]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
            continue
        }
        set load [lindex $loads 0]
        lassign [$load getAvgXY] found x y
        dict lappend ties [[$load getInst] getName] [list $x $y $inst $load]
    }
    dict for {macro entries} $ties {
        set entries [lsort -integer -index 0 [lsort -integer -index 1 $entries]]
        for {set first 0} {$first < [llength $entries]} {incr first $tie_share} {
            set group [lrange $entries $first [expr {$first + $tie_share - 1}]]
            set kept [lindex $group 0 2]
            set kept_net [[lindex $group 0 3] getNet]
            set x_sum 0
            set y_sum 0
            foreach entry $group {
                lassign [[lindex $entry 2] getLocation] x y
                incr x_sum $x
                incr y_sum $y
            }
            foreach entry [lrange $group 1 end] {
                lassign $entry x y inst load
                set net [$load getNet]
                $load disconnect
                $load connect $kept_net
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr shared
            }
            $kept setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
        }
    }
}
puts "tie cells removed by sharing: $shared"

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs

# Each macro output drives one buffer placed just outside the halo at its
# pin, and that short net is kept from repair. On run 18 the read data pins
# drove their loads over long wires, and 39 of them carried up to 91 fF
# against the macro's limit of 64 fF.
set macro_buffer_cell sg13g2_buf_4
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] < 2} {
            continue
        }
        set loads {}
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lappend loads [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
            }
        }
        lassign [$iterm getAvgXY] found x y
        if {$y - [$box yMin] < [$box yMax] - $y} {
            set y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo_y + 2.0}]]}]
        } else {
            set y [expr {[$box yMax] + [ord::microns_to_dbu [expr {$halo_y + 2.0}]]}]
        }
        incr macro_buffers
        insert_buffer -buffer_cell $macro_buffer_cell -load_pins $loads \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name macro_out_ -net_name macro_out_net_
        set_dont_touch [get_nets [$net getName]]
    }
}
puts "macro output buffers: $macro_buffers"
estimate_parasitics -placement
repair_design
report_stage "after repair_design at the Liberty limits"

# The Liberty allows 2.5 ns of transition, so the first pass leaves trees of
# sg13g2_buf_1, weak drivers on long wires and the macro address nets at up
# to 1.6 ns. The second pass sizes them against a tighter target. Run with
# that target from the start, repair_design had not finished after 14
# minutes on the 10,000-load scan enable and reset nets.
set_max_transition 0.75 [current_design]
repair_design
report_stage "after repair_design at 0.75 ns"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup only. Hold is left to the clock tree stage, where its margin applies.
repair_timing -setup -repair_tns 100 -max_iterations 500
report_stage "after repair_timing -setup"

for {set round 1} {$round <= 2} {incr round} {
    set removed [remove_rebuffer_chains]
    if {!$removed} {
        break
    }
    report_stage "after removing $removed chained rebuffer cells"
    repair_design
    repair_timing -setup -repair_tns 100 -max_iterations 500
    report_stage "after repair_timing -setup, round [expr {$round + 1}]"
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage "after detailed_placement"

# Legalization moved cells up to 90 um on run 21 and took its setup from
# -0.27 to -0.81 ns. One more repair on the legal placement mends the paths
# that it stretched, with only the changed cells legalized again.
snapshot_cells
repair_timing -setup -repair_tns 100 -max_iterations 300
legalize_changed
estimate_parasitics -placement
report_stage "after repair_timing -setup on the legal placement"

# Area recovery off the critical paths: cells on paths with slack are
# downsized where their slack allows it. The project's utilization check
# holds the placed design to 46% +- 2.5; run 37 placed 48.55%, with the
# lane input registers' 560 flip-flops. Recovery over 10% of the paths
# with slack read 48.51% (run 41), over 40% 48.45% (run 42), whose setup
# after global route was -0.21 ns against -0.19 ns without it.
snapshot_cells
repair_timing -recover_power 40
legalize_changed
estimate_parasitics -placement
report_stage "after area recovery"

global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
