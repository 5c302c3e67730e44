# ============================================================================
# top.toml
# Quadrant top sign-off configuration
# ============================================================================

include  = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
name     = "top-$window"
design   = "designs/top.json"
patience = 4

# aclk is clk divided by two outside the block, rising with it
related_clocks = [["clk", "aclk"]]

# quadrant_id changes only while rst_n is low and settles within two clk
# periods, long before the 16-cycle reset ends
[[crossing]]
scheme = "static"
from   = ["quadrant_id"]
reason = "strap of the quadrant's number, static while the core domain is out of reset"

# the tile's abstract, as written by flow/tile.mk, and the power window,
# which names the run so that a pending row can hold one window alone
[vars]
tile_views = "build/tile/views"
window     = "throughput"

# The routed run of flow/top.mk
[files]
synth = "build/top/results/asap7/top/base/1_2_yosys.v"
odb   = "build/top/results/asap7/top/base/6_final.odb"
gds   = "build/top/results/asap7/top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]

# ----------------------------------------------------------------------------
# Tile
# ----------------------------------------------------------------------------
[[macro]]
name = "xbar_tile"
lef  = "$tile_views/xbar_tile.lef"
gds  = "$tile_views/xbar_tile.gds"
lib  = { slow = "$tile_views/xbar_tile_ss.lib", typical = "$tile_views/xbar_tile_tt.lib", fast = "$tile_views/xbar_tile_ff.lib" }

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
# Every port is driven or loaded by a BUFx4 of the neighbouring block and a
# short stub of wire.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Credits returned to the cores take the inject budget.
[[timing.port]]
name      = ["inj_credit"]
modes     = ["func"]
output_ns = [0.0, 0.455]

# Credits and completions from the slice side take the slice budget.
[[timing.port]]
name     = ["slc_credit", "flt_credit", "cpl_valid", "cpl_tag"]
modes    = ["func"]
input_ns = [0.0, 0.375]

# rst_n enters only the first of the two core reset registers beside its pin.
[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.416]

# aresetn comes from the AXI4-Lite interconnect and takes its budget.
[[timing.port]]
name     = ["aresetn"]
modes    = ["func"]
input_ns = [0.0, 0.830]

# The scan pins carry nothing in the functional mode and keep half the period.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

# In shift the functional ports keep their outside delays, none of them
# below the smallest functional budget, the slice side's 375 ps.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

# The tester drives and samples the scan pins at half the shift period.
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Unused AXI4-Lite fields
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot[0]", "s_axi_awprot[1]", "s_axi_awprot[2]",
          "s_axi_arprot[0]", "s_axi_arprot[1]", "s_axi_arprot[2]"]
reason = "the register block takes every access alike whatever its protection type (interface specification, section 9.1)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the register block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# ----------------------------------------------------------------------------
# Age limit bench
# ----------------------------------------------------------------------------
# Both core ports of every tile send to their own tile's slice and filter
# ports at an age limit of 15, where the grants must alternate.
[[extra_bench]]
top      = "xbar_age_tb"
files    = ["rtl/xbar_pkg.sv",
             "rtl/xbar_clock_gate.sv",
             "rtl/xbar_input_buffer.sv",
             "rtl/xbar_hash.sv",
             "rtl/xbar_order_table.sv",
             "rtl/xbar_inject.sv",
             "rtl/xbar_arbiter.sv",
             "rtl/xbar_switch.sv",
             "rtl/xbar_mask_chain.sv",
             "rtl/xbar_tile.sv",
             "rtl/xbar_reset_pipe.sv",
             "rtl/xbar_fifo.sv",
             "rtl/xbar_axi_regs.sv",
             "rtl/xbar_load_engine.sv",
             "rtl/xbar_link_end.sv",
             "rtl/xbar_express_path.sv",
             "rtl/xbar_top.sv",
             "verif/xbar_age_tb.sv"]
plusargs = ["+test=age_limit"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The bench's workload. The whole run judges the throughput phase, in which
# every tile moves four flits a cycle, and a run with -D window=transit
# judges the transit phase. Each tile copy adds its own run's power, and each
# bump feeds the M9 straps of its rail along the 16 um of its pad
# (signoff/top_bumps.toml).
[power]
mode     = "func"
workload = "+test=workload"
from_ns  = "${window}_start_ns"
to_ns    = "${window}_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's flops are swapped to scan flops after the floorplan and stitched into chains 32 to 35 after global placement; those scan_out bits are tied low in the RTL"
