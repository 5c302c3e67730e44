Clock trunk, wider west end and scan order
==========================================

The first route of the top (``first_route.rst``) left three causes of its
misses: the stock trees ran 700 to 800 ps deep along the row and hung the
clock gates on the tiles' tree, the west end was too narrow for its buses,
and the scan chains stepped between clock gates at almost every flop. This
record follows the runs that replaced all three, each measured by the flow
at SS for setup and FF for hold, with the scan enable free.

1 Trunk
-------

``flow/top/clock_trunk.tcl`` runs before the tree builder. clk goes from a
root in the middle channel through a binary tree of BUFx12f along the south
margin to the eight tile clock pins, with repeaters no more than 70 um apart
(``TOP_TRUNK_SPAN``), so that every tile pin sees four, two and one repeater
on its way and the same wire lengths. The top's registers form groups by
position (the west end, the east end and the channel nearest each tile).
Each group hangs on its nearest leaf through a node, with its clock gates
and its other registers on separate taps, and the tree builder builds only
below the taps and the gates (``-clk_nets``)::

    [INFO FLW-0982] clk group west         145 sinks at x   56.252 um
    [INFO FLW-0982] clk group east         109 sinks at x 1136.862 um
    [INFO FLW-0983] clk trunk: 62 buffers, 69 nets left to the tree builder

``flow/top/balance_clocks.tcl`` then evens out, in rounds measured at SS,
each gate and the ungated tap of a group, the groups at their nodes, the tile
pins against the top's registers, and aclk against the west end.

The first trial, on the old floorplan, grouped the sinks wrongly: a flat
``dict lappend`` kept only the last register and the last gate of each
group on the taps and left the rest unclocked. It was stopped. The second
trial had two more faults. aclk entered on the west edge through the tree
builder's short tree, and 31 BUFx2 brought it to the west end's clk at SS;
at FF the chain ran about 90 ps later than the trunk it was matched to, and
the aclk crossings missed hold::

    -27.5   slack (VIOLATED)      error_event[16] (clk) to u_axi_regs/error[16] (aclk), FF

The group step also inserted its chain after a branch chain of the same
group, so the gate tap took the register tap's delay as well, and the rounds
stacked up to 17 buffers on one path. The group chain now goes at the node's
own output, and aclk runs through a copy of the clk path from the root to the
west end's node: the same cells with the same wire lengths, folded back and
forth inside the west end, so that the two clocks scale alike between
corners. The aclk chain left at SS fell from 31 buffers to a few, and the
rounds ended within 4 ps::

    [INFO FLW-0971] round 2: aclk 4.0 ps early against the west end's clk registers
    mean clk arrival at SS 640.1 ps
    mean aclk arrival at SS 639.1 ps

2 West end
----------

The west end grew from 51.84 to 88.56 um (``TOP_WEST_END``), which puts
its cells at about 30% and the die at 1,149.768 um. Global route on the
trunk's tree, with no repair yet, then kept 144 overflowing edges instead
of 2,572, none of them in the west end's buses: 140 are single vertical
nets over tiles on M7 where a supply strap fills the routing cell::

    M2              746749        330453           44.25%             1 /  0 /  1
    M4              728711        324791           44.57%             1 /  0 /  2
    M7              742946          1941            0.26%             0 /  1 / 140
    Total          4422273       1182960           26.75%             3 /  1 / 144

3 Scan order
------------

After the trees, 4,341 of the 5,230 hold buffers stood on scan inputs,
because the stitch runs each chain through bands of rows and neighbouring
flops hang on different gates. ``flow/top/scan_order.tcl`` regroups each
chain's stretch in one end or channel by the net that clocks it, keeping
each chain's first and last flop::

    [INFO FLW-0942] scan inputs reconnected: 5026; hops between clock nets: 5033 before, 159 after

4 Figures
---------

The table gives the flow's figures after the tree (placement parasitics)
and at global route (global-route parasitics). From the fifth row on, the
top has the grid of ``power_grid.rst``, setup into SI is timed at the shift
period, and the group balance keeps the first round's target.

=======================================  =========  =========  ========  ============
Run                                      Setup WNS  Hold WNS   TNS       Hold buffers
=======================================  =========  =========  ========  ============
stock trees, after repair                -219.5 ps  -215.8 ps  -14,740   6,351
trunk trial 2, old floorplan             -132.1 ps  -265.8 ps  -3,612    5,854
trunk, west end 88.56, after repair      -104.0 ps  -13.3 ps   -4,196    5,230
and scan order, after repair             -117.4 ps  -11.6 ps   -3,128    957
trunk, global route, no repair           -320.5 ps  -44.1 ps   -76,773
new grid, after repair                   -1.6 ps    -13.6 ps   -2.5
new grid, global route, before repair    -285.7 ps  -50.1 ps   -89,888
new grid, global route, after repair     -240.3 ps  -29.8 ps   -11,733   315
=======================================  =========  =========  ========  ============

The rounds of the balance first raised their own target: each round's
overshoot made a new latest group, and the mean clk arrival rose to 672 ps
at SS. With the target of the first round kept, it ended at 589 ps. On the
tree of the run before, measured in a session of its own after repair, the
mean arrival of every clk group (west end, west skid, east end, east skid,
channels) lay within 12 ps of the mean of all clk registers at both SS
(752 ps) and FF (499 ps), and aclk 38 ps after it at SS.

At global route the worst paths were the express channel's spans, where a
BUFx4f repeater drives a tile's width of M6 in about 210 ps at SS, and the
last span fans out to six FIFO entries across the wider west end with a
slew of 651 ps. The top's global route script now repairs on the global
routes and routes the changes again. Its first run with the scan order
spent its repair on the longest scan hops, which cross the row and cannot
meet 833 ps; the flow constraints now time setup into SI at twelve clk
periods, as the shift mode does at 10 ns, and keep its hold check.

5 Express repeaters
-------------------

After the repair on the global routes the express channel still missed by
240 ps. Repair had removed repeaters from the spans and buffered near the
drivers instead, which left single nets of about 300 um routed low::

    1   56.4   19.4   60.8  820.5 v u_express_east_middle/wire8470/Y (BUFx12f_ASAP7_75t_SL)
    1   14.7   51.8  333.5 1154.0 v u_express_east_middle/express_repeater419/Y (BUFx12f_ASAP7_75t_SL)

A trial run, from placement to global route, made the repeaters BUFx12f
and kept the spans between them untouched to the end, with the repeaters
free to be resized and the nets that enter and leave the channels'
columns free to repair. A first attempt that kept the repeaters untouched
as well stopped repair before the tree::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_express_east_middle/express_repeater124/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net eastbound_flit\[127\]

The trial's global route ended at -218.4 ps setup and -10.0 ps hold after
repair, against -240.3 and -29.8 ps, but with a setup TNS of -17,620 ps
against -11,733 ps and 426 overflowing edges against 12, most of them in
the west end. It was not taken into the flow; the sign-off run of
``signoff_second.rst`` has the repair's removed repeaters.
