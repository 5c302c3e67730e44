Placement on the tile's own abstract
====================================

The top was placed again on the placed tile's abstract (``xbar_tile.lef`` and
its SS, TT and FF Liberty), in place of the stand-in. The tile is 109.944 by
56.16 um, smaller than planned, so the row, the die and the bump grid were
derived again by the flow: tile pitch 121.824 um (channel 11.88 um), die
1050.84 by 69.12 um, 21 bumps of each rail. The abstract leaves its M6 band
open from 16.94 to 39.15 um, crossed only by the tile's own straps, and the
express stage and repeaters stand at that height.

The table gives the worst setup slack at SS after detailed placement, with
the flow's placement parasitics and ideal clocks.

==========================  ============  ============
paths                       stand-in      tile views
==========================  ============  ============
all, WNS                    +19.4 ps      -13.2 ps
all, TNS                    0             -119.4 ps
failing endpoints           0             18
into the express stage      +186.1 ps     +201.6 ps
out of the express stage    +71.7 ps      +139.0 ps
ports into the tiles        +19.4 ps      +149.8 ps
aclk (AXI4-Lite)            +153.4 ps     +18.5 ps
hold, ideal clocks          not run       +7.7 ps
==========================  ============  ============

The 18 failing endpoints are bits of the west link end's output register::

    Startpoint: u_west_end/u_express_fifo/read_slot[2]$_SDFFE_PN0P_
    Endpoint: u_west_end/link_out_flit[71]$_DFF_P_
       79   72.5  145.3   50.1  391.7 ^ u_west_end/_0833_/Y (OR2x6_ASAP7_75t_SL)
    -13.1   slack (VIOLATED)

The select of the transmit merge fans out to 128 bits through two levels of
buffers. This is within 5% of the period and is left to timing repair after
the clock tree. The west end places at 48% and the east end at 45%.

Not run: clock tree, routing, the shift mode's timing, the fast corner and
the power grid's drop.
