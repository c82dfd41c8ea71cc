# ----------------------------------------------------------------------------
# remove_straps.tcl: top metal grid without its straps
# ----------------------------------------------------------------------------

# Reads IN_ODB, takes out the straps that flow/pdn.tcl adds beside the top
# metal stripes, with their TopVia2 arrays, and writes OUT_ODB. The drop of
# the grid without them is solved on the result, with the same cells and
# activity.
read_db $::env(IN_ODB)

set step  [ord::microns_to_dbu 15.0]
set width [ord::microns_to_dbu 4.0]
set removed_straps 0
set removed_vias 0

foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        set stripes {}
        set straps {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal1" && [$box getDX] == $width && [$box getDY] > $width} {
                lappend stripes [list $layer [expr {([$box xMin] + [$box xMax]) / 2}] $box]
            } elseif {$layer eq "TopMetal2" && [$box getDY] == $width && [$box getDX] > $width} {
                lappend stripes [list $layer [expr {([$box yMin] + [$box yMax]) / 2}] $box]
            }
        }
        foreach entry $stripes {
            lassign $entry layer center box
            foreach other $stripes {
                if {[lindex $other 0] eq $layer && [lindex $other 1] == $center - $step} {
                    lappend straps $box
                    break
                }
            }
        }

        set vias {}
        foreach box [$swire getWires] {
            if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
                continue
            }
            if {[[[$box getBlockVia] getBottomLayer] getName] ne "TopMetal1"} {
                continue
            }
            lassign [$box getViaXY] x y
            foreach strap $straps {
                if {$x > [$strap xMin] && $x < [$strap xMax] && $y > [$strap yMin] && $y < [$strap yMax]} {
                    lappend vias $box
                    break
                }
            }
        }

        foreach box [concat $vias $straps] {
            odb::dbSBox_destroy $box
        }
        incr removed_straps [llength $straps]
        incr removed_vias [llength $vias]
    }
}

puts "removed $removed_straps straps and $removed_vias TopVia2 arrays"
if {$removed_straps == 0} {
    error "no straps found"
}
write_db $::env(OUT_ODB)
