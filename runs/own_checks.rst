=================================
Project checks beside sign-off
=================================

1 Checks
========

``signoff`` judges each level on its own. Short scripts of the project cover what it does not:
the reset state of the outputs in four-state simulation, a shift through every scan chain, the
SLVT share over the whole block, the clock figures of each level, the IR drop of the two levels
summed, the layers of the express spans at global route and the timing of the top and its tiles
as one netlist. Each runs from ``scripts/checks.mk``, and each fails when it cannot run
(a missing tool, file or report section, an unreadable line, a crash or a time-out).

The targets are listed in the table below. Outputs go to ``CHECK_OUT`` (``build/checks``).

===================== ================================= ====================================================
Target                Script                            Holds
===================== ================================= ====================================================
``check-reset-x``     ``scripts/reset_xcheck.sv``       no control output of ``xbar_top`` is X or Z from
                                                        the last reset cycle to 48 cycles after release
``check-scan-tile``   ``scripts/scan_shift.tcl``,       a pattern through each chain of the tile, delayed
                      ``scripts/scan_shift.sv``         by its length and inverted by its parity
``check-scan-top``    the same                          the same for the 36 chains of the top
``check-slvt``        ``scripts/slvt_share.tcl``        at most 28% SLVT cells in the tile, in the top's
                                                        own cells and over 8 tiles and the top
``check-levels``      ``scripts/level_figures.tcl``     utilization, insertion delay and skew of each
                                                        level at SS and FF, from its clock tree on
``check-ir``          ``scripts/ir_sum.tcl``            tile plus top drop per rail, times 1.25, at most
                                                        3%, and the tile's drop in the switch core
``check-express``     ``scripts/check_express.py``      every express span that crosses a tile runs there
                                                        on M6 inside the band, with its slew within 320 ps,
                                                        from the table that the top's global route writes
``check-flat``        ``scripts/flat_timing.tcl``,      no negative slack on any path of the flat top with
                      ``scripts/flat_load.tcl``         8 tiles, in both modes at SS and FF, the port
                                                        budgets counted from the top's own registers
``check-boundary``    ``scripts/boundary_timing.tcl``,  every path class across the tile boundary, timed
                      ``scripts/boundary_table.tcl``    flat and on the top's sign-off database with the
                                                        tile views, within 2 ps more and 10 ps less slack
                                                        on the views, each worst path split into its parts
``bench``             ``verif/xbar_strap_check.sv``     every bench run passes with the checker of the
                                                        ``quadrant_id`` strap rule bound in
``age-bench``         ``verif/xbar_age_tb.sv``          at the age limit of 15 the grants of every
                                                        tile's slice and filter ports alternate between
                                                        its two core ports; run by ``make bench``, and
                                                        ``check-age-bench-case`` must see it stop on
                                                        ``tests/cases/arbiter_old_after_grant.patch``
``check-own``         all of the above
``check-views``       ``scripts/view_check.tcl``,       each port class of each level timed through its SS
                      ``scripts/view_check.py``         and FF view and on the routed level, at 5 and
                                                        320 ps and 1 and 46 fF, within the same bound; run
                                                        by ``make handoff``
``check-lef``         ``scripts/check_lef.tcl``         each level's LEF against its routed database: pins,
                                                        edges, size, supplies and obstructions; run by
                                                        ``make handoff``
===================== ================================= ====================================================

The variables that point a target at other inputs are these. Each database variable defaults to
the level's newest stage database.

=============================== ==================================================================
Variable                        Use
=============================== ==================================================================
``CHECK_RTL_ROOT``              folder holding a patched copy of ``rtl/`` for ``check-reset-x``
``CHECK_SCAN_TILE_ODB``         tile database whose netlist is shifted
``CHECK_SCAN_TILE_CHAINS``      chain table of the tile (``scan_chains.txt`` of its placement)
``CHECK_SCAN_TOP_ODB``,         the same for the top, whose tile chains are taken from the
``CHECK_SCAN_TOP_CHAINS``       tile's table
``CHECK_SCAN_EDIT``             script sourced on the database before the netlist is written
``CHECK_TILE_ODB``,             databases counted by ``check-slvt``
``CHECK_TOP_ODB``
``CHECK_LEVEL_TILE_ODB``,       databases measured by ``check-levels``
``CHECK_LEVEL_TOP_ODB``
``CHECK_IR_TILE_REPORTS``,      sign-off reports, one for each power window (default
``CHECK_IR_TOP_REPORTS``        ``build/signoff/NAME/report.json``)
``CHECK_IR_TILE_ODB``           tile database that gives the switch core's area
``CHECK_EXPRESS_TABLE``         express table of a global route (default the top's
                                ``5_1_express.txt``)
``CHECK_FLAT_TILE``,            sign-off runs whose netlists, parasitics and Liberty copies
``CHECK_FLAT_TOP``              ``check-flat`` reads (default ``build/signoff/tile`` and ``top``)
``CHECK_FLAT_EDIT``             script sourced by ``check-flat`` after the constraints
=============================== ==================================================================

2 Reset simulation
==================

The bench instantiates ``xbar_top`` from the file list of ``designs/top.json`` with every input
at 0, ``clk`` at 10 ns and ``aclk`` at half its rate, rising with it. Every register starts at
X. Both resets are held low for 16 ``clk`` cycles, the power-up minimum of the interface
specification, and released together at a rising edge of ``aclk``. The outputs are sampled 1 ns
before each rising edge of ``clk``, from the 16th reset cycle to 48 cycles after release. The
window covers the initial credits, which start 16 cycles after the core domain leaves reset.

Every one-bit and control output must be 0 or 1: ``inj_credit``, ``slc_valid``, ``flt_valid``,
the link valids and credits, the AXI ready, valid and response outputs, and ``scan_out``. A flit
output and ``s_axi_rdata`` may be X only while their valid is low.

The RTL compiles in Icarus Verilog 13 (``-g2012``) as written for ``read_slang``, with two
warnings and no change. The clock gate is the kit's ``ICGx1_ASAP7_75t_R`` from
``asap7sc7p5t_SEQ_RVT_TT_220101.v``, whose delayed timing-check nets Icarus connects to the
inputs. The warnings are these::

    rtl/xbar_axi_regs.sv:212: sorry: constant selects in always_* processes are not fully
    supported (the process will be sensitive to all bits in 'read_mask[41:0]').
    rtl/xbar_axi_regs.sv:215: sorry: (the same)

They make the process wake on every bit of ``read_mask`` and do not change its result.

The results are these.

================================================ =================================================
Input                                            Result
================================================ =================================================
RTL as committed                                 ``RESET XCHECK PASS: no control output unknown
                                                 from cycle 16 to 64``
``tests/cases/own_reset_lost_head_valid.patch``  ``RESET XCHECK FAIL: 398 unknown output bits``,
                                                 ``inj_credit`` X from cycle 32 on
================================================ =================================================

The patch removes the reset of ``head_valid`` in ``xbar_input_buffer``. The unknown head reaches
the buffer's pop and its credit count, so ``inj_credit`` of every core port is X from cycle 32
on. The eject valids stay known, because no slice or filter credit arrives in the run and the
arbiters grant nothing. The patch is applied to a copy of the RTL::

    cp -r rtl build/checks/rtl-copy/ && patch -d build/checks/rtl-copy -p1 \
      < tests/cases/own_reset_lost_head_valid.patch
    make check-reset-x CHECK_RTL_ROOT=build/checks/rtl-copy

Note that a register whose next value depends only on reset registers cannot be caught by this
check. Removing the reset of the switch's output ``valid`` register (``valid <= active``)
still passes, because ``active`` is 0 once the credit counters are cleared a few cycles into
the reset, so the register is 0 well before the 16th cycle.

3 Scan shift
============

The netlist is written from the level's database by ``write_verilog``, without taps, fill and
decap. Every threshold-voltage flavour is renamed to the kit's RVT model, which has the same
function. The combinational cells are the kit's models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``. ``SDFHx1`` and ``ICGx1`` come from
``scripts/scan_shift_flop.v`` and ``scripts/scan_shift_gate.v``, because the kit's flop model
changes QN in the same time step as the clock edge. A flop that is a few buffers deeper in the
tree would then take its neighbour's new value. The local model changes QN 20 ps after the edge.

The bench holds ``scan_en`` at 1 and ``rst_n`` at 1, and runs ``clk`` at 10 ns. Each chain gets
its own pseudo-random sequence, and for 200 cycles after its length the bench compares
``scan_out`` with the bit shifted in ``length`` cycles earlier, inverted if the chain has an odd
number of flops (``SDFHx1`` has only QN). The expected length and parity are the table at the
head of ``scan_chains.txt``. A chain that is missing, listed twice or with a parity that does
not match its length fails.

At the top, the chains through the tiles take their lengths from the tile's table, and the
tiles are simulated from the netlist that ``check-scan-tile`` wrote.

The results are these. All runs used the tile's database after global routing
(``5_1_grt.odb``) and the chain table of the same placement, except the first, which used the
previous run's tree with its own table. A run took about 30 s.

========================================================== ================================================
Input                                                      Result
========================================================== ================================================
tile ``4_cts.odb`` of the previous tree run                ``SCAN SHIFT PASS: 4 chains, 800 bits compared``
tile ``5_1_grt.odb``                                       ``SCAN SHIFT PASS: 4 chains, 800 bits compared``
``CHECK_SCAN_EDIT=tests/cases/own_scan_cut_link.tcl``      ``SCAN SHIFT FAIL: 200 of 800 bits wrong``,
                                                           chain 2 reads X
``CHECK_SCAN_TILE_CHAINS=``                                ``SCAN SHIFT FAIL: 97 of 800 bits wrong``,
``tests/cases/own_scan_chains_wrong_length.txt``           chain 1
top ``3_place.odb``                                        ``SCAN SHIFT FAIL: cannot read
                                                           build/top/reports/asap7/top/base/scan_chains.txt``
========================================================== ================================================

The chain lengths of the tile were these.

===== ======= ======== =========
Chain Clock   Length   Inversion
===== ======= ======== =========
0     ``clk`` 1,454    even
1     ``clk`` 1,455    odd
2     ``clk`` 1,455    odd
3     ``clk`` 1,455    odd
===== ======= ======== =========

The cut link opens the scan input of the 700th flop of chain 2. The wrong table gives chain 1
as 1,453 flops.

The top's ``3_place.odb`` still holds 6,712 plain ``DFFHQNx1`` and ``DFFHQNx3`` flops, which
have no model in the run, so ``check-scan-top`` would stop in ``iverilog`` even with a chain
table. To try the top's path ahead of its chains, its netlist was simulated once by hand with a
scratch model of those flops and a table that gave chains 32 to 35 one flop each. Chains 0 to
31, through the eight tile netlists, each passed with 0 of 200 bits wrong, and chains 32 to 35,
which the top still ties low, failed (``SCAN SHIFT FAIL: 401 of 7200 bits wrong``). That run
took 8.3 minutes.

4 SLVT share
============

The script counts the instances whose master ends in ``_ASAP7_75t_SL`` among all standard cells,
without taps, fill and decap, in the tile's and the top's databases. The top's tile instances
are counted as eight times the tile's cells. A missing database, or a top that does not hold 8
tiles, fails.

The results are these.

================================================= ========= ========= ========= ==============
Input                                             Tile      Top, own  Whole     Result
================================================= ========= ========= ========= ==============
tile ``5_1_grt.odb``, top ``3_place.odb``         22.07%    16.30%    21.43%    pass
tile ``1_synth.odb``, top ``3_place.odb``         31.61%    16.30%    29.46%    fail
top ``6_final.odb``, which does not exist yet     \-        \-        \-        fail
================================================= ========= ========= ========= ==============

The passing run counted 22,349 tile cells (4,933 SLVT) and 22,274 of the top's own (3,630 SLVT),
201,066 cells in all. The synthesized tile is the bad input::

    SLVT SHARE FAIL: over the limit of 28%: tile 31.61%, the whole block 29.46%

5 Utilization, insertion delay and skew
=======================================

Each level is measured in one session for each corner, with that corner's LVT, RVT and SLVT
Liberty files (and the tile's timing view at the top), the stage's own SDC with propagated
clocks, and parasitics from the stage's SPEF or, before routing, estimated at placement with the
clock wires on M5 as in the flow. The insertion delay is the late clock arrival at each
register's clock pin, and the skew is the spread of those arrivals. At the top each tile's clock
pin counts as one sink, at its arrival plus the tile's mean insertion delay at the same corner.
OpenSTA's launch-to-capture skew, which includes the clock gates, is printed as well. The
figures are written as ``FIGURE`` lines to ``CHECK_OUT/levels/LEVEL_CORNER.txt``.

The tile's figures from ``5_1_grt.odb`` are these.

=========================== ========= =========
Figure                      SS        FF
=========================== ========= =========
utilization, taps included  60.4%     60.4%
registers                   5,819     5,819
insertion delay, min        232.3 ps  129.0 ps
insertion delay, max        279.7 ps  166.3 ps
insertion delay, mean       254.0 ps  143.9 ps
skew at registers           47.5 ps   37.3 ps
launch-to-capture skew      183.7 ps  122.0 ps
=========================== ========= =========

The launch-to-capture figure is set by the clock gate inside the inject pipeline
(``g_inject[1].u_inject/u_i2_clock_gate``), whose clock pin is about 160 ps earlier than the
latest register at SS. The utilization has grown from 51.8% at placement to 60.4% with the tree
and the hold buffers.

The top has no database after clock tree synthesis yet, so ``check-levels-top`` fails::

    LEVEL FIGURES FAIL: top has no database after clock tree synthesis (4_cts.odb or later in
    build/top/results/asap7/top/base)

6 Summed IR drop
================

The script takes the ``drop/NET`` items of the ``ir`` check from each level's sign-off report,
the worst power window of each rail, adds the tile's and the top's shares, and multiplies by
1.25, since the drop is linear in the current. The sum must not exceed 3%. It also reports the
tile's worst VDD drop inside the switch core, from ``ir/VDD.voltage.csv`` beside the tile's
report. The switch core is the middle third of the core's width, where ``flow/tile/pdn.tcl``
adds M5 straps at half pitch, and the height of the express band stored in the tile's database.
The supply voltage is taken from the report's own drop in mV and percent.

No sign-off report with an IR figure exists yet, so the check fails now::

    IR SUM FAIL: cannot read build/signoff/tile/report.json

It was run on hand-made reports in ``tests/cases/own_ir_pass`` and ``tests/cases/own_ir_fail``,
with the tile's database for the switch core (x 39.60 to 78.12 um, y 18.10 to 41.84 um).

====================== ========== ========= ============== ==================================
Case                   Tile VDD   Top VDD   VDD at 1.25x   Result
====================== ========== ========= ============== ==================================
``own_ir_pass``        0.72%      1.40%     2.650%         pass, switch core 0.720% (5.04 mV)
``own_ir_fail``        0.72%      1.75%     3.087%         ``IR SUM FAIL: over 3.0% at 1.25
                                                           times: VDD 3.087%``
====================== ========== ========= ============== ==================================

Note that the locked limits (0.8% and 1.6% at the workload's power) are exactly the shares, so
the sum can only fail when a level also fails its own limit.

7 Power-virus IR report
=======================

``make ir-report`` writes ``runs/ir_report.rst`` and one drop map a level beside it, by
``scripts/ir_report.tcl``, from the four sign-off runs under ``build/signoff`` (both levels,
both power windows), the routed databases and the log of ``check-ir``, which it runs first on
both windows. ``scripts/run_commit.tcl`` first holds the inputs that the sign-off runs and the
tile's stages recorded against ``BUILD_COMMIT``. The report fails on any report, item, note,
log line, voltage column, activity or register group that it cannot find, and never writes a
zero in place of a missing figure.

The bad input is ``tests/cases/ir_report_no_vss``, the tile's transit report without its
``drop/VSS`` item. With the other runs linked beside it in a scratch folder, the report fails::

    make ir-report BUILD_COMMIT=f30229a IR_REPORT_RUNS=build/checks/ir_case \
      IR_REPORT_OUT=build/checks/ir_case/ir_report.rst
    IR REPORT FAIL: build/checks/ir_case/tile-transit/report.json: the ir check has no item drop/VSS

``check-ir`` passes on the same input, because it takes the worse window of each rail and the
tile's throughput report still holds ``drop/VSS``.
=======
8 Express spans
===============

The top's global route writes ``5_1_express.txt``: for each net of an express repeater, its pins,
its length, its guide length over the tiles on M6 in the band and elsewhere, its worst slew and its
layers. ``scripts/check_express.py`` fails on an unreadable table, on a table where no span crosses
a tile, and on any net with guide length off the band over a tile or a slew over 320 ps. On six
lines of the f30229a table (``tests/cases/express_spans_off_band.txt``) it fails as it should::

    EXPRESS CHECK FAIL: 4 faults in 6 nets

It also fails on both global routes recorded in "Express repeaters on the M6 band" (runs A and B),
for the nets and slews listed there.

9 Flat timing
=============

``check-flat`` times the top and its eight tiles as one netlist in OpenSTA, in both modes at SS
and FF. It reads the final netlists of both levels and the parasitics that their sign-off runs
extracted, the tile's SPEF once for each instance, and the top's constraints of the mode. The
sequential libraries are the copies that the top's sign-off run wrote, in which one CLK to GCLK
arc of each clock gate has no ``when`` condition. With the kit's own files OpenSTA drops the
gates' rising edge while ``scan_en`` is 1, and in shift mode only 3,039 of the 53,264 registers
then see a clock edge. Earlier runs of the check left the paths of the others untimed in shift
mode.

Every port budget counts from the register that ``at_mean_arrival`` chooses, the one nearest the
mean clock arrival. The top's sign-off sees the tiles as macros, so its mean covers the top's
own registers only. In the flat netlist the same procedure would also count the 46,552 registers
of the tiles, which moves the mean of ``clk`` from 535.6 ps to 568.4 ps at SS. The check
therefore reads a copy of the constraints, written beside its report, in which every
``at_mean_arrival`` call is replaced by ``own_mean_arrival``. That procedure runs
``at_mean_arrival`` with the registers inside the ``xbar_tile`` instances taken out of its
latency table, so that the register is chosen as in sign-off.

The check prints the mean and the reference register of each clock and the worst setup and hold
slack of four classes of path: register to register, input to register, register to output,
and input to output. The worst path of each class follows in ``flat_MODE_CORNER.txt``. The
check fails on negative slack in any class, on a class other than input to output that has no
path, on a register that sees no active clock edge, and on constraints that call
``at_mean_arrival`` nowhere. ``CHECK_FLAT_EDIT`` names a script that is sourced after the
constraints.

9.1 Results
-----------

The check ran on the release 1.0 build, commit 77f73d9, with ``make check-flat
CHECK_THREADS=4``, and took about 3.5 minutes a run. Both modes chose the reference registers
below, which are the registers and means of the top's own sign-off.

======== ====== ============= ======== ================================================== ===========
Clock    Corner Own registers Mean     Reference register                                 Mean of all
======== ====== ============= ======== ================================================== ===========
``clk``  SS     6,179         535.6 ps ``u_west_end/u_express_fifo/g_entry[1].data[10]``  568.4 ps
``clk``  FF     6,179         341.5 ps ``u_west_end/u_express_fifo/g_entry[4].data[115]`` 353.8 ps
``aclk`` SS     533           573.4 ps ``u_axi_regs/g_mask[2].value[30]``                 573.4 ps
``aclk`` FF     533           370.6 ps ``u_axi_regs/g_mask[8].value[21]``                 370.6 ps
======== ====== ============= ======== ================================================== ===========

The worst slack of each class is given below. No path runs from an input to an output.

===== ====== =========== ========= =========== ========== ========= ========== ======
Mode  Corner Setup,      Setup,    Setup,      Hold,      Hold,     Hold,      Result
             reg to reg  in to reg reg to out  reg to reg in to reg reg to out
===== ====== =========== ========= =========== ========== ========= ========== ======
func  SS     +21.7 ps    -14.0 ps  +67.8 ps    +29.1 ps   -6.2 ps   +103.0 ps  fail
func  FF     +283.1 ps   +167.4 ps +213.1 ps   +3.7 ps    -6.5 ps   +48.3 ps   fail
shift SS     +9,171.8 ps +420.5 ps +4,711.1 ps +29.1 ps   -6.2 ps   +103.0 ps  fail
shift FF     +9,450.1 ps +822.1 ps +4,835.8 ps +3.7 ps    -6.5 ps   +48.3 ps   fail
===== ====== =========== ========= =========== ========== ========= ========== ======

The shift figures differ from those in the record "Release 1.0" (section 3), which came from the
registers outside the clock gates alone. Every miss is a path from an input port to a
register inside a tile: 21 setup and 23 hold endpoints in the functional mode at SS, and 631
hold endpoints behind 236 ports at FF.

9.2 Port paths into the tiles
-----------------------------

The top's sign-off passes every one of these paths. The three worst were timed again in a
session set up as the top's sign-off, with the tile's timing model, the sign-off run's libraries,
parasitics and constraints, and it gave the sign-off run's own slack.

============================================================= ========= ======== ========
Path                                                          Check     Sign-off Flat
============================================================= ========= ======== ========
``cpl_tag[0]`` to ``g_tile[0]``, ``u_table/entry_valid[7]``   setup, SS +19.9 ps -14.0 ps
``inj_valid[4]`` to ``g_tile[2]``, ``u_buffer/write_slot[2]`` hold, SS  +17.7 ps -6.2 ps
``inj_flit[377]`` to ``g_tile[1]``, ``u_buffer`` entry 1      hold, FF  +4.9 ps  -6.5 ps
============================================================= ========= ======== ========

Both count from the same reference register with the same arrival (576.9 ps, late, for the setup
path at SS), neither gives the reference path a reconvergence credit, and both derate the top's
cells and nets by 5%. The top's part of each path differs by less than 4 ps, from the loads of
the tile pins. The difference lies inside the tile. The tile's timing model, written by
``write_timing_model`` in ``flow/tile/abstract.tcl``, holds one setup and one hold margin for
each input pin. OpenSTA sets the derating factors aside while it measures them, and the view
constraints leave out ``set_driving_cell``, so each margin holds the tile's data path and clock
insertion at nominal delay with ideal transitions at the tile's pins. The tile timed alone from
the same netlist and parasitics gives the model's margins, and the margins below with the 5%
derates and the transitions that the flat top delivers (82.7 ps, 15.9 ps and 7.8 ps at the data
pins, and 62.0 ps and 31.6 ps at the clock pin at SS and FF).

======================================== ============== ================ =================
Margin at the tile pin                   ``cpl_tag[0]`` ``inj_valid[0]`` ``inj_flit[121]``
                                         setup, SS      hold, SS         hold, FF
======================================== ============== ================ =================
timing model                             80.4 ps        103.3 ps         68.2 ps
tile alone, 5% derates                   102.4 ps       117.9 ps         77.8 ps
tile alone, 5% derates, flat transitions 110.7 ps       127.8 ps         80.3 ps
======================================== ============== ================ =================

The derates and the transitions account for the differences between sign-off and flat slack
(33.9 ps, 23.9 ps and 11.4 ps) to within 4 ps. The top's sign-off therefore passes port paths
into the tiles with up to 34 ps more slack at SS than the flat netlist has. Since this finding
``flow/tile/abstract.tcl`` adds the 5% derates of the tile's own paths to every input's setup
and hold figure in the views (setup ``1.05 v + 0.1 C``, hold ``0.95 v + 0.1 C``, with ``C`` the
latest clock insertion). On the routed tile of release 1.0 that raises the hold figure of
``inj_flit[121]`` at FF from 67.2 ps to 77.4 ps, against 77.8 ps timed alone with the derates.
The transitions at the pins are not in the views. No top has been built and timed on the new
views yet.

9.3 Bad input
-------------

``tests/cases/flat_loaded_output.tcl`` puts 200 fF on ``slc_flit[0]``. ``make check-flat-case``
runs the functional mode at SS with it and passes only when the check fails on the setup of a
register-to-output path, which passes without the script::

    func   slow   setup register to output      -245.3 ps
    FLAT TIMING FAIL: func at slow: setup input to register -14.0 ps, setup register to output
    -245.3 ps, setup every path -245.3 ps, hold input to register -6.2 ps, hold every path -6.2 ps

With the kit's sequential libraries in place of the sign-off run's copies (``CHECK_FLAT_TOP``
pointed at a folder that holds only the top's netlist and parasitics), the shift mode at SS fails
on its clocks::

    FLAT TIMING FAIL: 50225 of 53264 registers see no active clock edge

10 Not run
==========

The top's scan shift, its clock figures and the summed IR drop have not run on real inputs, and
each fails now for want of its input: the top's own chains, its clock tree and the sign-off IR
reports. The top's clock figures were run once on ``3_place.odb`` to try the script's path (8
tile clock pins found), with no tree and so no meaningful figures. The tile's figures and its
scan shift come from a database before detailed routing, with placement parasitics.

Flat timing has not run at TT. The sessions of section 9.2 that repeat the top's sign-off and
time the tile alone were run by hand and are not part of the check.
