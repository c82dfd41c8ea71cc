# ----------------------------------------------------------------------------
# be_trunk.tcl: balance of the clock's first branches with routed parasitics
# ----------------------------------------------------------------------------

# The tree builder gives the gated registers a tree of their own (the gates
# count as its macro sinks) and balances the plain registers' tree to it
# with a chain of delay buffers under the split, all on placement
# estimates. Routed, run 27's gated registers came 0.5 ns earlier than the
# estimates and the plain registers 0.1 to 0.2 ns later, so that the
# registers' arrivals spread by 1 ns at sign-off against 0.23 ns at the
# tree stage. This step reads the routed arrivals, finds the first net of
# the clock that splits, and takes delay buffers out of the chain under the
# later branch until the branches' median arrivals are within a tolerance.

source flow/be_clock.tcl

# First net below the clock port that has more than one load, through
# buffers with one load
proc trunk_split_net {clock} {
    set net [clock_root_net $clock]
    while {1} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} {
            return $net
        }
        set below [cell_output_net [lindex $loads 0]]
        if {$below eq "" || ![is_buffer_cell [lindex $loads 0]]} {
            return $net
        }
        set net $below
    }
}

# Balancing buffers in the chain that starts at a load pin, in order, as
# {name delay}: the builder's delay buffers and the tree stage's pads. On
# run 37 the later branch's chain began with a pad (clkpad_*), which ended
# the chain before its first buffer, and none of its 0.42 ns was taken out.
proc trunk_chain {pin} {
    set chain {}
    while {1} {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {!([string match delaybuf_* $name] || [string match clkpad_* $name]) || ![is_buffer_cell $pin]} {
            return $chain
        }
        set output [get_pins -of_objects $cell -filter "direction == output"]
        set delay [expr {[get_property $output arrival_max_rise] - [get_property $pin arrival_max_rise]}]
        lappend chain [list $name $delay]
        set loads [net_loads [cell_output_net $pin]]
        if {[llength $loads] != 1} {
            return $chain
        }
        set pin [lindex $loads 0]
    }
}

# Returns the names of the delay buffers to take out, and writes what it
# measured to the report
proc trunk_balance {clock tolerance report} {
    set handle [open $report a]
    set split [trunk_split_net $clock]
    puts $handle "clock $clock: split net [get_full_name $split]"
    set branches {}
    foreach load [net_loads $split] {
        if {[is_macro_pin $load]} {
            continue
        }
        set registers [registers_below $load]
        if {![llength $registers]} {
            continue
        }
        set arrivals [late_arrivals $registers]
        set middle [median $arrivals]
        lappend branches [list [get_full_name $load] $middle [llength $registers]]
        puts $handle [format "  branch %-32s registers %5d  median %.3f ns  1%% %.3f  99%% %.3f" \
            [get_full_name $load] [llength $registers] $middle \
            [percentile $arrivals 0.01] [percentile $arrivals 0.99]]
    }
    set removed {}
    if {[llength $branches] >= 2} {
        set sorted [lsort -real -index 1 $branches]
        set earliest [lindex $sorted 0 1]
        lassign [lindex $sorted end] pin latest
        set excess [expr {$latest - $earliest}]
        set taken 0.0
        foreach link [trunk_chain [get_pins $pin]] {
            lassign $link name delay
            if {$excess - $taken - $delay < -$tolerance} {
                break
            }
            lappend removed $name
            set taken [expr {$taken + $delay}]
        }
        puts $handle [format "  later branch %s by %.3f ns; %d delay buffers of %.3f ns taken out" \
            $pin $excess [llength $removed] $taken]
    }
    close $handle
    return $removed
}

# Late-rise spread of the registers of a clock, to the report
proc report_register_spread {clock title report} {
    set arrivals [late_arrivals [register_clock_pins $clock]]
    set handle [open $report a]
    puts $handle [format "%s: %s registers %d, median %.3f ns, 1%% %.3f, 99%% %.3f, min %.3f, max %.3f" \
        $title $clock [llength $arrivals] [median $arrivals] [percentile $arrivals 0.01] \
        [percentile $arrivals 0.99] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    close $handle
    return [median $arrivals]
}

# Balancing buffers (the builder's delay buffers and the tree stage's pads)
# under which every register is late, and stays within the tolerance of
# the target without the buffer's delay. The latest go first, and a
# register is judged once, so that one round never takes out two buffers
# in series. Returns their names; the arrivals are read as they stand.
proc late_pads {target tolerance} {
    set candidates {}
    foreach inst [get_cells -quiet {clkpad_* delaybuf_*}] {
        set name [get_full_name $inst]
        set input [get_pins $name/A]
        if {[crosses_macro_row $inst]} {
            continue
        }
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set registers [registers_below $input]
        if {![llength $registers]} {
            continue
        }
        set arrivals [late_arrivals $registers]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        if {$latest > $target + $tolerance && $earliest - $delay >= $target - $tolerance} {
            lappend candidates [list $name $latest [lmap pin $registers {get_full_name $pin}]]
        }
    }
    set names {}
    set judged {}
    set added {}
    foreach candidate [lsort -real -decreasing -index 1 $candidates] {
        lassign $candidate name latest registers
        if {[llength [lmap register $registers {expr {[dict exists $judged $register] ? $register : [continue]}}]]} {
            continue
        }
        foreach register $registers {
            dict set judged $register 1
        }
        if {![merge_fits [get_cells $name] added]} {
            continue
        }
        lappend names $name
    }
    return $names
}

# Whether taking a buffer out would join its driver and its loads across a
# macro row. A pad stands at its loads, so its input net crosses the row
# when the driver lies in another band. On run 27's trial, two such nets,
# routed again from the incremental global route, ran over a held-store
# macro on Metal4 and left 105 shorts with its supply straps.
proc crosses_macro_row {inst} {
    if {![info exists ::band_tops]} {
        find_macro_bands
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set net [[$db_inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 1
    }
    lassign [$db_inst getLocation] x y
    set band [macro_band $x $y]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] dx dy
            if {[macro_band $dx $dy] ne $band} {
                return 1
            }
        }
    }
    foreach iterm [[[$db_inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] lx ly
            if {[macro_band $lx $ly] ne $band} {
                return 1
            }
        }
    }
    return 0
}

# Loads that the net driving a buffer would have with the buffer taken
# out, and that net's name, as {fanout net}. The project's clock check
# holds every clock net to the Liberty fanout limit of 8, which a merge of
# two nets could pass.
set ::clock_fanout_limit 8
proc merged_fanout {inst} {
    set db_inst [sta::sta_to_db_inst $inst]
    set input [[$db_inst findITerm A] getNet]
    set output [[$db_inst findITerm X] getNet]
    if {$input eq "NULL" || $output eq "NULL"} {
        return [list 1000000 ""]
    }
    set loads -1
    foreach net [list $input $output] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
    }
    # The buffer's own input pin is not a load once it is taken out
    return [list $loads [$input getName]]
}

# Whether a buffer can be taken out without its driving net going over the
# fanout limit, counting what earlier choices of the same round added to
# that net (a dict of net name to added loads, in the caller's variable)
proc merge_fits {inst added_name} {
    upvar $added_name added
    lassign [merged_fanout $inst] loads net
    set before [expr {[dict exists $added $net] ? [dict get $added $net] : 0}]
    if {$loads + $before > $::clock_fanout_limit} {
        return 0
    }
    set db_inst [sta::sta_to_db_inst $inst]
    set grown 0
    foreach iterm [[[$db_inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            incr grown
        }
    }
    dict set added $net [expr {$before + $grown - 1}]
    return 1
}

# Balancing buffers that only macro clock pins lie below, all of them late
# against the macro target and within its tolerance without the buffer
proc late_macro_pads {target tolerance} {
    set names {}
    foreach inst [get_cells -quiet {clkpad_* delaybuf_*}] {
        set name [get_full_name $inst]
        set input [get_pins $name/A]
        set added {}
        if {[llength [registers_below $input]] || [crosses_macro_row $inst] || ![merge_fits $inst added]} {
            continue
        }
        set macros [macros_below $input]
        if {![llength $macros]} {
            continue
        }
        set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property $input arrival_max_rise]}]
        set arrivals [late_arrivals $macros]
        if {[tcl::mathfunc::min {*}$arrivals] - $delay >= $target - $tolerance} {
            lappend names [list $name [llength $macros]]
        }
    }
    # The buffer with the most macros below goes first, one per round
    if {![llength $names]} {
        return {}
    }
    return [list [lindex [lsort -integer -decreasing -index 1 $names] 0 0]]
}

# Macro clock pins below a pin of the tree
proc macros_below {pin} {
    if {[is_macro_pin $pin]} {
        return [expr {[get_property $pin is_clock] ? [list $pin] : {}}]
    }
    if {[get_property $pin is_register_clock]} {
        return {}
    }
    set net [cell_output_net $pin]
    if {$net eq ""} {
        return {}
    }
    set found {}
    foreach load [net_loads $net] {
        lappend found {*}[macros_below $load]
    }
    return $found
}

# The whole step on the routed database: the trunk, then up to three rounds
# of late register pads around the registers' median, then the macro
# branch's pads while the macros lead the registers' median by less than
# macro_offset. Returns the number of buffers taken out.
proc rebalance_routed {clock tolerance macro_offset report} {
    set removed 0
    report_register_spread $clock "routed" $report
    set trunk [trunk_balance $clock 0.05 $report]
    if {[llength $trunk]} {
        remove_buffers {*}$trunk
        incr removed [llength $trunk]
    }
    set middle [report_register_spread $clock "after the trunk" $report]
    for {set round 1} {$round <= 3} {incr round} {
        set pads [late_pads $middle $tolerance]
        set handle [open $report a]
        puts $handle "late register pads, round $round: [llength $pads] taken out"
        close $handle
        # An empty list would strip every buffer, the clock tree's too
        if {![llength $pads]} {
            break
        }
        remove_buffers {*}$pads
        incr removed [llength $pads]
        set middle [report_register_spread $clock "after round $round" $report]
    }
    set macros [macro_clock_pins]
    if {[llength $macros]} {
        set target [expr {$middle - $macro_offset}]
        for {set round 1} {$round <= 4} {incr round} {
            set arrivals [late_arrivals $macros]
            set handle [open $report a]
            puts $handle [format "macros: median %.3f ns, lead on the registers' median %.3f ns (target %.3f)" \
                [median $arrivals] [expr {$middle - [median $arrivals]}] $macro_offset]
            close $handle
            if {[median $arrivals] <= $target + $tolerance} {
                break
            }
            set pads [late_macro_pads $target $tolerance]
            if {![llength $pads]} {
                break
            }
            remove_buffers {*}$pads
            incr removed [llength $pads]
        }
    }
    return $removed
}
