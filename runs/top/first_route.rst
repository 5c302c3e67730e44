First route of the top
======================

The top was built from its netlist on the routed tile's views: floorplan,
placement with the scan chains of section 12 of the specification, the
stock clock trees with the balance of ``flow/top/balance_clocks.tcl``, and
repair at SS and FF. The table gives the flow's own figures at each stage,
at SS for setup and FF for hold, with the functional constraints and
``scan_en`` left free.

==========================  ============  ============  ============
Stage                       Setup WNS     Hold WNS      Setup TNS
==========================  ============  ============  ============
placement, ideal clocks     -267.1 ps     -1.1 ps       -345.6 ps
trees balanced, no repair   -377.8 ps     -412.5 ps     -12,855 ps
after repair                -219.5 ps     -215.8 ps     -14,740 ps
==========================  ============  ============  ============

At placement only two scan hops missed, where a chain crosses a tile
unbuffered (-267 ps); the worst functional path had +11 ps. The misses
after the trees are the clock structure's, as recorded for the clock trees.
Repair added 6,351 hold buffers.

1 Global route
--------------

The global router did not clear its overflow. Over 20 rounds of rip-up the
congested cells went from 2,317 to 1,806, and the router then took the
double spacing off a clock net and began 30 more rounds::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_west_end\/u_skid\/g_entry\[4\].entry_clk
    [INFO GRT-0102] Start extra iteration 1/30

Nearly all congested cells lie between x = 0 and 100 um, in the west end and
at the west edge of tile 0, above y = 50 um and below y = 20 um. The nets
named most often in the report are these.

=========================  ===========
Nets                       Mentions
=========================  ===========
``u_west_end/*``           14,233
``eastbound_flit*``        2,865
``west_in_flit*``          1,435
``u_axi_regs/*``           559
clock nets                 about 700
=========================  ===========

The west end holds the register block, the load engine and the west link
end in 48 um of width, and every one of its wide buses (the link in and
out, the eastbound and westbound flits of tile 0, the express channel and
the mask chain) leaves it past tile 0's west edge, through the 2 um halo
and the 6.5 um margins above and below the tile. The end is too narrow for
its wires. The cure is a wider west end in the floorplan, which moves every
tile and the bumps, so it was left for the next floorplan. This run was
stopped, and the router was let through with its overflow after 10 rounds
(``-allow_congestion`` in ``flow/top/pre_global_route.tcl``), so that the
top gets a first whole sign-off run.

The second global route, with 10 rounds, met the same overflow, and the
router again took the double spacing off one west-end clock net after
another, starting its rounds afresh each time::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_west_end\/u_skid\/g_entry\[2\].entry_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_west_end\/u_skid\/g_entry\[4\].entry_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_west_end\/u_skid\/g_entry\[5\].entry_clk

It was stopped after 25 minutes. The third run took every non-default
rule off before global routing, so the clock nets are routed at plain width
and spacing, and left out the repair on the global routes, which cannot
recover the clock structure's 200 ps. Its first route was let through, but
the stock stage routes again incrementally after each repair step, and that
route stopped on the same overflow::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

A fourth run, with the flag added to those routes as well, stopped on
missing routes after the incremental one::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The top's global route is now a script of its own
(``flow/top/global_route.tcl``): the hook's capacities and rules, pin
access, one route with its overflow allowed, and the guides and database
for the detailed router.

That route ended with 2,572 overflowing edges, most on M2 to M4, and the
global routes' parasitics put the worst setup at -871.1 ps (TNS
-131,432.9 ps) and the worst hold at -268.3 ps::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              673382        315499           46.85%             4 /  1 / 729
    M3              827041        275356           33.29%             1 /  5 / 544
    M4              657795        319805           48.62%             4 /  1 / 616
    M5              614685        112055           18.23%             0 /  4 / 226
    M6              562178        116536           20.73%             3 /  1 / 125
    M7              693408          9801            1.41%             0 /  2 / 332
    Total          4028489       1149052           28.52%            12 / 14 / 2572

2 Detailed route
----------------

The detailed router's first round met the overflow: at half way it held
6,154 violations and had taken 20 minutes on 12 threads, with other runs
beside it. It was stopped and started again with three rounds at most
(``DETAILED_ROUTE_END_ITERATION = 3``), so that the top gets a database, a
GDS and a whole sign-off run in this pass. The violations that remain are
the routing check's to count.

The three rounds took 75 minutes and left 2,909 violations::

    Completing 100% with 5691 violations.       (round 1)
    [INFO DRT-0199]   Number of violations = 2909.
    Total wire length = 661087 um.
    Total number of vias = 362254.

3 Routed top
------------

The final database was extracted and timed by ``flow/top/report_route.tcl``
with the functional constraints and the SPEF at each corner
(``6_route_summary.txt``)::

    worst setup slack (slow)                 -594.6 ps
    total negative setup (slow)           -139137.9 ps
    worst hold slack (fast)                  -271.2 ps
    total negative hold (fast)            -114913.8 ps
    mean clk arrival (slow)                   788.5 ps
    mean aclk arrival (slow)                  775.8 ps
    tile clock pin arrival (slow)             530.5 to 647.7 ps
    clock tree cells                           1670
    hold cells                                 6351
    utilization outside the tiles              31.6 %
    cells, no fill or taps                    30770

The top's own cells, 30,770, are over the specification's bound of 30,000,
which counts twice the planned 15,000; the 6,351 hold buffers that repair
put on the unbalanced trees make the difference. The first attempt at the
final stage stopped in the flow's own drop analysis of VSS, which meets the
M8 and M9 straps without resistance::

    [ERROR PSM-0021] Resistance map constains invalid values.

That analysis is now left out for VSS as for VDD, since sign-off judges both
rails from the bump feed points. ``runs/top/routed.png`` is the routed top:
the express channel's M6 wires cross every tile inside its band, and the
ends and channels are dense with clock wiring.
