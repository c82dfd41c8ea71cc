# ----------------------------------------------------------------------------
# eco.tcl: repair of the routed block with sign-off's extraction
# ----------------------------------------------------------------------------

# A stage of its own after detailed routing. It reads the routed database,
# which the route stage writes before any extraction, with the parasitics
# that the route stage extracted as sign-off does. A block that meets setup
# and hold at both corners is passed on as routed. Otherwise cells are
# resized and hold buffers added, only the changed cells are legalized, the
# wires of every net whose pins changed or moved are taken out, and those
# nets are routed again, globally and then in detail.

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
source flow/be_route.tcl
source flow/be_eco.tcl
source flow/be_trunk.tcl
source flow/be_skew.tcl

# One pass. A second pass on this stage's own routed and extracted block
# (run 39) stopped in detailed routing with DRT-0352 ("Input route guides
# are congested") after its incremental global route had reported
# congestion, so it is not part of the flow.
set eco_from route
set eco_to   eco
thread_setup
load_corners $eco_from
set ::clock_tree_built 1
set_rc
set_routing_layers -signal $min_route-$max_route
set_dont_use $dont_use

set eco_report $report_dir/${eco_to}_stages.txt
file delete $eco_report
proc eco_note {text} {
    set handle [open $::eco_report a]
    puts $handle $text
    close $handle
    puts "eco: $text"
}

# Placement estimates stand for any net that the repair changes. With
# global-route estimates the repair stopped on run 24 with RSZ-0074
# ("Failed to build tree from global routes") on a net that the restored
# routes reached at 1 of 4 pins. Every other net keeps the extracted values.
# The extraction is read before the constraints, which choose the
# reference pin of the port budgets from the clock arrivals at the time
# they are read (runs 25 and earlier read them without any wire).
estimate_parasitics -placement
read_spef -corner slow $out_dir/${eco_from}_slow.spef
read_spef -corner fast $out_dir/${eco_from}_fast.spef
read_constraints func
report_eco $eco_report "routed, extracted"

# Slew and capacitance faults at the Liberty limits, with these parasitics
proc electrical_faults {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
lassign [electrical_faults] slew_faults cap_faults
eco_note "  slew faults $slew_faults, capacitance faults $cap_faults"

# The clock balancing below runs on every routed block, so the stage
# always repairs
set needed 1
# ECO=0 in the environment passes a failing block on as routed
if {$needed && [info exists ::env(ECO)] && $::env(ECO) eq "0"} {
    eco_note "no repair: ECO=0"
    set needed 0
}
if {!$needed} {
    file copy -force $out_dir/$eco_from.odb $out_dir/$eco_to.odb
    foreach corner {slow fast} {
        file copy -force $out_dir/${eco_from}_$corner.spef $out_dir/${eco_to}_$corner.spef
    }
    exit
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set signatures [net_signatures]

# The macro output nets stay as the placement stage kept them: one short
# wire from each macro output to its buffer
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

# ----------------------------------------------------------------------------
# Clock balance with the routed parasitics
# ----------------------------------------------------------------------------

# The tree stage balanced on placement estimates, which on run 27 read the
# gated registers 0.5 ns late and the plain registers 0.1 to 0.2 ns early:
# sign-off's arrivals spread over 1 ns. The builder's delay buffers and the
# pads that make registers late are taken out here, where their arrivals
# are measured (flow/be_trunk.tcl). Their merged nets are estimated like
# any other changed net, and routed again.
set macro_offset 0.5
set clock_report $report_dir/${eco_to}_clock.txt
file delete $clock_report
set taken [rebalance_routed clk 0.1 $macro_offset $clock_report]

# Setup-driven skew, launch side (flow/be_skew.tcl): balancing buffers above
# the launch registers of failing endpoints, where every register below
# has the buffer's delay to spare. Hold is read with the scan enable free,
# so that the scan paths of the shift mode count.
set skew_report $report_dir/${eco_to}_skew.txt
file delete $skew_report
unset_case_analysis [get_ports scan_en]
set skew_ends [failing_register_ends 1000]
skew_note $skew_report "launch side: [llength $skew_ends] failing register endpoints"
set skew_taken [skew_removals $skew_ends $skew_report]
# An empty list would strip every buffer, the clock tree's too
if {[llength $skew_taken]} {
    remove_buffers {*}$skew_taken
    incr taken [llength $skew_taken]
}
set_case_analysis 0 [get_ports scan_en]
skew_note $skew_report "launch side: [llength $skew_taken] balancing buffers taken out"
set balanced_nets [unroute_changed_nets $signatures]
eco_note "clock balance: $taken balancing buffers taken out, [llength $balanced_nets] nets to route again"
report_eco $eco_report "after the clock balance"

set routed_antenna_pins [antenna_pins $report_dir/${eco_to}_antennas_routed.txt]
snapshot_cells
global_route -start_incremental
foreach net $balanced_nets {
    grt::add_net_to_route $net
}

# Gates that the route stage's antenna rounds left in violation get a
# buffer of their own, legalized and routed with the repair below
set antenna_split [buffer_antenna_pins $routed_antenna_pins]
eco_note "antenna: $antenna_split gates of the routed block given a buffer of their own"

# Sizing only for setup. On run 18's trial, repair_design here added 1,086
# buffers against estimated wires for their new nets; routed, some of them
# drove up to 469 fF, and sign-off read -2.93 ns where the stage had read
# -0.81 ns. A repair that stops with an error leaves the netlist as far as
# it got, which is legalized and routed like a finished one.
unset_case_analysis [get_ports scan_en]

# Setup-driven skew, capture side (flow/be_skew.tcl): a chain of buffers at
# the clock pin of a failing endpoint's register, within the setup slack of
# its own paths out and the hold at its inputs. Legalized and routed with
# the repair below.
set skew_ends [failing_register_ends 1000]
skew_note $skew_report "capture side: [llength $skew_ends] failing register endpoints"
set skew_added [skew_pads $skew_ends $skew_report]
skew_note $skew_report "capture side: $skew_added buffers"
eco_note "setup-driven skew: [llength $skew_taken] balancing buffers taken out, $skew_added buffers at clock pins"
report_eco $eco_report "after the setup-driven skew"

# Slew and capacitance with a margin. On run 25 one held-store macro's
# B_ADDR[1] read 0.88 ns of slew against its 0.60 ns limit once routed,
# where the global-route estimates had met it.
if {[catch {repair_design -slew_margin 10 -cap_margin 10} message]} {
    eco_note "repair_design stopped: $message"
}
report_eco $eco_report "after repair_design"
lassign [electrical_faults] slew_faults cap_faults
eco_note "  slew faults $slew_faults, capacitance faults $cap_faults"

# A margin of 0.2 ns, since the changed nets read worse once routed: on
# run 45's routed block the pass read -0.088 ns at sign-off with 0.1 ns
# and +0.08 ns routed and extracted with 0.2 ns (trial B), since the other
# paths that it sizes shorten the worst one's loads too.
if {[catch {repair_timing -setup -repair_tns 100 -max_iterations 300 -skip_buffering \
        -skip_buffer_removal -skip_gate_cloning -setup_margin 0.2} message]} {
    eco_note "repair_timing -setup stopped: $message"
}
report_eco $eco_report "after repair_timing -setup, sizing only"
if {[catch {repair_timing -hold -hold_margin 0.05} message]} {
    eco_note "repair_timing -hold stopped: $message"
}
report_eco $eco_report "after repair_timing -hold"

legalize_changed
check_placement -verbose

# Cells that the repair added or resized, and the nets to route again
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::cell_masters $name]} {
        incr added
    } elseif {[dict get $::cell_masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
set changed [reroute_changed $signatures]
eco_note "cells added $added, resized $resized; nets routed again $changed"

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_to}_congestion.rpt

# Antenna repair may put diodes on the kept nets, which a kept net would
# refuse (ODB-0373)
foreach net $kept_nets {
    $net setDoNotTouch 0
}

set drt_flags [list \
    -output_drc $report_dir/${eco_to}_drc.rpt \
    -output_maze $out_dir/${eco_to}_maze.log \
    -droute_end_iter 10 \
    -verbose 1]
detailed_route {*}$drt_flags
antenna_rounds $report_dir/${eco_to}_antenna_rounds.txt 2 $drt_flags
check_antennas -report_file $report_dir/${eco_to}_antennas.txt
eco_note "router violations [drt::detailed_route_num_drvs], antenna violations [ant::antenna_violation_count]"

# Written before the extraction, which drops the router's patches
write_db $out_dir/$eco_to.odb

extract_signoff $out_dir/$eco_to
report_eco $eco_report "after routing the repair, extracted"
lassign [electrical_faults] slew_faults cap_faults
eco_note "  slew faults $slew_faults, capacitance faults $cap_faults"
