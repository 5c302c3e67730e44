Layout of the reset mend
========================

This layout carries the load engine's mend for the overlap of the two resets, the locked
testbench whose workload alternates its data, and the shift mode's port bound of 375 ps. Both
levels were built from an empty build folder and judged by sign-off in both power windows on the
new workload. The top first failed ``ir`` alone, with each bump fed at one point a strap, and
passed in both windows once the feed points covered each bump's pad (section 6).

1 Changes
---------

The load engine refreshed its copy of the masks on ``!reset_n && !axi_reset_n``. ``reset_n``
is ``rst_n`` after three ``clk`` registers and ``axi_reset_n`` is ``aresetn`` after one ``aclk``
register, so the two internal resets overlapped for a cycle when an AXI reset began as a core
reset ended, although the ports never did. The copy then took a written, unloaded mask set and
the resend after the core reset carried it into every tile. Two ``clk`` registers
(``u_load_engine/u_axi_reset_pipe``) now delay ``axi_reset_n`` before it meets ``reset_n``, so
both resets reach the engine three ``clk`` cycles after their ports.

The locked testbench's ``core_reset`` run makes that case with the AXI reset first sampled at
edge 0 and at edge 1 of ``rst_n``. Every top bench run passes on the mended RTL
(``make bench``, Verilator):

================ =========== =======
Run              Result      Cycles
================ =========== =======
workload         BENCH PASS  4964
core_reset       BENCH PASS  3376
axi_reset        BENCH PASS  2044
mask_load        BENCH PASS  2090
other eight runs BENCH PASS
================ =========== =======

The run on the RTL before the mend was not repeated here. The sign-off's function groups (lock,
design, bench, coverage and mutants) passed on the mended RTL at the top.

The workload of the locked testbench sends each flit's number and its complement on alternate
flits, and the two counts in the address and link fields as pair numbers inverted in the odd
flit. The windows are unchanged (throughput 276.556 to 2443.189 ns, transit to 4110.022 ns).

2 The run
---------

The run began at 00:53 on 2026-12-24 with ``make tile-abstract`` in an empty build folder, on
the inputs of commit 8739700 (the tile's inputs equal release 1.2's). The stages ran as below,
four threads a flow session and twelve for the top's routes.

================================ ===== ===== ============================================
Part                             Start End   Result
================================ ===== ===== ============================================
tile, synthesis to views         00:53 02:32 setup +4.9 ps at SS, hold +11.6 ps at FF
                                             (flow's figures)
top synthesis                    01:18 01:19 on the mended RTL
tile sign-off, throughput        02:36 02:51 failed only ``record``: power 24.335 mW
                                             against the recorded 20.066 mW
tile sign-off, both windows      02:52 03:29 SIGNOFF PASS (27 passed with ``--record``,
                                             28 in the transit window)
top floorplan to global route    02:38 03:13 0 overflowing edges; setup +0.5 ps, hold
                                             +2.5 ps
top detailed route               03:13 04:14 0 violations
top ECO stage                    04:14 04:50 244 hold pads; its route ended with 0
                                             violations in the first session
top final and GDS                04:50 04:56 setup +11.1 ps at SS, hold +7.9 ps at FF
                                             (flow's figures)
================================ ===== ===== ============================================

The first tile sign-off was started beside the top's ``make top-grt``. Both makes rewrote the
tile's stage checksums through one temporary file, so the top's make failed at once and the
tile's synthesis checksum got a new date with the same content, which started the tile's stages
again from synthesis. That make was stopped in placement, the stamps were set back in stage
order by hand, since no input had changed, and the top's make was started again. The tile's
synthesized netlist and floorplan of this build are therefore those of the second synthesis, and
its ``3_place.odb`` is missing; the views, the routed database and the sign-off come from the
first pass. Commit ffc59db gives each make a temporary file of its own. The sign-off's
equivalence check passed between the second synthesis netlist and the routed tile.

The top's global route put in hold pads in four rounds (116, 28, 4 and 0 cells) and left 17
endpoints under their margin. Release 1.2's global route put in 63 and left 7. After the detailed
route the extracted top read setup +1.6 ps at SS and hold -1.4 ps at FF in the ECO stage, which
then padded 245 endpoints under the ports' margin (release 1.2: 41 pads), stepped 14 delay cells
down on paths under 16 ps of setup and upsized 4 drivers. The first route session found every
pin; release 1.2's runs stopped there on DRT-1231.

3 Results
---------

The sign-off runs of the top began at 05:20 (throughput) and 05:21 (transit), with ``--record``,
beside the top's view sessions and the own checks. The table compares them with release 1.2's
release run.

===================================== ================= ========================================
Figure                                Release 1.2       This layout
===================================== ================= ========================================
tile, sign-off                        PASS              PASS in both windows
tile setup at SS / hold at FF         +4.6 / +11.5 ps   +4.6 / +11.5 ps
tile placed cells                     21,202            21,202
top global route, setup / hold        +0.4 / +8.0 ps    +0.5 / +2.5 ps (flow)
top hold pads, global route / ECO     63 / 40           148 / 244
top setup at SS / hold at FF          +12.4 / +7.86 ps  +12.889 / +7.943 ps in both windows
top own cells, routed (flow)          26,568            26,782
top clock skew                        102.0 ps          64.4 ps
top power, throughput / transit       179.91 /          218.85 / 248.30 mW
                                      200.18 mW
SLVT share, both levels               22.30%            22.28% of 196,398 cells
===================================== ================= ========================================

Both top runs ended at 06:39 with SIGNOFF FAIL on ``ir`` alone, 28 groups passed each, with the
bumps fed at one point a strap (section 6 gives the runs on the pad's feed points)::

    SIGNOFF FAIL top-throughput (not signed off): 28 passed; failed: ir
    SIGNOFF FAIL top-transit (not signed off): 28 passed; failed: ir

The ``core_reset`` runs of the bench and of the netlist simulation passed, so the locked pending rows
for them are not needed.

4 Power and IR drop on the alternating workload
-----------------------------------------------

The tile's power in its own sign-off run rose from 20.066 to 24.335 mW in the throughput window
and to 24.364 mW in the transit window (clock 4.05 mW). Its drop fell slightly, to 0.445% on both
rails, with its worst points at the inject clock buffers. The top counts each tile with the
24.36 mW of the tile's run at one load node at the tile's centre.

==== ========== ================== ============================== =========
Rail Window     Top drop at 1 x    Worst place                    Limit
==== ========== ================== ============================== =========
VDD  throughput 1.810% (12.7 mV)   ``g_tile[5].u_tile``           1.6%
VSS  throughput 1.594% (11.2 mV)   ``g_tile[7].u_tile``           1.6%
VDD  transit    1.886% (13.2 mV)   ``g_tile[5].u_tile``           1.6%
VSS  transit    1.799% (12.6 mV)   ``u_express_east_middle``      1.6%
==== ========== ================== ============================== =========

The table gives the top's figures with one feed point a strap under each bump. Tile and top
added, worse window of each, and scaled by 1.25 gave 2.908% on VDD and 2.805% on VSS against the
requirement's 3% (``make check-ir``: IR SUM PASS). ``runs/ir_report.rst`` gives
the activity of the new workload: the tile's flit data registers toggle 0.308 times a cycle in the
throughput window (release 1.2: 0.228) and its hash inputs 0.895 (0.670).
The top's figures rest on the sign-off's single load node a tile, which reads higher than the
tile's spread load would.

5 Misses and what was not run
-----------------------------

- Hold pads after the detailed route, 244, miss release 1.2's target of at most 100, and hold at
  global route, +2.5 ps, misses 13 ps. Section 7 gives the cause.
- ``make check-boundary`` fails on one class of 30. Hold at SS from the top's registers into the
  tiles reads 7.04 ps more slack on the tile's views than flat, against a bound of 2 ps, with
  124.9 ps of slack flat (release 1.2: 2.62 ps on the same class). On the worst path,
  ``u_load_engine/cfg_hold`` into tile 0's ``cfg_in_hold``, the top's data path reads 99.7 ps flat
  and 108.6 ps on the view. The row stands in ``signoff/pending``. That the view's pin load is the
  cause is read from the path, not measured.
- ``check-scan-top`` failed twice at its bound of 30 minutes with the machine loaded, and passed
  on the third run (36 chains, 7,200 bits compared) beside the flat timing check and two sign-off
  runs.
- ``check-flat`` (both modes, both corners), ``check-levels``, ``check-ir``, ``check-reset-x``,
  ``check-scan-tile``, ``check-slvt``, ``check-floorplan-top``, ``check-express`` and ``make bench``
  passed on this build. ``check-flat`` and ``check-boundary`` read the first top runs' export,
  which the later runs write again from the same database.
- ``make handoff BUILD_COMMIT=d3efcfb`` passed on this build: ``check-views`` held all 138 rows
  within the bound, ``check-lef`` passed at both levels, and the manifest lists 18 views. The
  manifest stays in the build folder, and ``runs/handoff_manifest.txt`` remains release 1.2's.
  The ``--release`` runs were not run on this layout.
- The run on the RTL before the mend, which the locked bench fails, was not repeated.

6 Feed points of the bumps
--------------------------

Sign-off feeds the top's nets at the points of ``signoff/top_bumps.toml``, each as a 2 um square.
The first runs had one point a strap at each bump's centre row, so a bump's current entered each of
its two or three M9 straps through one 2 um square. The bump is 16 um across and touches every
strap under it along the whole pad, so that square was a constriction that the bump does not
have. ``scripts/bump_feeds.py`` now writes one point every 2 um along each strap under a pad, eight
a strap, from the floorplan's bump list (commit 47e066c). The grid, the layout and the powers are
unchanged.

Before the change, OpenROAD's drop analysis was run on sign-off's export of the routed top in the
transit window, with sign-off's instance powers, its layer resistances and 24.36 mW a tile, once
with each set of points. With the centre points it gave sign-off's figures again.

==== ================================== ==============
Rail Centre points (sign-off's figure)  Pad's points
==== ================================== ==============
VDD  1.89% (1.886%)                     1.38%
VSS  1.80% (1.799%)                     1.49%
==== ================================== ==============

Sign-off was then run on the pad's points at 47e066c in both windows. It read the drop within the
share and failed only because the two pending rows no longer had anything under them. With the
rows removed (d3efcfb), both windows ended at 09:06 with SIGNOFF PASS::

    SIGNOFF PASS top-throughput: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top-transit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The table compares the top's drop at 1 x on the two sets of points.

==== ========== ================= ==============================================
Rail Window     One point a strap Pad's points (worst place)
==== ========== ================= ==============================================
VDD  throughput 1.810%            1.357% (``g_tile[5].u_tile``)
VSS  throughput 1.594%            1.302% (``g_tile[0].u_tile``)
VDD  transit    1.886%            1.400% (``u_express_east_middle``)
VSS  transit    1.799%            1.495% (``u_express_east_middle``)
==== ========== ================= ==============================================

Every other figure of the top equals that of the first runs (setup +12.889 ps at SS, hold
+7.943 ps at FF, clock skew 64.4 ps, 218.85 and 248.30 mW). Tile and top added and scaled by 1.25
give 2.300% on VDD and 2.425% on VSS (``make ir-report`` at d3efcfb, IR SUM PASS). The transit
window's VSS keeps 0.105% of margin to the share. The top's figures still rest on one load node a
tile, and the feed takes each bump to touch the straps over its whole pad, as the floorplan
draws it.

7 Cause of the hold pads
------------------------

The ECO stage put 244 delay cells in front of 249 endpoints, and 203 of them are ports into the
tiles: ``inj_flit`` (160), ``cpl_tag`` (21), ``inj_valid`` (11), ``cpl_valid`` (7) and
``scan_in`` (4), most on tiles 1 to 3. The other 46 are scan hops in the end units, the west link
end's skid buffer and output registers, and error registers into ``aclk``. The global route's 148
pads went in front of 436 endpoints, 394 of them data registers of the two link ends' skid
buffers. No pad lies on the load engine's new reset registers.

``make hold-causes`` was run at FF on the global route's database and on the routed database with
the flow's extraction before the ECO stage (``5_4_eco_before.spef``), and at SS on the latter. The
worst port path into a tile splits as below (ps).

=========================== ========================= ========================
Part                        Global route (estimate)   Routed, before the ECO
=========================== ========================= ========================
Path                        ``inj_valid[1]``, tile 0  ``inj_valid[5]``, tile 2
Launch clock (top mean)     373.3                     310.3
Capture clock (tile pin)    -248.8                    -198.0
Derate less CRPR            -42.6                     -35.4
Library hold (tile view)    -83.8                     -84.1
Uncertainty                 -8.0                      -8.0
Data path                   16.7                      14.6
Slack                       +6.8                      -0.6
=========================== ========================= ========================

The port budgets count from the mean clock arrival of the top's own registers. From the global
route to the routed database that mean came 63.0 ps earlier at FF and the tile clock pins only 49
to 53 ps earlier, so the tiles' lead over the mean fell from +9.8 to +15.7 ps to -2.4 to +3.5 ps.
The global route allows 5 ps for that drift, so these ports were left unpadded there and ended
just under the ECO stage's port margin of 9.2 ps (139 of them at FF in the one-corner session).
Against release 1.2 the tile pins stand where they stood (earliest insertion 187.4 ps at FF, 185.8
in release 1.2), while the top's mean at SS is 489.3 ps against 497.9 to 509.5 ps. That release
1.2's mean stood later is read from its record, since its database no longer exists. The tile's
views are not the cause: their checksums equal those of release 1.2's manifest.

A next layout can set the tiles' lead for the routed top at 7 to 10 ps at FF, which setup at SS
allows (30 to 37 ps of room on these ports), or let the global route allow about 12 ps of drift on
the port paths. Neither was tried. The session with both corners loaded, as the ECO stage times,
was not run, and the global route was not timed at SS.
