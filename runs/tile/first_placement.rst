First placement of the tile
===========================

1. Run
------

``make tile-place`` took the first synthesis through the floorplan, the scan
swap, the power grid, the express band, timing-driven global placement, the
scan stitch, repair and detailed placement. No region guides were set. Timing
is read at the slow corner (SS, 0.63 V, 100 C) with ideal clocks, 25 ps of
setup uncertainty and 5% derates, against the port budgets of
``constraints/tile_func.sdc``.

The floorplan log gave these lines::

    [INFO FLW-0913] Scan swap: 5115 flops replaced, SDFHx1_ASAP7_75t_L 5115
    [INFO FLW-0920] Express band 16.944 to 39.152 um: 347 of 878 M6 tracks, 294 free, 293 needed, 5 blockages
    [INFO FLW-0933] Scan chain 0: 1278 flops on clk, inversion even
    [INFO FLW-0933] Scan chain 1: 1279 flops on clk, inversion odd

2. Results
----------

The placed tile gave these figures.

==================================  ==========================
Figure                              Value
==================================  ==========================
Die, core                           109.944 x 56.16 um, 5,820 um2 core
Worst setup slack, SS               +23.6 ps
Total negative slack                0 ps
Instances                           16,415
Cell area, utilization              3,014 um2, 51.8%
SLVT, LVT, RVT share                25.8%, 50.4%, 23.8%
Global placement overflow           0.195, area +1.3%
Scan chains                         4, of 1,278 to 1,279 flops
==================================  ==========================

The worst endpoints are the mask chain outputs on the east edge and the
arbiters' wait flags::

    cfg_out_hold (output)         225.00  201.43   23.57 (MET)
    cfg_out_data[41] (output)     225.00  197.13   27.87 (MET)
    u_switch/g_output[3].u_arbiter/g_input[3].g_wait.old_flag$_SDFF_PN0_/D  784.37  750.49  33.88 (MET)

The mask chain outputs leave registers of ``u_mask_chain`` (about 60 ps
clock to QN), pass an inverter or buffer that also feeds the mask copy and
then the port buffer, about 200 ps in all. The chain registers sit between
the hash units that read them and the east pin, so the 30% output budget
keeps 24 to 28 ps.

The arbiter path starts at ``cfg_in_hold`` at the neighbour input budget
(333 ps), with 58 ps of wire to the port buffer, the buffer (52 ps), the
hold logic of the mask chain (69 ps), a buffer to the arbiters (56 ps) and
six levels of age and grant logic (181 ps). It keeps 34 ps. Internal
register-to-register paths have more slack than these.

3. Placement guides
-------------------

The picture (``placed.png``) colours injection pipeline 0 dark blue and 1
light blue, the mask chain purple, the west input buffer green, the east
input buffer olive, the switch red and the rest grey, with the express band
hatched. It shows the units where the data flow wants them
without any guide: injection pipeline 0 in the north-west and 1 in the
north-east under their inject pins, the mask chain between them, the west
input buffer on the west edge beside the eastbound link pins, the east input
buffer on the east edge beside the westbound ones, and the switch along the
south middle between the slice and filter pins, with its east and west
output registers drawn out to their edges. Timing is met with margin and the
overflow is low, so no region guide was added. A guide would only fix what
the pins already give.

4. Checks
---------

``make tile-check`` passed all 40 items of ``scripts/check_floorplan.tcl``
(aspect 1.96:1, utilization 51.8%, band with 294 free M6 tracks against 293
needed, pins on their sides, 315 east pins level with their west partners,
four chains on ``clk`` covering all 5,115 flops). With the settings of
``tests/cases/tile_routing_m7.mk`` it fails on the top routing layer, as it
should. ``make tile-early`` gave SIGNOFF PARTIAL with lock, placement,
exceptions, constrained and sdc passed (21,704 timed endpoints).

5. Not checked
--------------

Hold, clock tree latency and skew, routing congestion and IR drop are not
judged at this stage. The views in ``build/tile/views`` come from this
placement with ideal clocks, so they carry no insertion delay.
