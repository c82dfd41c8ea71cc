# ----------------------------------------------------------------------------
# finish.tcl: filler cells, supply checks and final views
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
source flow/be_corners.tcl
thread_setup
load_corners eco_hold
set ::clock_tree_built 1
read_constraints func
set_rc
set_routing_layers -signal $min_route-$max_route

# ----------------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b beside some cells
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

global_connect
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
# Views
# ----------------------------------------------------------------------------

write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog $out_dir/final.v
write_verilog -include_pwr_gnd -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
    $out_dir/final_power.v

# Instance and via counts, against which gds.py holds the stream
set vias 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                incr vias
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode == $::odb::dbWireDecoder_VIA || $opcode == $::odb::dbWireDecoder_TECH_VIA} {
            incr vias
        }
    }
}
set handle [open $out_dir/final_counts.txt w]
puts $handle "instances [llength [$block getInsts]]"
puts $handle "vias $vias"
close $handle
