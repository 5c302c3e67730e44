Release 1.0
===========

Release 1.0 is the design of commit 77f73d9. This record gives the run that
built and judged it, its verdicts, the project's own checks, the figures,
the time each part took, and what failed or was not run.

1 The run
---------

``make -j2 signoff SIGNOFF_FLAGS=--record`` ran in the project's checkout at
commit 4d4dbc9, with ``build/`` a link to an empty folder, HOME an empty
folder, and ``signoff/pending`` emptied in the working tree. Commit 77f73d9
then committed that empty list, the figures that the run recorded in
``runs/signoff.csv``, and a change to ``flow/tile.mk`` and the ``Makefile``
that no stage or sign-off run reads as an input (section 5).
``scripts/run_commit.tcl`` holds every input that the four sign-off runs and
the tile's stages recorded against 77f73d9::

    RUN COMMIT PASS: 47 inputs equal those of 77f73d9 (77f73d9182e5)

It printed that line in ``make ir-report`` and ``make handoff``, both run
with ``BUILD_COMMIT=77f73d9`` on this build.

The run was not made on a fresh clone of 77f73d9: it was the checkout in
which the commits were made, and the synthesis stages of both levels came
from an earlier start of the same command on commit 14efbad (same inputs by
their content keys) that was stopped in its first minute to add the record
flag and the tile's views as a prerequisite of the top's floorplan
(4d4dbc9). Every later stage ran from an empty folder.

The run took 232 minutes on the machine's 15 cores and exited 0:

============================== ============ =========== ======================================
Part                           Start        End         Threads
============================== ============ =========== ======================================
tile, floorplan to GDS, views  13:17        14:31       8 (detailed route 52 minutes)
tile sign-off                  14:31        14:41       the tool's own
top, floorplan to placement    14:32        14:40       4
top clock trunk and trees      14:40        14:45       4
top global route               14:45        14:53       12
top detailed route             14:53        15:29       12 (7 passes to 0 violations)
top ECO stage                  15:29        16:08       12 (7 passes to 0 violations)
top final stage and views      16:08        16:14       4
top sign-off                   16:14        16:40       the tool's own (1,523 s)
transit windows, both levels   16:40        16:50       the tool's own
own checks                     16:50        17:09       2
============================== ============ =========== ======================================

Times are the machine's clock on 2026-12-21, read from the stages' log
files. A CI run (``.ci/run`` on a clean clone of 4d4dbc9 with an empty
HOME, at low priority beside the tile's route) passed in 10.6 minutes.

2 Verdicts
----------

The whole runs of ``make -j2 signoff``::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS top-throughput: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable because the run wrote its figures. At
77f73d9 the transit windows in ``make signoff`` ran the power and IR groups
alone (whole runs since 3e4e6fb), and ended partial::

    SIGNOFF PARTIAL tile (not signed off): 2 passed; ...
    SIGNOFF PARTIAL top-transit (not signed off): 2 passed; ...

``signoff run --release`` was then run for each level and window on the
same build, each with its own ``--out`` under ``build/signoff-release``::

    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS top-throughput: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF FAIL top-transit (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The first tile line is the throughput window, the second the transit
window (the tile's configuration has one name for both). In those three
runs ``record`` passes: each run's figures lie within 2% of
``runs/signoff.csv``. The top's transit window failed on ``record`` alone::

    fail listed: 23 figures are not in runs/signoff.csv (--record writes them): bench_cycles, ...

since ``make signoff`` had run only the power and IR groups in that window
and recorded its power alone. Every other group of that run passed. A whole
run of the window with ``--record`` (``--out
build/signoff/top-transit-full``) then wrote its figures, and
``signoff run --release`` ran on the window again::

    SIGNOFF PASS top-transit: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS top-transit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

3 The project's own checks
--------------------------

``make check-own`` ran at the end of the same command::

    RESET XCHECK PASS: no control output unknown from cycle 16 to 64
    SCAN SHIFT PASS: 4 chains, 800 bits compared
    SCAN SHIFT PASS: 36 chains, 7200 bits compared
    SLVT SHARE PASS: 22.23% of 195780 cells, each level under 28%
    IR SUM PASS: every rail within 3.0% at 1.25 times, tile and top summed
    FLAT TIMING PASS: func at fast
    FLAT TIMING PASS: func at slow
    FLAT TIMING PASS: shift at fast
    FLAT TIMING PASS: shift at slow
    LEVEL FIGURES PASS: tile slow / tile fast / top slow / top fast
    EXPRESS CHECK PASS: 2080 spans on M6 in the band, slew within 320.0 ps

Flat timing, both levels' netlists with each tile copy's parasitics:

===== ====== =============== =============== ============= ==============
Mode  Corner Setup, reg-reg  Setup, any path Hold, reg-reg Hold, any path
===== ====== =============== =============== ============= ==============
func  SS     +21.7 ps        -50.4 ps        +29.1 ps      +23.1 ps
func  FF     +283.1 ps       +143.9 ps       +3.7 ps       +3.7 ps
shift SS     +9,215.6 ps     +420.5 ps       +31.3 ps      +31.3 ps
shift FF     +9,474.4 ps     +822.1 ps       +4.6 ps       +4.6 ps
===== ====== =============== =============== ============= ==============

The check judges register-to-register paths. Paths from and to ports are
printed only, since their budgets count from the mean clock arrival of
every register of the flat netlist, the tiles' included, where the top's
sign-off counts from its own registers; the -50.4 ps at SS is such a port
path, and sign-off's own timing of the same ports passes.

4 Figures
---------

From the reports of the runs of section 2. Setup is read at SS and hold at
FF, in the functional mode.

=================================== ================== ==================
Figure                              tile               top
=================================== ================== ==================
setup at SS                         +0.5 ps            +7.9 ps
setup at TT / FF                    +72.9 / +106.0 ps  +117.5 / +164.2 ps
hold at FF                          +10.6 ps           +2.8 ps
hold at SS / TT                     +33.7 / +21.5 ps   +14.2 / +7.1 ps
shift setup at SS                   +4,519.2 ps        +420.2 ps
clock skew                          47.4 ps            52.0 ps
port registers from the mean        25.1 ps            21.0 ps
clock slew (TT)                     32.9 ps            47.8 ps
placed cells                        20,956             28,132 of its own
cell area                           3,863.9 um2        4,955.4 um2
utilization (routed)                58.2%              75.8%
wire                                156.6 mm           554.1 mm (275.7 on M6)
router violations, DRC              0, 0               0, 0
power, throughput window            19.94 mW           179.26 mW
power, transit window               19.97 mW           199.66 mW
IR, worst rail, throughput          0.413% (VDD)       1.481% (VDD)
IR, worst rail, transit             0.413% (VDD)       1.533% (VDD)
=================================== ================== ==================

The summed drop at 1.25 times is 2.432% on VDD and 2.149% on VSS against
3% (``runs/ir_report.rst``). The tile's figures equal those of its rebuild
at 873efdd (``runs/tile/scan_leaves.rst``), and the top's global and
detailed route repeat run 4 of ``runs/top/closure_second.rst`` pass for
pass (setup -15.0 ps and hold -42.1 ps at global route; 9,936 to 0
violations in seven passes). The ECO stage put in the same 2,158 hold pads
and 8 upsized drivers as in run 4 and routed again to 0 violations in seven
passes (10,262, 1,489, 781, 30, 8, 5, 0) at 12 threads, where run 4's stage
at 10 threads took five.

5 What failed or was not run
----------------------------

- The tile's transit run in ``make signoff`` records under the tile's own
  name, so with ``--record`` it wrote the transit window's power
  (19.9703 mW) over the tile's row in ``runs/signoff.csv``. The row holds
  the throughput run's 19.9383 mW again, and since 77f73d9 ``tile.mk``
  passes no ``SIGNOFF_FLAGS`` to that run.
- The transit windows are judged whole only by the ``--release`` runs; in
  ``make signoff`` they run power and IR alone. The first ``--release`` run
  of the top's transit window failed on ``record``, because no whole run
  of that window had been recorded (section 2). After the release,
  ``make signoff`` runs both transit windows whole.
- ``make model`` (the ordering protocol models, which need rumur) is not
  part of ``make signoff`` and was not run for this release.
- Flat timing reads port paths at -50.4 ps of setup at SS, printed and not
  judged (section 3).
- Sign-off's LVS traces the GDS's metal and vias to the cells' pins, as its
  note says, since the kit has no LVS deck; no device was extracted.
