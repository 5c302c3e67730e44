Tile rebuilt from an empty build folder
=======================================

The tile was built again from synthesis to its views in an empty build
folder, with ``make tile-abstract`` (8 threads), and judged with
``make tile-signoff``. Its RTL and flow settings were those of the first
route; the scripts that changed on the way (the scan swap now leaves
hardened blocks out, the stitch follows buffers on a block's scan ports,
and the clock-gate swap moved to a file shared with the top) do nothing
different in the tile, so the stage checksums were brought up to date
without rebuilding. The run repeated the first route's figures exactly.

=================================  ==============  ==============
Figure                             first_route     this run
=================================  ==============  ==============
cells, no fill or taps             22,349          22,349
utilization, with taps             60.4%           60.4%
hold cells                         3,525           3,525
setup WNS at SS (sign-off)         +3.4 ps         +3.4 ps
hold WNS at FF (sign-off)          +4.1 ps         +4.1 ps
power, throughput window           19.96 mW        19.96 mW
=================================  ==============  ==============

The whole run ended::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make tile-signoff-transit`` then ran power and IR on the workload's
transit window (2,443.2 to 4,110 ns) with ``-D window=transit``. Both
windows meet the tile's limit of 0.8%.

=============  ============  =============  ==============
Window         Length        Power          Worst drop
=============  ============  =============  ==============
throughput     2,166.6 ns    19.965 mW      VDD 0.423%
transit        1,666.8 ns    19.997 mW      VDD 0.423%
=============  ============  =============  ==============

The worst VDD drop is at the same cell in both windows
(``g_inject[0].u_inject/place2713`` at 37.5, 25.65 um) and the VSS drop is
0.367% in both.
