# Rumonge-XBAR

Rumonge-XBAR is the request crossbar of one quadrant of a 64-core server processor. It carries
requests from the quadrant's 16 cores to their home LLC slice or snoop-filter bank, in this
quadrant or across the two inter-quadrant links, as 128-bit credit-based flits. The block is a
row of eight instances of one hardened switch tile with an AXI4-Lite register block, a mask load
engine, two link ends and an express channel at the ends. It is built in ASAP7 with
OpenROAD-flow-scripts at 1.2 GHz (833 ps at SS, 0.63 V, 100 C).

Release 1.0 is commit 77f73d9. Both levels are signed off: the `signoff` command gives SIGNOFF
PASS for the tile and for the top in the throughput and the transit power window, and the
project's own checks passed in the release run (`runs/release_1_0.rst`). The flat timing check
has since been made to judge port paths too, and fails on that build by up to 14 ps (see the
weaknesses).

Release 1.1, the top's clock trunk rebuilt and its hold padded before the route, is not released.
Its first release run, `make -j2 signoff` on a fresh clone (`runs/release_1_1.rst`, build of
00085db), gave SIGNOFF PASS for the tile and SIGNOFF FAIL for the top on `slack` alone: setup
-23.7 ps at SS on the east end's queue selects into `link_out_flit`, and hold -4.5 ps at FF on
`inj_valid` into tile 3. Every other group of the top passed, clock slew and levels among them.
A second release run, with graded hold pads, the fanout limit and the ECO stage's reference
register read from the routed clock (section 9 of the same record, build of 7fd873e), gave SIGNOFF
PASS for the tile in both windows and for the top in the throughput window (28 passed; setup
+4.8 ps at SS, hold +6.1 ps at FF). The top's transit window was not judged: its sign-off was
killed for memory when the top's `--release` runs were started beside it. The project's flat
timing fails on that build by 6.0 ps of setup at SS from an input into a tile, a path that
sign-off passes, and 155 hold pads went in after the detailed route, against the target of 100.
Release 1.1 is therefore not released.

![Routed top: eight tiles in a row, the express channel on M6 across them](runs/top/routed.png)

## Targets and results

The table gives each target of the specification against the measured figure of the release run,
`make -j2 signoff` on an empty build of 77f73d9's inputs (`runs/release_1_0.rst`), unless the row
names another run. Runs are listed in `runs/index.rst`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile setup at SS, with 5% OCV | 0 ps | +0.5 ps (sign-off, routed) | release 1.0, 77f73d9 |
| Tile hold at FF | 0 ps | +10.6 ps (sign-off, routed) | release 1.0, 77f73d9 |
| Top setup at SS | 0 ps | +7.9 ps (sign-off, routed) | release 1.0, 77f73d9 |
| Top hold at FF | 0 ps | +2.8 ps (sign-off, routed; +14.2 ps at SS) | release 1.0, 77f73d9 |
| Slew at SS | 0.32 ns | met at both levels (sign-off's electrical group) | release 1.0, 77f73d9 |
| Static IR per rail at 1.25 x power virus | 3% (tile 0.8%, top 1.6% at 1 x) | summed 2.432% VDD, 2.149% VSS at 1.25 x; top 1.533% (transit) and 1.481% (throughput) at 1 x; tile 0.413% | release 1.0, `make ir-report`, 77f73d9 |
| SLVT share of cells | 28% | 22.23% of 195,780 cells, both levels routed | release 1.0, `make check-slvt`, 77f73d9 |
| Through hop | 3 cycles | 2 | release 1.0, sign-off's bench group, 77f73d9 |
| Core injection to tile output | 4 cycles | 4 | release 1.0, sign-off's bench group, 77f73d9 |
| Tile flits per cycle | 3.99 | 4.00 | release 1.0, sign-off's bench group, 77f73d9 |
| Tile cells (planned 27,000) | 54,000 | 20,956 routed, 17,107 synthesized | release 1.0, 77f73d9 |
| Tile utilization | 52% | 51.5% at the floorplan, 58.2% routed | tile `scan_leaves` (floorplan), 873efdd; release 1.0 (routed), 77f73d9 |
| Top cells of its own (planned 15,000) | 30,000 | 28,132 routed, with the ECO stage's 2,158 hold pads; 15,968 synthesized | release 1.0, 77f73d9 |

## Status

The RTL is frozen at commit d652255 (declared at the commit that adds this line). The outlines
are 117.72 by 59.94 um for the tile and 1,149.768 by 72.9 um for the top. The top's outline was
1,113.048 um wide at the freeze and grew with its west end, a floorplan change
(`runs/top/clock_trunk.rst`). An RTL change after the freeze needs a reason from a report, a
review finding or a failing test, named in its commit.

Release 1.0 (commit 77f73d9) is signed off at both levels by the `signoff` command. The flat timing check, which since release 1.0 also judges port paths, fails on its build (see the weaknesses below), and `signoff/pending` lists it. `make -j2 signoff` rebuilt it from an
empty build folder in 232 minutes, and `signoff run --release` passed for each level and window
on that build. The release's hand-off views are listed in
`runs/handoff_manifest.txt` (`make handoff`), and its power-virus IR report is
`runs/ir_report.rst` (`make ir-report`). The release run was made in the working checkout of
4d4dbc9 with the pending list emptied as 77f73d9 commits it, and its synthesis stages came from
an earlier start of the same inputs; `runs/release_1_0.rst` says so and lists what was not run.

Release 1.0 is rebuilt from its own commit: `git checkout 77f73d9 && make -j2 signoff`. The
flow of the current commit is that of the release 1.1 work, not yet released: the top's clk trunk
of the specification's section 10.6 with repeaters on the tree builder's long leaves, the clock
pins under the middle channel, hold pads before the detailed route with a setup repair after
them, the ECO stage's route of the changed nets and its pads further up a hold path, the tile's
views with the derates of its own paths, and the tile's slice-side input budget of 465 ps with a
slew margin of 45% at its global route. Its trial runs are recorded in
`runs/top/trunk_rebuild.rst`, and its first release run in `runs/release_1_1.rst`: the tile passed
sign-off, and the top failed on setup and hold only (first section). `signoff/pending` lists each
miss.

### Release 1.1 targets

The targets of release 1.1 against release 1.0, from the two release runs of 1.1
(`runs/release_1_1.rst`: run 1 the build of 00085db, run 2 that of 7fd873e), throughput window
unless named. Figures are sign-off's unless marked as the flow's.

| Target | Release 1.0 | Release 1.1, run 1 | Release 1.1, run 2 | Met in run 2? |
|---|---|---|---|---|
| SIGNOFF PASS, tile | pass | pass (26 passed) | pass (26 passed) | yes |
| SIGNOFF PASS, top, throughput | pass | fail on `slack` (27 passed) | pass (28 passed) | yes |
| SIGNOFF PASS, top, transit | pass | fail on `slack` (27 passed) | not judged: the run was killed for memory after `slack` and 21 other groups had passed; its `--release` run had not ended when this was written | not judged |
| Top setup at SS, at least release 1.0's | +7.9 ps | -23.7 ps | +4.8 ps | no |
| Top hold at FF, at least release 1.0's | +2.8 ps | -4.5 ps | +6.1 ps | yes |
| Tile clock pins within 10 ps, SS and FF | 40.6 ps at SS | 12.4 ps at SS, 10.1 ps at FF | not measured after the route; 3.7 ps at SS and 3.1 ps at FF after the tree (flow) | not judged |
| Overflowing edges at global route | 75 | 0 | 0 | yes |
| Setup at SS at global route, at least -10 ps (flow) | -15.0 ps | +0.2 ps | +1.0 ps | yes |
| Hold at global route, at least the ECO margin and the drift, 13 ps (flow) | -42.1 ps | -1.1 ps | +6.4 ps | no |
| Hold cells after the detailed route, at most 100 | 2,158 | 106 | 155 | no |
| Top's own routed cells, under 28,132 and about 26,370 | 28,132 | 26,004 | 26,711 | under 28,132; 1.3% over 26,370 |
| `clk` mean at SS, no later than 535.6 ps | 535.6 ps | 490.7 ps | 489.3 ps (the specification puts a tile's registers at 496 ps) | yes |
| `clock_power_mw`, `power_mw`, throughput | 4.29, 179.26 | 4.54, 179.79 | 4.63, 179.80 | reported |
| `clock_power_mw`, `power_mw`, transit | 4.78, 199.66 | 4.99, 200.12 | not read (the run was killed) | not reported |
| Flat timing judged on every path, both modes, SS and FF | port paths printed only | judged; fails as sign-off did | func at SS fails: setup -6.0 ps from an input into a tile register, where sign-off reads +4.8 ps on the tile's views; func at FF passes; shift had not ended when this was written | judged at func SS and FF; fails at SS |

The route that closed release 1.0 is that of run 4 in `runs/top/closure_second.rst`: the express repeaters on
their spans' M6 tracks, repeaters inside the end units' edges, the top's M6 straps in line with
the tiles', and an ECO stage on the extracted routed top that pads the hold misses at the ports,
upsizes the drivers of the last slew misses and routes again. The release run repeats run 4's
global and detailed route pass for pass.

## Known weaknesses

These were found by runs or by reading, and stay open:

- Release 1.0's clk trunk evened out its register groups, tile pins and aclk with chains of BUFx2
  measured at SS only: its tile pins spread over 40.6 ps at SS, and its mean arrival was
  535.6 ps for clk and 573.4 ps for aclk at sign-off (`runs/top/clock_groups.rst`). The flow
  since 4ac57a3 builds the trunk of the specification's section 10.6, with equal pin stages at
  every tile pin. Run 3 of `runs/top/trunk_rebuild.rst` routed its tile pins within 5.7 ps at SS
  and 4.4 ps at FF and its clk mean at 484.5 ps at SS, but aclk came out 81 ps after the clk mean
  at SS, and paths from clk into aclk missed hold at FF by 40.4 ps. With the spacing rule on the
  aclk copy too, the first release run of 1.1 put aclk 21.3 ps after clk at SS, but its tile pins
  spread 12.4 ps at SS and 10.1 ps at FF after the route, and the tiles' lead over the top's mean
  at FF fell from the 7.2 ps set after the tree to -2.9 to +7.2 ps, which costs the ports into
  tiles 0, 2 and 3 their hold (`runs/release_1_1.rst`, section 3).
- The top's chains by region still have 28 hops longer than one tile pitch (the longest
  172.8 um) in the release run, and three scan inputs missed setup into their first flop by up to 54 ps at global route in the
  scan record's run. The shift constraints name chain 35 as the aclk chain, which holds only
  because the stitch gives the smaller clock the last chain (`runs/top/scan_hops.rst`).
- The resizer's hold repair still stops on RSZ-0064 at global route. Since 4ac57a3 the global
  route pads hold itself before the detailed route (`flow/top/hold_pads.tcl`): run 3 put in 186
  pads, and its ECO stage 64 more, against release 1.0's 2,158 ECO pads. Endpoints with less than
  60 ps of setup are not padded; in run 6, 391 endpoints stayed under the port margin of 13 ps,
  382 of them ports into the tiles with 20 to 60 ps of setup. The ECO stage pads such an endpoint
  further up its hold path where a pin there has the setup, which mends paths from clk into aclk
  but not ports straight into a tile pin. The first release run of 1.1 put 106 pads in after the
  detailed route, against the target of 100.
- With a quarter of the slew limit in hand at global route, run 3's route had no slew violation,
  where release 1.0's left 103 pins on the end units' queue selects over the limit. Those selects
  were still buffered for slew only: in the first release run of 1.1 a BUFx10 drove 85 loads, and
  the path through it into `link_out_flit` went from +0.2 ps at global route to -23.7 ps routed.
  Since the commit after that run the flow's constraints limit fanout to 32; trial run 7 of
  `runs/top/trunk_rebuild.rst` then read +3.2 ps of setup after its route. No release run has
  used the limit yet.
- The flow chooses the ports' reference register with both corners loaded, sign-off at each
  corner alone. The two stood 3.3 to 13.0 ps apart at FF in the runs of release 1.1, and their
  distance at SS moved setup on the link inputs by about 4.7 ps in run 6. Hold pads take the
  distance at FF into their margin; setup repair does not.
- The resizer's setup repair leaves the paths from `quadrant_id`, which are held to two `clk`
  periods by a `set_max_delay` without a clock, at -15 to -34 ps at global route.
- The ECO stage of release 1.0 routed every signal net again (39 minutes), since its extraction
  in the same session dropped the router's patches. It now extracts in a session of its own and
  routes only the nets of the cells that it changed. In run 1 the router then found 143
  violations after its first pass, where it found 268,762 with the patches gone, but the session
  was killed for memory beside another route. In run 3 it stopped on DRT-1231 (a pin of an
  untouched net with no access point) with the guides cleared and with them kept, and routed
  every net again. The stage now gives that pin's net its route again, up to five times, before
  it falls back to every net; DRT-1231 has not come up since, so this has not been seen to work. Upsizing every gate on failing setup paths
  made setup worse, so the stage repairs only slew and hold (`runs/top/eco_stage.rst`).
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
  of the release reads register to register hold at +3.7 ps at FF. Above about 17 ps every scan
  hop inside one clock leaf would need a hold cell.
- Flat timing now judges port paths as well, counted from the mean of the top's own registers as
  in the top's sign-off (`runs/own_checks.rst`, section 9). On the release 1.0 build it fails:
  ports into the tiles miss setup by 14.0 ps at SS and hold by 6.2 ps at SS and 6.5 ps at FF,
  paths that the top's sign-off passes with up to 34 ps more slack. The tile's timing views hold
  the tile's own paths at nominal delay, since `write_timing_model` sets the derates aside.
  `flow/tile/abstract.tcl` now adds the 5% derates of the tile's paths to each input's setup and
  hold figure. On the first release run of 1.1, built on those views, flat timing and sign-off
  agree: both read the same setup miss, and flat hold from the inputs reads 0.5 ps better than
  sign-off's. Release 1.0 stands signed off by the `signoff` command only.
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
| `make -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each in the throughput and in the transit power window, and the project's own checks; a level that fails does not stop the rest, and the target fails at the end |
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
