# ----------------------------------------------------------------------------
# compare_views.tcl: port timing of the flat block per corner
# ----------------------------------------------------------------------------

source flow/settings.tcl

# CORNER is slow, typ or fast. ODB and SPEF name the database and its
# extraction, COMPARE_OUT the table written. MODE is func (the default) or
# shift. DERATE=0 drops the derates.
set corner $::env(CORNER)
set table_file $::env(COMPARE_OUT)
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
set sdc_file constraints/$mode.sdc
if {![file exists $sdc_file]} {
    error "no constraints for mode $mode"
}

set corner_names {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   _typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
lassign [dict get $corner_names $corner] cell_lib macro_suffix

suppress_message STA 1212
read_liberty $platform_dir/lib/$cell_lib.lib
read_liberty $sram_dir/lib/$sram_master$macro_suffix.lib
read_db $::env(ODB)
read_spef $::env(SPEF)

# ----------------------------------------------------------------------------
# Constraints without port delays
# ----------------------------------------------------------------------------

# The port delays of the mode count from a register inside the block, and
# OpenSTA can neither replace nor unset such a delay. They are skipped while
# the SDC is read, so every port can take a delay of 0 at its pin.
set skipped 0
foreach command {set_input_delay set_output_delay} {
    rename ::$command ::compare_$command
    proc ::$command {args} { incr ::skipped }
}

# The driving cell is left off, as when the timing views are written.
set ::timing_model 1
set ::clock_tree_built 1
set failed [catch {read_sdc $sdc_file} message]

foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::compare_$command ::$command
}
if {$failed} {
    error "$sdc_file: $message"
}
if {$skipped == 0} {
    error "$sdc_file set no port delay"
}
puts "mode $mode, port delays skipped: $skipped"

if {[info exists ::env(DERATE)] && $::env(DERATE) eq "0"} {
    unset_timing_derate
    puts "derates removed"
}

# ----------------------------------------------------------------------------
# Ports at time 0
# ----------------------------------------------------------------------------

set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {clk axi_aclk scan_en scan_mode}} {
        continue
    }
    lappend inputs $port
}

# Each port takes the clock of its group, as in the mode's constraints.
# An input delay without a clock would start no register check.
proc port_clock {name} {
    if {[string match axi_* $name] || $name in {scan_in[7] scan_out[7]}} {
        return axi_aclk
    }
    return clk
}

foreach port $inputs {
    set_input_delay 0 -clock [port_clock [get_full_name $port]] $port
}
foreach port [all_outputs] {
    set_output_delay 0 -clock [port_clock [get_full_name $port]] $port
}

# ----------------------------------------------------------------------------
# Inputs: setup and hold against the clock pin
# ----------------------------------------------------------------------------

set table [open $table_file w]
puts $table [join {kind port clock side figure arrival clock_delay check} \t]

proc number {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
}

# Figure as the model takes it: for setup the data arrival less the
# capture clock delay plus the register's setup time, for hold the clock
# delay less the data arrival plus the hold time, worst over endpoints.
foreach port $inputs {
    set name [get_full_name $port]
    foreach side {max min} {
        set worst {}
        foreach end [sta::find_timing_paths -from $port -path_delay $side \
                         -group_path_count 20 -endpoint_path_count 1] {
            if {[$end is_unconstrained] || [$end is_output_delay]} {
                continue
            }
            set clock [$end target_clk]
            if {$clock eq "NULL"} {
                continue
            }
            set launch [[[$end path] start_path] arrival]
            set arrival [expr {[$end data_arrival_time] - $launch}]
            set clock_delay [$end target_clk_delay]
            set check [$end margin]
            if {$side eq "max"} {
                set figure [expr {$arrival - $clock_delay + $check}]
            } else {
                set figure [expr {$clock_delay - $arrival + $check}]
            }
            set clock_name [get_name $clock]
            if {![dict exists $worst $clock_name] || $figure > [lindex [dict get $worst $clock_name] 0]} {
                dict set worst $clock_name [list $figure $arrival $clock_delay $check]
            }
        }
        dict for {clock_name values} $worst {
            lassign $values figure arrival clock_delay check
            puts $table [join [list input $name $clock_name $side [number $figure] [number $arrival] \
                                   [number $clock_delay] [number $check]] \t]
        }
    }
}

# ----------------------------------------------------------------------------
# Outputs: clock to output
# ----------------------------------------------------------------------------

# Both clocks rise at time 0, so the arrival is counted from the edge.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach side {max min} {
        set ends [sta::find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        foreach end $ends {
            set arrival [$end data_arrival_time]
            set clock_name [get_name [get_property $end startpoint_clock]]
            puts $table [join [list output $name $clock_name $side [number $arrival] [number $arrival] 0 0] \t]
        }
    }
}

close $table
puts "written $table_file"
