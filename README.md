# Rumonge-XBAR

Rumonge-XBAR is the request crossbar of one quadrant of a 64-core server processor. It carries
requests from the quadrant's 16 cores to their home LLC slice or snoop-filter bank, in this
quadrant or across the two inter-quadrant links, as 128-bit credit-based flits. The block is a
row of eight instances of one hardened switch tile with an AXI4-Lite register block, a mask load
engine, two link ends and an express channel at the ends. It is built in ASAP7 with
OpenROAD-flow-scripts at 1.2 GHz (833 ps at SS, 0.63 V, 100 C).

Release 1.1 is declared at the commit that adds this paragraph; its design and flow inputs
equal those of commit daaa08b, on which its release run was made. Its release run, `make -j2
signoff SIGNOFF_FLAGS=--record` on a fresh clone with an empty build folder (`runs/release_1_1.rst`,
section 10, the third release run), gave SIGNOFF PASS for the tile in both power windows and for
the top in the throughput window (28 passed; setup +11.0 ps at SS, hold +7.9 ps at FF) and in the
transit window (28 passed), and `signoff run --release` passed for each level and window on that
build. The top's clk trunk is rebuilt, its tile clock pins lie within 5.0 ps at SS and 3.7 ps at
FF, and 90 hold pads went in after the detailed route, against release 1.0's 2,158. Two targets of
the release stay missed after three release runs: hold at global route (+6.4 ps at best, target 13
ps) and the top's cell figure (26,692 routed, under release 1.0's 28,132 but 1.2% over the 26,370
that the cause record set); the target table below gives each figure.

Release 1.2 makes the hand-off views accurate and checks them against the routed levels. Its
scripts write Liberty views of both levels with setup, hold and clock-to-output as tables over
the slew at every input up to the slew limit and over the load at every output, and
clock-to-output from both the latest and the earliest path; the new `make check-views`,
`make check-lef` and `make check-boundary` hold the views and LEFs to the routed levels
(`runs/release_1_2.rst`, sections 1 to 3). On the new tile views the top's ECO stage was changed
at four causes (section 4 of that record): its route runs in sessions of its own, so that a route
stopped by DRT-1231 leaves nothing behind; delay cells with hold to spare step down on paths short
of setup; a clock buffer whose loads see a slow edge moves to their middle; the ports take 1 ps
more hold margin. The release run of 1.2, on a fresh clone whose build was carried from 82c5116
to c2dbb0a by the stages' content keys (section 5), gave SIGNOFF PASS for the tile in both power
windows and for the top in the throughput and the transit window (28 passed each; setup +12.4 ps
at SS, hold +7.86 ps at FF). `signoff run --release` passed for each level and window on that build, `make handoff` passed its view check in all 138 rows and its LEF check at both levels, and `make ir-report` passed. Release 1.2 is declared at the commit that adds this sentence; its design and flow inputs equal those of c2dbb0a. Two targets of the release are missed and listed (the target table below): hold at FF is +7.860 ps, 0.002 ps under release 1.1's +7.862 ps, and one class of `make check-boundary` (hold at SS from the top's registers into the tiles, 143 ps of slack) reads 0.62 ps over its bound, so `make check-own` does not pass whole.

The current layout, built after release 1.2 on the mended load engine and the locked testbench
whose power virus alternates its data, gives SIGNOFF PASS at both levels in both power windows
(top: 29 passed each, at d3efcfb). Each tile now draws 24.36 mW against 20.07 mW. The top's drop
at 1 x is at most 1.400% on VDD and 1.495% on VSS against its share of 1.6%, with the bumps fed
along their pads, and tile and top added at 1.25 x give 2.300% and 2.425% against 3% (`make
ir-report`). Top setup is +12.9 ps at SS and hold +7.94 ps at FF. Hold pads after the detailed
route (244) and one class of `make check-boundary` miss their targets (see "Layout of the reset
mend" below and `runs/reset_mend.rst`).

Release 1.0 is commit 77f73d9, signed off at both levels by the `signoff` command
(`runs/release_1_0.rst`). The flat timing check, made since then to judge port paths too, fails on
its build by up to 14 ps (see the weaknesses).

![Routed top: eight tiles in a row, the express channel on M6 across them](runs/top/routed.png)

## Targets and results

The table gives each target of the specification against the measured figure of the release run
of release 1.1 (release 1.2's figures are in its own table under Status), `make -j2 signoff SIGNOFF_FLAGS=--record` on an empty build of daaa08b's inputs
(`runs/release_1_1.rst`, section 10), unless the row names another run, with release 1.0's figure
beside it. Runs are listed in `runs/index.rst`.

| Target | Limit | Measured, release 1.1 | Release 1.0 (77f73d9) | Run, commit |
|---|---|---|---|---|
| Tile setup at SS, with 5% OCV | 0 ps | +4.6 ps (sign-off, routed) | +0.5 ps | release 1.1, daaa08b |
| Tile hold at FF | 0 ps | +11.5 ps (sign-off, routed) | +10.6 ps | release 1.1, daaa08b |
| Top setup at SS | 0 ps | +11.0 ps (sign-off, routed) | +7.9 ps | release 1.1, daaa08b |
| Top hold at FF | 0 ps | +7.9 ps (sign-off, routed; +21.4 ps at SS) | +2.8 ps (+14.2 ps at SS) | release 1.1, daaa08b |
| Slew at SS | 0.32 ns | met at both levels (sign-off's electrical group) | met | release 1.1, daaa08b |
| Static IR per rail at 1.25 x power virus | 3% (tile 0.8%, top 1.6% at 1 x) | summed 2.493% VDD, 2.232% VSS at 1.25 x (estimate); top 1.541% (transit) and 1.489% (throughput) at 1 x; tile 0.454% | summed 2.432% VDD, 2.149% VSS at 1.25 x; top 1.533% and 1.481%; tile 0.413% | release 1.1, `make ir-report`, daaa08b |
| SLVT share of cells | 28% | 22.29% of 196,308 cells, both levels routed | 22.23% of 195,780 | release 1.1, `make check-slvt`, daaa08b |
| Through hop | 3 cycles | 2 | 2 | release 1.1, sign-off's bench group, daaa08b |
| Core injection to tile output | 4 cycles | 4 | 4 | release 1.1, sign-off's bench group, daaa08b |
| Tile flits per cycle | 3.99 | 4.00 | 4.00 | release 1.1, sign-off's bench group, daaa08b |
| Tile cells (planned 27,000) | 54,000 | 21,202 routed, 17,107 synthesized | 20,956 routed, 17,107 synthesized | release 1.1, daaa08b |
| Tile utilization | 52% | 51% at the floorplan (3,397 um2, the flow's floorplan report), 59.4% routed | 51.5% at the floorplan (tile `scan_leaves`, 873efdd), 58.2% routed | release 1.1, daaa08b |
| Top cells of its own (planned 15,000) | 30,000 | 26,692 routed, with 248 hold pads at global route and 90 after the detailed route; 15,968 synthesized | 28,132 routed, with 2,158 ECO hold pads | release 1.1, daaa08b |

## Status

The RTL is frozen at commit d652255 (declared at the commit that adds this line). The outlines
are 117.72 by 59.94 um for the tile and 1,149.768 by 72.9 um for the top. The top's outline was
1,113.048 um wide at the freeze and grew with its west end, a floorplan change
(`runs/top/clock_trunk.rst`). An RTL change after the freeze needs a reason from a report, a
review finding or a failing test, named in its commit.

Release 1.1 is signed off at both levels by the `signoff` command, in both power windows. Its
release run began with `make -j2 signoff SIGNOFF_FLAGS=--record` on a fresh clone of 1f09a16 with
an empty build folder and an empty HOME; the top's first sign-off failed on one port path into a
tile (setup -4.8 ps at SS behind an ECO hold pad), the ECO stage was changed at its cause (commit
daaa08b: each pad steps down its grades until its path keeps 10 ps of setup), the clone was moved
to daaa08b and the same command ran again, rerunning by content only the top's ECO stage and the
stages after it. `signoff run --release` then passed for each level and window on that build, and
every own check passed. The release's hand-off views are listed in `runs/handoff_manifest.txt`
(`make handoff`), its power-virus IR report is `runs/ir_report.rst` (`make ir-report`), and its
sign-off figures are `runs/signoff.csv`. `runs/release_1_1.rst` gives all three release runs of
1.1, with what was not run.

The flow of release 1.1 against release 1.0: the top's clk trunk of the specification's section
10.6 with equal pin stages at every tile pin and repeaters on the tree builder's long leaves, the
clock pins under the middle channel, hold pads graded by setup before the detailed route with a
setup repair after them, the flow's fanout limit of 32, the ECO stage's extraction in a session of
its own, its route of the changed nets only and its pads further up a hold path, the tile's views
as tables over clock and data slew with the derates of its own paths, and the tile's slice-side
input budget of 465 ps with a slew margin of 45% at its global route. Its trial runs are recorded
in `runs/top/trunk_rebuild.rst`.

Release 1.0 is rebuilt from its own commit: `git checkout 77f73d9 && make -j2 signoff`; release
1.1 from the commit that declares it, 4b9e054, with the same command; release 1.2's build from
c2dbb0a, or from any later commit with the same design and flow inputs.

### Layout of the reset mend

The current layout carries the load engine's mend for the overlap of the two resets (the copy of
the masks is refreshed when both resets overlap at the ports), the locked testbench whose
power-virus workload alternates its data, and the shift mode's port bound of 375 ps. Both levels
were built on those inputs from an empty build folder (`runs/reset_mend.rst`); the table gives
sign-off's figures on that build unless marked as the flow's. The top's first runs failed `ir`
alone with one feed point a strap under each bump; the figures below are those of the runs on
feed points along each bump's 16 um pad, the same layout (section 6 of the record).

| Target | Release 1.2 (c2dbb0a) | This layout | Met? |
|---|---|---|---|
| SIGNOFF PASS, tile, both windows | pass | pass (27 passed with `--record`; 28 in the transit window) | yes |
| SIGNOFF PASS, top, both windows | pass | pass (29 passed each, with `--record`, at d3efcfb) | yes |
| Tile setup at SS / hold at FF | +4.6 / +11.5 ps | +4.6 / +11.5 ps | yes |
| Top setup at SS / hold at FF | +12.4 / +7.86 ps | +12.9 / +7.94 ps, both windows | yes |
| Top clock skew | 102.0 ps | 64.4 ps | reported |
| Top power, throughput / transit | 179.91 / 200.18 mW | 218.85 / 248.30 mW | reported |
| Power of the tile, throughput / transit | 20.07 / 20.10 mW | 24.34 / 24.36 mW | reported |
| Top static IR at 1 x, share 1.6% (VDD / VSS) | 1.541% / 1.405% (transit) | 1.357% / 1.302% (throughput), 1.400% / 1.495% (transit), bumps fed along their pads | yes |
| Tile static IR at 1 x, share 0.8% | 0.454% | 0.445% | yes |
| Static IR per rail at 1.25 x, summed, 3% | 2.493% / 2.292% | 2.300% / 2.425% (estimate: the top's drop rests on one load node a tile; `make ir-report` at d3efcfb) | yes |
| Overflowing edges at global route (flow) | 0 | 0 | yes |
| Hold at global route, 13 ps (flow) | +8.0 ps | +2.5 ps | no |
| Hold cells after the detailed route, at most 100 | 40 | 244 | no |
| Top's own routed cells (flow) | 26,568 | 26,782 | reported |
| SLVT share, 28% | 22.30% | 22.28% of 196,398 cells | yes |
| Own checks | all but `check-boundary` | all but `check-boundary` (hold at SS into the tiles 7.04 ps over flat, bound 2 ps; listed in `signoff/pending`); `check-scan-top` passed on its third run after two time-outs under load; `make handoff` passed (138 of 138 view rows, LEFs of both levels) | no |

### Release 1.2 targets

The targets of release 1.2 (issue: hand-off views checked against the routed blocks), from its
release run (`runs/release_1_2.rst`, section 5): the build of c2dbb0a, sign-off's figures unless
marked as the flow's. The commit of each figure is the one whose build made it; the top's
stages to the detailed route were built at 8f3671c with the same inputs.

| Target | Release 1.1 (daaa08b) | Release 1.2 | Met? | Run, commit |
|---|---|---|---|---|
| SIGNOFF PASS, tile, both windows, also with `--release` | pass | pass (26 and 27 passed; 27 each with `--release`) | yes | c2dbb0a |
| SIGNOFF PASS, top, throughput, also with `--release` | pass | pass (28 passed); `--release`: pass (29 passed) | yes | c2dbb0a |
| SIGNOFF PASS, top, transit, also with `--release` | pass | pass (28 passed); `--release`: pass (29 passed; a first run was killed for memory beside other runs) | yes | c2dbb0a |
| Top setup at SS, no worse than +11.0 ps | +11.0 ps | +12.4 ps | yes | c2dbb0a |
| Top hold at FF, no worse than +7.9 ps | +7.862 ps | +7.860 ps | no, by 0.002 ps | c2dbb0a |
| Tile setup at SS, no worse than +4.6 ps | +4.6 ps | +4.6 ps (4.585) | yes | c2dbb0a |
| Tile hold at FF, no worse than +11.5 ps | +11.5 ps | +11.5 ps (11.539) | yes | c2dbb0a |
| Hold cells after the detailed route, at most 100 | 90 | 40 | yes | c2dbb0a |
| Overflowing edges at global route | 0 | 0 | yes | 8f3671c (flow) |
| View check at both levels, every class, corner and range end | 109 of 138 rows out | 138 of 138 rows within the bound; the manifest names it for the SS and FF views | yes | c2dbb0a, `make handoff` |
| Flat timing against the top's sign-off on the tile views, every class within the bound | 12 of 30 classes out | 29 of 30 within; hold at SS from the top's registers into the tiles +2.62 ps over flat (bound 2 ps) | no | c2dbb0a, `make check-boundary` |
| LEF check at both levels | pass | pass at both levels (tile 1,180 pins, top 4,953) | yes | c2dbb0a, `make handoff` |
| Every own check passing | pass | all but `check-boundary` passed | no | c2dbb0a, `make check-own` |
| Hold at global route, 13 ps (open item of 1.1, flow) | +3.8 ps | +8.0 ps | no | 8f3671c |
| Top's own routed cells, about 26,370 (open item of 1.1) | 26,692 | 26,568 (0.75% over) | no | c2dbb0a |
| Top clock slew at TT, at most 60 ps | 26.6 ps | 34.9 ps | yes | c2dbb0a |
| Top clock skew | 73.3 ps | 102.0 ps | reported; the rise was not looked into | c2dbb0a |
| `power_mw`, throughput / transit | 179.79 / 200.18 | 179.91 / 200.18 | reported | c2dbb0a |
| Static IR per rail at 1.25 x power virus, 3% | 2.493% VDD, 2.232% VSS | 2.493% VDD, 2.292% VSS (estimate, summed) | yes | c2dbb0a, `make ir-report` |
| SLVT share of cells, 28% | 22.29% of 196,308 | 22.30% of 196,184 | yes | c2dbb0a, `make check-slvt` |

### Release 1.1 targets

The targets of release 1.1 against release 1.0, from the three release runs of 1.1
(`runs/release_1_1.rst`: run 1 the build of 00085db, run 2 that of 7fd873e, run 3 that of
daaa08b, the release), throughput window unless named. Figures are sign-off's unless marked as the
flow's. A target missed in all three runs stays missed, with its best figure.

| Target | Release 1.0 | Run 1 | Run 2 | Run 3 (release) | Met in run 3? |
|---|---|---|---|---|---|
| SIGNOFF PASS, tile | pass | pass (26 passed) | pass (26 passed) | pass (26 passed; 27 in the transit window) | yes |
| SIGNOFF PASS, top, throughput | pass | fail on `slack` (27 passed) | pass (28 passed) | pass (28 passed) | yes |
| SIGNOFF PASS, top, transit | pass | fail on `slack` (27 passed) | not judged: killed for memory | pass (28 passed) | yes |
| Top setup at SS, at least release 1.0's | +7.9 ps | -23.7 ps | +4.8 ps | +11.0 ps | yes |
| Top hold at FF, at least release 1.0's | +2.8 ps | -4.5 ps | +6.1 ps | +7.9 ps | yes |
| Tile clock pins within 10 ps, SS and FF | 40.6 ps at SS | 12.4 ps at SS, 10.1 ps at FF | not measured after the route | 5.0 ps at SS, 3.7 ps at FF (`make hold-causes`) | yes |
| Overflowing edges at global route | 75 | 0 | 0 | 0 | yes |
| Setup at SS at global route, at least -10 ps (flow) | -15.0 ps | +0.2 ps | +1.0 ps | +0.1 ps | yes |
| Hold at global route, at least the ECO margin and the drift, 13 ps (flow) | -42.1 ps | -1.1 ps | +6.4 ps | +3.8 ps | no; best +6.4 ps (run 2) |
| Hold cells after the detailed route, at most 100 | 2,158 | 106 | 155 | 90 | yes |
| Top's own routed cells, under 28,132 and about 26,370 | 28,132 | 26,004 | 26,711 | 26,692 | under 28,132; 1.2% over 26,370 |
| `clk` mean at SS, no later than 535.6 ps | 535.6 ps | 490.7 ps | 489.3 ps | 489.4 ps (the specification puts a tile's registers at 496 ps) | yes |
| `clock_power_mw`, `power_mw`, throughput | 4.29, 179.26 | 4.54, 179.79 | 4.63, 179.80 | 4.62, 179.79 | reported |
| `clock_power_mw`, `power_mw`, transit | 4.78, 199.66 | 4.99, 200.12 | not read (the run was killed) | 5.10, 200.18 | reported |
| Flat timing judged on every path, both modes, SS and FF | port paths printed only | judged; fails as sign-off did | func at SS fails by 6.0 ps of setup from an input into a tile | judged; passes in both modes at SS and FF (setup +12.4 ps at SS, hold +4.8 ps at FF, every path) | yes |

Hold at global route is limited by the ports into the tiles: they keep 20 to 60 ps of setup at SS,
too little for the global route's pads, and the flow's global route left 23 endpoints under their
margin in run 3, which the ECO stage padded after the detailed route. The cell figure is held
up by the buffers of the fanout limit of 32, which run 2 brought in, and by the hold pads, 248 at
global route and 90 after the detailed route in run 3; run 2 had 707 cells more than run 1, whose
top failed on the fanout path, and its cells were not counted by kind.

The route that closed release 1.0 is that of run 4 in `runs/top/closure_second.rst`: the express repeaters on
their spans' M6 tracks, repeaters inside the end units' edges, the top's M6 straps in line with
the tiles', and an ECO stage on the extracted routed top that pads the hold misses at the ports,
upsizes the drivers of the last slew misses and routes again. The release run repeats run 4's
global and detailed route pass for pass.

## Known weaknesses

These were found by runs or by reading, and stay open:

- The tiles' lead over the top's register mean, which the flow sets after the tree by a whole pin
  stage (about 13 ps at FF), came out at -0.4 to +3.3 ps at FF and +2.1 to +7.0 ps at SS in
  release 1.1 (`make hold-causes` on the sign-off database), against a wanted 8 ps at FF; three
  ports into the tiles keep less than 8 ps of hold at FF (+7.9 ps at worst). The lead after the
  tree fell from 7.2 ps in the second release run to 5.3 ps in the third with the same stage
  count, a change whose cause was not looked for. `aclk` sits 27.5 ps after the `clk` mean at SS
  (516.9 against 489.4 ps).
- The top's chains by region still have 27 hops longer than one tile pitch (the longest
  176.5 um) in release 1.1, and three scan inputs missed setup into their first flop by up to 54 ps at global route in the
  scan record's run. The shift constraints name chain 35 as the aclk chain, which holds only
  because the stitch gives the smaller clock the last chain (`runs/top/scan_hops.rst`).
- The resizer's hold repair still stops on RSZ-0064 at global route. The global route pads hold
  itself before the detailed route (`flow/top/hold_pads.tcl`), graded by setup, and endpoints with
  less than 41 ps of setup at SS take no pad there: in release 1.1 the global route put in 248 pads
  and left 23 endpoints under their margin, most of them ports into the tiles, so hold at global
  route read +3.8 ps against the target of 13 ps, and the ECO stage put in 90 more after the
  detailed route. The grades count a pad's delay at 1.44 fF; a pad in front of a tile pin drives
  4 to 5 fF with a slower edge, which the tile's view charges as more setup. The ECO stage now
  times its pads with the pad in and steps them down (five in release 1.1); the global route's
  pads are not stepped down, and its setup repair after them carries the cost.
- With a quarter of the slew limit in hand at global route, run 3's route had no slew violation,
  where release 1.0's left 103 pins on the end units' queue selects over the limit. Those selects
  were still buffered for slew only: in the first release run of 1.1 a BUFx10 drove 85 loads, and
  the path through it into `link_out_flit` went from +0.2 ps at global route to -23.7 ps routed.
  Since the commit after that run the flow's constraints limit fanout to 32; trial run 7 of
  `runs/top/trunk_rebuild.rst` then read +3.2 ps of setup after its route, and the second and
  third release runs of 1.1, built with it, passed setup at SS. Neither the Liberty nor the SDC
  that sign-off reads limits fanout, so sign-off does not judge it.
- The flow chooses the ports' reference register with both corners loaded, sign-off at each
  corner alone. The two stood 3.3 to 13.0 ps apart at FF in the trial runs and the first release
  run of 1.1, and their distance at SS moved setup on the link inputs by about 4.7 ps in run 6.
  Since the ECO stage reads the extracted parasitics before the SDC, they stood 0.0 and 0.1 ps
  apart at FF in its sessions of the second and third release runs; the global route's sessions
  still choose on estimated wires (0.4 ps apart in the third). Hold pads take the distance at FF
  into their margin; setup repair does not.
- The resizer's setup repair leaves the paths from `quadrant_id`, which are held to two `clk`
  periods by a `set_max_delay` without a clock, at -15 to -34 ps at global route.
- The ECO stage of release 1.0 routed every signal net again (39 minutes), since its extraction
  in the same session dropped the router's patches. It now extracts in a session of its own and
  routes only the nets of the cells that it changed. In run 1 the router then found 143
  violations after its first pass, where it found 268,762 with the patches gone, but the session
  was killed for memory beside another route. Upsizing every gate on failing setup paths made
  setup worse, so the stage repairs only slew and hold (`runs/top/eco_stage.rst`). In release
  1.2's release run the router stopped on DRT-1231 (a pin of an untouched net with no access
  point) and went on after the stage routed that pin's net again, as the stage intends.
- In release 1.2's release run the ECO stage's routes ended with violations where the route
  stage's had none (`runs/release_1_2.rst`, section 4). 37 were the clk trunk's double spacing
  to the M2 rails at pin-access vias that the route stage had made and passed, and 4 more lay at
  the trunk's buffers: the stage now takes the double spacing off the trunk's nets and keeps
  their wires, and all 41 went. The rest were left by a route that the router stopped on
  DRT-1231 at one SE pin (`u_west_end/u_skid/g_entry[5].data[71]`): every later route in the
  same session began with the stopped route's count and kept it. The stage now routes in
  sessions of its own from the repair's database (`flow/top/eco_route.tcl`); the first session
  still stops on DRT-1231 at that pin, and the second, with that pin's net routed from the start,
  ended with 0 violations in each run since 102072e. Why the router finds no access point for
  that pin in the first session, when its pin access step reports none missing, was not found.
- Release 1.2's top holds +7.860 ps at FF, 0.002 ps under release 1.1's +7.862 ps, on a port into
  a tile; the ECO stage's margin for the ports (9.4 ps) left them at +7.9 ps in its own figures
  after the route, and sign-off chooses its reference register at each corner alone.
- `make check-boundary` on release 1.2's build holds 29 of 30 classes within the bound: hold at SS
  from the top's registers into the tiles reads 2.62 ps more on the tile views than flat (bound
  2 ps), with 143 ps of slack. The top's inverter into the tile pin is 2.03 ps slower on the view,
  whose input capacitance is the pin's net inside the tile taken whole; that this is the cause is
  read from the paths, not measured. A fix to the tile's views reruns the top from its floorplan
  and is left to the next release.
- The top's clock skew in sign-off rose from 73.3 ps (release 1.1) to 102.0 ps on the new tile
  views; the cause was not looked for. The flow's own routed report (`6_route_summary.txt`) reads
  the top's setup at -4.0 ps where sign-off reads +12.4 ps, since it sources the constraints
  before it reads the parasitics and so picks the ports' reference register on arrivals without
  the wires.
- The top's power grid puts a pair of M7 straps on each tile's centre line, because the sign-off's
  drop analysis draws a tile's whole current at the middle of each of its M6 supply pins. The
  tile draws it along those pins, so the top's figure at the tiles reads high.
- The power virus with alternating data raised the tile's power by 21% (20.07 to 24.36 mW). The
  top meets its share of 1.6% only with each bump fed along its 16 um pad (1.495% on VSS in the
  transit window, 0.105% of margin); fed at one point a strap at the pad's centre, as before, it
  read 1.886% on VDD and 1.799% on VSS. The feed takes the bump to touch its straps over the whole
  pad. The grid was not changed for this layout.
- The reset mend's layout put in 244 hold pads after the detailed route (release 1.2: 40), and its
  global route ended at +2.5 ps of hold (release 1.2: +8.0 ps) with 17 endpoints under their
  margin. 203 of the pads sit on ports into the tiles. From the global route to the detailed route
  the top's mean clock arrival, from which the port budgets count, came 10 to 14 ps further forward
  at FF than the tile clock pins, and the global route allows 5 ps for that drift
  (`runs/reset_mend.rst`, section 7). No fix was tried.
- `make check-boundary` on the reset mend's build reads hold at SS from the top's registers into
  the tiles 7.04 ps better on the tile's views than flat (bound 2 ps; release 1.2: 2.62 ps), with
  124.9 ps of slack, on `u_load_engine/cfg_hold` into tile 0.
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
  sign-off's. In the second release run, on views whose figures were scalars at ideal slews,
  flat timing read an input into a tile register at -6.0 ps of setup at SS where sign-off read the
  port paths into the tiles at +4.8 ps. The tile's views now give setup, hold and clock-to-output
  as tables over the clock and data slew (`flow/common/view_tables.tcl`); in release 1.1 flat timing
  reads input to register setup at +12.4 ps at SS and sign-off the worst port path into a tile at
  +11.0 ps. The grid of release 1.1's tables is 10 to 80 ps of clock slew and 5 to 200 ps of data
  slew; outside it the timer extrapolates (release 1.2's scripts go to 320 ps). Release 1.0 stands
  signed off by the `signoff` command only.
- In release 1.1, flat timing reads a tile's output into a top register 14.8 ps worse in hold at
  FF than the top's sign-off on the tile's views: tile 7's `g_output[2].flit[28]` into the east
  end's queue reads +4.8 ps flat and +19.6 ps on the views. `make check-boundary` splits it: 14.55
  ps is the view's clock-to-output, taken from the latest path alone, and 0.69, -0.37 and -0.04 ps
  the trunk buffer, the wire and the library hold (`runs/release_1_2.rst`, section 3). Release
  1.1's top views are figures at ideal slews without the top's derates. Release 1.2's scripts fix
  both, judged so far only on views written from release 1.1's layouts.
- Both levels' LEFs block every layer that the level uses over the whole die, pins included, as
  OpenROAD's `write_abstract_lef -bloat_occupied_layers` writes them. The detailed router reaches
  the pins so; opened one or two pitches around each pin, the tile's LEF left tile 0's
  `cfg_in_data[52]` with no access point (DRT-0073), and why was not found. A tool that reads an
  obstruction over a pin as a blockage of it cannot route to these LEFs.
- The views' setup and hold at the first slews of their tables are the block's own derated
  timing; elsewhere the tables keep the shape of the model writer's figures. Each figure is the
  worst over the registers that an input reaches, and its derate counts the clock insertion of
  the worst setup register from a model with ideal clocks, or the latest insertion for hold, so
  away from the first slews the tables can read up to 10 ps pessimistic. The view check holds
  them at both ends of the slew range only. The TT views are not held to the routed level.
- Clock-to-output is given twice under complementary `when` conditions on the clock pin, which
  OpenSTA keeps as two arcs. A timer that merges arcs between the same pins would read one of
  them for both setup and hold (integration notes, section 6.1).
- The sign-off's bench refuses a `bind` as a reach inside the design, so the strap checker of
  `quadrant_id` runs only in `make bench` (and in `make check-own`), not in the sign-off's own
  bench runs, and Icarus does not take the `bind`. A renamed `xbar_top` would drop the checker
  without a warning.
- The interface specification bounds an error bit's setting to 24 `clk` cycles, so the cycle in
  which an event meets a write of 1 to `ERROR` cannot be seen at the ports, and the bench sweeps
  every `aclk` edge instead.
- The branch of `rtl/xbar_fifo.sv` that pops before credits start cannot be reached by a partner
  that keeps the credit rule, and stays uncovered at the top.
- The bench in `tb/` has no run at the age limit of 15, so an arbiter whose just-granted input
  counts as old at that limit passes every run of it. The age limit bench
  (`verif/xbar_age_tb.sv`) and the tile bench's run at that limit catch it, but the sign-off
  counts extra benches only outside a release, so at a release the mutant check of the top
  rests on `tb/` alone and such a mutant would survive there.
- In `rtl/xbar_arbiter.sv` the old flag that an input takes in the cycle after its grant is set
  only at an age limit of 0, and there it changes no grant: every other requesting input is old
  then, and the pointer has just moved past the granted input, so that input ranks last either
  way. This follows from the arbitration rule (interface specification, section 7) and was not
  proved by a tool. A change that holds the flag at 0 passed the tile bench's arbitration runs at
  age limits 0, 1, 3 and 15 on the RTL of 085a6cf, as the reasoning says it must.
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
| `make ci` | function checks with coverage and mutants at both levels, the tile through placement with its floorplan check, the early sign-off of both levels, the view tables' case and the bump feed points |
| `make bench` | every bench run on the RTL with Verilator, the age limit bench of `verif/` and the tile bench's run at the age limit of 15 included |
| `make model` | the ordering protocol models (outside CI) |
| `make tile-place`, `make top-place` | each level through placement |
| `make tile-abstract`, `make top-views` | each level to GDS and its hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) |
| `make tile-signoff`, `make top-signoff` | the whole sign-off run of a level |
| `make -j2 signoff` | both levels from a clean checkout to GDS, the whole sign-off run of each in the throughput and in the transit power window, and the project's own checks; a level that fails does not stop the rest, and the target fails at the end |
| `make top-eco` | the top's post-route stage: extraction, hold pads and a new detailed route, between `top-route` and `top-final` |
| `make check-own` | the project's own checks (reset X, scan shift, SLVT, level figures, summed IR, flat timing, the tile boundary, the placed top's floorplan and scan hops, the express spans, every bench run with the strap checker, and the age limit bench's case) |
| `make ir-report`, `make handoff` | from finished builds of commit `BUILD_COMMIT`: the power-virus IR report `runs/ir_report.rst`, and every hand-off view of both levels in `build/handoff`, held to the routed levels by `check-views` and `check-lef`, with its manifest |
| `make check-views`, `make check-lef`, `make check-boundary` | the Liberty views at each port class, the LEFs, and flat timing against the top's sign-off on the tile views at each class across the tile boundary, each against the routed levels; `check-views-case`, `check-lef-case` and `check-boundary-case` run each on its bad input in `tests/cases/` |
| `make check-bump-feeds` | the committed bump feed points (`signoff/top_bumps.toml`) against what `scripts/bump_feeds.py` writes from the top's bump list in `tests/cases/`; `check-bump-feeds-case` runs it on a list with one point moved |
| `make check-strap-case` | the `quadrant_id` strap checker on a case that changes the strap with `rst_n` high |
| `make check-age-bench-case` | the age limit bench on an arbiter whose just-granted input counts as old at the age limit of 15 (`tests/cases/arbiter_old_after_grant.patch`) |

`build/` is made by the flow and is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile and the top |
| `tb/` | self-checking testbench and its vectors |
| `verif/` | checker bound into the design in the project's bench runs, and a second bench of the top for the highest age limit |
| `model/` | Python reference model and Murphi ordering models |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks by level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table and records |
| `tests/cases/` | test inputs written by the project |
