First routed tile
=================

1. Run
------

``make tile-route`` took the tile with 16 table entries a source from
synthesis through the tree, global and detailed routing and fill on the
outline of 115.56 by 57.78 um of core, and ``make tile-abstract`` then wrote
the final database, the GDS, the reports of ``flow/tile/report_route.tcl`` and
the views. ``signoff run signoff/tile.toml --out build/signoff-tile`` judged
it in 9 minutes.

Global routing left no overflow, and detailed routing converged in seven
iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              157018         70898           45.15%             0 /  0 /  0
    M6               70051         16593           23.69%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 9506.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1406.   (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.      (iteration 6)

Detailed routing took 47 minutes on 8 threads, the rest of the flow from
synthesis about 13. Most markers of the first iterations were end-of-line
keep-outs on M2 (2,409 of 9,506), which later iterations removed.

2. Express band
---------------

``scripts/check_floorplan.tcl`` now also reads the routed database wire by
wire. No signal or clock wire and no via landing on M6 lies in the band
(18.096 to 41.840 um), and none rises above M6. A copy of the database with
one M6 wire added across the band fails it::

    FAIL   no tile wire on M6 in the express band (1 nets: bad_band_wire)

The settings of ``tests/cases/tile_routing_m7.mk`` still fail it on the top
routing layer. The chain trace now passes through the hold delay cells, which
repair put into every chain, and counts inverters into each chain's parity.

3. Sign-off
-----------

Timing, clocks, DRC, LVS, routing and the function checks passed. These
failed::

    FAIL  structure    fail unread_input: 32 unread inputs not listed under [[allow]]
    FAIL  parasitics   fail SS: 16 of 22437 loaded nets have no or partial parasitics:
                       scan_in[1]_buffered, scan_in[2]_buffered, ...
    ERROR power        the parasitics do not fit the layout (instance scan_in\[1\]_port_buffer:Y not found)
    ERROR ir           (as power)
    FAIL  mutants      all 73.3 % (at least 85), control 55 % (at least 70)
    ERROR record       runs/signoff.csv has no row for tile

The port buffers and nets that the scan script adds took the port's name,
such as ``scan_in[1]_port_buffer``. The SPEF writes it escaped, and the timer
reads it back as a bus bit that does not exist, so the 16 nets at the chain
ends lost their parasitics and the power run stopped. The script now names
them from the port bit without brackets (``scan_in_1_port_buffer``).

The unread inputs are bits 4 to 19 of each inject flit, the source, tag and
destination fields, which the tile writes itself. They are listed under
``[[allow]]`` with that reason. The surviving mutants belong to the bench.

The fill stage also placed decap cells, although ``flow/tile/route.mk`` asks
for plain fillers: the platform appends its decaps for every other threshold
to ``FILL_CELLS``. DRC and the router's check passed with them, but the list
is now set with ``override``.

4. Results
----------

The table gives the routed figures of this run, from the flow's own report
(SPEF read for each corner) and from sign-off.

====================================  ==================  ==================
Figure                                Flow                Sign-off
====================================  ==================  ==================
Setup WNS, SS, func                   +3.0 ps             +3.4 ps
Setup TNS, SS, func                   0                   0
Hold WNS, FF, func                    +4.1 ps             +4.1 ps
Register clock arrival, SS            200 to 251 ps
Register clock arrival, FF            115 to 152 ps
Mean clock arrival, SS / FF           224.0 / 129.7 ps
Clock slew at registers, TT           36.3 ps (limit 60)
Clock tree cells, hold cells          1,162, 3,525
Cells without fill and taps           22,349              4,005 um2
Utilization with taps                 60.4%
SLVT share                            22.1%
Router markers                        0                   0
DRC markers beyond stock rules        0                   0
====================================  ==================  ==================

5. Second run
-------------

The second run rebuilt the tile from placement with the scan script's new
names and the fill list set with ``override``. Placement, the tree and the
routing came out as before (the same 9,506, 1,406, 66 and 0 markers, 47
minutes of detailed routing), with 94,310 plain fillers in place of the
decaps. No SPEF name is lost now, and parasitics, power and IR ran::

    PASS  parasitics   3 of 3 items passed
    PASS  power        3 of 3 items passed
            note: activity is counted from 276.556 to 2443.19 ns of the run's 4135.43
    PASS  ir           2 of 2 items passed
    SIGNOFF FAIL tile (not signed off): 22 passed; failed: bench, coverage, mutants, gatesim

The table compares the two runs at sign-off.

====================================  ==================  ==================
Figure                                First run           Second run
====================================  ==================  ==================
Setup WNS, SS, func                   +3.4 ps             +3.4 ps
Hold WNS, FF, func and shift          +4.1 ps             +4.1 ps
Clock latency (mean, SS)              224 ps              224 ps
Clock skew at registers, SS           50.4 ps             50.4 ps
Port register skew from the mean      26.7 ps             26.7 ps (bar 41.7)
Clock slew at registers, TT           36.3 ps             36.3 ps
Parasitics                            16 nets missing     complete
Power, throughput window, TT          not run             19.96 mW
IR drop, worst rail                   not run             0.42% (2.96 mV)
Router markers, DRC beyond stock      0, 0                0, 0
Utilization with taps                 60.4%               60.4%
====================================  ==================  ==================

The checks that still fail are the bench's. The runs ``+test=ordering`` (a
flow held 32 cycles for a line it does not share) and ``+test=registers`` (a
register read 555555ff where 000000ff was expected) fail on the RTL and on
both netlists, and coverage and mutants cannot run without them. The layout
checks do not depend on them.

6. Not checked
--------------

Only one workload window, the throughput phase, is judged. The transit
window still needs its own power and IR run, as the specification judges
each phase apart. Hold at FF keeps 4.1 ps, less than the 4 to 6 ps by which
flat timing of the top has read blocks worse, because repair stopped short
of its 8 ps margin on a few endpoints (RSZ-0064). The routed utilization of
60.4% is over the 60% that ``scripts/check_floorplan.tcl`` allows, because of
the 3,525 hold cells.
