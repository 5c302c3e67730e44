# ============================================================================
# tile.toml
# Switch tile sign-off configuration
# ============================================================================

include = "signoff/tile.limits.toml"
design  = "designs/tile.json"

# power window: throughput or transit
[vars]
window = "throughput"

# The routed run of flow/tile.mk
[files]
synth = "build/tile/results/asap7/tile/base/1_2_yosys.v"
odb   = "build/tile/results/asap7/tile/base/6_final.odb"
gds   = "build/tile/results/asap7/tile/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ----------------------------------------------------------------------------
# Every port faces a BUFx2 in the top's channel and a few um of its wire.
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The top's 455 ps and about 100 ps of its wire from the pin leave 280 ps to
# the input buffer. Credits back to the cores take the same split.
[[timing.port]]
name      = ["inj_valid", "inj_flit", "inj_credit"]
modes     = ["func"]
input_ns  = [0.0, 0.553]
output_ns = [0.0, 0.553]

# The top's 375 ps and about 45 ps of its wire to the south pins. Credits
# and completions from the slice side take 45 ps more, for the derates of
# the top's clock paths that the tile does not see.
[[timing.port]]
name      = ["slc_valid", "slc_flit", "flt_valid", "flt_flit"]
modes     = ["func"]
output_ns = [0.0, 0.420]

[[timing.port]]
name      = ["slc_credit", "flt_credit", "cpl_valid", "cpl_tag"]
modes     = ["func"]
input_ns  = [0.0, 0.465]

# Between tiles the sender uses at most 30% of the period and the receiver
# at most 60%. The mask chain and the error flags cross the same channels.
[[timing.port]]
name      = ["west_*", "east_*", "cfg_in_*", "cfg_out_*", "err_*"]
modes     = ["func"]
input_ns  = [0.0, 0.333]
output_ns = [0.0, 0.583]

# rst_n is registered on entry. The straps are tied at the top and are timed
# as a neighbour's input.
[[timing.port]]
name      = ["rst_n", "tile_id", "quadrant_id"]
modes     = ["func"]
input_ns  = [0.0, 0.333]

# Chain ends at half the period each way.
[[timing.port]]
name      = ["scan_in", "scan_out", "scan_en"]
modes     = ["func"]
input_ns  = [0.0, 0.416]
output_ns = [0.0, 0.416]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = [
  "inj_flit[4]", "inj_flit[5]", "inj_flit[6]", "inj_flit[7]", "inj_flit[8]",
  "inj_flit[9]", "inj_flit[10]", "inj_flit[11]", "inj_flit[12]",
  "inj_flit[13]", "inj_flit[14]", "inj_flit[15]", "inj_flit[16]",
  "inj_flit[17]", "inj_flit[18]", "inj_flit[19]", "inj_flit[132]",
  "inj_flit[133]", "inj_flit[134]", "inj_flit[135]", "inj_flit[136]",
  "inj_flit[137]", "inj_flit[138]", "inj_flit[139]", "inj_flit[140]",
  "inj_flit[141]", "inj_flit[142]", "inj_flit[143]", "inj_flit[144]",
  "inj_flit[145]", "inj_flit[146]", "inj_flit[147]"
]
reason = "the tile writes the source, tag and destination fields of an injected flit itself"

# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------
# Drops of flits that route back, which the top's ports cannot reach, stray
# completions and exact arbitration at all four outputs with several age limits.
[[extra_bench]]
top      = "xbar_tile_tb"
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
             "tb/xbar_tile_tb.sv"]
plusargs = ["+test=errors", "+test=arbiter +age=3", "+test=arbiter +age=6", "+test=arbiter +age=11",
            "+test=arbiter +age=15"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The top's workload, with tile 3 as the named copy. The whole run judges
# the throughput phase, in which every tile moves four flits a cycle, and
# a run with -D window=transit judges the transit phase.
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
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement; scan_out is tied low in the RTL"
