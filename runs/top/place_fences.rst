Fences of the top's placement
=============================

The ends, the express stage, the core reset and each stage of the error
chain are fenced during global placement. The figures rest on a stand-in
abstract of the tile and are estimates.

Cause
-----

Regions made with ``dbRegion addInst`` were ignored by the global placer:
529 of the 530 express-stage cells and every error-chain register lay outside
their regions after placement. The error chain's registers, each joined only
to the next, bunched together between the ends, and one stage had a 1.1 mm
hop::

    Startpoint: u_east_end/behind$_SDFF_PN0_
    Endpoint: error_chain[35]$_SDFF_PN0_
    -44.7   slack (VIOLATED)

Once the members were added through a group of each region, the placer read
the regions, but detailed placement then failed on 22 port and repair
buffers, which no region admits::

    [INFO DPL-0034] Detailed placement failed on the following 22 instances:
    [ERROR DPL-0036] Detailed placement failed.

Fix
---

* Members join a ``dbGroup`` of their region (``flow/top/place_common.tcl``).
* Each register of the error chain is given its stage by the number of chain
  registers that follow it, and stage t is fenced in the channel west of
  tile t, above the M6 band.
* The fences are removed once global placement ends
  (``flow/top/place_release.tcl``), so that port and repair buffers legalize
  where they stand.
* The ends were widened to 51.84 and 36.29 um, which leaves them at about 45%
  when placed.

Result
------

The table gives the worst setup slack at SS after detailed placement.

==========================  ============  ============
paths                       before        after
==========================  ============  ============
all, WNS                    -44.7 ps      +19.4 ps
all, TNS                    -96 ps        0
error chain                 -44.7 ps      met
into the express stage      +105.2 ps     +186.1 ps
out of the express stage    +86.7 ps      +71.7 ps
==========================  ============  ============

The worst path left is a core inject input into a tile (+19.4 ps), which
rests wholly on the stand-in's 300 ps setup. Hold, the shift mode, routing
and the power grid's drop were not checked.
