# ----------------------------------------------------------------------------
# be_clock.tcl: clock arrivals, tree balancing and the macro branch
# ----------------------------------------------------------------------------

# Arrivals are the late rise at the slow corner and the early rise at the
# fast corner, in ns, since those bound setup and hold.

proc clock_root_net {clock} {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    return [get_nets [$net getName]]
}

proc net_loads {net} {
    return [get_pins -quiet -of_objects $net -filter "direction == input"]
}

proc cell_output_net {pin} {
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    return [get_nets -quiet -of_objects [lindex $outputs 0]]
}

proc is_macro_pin {pin} {
    return [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]
}

proc macro_cells {} {
    set cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                set cells [concat $cells [get_cells -quiet -filter "ref_name == [$master getName]"]]
            }
        }
    }
    return $cells
}

# Register clock pins of one clock, macros left out
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -cells] -filter "is_register_clock"] {
        if {![is_macro_pin $pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Macro pins that a clock reaches
proc macro_clock_pins {} {
    set pins {}
    foreach pin [get_pins -quiet -of_objects [macro_cells] -filter "is_clock"] {
        if {[llength [get_property $pin clocks]]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc late_arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc early_arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_min_rise}]
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} {
        return [lindex $sorted [expr {$count / 2}]]
    }
    return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc percentile {values fraction} {
    set sorted [lsort -real $values]
    set index [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
    return [lindex $sorted $index]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# Latest register arrival below a load pin, or nothing when only macros or
# unclocked pins lie below it.
proc latest_below {pin} {
    if {[dict exists $::latest_cache $pin]} {
        return [dict get $::latest_cache $pin]
    }
    set latest ""
    if {[get_property $pin is_register_clock]} {
        if {![is_macro_pin $pin]} {
            set latest [get_property $pin arrival_max_rise]
        }
    } elseif {![is_macro_pin $pin]} {
        set net [cell_output_net $pin]
        if {$net ne ""} {
            foreach load [net_loads $net] {
                set below [latest_below $load]
                if {$below ne "" && ($latest eq "" || $below > $latest)} {
                    set latest $below
                }
            }
        }
    }
    dict set ::latest_cache $pin $latest
    return $latest
}

# Delays a load by a chain of buffers placed at the load
proc pad_load {pin count} {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    for {set i 0} {$i < $count} {incr i} {
        incr ::pad_count
        insert_buffer -buffer_cell $::pad_cell -load_pins [list $pin] -location $location \
            -buffer_name clkpad_$::pad_count -net_name clkpad_net_$::pad_count
    }
}

# Pads each branch whose latest register arrives early by more than the
# tolerance, at the highest level where the whole branch is early. Macro
# pins are left to their own branch.
proc pad_branches {net target} {
    foreach load [net_loads $net] {
        if {[is_macro_pin $load]} {
            continue
        }
        set latest [latest_below $load]
        if {$latest eq ""} {
            continue
        }
        # The last pass rounds to the nearest step, so that a branch ends
        # within half a step of the target, and trim_pads takes back excess
        set count [expr {int($::pad_fraction * ($target - $latest) / $::pad_step + ($::pad_fraction >= 1.0 ? 0.5 : 0.0))}]
        if {$target - $latest > $::pad_tolerance && $count > 0} {
            pad_load $load $count
        } else {
            set count 0
        }
        if {[get_property $load is_register_clock]} {
            continue
        }
        set below [cell_output_net $load]
        if {$below ne ""} {
            pad_branches $below [expr {$target - $count * $::pad_step}]
        }
    }
}

# The first pass pads a fraction of each need, because a chain's delay
# depends on what it drives, and an excess can't be taken back.
proc balance_clocks {clocks target fraction} {
    set ::pad_fraction $fraction
    foreach clock $clocks {
        set ::latest_cache {}
        pad_branches [clock_root_net $clock] $target
    }
    estimate_parasitics -placement
}

# Register clock pins below a pin of the tree, macros left out
proc registers_below {pin} {
    if {[get_property $pin is_register_clock]} {
        return [expr {[is_macro_pin $pin] ? {} : [list $pin]}]
    }
    set net [cell_output_net $pin]
    if {$net eq "" || [is_macro_pin $pin]} {
        return {}
    }
    set found {}
    foreach load [net_loads $net] {
        lappend found {*}[registers_below $load]
    }
    return $found
}

# A pad placed where a long wire ends takes that wire's slow slew, and its
# delay then reaches three steps (0.33 ns on run 18), so the registers below
# it overshoot the target. A pad is taken back when every register below it
# is still above the target's lower tolerance without its delay and one of
# them is late. The latest go first, and a register is judged once a round.
proc trim_pads {target tolerance} {
    set trimmed 0
    for {set round 1} {$round <= 4} {incr round} {
        set candidates {}
        foreach inst [get_cells -quiet clkpad_*] {
            set name [get_full_name $inst]
            set input [get_pins $name/A]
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
        foreach candidate [lsort -real -decreasing -index 1 $candidates] {
            lassign $candidate name latest registers
            if {[llength [lmap register $registers {expr {[dict exists $judged $register] ? $register : [continue]}}]]} {
                continue
            }
            foreach register $registers {
                dict set judged $register 1
            }
            lappend names $name
        }
        puts "clock pad trim round $round: [llength $names] pads taken back"
        # An empty list would strip every buffer, the clock tree's too
        if {![llength $names]} {
            break
        }
        remove_buffers {*}$names
        incr trimmed [llength $names]
        estimate_parasitics -placement
    }
    return $trimmed
}

# ----------------------------------------------------------------------------
# Macro branch
# ----------------------------------------------------------------------------

proc place_buffer {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# Centre of the free column nearest to x that crosses every macro row: the
# west column or a channel between two columns of macros
proc nearest_corridor {x} {
    set block [ord::get_db_block]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            dict set edges [$box xMin] [$box xMax]
        }
    }
    set starts [lsort -integer [dict keys $edges]]
    set corridors [list [expr {([[$block getCoreArea] xMin] + [lindex $starts 0]) / 2}]]
    for {set i 1} {$i < [llength $starts]} {incr i} {
        set previous_end [dict get $edges [lindex $starts [expr {$i - 1}]]]
        lappend corridors [expr {($previous_end + [lindex $starts $i]) / 2}]
    }
    set best [lindex $corridors 0]
    foreach corridor $corridors {
        if {abs($corridor - $x) < abs($best - $x)} {
            set best $corridor
        }
    }
    return $best
}

# A buffer at each macro's clock pins, one for each column of macros and one
# on the clock's root net, which tap_macro_branch moves later. A column's
# buffer stands in the nearest free column, so that its net crosses the
# macro rows there rather than over the macros.
proc macro_branch {clock} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::branch_cell]
    set root [sta::sta_to_db_net [clock_root_net $clock]]

    set columns {}
    foreach {inst iterms} $::macro_clock_iterms {
        dict lappend columns [lindex [$inst getLocation] 0] $inst
    }
    if {[dict size $columns] > 8} {
        error "macro branch: [dict size $columns] columns exceed the fanout limit"
    }

    set branch [odb::dbInst_create $block $master clkbuf_${clock}_macro]
    set branch_net [odb::dbNet_create $block ${clock}_macro]
    $branch_net setSigType CLOCK
    [$branch findITerm A] connect $root
    [$branch findITerm X] connect $branch_net
    foreach iterm [$root getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $branch} {
            place_buffer $branch {*}[[$iterm getInst] getLocation]
            break
        }
    }

    set index 0
    dict for {x insts} $columns {
        if {[llength $insts] > 8} {
            error "macro branch: column at $x holds [llength $insts] macros"
        }
        incr index
        set column [odb::dbInst_create $block $master clkbuf_${clock}_macro_column_$index]
        set column_net [odb::dbNet_create $block clknet_${clock}_macro_column_$index]
        $column_net setSigType CLOCK
        [$column findITerm A] connect $branch_net
        [$column findITerm X] connect $column_net

        set y_values {}
        foreach inst $insts {
            set iterms [dict get $::macro_clock_iterms $inst]
            set leaf [odb::dbInst_create $block $master clkbuf_[$inst getName]_clock]
            set leaf_net [odb::dbNet_create $block clknet_[$inst getName]_clock]
            $leaf_net setSigType CLOCK
            [$leaf findITerm A] connect $column_net
            [$leaf findITerm X] connect $leaf_net
            set points {}
            foreach iterm $iterms {
                $iterm connect $leaf_net
                lappend points [lrange [$iterm getAvgXY] 1 2]
            }
            set leaf_x [mean [lmap point $points {lindex $point 0}]]
            set leaf_y [mean [lmap point $points {lindex $point 1}]]
            place_buffer $leaf $leaf_x $leaf_y
            lappend y_values $leaf_y
        }
        place_buffer $column [nearest_corridor $leaf_x] [mean $y_values]
    }
    return ${clock}_macro
}

# Takes the macro clock pins off a clock's root net, and keeps them by
# macro in macro_clock_iterms
set macro_clock_iterms {}
proc detach_macro_clocks {clock} {
    set root [sta::sta_to_db_net [clock_root_net $clock]]
    set detached 0
    foreach iterm [$root getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend ::macro_clock_iterms [$iterm getInst] $iterm
            $iterm disconnect
            incr detached
        }
    }
    return $detached
}

# Pads the early macro leaves up to the latest one
proc balance_macro_leaves {} {
    set means {}
    foreach pin [macro_clock_pins] {
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        dict lappend means [get_full_name [get_cells -of_objects $driver]] [get_property $pin arrival_max_rise]
    }
    set means [dict map {leaf values} $means {mean $values}]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    dict for {leaf arrival} $means {
        set count [expr {int(($latest - $arrival) / $::pad_step)}]
        if {$latest - $arrival > $::pad_tolerance && $count > 0} {
            pad_load [get_pins $leaf/A] $count
        }
    }
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Nets of a clock's tree, from its root through buffers and gates
proc clock_tree_nets {clock} {
    set nets {}
    set pending [list [clock_root_net $clock]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach load [net_loads $net] {
            if {[get_property $load is_register_clock] || [is_macro_pin $load]} {
                continue
            }
            set below [cell_output_net $load]
            if {$below ne ""} {
                lappend pending $below
            }
        }
    }
    return $nets
}

proc spread_line {label values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    return [format "  %-24s %6.3f %6.3f %6.3f %6.3f %6.3f   skew %5.3f  (1-99%% %5.3f)" $label \
        $low [percentile $values 0.01] [median $values] [percentile $values 0.99] $high \
        [expr {$high - $low}] [expr {[percentile $values 0.99] - [percentile $values 0.01]}]]
}

# Insertion, skew, macro offset, slews and fanout of every clock
proc report_clock_tree {file} {
    set handle [open $file w]
    puts $handle "Clock arrivals in ns: late at the slow corner, early at the fast corner"
    puts $handle [format "  %-24s %6s %6s %6s %6s %6s" "" min 1% median 99% max]
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set pins [register_clock_pins $clock]
        if {![llength $pins]} {
            continue
        }
        puts $handle "$clock, [llength $pins] registers"
        puts $handle [spread_line "registers slow" [late_arrivals $pins]]
        puts $handle [spread_line "registers fast" [early_arrivals $pins]]
        set fanout 0
        set widest ""
        set nets [clock_tree_nets $clock]
        foreach net $nets {
            if {[llength [net_loads $net]] > $fanout} {
                set fanout [llength [net_loads $net]]
                set widest [get_full_name $net]
            }
        }
        puts $handle "  tree nets [llength $nets], largest fanout $fanout ($widest)"
    }

    set macros [macro_clock_pins]
    if {[llength $macros]} {
        set registers [register_clock_pins [get_name [lindex [get_property [lindex $macros 0] clocks] 0]]]
        puts $handle "macro clock pins, [llength $macros]"
        puts $handle [spread_line "macros slow" [late_arrivals $macros]]
        puts $handle [spread_line "macros fast" [early_arrivals $macros]]
        foreach {corner arrivals} [list slow late_arrivals fast early_arrivals] {
            set reference [median [$arrivals $registers]]
            set offsets [lmap arrival [$arrivals $macros] {expr {$reference - $arrival}}]
            puts $handle [format "  macros ahead of the register median, %s: mean %.3f, %.3f to %.3f" $corner \
                [mean $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
        foreach {corner property} {slow slew_max_rise fast slew_min_rise} {
            set slews [lmap pin $macros {get_property $pin $property}]
            puts $handle [format "  macro clock slew, %s: %.3f to %.3f" $corner \
                [tcl::mathfunc::min {*}$slews] [tcl::mathfunc::max {*}$slews]]
        }
    }
    close $handle
}

# Hold buffers, and those in chains that end on a macro input
proc report_hold_buffers {file prefix} {
    set block [ord::get_db_block]
    set total 0
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            incr total
        }
    }
    set on_macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            while {1} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL" || ![string match $prefix* [[$driver getInst] getName]]} {
                    break
                }
                dict set on_macros [[$driver getInst] getName] 1
                set net [[[$driver getInst] findITerm A] getNet]
            }
        }
    }
    set handle [open $file a]
    puts $handle "hold buffers $total, on macro inputs [dict size $on_macros]"
    close $handle
}

# ----------------------------------------------------------------------------
# Clock gate cloning
# ----------------------------------------------------------------------------

# Splits terminals into groups of at most size by halving along the longer
# side of their bounding box. A group whose box is longer than span (in
# database units, 0 for no bound) on either side is halved too, however few
# terminals it holds.
proc split_by_place {entries size {span 0}} {
    if {[llength $entries] <= 1} {
        return [list $entries]
    }
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $entries] <= $size && ($span <= 0 || max($width, $height) <= $span)} {
        return [list $entries]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $entries]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_by_place [lrange $sorted $half end] $size $span]]
}

# Region of a point: the west column, or the band between two macro rows
# east of it, counted from the south
proc macro_band {x y} {
    if {$x < $::band_west} {
        return west
    }
    set band 0
    foreach top $::band_tops {
        if {$y >= $top} {
            incr band
        }
    }
    return $band
}

proc find_macro_bands {} {
    set block [ord::get_db_block]
    set ::band_west [[$block getCoreArea] xMax]
    set tops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            set ::band_west [expr {min($::band_west, [$box xMin])}]
            dict set tops [$box yMax] 1
        }
    }
    set ::band_tops [lsort -integer [dict keys $tops]]
}

# Gives every group of nearby registers of a clock gate its own copy of the
# gate, so that no gate sits far above its registers in the tree. A group
# never spans a macro row, since a clock wire across one is routed round
# through a channel or the west column.
proc clone_clock_gates {clock size span} {
    set block [ord::get_db_block]
    find_macro_bands
    set clones 0
    foreach pin [net_loads [clock_root_net $clock]] {
        if {[get_property $pin is_register_clock] || [is_macro_pin $pin]} {
            continue
        }
        set gate [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set master [$gate getMaster]
        set output {}
        foreach term [$gate getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set output $term
            }
        }
        if {$output eq ""} {
            continue
        }
        set bands {}
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] found x y
                dict lappend bands [macro_band $x $y] [list $load $x $y]
            }
        }
        set groups {}
        dict for {band entries} $bands {
            set groups [concat $groups [split_by_place $entries $size $span]]
        }
        foreach group $groups {
            set x [expr {round([mean [lmap entry $group {lindex $entry 1}]])}]
            set y [expr {round([mean [lmap entry $group {lindex $entry 2}]])}]
            if {$group eq [lindex $groups 0]} {
                $gate setLocation $x $y
                continue
            }
            incr clones
            set clone [odb::dbInst_create $block $master [$gate getName]_clone$clones]
            foreach term [$gate getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$term isOutputSignal]} {
                    continue
                }
                [$clone findITerm [[$term getMTerm] getName]] connect $net
            }
            set net [odb::dbNet_create $block [[$output getNet] getName]_clone$clones]
            $net setSigType CLOCK
            [$clone findITerm [[$output getMTerm] getName]] connect $net
            foreach entry $group {
                set load [lindex $entry 0]
                $load disconnect
                $load connect $net
            }
            $clone setLocation $x $y
            $clone setPlacementStatus PLACED
        }
    }
    return $clones
}

# ----------------------------------------------------------------------------
# Macro branch tap
# ----------------------------------------------------------------------------

proc is_buffer_cell {pin} {
    return [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_buffer]
}

# Nets of a clock's tree that no gate lies above, with the late arrival at
# their driver and the driver's location, as {net arrival x y}. The branch
# below the excluded buffer is left out.
proc ungated_tree_nets {clock excluded} {
    set found {}
    set pending [list [clock_root_net $clock]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver]} {
            lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] x y
            lappend found [list $net [get_property $driver arrival_max_rise] $x $y]
        }
        foreach load [net_loads $net] {
            if {[get_property $load is_register_clock] || [is_macro_pin $load] || ![is_buffer_cell $load]
                || [get_full_name [get_cells -of_objects $load]] eq $excluded} {
                continue
            }
            set below [cell_output_net $load]
            if {$below ne ""} {
                lappend pending $below
            }
        }
    }
    return $found
}

# Moves the branch buffer to the tree net that, with the branch's own delay,
# brings the latest macro closest to the target without passing it,
# preferring nets driven near the macros. The branch delay changes with the
# move, so the choice is repeated until it settles.
proc tap_macro_branch {clock branch target} {
    set buffer [sta::sta_to_db_inst [get_cells $branch]]
    set input [$buffer findITerm A]
    set dbu_per_micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set centre_x [mean [lmap {inst iterms} $::macro_clock_iterms {lindex [$inst getLocation] 0}]]
    set centre_y [mean [lmap {inst iterms} $::macro_clock_iterms {lindex [$inst getLocation] 1}]]
    set candidates [ungated_tree_nets $clock $branch]

    set tapped ""
    for {set round 0} {$round < 4} {incr round} {
        set branch_delay [expr {[tcl::mathfunc::max {*}[late_arrivals [macro_clock_pins]]] - \
                                    [get_property [get_pins $branch/A] arrival_max_rise]}]
        set best {}
        foreach candidate $candidates {
            lassign $candidate net arrival x y
            set shortfall [expr {$target - $branch_delay - $arrival}]
            if {$shortfall < 0 || ([llength [net_loads $net]] >= 8 && [get_full_name $net] ne $tapped)} {
                continue
            }
            set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu_per_micron}]
            set score [expr {$shortfall + $distance / 2000.0}]
            if {$best eq "" || $score < [lindex $best 0]} {
                set best [list $score $net $x $y]
            }
        }
        if {$best eq ""} {
            error "macro branch: no tree net is early enough for the offset"
        }
        lassign $best score net x y
        if {[get_full_name $net] eq $tapped} {
            break
        }
        set tapped [get_full_name $net]
        $input disconnect
        $input connect [sta::sta_to_db_net $net]
        place_buffer $buffer $x $y
        estimate_parasitics -placement
    }
    puts "macro branch tapped at $tapped"
}

# Pads a pin towards a target arrival of the pins that it clocks, in two
# rounds with legalization between them, since the pads' wires add delay.
proc pad_towards {pin sinks target} {
    foreach fraction {0.8 1.0} {
        set shortfall [expr {$target - [mean [late_arrivals $sinks]]}]
        set count [expr {int($fraction * $shortfall / $::pad_step)}]
        puts [format "%.3f ns short of the target, %d pads" $shortfall [expr {max(0, $count)}]]
        if {$count > 0} {
            pad_load $pin $count
        }
        detailed_placement
        estimate_parasitics -placement
    }
}

# Splits tree nets above the fanout limit into nearby groups, each behind a
# buffer of its own, so that every group sees the same added delay.
proc split_wide_nets {clock limit} {
    set splits 0
    foreach net [clock_tree_nets $clock] {
        set loads [net_loads $net]
        if {[llength $loads] <= $limit} {
            continue
        }
        set entries {}
        foreach pin $loads {
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            lappend entries [list $pin $x $y]
        }
        set groups [split_by_place $entries $limit]
        if {[llength $groups] > $limit} {
            error "clock net [get_full_name $net] has [llength $loads] loads, too many to split once"
        }
        foreach group $groups {
            set x [ord::dbu_to_microns [expr {round([mean [lmap entry $group {lindex $entry 1}]])}]]
            set y [ord::dbu_to_microns [expr {round([mean [lmap entry $group {lindex $entry 2}]])}]]
            incr splits
            insert_buffer -buffer_cell $::split_cell -load_pins [lmap entry $group {lindex $entry 0}] \
                -location [list $x $y] -buffer_name clksplit_$splits -net_name clksplit_net_$splits
        }
    }
    return $splits
}
