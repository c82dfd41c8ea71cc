# ----------------------------------------------------------------------------
# be_skew.tcl: setup-driven clock skew on the routed block
# ----------------------------------------------------------------------------

# Sign-off 9's failing setup paths mostly had a late launch and an early
# capture: of its 98 failing endpoints, the worst 40 had the launch
# register's clock 0.2 to 0.45 ns after the capture register's, while
# their logic alone missed by 0.4 ns at most. The balancing of
# flow/be_trunk.tcl aims at one target for every register. This step
# moves single registers against the slack that they have on each side,
# with the routed parasitics:
#
# - take out a balancing buffer above the launch register of a failing
#   endpoint, when every register below it has the buffer's delay to
#   spare as a capture (setup at its inputs) and as a launch (hold at the
#   fast corner through its output), and no macro lies below it;
# - delay the clock of a failing endpoint's register by a chain of
#   buffers at its clock pin, when its own paths out have the setup slack
#   for it and the hold at its inputs has the fast-corner delay to spare.
#
# Port registers are left alone (their skew is the port budgets'), and so
# are buffers whose nets would cross a macro row (flow/be_trunk.tcl).
# Hold is read from all corners with the scan enable free, so that the
# shift mode's scan paths count. What hold is left is the hold repair's.

set ::skew_pad_cell sg13g2_buf_2
# Delays of one such buffer at the clock pin of one register, in ns, at
# the slow corner: the least, which sets how many a need takes, and the
# most, which bounds them by the setup slack of the register's own paths
# out. The fast figure bounds them by the hold at its inputs.
set ::skew_pad_least 0.09
set ::skew_pad_most 0.13
set ::skew_pad_fast 0.06
set ::skew_margin 0.05

# Whether an object of the timing graph is a port or a pin on the top
# level, by its handle's type
proc is_port_object {object} {
    if {[string match "*_p_Port" $object]} {
        return 1
    }
    return [expr {[string match "*_p_Pin" $object] && [$object is_top_level_port]}]
}

proc is_leaf_pin {object} {
    return [expr {[string match "*_p_Pin" $object] && ![$object is_top_level_port]}]
}

proc skew_note {report text} {
    set handle [open $report a]
    puts $handle $text
    close $handle
}

# Failing setup endpoints that are register data pins, worst first, as
# {pin slack}
proc failing_register_ends {limit} {
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        if {![is_leaf_pin $pin]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        if {![llength [get_pins -quiet -of_objects $cell -filter "is_register_clock"]]} {
            continue
        }
        lappend ends [list $pin [get_property $path slack] [get_property $path startpoint]]
        if {[llength $ends] >= $limit} {
            break
        }
    }
    return $ends
}

proc pin_of {cell name} {
    return [get_pins -quiet [get_full_name $cell]/$name]
}

# Worst setup slack at a register's inputs, and worst hold slack there
proc capture_slacks {cell} {
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
            continue
        }
        set s [get_property $pin slack_max]
        set h [get_property $pin slack_min]
        if {$s ne "" && $s < $setup} { set setup $s }
        if {$h ne "" && $h < $hold} { set hold $h }
    }
    return [list $setup $hold]
}

# Worst setup and hold slack of the paths that a register launches
proc launch_slacks {cell} {
    set setup 1e9
    set hold 1e9
    # A clock gate's registers are judged on their own
    if {[is_clock_gate $cell]} {
        return [list $setup $hold]
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set s [get_property $pin slack_max]
        set h [get_property $pin slack_min]
        if {$s ne "" && $s < $setup} { set setup $s }
        if {$h ne "" && $h < $hold} { set hold $h }
    }
    return [list $setup $hold]
}

# Whether a port lies in a register's functional fan-in or fan-out
# (OpenSTA's search behind all_fanin and all_fanout, which OpenROAD's shell
# leaves out). The scan pins are left out, since with the scan enable free
# every chain leads to a scan port.
proc touches_port {cell} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin is_register_clock]
            || [get_property $pin lib_pin_name] in {SCD SCE}} {
            continue
        }
        foreach object [sta::find_fanin_pins [list $pin] 1 1 0 0 0 0] {
            if {[is_port_object $object]} {
                return 1
            }
        }
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        foreach object [sta::find_fanout_pins [list $pin] 1 1 0 0 0 0] {
            if {[is_port_object $object]} {
                return 1
            }
        }
    }
    return 0
}

# Clock input of a cell of the tree: a buffer's A or a clock gate's CLK
proc tree_input {cell} {
    set name [get_full_name $cell]
    foreach pin_name {A CLK} {
        set pin [get_pins -quiet $name/$pin_name]
        if {$pin ne ""} {
            return $pin
        }
    }
    return ""
}

proc is_clock_gate {cell} {
    return [string match *lgcp* [get_property $cell ref_name]]
}

# Balancing buffers on a register's clock path, nearest first, through
# buffers and clock gates
proc clock_path_pads {cell} {
    set pads {}
    set pin [lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            break
        }
        set above [get_cells -of_objects $driver]
        set name [get_full_name $above]
        set input [tree_input $above]
        if {$input eq ""} {
            break
        }
        if {[string match clkpad_* $name] || [string match delaybuf_* $name]} {
            lappend pads $above
        }
        set pin $input
    }
    return $pads
}

# Cells clocked below a pin of the tree, through buffers and clock gates:
# registers and clock gates, which both have a check at their inputs.
# Returns the empty list with a macro below, since the macros keep their
# lead on the registers.
proc cells_below {pin} {
    set found {}
    set net [cell_output_net $pin]
    if {$net eq ""} {
        return {}
    }
    foreach load [net_loads $net] {
        if {[is_macro_pin $load]} {
            return {}
        }
        set cell [get_cells -of_objects $load]
        if {[is_clock_gate $cell]} {
            lappend found $cell
            set below [cells_below $load]
            if {![llength $below]} {
                return {}
            }
            lappend found {*}$below
        } elseif {[get_property $load is_register_clock]} {
            lappend found $cell
        } elseif {[is_buffer_cell $load]} {
            set below [cells_below $load]
            if {![llength $below]} {
                return {}
            }
            lappend found {*}$below
        }
    }
    return $found
}

# Launch side: returns the balancing buffers to take out, at most one on
# each failing endpoint's launch path, none twice and none in series with
# another in the same round
proc skew_removals {ends report} {
    set chosen {}
    set judged {}
    set added {}
    foreach end $ends {
        lassign $end pin slack start
        if {![is_leaf_pin $start]} {
            continue
        }
        set launch [get_cells -of_objects $start]
        if {![llength [get_pins -quiet -of_objects $launch -filter "is_register_clock"]]} {
            continue
        }
        foreach pad [clock_path_pads $launch] {
            set name [get_full_name $pad]
            if {[dict exists $judged $name]} {
                break
            }
            dict set judged $name 1
            if {[crosses_macro_row $pad]} {
                continue
            }
            set input [get_pins $name/A]
            set output [get_pins $name/X]
            set late [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
            set early [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
            set fits 1
            set cells [cells_below $input]
            foreach cell $cells {
                lassign [capture_slacks $cell] setup hold
                lassign [launch_slacks $cell] out_setup out_hold
                if {$setup < $late + $::skew_margin || $out_hold < $early + $::skew_margin
                    || [touches_port $cell]} {
                    set fits 0
                    break
                }
            }
            if {$fits && [llength $cells] && [merge_fits $pad added]} {
                lappend chosen $name
                foreach cell $cells {
                    foreach above [clock_path_pads $cell] {
                        dict set judged [get_full_name $above] 1
                    }
                }
                skew_note $report [format "  take out %s (%.3f ns late, %.3f ns early): %d registers below, for %s at %.3f ns" \
                    $name $late $early [llength $cells] [get_full_name $pin] $slack]
                # The project's clock check lists these registers apart
                foreach cell $cells {
                    if {![is_clock_gate $cell]} {
                        skew_note $report "  early register [get_full_name $cell] for [get_full_name $pin]"
                    }
                }
                break
            }
        }
    }
    return $chosen
}

# Capture side: delays each failing endpoint's register by as many pads
# as its slacks allow, up to its need. Returns the number of pads.
proc skew_pads {ends report} {
    set count 0
    set done {}
    foreach end $ends {
        lassign $end pin slack start
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $done $name]} {
            continue
        }
        dict set done $name 1
        if {[touches_port $cell]} {
            continue
        }
        lassign [capture_slacks $cell] setup hold
        lassign [launch_slacks $cell] out_setup out_hold
        set need [expr {int(ceil((-$setup + 0.01) / $::skew_pad_least))}]
        set by_setup [expr {int(floor(($out_setup - $::skew_margin) / $::skew_pad_most))}]
        set by_hold [expr {int(floor(($hold - $::skew_margin) / $::skew_pad_fast))}]
        set pads [expr {min($need, $by_setup, $by_hold, 8)}]
        if {$pads <= 0} {
            continue
        }
        set clock_pin [lindex [get_pins -of_objects $cell -filter "is_register_clock"] 0]
        lassign [[sta::sta_to_db_inst $cell] getLocation] x y
        set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        for {set i 0} {$i < $pads} {incr i} {
            incr ::skew_pad_count
            insert_buffer -buffer_cell $::skew_pad_cell -load_pins [list $clock_pin] -location $location \
                -buffer_name skewpad_$::skew_pad_count -net_name skewpad_net_$::skew_pad_count
        }
        incr count $pads
        skew_note $report [format "  %s: setup %.3f ns, out %.3f ns, hold %.3f ns; %d pads" \
            $name $setup $out_setup $hold $pads]
        skew_note $report "  delayed register $name for [get_full_name $pin]"
    }
    return $count
}
