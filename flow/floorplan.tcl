# ----------------------------------------------------------------------------
# floorplan.tcl: outline, macro rows, pins and feedthrough flops
# ----------------------------------------------------------------------------

source flow/settings.tcl
source flow/load.tcl
thread_setup
load_checkpoint scan

set block [ord::get_db_block]
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# ----------------------------------------------------------------------------
# Outline and tracks
# ----------------------------------------------------------------------------

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The core snaps to whole rows
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# The kit's own tracks miss the cell grid, so signal layers follow the site.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Macro rows
# ----------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
        continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_shot_buffer\.u_bank(\d)\.u_macro$} $name -> bank]} {
        dict set macros shot $bank $inst
    } elseif {[regexp {^g_lane\[(\d)\]\.u_lane\.u_held_store\.u_bank(\d)\.u_macro$} $name -> lane bank]} {
        dict set macros lane$lane $bank $inst
    } else {
        error "macro $name belongs to no row"
    }
}

# Rows from north to south. R0 puts the pin edge south, MX north. Lanes 0
# and 1 face a shared band between their rows, lanes 2 and 3 another, and the
# shot buffer faces the dispatch band below it.
set row_height 3.78
set core_height [expr {$core_y1 - $core_y0}]
set lane_band [expr {($core_height - 5 * $macro_height - $back_gap - $shot_band) / 2.0}]
set y_lane0 [expr {$core_y1 - $macro_height}]
set y_lane1 [expr {$y_lane0 - $lane_band - $macro_height}]
set y_shot  [expr {$y_lane1 - $back_gap - $macro_height}]
set y_lane2 [expr {$y_shot - $shot_band - $macro_height}]
set y_lane3 $core_y0
set rows [list \
    lane0 $y_lane0 R0 \
    lane1 $y_lane1 MX \
    shot  $y_shot  R0 \
    lane2 $y_lane2 R0 \
    lane3 $y_lane3 MX]

# Banks from west to east: bank0 beside the grid and cut logic, bank2 at the
# east end beside the weight and output registers.
set site_width 0.48
set x_bank2 [expr {$core_x1 - $macro_width}]
set x_bank2 [expr {$core_x0 + floor(($x_bank2 - $core_x0) / $site_width) * $site_width}]
set x_step  [expr {ceil(($macro_width + $channel_width) / $site_width) * $site_width}]
set x_bank0 [expr {$x_bank2 - 2 * $x_step}]

foreach {group y orient} $rows {
    set y [expr {$core_y0 + round(($y - $core_y0) / $row_height) * $row_height}]
    if {$y + $macro_height > $core_y1} {
        set y [expr {$y - $row_height}]
    }
    dict for {bank inst} [dict get $macros $group] {
        set x [expr {$x_bank0 + $bank * $x_step}]
        $inst setOrient $orient
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }
}

# Keep-outs
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Every north-south wire that crosses a macro row east of the west column
# takes a channel between two banks, since the macros block Metal1 to
# Metal4. The channels are kept free of cells over the whole height of the
# row and its keep-outs.
set channels 0
dict for {group banks} $macros {
    set boxes [lmap bank [lsort -integer [dict keys $banks]] {[dict get $banks $bank] getBBox}]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
        odb::dbBlockage_create $block [$west xMax] [expr {[$west yMin] - [dbu $halo_y]}] \
            [$east xMin] [expr {[$west yMax] + [dbu $halo_y]}]
        incr channels
    }
}
puts "channel blockages: $channels"

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------

set placed {}
dict for {group banks} $macros {
    dict for {bank inst} $banks {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {[$box xMin] % 5 || [$box yMin] % 5} {
            error "macro $name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            error "macro $name has orientation [$inst getOrient]"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "macro $name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
}
puts "macros placed: [llength $placed]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc bus {name low high} {
    set bits {}
    for {set i $low} {$i <= $high} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Spreads pins along an edge from a start coordinate at a fixed pitch.
proc place_pin_group {pins edge start pitch} {
    set position $start
    foreach pin $pins {
        switch $edge {
            north {place_pin -pin_name $pin -layer Metal2 -location [list $position $::die_height] \
                       -pin_size $::pin_size_ns -force_to_die_boundary}
            south {place_pin -pin_name $pin -layer Metal2 -location [list $position 0] \
                       -pin_size $::pin_size_ns -force_to_die_boundary}
            east  {place_pin -pin_name $pin -layer Metal3 -location [list $::die_width $position] \
                       -pin_size $::pin_size_ew -force_to_die_boundary}
            west  {place_pin -pin_name $pin -layer Metal3 -location [list 0 $position] \
                       -pin_size $::pin_size_ew -force_to_die_boundary}
        }
        set position [expr {$position + $pitch}]
    }
    return $position
}

proc centred_start {pins centre pitch grid} {
    set start [expr {$centre - ([llength $pins] - 1) * $pitch / 2.0}]
    return [expr {round($start / $grid) * $grid}]
}

set west_column [expr {$x_bank0 - $halo_x - $core_x0}]
puts "west column: [format %.1f $west_column] um"

suppress_message PPL 70

# Shot input, west edge at mid-height
set shot_pins [concat shot_valid shot_ready [bus shot_data 0 95]]
set centre [expr {($core_y0 + $core_y1) / 2.0}]
place_pin_group $shot_pins west [centred_start $shot_pins $centre $pin_pitch_ew 0.42] $pin_pitch_ew

# Piece streams, east edge, each in its half of a lane band
set band01_top    [expr {$y_lane0}]
set band01_bottom [expr {$y_lane1 + $macro_height}]
set band23_top    [expr {$y_lane2}]
set band23_bottom [expr {$y_lane3 + $macro_height}]
set lane_centres [list \
    [expr {$band01_top - ($band01_top - $band01_bottom) / 4.0}] \
    [expr {$band01_bottom + ($band01_top - $band01_bottom) / 4.0}] \
    [expr {$band23_top - ($band23_top - $band23_bottom) / 4.0}] \
    [expr {$band23_bottom + ($band23_top - $band23_bottom) / 4.0}]]
foreach lane {0 1 2 3} centre $lane_centres {
    set pins [concat "piece_valid\[$lane\]" "piece_ready\[$lane\]" \
                  [bus piece_data [expr {104 * $lane}] [expr {104 * $lane + 103}]]]
    place_pin_group $pins east [centred_start $pins $centre $pin_pitch_ew 0.42] $pin_pitch_ew
}

# South edge of the west column: AXI, feedthrough output, clocks and scan
set axi_pins [concat axi_aclk axi_aresetn \
    [bus axi_awaddr 0 11] axi_awvalid axi_awready \
    [bus axi_wdata 0 31] [bus axi_wstrb 0 3] axi_wvalid axi_wready \
    [bus axi_bresp 0 1] axi_bvalid axi_bready \
    [bus axi_araddr 0 11] axi_arvalid axi_arready \
    [bus axi_rdata 0 31] [bus axi_rresp 0 1] axi_rvalid axi_rready]
set position [place_pin_group $axi_pins south [expr {$core_x0 + 4.8}] $pin_pitch_ns]

# Feedthrough, the same x on both edges
set feedthrough_x [expr {$position + 9.6}]
set in_pins  [concat pchk_in_valid  [bus pchk_in_data  0 127]]
set out_pins [concat pchk_out_valid [bus pchk_out_data 0 127]]
place_pin_group $in_pins north $feedthrough_x $pin_pitch_ns
set position [place_pin_group $out_pins south $feedthrough_x $pin_pitch_ns]
set feedthrough_centre [expr {($feedthrough_x + $position - $pin_pitch_ns) / 2.0}]

set misc_pins [concat clk rst_n scan_en scan_mode [bus scan_in 0 7] [bus scan_out 0 7]]
set position [place_pin_group $misc_pins south [expr {$position + 9.6}] $pin_pitch_ns]
if {$position > $core_x0 + $west_column} {
    error "south pins run past the west column"
}

# ----------------------------------------------------------------------------
# Feedthrough flops
# ----------------------------------------------------------------------------

# Stage 1 sits a quarter of the height below the north edge and stage 2 a
# quarter above the south edge. They are held through global placement and
# legalized by detailed placement.
proc feedthrough_stage {block stage} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp "^u_feedthrough\\.stage${stage}_valid" $name]} {
            dict set found -1 $inst
        } elseif {[regexp "^u_feedthrough\\.stage${stage}_data\\\[(\\d+)\\\]" $name -> bit]} {
            dict set found $bit $inst
        }
    }
    if {[dict size $found] != 129} {
        error "feedthrough stage $stage has [dict size $found] flops, not 129"
    }
    return [lmap key [lsort -integer [dict keys $found]] {dict get $found $key}]
}

set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set stage_y [dict create \
    1 [expr {$core_y1 - $core_height / 4.0}] \
    2 [expr {$core_y0 + $core_height / 4.0}]]
set column_limit [expr {min($west_column - 20.0, 300.0)}]
foreach stage {1 2} {
    set flops [feedthrough_stage $block $stage]
    set width [microns [[[lindex $flops 0] getMaster] getWidth]]
    set pitch [expr {ceil(($width + 0.96) / $site_width) * $site_width}]
    set columns [expr {int($column_limit / $pitch)}]
    set lines [expr {int(ceil([llength $flops] / double($columns)))}]
    set x_start [expr {$feedthrough_centre - $columns * $pitch / 2.0}]
    set x_start [expr {max($core_x0 + 4.8, $x_start)}]
    set x_start [expr {$core_x0 + round(($x_start - $core_x0) / $site_width) * $site_width}]
    set y_start [expr {[dict get $stage_y $stage] - $lines * $row_height / 2.0}]
    set y_start [expr {$core_y0 + round(($y_start - $core_y0) / $row_height) * $row_height}]
    set index 0
    foreach inst $flops {
        set x [expr {$x_start + ($index % $columns) * $pitch}]
        set y [expr {$y_start + ($index / $columns) * $row_height}]
        $inst setOrient [dict get $row_orient [dbu $y]]
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
        incr index
    }
    puts "feedthrough stage $stage: $lines lines of $columns at y [format %.1f $y_start]"
}

write_db $out_dir/floorplan.odb
