First whole sign-off of the top
===============================

``signoff run signoff/top.toml`` ran in full on the top of ``first_route``
(flow of 332e41b, RTL of d652255, bench of 23cb7ab) with the tile's whole
run of the same day beside it. It took 40 minutes, most of it in drc, and
ended::

    SIGNOFF FAIL top (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement,
      macros, grid, antenna, power, corners, parasitics, sdc, constrained, exceptions, levels; open: structure

Every check in the failed list passed its own items and failed only because
its pending row, written before the top had a database, had nothing left
under it. Those rows are removed. The checks that measured a miss are these.

================  ==================================================================
Check             Result
================  ==================================================================
structure         ``s_axi_awprot``, ``s_axi_arprot`` unread and bit 0 of
                  ``s_axi_bresp`` and ``s_axi_rresp`` constant, as the interface
                  specification states; now listed under ``[[allow]]``
routing           2,940 router violations, nearly all in the west end
drc               M4 and M5 spacing and bend rules in the west end
lvs               92 shorts at the router's unfinished spots
ir                VDD 3.26%, VSS 2.80% against 1.6%
slack             setup -645.5 ps at SS, hold -227.8 ps at FF
clocks            port registers up to 292 ps from the mean (limit 41.65 ps),
                  clock slew up to 280 ps at TT (limit 60 ps)
electrical        3,098 pins over the slew limit at SS, worst 1.212 ns
record            no row for the top in ``runs/signoff.csv``
================  ==================================================================

The passes that matter for the next pass: the netlist is equivalent to the
RTL, the bench passes on the final netlist (gatesim), the scan and reset
crossings pass, the grid and the tiles' placement pass, parasitics cover
every net, and ``levels`` joins the tile's own PASS. The goals pass: 4 flits
a cycle per tile, a 2-cycle hop and 4-cycle injection.

Figures of the run::

    setup_slack_ns    -0.645455
    hold_slack_ns     -0.227808
    power_mw          181.109     (each tile 19.96 mW of its own run)
    ir_drop_pct       3.2604
    clock_skew_ns     0.557213
    clock_latency_ns  0.788522
    router_violations 2940
    wire_length_um    660199

The worst setup path runs from ``west_in_flit[76]`` into the west link end's
skid buffer over a net with 1.2 ns of slew, which the router detoured around
the overflow and no repair buffered. The worst hold paths start at
``rst_n`` and end at the first core reset register in the middle channel,
whose clock arrives 292 ps after the mean that the port delays count from.
The drop peaks at the middle of the end tiles, halfway between the two bump
rows, where the current of each tile enters its M6 pins from the M7 straps.
Its map and the current of each segment are in the run's ``ir`` folder.

Not judged in this run: the transit power window (run after it with
``-D window=transit``), and flat timing of the two levels, which the
project's own check gives.

Transit window and the project's checks
---------------------------------------

The transit window ran after it with
``signoff run signoff/top.toml -D window=transit --only power,ir``. With the
express channel full, the top draws 199.1 mW against 181.1 mW in the
throughput window, and the drop peaks at the express middle stage in the
channel between tiles 3 and 4::

    fail drop/VDD: 4.2193 % (at most 1.6), 29.5 mV at u_express_east_middle/_221_ (567.918, 30.51)
    fail drop/VSS: 4.4006 % (at most 1.6), 30.8 mV at u_express_east_middle/_215_ (567.81, 30.78)

The project's own checks then ran on both levels' final databases and the
two sign-off runs.

==========================================  ==================================================
Check                                       Result
==========================================  ==================================================
``check-scan-tile``, ``check-scan-top``     PASS: 36 chains of the top, 7,200 bits compared
``check-reset-x``                           PASS: no control output unknown from cycle 16 on
``check-slvt``                              PASS: 20.81% of 209,562 cells
``check-levels``                            figures of both levels at SS and FF (below)
``check-ir``                                FAIL: VDD 5.80%, VSS 5.96% at 1.25 times
                                            against 3%; switch core 0.46%
``check-flat``                              FAIL in every mode and corner (below)
==========================================  ==================================================

The top's level figures at SS (``build/checks/levels/top_slow.txt``)::

    FIGURE utilization_pct 78.4
    FIGURE insertion_mean_ps_clk 845.0
    FIGURE skew_ps_clk 590.6
    FIGURE insertion_mean_ps_aclk 831.1
    FIGURE skew_ps_aclk 16.9

Flat timing, register to register, with the tile's netlist and SPEF once
for each of the eight copies (``scripts/flat_timing.tcl``)::

    func   slow     setup register to register   -364.6 ps, any path   -619.6 ps
    func   slow     hold  register to register    -73.7 ps, any path   -197.7 ps
    func   fast     setup register to register   -107.9 ps, any path   -402.3 ps
    func   fast     hold  register to register   -131.1 ps, any path   -274.2 ps
    shift  slow     hold  register to register    -20.7 ps, any path   -193.2 ps
    shift  fast     hold  register to register    -94.0 ps, any path   -267.8 ps

The worst flat hold in shift runs from the load engine (``clk``) to the
register block (``aclk``), whose balance was set at SS only. The flat script's
first run failed on its own mistake, a SPEF named by corner instead of by
the run's file names, and stopped with ``cannot read
build/signoff/tile/parasitics/slow.spef``, as a check that can't run must;
its second run read slack in the wrong unit and was corrected to ps.
