# ----------------------------------------------------------------------------
# eco_setup.tcl: slew and setup on the repaired block's own extraction
# ----------------------------------------------------------------------------

# A stage of its own between the routed repair and the hold stage. The
# repair stage adds and resizes cells against placement estimates for every
# net that it changes, so its routed result can still miss: run 52's block
# read -0.02 ns of setup and 15 pins over the slew limit once routed and
# extracted, all on one net that a buffer of drive 1 carried 400 um
# (0.40 pF of wire, 2.53 ns of slew against 2.507). Here every net is timed
# with the repair stage's extraction, as sign-off times it, and cells are
# only resized, on data paths and the launch side of clock paths: no buffer
# is added or taken out and no register changes its clock net. No
# net is estimated: a resized cell's nets keep their extracted wires, with
# the new cell's pins. A block that meets setup, hold and the slew and
# capacitance limits is passed on as it is.

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
source flow/be_route.tcl
source flow/be_eco.tcl

set eco_from eco
set eco_to   eco_setup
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
    puts "eco_setup: $text"
}

# Setup and hold to the picosecond, scan paths included, and the pins over
# the slew and capacitance limits at the slow corner
proc eco_state {title} {
    unset_case_analysis [get_ports scan_en]
    eco_note [format "%s: slow setup %.3f ns (tns %.3f), hold slow %.3f fast %.3f ns; slew faults %d, capacitance faults %d" \
        $title [corner_slack slow max] [corner_tns slow max] [corner_slack slow min] [corner_slack fast min] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set_case_analysis 0 [get_ports scan_en]
}

# The extraction is read before the constraints, which choose the port
# budgets' reference pin from the clock arrivals at the time they are read
# (see eco.tcl)
read_spef -corner slow $out_dir/${eco_from}_slow.spef
read_spef -corner fast $out_dir/${eco_from}_fast.spef
read_constraints func
report_eco $eco_report "repaired and routed, extracted"
eco_state "repaired and routed, extracted"

unset_case_analysis [get_ports scan_en]
set setup_slack [corner_slack slow max]
set hold_slack  [expr {min([corner_slack slow min], [corner_slack fast min])}]
set_case_analysis 0 [get_ports scan_en]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
    eco_note "no repair: setup, hold, slew and capacitance met"
    file copy -force $out_dir/$eco_from.odb $out_dir/$eco_to.odb
    foreach corner {slow fast} {
        file copy -force $out_dir/${eco_from}_$corner.spef $out_dir/${eco_to}_$corner.spef
    }
    # The copies keep the old file times, so make would run the stage again
    foreach file [list $out_dir/$eco_to.odb $out_dir/${eco_to}_slow.spef $out_dir/${eco_to}_fast.spef] {
        file mtime $file [clock seconds]
    }
    exit
}

set block [ord::get_db_block]
set signatures [net_signatures]

# Macro output nets stay as placed (see eco.tcl)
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

snapshot_cells
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup: sizing only, one cell at a time. The resizer's repair_timing reads
# estimated parasitics for every cell it touches: in this session it
# stopped at once with EST-0104 ("inconsistent parasitics state") after a
# replace_cell, and with placement estimates and 0.1 ns of margin it found
# no move on run 52's two failing endpoints. Here the worst endpoint under
# the target takes the one step of drive that gains it most, on one cell
# of its data path or of its launch register's clock path, as long as the
# block's worst slack does not fall and hold at either corner stays at or
# above the lesser of its value before and 0.01 ns. On run 52 the data
# path of the worst endpoint, a chain of nand3_1 cells, has no stronger
# cell, and its launch register was clocked 0.38 ns after the capture
# register, behind a skew pad of drive 2 above its branch of the tree. Hold is read with the scan enable free, so that the
# scan paths of the shift mode count; setup too, where scan paths have
# more than a nanosecond to spare.
# ----------------------------------------------------------------------------

set setup_target 0.05
set sizing_report $report_dir/${eco_to}_sizing.txt
set sizing_handle [open $sizing_report w]

proc drive_of {master} {
    if {[regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
        return [list $base $drive]
    }
    return {}
}

# The next stronger cell of the same function, or an empty string
proc stronger_cell {master} {
    set parts [drive_of $master]
    if {$parts eq ""} {
        return ""
    }
    lassign $parts base drive
    foreach candidate {2 4 8 16} {
        if {$candidate <= $drive || [lsearch -exact $::dont_use ${base}_$candidate] >= 0} {
            continue
        }
        if {[get_lib_cells -quiet */${base}_$candidate] ne ""} {
            return ${base}_$candidate
        }
    }
    return ""
}

# Cells that a path's slack depends on alone: the combinational cells of
# its data path, from its end back to the launch register, and the buffers
# of the launch register's clock path back to the clock port. Registers,
# clock gates and macros are left as they are. The timer lists a path's
# pins from its end. Buffers that the capture clock shares gain nothing
# and are not taken.
proc path_cells {path_end} {
    set cells {}
    set pins [[$path_end path] pins]
    if {[lindex $pins 0] ne [[$path_end path] pin]} {
        set pins [lreverse $pins]
    }
    for {set index 0} {$index < [llength $pins]} {incr index} {
        set cell [get_cells -quiet -of_objects [lindex $pins $index]]
        if {$cell eq ""} {
            break
        }
        set master [get_property $cell ref_name]
        if {[regexp {^sg13g2_(s?df|dl|s?lgcp)} $master] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    return $cells
}

proc setup_worst {} {
    return [sta::worst_slack -corner slow -max]
}
proc hold_worst {} {
    return [expr {min([sta::worst_slack -corner slow -min], [sta::worst_slack -corner fast -min])}]
}
proc end_slack {pin} {
    return [sta::time_sta_ui [[lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0] slack]]
}

# A path end lives only until the next search, so its endpoint, slack and
# cells are taken at once. Its slack is in the timer's units (seconds).
unset_case_analysis [get_ports scan_en]
set stuck {}
set moves 0
for {set round 1} {$round <= 200} {incr round} {
    set end_pin ""
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 200 \
            -endpoint_path_count 1 -sort_by_slack -slack_max $setup_target] {
        set pin [[$path_end path] pin]
        if {[lsearch -exact $stuck [get_full_name $pin]] < 0} {
            set end_pin $pin
            set before_end [sta::time_sta_ui [$path_end slack]]
            set cells [path_cells $path_end]
            break
        }
    }
    if {$end_pin eq ""} {
        break
    }
    set end_name [get_full_name $end_pin]
    set before_worst [setup_worst]
    set before_hold [hold_worst]
    set hold_floor [expr {min($before_hold, 0.01)}]
    set best ""
    set best_slack $before_end
    foreach cell $cells {
        set master [get_property $cell ref_name]
        set candidate [stronger_cell $master]
        if {$candidate eq ""} {
            continue
        }
        replace_cell $cell $candidate
        set slack [end_slack $end_pin]
        if {$slack > $best_slack + 0.0005 && [setup_worst] >= $before_worst - 1e-6
                && [hold_worst] >= $hold_floor} {
            set best [list $cell $master $candidate]
            set best_slack $slack
        }
        replace_cell $cell $master
    }
    if {$best eq ""} {
        lappend stuck $end_name
        puts $sizing_handle [format "%s: %.4f ns, no move gains" $end_name $before_end]
        continue
    }
    lassign $best cell master candidate
    replace_cell $cell $candidate
    incr moves
    puts $sizing_handle [format "%s: %.4f -> %.4f ns, %s %s to %s" $end_name $before_end $best_slack \
        [get_full_name $cell] $master $candidate]
    flush $sizing_handle
}
close $sizing_handle
eco_note "sizing: $moves cells resized, [llength $stuck] endpoints under $setup_target ns left without a move"
set_case_analysis 0 [get_ports scan_en]
eco_state "after sizing"

# ----------------------------------------------------------------------------
# Slew and capacitance: the driver of each net with a pin over its limit is
# given the drive that brings the net's slew to 40% of the limit, on the
# assumption that slew falls in proportion to drive at a fixed load. The
# faults are read with the extraction, and a resized driver keeps its
# net's extracted wire. The repair stage's placement estimates had read
# the net of the header within the limit.
# ----------------------------------------------------------------------------

set fault_report $report_dir/${eco_to}_electrical.txt
report_check_types -max_slew -max_capacitance -violators > $fault_report
set worst_slew [dict create]
set fault_nets [dict create]
set handle [open $fault_report r]
while {[gets $handle line] >= 0} {
    # Pin, limit, value, slack, (VIOLATED)
    if {[regexp {^(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+([-0-9.e]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} {
            eco_note "electrical: pin $pin of the fault list not found"
            continue
        }
        set net [get_nets -quiet -of_objects $pin_object]
        if {$net eq ""} {
            continue
        }
        set ratio [expr {$value / $limit}]
        set name [get_full_name $net]
        if {![dict exists $worst_slew $name] || [dict get $worst_slew $name] < $ratio} {
            dict set worst_slew $name $ratio
            dict set fault_nets $name $net
        }
    } elseif {[regexp {VIOLATED} $line]} {
        eco_note "electrical: line not read: $line"
    }
}
close $handle

set resized_for_slew 0
dict for {name ratio} $worst_slew {
    set drivers [get_pins -quiet -of_objects [dict get $fault_nets $name] -filter "direction==output"]
    if {[llength $drivers] != 1} {
        eco_note "electrical: net $name has [llength $drivers] cell drivers, not resized"
        continue
    }
    set inst [get_cells -of_objects $drivers]
    set master [get_property $inst ref_name]
    set parts [drive_of $master]
    if {$parts eq ""} {
        eco_note "electrical: driver [get_full_name $inst] ($master) has no drive in its name, not resized"
        continue
    }
    lassign $parts base drive
    set needed [expr {$drive * $ratio / 0.4}]
    set chosen ""
    foreach candidate {1 2 4 8 16} {
        set cell [get_lib_cells -quiet */${base}_$candidate]
        if {$cell eq "" || [lsearch -exact $::dont_use ${base}_$candidate] >= 0} {
            continue
        }
        if {$candidate > $drive} {
            set chosen ${base}_$candidate
            if {$candidate >= $needed} {
                break
            }
        }
    }
    if {$chosen eq ""} {
        eco_note "electrical: no stronger cell than $master for [get_full_name $inst], not resized"
        continue
    }
    replace_cell $inst $chosen
    incr resized_for_slew
    eco_note [format "electrical: net %s at %.2f of its limit, driver %s from %s to %s" \
        $name $ratio [get_full_name $inst] $master $chosen]
}
eco_note "electrical: $resized_for_slew drivers resized"
eco_state "after the electrical step"

legalize_changed
check_placement -verbose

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
eco_state "after routing the repair, extracted"
