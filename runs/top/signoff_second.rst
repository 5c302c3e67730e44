Second whole sign-off of the top, from a clean checkout
=======================================================

``make -j2 signoff`` ran on a clean clone of commit f30229a with an empty
HOME and its own ``build/`` folder. It built the top from an empty folder
through synthesis, floorplan, placement, the trunk and trees, global and
detailed route, the final database and the views, ran the whole sign-off of
both levels, the transit window of each and the project's own checks. The
tile's stages came from the same clone, built from an empty folder at
8e94b0b; no tile input changed between the two commits, so make reran none
of them and ran the tile's sign-off again. Two earlier starts on the same
clone were stopped: one on the older top flow, and one whose ``-j2``
started the top's floorplan beside its synthesis, which f30229a cures.

1 Route
-------

Global route ended with 12 overflowing edges, and repair on the global
routes took setup from -285.7 to -240.3 ps and hold from -50.1 to
-29.8 ps. The detailed router converged in its fifth round::

    [INFO DRT-0199]   Number of violations = 1123.
    [INFO DRT-0199]   Number of violations = 53.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.

2 Verdicts
----------

The tile gives SIGNOFF PASS with the same figures as its rebuild. The top
gives SIGNOFF FAIL::

    SIGNOFF FAIL top (not signed off): 21 passed; failed: routing, ir, drc, lvs; open: slack, clocks, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

Routing, IR, DRC and LVS failed only on their pending rows, under which
nothing failed any more ("nothing fails under the pending row top:routing:
remove the row"); the rows are removed. The configuration's name now
carries the power window (``top-throughput``, ``top-transit``), so that the
transit window's one miss stands in a row of its own.

With those rows gone, the top's configuration was run again on the same
database at 16159c9 with ``--record``, which wrote the top's first row to
``runs/signoff.csv``. Its only failure was the pending row for that record,
which is now removed, so that every item that fails stands in a row::

    SIGNOFF FAIL top-throughput (not signed off): 25 passed; failed: record; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PARTIAL top-transit (not signed off): 1 passed; open: ir

The table compares the two whole runs of the top, at SS for setup and FF
for hold unless noted.

============================  ===================  ================================
Item                          First run (332e41b)  This run (f30229a)
============================  ===================  ================================
setup, func                   -645.5 ps            -330.0 ps (one scan hop), -164.6 ps next
hold, func                    -227.8 ps            -25.6 ps (-34.7 ps at SS)
port registers from the mean  292 ps               42.11 ps (limit 41.65 ps)
clock slew at TT              280 ps               197 ps on 69 pins (limit 60 ps)
router violations             2,940                0
DRC, LVS                      fail                 pass
IR throughput, VDD / VSS      3.26% / 2.80%        1.49% / 1.31% (limit 1.6%)
IR transit, VDD / VSS         4.22% / 4.40%        1.55% / 1.66%
power throughput / transit    181.1 / 199.1 mW     179.6 / 198.6 mW
cells of the top's own        30,770               26,341 placed, 14,981 logic
============================  ===================  ================================

3 Misses
--------

The worst setup path is a scan hop that crosses the row, from a channel
register to the east end's express FIFO, timed at 833 ps in func because
the scan input's setup check stays in place with scan_en at 0. It is the
only miss of its kind; the rest are on the express channel's spans, where
repair on the global routes removed repeaters and left nets of about 300 um
(slew up to 0.893 ns against 0.32 ns), and on the aclk register block's
read data (-19 ps). Hold misses by 26 to 35 ps on ports that feed the tiles
directly, such as ``inj_valid[8]`` into tile 4. One core reset register is
0.46 ps outside the port window, and the error chain's registers, which
stand at the top of the channels, see clock slew up to 197 ps.

The transit window's VSS drop, 1.66%, is worst at a repair buffer of the
express channel in the north margin over tile 7.

4 Own checks
------------

=====================  =======  =================================================
Check                  Verdict  Figure
=====================  =======  =================================================
reset X                pass     no control output unknown from cycle 16 to 64
scan shift             pass     36 chains of the top, 4 of the tile, 7,200 and 800 bits compared
SLVT share             pass     21.34% of 205,133 cells
summed IR at 1.25 x    pass     VDD 2.46%, VSS 2.54% (limit 3%); switch core 0.46%
flat timing            fail     func setup -330.0 ps at SS; hold -40.5 ps at SS, -29.9 ps at FF
levels                 pass     top 75.4% (level figure), clk mean 628.5 ps at SS, 404.0 ps at FF
=====================  =======  =================================================
