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
