# ----------------------------------------------------------------------------
# func.sdc: functional mode
# ----------------------------------------------------------------------------

set core_period 7.27
set axi_period  14.54
source constraints/common.tcl

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2.9 [get_ports {shot_valid shot_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {shot_valid shot_data[*]}]
set_output_delay {*}$outside -max 2.9 [get_ports shot_ready]
set_output_delay {*}$outside -min 0.0 [get_ports shot_ready]

set_input_delay  {*}$outside -max 3.6 [get_ports {piece_ready[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {piece_ready[*]}]
set_output_delay {*}$outside -max 3.6 [get_ports {piece_valid[*] piece_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {piece_valid[*] piece_data[*]}]

set_input_delay  {*}$outside -max 3.3 [get_ports {pchk_in_valid pchk_in_data[*]}]
set_input_delay  {*}$outside -min 0.0 [get_ports {pchk_in_valid pchk_in_data[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {pchk_out_valid pchk_out_data[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {pchk_out_valid pchk_out_data[*]}]

set_input_delay  {*}$outside -max 2.9 $core_scan_inputs
set_input_delay  {*}$outside -min 0.0 $core_scan_inputs
set_output_delay {*}$outside -max 2.9 $core_scan_outputs
set_output_delay {*}$outside -min 0.0 $core_scan_outputs

# ----------------------------------------------------------------------------
# clk pass settings into the lanes
# ----------------------------------------------------------------------------

# A pass's grid settings change only on a write that found busy clear, and
# the first grid load that can use them comes at least three edges later
# (specification, section 8), so the paths from them into their lane's grid
# stage get two cycles for setup. Hold stays at the launch edge. The
# testbench asserts the rule in every run.
for {set pass 0} {$pass < 4} {incr pass} {
    set_multicycle_path -setup 2 \
        -from [get_cells "u_regs.g_pass?$pass?.sf_*_value* u_regs.g_pass?$pass?.field_*_value*"] \
        -to [get_cells "g_lane?$pass?.u_lane.u_grid.*"]
    # Hold of the same paths at the launch edge
    set_multicycle_path -hold 1 \
        -from [get_cells "u_regs.g_pass?$pass?.sf_*_value* u_regs.g_pass?$pass?.field_*_value*"] \
        -to [get_cells "g_lane?$pass?.u_lane.u_grid.*"]
}

# ----------------------------------------------------------------------------
# axi_aclk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival axi_aclk]

set_input_delay  {*}$outside -max 7.3 $axi_inputs
set_input_delay  {*}$outside -min 0.0 $axi_inputs
set_output_delay {*}$outside -max 7.3 $axi_outputs
set_output_delay {*}$outside -min 0.0 $axi_outputs

set_input_delay  {*}$outside -max 2.9 $axi_scan_inputs
set_input_delay  {*}$outside -min 0.0 $axi_scan_inputs
set_output_delay {*}$outside -max 2.9 $axi_scan_outputs
set_output_delay {*}$outside -min 0.0 $axi_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The zero input delays only give the resets a clock, so that check_setup
# sees them constrained. The bound below is what limits them.
set_input_delay {*}[at_mean_arrival clk]      -max 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk]      -min 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival axi_aclk] -max 0.0 [get_ports axi_aresetn]
set_input_delay {*}[at_mean_arrival axi_aclk] -min 0.0 [get_ports axi_aresetn]

# rst_n and axi_aresetn are asynchronous. Each reaches only its two-flop
# synchronizer, so its assertion is bounded to one core period and has no hold.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# Same reason as the bound above.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
