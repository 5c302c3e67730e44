# Rumonge-XBAR

Rumonge-XBAR is the request crossbar of one quadrant of a 64-core server processor. It carries
requests from the quadrant's 16 cores to their home LLC slice or snoop-filter bank, in this
quadrant or across the two inter-quadrant links, as 128-bit credit-based flits. The block is a
row of eight instances of one hardened switch tile with an AXI4-Lite register block, a mask load
engine, two link ends and an express channel at the ends. It is built in ASAP7 with
OpenROAD-flow-scripts at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). The design is not signed off.

![Routed top: eight tiles in a row, the express channel on M6 across them](runs/top/routed.png)

## Targets and results

The table gives each target of the specification against the latest measured figure, with the
run that made it and the commit of its inputs. Runs are listed in `runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile setup at SS, with 5% OCV | 0 ps | +0.5 ps (sign-off, routed) | tile `scan_leaves`, 873efdd |
| Tile hold at FF | 0 ps | +10.6 ps (sign-off, routed) | tile `scan_leaves`, 873efdd |
| Top setup at SS | 0 ps | met at every corner, with and without the ECO stage (sign-off, routed); -330.0 ps on one scan hop at f30229a | top `closure_second` run 4, 480587e; top `signoff_second`, f30229a |
| Top hold at FF | 0 ps | met at every corner after the ECO stage's 2,158 pads (sign-off's slack group); -32.0 ps on 886 endpoints before it | top `closure_second` run 4, 480587e |
| Top slew at SS | 0.32 ns | met after the ECO stage (sign-off's electrical group); 97 pins over, worst 0.3588 ns, before it | top `closure_second` run 4, 480587e |
| Static IR per rail at 1.25 x power virus | 3% (tile 0.8%, top 1.6% at 1 x) | top 1.478% in the throughput window and 1.530% in the transit window at 1 x, worst rail, at 480587e before the ECO stage; summed 2.46% VDD, 2.54% VSS at 1.25 x at f30229a; tile 0.413% | top `closure_second` run 4, 480587e; top `signoff_second`, `make check-ir`, f30229a; tile `scan_leaves`, 873efdd |
| SLVT share of cells | 28% | 21.34% of 205,133 cells, both levels routed | `make check-slvt`, f30229a |
| Through hop | 3 cycles | 2 | bench `+test=latency`, cc06ccb |
| Core injection to tile output | 4 cycles | 4 | bench `+test=latency`, cc06ccb |
| Tile flits per cycle | 3.99 | 4.00 | bench `+test=workload`, cc06ccb |
| Tile cells (planned 27,000) | 54,000 | 20,956 routed with 2,132 hold cells, 17,107 synthesized | tile `scan_leaves`, 873efdd |
| Tile utilization | 52% | 51.5% at the floorplan, 58.2% routed | tile `scan_leaves`, 873efdd |
| Top cells of its own (planned 15,000) | 30,000 | 25,974 routed with 1,226 hold cells, before the ECO stage's 2,158 hold pads | top `closure_second` run 4, 480587e |

## Status

The RTL is frozen at commit d652255 (declared at the commit that adds this line). The outlines
are 117.72 by 59.94 um for the tile and 1,149.768 by 72.9 um for the top. The top's outline was
1,113.048 um wide at the freeze and grew with its west end, a floorplan change
(`runs/top/clock_trunk.rst`). An RTL change after the freeze needs a reason from a report, a
review finding or a failing test, named in its commit.

`make -j2 signoff` has run from a clean checkout of f30229a to both levels' GDS, their whole
sign-off runs, the transit windows and the own checks (`runs/top/signoff_second.rst`). The top
routes with no router violation and passes DRC, LVS and IR in the throughput window, and its run
ends SIGNOFF FAIL on timing, clocks and slew: one scan hop across the row, the express channel's
spans, ports fed straight into the tiles, and the error chain's clock slew.

Since then the tile has been rebuilt with its chains along the clock leaves and a hold margin of
16 ps, and gives SIGNOFF PASS in both power windows (`runs/tile/scan_leaves.rst`, 873efdd). The
top's flow has its chains by region, the express repeaters on the M6 band, clock groups by channel
and an ECO stage on the extracted routed top. The first run with all of them (db88b0a) did not
route. With the express repeaters on their spans' tracks, repeaters inside the end units' edges,
the top's M6 straps in line with the tiles' and the tracks counted at the kit's spacing to wide
metal, the top routes with no violation in seven passes (run 4 of `runs/top/closure_second.rst`,
480587e). Sign-off on that route before the ECO stage passes DRC, LVS, IR in the throughput window, the clock checks and setup (+7.9 ps), and misses hold by 32.0 ps at FF at the ports into the end units and the slew limit on 97 pins of the end units' queue select nets. The ECO stage then padded 2,158 endpoints and upsized 8 drivers, and on its database sign-off meets setup, hold and slew at every corner, but its routing, DRC and LVS checks fail (27,699 Min_Area and 3,517 corner spacing markers, 3 shapes missing from the GDS): the stage wrote its database after extracting it, which drops the router's patches, as sign-off's note says. The stage now writes first (ba2c35a), not yet rerun. Every miss stands in `signoff/pending` with its figure, and the design is
not signed off.

## Known weaknesses

These were found by runs or by reading, and stay open:

- The top's clk trunk (`flow/top/clock_trunk.tcl`) reaches every tile pin through equal branches,
  but the register groups, the tile pins and aclk are evened out by chains of BUFx2 measured at SS
  only, and the trunk's mean arrival is still near 580 ps at SS (`runs/top/clock_groups.rst`).
- The top's chains by region still have 26 hops longer than one tile pitch (the longest 176 um),
  and three scan inputs missed setup into their first flop by up to 54 ps at global route in the
  scan record's run. The shift constraints name chain 35 as the aclk chain, which holds only
  because the stitch gives the smaller clock the last chain (`runs/top/scan_hops.rst`).
- At global route the resizer's hold repair stops on the first of about a thousand hold misses
  at the ports for its whole run (RSZ-0064), and setup repair swaps hold cells for fast buffers,
  so the top reaches its detailed route with hold at about -42 ps at FF, and the ECO stage pads
  every such endpoint after the route (`runs/top/closure_second.rst`, section 6).
- The ECO stage's database of run 4 fails sign-off's routing, DRC and LVS checks, because the
  stage wrote it after `extract_parasitics`, which drops the detailed router's patches
  (`runs/top/closure_second.rst`, section 8). The stage writes first since ba2c35a; that order
  has not run yet. The stage's first run, on f30229a, had the same order and was judged by the
  timing group alone.
- The end units' queue select nets reach 97 pins over the slew limit after the detailed route
  (worst 0.3588 ns against 0.32 ns), though the global route's design repair read them inside the
  limit with 10% in hand. The ECO stage's upsizing of their drivers clears them, but it cannot
  split a net.
- The resizer's setup repair leaves the paths from `quadrant_id`, which are held to two `clk`
  periods by a `set_max_delay` without a clock, at -15 to -34 ps at global route.
- The ECO stage routes every signal net again, about an hour: routing only the nets of changed
  cells, with the rest of the wires in place, gave 381,366 violations a fifth of the way through
  the router's first pass. Upsizing every gate on failing setup paths made setup worse, so the
  stage repairs only slew and hold (`runs/top/eco_stage.rst`).
- The top's power grid puts a pair of M7 straps on each tile's centre line, because the sign-off's
  drop analysis draws a tile's whole current at the middle of each of its M6 supply pins. The
  tile draws it along those pins, so the top's figure at the tiles reads high.
- One mutant of the top survives the bench, in the load engine's step counter. With it the
  counter rests at 18 instead of 0 between loads, and nothing reads the counter while no load
  runs, so no output changes. The mutant check cannot prove this on the whole top in its time.
- The tiles' drop of a flit that routes back cannot be reached from the top's ports and is tested
  only by the tile's own bench, so the `BEHIND` bits of `ERROR` are never set at the top.
- The tile's inject inputs keep +0.5 ps of setup at SS on the data from `inj_flit`, behind the
  hold delay cell that their zero minimum input delay calls for, and +16.8 ps on the clock-gate
  enables from `inj_valid`. An enable from the registered write pointer would not move the data
  inputs, which limit.
- The tile repairs hold to 16 ps because flat timing at the top reads a hop from one tile into
  the next 14.5 ps worse than the tile alone, while paths inside a tile read the same. Flat timing
  of run 4's route (480587e, before the ECO stage) reads register to register hold at +1.9 ps
  at FF. Above about 17 ps every scan hop
  inside one clock leaf would need a hold cell.
- The interface specification bounds an error bit's setting to 24 `clk` cycles, so the cycle in
  which an event meets a write of 1 to `ERROR` cannot be seen at the ports, and the bench sweeps
  every `aclk` edge instead.
- The branch of `rtl/xbar_fifo.sv` that pops before credits start cannot be reached by a partner
  that keeps the credit rule, and stays uncovered at the top.
- Tile 0's east output and tile 7's west output have no trace that is sensitive to the
  arbiters' age counters, and about 166 of 360 modelled counter faults at the east and west
  outputs between tiles give the same grants.

## Building

The project needs the installed tools: the `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys, Verilator, Icarus Verilog and
KLayout. `make model` also needs rumur (Debian package `rumur`).

| Command | What it does |
|---|---|
| `.ci/run` | installs what CI needs and runs the test command, `make -j4 --output-sync=target ci` |
| `make ci` | function checks with coverage and mutants at both levels, the tile through placement with its floorplan check, and the early sign-off of both levels |
| `make bench` | every bench run on the RTL with Verilator |
| `make model` | the ordering protocol models (outside CI) |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-abstract`, `make top-views` | each level to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make tile-signoff`, `make top-signoff` | the whole sign-off run of a level |
| `make -j2 signoff` | both levels from a clean checkout to GDS, their whole sign-off runs, the transit power window of each, and the project's own checks; a level that fails does not stop the rest, and the target fails at the end |
| `make top-eco` | the top's post-route stage: extraction, hold pads and a new detailed route, between `top-route` and `top-final` |
| `make check-own` | the project's own checks (reset X, scan shift, SLVT, level figures, summed IR, flat timing, the placed top's floorplan and scan hops, the express spans) |
| `make ir-report`, `make handoff` | from finished builds of commit `BUILD_COMMIT`: the power-virus IR report `runs/ir_report.rst`, and every hand-off view of both levels in `build/handoff` with its manifest |

`build/` is made by the flow and is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top |
| `tb/` | self-checking testbench and its vectors |
| `model/` | Python reference model and Murphi ordering models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
