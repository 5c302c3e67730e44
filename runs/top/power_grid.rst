Top power grid study
====================

The first whole sign-off run of the top (``signoff_first.rst``) read a drop of
3.26% on VDD and 2.80% on VSS in the throughput window against 1.6%. The
worst points were the eight tile instances themselves, at 3.0 to 3.3%,
while the top's own cells dropped at most about 2.0%.

1 Method
--------

The grid was rebuilt by pdngen from variants of ``flow/top/pdn.tcl`` on a copy
of the first pass's routed database, with the signal wires removed, and
solved by OpenROAD's drop analysis with the layer resistances that sign-off
uses and the bump feed points of ``flow/top/bumps.tcl`` as the only sources.
Two power models were used: the per-instance power of the sign-off run's
throughput window ("window"), and 20 mW a tile with 21 mW spread over the
top's cells by area ("area"). With the grid unchanged, the window model
reproduced the sign-off figures, 3.26% and 2.80%, on the same cells. pdngen puts pins on every M8 and M9 strap that reaches the die
edge, and the analysis takes them as sources, so they were removed before
each run; left in, they read 2.26% instead of 3.27%.

2 Tile current
--------------

The analysis network ties each tile's current node to eleven points a rail,
one at the middle of each M6 supply pin, so that the whole 20 mW of a tile
is drawn there. A pair of M7 straps on the tile's centre line cut the VDD
figure at the tiles from 3.27% to 2.20%. The tile draws its current along
its pins, so the figure at the tiles is pessimistic, and the pair answers it
as sign-off measures it.

3 Variants
----------

The table gives the worst drop at the tiles and at the top's own cells, in
percent of 0.7 V, and the share of M7 taken by the grid.

==========================================  ======  ========  ===========  ===========
Variant                                     Power   M7 share  VDD tiles /  VSS tiles /
                                                              cells        cells
==========================================  ======  ========  ===========  ===========
first pass grid                             window  10.3%     3.26 / 1.98  2.80 / 2.51
first pass grid                             area    10.3%     3.27 / 2.08  2.83 / 2.32
M7 pair on each tile's centre line          area    10.0%     2.20 / 2.01  2.69 / 2.31
M8 and M9 2.0 um wide at 6.0 um             area    10.4%     2.55 / 1.39  1.51 / 1.20
both                                        area    10.0%     1.47 / 1.32  1.34 / 1.18
both                                        window  10.0%     1.48 / 1.77  1.35 / 1.79
both at M7 pitch 5.4 um                     area    20.1%     1.39 / 1.20  1.29 / 1.09
both, and M5 at 2.7 um                      area    10.0%     1.46 / 1.19  1.34 / 1.08
both, and M5 at 2.7 um                      window  10.0%     1.48 / 1.31  1.35 / 1.22
==========================================  ======  ========  ===========  ===========

Without the M5 change the worst cells were on M2 rails beside the channels'
clock buffers. The new grid takes the pair, the wider M8 and M9 and M5 at
2.7 um. On the wider die the first pass's bump rule left each end 49.9 um
from its nearest bump; ``bumps.tcl`` now fits as many whole pads as the die
holds, 23 columns, and 46 bumps give 61 VDD and 62 VSS feed points.

4 Not checked
-------------

The study did not run the transit window, which dropped 4.2% at the express
stage in the first pass, nor DRC on the new straps: M8 and M9 stand at the
deck's 1.0 um spacing for wide wires and the M7 pair at its 0.072 um
minimum. The new floorplan was emulated by shifting the bumps against the
tiles of the old one. The sign-off run of the new floorplan gives the
figures that count.
