Placement on the routed tile's views
====================================

The tile was resized for 16 ordering-table entries and routed, so its views
changed from 109.944 by 56.16 um to 117.72 by 59.94 um. ``make top-place``
derived the row, the die and the bump grid from the new LEF and placed the
top again on the routed tile's abstract and SS Liberty. The die is now
1113.048 by 72.9 um. ``flow/top/report_place.tcl`` and ``flow/top/picture.py``,
both new in this run, write the summary, the endpoints and
``runs/top/placed.png``.

The table gives the figures after detailed placement at SS, with placement
parasitics and ideal clocks.

==========================  ==================  ==================
Figure                      place_tile_views    this run
==========================  ==================  ==================
tile views                  placed tile         routed tile
die                         1050.84 x 69.12 um  1113.05 x 72.90 um
setup WNS, clk              -13.2 ps            +64.5 ps
setup TNS, clk              -119.4 ps           0
worst path, aclk            +18.5 ps            +85.1 ps
hold WNS, ideal clocks      +7.7 ps             +9.3 ps
design area, utilization    not recorded        60,043 um2, 76%
==========================  ==================  ==================

The utilization counts the tiles as part of the design. The cells of the
top's own logic by unit are these (``3_place_summary.txt``)::

    west end      9515 cells     1664.7 um2
    east end      5586 cells     1100.2 um2
    express       1596 cells      254.3 um2
    other        10530 cells      570.4 um2

The worst clk paths still end at the west link end's output register, now
with 64.5 ps to spare::

    u_west_end/link_out_flit[1]$_DFF_P_/D   required 796.79  actual 732.27  slack 64.52

The paths into the tiles gained because the routed tile's Liberty gives its
input pins the routed wires and buffers instead of the placed estimates.

Not run: the top's scan swap and stitch, the clock tree, routing, the shift
mode, the fast corner and the power grid's drop.
