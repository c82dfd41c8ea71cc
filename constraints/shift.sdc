# ----------------------------------------------------------------------------
# shift.sdc: scan shift mode
# ----------------------------------------------------------------------------

set core_period 40.0
set axi_period  40.0
source constraints/common.tcl

# Scan shift selected
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# clk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 16.0 $core_inputs
set_input_delay  {*}$outside -min 0.0  $core_inputs
set_output_delay {*}$outside -max 16.0 $core_outputs
set_output_delay {*}$outside -min 0.0  $core_outputs

set_input_delay  {*}$outside -max 16.0 $core_scan_inputs
set_input_delay  {*}$outside -min 0.0  $core_scan_inputs
set_output_delay {*}$outside -max 16.0 $core_scan_outputs
set_output_delay {*}$outside -min 0.0  $core_scan_outputs

# ----------------------------------------------------------------------------
# axi_aclk interfaces
# ----------------------------------------------------------------------------

set outside [at_mean_arrival axi_aclk]

set_input_delay  {*}$outside -max 16.0 $axi_inputs
set_input_delay  {*}$outside -min 0.0  $axi_inputs
set_output_delay {*}$outside -max 16.0 $axi_outputs
set_output_delay {*}$outside -min 0.0  $axi_outputs

set_input_delay  {*}$outside -max 16.0 $axi_scan_inputs
set_input_delay  {*}$outside -min 0.0  $axi_scan_inputs
set_output_delay {*}$outside -max 16.0 $axi_scan_outputs
set_output_delay {*}$outside -min 0.0  $axi_scan_outputs

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The zero input delays only give the resets a clock, so that check_setup
# sees them constrained. They count from the clock's edge at the port,
# because the bound below covers the whole path from the pin.
set_input_delay -clock clk      -max 0.0 [get_ports rst_n]
set_input_delay -clock clk      -min 0.0 [get_ports rst_n]
set_input_delay -clock axi_aclk -max 0.0 [get_ports axi_aresetn]
set_input_delay -clock axi_aclk -min 0.0 [get_ports axi_aresetn]

# In shift the synchronizers are bypassed and each reset drives its whole
# tree, which must settle within one core period of the pin. Counted from
# the registers' mean clock arrival, as in func, the bound left the tree
# about 3 ns.
set_max_delay 7.27 -ignore_clock_latency -from [get_ports {rst_n axi_aresetn}]
# The tester holds both resets steady while the shift clock runs, so their
# removal is not timed.
set_false_path -hold -from [get_ports {rst_n axi_aresetn}]
