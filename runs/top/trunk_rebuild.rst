Clock trunk rebuild and hold before the route
=============================================

This record follows the first runs of the release 1.1 work on the top: the clk trunk of
specification section 10.6, the hold pads before the detailed route of section 10.8, and the
changes that the runs led to. Each run started from the placement of release 1.0 or from its
synthesis, in a build folder of its own, and ran the flow's stages one by one. None of them has
been through ``make -j2 signoff``, and none is a release.

1 Changes
---------

The runs below tried these changes, in ``flow/top`` unless named.

* The trunk's leaves each drive one pin stage and one group buffer (``clock_trunk.tcl``), the
  same BUFx12f pin stages stand at every tile pin, set once at FF for the tiles' lead
  (``balance_clocks.tcl``, ``TOP_TILE_LEAD_FF``), and the tiles' own BUFx2 chains are gone.
* The link ends' skid buffers and queues hang on early taps, 30 ps at SS before the rest of their
  group (``TOP_EARLY_CLOCK_UNITS``, ``TOP_EARLY_OFFSET`` in ``cts.mk``).
* Every trunk net keeps the tree builder's double spacing through the route
  (``pre_global_route.tcl``).
* The global route pads hold before the detailed route (``hold_pads.tcl``), and its last design
  repair keeps a quarter of the slew limit in hand (``global_route.tcl``).
* ``clk``, ``rst_n`` and ``scan_en`` enter under the middle channel (``pins.tcl``).
* The ECO stage extracts in a session of its own (``eco_extract.tcl``) and routes only the nets of
  the cells that it changed (``eco.tcl``).
* The tile's timing views carry the derates of the tile's own paths (``flow/tile/abstract.tcl``),
  after the flat timing check found the top's sign-off too kind on ports into the tiles
  (``runs/own_checks.rst``, section 9).

2 Runs
------

Three runs are recorded. Run 1 kept release 1.0's pins and tile views. Run 2 moved the three pins
to the middle channel, with ``scan_en`` still on the north edge, and was stopped at global route.
Run 3 put ``scan_en`` on the south edge, read the tile views with the derates, and aimed the
tiles' lead at 8 ps at FF. The flow's own figures were these, at SS for setup and FF for hold,
with both corners loaded, the tree's on placement estimates and the global route's on its
routes.

==================================== ============= ============= =============
Figure                               Run 1         Run 2         Run 3
==================================== ============= ============= =============
pin stages at each tile              3             4             3
``clk`` mean after the tree, SS, FF  566.0, 355.3  562.7, 354.6  550.1, 346.8
tiles' lead after the tree, SS, FF   29.6, 13.9    22.8, 10.2    25.9, 12.0
tile pins within, SS, FF             3.9, 3.1      3.7, 3.1      3.7, 3.1
global route, before repair          -96.8, -18.4  -121.4, -2.7  -109.4, -3.5
hold pads at global route            177           (stopped)     186
global route, after repair and pads  -14.1, +3.7   (stopped)     -27.8, -9.6
overflowing edges before the route   75            140           0
cells before the detailed route      26,077                      26,080
==================================== ============= ============= =============

Release 1.0 read 567.4 ps for the ``clk`` mean after its tree, and at global route -15.0 ps of
setup and -42.1 ps of hold with 75 overflowing edges, before 2,158 pads of its ECO stage.

In run 2 the pins landed in the die's west corner, since the middle tiles were looked up by a name
that the reset registers and tie cells beside them share, and the first pad round crashed the
global route (GRT ``addDirtyNet``), having padded before the incremental route was started. Both
were mended before run 3. Run 3's first global route padded a scan input of tile 3 with the cell
placed at the tile's middle, which legalization put in the margin, and setup fell to -242 ps on
that path. Pads now stand at the middle of the pins they feed, and loads more than 30 um apart get
a cell each.

3 Overflow
----------

In release 1.0 and run 1 the 75 overflowing edges were one net: ``scan_en``, entering on the north
edge over tile 3, whose buffers stood in the north margin and crossed the tile on M7 down to its
pin on the south edge, in a column under a supply strap::

    violation type: Vertical congestion
        srcs: net:net8247
        comment: capacity:0 usage:1 overflow:1
        bbox = (545.4900, 8.5500) - (546.0600, 9.1200) on Layer -

Over the middle channel (run 2) the same net crossed tile 0 instead, 140 edges. On the south edge
(run 3) nothing crosses a tile, and the global route ended with no overflowing edge.

4 Trunk after the route
-----------------------

Run 3 was routed (40 minutes at 7 threads, 0 violations). Timed one corner at a time on the route
stage's extraction, as sign-off times, the tile pins and the means read as follows, against the
route of release 1.0 before its ECO stage.

========================================= ================= =================
Figure                                    Release 1.0       Run 3
========================================= ================= =================
tile clock pins at SS                     362.9 to 403.5 ps 281.8 to 287.5 ps
tile clock pins at FF                     227.4 to 256.6 ps 181.6 to 186.0 ps
``clk`` mean at SS, FF                    537.0, 343.1 ps   484.5, 306.2 ps
``aclk`` mean at SS, FF                   570.2, 367.9 ps   565.4, 372.3 ps
========================================= ================= =================

The pins stay within 6 ps of each other at both corners, and the ``clk`` mean came down by 52 ps at
SS. ``aclk`` did not follow it. Its copy of the clk path, folded in the west end, had no spacing
rule, while the clk trunk kept double spacing, and the route made the clk trunk about 60 ps faster
than the tree's placement estimates where it left ``aclk`` as it was. The register groups read at SS:

=============================================== ========= ============
Group (run 3, routed, SS)                       Registers Mean
=============================================== ========= ============
link ends' skid buffers (early taps)            1,582     477.4 ps
link ends' queues (early taps)                  1,320     475.0 ps
link ends' express FIFOs                        1,582     490.9 ps
load engine                                     489       489.2 ps
error collection                                117       502.8 ps
``aclk`` registers of the register block        533       565.4 ps
=============================================== ========= ============

The paths from ``clk`` into ``aclk`` then missed hold at FF by up to 40.4 ps
(``error_event[3]`` into ``u_axi_regs/error[3]``), where release 1.0 kept +4.6 ps.
``pre_global_route.tcl`` now gives the ``aclk`` copy the trunk's spacing rule as well; no run
has tried it yet.

5 Ports into the tiles
----------------------

With the derates in the tile's views, run 3's global route left the ports into the tiles at
-27.8 ps of setup at SS, on ``cpl_valid[12]`` into tile 6, a path of 27 ps at the top::

    375.0  999.7 v input external delay
     19.9 1024.8 v input1659/Y (BUFx6f_ASAP7_75t_SL)
      2.5 1027.3 v g_tile[6].u_tile/cpl_valid[0] (xbar_tile)
                  ...
   -147.9  997.8   library setup time
    -29.5   slack (VIOLATED)

Timed alone, the tile had +31.8 ps of setup on ``cpl_valid`` against its budget of 420 ps, and
+3.7 ps of hold at FF on ``cpl_tag``. At the top the same paths also pay the derates of the top's
clock to the reference register and to the tile's pin, about 45 ps at SS and 28 ps at FF, and
the tiles' lead moves setup at SS and hold at FF the same way. With the lead at 1.55 times as much
at SS as at FF, setup on ``cpl_valid`` wanted a lead of at most 6 ps at SS and hold on
``cpl_tag`` at least 9 ps at FF, so no lead served both. The tile's budget for the slice-side
inputs was therefore raised from 420 ps to 465 ps, and the tile was built again from synthesis
with it, at the release 1.0 commit's flow. Its flow figures were these.

=========================================== ============== ==============
Figure (tile, flow's final report)          Release 1.0    465 ps budget
=========================================== ============== ==============
setup at SS                                 +1.4 ps        +8.2 ps
hold at FF                                  +10.6 ps       +11.9 ps
``cpl_valid`` setup at SS, own budget       +31.8 ps       +15.0 ps
``cpl_tag`` hold at FF, timed alone          +3.7 ps        +18.0 ps
cells, no fill or taps                      20,956         20,810
SLVT share                                  23.5%          23.6%
=========================================== ============== ==============

The ``cpl_valid`` path came out 28 ps faster inside the tile than before. The tile's whole
sign-off passed every check but one: ``electrical`` found two pins of ``g_inject[1].u_inject`` at
0.3262 ns and 0.3227 ns of slew at FF against 0.32 ns (setup +8.5 ps at SS and hold +12.2 ps at FF
in sign-off). The route was run once more with the global route's design repair keeping a tenth
of the slew limit in hand; the repair found no net to mend, the route came out the same, and the
setting was not kept.

6 Run 4
-------

Run 4 is run 3's flow on the rebuilt tile's views, with the lead aimed at 8 ps at FF: four pin
stages gave 7.2 ps at FF and 15.6 ps at SS after the tree. Its global route put in 238 hold pads
(in front of 615 endpoints) and ended with no overflowing edge, setup +0.9 ps and hold +0.9 ps,
with 26,063 cells before the detailed route. It routed with no violation. Timed one corner at a time
on the route stage's extraction, the classes of path read as follows, against run 3 and the
route of release 1.0 (hold at FF, setup at SS, worst slack in ps).

====================================== ============= ============= =============
Class                                  Release 1.0   Run 3         Run 4
====================================== ============= ============= =============
port to tile, hold                     -28.5         +2.6          +0.6
port to tile, setup                    +12.2         +0.4          +23.0
port to top register, hold             -32.0         -11.7         +4.5
tile to top register, hold             +21.1         +18.8         +18.2
tile to tile, hold                     +22.9         +47.9         +45.1
top register to top register, hold     +6.1          -40.4         -39.7
top register to top register, setup    +16.8         +62.3         +10.1
====================================== ============= ============= =============

Run 3 read its tile views without the derates' effect on the old tile's budget, and release 1.0
without the derates at all, so the port-to-tile rows are not alike across the columns. In run 4
the tile pins arrived within 6.0 ps of each other at FF (189.8 to 195.8 ps) and 7.1 ps at SS
(295.8 to 302.9 ps), the ``clk`` mean at 489.9 ps at SS and 310.3 ps at FF, and ``aclk`` at 572.3
ps at SS, 82 ps after ``clk``, as in run 3. The worst register-to-register hold miss is again
from ``clk`` into ``aclk`` (``error_event[17]`` into ``u_axi_regs/error[17]``). With both corners
loaded the flow read -3.6 ps of setup at SS, -18.9 ps of hold at SS and -39.7 ps at FF (-379 ps
in all) before its ECO stage, and no slew violation.

7 ECO stage
-----------

Release 1.0's ECO stage routed every signal net again, since a route of the changed nets alone
read 396,546 violations a fifth of the way into its first pass. The runs found two causes.
``extract_parasitics`` drops the detailed router's patches from the database in memory, and the
stage extracted in the same session before it routed: with the patches gone, run 1's route of the
changed nets read 268,762 violations at a fifth of its first pass. And with the guides of every
net in place the router lays track for every net. The stage now extracts in a session of its own
(``eco_extract.tcl``) and routes only the nets of the cells that it changed. Run 1 then read 143
violations after the first pass, but its session was killed for memory beside run 3's route, and
run 3's stopped on DRT-1231, a pin of an untouched net with no access point, both with the
guides of the other nets cleared and kept::

    [ERROR DRT-1231] Pin u_west_end/u_queue/g_entry\[0\].data\[26\]$_DFF_P_/SE does not have access point

Run 3 fell back to routing every net and was stopped. Since then the stage gives a net named by
DRT-1231 its route again, up to five times, before it falls back. In run 4 the stage padded 75
endpoints in three rounds (53, 17 and 5) and routed the 128 nets on its changed cells in 19
minutes at 12 threads, beside the tile's route, ending with no violation after four passes. The
flow then read:

====================================== ============= =============
Figure (flow, both corners loaded)     Before        After
====================================== ============= =============
setup at SS                            -3.6 ps       -3.5 ps
hold at SS                             -18.9 ps      +26.1 ps
hold at FF                             -39.7 ps      +6.4 ps
slew violations                        0             0
====================================== ============= =============

DRT-1231 did not come up in run 4, so the stage's answer to it has not been seen to work.

8 Sign-off of run 4
-------------------

The ``signoff`` command ran whole on run 4 in the throughput window, in a worktree of 4ac57a3
whose build folder held run 4's top and the rebuilt tile's views and sign-off run. It gave
SIGNOFF FAIL, with 26 checks passed:

* ``slack``: setup -3.0 ps at SS on ``s_axi_araddr[6]`` into ``u_axi_regs/s_axi_rdata[0]``, two
  endpoints. The register block's read path, which kept +7.9 ps in release 1.0.
* ``clocks``: clock slew 62.5 ps at TT against 60 ps on two pins, at the reset register of
  tile 0 (``g_tile[0].u_tile_reset/rst_n_out``).
* ``levels``: the rebuilt tile's own sign-off failed on two slew pins (section 5).
* ``record``: cell area and wire length 2.5% and 3.2% under the figures recorded for release 1.0.

Hold, every port budget and skew, IR drop, DRC, LVS and the rest passed. The figures against
release 1.0's sign-off are these.

============================================== ============== ==============
Figure (sign-off, throughput window)           Release 1.0    Run 4
============================================== ============== ==============
setup at SS                                    +7.9 ps        -3.0 ps
hold at FF                                     +2.8 ps        +3.7 ps
hold at SS                                     +14.2 ps       +26.1 ps
``clk`` mean at SS, TT, FF                     535.6, 411.6,  499.1, 383.3,
                                               341.5 ps       318.2 ps
``aclk`` mean at SS                            573.4 ps       572.3 ps
port registers from the mean                   21.0 ps        28.3 ps
clock slew at TT                               47.8 ps        62.5 ps
placed cells of the top                        28,132         26,138
cell area                                      4,955.4 um2    4,832.7 um2
wire                                           554.1 mm       536.4 mm
``clock_power_mw``                             4.29           4.51
``power_mw``                                   179.26         178.95
IR drop, VDD                                   1.481%         1.482%
============================================== ============== ==============

Flat timing (``make check-flat``) on the two sign-off runs read the same miss and nothing else in
the functional mode: setup -3.0 ps at SS on the same input, and at FF hold +3.3 ps register to
register and +4.3 ps from the inputs, where release 1.0's build read -6.5 ps from the inputs. The
shift mode was not run. The transit window and the project's other own checks were not run on
run 4.

9 Open
------

Against the targets of release 1.1, run 4 met the tile pins within 10 ps at SS and FF (6.5 ps in
the flow's final reading), global route with no overflowing edge and setup at -10 ps or better
(+0.9 ps), at most 100 pads after the detailed route (75), fewer cells than release 1.0 (26,138),
the ``clk`` mean at SS under 535.6 ps (499.1 ps), and hold at FF no worse than release 1.0's
(+3.7 ps). It missed setup at SS (-3.0 ps against +7.9 ps), the global-route hold target of the
ECO margin plus the drift (+0.9 ps), and clock slew at TT, and the rebuilt tile misses its slew
limit on two pins. ``aclk`` sits about 80 ps after ``clk`` since the trunk got its spacing rule;
the rule is now on the ``aclk`` copy too, untried. ``clock_power_mw`` rose from 4.29 to 4.51 in the
throughput window; the transit window was not run. None of these runs is a release, and release
1.1 is still to be built from a clean checkout by ``make -j2 signoff``.

10 Runs 5 and 6, and the tile's slew margin
-------------------------------------------

Runs 5 and 6 started from run 4's placement, on the same tile views, to try the fixes for run 4's
misses of setup at SS and clock slew at TT. Both put a repeater in front of the far loads of every
tree-builder leaf longer than 50 um (``clock_leaves.tcl``): it found the leaf that fed the reset
registers of tile 0 and of the west end from 82 um away, and a like leaf of the east end's
registers, and no other. Run 5 repaired setup to a margin of 15 ps on every path. Its global route
ended with setup at +1.2 ps and hold at -11.5 ps at FF, from ``east_out_credit`` into
``u_east_end/link_credits[2]``: the setup repair had taken out the HB4xp67 hold cell that run 4
kept on that path, and left the endpoint with 22.1 ps of setup, too little for a pad. Run 5 was
stopped there. Run 6 (commit e15965e) held the 15 ps to ``aclk``, as more clock uncertainty
during the global route's last setup repair, and kept no margin on ``clk``.

====================================== ============= ============= =============
Figure (flow, global route)            Run 4         Run 5         Run 6
====================================== ============= ============= =============
setup at SS                            +0.9 ps       +1.2 ps       +0.5 ps
hold at FF                             +0.9 ps       -11.5 ps      +0.9 ps
register block's read path, setup                                  +17.3 ps
hold pads (cells)                      238           346           239
endpoints left under their margin      387           393           391
overflowing edges                      0             0             0
====================================== ============= ============= =============

In run 6 the worst setup path at global route is ``west_in_flit[21]`` into the west skid buffer
and the worst hold ``west_out_credit`` into ``u_west_end/link_credits[2]``. Of the 391 endpoints
left under the port margin of 13 ps, 382 are ports into the tiles (``inj_flit`` 314, ``cpl_tag``
40, ``inj_valid`` 16, ``cpl_valid`` 6, ``flt_credit`` 6), with +1.3 to +6.7 ps of hold and 20
to 60 ps of setup, under the 60 ps that a pad needs: the window of the tile's input figures,
not the top's paths, holds these endpoints where they are. Run 6 routed with no violation in 45
minutes at 7 threads beside two other routes. Before its ECO stage the flow read setup -1.5 ps
at SS and hold +20.8 ps at SS and +3.6 ps at FF, both corners loaded: the hold misses from
``clk`` into ``aclk`` that runs 3 and 4 had before their ECO stage (-39.7 ps) were gone, with
the spacing rule on the ``aclk`` copy of the trunk. The ECO stage padded 61 endpoints with 60
cells in one round and routed the 120 nets of the changed cells again. The flow then read setup
-2.4 ps at SS and hold -1.2 ps at FF.

Sign-off's ``slack`` and ``clocks`` groups alone were run on run 6, throughput window, on the
views of run 4's tile. ``clocks`` passed: the leaf repeaters took the reset registers' clock slew
under the limit. ``slack`` failed on two misses:

* setup -4.2 ps at SS from ``west_in_flit[25]`` into ``u_west_end/u_skid/g_entry[4].data[25]``,
  three endpoints, a path class that kept +0.5 ps at global route. The link inputs into the
  skid buffers count from the ports' reference register, which sign-off chooses at each corner
  alone and the flow with both corners loaded; the flow's stages read the two 3.3 to 4.0 ps
  apart at FF (FLW-0993), and the drift of these paths matches such a shift at SS;
* hold -1.2 ps at FF from ``error_event[15]`` into ``u_axi_regs/error[15]``, and on
  ``error[10]``, paths from ``clk`` into ``aclk``. The flow read the same misses after its ECO
  stage, which had left them unpadded: their D pins also end the register block's write path,
  so they lack the 60 ps of setup that a pad in front of them needs.

The ECO stage now puts a pad further up such a path, in front of the latest input pin of the hold
path that keeps the setup (commit 00085db). Run again on run 6's routed top up to its pads, the
stage put in 60 pads in front of endpoints and 2 further up the error bits' paths, and read hold
+5.5 ps at FF before its route. The setup miss into the skid buffers has no fix in the flow yet.

The tile on the slice-side budget of 465 ps had two pins of one select net over the slew limit.
That net, 90 loads on one INVx8 in ``g_inject[1].u_inject``, read 196 ps on the global routes and
326 ps once routed, 1.67 times as much. The tile's global route now repairs with 45% of the slew
limit in hand (``flow/tile/pre_global_route.tcl``, commit 4802a64). Routed again from the built
tree, the tile took 380 buffers on 194 nets (+2.2% of area) at global route, routed in 41
minutes at 8 threads, and sign-off's ``slack`` group passed with setup +4.6 ps at SS and hold
+11.5 ps at FF. Its ``electrical`` group found no pin over a limit and failed only on the pending
row of the old miss, which that run's checkout still held (the row must go once nothing fails
under it).

Run 7 (commit b2188c2) took the synthesis of the first release run of 1.1 with the flow's fanout
limit of 32 (``constraints/top_flow.sdc``), in a build folder of its own on the release run's
tile views. Its global route ended with setup +1.0 ps at SS, hold +3.0 ps at FF and no
overflowing edge. It routed with no violation at 12 threads. Before its ECO stage the flow read
setup +3.2 ps at SS, where the release run, without the limit, had -23.7 ps on the east end's
queue selects, and hold +12.8 ps at SS and -4.8 ps at FF. The ECO stage then padded 205
endpoints with 200 cells in its first round and left 24 under their margin, twice the release
run's 106 pads. The run's stages after the ECO stage and its sign-off were not run before the
machine that held its build folder was replaced; the figures above were read from its logs
before then, and the folder is gone. The endpoints of the 200 pads were not classed.
