# ----------------------------------------------------------------------------
# pdn.tcl: power grid and supply taps
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
thread_setup
load_checkpoint floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
    -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top1_width -pitch $top1_pitch \
    -offset [expr {$top1_pitch / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $top2_width -pitch $top2_pitch \
    -offset [expr {$top2_pitch / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# Metal5 stripes cross the macros' upright Metal4 supply pins and rise to
# TopMetal1, because the core grid alone never reaches them.
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
    -offset [expr {$macro_m5_pitch / 3}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Top metal straps
# ----------------------------------------------------------------------------

# A strap 15 um beside each TopMetal1 and TopMetal2 stripe, joined to the
# crossing top metal of its net but not to the rails. The power-virus drop
# builds up along the stripes from the taps, and straps without rail stacks
# take no Metal2 to Metal5 tracks from the signals. A strap that would come
# within 5 um of the ring is left out.
proc top_boxes {layer} {
    set boxes {}
    foreach net_name {VDD VSS} {
        foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list $net_name $swire $box]
                }
            }
        }
    }
    return $boxes
}

proc top_via {net_name width} {
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                continue
            }
            set via [$box getBlockVia]
            if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "TopMetal1"
                    && [[$via getTopLayer] getName] eq "TopMetal2"
                    && [$box getDX] == $width && [$box getDY] == $width} {
                return $via
            }
        }
    }
    error "no $width by $width TopVia2 array found on $net_name"
}

proc add_straps {layer cross_layer vertical width step clearance} {
    set half [expr {$width / 2}]
    set added 0
    set boxes [top_boxes $layer]
    set crossing [top_boxes $cross_layer]
    foreach entry $boxes {
        lassign $entry net_name swire box
        set long [expr {$vertical ? [$box getDY] : [$box getDX]}]
        set wide [expr {$vertical ? [$box getDX] : [$box getDY]}]
        if {$wide != $width || $long < $wide} {
            continue
        }
        if {$vertical} {
            set center [expr {([$box xMin] + [$box xMax]) / 2 + $step}]
            set rect [list [expr {$center - $half}] [$box yMin] [expr {$center + $half}] [$box yMax]]
        } else {
            set center [expr {([$box yMin] + [$box yMax]) / 2 + $step}]
            set rect [list [$box xMin] [expr {$center - $half}] [$box xMax] [expr {$center + $half}]]
        }

        set blocked 0
        foreach other $boxes {
            set near [lindex $other 2]
            set low [expr {$vertical ? [$near xMin] : [$near yMin]}]
            set high [expr {$vertical ? [$near xMax] : [$near yMax]}]
            if {$low < $center + $half + $clearance && $high > $center - $half - $clearance} {
                set blocked 1
                break
            }
        }
        if {$blocked} {
            continue
        }

        odb::dbSBox_create $swire [$box getTechLayer] {*}$rect STRIPE
        set via [top_via $net_name $width]
        foreach cross $crossing {
            lassign $cross cross_net - cross_box
            if {$cross_net ne $net_name} {
                continue
            }
            if {$vertical} {
                set y [expr {([$cross_box yMin] + [$cross_box yMax]) / 2}]
                set inside [expr {$center > [$cross_box xMin] && $center < [$cross_box xMax]
                                  && $y > [$box yMin] && $y < [$box yMax]}]
                set point [list $center $y]
            } else {
                set x [expr {([$cross_box xMin] + [$cross_box xMax]) / 2}]
                set inside [expr {$center > [$cross_box yMin] && $center < [$cross_box yMax]
                                  && $x > [$box xMin] && $x < [$box xMax]}]
                set point [list $x $center]
            }
            if {$inside} {
                odb::dbSBox_create $swire $via {*}$point STRIPE
            }
        }
        incr added
    }
    return $added
}

set strap_step  [ord::microns_to_dbu 15.0]
set strap_clear [ord::microns_to_dbu 5.0]
puts "TopMetal1 straps: [add_straps TopMetal1 TopMetal2 1 [ord::microns_to_dbu $top1_width] $strap_step $strap_clear]"
puts "TopMetal2 straps: [add_straps TopMetal2 TopMetal1 0 [ord::microns_to_dbu $top2_width] $strap_step $strap_clear]"

# ----------------------------------------------------------------------------
# Supply checks
# ----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -dont_require_terminals
}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

# ----------------------------------------------------------------------------
# Supply taps
# ----------------------------------------------------------------------------

# Five taps a rail on the ring's TopMetal2 sides: VDD three north and two
# south, VSS two north and three south.
proc ring_side {net side} {
    set best {}
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            if {$best eq "" || ($side eq "north" ? $y > [lindex $best 0] : $y < [lindex $best 0])} {
                set best [list $y [$wire xMin] [$wire xMax]]
            }
        }
    }
    return $best
}

set die_x [expr {$die_width / 6.0}]
set tap_plan {
    VDD north {1 3 5}
    VDD south {2 4}
    VSS north {2 4}
    VSS south {1 3 5}
}
set taps {}
foreach {net side sixths} $tap_plan {
    lassign [ring_side $net $side] y x_min x_max
    foreach sixth $sixths {
        set x [expr {round($sixth * $die_x * 100) / 100.0}]
        if {[ord::microns_to_dbu $x] < $x_min || [ord::microns_to_dbu $x] > $x_max} {
            error "tap at x $x misses the $side side of the $net ring"
        }
        dict lappend taps $net [format {["TopMetal2", %.2f, %.2f]} $x [ord::dbu_to_microns $y]]
    }
}

set handle [open $out_dir/taps.toml w]
puts $handle "# taps.toml: generated by flow/pdn.tcl, supply taps on the TopMetal2 ring"
puts $handle {[power]}
dict for {net points} $taps {
    puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

write_db $out_dir/pdn.odb
