# ----------------------------------------------------------------------------
# clock_check.tcl: clock trees against insertion, skew and fanout targets
# ----------------------------------------------------------------------------

# Targets, in ns and pins
set macro_lead       0.50
set macro_tolerance  0.15
set macro_slew_max   0.15
set fanout_max       8
set skew_max         0.30

set clocks {clk axi_aclk}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set database build/flow/final.odb
if {[info exists ::env(DATABASE)]} {
    set database $::env(DATABASE)
}
set spef ""
if {[info exists ::env(SPEF)]} {
    set spef $::env(SPEF)
}
# The routed repair stage's lists (one file for each pass, separated by
# spaces) of registers that the setup-driven skew step moved on purpose (lines "  delayed register NAME for ENDPOINT" and
# "  early register NAME for ENDPOINT"). Those registers are listed with
# their offsets and judged apart from the skew target; without the list
# every register counts.
set skew_list ""
if {[info exists ::env(SKEW_LIST)]} {
    set skew_list $::env(SKEW_LIST)
}
foreach path [list $database $spef {*}$skew_list] {
    if {$path ne "" && ![file exists $path]} {
        puts "FAIL $path does not exist"
        exit 1
    }
}

source flow/settings.tcl
read_db $database
foreach lib $slow_libs {
    read_liberty $lib
}
# Clocks and port electrics of the functional mode. The port budgets in
# func.sdc take a timing pass each and move no clock arrival, so only its
# periods are taken.
set handle [open constraints/func.sdc]
set text [read $handle]
close $handle
if {![regexp {set core_period\s+(\S+)} $text -> core_period] ||
    ![regexp {set axi_period\s+(\S+)} $text -> axi_period]} {
    puts "FAIL no clock periods found in constraints/func.sdc"
    exit 1
}
set ::clock_tree_built 1
source constraints/common.tcl
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Insertion and skew are judged without on-chip variation
unset_timing_derate

if {$spef ne ""} {
    read_spef $spef
    set parasitics "from $spef"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $database, slow corner, parasitics $parasitics, no derate"

# Registers moved on purpose, as a dict of register name to
# {side endpoint}
set skewed [dict create]
if {[llength $skew_list]} {
    foreach list_file $skew_list {
        set handle [open $list_file]
        foreach line [split [read $handle] "\n"] {
            if {[regexp {^  (delayed|early) register (\S+) for (\S+)$} $line -> side name endpoint]} {
                dict set skewed $name [list $side $endpoint]
            }
        }
        close $handle
    }
    puts "registers moved on purpose, from [join $skew_list {, }]: [dict size $skewed]"
} else {
    puts "no list of registers moved on purpose given: every register counts"
}

set failures {}
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Walks a clock from its port through buffers and clock gates. Each entry
# of the work list is a net and the number of buffers above it. A buffer or
# inverter with no output net is a dummy load that balances a leaf. Dummies
# and antenna diodes count towards the fanout of their net.
proc walk_clock {block clock} {
    set tree [dict create registers 0 macros 0 buffers 0 dummies 0 diodes 0 gates 0 nets 0 \
                  unbuffered 0 fanout 0 fanout_net "" unknown {}]
    set pending [list [list [[$block findBTerm $clock] getNet] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] net depth
        set pending [lrange $pending 0 end-1]
        dict incr tree nets
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            incr loads
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            set cell   [$master getName]
            set pin    [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                dict incr tree macros
            } elseif {[regexp {^sg13g2_antenna} $cell]} {
                dict incr tree diodes
                continue
            } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set output [[output_iterm $inst] getNet]
                if {$output eq "NULL"} {
                    dict incr tree dummies
                } elseif {[regexp {^sg13g2_buf_} $cell]} {
                    dict incr tree buffers
                    lappend pending [list $output [expr {$depth + 1}]]
                } else {
                    dict lappend tree unknown "$cell/$pin"
                }
                continue
            } elseif {[regexp {^sg13g2_s?lgcp_} $cell] && $pin eq "CLK"} {
                dict incr tree gates
                lappend pending [list [[$inst findITerm GCLK] getNet] $depth]
                continue
            } elseif {[regexp {^sg13g2_s?df} $cell] && $pin eq "CLK"} {
                dict incr tree registers
            } else {
                dict lappend tree unknown "$cell/$pin"
                continue
            }
            if {$depth == 0} {
                dict incr tree unbuffered
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                incr loads
            }
        }
        if {$loads > [dict get $tree fanout]} {
            dict set tree fanout $loads
            dict set tree fanout_net [$net getName]
        }
    }
    return $tree
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc spread {values} {
    set sorted [lsort -real $values]
    set count  [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        set median [lindex $sorted $middle]
    } else {
        set median [expr {([lindex $sorted $middle-1] + [lindex $sorted $middle]) / 2.0}]
    }
    return [list [lindex $sorted 0] $median [lindex $sorted end]]
}

proc sink_pins {clock} {
    set registers {}
    set macros {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
            lappend macros $pin
        } else {
            lappend registers $pin
        }
    }
    return [list $registers $macros]
}

proc arrivals {pins} {
    return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

proc slews {pins} {
    return [lmap pin $pins {
        expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
    }]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts ""
puts [format "%-9s %9s %7s %7s %7s %6s %6s %6s %10s" \
          clock registers macros buffers dummies diodes gates nets "max fanout"]
set trees {}
foreach clock $clocks {
    set tree [walk_clock $block $clock]
    dict set trees $clock $tree
    puts [format "%-9s %9d %7d %7d %7d %6d %6d %6d %10d" $clock \
              [dict get $tree registers] [dict get $tree macros] [dict get $tree buffers] \
              [dict get $tree dummies] [dict get $tree diodes] [dict get $tree gates] \
              [dict get $tree nets] [dict get $tree fanout]]

    set sinks [expr {[dict get $tree registers] + [dict get $tree macros]}]
    if {[dict get $tree buffers] == 0 || [dict get $tree unbuffered] == $sinks} {
        lappend failures "$clock has no clock tree: no buffer above its $sinks sinks"
    } elseif {[dict get $tree unbuffered] > 0} {
        lappend failures "$clock reaches [dict get $tree unbuffered] of $sinks sinks through no clock buffer"
    }
    if {[llength [dict get $tree unknown]]} {
        set unknown [lsort -unique [dict get $tree unknown]]
        lappend failures "$clock passes cells that this check does not understand: [join $unknown {, }]"
    }
    if {[dict get $tree fanout] > $fanout_max} {
        lappend failures "net [dict get $tree fanout_net] of $clock drives [dict get $tree fanout] pins, over $fanout_max"
    }
}

puts ""
puts "insertion delay and skew in ns"
puts [format "%-22s %6s %8s %8s %8s %8s" sinks pins min median max skew]
set median_clk ""
foreach clock $clocks {
    lassign [sink_pins $clock] registers macros
    if {[llength $registers] != [dict get $trees $clock registers]} {
        lappend failures "$clock: timing sees [llength $registers] register clock pins, the tree walk [dict get $trees $clock registers]"
    }
    foreach group {registers macros} {
        set pins [set $group]
        if {![llength $pins]} {
            continue
        }
        # Registers on the list are reported apart. A delayed register
        # must have a pad (skewpad_*) at its clock pin.
        set moved {}
        if {$group eq "registers"} {
            set kept {}
            foreach pin $pins {
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $skewed $name]} {
                    lappend moved [list $pin $name {*}[dict get $skewed $name]]
                } else {
                    lappend kept $pin
                }
            }
            set pins $kept
        }
        lassign [spread [arrivals $pins]] minimum median maximum
        set skew [expr {$maximum - $minimum}]
        puts [format "%-22s %6d %8.3f %8.3f %8.3f %8.3f" "$clock $group" [llength $pins] $minimum $median $maximum $skew]
        foreach entry $moved {
            lassign $entry pin name side endpoint
            set offset [expr {[get_property $pin arrival_max_rise] - $median}]
            if {$side eq "delayed"} {
                set padded 0
                foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
                    if {[$iterm isOutputSignal] && [string match skewpad_* [[$iterm getInst] getName]]} {
                        set padded 1
                    }
                }
                if {!$padded} {
                    lappend failures "$name is listed as delayed on purpose but has no pad at its clock pin"
                }
            }
            puts [format "  %-7s %+.3f ns  %s, for %s" $side $offset $name $endpoint]
        }
        if {$group eq "registers"} {
            if {$clock eq "clk"} {
                set median_clk $median
            }
            if {$skew > $skew_max} {
                lappend failures [format "register skew of %s is %.3f ns, over %.2f" $clock $skew $skew_max]
            }
        }
    }
}

# Macros on clk against the median register
lassign [sink_pins clk] registers macros
if {![llength $macros]} {
    lappend failures "no macro clock pin found on clk"
} elseif {$median_clk eq ""} {
    lappend failures "no register found on clk"
} else {
    set leads [lmap arrival [arrivals $macros] {expr {$median_clk - $arrival}}]
    lassign [spread $leads] least typical most
    set slew [lindex [spread [slews $macros]] end]
    puts ""
    puts [format "macro clock pins lead the clk register median by %.3f to %.3f ns, median %.3f (target %.2f +- %.2f)" \
              $least $most $typical $macro_lead $macro_tolerance]
    puts [format "macro clock slew at most %.3f ns (target %.2f)" $slew $macro_slew_max]
    if {$least < $macro_lead - $macro_tolerance || $most > $macro_lead + $macro_tolerance} {
        lappend failures [format "macro clock lead of %.3f to %.3f ns is outside %.2f +- %.2f" \
                              $least $most $macro_lead $macro_tolerance]
    }
    if {$slew > $macro_slew_max} {
        lappend failures [format "macro clock slew %.3f ns is over %.2f" $slew $macro_slew_max]
    }
}

puts ""
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "clock check FAILED"
    exit 1
}
puts "clock check passed"
