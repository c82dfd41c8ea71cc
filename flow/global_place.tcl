# ----------------------------------------------------------------------------
# global_place.tcl: global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
thread_setup
load_checkpoint pdn
read_constraints func

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Timing driven, with the wire estimates of the later stages. Placed for
# wire length alone, lane 3's held-store offer loop spread far enough that
# no later repair closed it (sign-off 12, -0.085 ns). The scan nets that
# stitching adds next are missing from its estimates; the chains follow
# the placement.
set_rc
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Feedthrough flops, held at their floorplan places until now
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Flops of each clock, in a serpentine over horizontal strips
proc serpentine {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $strip)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc scan_flops {block clock} {
    set found {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc output_net {block inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$q getNet]
}

# A chain must not end on the first flop of a reset synchronizer, because
# crossings would then see the scan output as a second load of that stage.
proc stitch_chain {block chain index} {
    set last [lindex $chain end]
    if {[string match *reset_sync.stage1* [string map {\\ {}} [$last getName]]]} {
        set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
    }

    set scan_in  [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $scan_in connect $previous
    }
    foreach inst $chain {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net $block $inst]
    }
    $scan_out disconnect
    $scan_out connect $previous
}

set strip [ord::microns_to_dbu 40.0]
set chains {}
foreach {clock first count} {clk 0 7 axi_aclk 7 1} {
    set flops [serpentine [scan_flops $block $clock] $strip]
    set total [llength $flops]
    for {set k 0} {$k < $count} {incr k} {
        set from [expr {$k * $total / $count}]
        set to   [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $flops $from $to]
        stitch_chain $block $chain [expr {$first + $k}]
        lappend chains [list [expr {$first + $k}] $clock [llength $chain]]
    }
}

set stitched [tcl::mathop::+ {*}[lmap chain $chains {lindex $chain 2}]]
set all_flops [llength [get_cells -filter "ref_name =~ sg13g2_sdf*"]]
if {$stitched != $all_flops} {
    error "chains hold $stitched flops of $all_flops"
}
set handle [open $report_dir/scan_chains.txt w]
foreach chain $chains {
    puts $handle [format "scan_in\[%d\]  %-9s %5d flops" {*}$chain]
}
close $handle

write_db $out_dir/global_place.odb
write_def $out_dir/global_place.def
