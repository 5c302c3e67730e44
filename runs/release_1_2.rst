Release 1.2
===========

Release 1.2 changes the hand-off views of both levels and nothing in the
layouts that a view does not call for. This record gives the runs that
judged the views of release 1.1 and those of this release's scripts on the
release 1.1 build (sections 1 to 3), and the release run on a fresh clone
(section 4). Releases 1.0 (77f73d9) and 1.1 (the commit that
declares it, with the inputs of daaa08b) stay buildable from their commits.

1 The views of release 1.1, judged
----------------------------------

The three new checks were first run on the build of release 1.1 (daaa08b),
with its hand-off views, its routed databases and its sign-off runs.

================== ======================================= =====================================
Check              Result on release 1.1                   Cause
================== ======================================= =====================================
``check-views``    109 of 138 rows out of the bound        see below
``check-lef``      tile 3 misses, top 4, with the rule     every pin of M4, M5 (tile also M6,
                   first written: no pin under OBS         top also M8 and M9) under OBS; the
                                                           rule was changed (section 4), and
                                                           the final check passes
``check-boundary`` 12 of 30 classes out of the bound       every class launched by a tile reads
                                                           15 ps more hold slack at FF on the
                                                           views than flat, and 30 ps at SS
================== ======================================= =====================================

The view check's worst rows per class on release 1.1, view less block:

================================= ============ =========================================
Class                             Worst        Where
================================= ============ =========================================
tile outputs (every class)        +43.4 ps     hold at SS, 320 ps and 46 fF
tile outputs, setup               -28.3 ps     setup at SS, 320 ps and 46 fF
tile inputs                       +12.5 ps     setup at SS at 320 ps, beyond the table
top inputs, links, AXI, reset     +114.3 ps    setup at SS at 320 ps (views at ideal slews)
top outputs                       +51.7 ps     hold at SS
``quadrant_id``                   +563.3 ps    setup at SS
================================= ============ =========================================

2 Causes and fixes
------------------

The views were rewritten by ``flow/common/view_tables.tcl`` and judged
again on the same build, each time with scratch views written by the new
scripts from release 1.1's routed tile and top. The check's bound is 2 ps
of optimism and 10 ps of pessimism (specification, section 9.3).

======================================= ============================== =====================================
Cause found                             Fix                            Rows out, after
======================================= ============================== =====================================
``write_timing_model`` gives            each output gets a second      tile: 8 of 66 (link inputs' setup
clock-to-output from the latest path    arc, from the earliest path,   -14.6 ps, mask chain outputs
only, and the tables stop at 80 and     under complementary ``when``   +14.8 and -15.2 ps at 46 fF, inject
200 ps; hold through a tile output      conditions on the clock pin;   and eject outputs +3.6 and +2.8 ps
reads 15 ps (FF) to 30 ps (SS) early    tables to 320 ps               at 46 fF)
the model leaves out the block's wire   the outputs are timed on the   tile: 8 of 66 (mask chain outputs
from its driver to the pin: 24.6 ps on  block at each load of the      -25.9 ps: the model's pin
``cfg_out_data[47]`` at 1.44 fF         tables                         capacitance, 8.79 fF on that pin,
                                                                       was added to every load)
each output pin's capacitance is the    an output pin's capacitance    tile at SS: 2 of 44 (inject inputs'
block's own net, which the timer adds   is 0; models under on-chip     hold +3.4 ps)
to the tables' load; the models were    variation
written without on-chip variation, so
hold counted from the earliest capture
clock
the checks are the worst over several   setup takes the insertion of   tile: 0 of 66; top: 12 of 72
registers, so the insertion behind a    its register from an ideal-    (top inputs into the tiles, hold
check is only bounded                   clock model, hold the latest   -18.2 ps at SS, -11.3 ps at FF)
                                        insertion
the latest insertion is far beyond the  each input's entry at 10 ps    tile: 0 of 66 (-0.13 to +0.08 ps);
tile pins' for the top's inputs         and 5 ps is the block's own    top: 0 of 72 (-5.80 to +0.18 ps)
                                        derated timing, the rest of
                                        its table moves with it
``quadrant_id`` is bounded without      its setup comes from models    -5.80 ps, the pessimistic end of
clock latency, and the setup arc        with ideal clocks              the top's rows
counted the insertion as a credit
======================================= ============================== =====================================

The last runs were ``make check-views`` with ``VIEW_CHECK_SIGNOFF`` at a
copy of release 1.1's sign-off runs whose Liberty lists name the new tile
views, so that the top's routed database is timed on the same tile views
that its own view was written with. The views were written by the scripts
of commit 82c5116.

The LEFs were written with their obstructions opened around the pins
(each signal pin grown by its layer's pitch, each supply pin's own shape),
and passed the check's first rule on release 1.1's databases. The release
run showed that the detailed router cannot use them (section 4).

3 Flat timing against the tile views
------------------------------------

``check-boundary`` times every class across the tile boundary flat and on
the top's sign-off database with the tile views, and splits each worst flat
path into its parts. On release 1.1, the hold at FF from tile 7's
``g_output[2].flit[28]`` into the east end's queue read +4.78 ps flat and
+19.61 ps on the views. Its parts, view less flat:

=================================== ============
Part                                Difference
=================================== ============
tile clock-to-output, with the      +14.55 ps
wire into the tile's clock pin
trunk buffer before the tile pin    +0.69 ps
top wire to the D pin               -0.37 ps
library hold                        -0.04 ps
CRPR (-20.53 ps on both sides)      0
sum                                 +14.83 ps
=================================== ============

The clock-to-output part is the view's arc from the latest path: 166.66 ps
with the early derate, against 153.66 ps from the tile's clock pin to its
output flat and the 1.55 ps of wire that the view counts into the pin. No
derate part remains: the top's 5% cell derate scales the view's arc as it
scales the tile's cells flat. With the tile views of section 2 (before the
last two fixes, which touch only the checks' tables), the same class reads
+5.87 ps against +4.78 ps flat, and every one of the 30 classes lies within
the bound: the widest are -7.18 ps (setup at SS from the top's registers
into the tiles) and +1.49 ps (hold at SS from a tile into the top's
registers).

4 The release run
-----------------

The run began at 02:18 on 2026-12-23 with ``make -j2 signoff
SIGNOFF_FLAGS=--record`` on a fresh clone of commit 82c5116, with ``build/``
a link to an empty folder and HOME an empty folder.

============================== ============ =========== ======================================
Part                           Start        End         Result
============================== ============ =========== ======================================
tile, synthesis to views       02:18        03:22       views as in section 2
tile sign-off, both windows    03:22        03:44       SIGNOFF PASS (26 passed; 27 in the
                                                        transit window); setup +4.6 ps at SS,
                                                        hold +11.5 ps at FF, as in release 1.1
top, synthesis to the tree     02:18        03:32       floorplan from 03:22, after the tile
top global route               03:32        03:32       stopped: DRT-0073, no access point
                                                        for g_tile[0].u_tile/cfg_in_data[52]
============================== ============ =========== ======================================

The tile's sign-off figures equal release 1.1's, since none of its stages'
inputs changed. The top stopped at its first step that reads the tile's pins for
routing. Pin access alone on the run's 4_cts.odb, with the tile master's
M4 and M5 obstructions rewritten in the session, stopped on the same pin
with the pins opened by one pitch, by two pitches, and by one pitch with M5
opened over the M4 pins as well; with each layer blocked whole, as in
release 1.1, it completed all 3,446 pins. Commit 8f3671c went back to
whole-layer obstructions and changed ``check-lef`` to that rule (every used
layer blocked over the whole die, pins under it allowed, the tile's M6 gaps
inside the band and open), which passes on release 1.1's LEFs. The own
checks that ``make signoff`` ran after the stop failed for want of a routed
top, and the tile's ``--release`` run was stopped.

At 04:00 the same clone was moved to 8f3671c and ``make -j2 signoff
SIGNOFF_FLAGS=--record`` ran again. By the stages' content keys the tile
reran its views and sign-off and the top reran from its floorplan; the
tile's synthesis to final stage and the top's synthesis were kept.

The top's global route on the release 1.2 tile views, against release 1.1's
third release run, by the flow's own figures:

================================== ================== ==================
Figure                             Release 1.2 run    Release 1.1 run 3
================================== ================== ==================
setup before repair                -145.6 ps          -76.4 ps
hold before repair                 -5.2 ps            -6.8 ps
hold pads, by round                57, 4, 1, 1        234, 14, 0
endpoints left under the margin    7                  23
overflowing edges                  0                  0
setup after repair                 +0.4 ps            +0.1 ps
hold after repair                  +8.0 ps            +3.8 ps
================================== ================== ==================

The new tile views thus change what the top's flow repairs: setup before
repair reads 69 ps worse, and the global route puts in 63 hold pads in
place of 248, leaving 7 endpoints under their margin. Hold at global route, +8.0 ps,
is still short of the 13 ps target, and closer than release 1.1's +3.8 ps.

The top's detailed route (04:28 to 04:55) ended with 0 violations. The ECO
stage then put in 41 hold pads over four rounds (release 1.1 run 3: 90), none
stepped down, and routed the 74 nets of the changed cells again. That route
kept 48 violations after its passes, on which the stage routes every signal
net again, as it did in release 1.1 run 3; one pin of an untouched net
(``u_west_end/u_skid/g_entry[5].data[71]``, SE) found no access point on the
way.

At the session's end (05:50) the route of every signal net was in its
second pass. It ran on in the next session from 06:00, when the same clone
moved to commit 2584294 (records only since 8f3671c) and ``make -j2
signoff`` ran again from the ECO stage by content keys; it ended at 07:04
with the same 48 violations as the route of the changed nets, after 20
passes:

=========================================== ======= ==================================
Violations left by the ECO stage's routes   Count   Where
=========================================== ======= ==================================
spacing of a clk or aclk trunk net to a      37      beside the trunk buffers' pins in
VDD or VSS rail on M2                                the south margin, y 1.0 to 3.0 um
spacing or short of a trunk net to a         4       the same rows
balance buffer, or on M1
shorts and end-of-line keep-outs between     7       west end (skid buffer, express
other nets, M3 and M4                                FIFO), AXI4-Lite registers
=========================================== ======= ==================================

The trunk buffers' wires were the same in the route stage's database and
the ECO stage's (read with odb from both): on ``clk_trunk_pin_0_0_net_0``
a pin-access via stands 0.027 um from the VDD rail, where the trunk's
double spacing asks 0.036 um and the kit's rule 0.018 um. The route stage's
detailed route made that via and ended with no violation; read back in the
ECO stage, the router counted it, and no pass moved it. Release 1.1's ECO
stage had moved the same via by one track (147.753 to 147.789 um), which
this layout did not allow. Commit 89eab39 takes the double spacing off the
trunk's nets for the ECO stage only, so that their routed wires stay as
they are and are judged at the kit's spacing, keeps their wires in the
stage's route of every net, and routes again the nets that the router's
report names before it routes every net. The make was stopped at about 07:15,
during the final stage of the 48-violation database, and the clone moved
to 89eab39.

From 07:17 the ECO stage ran again on 89eab39, beside the tile's
``--release`` runs (SIGNOFF PASS in both windows, 27 passed each). Its
route of the changed nets went from 41 violations after the first pass to
7 after the fourth, and kept those 7 to its last pass: the 37 spacing
misses to the rails and the 4 others at the trunk were gone. The 7 were
the same shorts and end-of-line misses as before, at the same places:

================================================ ==============================
Nets                                             Pad of this stage on the first
================================================ ==============================
``u_axi_regs/_0549_`` and the root net of the    ``hold_pad_4``
aclk register tree, a short on M3
``u_west_end/_0079_`` and ``u_west_end/_0075_``  ``hold_pad_19``
(unchanged), two shorts on M4
``net4038`` and a net of the west end's skid     ``hold_pad_20``, ``_37`` and
buffer (unchanged), a short and three            ``_39``
end-of-line misses on M3
================================================ ==============================

The global guides were read for two of the pairs. The skid buffer's padded
net now runs its M3 in the same column of routing cells as the unchanged
net over 1.7 um, where the route stage's guide had kept it one column
over. The west end's pair shared one row of M4 cells over about 8 um in
the route stage's guides as well as in the stage's, so their guides alone
do not explain that pair. The routes of the
same nets on their old guides, by 89eab39's step, began with 20
violations after the first pass, and the make was stopped at 08:15.
Commit 95e9922 takes out the pads on the nets that the violations name
instead, puts their loads back on the pads' input nets and routes those
nets again on new global routes; the endpoints behind those pads keep the
hold that they had before the stage. The clone moved to 95e9922 at 08:16,
and the tile's ``--release`` runs were started again at that commit beside
the make (SIGNOFF PASS in both windows, 27 passed each).

On 95e9922 the route of the changed nets ended with the same 7 violations,
the stage took out the five pads on the three nets (``hold_pad_4``,
``_19``, ``_20``, ``_37``, ``_39``) and routed the six named nets again on
new global routes: the same 7 violations came back at the same places
and stayed to the last pass, with the three nets as they were before the stage. The
pads are thus not what the router cannot fit; why a route of these nets
in this stage differs from the route stage's was not found. The make was
stopped at 09:04, at the start of the route of every net. Commit 0fbfcc9
puts no pad on any load of the three nets, so that their wires stay as the
route stage made them, names the endpoints that this leaves under the
margin, and drops the take-out step. The clone moved to 0fbfcc9 at 09:05,
and the tile's ``--release`` runs started again beside the make.

On 0fbfcc9 the stage put in 36 pads and left four endpoints under the
margin without one. Its route of the changed nets stopped once more on
DRT-1231 at the same SE pin; the route after it began with 8 violations
at a tenth of its first pass, the count at which the stopped route had
ended, and kept 8 to its last pass, now at the east end's skid buffer
(``u_east_end/u_skid/_0132_``), and the route of every net but the
trunk's ended with 8 too (09:59). The same had happened in every run of
this section: the route after the stop began with the stopped route's
count (7 of 7 at 07:17, 8 of 8 here) and never lost it. The violations are
thus taken to be left in the router's session by the stopped route, not
made by the pads, which is read from these counts and not proven. The
sign-off of that build found no short: drc (3 of 3) and lvs (7 of 7)
passed in both windows. Its figures, both windows alike:

================================== ============================================
Figure                              Sign-off of the build of 0fbfcc9
================================== ============================================
setup at SS, func                   -0.8 ps, ``west_in_flit[105]`` into the west
                                    end's skid buffer; 2 of 17,958 endpoints miss
hold at FF, func                    +3.4 ps (+17.6 ps at SS)
clock slew at TT                    64.6 ps at the clock pin of
                                    ``g_tile[0].u_tile_reset/rst_n_out``, over
                                    the 60 ps limit; 1 of 6,712 pins
placed cells                        26,564
ECO stage's own figures after it    setup +2.3 ps at SS, hold +4.4 ps at FF
verdict                             SIGNOFF FAIL, groups slack and clocks, in
                                    the throughput and the transit window
================================== ============================================

Commit 304e511 routed the nets of every cell within 5 um of a changed
cell from the start (11,750 nets), so that the router would have their
pins' access points before it began, and put the pads back on the three
nets. Its ECO stage alone ran from 12:25 on the same build: the router
stopped on DRT-1231 at the same SE pin, now with 2,300 violations left at
the stop, and the stage was stopped at 12:32. The next commit puts the
stage back as 89eab39 had it (the trunk's nets without the double
spacing, 41 pads, the route of every net but the trunk's after a route
that does not end clean), since neither of the later changes removed the
violations.

At 12:46 on the same day the top's sign-off of 0fbfcc9's build was read
again. Of its 61 endpoints under 16 ps of setup at SS, 57 passed through
delay cells: one HB4xp67 of the global route stage on each west link
input bit (189 ps at SS on ``west_in_flit[105]``), two in series on each
east one, and this flow's pads on the ports into the tiles. The same
endpoints kept 42 to 73 ps of hold at FF on the link inputs and 23 to
35 ps on the ports into the tiles, so the cells were stronger than the
hold that they stood for. The other 4 were the express valid into the
east end's FIFO clock gates, behind an INVx2 that drove 35 fF with 157 ps
of slew. The worst path, into the west end's skid buffer, had +26.0 ps in
release 1.1's sign-off with the same HB4xp67; the ports' reference register
stood 20 ps later at SS (509.5 ps against 489.4 ps); how the 26.8 ps
between the two releases split was not measured. Commit 102072e changed the ECO stage
at both causes:

- the route runs in sessions of its own (``flow/top/eco_route.tcl``) from
  the repair's database (``5_4_eco_repair.odb``). A route that the router
  stops on DRT-1231 writes the pin's net to ``5_4_eco_retry.txt`` and ends
  its session; the next session destroys that net's wires before it
  routes, up to six sessions.
- every delay cell whose output keeps under 16 ps of setup at SS steps
  down a grade (HB4xp67, HB3xp67, HB2xp67, HB1xp67, BUFx2) while its own
  hold slack at both corners stays over the ports' margin, and a driver
  with over 100 ps of slew on a path still under 16 ps takes the next
  size, undone if the endpoint's hold falls under the margin or its setup
  gains nothing.

The clone moved to 102072e at 12:52 and ran ``make top-eco``, then ``make
-j2 signoff SIGNOFF_FLAGS=--record`` with the tile's ``--release`` runs
beside it:

================================== ============================================
Step (102072e)                      Result
================================== ============================================
repair, 12:48 to 12:53              41 pads; 7 delay cells stepped down a grade,
                                    9 drivers upsized, 4 upsizes undone; setup
                                    at SS +3.2 ps before the steps, +16.9 ps
                                    after; hold +8.0 ps at FF
route, session 1, 12:53 to 12:59    stopped on DRT-1231 at the same SE pin
                                    (``u_west_end/u_skid/g_entry[5].data[71]``)
                                    with 72 violations at a fifth of its first
                                    pass
route, session 2, 12:59 to 13:22    net ``u_west_end/u_skid/net8408`` routed from
                                    the start: 163, 7, 3 and 0 violations after
                                    its four passes; no DRT-1231
stage's own figures after it        setup +14.3 ps at SS, hold +8.0 ps at FF,
                                    no slew or capacitance violation
tile sign-off and ``--release``     SIGNOFF PASS in both windows (26 and 27
                                    passed; 27 each with ``--release``)
top sign-off, both windows          SIGNOFF FAIL, group clocks only (27
                                    passed): one clock pin at 64.8 ps at TT,
                                    ``g_tile[0].u_tile_reset/rst_n_out``;
                                    setup +13.8 ps at SS, hold +7.1 ps at FF
                                    (``inj_valid[9]`` into tile 4; +7.3 ps on
                                    ``flt_credit[5]`` into tile 5), 26,569
                                    placed cells; drc 3 of 3 and lvs 7 of 7
                                    passed
own checks                          ``check-boundary`` failed on one class
                                    (below); every other check of ``make
                                    check-own`` passed
================================== ============================================

So the route that starts from a clean session ends clean, and the
violations of the earlier runs are taken to have been the stopped route's
leftovers; the one pin's DRT-1231 itself still comes in the first session,
and its cause in the router was not found. The clock pin over the limit
and ``u_west_reset/rst_n_out`` on the same net (58.2 ps at TT) were the
only register clock pins over 32 ps at SS (68.2 and 61.9 ps there), both
behind the route stage's ``clk_leaf_repeater_1``, a BUFx12f, through
14.4 fF of wire from 37 um above them and 31 to 57 um to the side; the slow
edge is the wire's. Commit fb4aa19 makes the ECO stage move each buffer
that drives a register clock pin over 40 ps at SS (tile pins and the
trunk's double-spaced buffers left out) to the middle of its loads' pins,
so that the long wire is on its input, and gives the ports 1 ps more than
their measured hold margin, since sign-off read the ports into tiles 4 and
5 at +7.1 and +7.3 ps where the stage had padded them to 8.4 ps. The
clone moved to fb4aa19 at 15:03. Its repair stopped at the placement
check: the legaliser had left the moved repeater off its sites
(DPL-0006). Commit 1fb145e put it on the nearest row's site grid (clone
moved at 15:28), and the legaliser then left it over a locked BUFx2
(DPL-0005). Commit c2dbb0a places it in the nearest free gap of a row, two
sites clear on each side; the clone moved to it at 15:35, and the repair
placed ``clk_leaf_repeater_1`` at (126.684, 4.050) um, 41 um right of and
32 um below its old place, between its two loads.

``check-boundary`` on 102072e's build read 29 of its 30 classes within the
bound. The one out was hold at SS from the top's registers into the tiles:
+143.40 ps flat and +146.02 ps on the views, from ``u_west_end``'s
``row_out_flit[86]`` into tile 0, 2.62 ps of view over flat against the
bound of 2 ps. The check's parts, view less flat: the top's data path
+2.03 ps, the tile's capture side -1.41 ps, the capture clock +0.82 ps.
The top's data part is one cell: the INVx1 that drives the tile pin takes
18.24 ps flat and 20.28 ps on the view, where the pin's capacitance is the
view's 0.839 fF. The view's input capacitance is the model writer's figure
for the pin's net inside the tile, taken whole at the pin, while flat
timing sees that net as wire resistance and the HB4xp67 beyond it; that
this is what makes the INVx1 slower is read from the two paths and was not
measured. A change to the tile's views reruns the top from its floorplan,
so it is left to the next release, and the class stays a listed miss with
143 ps of hold slack.

5 The release build: c2dbb0a
----------------------------

The clone moved to c2dbb0a at 15:35. By the content keys only the top's
ECO stage and the stages after it ran; the tile's stages, the top's
synthesis to detailed route (built at 8f3671c, section 4) and the tile's
views were kept. Figures are sign-off's unless marked as the flow's.

==================================== =========================================
Step (c2dbb0a)                        Result
==================================== =========================================
ECO repair, 15:35 to 15:36            ``clk_leaf_repeater_1`` moved to
                                      (126.684, 4.050) um; 40 pads (62 endpoints
                                      take HB2xp67, 4 HB1xp67), none left under
                                      the margin; 8 delay cells stepped down a
                                      grade, none undone for hold; 9 drivers
                                      upsized, 4 undone; setup at SS +3.2 ps
                                      before the steps, +16.9 ps after (flow)
ECO route, session 1, to 15:42        stopped on DRT-1231 at the same SE pin
ECO route, session 2, 15:42 to 16:03  0 violations after four passes; one
                                      register clock pin over 40 ps at SS
                                      (``error_chain[148]``, 41.2 ps); setup
                                      +12.9 ps at SS, hold +7.9 ps at FF (flow)
``make -j2 signoff``, from 16:04      tile: SIGNOFF PASS (26 passed; 27 in the
                                      transit window); top: SIGNOFF PASS in the
                                      throughput window (28 passed, 16:50) and
                                      in the transit window (28 passed, 17:14)
tile ``--release``, both windows      SIGNOFF PASS, 27 passed each (16:17,
                                      16:24)
==================================== =========================================

================================== ======================== ====================
Figure, top                         Release 1.2 (c2dbb0a)    Release 1.1 (daaa08b)
================================== ======================== ====================
setup at SS, func                   +12.4 ps                 +11.0 ps
hold at FF, func                    +7.86 ps                 +7.9 ps (7.862)
hold at SS, func                    +22.7 ps                 +21.4 ps
clock slew at TT, worst pin         34.9 ps                  26.6 ps
placed cells                        26,568                   26,692
hold pads after the detailed route  40                       90
clock skew                          102.0 ps                 73.3 ps
``power_mw``, throughput / transit  179.91 / 200.18          179.79 / 200.18
``clock_power_mw``, the same        4.59 / 5.07              4.62 / 5.10
================================== ======================== ====================

The flow's own report of the routed top (``6_route_summary.txt``) reads
setup at SS at -4.0 ps on the ports into the tiles, where sign-off reads
+12.4 ps: the report sources the constraints before it reads the
parasitics, so its ports' reference register is chosen on arrivals
without the wires' parasitics (550.6 ps at SS in 102072e's report, where
sign-off chose one at 497.9 ps). The ECO stage reads the parasitics first,
as sign-off does. The report was not changed.

Hold at FF is 0.04 ps under release 1.1's figure, on the same class of
path, a port into a tile. The ports' hold margin of 9.4 ps in the ECO
stage left them at 7.9 ps or more in its own figures after the route.
The target "no worse than 1.1's +7.9 ps" reads 1.1's figure rounded; 1.1's
recorded figure is 0.007862 ns and this release's 0.007860 ns, so it is
missed by 0.002 ps against the record and counted as missed. The clock
skew grew by 28.7 ps; its cause was not looked for.

The rest of the release procedure ran on the same build at c2dbb0a:

==================================== =========================================
Step                                  Result
==================================== =========================================
``make check-own``, in the make       every check passed but ``check-boundary``:
                                      29 of 30 classes within the bound; hold at
                                      SS from the top's registers into the tiles
                                      +143.16 ps flat, +145.78 ps on the views,
                                      +2.62 ps over flat against the bound of
                                      2 ps, the same path and parts as on
                                      102072e's build (section 4)
top ``--release``, throughput         SIGNOFF PASS, 29 passed (17:26)
top ``--release``, transit            the first run was killed by the kernel
                                      for memory beside four other runs (17:16);
                                      run again from 17:31: SIGNOFF PASS, 29
                                      passed (18:13)
``make ir-report``                    IR SUM PASS: summed 2.493% VDD and 2.292%
                                      VSS at 1.25 times (``runs/ir_report.rst``)
``make handoff``                      view check: 138 of 138 rows within the
                                      bound; LEF check passed at both levels
                                      (tile 1,180 pins, top 4,953); manifest in
                                      ``runs/handoff_manifest.txt``
==================================== =========================================

Release 1.2 is declared on this build with two targets missed: hold at FF
by 0.002 ps against release 1.1's figure, and the one class of
``check-boundary`` above, which stays listed with its parts. A fix of the
latter is in the tile's views and reruns the top from its floorplan.
