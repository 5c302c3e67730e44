Express channel routed clean
============================

The first integrated run (record "First integrated run of the closure",
db88b0a) stopped in detailed routing with 81,325 violations after the
router's first pass, on M4 to M6 and their cuts. This record follows the
two causes found, their fixes, and the runs of the top on the tile's
routed views of 873efdd that came after them. Every run went from the
floorplan or placement with ``make top-grt`` and then ``make top-route``
in the main build, with the flow's thread counts (4 for placement and the
tree, 12 for routing).

Runs 2 and 3 were made on working states of the flow that were not
committed on their own; every change that this record names landed
together in 480587e, the flow of run 4, and the ECO stage's write order
in ba2c35a.

1 First cause: every end unit's span dropped in one column
----------------------------------------------------------

The global-route segments of db88b0a (``5_1_grt_segments.txt``, which the
express routes rewrite) were counted by routing cell, 0.57 um square. The
express routes ran each span that starts or ends in an end unit up a via
stack at the unit's edge and along M5 there to its row, so all the spans of
a unit shared one column of cells:

=================================== ============== ==============
Routing cells                       db88b0a        run 2
=================================== ============== ==============
express M5 wires along y            2,082          1,040
their length                        17,223 um      925 um
most in one cell                    77             7
cell with the most                  x = 87.8 um,   x = 1,122 um,
                                    the west end's the east end
                                    edge
most in a channel's cell            17             7
=================================== ============== ==============

A cell holds about 11 M5 tracks. The router counts no overflow for routes
read in from a file, so global route reported none there.

2 First fix: repeaters on their tracks (in 480587e)
---------------------------------------------------

Each of the 260 wires of a half is given one free M6 track of the band,
spread evenly over the 316 free tracks, and all its repeaters stand in the
cell row under that track, in one of five slots across the channel. A
BUFx12f just inside each end unit's edge sends a span out of the unit or
receives it, in the row and slot of the wire's repeater in the next channel.
Every span then runs between two repeater pins in one row and needs no M5
in a channel or end unit. The nets between an end unit's registers and its
edge repeaters are left to repair. Placement gives::

    [INFO FLW-0933] 1560 express repeaters placed
    [INFO FLW-0935] express repeaters added inside the end units' edges: 260 sending, 260 receiving
    [INFO FLW-0934] 2080 express repeaters released, 2080 of their nets kept dont_touch

Run 2 (a working state with the fix of section 2 only) reached global route with all 2,080 spans on M6 in
the band (``make check-express`` passes), and the detailed router's first
pass ended with a quarter of the violations of db88b0a::

    [INFO DRT-0199]   Number of violations = 20927.

The next passes came to 2,662, 2,227, 1,123, 1,106 and 1,102, nearly all on
M6, V6 and M7::

    Viol/Layer          M3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      1      0      1      0    195      0
    Short                0      0      0      1      0    458     26     39
    Metal Spacing        1      3      0      0      0    113      0     36
    eolKeepOut           3      0      0      6      0    111      0     63

The run was stopped after the sixth pass.

3 Second cause: the top's M6 straps out of line with the tiles'
---------------------------------------------------------------

The top's M6 supply straps in the channels and ends stood 1.08 um below the
tiles' own, so in every channel they covered 46 of the 316 tracks that the
tiles leave free in the band (channel 0 of run 2: VSS at y = 28.449 to
28.737 um against the tiles' 29.529 to 29.817 um). About 38 spans a channel
met a strap pair at its repeater and had to leave their track there, beside
the straps' V6 arrays to M7.

4 Second fix: straps in line (in 480587e)
-----------------------------------------

``flow/top/pdn.tcl`` takes the offset of the top's M6 straps from the
tile's lowest VSS strap, so that the straps in the channels and ends
continue the tiles' straps. ``band_tracks`` counts the top's own M6
supply straps as well as the tile's, so that a track given to a wire is
free over the whole row. Channel 0 of run 3's floorplan then has all 316
band tracks free.

Run 3 (a working state with the fixes of sections 2 and 4 and the
global-route changes of section 6) reached global route with no overflowing edge, all
2,080 spans in the band and the worst express slew at 173.1 ps. Its
detailed route came to 15,179, 2,514 and 1,715 violations in its first
three passes, again mostly on M6 (217 shorts, 124 spacing) and V6 (197 cut
spacing), and was stopped.

5 Third cause: spacing to wide metal
------------------------------------

Run 2's router report after five passes (``5_route_drc.rpt-5.rpt``) puts
703 of its 1,102 violations on M6, 221 on V6 and 155 on M7 over the tiles
in the band, between the spans and the tiles' straps or obstructions, for
example::

    violation type: Metal Spacing
        srcs: net:VDD net:u_express_east_middle/express_source8325
        bbox = (103.2850, 30.2010) - (104.9390, 30.2720) on Layer M6

The express tracks were counted free at 0.032 um from a strap's edge, the
kit's minimum spacing. M6's spacing table asks 0.072 um from any shape
wider than 0.033 um, and the straps (0.288 um) and the tiles' obstructions
are all wider, so the track next to every strap and at both edges of the
band could not be used. Counted with 0.088 um from the edge (the spacing
and half a wire), the band has 306 free tracks, against 316 before, still
more than the 260 wires of a half (commit 480587e).

6 Global route repairs
----------------------

Run 2's global route ended with setup at -4.9 ps but hold at -40.9 ps at
FF, on ports fed straight into the east end's skid buffer. Setup repair had
swapped 39 of the 436 hold cells (HB4xp67) for BUFx4 in SLVT, and hold
repair then stopped on the first of 1,075 endpoints for its whole run::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A session of its own on run 2's database repeated it: 1,480 passes with no
buffer inserted. The ECO stage pads those endpoints after the detailed
route instead.

Run 3's first global route left 63 pins over the slew limit after repair,
on the register block's address decode and the east end's scan enable,
where setup repair had taken out buffers of the design repair. The stage
now runs the design repair again after setup repair, with a tenth of the
limit in hand, and then setup repair once more without buffer removal
(in 480587e). That left 5 pins over the limit in a
separate session, and setup at -34.3 ps on the paths from
``quadrant_id`` to the east end, which the design repair's buffers had
lengthened by 22 ps and which the setup repair does not take up:

    [INFO RSZ-0098] No setup violations found

Those paths are held to two ``clk`` periods by a ``set_max_delay``
without a clock, and the resizer's setup repair left them alone in every
round of this run.

7 Run 4: routed clean
---------------------

Run 4 (commit 480587e) went from placement with all three fixes. Its
global route and the detailed route, with the flow's own figures at SS for
setup and FF for hold:

=================================== ============ ============ ============
Figure                              run 2        run 3        run 4
=================================== ============ ============ ============
flow                                working      working      480587e
free band tracks, rows              316, 40      316, 40      306, 38
overflow, first global route        210 on M7    0            75 on M7
setup after repair                  -4.9 ps      -34.3 ps     -15.0 ps
setup TNS after repair              -16.4 ps     -136.7 ps    -33.7 ps
hold after repair                   -40.9 ps     -11.5 ps     -42.1 ps
express spans on M6 in the band     2,080        2,080        2,080
worst express slew                  169.8 ps     173.1 ps     176.6 ps
router, first pass                  20,927       15,179       9,936
router, passes to 0                 stopped at   stopped at   7
                                    1,102 (6)    1,715 (3)
detailed route time, 12 threads     stopped      stopped      56 min
=================================== ============ ============ ============

The overflow of runs 2 and 4 is one to three nets each, which climb M7 over
a tile under a supply strap where the router counts no capacity; the
detailed router took them. Runs 2 and 3 also show the port window and the
clock pin slew in separate sessions of their global routes: 23.52 and 28.24
ps from the mean at SS against 41.65 ps, and 65.1 and 65.8 ps at SS.

Run 4's router passes went 9,936, 1,516, 865, 27, 2, 2 and 0::

    [INFO DRT-0199]   Number of violations = 0.

with 552,624 um of wire, 275,647 um of it on M6, and 310,779 vias. The
f30229a route had 9,913 violations after its first pass and 102 mm of M6.
``runs/top/placed.png`` and ``runs/top/routed.png`` are run 4's placement
and its route before the ECO stage, made by the flow's picture script.

8 After the route
-----------------

The flow's final report on run 4's routed database, before the ECO stage,
gives setup at +2.8 ps at SS and hold at -30.9 ps at SS and -27.9 ps at FF,
with 1,226 hold cells and 25,974 cells without fill and taps. The ECO
stage ran inside ``make -j2 signoff TOP_ROUTE_CORES=10`` of 480587e. It
found the ports' reference register 4.0 ps from the one nearest the FF mean
for ``clk`` and -2.1 ps for ``aclk``, upsized 8 drivers for slew, put in
2,158 hold pads over four rounds (1,004, 894, 243 and 17), and routed every
net again to 0 violations (10,262, 1,489, 781, then 5 and 0). Its own
figures, on its own extraction with both corners loaded:

=========================== ================= =================
Flow figure                 before the stage  after the stage
=========================== ================= =================
setup at SS                 +2.8 ps           +3.8 ps
hold at SS                  -30.9 ps          +16.3 ps
hold at FF                  -27.9 ps          +4.6 ps
pins over the slew limit    103               0
=========================== ================= =================

The stage took about an hour and a half beside the other runs of this
record. ``make -j2 signoff`` then ran the final stage and the top's
sign-off on its database, and a scratch checkout ran sign-off's slack,
electrical and clock groups on a copy of it (``--only
slack,electrical,clocks``):

- slack and electrical pass every item: setup, hold and slew are met at
  every corner in both modes. Each group fails only on its pending row,
  under which nothing fails any more::

      fail pending/*: nothing fails under the pending row top:slack: remove the row

- routing and LVS fail, though the stage's own router ended with no
  violation and the route before the stage passed both::

      fail rules/Min_Area/M2: 20032 in .../signoff/top/routing/violations.txt: _000_ at 214.245 58.635 um, ...
      fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS: on M2 at 1134.294 27.423 um, ...

  The routing report holds 31,228 lines: 27,699 Min_Area and 3,517
  Corner_Spacing on M2 to M6, and 12 end-of-line rules on M4. The whole
  sign-off run of ``make -j2 signoff`` found the same in DRC (18,579 V1
  enclosures by M2, 1,350 corner-to-corner spacings on M2 and M3) and gave
  the cause in a note::

      note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

  The stage extracted its result for its own report and wrote the
  database after that. It now writes the database first (commit ba2c35a),
  which has not been run yet. The ECO stage's first run (f30229a) wrote
  its database in the same order and was judged by sign-off's timing
  group alone.

The same whole run read setup at +7.9 ps and hold at +2.8 ps, and ended::

    SIGNOFF FAIL top-throughput (not signed off): 24 passed; failed: routing, drc, lvs, slack, electrical, record; not applicable: frozen, antenna, rebuilt, faults

where slack and electrical failed only on their pending rows, read before
those rows were taken out. Until the stage runs again, the top stays open
on routing, DRC and LVS in place of slack and electrical.

Sign-off was run on run 4's database without the ECO stage, in a scratch
checkout of 480587e whose final stage read the detailed route directly
(``signoff run signoff/top.toml``, throughput window, 58 minutes beside
the ECO stage's route). Its groups:

- routing, LVS, IR, power, grid, parasitics, gate simulation, bench,
  coverage, mutants, equivalence and crossings pass;
- slack: setup passes at every corner; hold misses at every corner, by at
  most 34.5 ps at SS on 134 endpoints and 32.0 ps at FF on 886, the worst
  ``west_in_flit[90]`` into the west end's skid buffer::

      fail hold/func/FF: -0.031966 ns (at least 0), west_in_flit[90] to u_west_end/u_skid/g_entry[5].data[90]$_DFF_P_/D; 886 of 17942 endpoints miss, by 8.118 ns in all

- electrical: 97 pins over the slew limit at SS, the worst 0.3588 ns
  against 0.32 ns, 69 of them the select inputs of the east end's queue
  and the rest in the west end's queue, none on the express channel::

      fail slew/func/SS: 97 pins over; worst u_east_end/u_queue/_1491_/B2 0.3588 ns (at most 0.32)

- DRC (on 184 of the die's 920 windows, as the sign-off draws them),
  exceptions, the SDC checks, levels and goals pass, and so does every
  clock check: the port window and the clock slew are met, and the run
  asks for the pending row of the clocks to go.
- setup at SS is +7.9 ps in the run's figures, against -330.0 ps recorded
  from f30229a.

The run ended::

    SIGNOFF FAIL top-throughput (not signed off): 26 passed; failed: clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults

where ``clocks`` failed only on the stale pending row, and ``record`` on
figures that moved from those recorded at f30229a (cell area 4,797.9 um2,
setup +7.9 ps and 552.6 mm of wire).

The transit window's power and IR groups were run on the same database
(``-D window=transit --only power,ir``). Its drop is 1.530% (10.71 mV)
at worst against 1.6%, at 199.0 mW, against 1.66% on VSS at f30229a, and
the run asks for the window's pending row to go::

    fail pending/drop/VSS: nothing fails under the pending row top-transit:ir:drop/VSS: remove the row

The throughput window's drop is 1.478% (10.35 mV) at 178.6 mW.

The project's flat timing check (``make check-flat``) was run on this
sign-off run's netlist and parasitics with the tile of 873efdd, and passes
in both modes at both corners; register to register it reads:

===== ====== =============== ============= ===============
Mode  Corner Setup, reg-reg  Hold, reg-reg Hold, any path
===== ====== =============== ============= ===============
func  SS     +16.8 ps        +28.7 ps      -20.6 ps
func  FF     +277.8 ps       +1.9 ps       -28.6 ps
shift SS     +9,215.6 ps     +28.7 ps      -8.3 ps
shift FF     +9,463.5 ps     +7.5 ps       -20.2 ps
===== ====== =============== ============= ===============

The paths from ports are sign-off's hold misses above. The check has not
been run on the ECO stage's database.

The hold misses are the ECO stage's to pad. The slews are high-fanout
select nets: the ECO stage's upsizing changed 8 drivers in four rounds
and cannot split a net, and the global route's second design repair, with 10% of the limit
in hand, read them inside the limit on estimated wires.



9 The stage's write order, run
------------------------------

The release run (``runs/release_1_0.rst``, commit 77f73d9) built the top
again from an empty folder with the stage writing its database before the
extraction (ba2c35a). Placement, trees, global route and detailed route
repeat run 4 pass for pass, and the stage put in the same 8 upsized drivers
and 2,158 hold pads, with its own figures as in section 8 (setup +3.8 ps,
hold +4.6 ps at FF, no pin over the slew limit). On its database
sign-off's routing, DRC and LVS groups pass, with setup at +7.9 ps and hold
at +2.8 ps, and the top gives SIGNOFF PASS in both power windows.
