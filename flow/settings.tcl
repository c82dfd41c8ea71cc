# ----------------------------------------------------------------------------
# settings.tcl: paths and settings shared by the flow stages
# ----------------------------------------------------------------------------

set design       leerfish_spl
set out_dir      build/flow
if {[info exists ::env(FLOW_DIR)]} {
    set out_dir $::env(FLOW_DIR)
}
set report_dir   $out_dir/reports
file mkdir $out_dir $report_dir

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master  RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef     $platform_dir/lef/sg13g2_tech.lef
set cell_lef     $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef     $sram_dir/lef/$sram_master.lef

set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib]

set site         CoreSite
set tie_high     {sg13g2_tiehi L_HI}
set tie_low      {sg13g2_tielo L_LO}

# Kit cells that synthesis and repair must not pick
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfbbp_1
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set clock_period_ps 7270

# ABC's delay target. flow/synth.tcl writes it into the mapping and sizing
# commands of flow/abc.script. The mapper reaches no better than this in
# its own delay model, so it maps for least delay and the netlist is the
# same as without a target (record "Runs 34 to 37", section 2).
set abc_delay_ps 4900

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline from the frozen RTL, derived in the run record "Floorplan of
# leerfish_spl", section 1
set die_width     3092.16
set die_height    2061.36
set core_margin_x 20.16
set core_margin_y 22.68
set target_util   0.46

# Macro rows, bands and keep-outs
set macro_width   702.83
set macro_height  136.97
set channel_width 150.00
set back_gap      40.00
set shot_band     180.00
set halo_x        30.00
set halo_y        10.00

# Pins
set pin_pitch_ns  0.96
set pin_pitch_ew  0.84
set pin_size_ns   {0.24 0.84}
set pin_size_ew   {0.84 0.24}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.44
set ring_width      5.00
set ring_spacing    2.00
set ring_offset     4.50
set top1_width      4.00
set top1_pitch      60.00
set top2_width      4.00
set top2_pitch      60.00
set macro_m5_width  2.00
set macro_m5_pitch  30.00

# ----------------------------------------------------------------------------
# Routing and placement
# ----------------------------------------------------------------------------

set signal_layers  Metal1-Metal5
set min_route      Metal2
set max_route      Metal5
set place_density  0.60

proc thread_setup {} {
    set_thread_count 8
}
