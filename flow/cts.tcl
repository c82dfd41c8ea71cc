# ----------------------------------------------------------------------------
# cts.tcl: clock trees, macro branch and timing repair
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
source flow/be_clock.tcl
thread_setup
load_corners place
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

set clocks [lmap clock [all_clocks] {get_name $clock}]

set stage_report $report_dir/cts_stages.txt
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

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The macro clock pins come off the root first. The tree builder would put
# them on a tree of their own balanced to the registers, and they must lead
# the registers instead.
set macro_pin_count 0
foreach clock $clocks {
    incr macro_pin_count [detach_macro_clocks $clock]
}
puts "macro clock pins detached: $macro_pin_count"

# A gate drives up to 512 registers spread over 800 um. Its clock pin then
# arrived up to 2.5 ns ahead of them, and its enable lost that much of the
# cycle. Each group of 16 nearby registers gets its own copy of its gate,
# legalized before the tree is built. Groups are formed within one band,
# because the copy of a group that spans a macro row lands over the macros
# and is legalized far from its registers. A group is also kept within
# 200 um: on run 37 one copy of a lane input register gate had 15
# registers over 1.6 mm of its band, and its leaf net's clock-pin slew
# read 200.6 ps at sign-off's typical corner against 150.
set gate_group 16
set gate_span [ord::microns_to_dbu 200]
set clones 0
foreach clock $clocks {
    incr clones [clone_clock_gates $clock $gate_group $gate_span]
}
puts "clock gate copies: $clones"
detailed_placement

# The Liberty fanout limit of 8 binds the leaves, so the clustering size and
# the root's buffer distance are given as flags. Dummy loads are left out
# because the builder finds no master for them with two corners loaded.
# A buffer every 100 um put runs of five buffers on one branch, and the
# registers' median insertion delay read 4.05 ns at the slow corner, which
# the 5% derates charge twice on every path whose branches part near the
# root. With 300 um it reads 3.30 ns, and the worst slack after global
# route was -0.19 ns against -0.38 ns (record "Runs 38 to 43"). With 500 um
# the macro branch found no tree net early enough for its lead.
set cts_flags {
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    -root_buf sg13g2_buf_16
    -sink_clustering_enable
    -sink_clustering_size 8
    -sink_clustering_max_diameter 60
    -distance_between_buffers 300
    -repair_clock_nets
    -apply_ndr none
    -dont_use_dummy_load
}
clock_tree_synthesis {*}$cts_flags
report_cts -out_file $report_dir/cts_builder.txt
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The builder gives a small tree's root up to 16 loads
set split_cell sg13g2_buf_16
set splits 0
foreach clock $clocks {
    incr splits [split_wide_nets $clock 8]
}
puts "buffers for wide clock nets: $splits"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The builder balances the gated branches only coarsely and builds each
# clock on its own. Every branch of both clocks is padded towards one
# target, a high percentile so that a few late registers don't raise the
# whole tree.
set pad_cell      sg13g2_buf_2
set pad_step      0.1
set pad_tolerance 0.04
set pad_count     0

set arrivals {}
foreach clock $clocks {
    set arrivals [concat $arrivals [late_arrivals [register_clock_pins $clock]]]
}
set target [percentile $arrivals 0.999]
puts [format "balance target %.3f ns" $target]
balance_clocks $clocks $target 0.8
detailed_placement
estimate_parasitics -placement
balance_clocks $clocks $target 1.0
detailed_placement
estimate_parasitics -placement
puts "clock pads: $pad_count"
set trimmed [trim_pads $target $pad_tolerance]
puts "clock pads taken back: $trimmed"

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

# One buffer at each macro's clock pins keeps their slew near 0.05 ns, and a
# buffer for each column of macros and one above them feed them. This branch
# is built here because a second run of the tree builder in one session
# fails its characterization (CTS-0065). Its top buffer then moves from the
# root to the net of the register tree that leaves the least to pad, so that
# the macros share most of their clock path with the registers and their
# lead holds at both corners.
set branch_cell  sg13g2_buf_8
set macro_offset 0.5

macro_branch clk
estimate_parasitics -placement
set macro_target [expr {[median [late_arrivals [register_clock_pins clk]]] - $macro_offset}]
tap_macro_branch clk clkbuf_clk_macro $macro_target
balance_macro_leaves
pad_towards [get_pins clkbuf_clk_macro/A] [macro_clock_pins] $macro_target
puts "clock pads with the macro branch: $pad_count"

report_clock_tree $report_dir/cts_clock_built.txt

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the SDC is read
# again now that the tree exists.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_stage "after the clock tree"

# The scan enable is freed so that shift paths get hold repair too. The scan
# mode stays held, because it opens reset paths that exist only in shift,
# where their bound counts from a reference pin that the tree has delayed.
unset_case_analysis [get_ports scan_en]

# The gate copies load their enable nets, so the slew target of placement
# applies again.
set_max_transition 0.75 [current_design]
snapshot_cells
repair_design -slew_margin 20 -cap_margin 20
report_stage "after repair_design"

repair_timing -setup -repair_tns 100 -max_iterations 300
report_stage "after repair_timing -setup"

# The second round may not buffer again, or it strings new chains (179
# left on run 18's clock-tree database)
set removed [remove_rebuffer_chains]
if {$removed} {
    report_stage "after removing $removed chained rebuffer cells"
    repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_buffering
    report_stage "after repair_timing -setup without buffering, round 2"
}

# A hold margin of 0.03 ns was used up by sign-off, so 0.1 ns is kept here.
repair_timing -hold -hold_margin 0.1
report_stage "after repair_timing -hold"

legalize_changed
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage "after detailed_placement"

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_tree $report_dir/cts_clock.txt
report_hold_buffers $report_dir/cts_clock.txt hold

set report $report_dir/cts_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format summary >> $report
}
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report

global_connect
write_db $out_dir/cts.odb
