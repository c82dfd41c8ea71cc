# ------------------------------------------------------------------------------
# leerfish_spl.toml: sign-off configuration of the splitter block
# ------------------------------------------------------------------------------

include = "signoff/leerfish_spl.limits.toml"
design  = "design.json"

# A flat block of 80,000 placed cells: every tool gets four times its stock
# time-out
patience = 4

# axi_aclk enters on its own port as clk divided by two, in a fixed phase
# with it, so every path between the two clocks is timed and their trees are
# balanced to each other.
related_clocks = [["axi_aclk", "clk"]]

# Flow folder, build/flow unless given with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ------------------------------------------------------------------------------
# Reset crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1"]
modes  = ["func"]
reason = "asynchronous core reset, asserted at once and released through two flops"

[[crossing]]
scheme = "reset"
from   = ["axi_aresetn"]
to     = ["u_axi_reset_sync.stage1"]
modes  = ["func"]
reason = "asynchronous AXI reset, asserted at once and released through two flops"

# ------------------------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is ignored"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "no register has a field in bits 31 to 28, which read as zero and ignore writes"

# ------------------------------------------------------------------------------
# Scan, added after synthesis
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement"

# ------------------------------------------------------------------------------
# Power window and supply taps
# ------------------------------------------------------------------------------

# The power is the mean over the workload's traffic, from the first shot
# offered to the last piece sent, which the virus run prints as figures.
# Five taps a rail on the TopMetal2 ring, at sixths of the die width, north
# and south alternating between VDD and VSS. flow/pdn.tcl places the ring and
# writes the same points to build/flow/taps.toml, and the flow stops if the
# two lists differ.
[power]
from_ns     = "traffic_start_ns"
to_ns       = "traffic_end_ns"
sources.VDD = [["TopMetal2", 515.36, 2051.42], ["TopMetal2", 1546.08, 2051.42], ["TopMetal2", 2576.80, 2051.42],
               ["TopMetal2", 1030.72, 8.68], ["TopMetal2", 2061.44, 8.68]]
sources.VSS = [["TopMetal2", 1030.72, 2044.42], ["TopMetal2", 2061.44, 2044.42], ["TopMetal2", 515.36, 15.68],
               ["TopMetal2", 1546.08, 15.68], ["TopMetal2", 2576.80, 15.68]]

# ------------------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------------------

# The kit's main DRC rules run in full; its extra rules are left out, as the
# release bars leave them out for a block of over 10,000 cells. On run 14 the
# extra rules took 2 h 05 min of the 2 h 24 min sign-off run, single-threaded,
# and found no marker.
[decks]
extra_rules = false
