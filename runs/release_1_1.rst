Release 1.1
===========

This record gives the three release runs of release 1.1, each the command
``make -j2 signoff SIGNOFF_FLAGS=--record`` on a fresh clone, with their
verdicts, figures and times, what each missed against the targets of the
release, and what was not run. The first two (sections 1 to 9) failed or
were not judged whole; the third (section 10), the build of commit daaa08b,
passed sign-off at both levels in both power windows and is the release.
Release 1.0 (commit 77f73d9) stays buildable from its own commit.

1 The run
---------

The run was made in a fresh clone of commit eaeab2f, in a folder with
nothing beside the checkout, with ``build/`` a link to an empty folder and
HOME an empty folder. Its top was started three times. Each later start
pulled the commits that the run before it had called for into the same
clone, and ``make`` ran again only the stages whose inputs' content had
changed:

============ ========= ==================================================================
Start        Commit    What happened
============ ========= ==================================================================
03:09        eaeab2f   tile, synthesis to views and its sign-off; top to global route,
                       which ended with setup -6.3 ps after the hold pads; stopped
04:28        45c70c9   top global route again, with a setup repair after the pads; it
                       stopped on EST-0104 (inconsistent parasitics state)
05:00        3d21195   top global route again, the estimate taken from the placement
                       first; 00085db (the ECO stage's pads further up a hold path)
                       was pulled in while the detailed route ran, before the ECO stage
============ ========= ==================================================================

Between eaeab2f and 00085db only ``flow/top/global_route.tcl``,
``flow/top/eco.tcl``, the specification and the records changed. The tile's
stages and the top's stages up to the tree therefore ran on the same inputs
as at 00085db, the top's global route ran on 3d21195's, whose stage inputs
equal 00085db's, and the ECO stage and every later stage on 00085db. The
build is that of 00085db by the stages' content keys; it is not a single
run of a fresh clone of 00085db, and the record says so.

Times are the machine's clock on 2026-12-22, read from the stages' logs.

============================== ============ =========== ======================================
Part                           Start        End         Threads
============================== ============ =========== ======================================
tile, synthesis to views       03:09        04:08       8 (detailed route 41 minutes)
tile sign-off                  04:08        04:18       the tool's own
top, synthesis to the tree     03:09        04:19       4
top global route (third)       05:00        05:09       12
top detailed route             05:10        05:42       12 (0 violations)
top ECO stage                  05:43        06:10       12 (0 violations)
top final stage and views      06:10        06:17       4
top sign-off, throughput       06:17        06:43       the tool's own
============================== ============ =========== ======================================

Beside the run, for parts of it, ran the trial runs 6 and 7 of the trunk
rebuild record and a CI run at low priority.

2 Verdicts
----------

``make -j2 signoff`` in the throughput window::

    SIGNOFF PASS tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL top-throughput (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable since nothing stands beside the clone, and
``record`` since the run wrote its figures. The top failed on ``slack``
alone::

    fail setup/func/SS: -0.023693 ns (at least 0), u_east_end/u_queue/read_slot[1]$_SDFFE_PN0P_/QN to u_east_end/link_out_flit[127]$_DFF_P_/D; 16 of 17958 endpoints miss, by 0.104 ns in all
    fail hold/func/FF: -0.004519 ns (at least 0), inj_valid[7] to g_tile[3].u_tile/inj_valid[1]; 3 of 17942 endpoints miss, by 0.009053 ns in all

The same hold miss stands in the shift mode. Every other group passed,
``clocks`` (the clock slew that failed run 4), ``levels`` and ``electrical``
among them. Section 5 gives the transit window and the project's own
checks.

3 Causes of the two misses
--------------------------

**Setup, -23.7 ps at SS.** The path runs from the east end's queue read
slot through two high-fanout nets, one BUFx5 to 62 loads and one BUFx10 to
85 loads, into ``link_out_flit``. The global route's last setup repair left
it at +0.2 ps; routed and extracted it read -23.7 ps in the flow's ECO stage
as in sign-off. The BUFx10's net alone costs 155 ps to its far loads, and
the AND2 behind it 141 ps with its wire: the routed wires of the select
nets are far slower than the global routes estimated, as release 1.0 found
for their slew. The design repair buffers these nets for slew and cap
only, since neither the Liberty nor the SDC limits fanout.

**Hold, -4.5 ps at FF.** ``inj_valid`` into tile 3's pins, three endpoints.
The global route left 80 endpoints under their margin without a pad, most
of them ports into the tiles, whose setup at SS (20 to 60 ps in run 6) is
too short for a pad. The ECO stage put in 106 pads in four rounds (100, 2,
3 and 1), the last 4 further up their paths, and ended its rounds with 18
endpoints under their margin. The port margin also carries the distance between the flow's
reference register and sign-off's, which was 13.0 ps at FF in this run (3.3
to 4.0 ps in runs 4 and 6): the reference that the SDC chooses with both
corners loaded moved far from the register nearest the mean at FF.

The tiles' lead over the top's mean at FF, which the flow set at 7.2 ps
after the tree, came out at -2.9 to +7.2 ps after the route (hold causes,
``make hold-causes`` on the sign-off run's database at FF): tiles 0, 2 and
3, the west half, drifted later than the top's registers. Port-to-tile hold
wants a lead of at least 7.1 to 9.1 ps at FF for 8 ps of margin, and
port-to-tile setup at SS (+21.2 ps at worst, on ``flt_credit`` into tile 7)
allows up to about 21 ps at SS, some 13 ps at FF. A lead aimed at 12 ps at
FF would sit inside both; this run did not try it.

4 Figures
---------

From the reports of the runs of section 2, throughput window. Setup is read
at SS and hold at FF, in the functional mode.

=================================== ================== ==================
Figure                              tile               top
=================================== ================== ==================
setup at SS                         +4.6 ps            -23.7 ps
setup at TT / FF                    +72.2 / +105.5 ps  +116.4 / +169.3 ps
hold at FF                          +11.5 ps           -4.5 ps
hold at SS / TT                     +23.8 / +16.3 ps   +19.5 / +5.3 ps
shift setup at SS                   +4,521.2 ps        +438.3 ps
clock skew                          47.3 ps            75.2 ps
port registers from the mean        25.3 ps            30.4 ps
clock slew (TT)                     32.5 ps            26.4 ps
``clk`` mean at SS / TT / FF        220.1 / 160.5 /    490.7 / 375.7 /
                                    127.8 ps           311.1 ps
``aclk`` mean at SS / TT / FF                          512.0 / 398.0 /
                                                       332.1 ps
placed cells                        21,202             26,004 of its own
cell area                           3,939.3 um2        4,822.1 um2
utilization (routed)                59.4%              75.7%
wire                                158.1 mm           536.1 mm (279.4 on M6)
router violations, DRC              0, 0               0, 0
``clock_power_mw``                  4.05               4.54
``power_mw``                        20.07              179.79
IR, worst rail                      0.453%             1.489%
=================================== ================== ==================

Against release 1.0 the top has 2,128 fewer cells, the same power within
0.3%, and ``aclk`` 21.3 ps after ``clk`` at SS, where runs 3 and 4 of the
trunk record had it 80 ps after; the clock skew of the top rose from 52.0 to
75.2 ps. The tile has 246 cells and 75.4 um2 more than release 1.0's, the
buffers of its slew margin, and 4.1 ps more setup.

5 Transit window and the project's own checks
---------------------------------------------

``make -j2 signoff`` ran both transit windows whole::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL top-transit (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's transit window failed on the same two misses. In that window the
tile read 20.10 mW (``clock_power_mw`` 4.06) and 0.454% of drop, and the top
200.12 mW (``clock_power_mw`` 4.99) and 1.541%, against release 1.0's 199.66
mW, 4.78 mW and 1.533%.

``make check-own`` ran at the end of the same command::

    RESET XCHECK PASS: no control output unknown from cycle 16 to 64
    SLVT SHARE PASS: 22.42% of 195620 cells, each level under 28%
    SCAN SHIFT PASS: 4 chains, 800 bits compared
    SCAN SHIFT PASS: 36 chains, 7200 bits compared
    LEVEL FIGURES PASS: tile slow / tile fast / top slow / top fast
    IR SUM PASS: every rail within 3.0% at 1.25 times, tile and top summed
    EXPRESS CHECK PASS: 2080 spans on M6 in the band, slew within 320.0 ps
    FLAT TIMING FAIL: func at slow: setup register to register -23.7 ps, setup every path -23.7 ps
    FLAT TIMING FAIL: func at fast: hold input to register -4.0 ps, hold every path -4.0 ps
    FLAT TIMING PASS: shift at slow
    FLAT TIMING FAIL: shift at fast: hold input to register -4.0 ps, hold every path -4.0 ps

Flat timing, both levels' netlists with each tile copy's parasitics, port
paths counted from the mean of the top's own registers (490.7 ps at SS,
311.1 ps at FF for ``clk``):

===== ====== =============== =============== ============= ==============
Mode  Corner Setup, reg-reg  Setup, any path Hold, reg-reg Hold, any path
===== ====== =============== =============== ============= ==============
func  SS     -23.7 ps        -23.7 ps        +23.0 ps      +19.5 ps
func  FF     +253.5 ps       +169.6 ps       +2.8 ps       -4.0 ps
shift SS     +9,117.0 ps     +401.0 ps       +23.0 ps      +19.5 ps
shift FF     +9,420.5 ps     +838.7 ps       +2.8 ps       -4.0 ps
===== ====== =============== =============== ============= ==============

Flat timing judges every path in both modes at SS and FF, and agrees with
sign-off: the setup miss is the same path, and the hold miss from the inputs
is the port-to-tile miss, read 0.5 ps better with the tile's registers in
place of its view.

6 What failed or was not run
----------------------------

- The top failed sign-off on setup (-23.7 ps at SS) and hold (-4.5 ps at
  FF), in both windows, and flat timing with it. ``signoff/pending`` lists
  both.
- Release 1.1's targets missed in this run, beside those two: the tile
  pins spread 12.4 ps at SS and 10.1 ps at FF (target 10 ps), hold at global
  route -1.1 ps (target 13 ps), and 106 hold pads after the detailed route
  (target 100).
- ``signoff run --release`` was run for the tile only (section 7); the
  top, failing ``slack``, was not.
- ``make ir-report`` and ``make handoff`` were not run on this build, since
  it is not a release; ``runs/ir_report.rst`` and
  ``runs/handoff_manifest.txt`` stay release 1.0's, and so do the
  integration notes' clock arrivals.
- ``runs/signoff.csv`` stays release 1.0's: the run's ``--record`` wrote its
  figures in the clone, and they are not committed while the top fails.
- ``make model`` (the ordering protocol models) was not run.

7 The tile's release sign-off
-----------------------------

``signoff run --release`` was run in the clone for the tile in each window,
each with its own output folder, after ``make -j2 signoff`` had ended::

    SIGNOFF PASS tile: 27 passed (throughput window)
    SIGNOFF PASS tile: 27 passed (transit window)

The tile of this run is thus released-ready on its own; the top, which
failed ``slack``, was not given ``--release``.

8 Next
------

The misses of this run and the fixes that the record gives them, in the
order of the next run:

- Hold from the ports into the tiles at FF (-4.5 ps): the tiles' lead over
  the top's register mean at FF, set to 8 ps after the tree, came out -2.9
  to +7.2 ps after the route, where hold needs about 9 ps; the setup side
  of the same paths had +21.2 ps at SS, room for a lead of about 12 ps.
- Setup into ``link_out_flit`` at SS (-23.7 ps): the fanout limit of 32 in
  the flow's constraints, which trial run 7 of the trunk record read at
  +3.2 ps after its detailed route.
- The flow's reference register for port budgets, chosen with both corners
  loaded, against sign-off's, chosen at each corner alone (3.3 to 13.0 ps
  apart at FF).

9 The second release run
------------------------

The second run was made in a fresh clone of commit b08c111, in a folder with
nothing beside the checkout, ``build/`` a link to an empty folder and HOME
an empty folder, on a machine that had replaced the one of the first run.
It began with ``make -j2 tile-abstract top-synth``; the commits that section
8 calls for were pulled into the clone before the top's floorplan started,
and ``make -j2 signoff SIGNOFF_FLAGS=--record`` then ran from commit 7fd873e
(the tile's and the top's synthesis taken as built, their inputs' content
unchanged). Between b08c111 and 7fd873e only ``flow/top/hold_pads.tcl``,
``flow/top/eco.tcl``, ``signoff/pending`` (emptied), the specification and
the records changed, so every stage of the top ran on 7fd873e's inputs.

Changes against the first run:

- hold pads graded by the endpoint's setup at SS: HB2xp67 from 60 ps,
  HB1xp67 from 49 ps, BUFx2 from 41 ps (specification, section 10.8);
- the ECO stage reads the extracted parasitics before the SDC, so that the
  ports' reference register is chosen from the routed clock arrivals, as
  sign-off chooses it;
- the flow's fanout limit of 32 (commit b2188c2), which the first run's
  clone did not have.

The wanted tile lead at FF stays 8 ps. A pin stage moves the lead by about
13 ps at FF, and the flow takes the count nearest the wanted lead, so a
wanted lead of 12 ps would have given the same count as 8 ps (7.2 ps after
the tree; 20.2 ps with one stage less).

This machine ran the flow's stages slower than the first run's: the tile's
detailed route took 107 minutes at 8 threads, against 41.

============================== ============ =========== ======================================
Part                           Start        End         Threads
============================== ============ =========== ======================================
tile, synthesis to views       09:43        12:06       8 (detailed route 107 minutes)
tile sign-off                  12:06        12:21       the tool's own
top, floorplan to the tree     12:07        12:27       4
top global route               12:27        12:42       12
top detailed route             12:42        13:53       12 (0 violations)
top ECO stage                  13:54        15:02       12 (0 violations)
============================== ============ =========== ======================================

Beside it ran, at low priority, a CI run of commit 15e3188 (exit 0) and,
for two minutes, a test of the graded pads on this run's tile at global
route in a folder of its own.

The tile's sign-off gave the same verdict and figures as in the first run,
to the last digit: ``SIGNOFF PASS tile: 26 passed``, setup +4.6 ps at SS,
hold +11.5 ps at FF, 21,202 cells.

The top, as the flow read it (both corners loaded):

====================================== ================= =================
Figure                                 First run         Second run
====================================== ================= =================
tile lead at FF after the tree         7.2 ps            7.2 ps
``clk`` mean after the tree, SS        not recorded      552.5 ps
tile pins after the tree, SS, FF       not recorded      3.7, 3.1 ps
setup at SS at global route            +0.2 ps           +1.0 ps
hold at global route                   -1.1 ps           +6.4 ps
overflowing edges                      0                 0
hold pads at global route (rounds)     not recorded      236 (218, 15, 3)
endpoints left under their margin      80                20
setup at SS before the ECO stage       -23.7 ps          +10.3 ps
hold at FF before the ECO stage        not recorded      -3.8 ps
reference register from the nearest    13.0 ps           0.0 ps
at FF, ECO stage
hold pads after the detailed route     106               155
setup at SS after the ECO stage        -23.7 ps          +4.4 ps
hold at FF after the ECO stage         not recorded      +6.3 ps
====================================== ================= =================

At global route the 562 padded endpoints of the first round took 453
HB2xp67, 72 HB1xp67 and 37 BUFx2 by their setup, on 218 nets. The fanout
limit took the east end's queue selects from -23.7 ps before the ECO stage
to a run whose worst setup path at SS kept +10.3 ps. The ECO stage padded
161 endpoints with 155 cells (143 HB2xp67, 7 HB1xp67 and 10 BUFx2 by
endpoint), against the target of 100, and left one endpoint under its
margin with no pad further up its path.

The top's sign-off in the throughput window, which began when the final
stage had written the views::

    SIGNOFF PASS top-throughput: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    pass setup/func/SS: 0.004817 ns (at least 0), flt_credit[3] to g_tile[3].u_tile/flt_credit
    pass hold/func/FF: 0.006097 ns (at least 0), inj_valid[13] to g_tile[6].u_tile/inj_valid[1]
    pass hold/func/SS: 0.01368 ns (at least 0), west_in_flit[30] to u_west_end/u_skid/g_entry[2].data[30]$_DFF_P_/D

Both worst paths are ports into the tiles. Figures of the second run's top,
from the same report, against the first run's (section 4):

=================================== ================== ==================
Figure                              first run          second run
=================================== ================== ==================
setup at SS                         -23.7 ps           +4.8 ps
setup at TT / FF                    +116.4 / +169.3 ps +105.9 / +157.9 ps
hold at FF                          -4.5 ps            +6.1 ps
hold at SS / TT                     +19.5 / +5.3 ps    +13.7 / +13.2 ps
shift setup at SS                   +438.3 ps          +449.8 ps
clock skew                          75.2 ps            81.1 ps
port registers from the mean        30.4 ps            20.6 ps
clock slew (TT)                     26.4 ps            46.0 ps
``clk`` mean at SS / TT / FF        490.7 / 375.7 /    489.3 / 374.0 /
                                    311.1 ps           309.1 ps
``aclk`` mean at SS / TT / FF       512.0 / 398.0 /    520.2 / 405.9 /
                                    332.1 ps           339.7 ps
placed cells                        26,004             26,711
cell area                           4,822.1 um2        4,883.1 um2
utilization (routed)                75.7%              75.7%
wire                                536.1 mm           546.3 mm (282.5 on M6)
router violations, DRC              0, 0               0, 0
``clock_power_mw``                  4.54               4.63
``power_mw``                        179.79             179.80
IR, worst rail                      1.489%             1.490%
=================================== ================== ==================

The top has 707 cells more than in the first run. The run added the
fanout limit's buffers and more hold pads after the detailed route (155
against 106); the cells were not counted by kind. Its setup at SS, +4.8 ps, is
3.1 ps short of release 1.0's +7.9 ps; hold at FF, +6.1 ps, is 3.3 ps over
release 1.0's +2.8 ps.

The tile's transit window passed (``SIGNOFF PASS tile: 27 passed``, with
``record`` passing). The top's transit window did not end: its sign-off
process was killed by the kernel for memory at 16:17, after its ``slack``
(30 of 30 items), ``clocks`` and 20 other groups had passed, when the two
``signoff run --release`` runs of the top were started beside it and the
machine's 47 GB ran out. ``make signoff`` therefore ended in failure on
that target, and the project's IR sum, which reads the top's transit
report, could not read it. The top's transit window is judged instead by
its ``--release`` run, below.

``make check-own`` ran at the end of ``make signoff``. What it had printed
when this record was written::

    RESET XCHECK PASS: no control output unknown from cycle 16 to 64
    SLVT SHARE PASS: 22.28% of 196327 cells, each level under 28%
    SCAN SHIFT PASS: 4 chains, 800 bits compared
    SCAN SHIFT PASS: 36 chains, 7200 bits compared
    LEVEL FIGURES PASS: tile slow / tile fast / top slow / top fast
    EXPRESS CHECK PASS: 2080 spans on M6 in the band, slew within 320.0 ps
    IR SUM FAIL: cannot read build/signoff/top-transit/report.json
    FLAT TIMING FAIL: func at slow: setup input to register -6.0 ps, setup every path -6.0 ps

Flat timing at func SS read register to register +42.4 ps, input to
register -6.0 ps, register to output +113.6 ps, and hold +13.7 ps, with the
``clk`` reference at the top's own mean of 489.3 ps. Sign-off passes the
ports into the tiles with +4.8 ps on the tile's views (``flt_credit[3]``
into tile 3), so flat timing reads a port path into a tile 10.8 ps worse
than sign-off does. The log gives no path, and the cause was not looked
for in this session; ``signoff/pending`` lists it. Flat timing at func FF
then printed ``FLAT TIMING PASS: func at fast``; the two shift runs had not
ended when this record was written.

``signoff run --release`` for the top in both windows was started at 16:17
and had not ended when this record was written; the tile's ``--release``
run of this build was started and stopped for memory. The IR report, the
hand-off manifest, the integration notes' clock arrivals and
``runs/signoff.csv`` stay release 1.0's.

10 The third release run
------------------------

A third run, begun at 17:33 on 2026-12-22 in a fresh clone of 5056195 and
moved to e8d280a at the tile's final stage, ended with its machine before
the top was routed; nothing of it is counted here. The third run below was
made on the machine that replaced it, in a fresh clone of commit 1f09a16,
in a folder with nothing beside the checkout, ``build/`` a link to an empty
folder and HOME an empty folder, by ``make -j2 signoff
SIGNOFF_FLAGS=--record``.

Changes against the second run:

- the tile's views give setup, hold and clock-to-output as tables over the
  slew at the tile's clock pin and at its data pins (specification,
  section 9.3), in place of figures at ideal slews, which read the port
  paths into the tiles 10.8 ps better than flat timing in the second run;
  the top's flow and sign-off both read them;
- nothing else in the flow or the design.

The top failed sign-off once, on ``slack`` alone::

    SIGNOFF FAIL top-throughput (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.00478 ns (at least 0), cpl_tag[15] to g_tile[1].u_tile/cpl_tag[7]; 1 of 17958 endpoints miss, by 0.00478 ns in all

The path runs from the port through its input buffer and one HB2xp67 that
the ECO stage had put in for hold, into tile 1's pin. The pad drove the
pin's 4.2 fF and 1.2 fF of wire in 71.9 ps with a 78 ps edge, where the
grades count 41.7 ps at 1.44 fF, and the tile's view reads 94.8 ps of setup
at that edge. In the sign-off's timer on the same database, with the pad's
master replaced:

============== ================ ================= ==================
Pad            setup at SS      setup at SS,      hold at FF, routed
               routed           unrouted wires
============== ================ ================= ==================
HB2xp67 (L)    -4.8 ps          -1.1 ps           +37.4 ps
HB1xp67 (L)    +14.5 ps         +18.3 ps          +31.1 ps
BUFx2 (L)      +44.7 ps         +47.0 ps          +17.1 ps
============== ================ ================= ==================

"Unrouted wires" is the same timer with the pad's two nets connected again,
which drops their parasitics, as the ECO stage times its pads before it
routes them. The ECO stage now times each of its pads with the pad in and
steps it down the grades until its path keeps 10 ps of setup at SS (commit
daaa08b, specification section 10.8). The clone was moved to daaa08b, and
``make -j2 signoff SIGNOFF_FLAGS=--record`` started again at 21:33; by the
stages' content keys only the ECO stage and the stages after it ran again.
Between 1f09a16 and daaa08b only ``flow/top/eco.tcl`` changed, so the build
is that of daaa08b by its content keys, and every figure below is from it.

Times are the machine's clock on 2026-12-22, read from the stages' logs.

============================== ============ =========== ======================================
Part                           Start        End         Threads
============================== ============ =========== ======================================
tile, synthesis to views       19:19        20:08       8 (detailed route 35 minutes)
tile sign-off                  20:08        20:22       the tool's own
top, synthesis to the tree     19:19        20:17       4
top global route               20:17        20:22       12
top detailed route             20:22        20:45       12 (0 violations)
top ECO stage, first           20:45        21:06       12 (0 violations)
top sign-off, first            21:10        21:29       the tool's own; failed as above
top ECO stage, again           21:33        22:01       12 (0 violations)
top final stage and views      22:01        22:05       4
top sign-off, throughput       22:05        22:26       the tool's own
============================== ============ =========== ======================================

A CI run of 1f09a16 (exit 0) ran beside the tile's stages.

The tile's sign-off gave the same verdict and figures as in the first and
second runs, to the last digit: ``SIGNOFF PASS tile: 26 passed``, setup
+4.6 ps at SS, hold +11.5 ps at FF, 21,202 cells. Its SS view reads 10.4 ps
more setup on a falling ``flt_credit`` at a data slew of 40 ps than at 5 ps,
and 6.6 ps less at a clock slew of 40 ps than at 10 ps.

The top, as the flow read it (both corners loaded):

====================================== ================= ================= =================
Figure                                 First run         Second run        Third run
====================================== ================= ================= =================
tile lead at FF after the tree         7.2 ps            7.2 ps            5.3 ps
``clk`` mean after the tree, SS        not recorded      552.5 ps          552.9 ps
tile pins after the tree, SS, FF       not recorded      3.7, 3.1 ps       3.6, 3.1 ps
setup at SS at global route            +0.2 ps           +1.0 ps           +0.1 ps
hold at global route                   -1.1 ps           +6.4 ps           +3.8 ps
overflowing edges                      0                 0                 0
hold pads at global route (rounds)     not recorded      236 (218, 15, 3)  248 (234, 14, 0)
endpoints left under their margin      80                20                23
setup at SS before the ECO stage       -23.7 ps          +10.3 ps          +12.4 ps
hold at FF before the ECO stage        not recorded      -3.8 ps           -6.5 ps
reference register from the nearest    13.0 ps           0.0 ps            0.1 ps
at FF, ECO stage
hold pads after the detailed route     106               155               90 (88, 2)
pads stepped down for setup            none              none              5
setup at SS after the ECO stage        -23.7 ps          +4.4 ps           +9.8 ps
hold at FF after the ECO stage         not recorded      +6.3 ps           +8.0 ps
====================================== ================= ================= =================

The first ECO stage of this run also put in 90 pads, and read -6.0 ps of
setup at SS after its route. The tile lead at FF after the tree fell from
7.2 to 5.3 ps with the pin stage count nearest the wanted lead of 8 ps; the
tile's insertion delay in this run's views is 183.9 ps at SS and 114.8 ps
at FF, and the cause of the 1.9 ps was not looked for.

The top's sign-off in the throughput window::

    SIGNOFF PASS top-throughput: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Figures of the third run's top, from its report, against the second run's
(section 9):

=================================== ================== ==================
Figure                              second run         third run
=================================== ================== ==================
setup at SS                         +4.8 ps            +11.0 ps
setup at TT / FF                    +105.9 / +157.9 ps +109.9 / +160.9 ps
hold at FF                          +6.1 ps            +7.9 ps
hold at SS / TT                     +13.7 / +13.2 ps   +21.4 / +15.5 ps
shift setup at SS                   +449.8 ps          +386.3 ps
clock skew                          81.1 ps            73.3 ps
port registers from the mean        20.6 ps            28.3 ps
clock slew (TT)                     46.0 ps            26.6 ps
``clk`` mean at SS / TT / FF        489.3 / 374.0 /    489.4 / 374.5 /
                                    309.1 ps           310.0 ps
``aclk`` mean at SS / TT / FF       520.2 / 405.9 /    516.9 / 402.3 /
                                    339.7 ps           336.0 ps
placed cells                        26,711             26,692
cell area                           4,883.1 um2        4,886.2 um2
utilization (routed)                75.7%              75.7%
wire                                546.3 mm           546.0 mm (280.6 on M6)
router violations, DRC              0, 0               0, 0
``clock_power_mw``                  4.63               4.62
``power_mw``                        179.80             179.79
IR, worst rail                      1.490%             1.489%
=================================== ================== ==================

The clock arrivals at the tile pins and the tiles' lead over the top's
register mean, from ``make hold-causes`` at SS and at FF on the sign-off
run's database and parasitics (the lead counts the tile's insertion delay
from its view, 183.9 ps at SS and 114.8 ps at FF):

============ ====================== ==================== =================
Corner       ``clk`` at tile pins   spread               tile lead
============ ====================== ==================== =================
SS           298.5 to 303.5 ps      5.0 ps               +2.1 to +7.0 ps
FF           191.9 to 195.6 ps      3.7 ps               -0.4 to +3.3 ps
============ ====================== ==================== =================

The worst port path into a tile keeps +11.0 ps of setup at SS
(``cpl_tag[16]`` into tile 2) and +7.9 ps of hold at FF (``inj_flit[1193]``
into tile 4); three ports into the tiles keep less than 8 ps of hold at FF.

Both transit windows ran whole in the same command::

    SIGNOFF PASS tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-transit: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

In the transit window the tile read 20.10 mW (``clock_power_mw`` 4.06) and
0.454% of drop, and the top 200.18 mW (``clock_power_mw`` 5.10) and
1.541%, against release 1.0's 199.66 mW, 4.78 mW and 1.533%. In the
throughput window the top read 179.79 mW (``clock_power_mw`` 4.62) against
release 1.0's 179.26 and 4.29 mW.

``make check-own`` ran at the end of the same command, and every check
printed PASS::

    RESET XCHECK PASS: no control output unknown from cycle 16 to 64
    SLVT SHARE PASS: 22.29% of 196308 cells, each level under 28%
    LEVEL FIGURES PASS: tile slow / tile fast / top slow / top fast
    SCAN SHIFT PASS: 4 chains, 800 bits compared
    SCAN SHIFT PASS: 36 chains, 7200 bits compared
    IR SUM PASS: every rail within 3.0% at 1.25 times, tile and top summed
    EXPRESS CHECK PASS: 2080 spans on M6 in the band, slew within 320.0 ps
    FLAT TIMING PASS: func at slow
    FLAT TIMING PASS: func at fast
    FLAT TIMING PASS: shift at slow
    FLAT TIMING PASS: shift at fast

The placed top's floorplan check passed all its items (``check_floorplan:
all passed``); its longest scan hop is 176.47 um, with 27 hops over one
tile pitch and none over 1.5 pitches.

Flat timing, both levels' netlists with each tile copy's parasitics, port
paths counted from the mean of the top's own registers (489.4 ps at SS,
310.0 ps at FF for ``clk``):

===== ====== =============== =============== ============= ==============
Mode  Corner Setup, reg-reg  Setup, any path Hold, reg-reg Hold, any path
===== ====== =============== =============== ============= ==============
func  SS     +31.9 ps        +12.4 ps        +24.3 ps      +21.4 ps
func  FF     +293.9 ps       +168.4 ps       +4.8 ps       +4.8 ps
shift SS     +8,991.7 ps     +382.9 ps       +24.3 ps      +21.4 ps
shift FF     +9,424.5 ps     +802.1 ps       +4.8 ps       +4.8 ps
===== ====== =============== =============== ============= ==============

Flat setup from the inputs at SS reads +12.4 ps, and sign-off's worst port
path into a tile +11.0 ps: on the tile's views with tables over slew, flat
timing and sign-off agree within 1.4 ps, where the second run's views at
ideal slews put them 10.8 ps apart. Flat hold from the inputs at FF reads
+8.0 ps, sign-off's +7.9 ps. Flat register-to-register hold at FF, +4.8 ps,
is tile 7's output register ``u_switch/g_output[2].flit[28]`` into the east
end's queue entry ``g_entry[4].data[28]``. ``make hold-causes`` at FF reads
the same path on the tile's view at +19.6 ps, so flat timing reads a tile's
output into a top register 14.8 ps worse than the top's sign-off does. The
view's setup and hold figures carry the tile's derates (specification,
section 9.3), its clock-to-output figures do not; how much of the 14.8 ps
that accounts for was not measured. Both pass; the README lists it as a
weakness.

``signoff run --release`` was run in the clone for each level and window,
each with its own output folder, after ``make -j2 signoff`` had ended (the
tile's two beside the top's transit window and the project's checks, the
top's two one after the other, with nothing beside them). A top
``--release`` run that a script started too early, beside the top's
transit window, was stopped after about five minutes for memory, before it
had judged anything; the later run emptied its folder::

    SIGNOFF PASS tile: 27 passed (throughput window)
    SIGNOFF PASS tile: 27 passed (transit window)
    SIGNOFF PASS top-throughput: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS top-transit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make ir-report`` and ``make handoff`` then ran on the same build
(``BUILD_COMMIT=daaa08b``): ``runs/ir_report.rst`` and
``runs/handoff_manifest.txt`` are this build's. The summed drop at 1.25
times power-virus power is 2.493% on VDD and 2.232% on VSS (estimate),
within the 3%. ``runs/signoff.csv`` is the figures that the run's
``--record`` wrote in the clone.

``make hold-causes`` ran at SS and FF on the top's sign-off database, for
the clock arrivals above. ``make model`` (the ordering protocol models) was
not run. No other command was run on this build.

Against the targets of release 1.1, the third run meets every one but two:

- hold at global route, +3.8 ps against 13 ps (the flow's figure; +6.4 ps
  in the second run, -1.1 ps in the first): the global route's pads need
  41 ps of setup at SS, and the ports into the tiles keep 20 to 60 ps, so
  23 endpoints stayed under their margin for the ECO stage;
- the top's own routed cells, 26,692, under release 1.0's 28,132 but 1.2%
  over the 26,370 that the cause record set (26,004 in the first run, whose
  top failed on the path that the fanout limit of 32 then mended).

Both stay listed after three release runs, with the best figure, and
release 1.1 goes on with what improved.
