First clock tree of the tile
============================

1. Run
------

``make tile-cts`` built the tree on the placed tile with ``BUFx12f_ASAP7_75t_L``
throughout, the clock wires estimated on M5, and the stock repair inside the
step skipped. The hook ``flow/tile/post_cts.tcl`` then read the flow SDC again
on the built tree, so that the port delays count from the mean clock arrival,
and repaired setup and hold at both corners with 8 ps of hold margin. The flow
SDC (``constraints/tile_flow.sdc``) is the functional SDC with ``scan_en`` left
free, so that repair also sees the shift paths from QN to SI.

The tree builder put the 47 clock gates on a tree of their own and balanced
the gated registers against the free ones with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 47 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 309 sinks.
    [INFO CTS-0008] TritonCTS found 49 clock nets.

2. Clock gate enables
---------------------

Repair stopped at -43 ps on the clock gating checks of the ten inject buffer
entries::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    -46.4   slack (VIOLATED)   inj_valid[1] -> g_inject[1].u_buffer/g_entry[2].u_clock_gate/u_cell/ENA

The gate of each entry takes its enable from ``inj_valid`` in the cycle that
the flit arrives. The input delay of 553 ps counts from the registers' mean
arrival (about 272 ps at SS), while the gate's own clock pin sits high in the
tree at about 130 ps, so the gate sees the enable 140 ps later than a register
would. With the RVT gate's 63 ps of enable setup and 25 ps of uncertainty,
about 50 ps remain for the pin, the port buffer and one AND gate, which take
96 ps.

The fix is in the flow: ``flow/tile/pre_cts.tcl`` swaps every ICG to the SLVT
cell before the tree is built, which has about 34 ps of enable setup at SS
against 57 ps and a faster GCLK edge. The RTL takes the RVT cell through its
wrapper, and the repair flow never sizes ICG cells, so the swap has to be made
on the database.

3. Scan enable
--------------

With ``scan_en`` free, its paths to 5,115 SE pins were timed at 833 ps from a
416 ps input delay. Their setup misses held back hold repair on the same
pins, and hold repair stopped at -36 ps after 74 buffers. ``scan_en`` is a
constant in both sign-off modes, so the flow SDC now cuts its paths with a
false path from the port, which leaves the QN to SI paths for repair.

4. Results
----------

The second run, with both fixes, gave these figures after the hook's repair.

================================  ===============  ===============
Figure                            First run        Second run
================================  ===============  ===============
Setup WNS, SS, before repair      -99.2 ps         -31.6 ps
Setup WNS, SS, after repair       -43.4 ps         +2.9 ps
Setup endpoints failing           10               0
Hold WNS, FF, before repair       -47.3 ps         -58.0 ps
Hold repair                       74 buffers       stopped, RSZ-0060
================================  ===============  ===============

The second run stopped in hold repair, as ``runs/tile/hold_repair.rst``
describes.

5. Not settled
--------------

The inject buffer gates keep only a few ps of setup at SS after the swap.
Their enable path is set by the RTL and the 553 ps budget, so a gate enable
that depends only on the registered write pointer would give it back. The
first run was stopped after global routing, which showed no overflow.
