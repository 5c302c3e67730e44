First placement of the top
==========================

The first placements ran the top through global placement around a stand-in
abstract of the tile (125.01 by 62.1 um, pins and supply straps laid out from
its port list, arcs at the limits of the tile's budgets). Every figure here
rests on that abstract and is an estimate until the tile's own views are read.

Cause
-----

The first run, with the tile row and pins in place but no guidance for the
logic around them, missed the period by 596 ps::

    detailed place report_wns
    wns max -595.92
    tns max -73583.30
    Startpoint: quadrant_id[1] (input port clocked by clk)
    Endpoint: u_east_link.express_credits[3]$_SDFFE_PN0P_

Three faults showed in the worst paths.

* The strap ``quadrant_id`` enters on the west edge and is read by the east
  link end and by every tile, 1.1 mm away, in one cycle.
* The core reset left the two registers beside a west-edge ``rst_n`` and
  reached tile 7 in the same cycle (141 ps short).
* Global placement buffered the express nets over the tiles with the timing
  repair of its own, so their repeaters were legalized wherever rows were
  free, and an inverter of a credit path sat half way along the row.

Fix
---

* The express repeaters are inserted before global placement, one in each
  channel that a net crosses, in columns at the height of the tile's M6 band,
  and held fixed and untouched until global placement ends
  (``flow/top/place_plan.tcl``). The stage is fenced in the channel between
  tiles 3 and 4.
* ``rst_n`` enters beside ``clk`` at the middle of the south edge, and the core
  reset registers are fenced under the express stage, so the reset reaches
  both ends of the row from the middle.
* ``quadrant_id`` keeps its 83 ps budget and gets a two-cycle setup path,
  since it is static from power-up (``constraints/top_func.sdc``).
* Synthesis keeps the hierarchy, so that the ends can be fenced by unit.

Result
------

The table gives the worst setup slack at SS after detailed placement, with
the flow's placement parasitics.

==========================  ============  ============
paths                       first run     after fixes
==========================  ============  ============
all, WNS                    -595.9 ps     -44.7 ps
all, TNS                    -73,583 ps    -96 ps
into the express stage      -48.6 ps      +105.2 ps
out of the express stage    +282.2 ps     +86.7 ps
core reset to tile 7        -141.4 ps     met
==========================  ============  ============

The remaining misses were the error chain, whose registers bunched together
between the ends (``place_fences.rst``). Hold, the shift mode and routing
were not checked.
