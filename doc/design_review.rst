=============================
Rumonge-XBAR design review
=============================

1 Plan review
=============

The plan of Rumonge-XBAR was reviewed before any design work, against its requirements alone.
Concrete cases were worked through it for ordinary operation, for limits, errors and mode
changes, and for budgets, and each fault below was shown with a failing case. The plan was fixed
as given, and the sections named are those of the Rumonge-XBAR specification. The findings are
these.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core sends to the slice of the next tile, which completes 1 cycle after it samples the
       flit. The table entry is then busy for 4 + 2 + 1 = 7 cycles, so a table of 4 or 5
       entries runs below one request per cycle, and full tables with one completion per cycle
       cannot hold.
     - serious
     - ``ORDER_DEPTH`` = 16, set from the first synthesis. The loop ``4 + 2d + L`` and the rate
       ``ORDER_DEPTH`` over the loop beyond it are stated in the specification's section 7.
     - ``+test=workload`` with full tables and one completion per cycle at depth 16, and
       ``+test=slow_completion``
   * - R2
     - With one register of receive storage at the far link end, an express credit returns 4
       cycles after its flit, or 6 with the middle stage. Transit traffic then moves one flit in
       4 to 6 cycles and backs up into the neighbouring quadrant's row.
     - serious
     - An express receive FIFO of 6 entries at each link end, one for each cycle of the
       express credit loop (section 6).
     - ``+test=workload``, transit phase, one flit per cycle each way
   * - R3
     - Tile 0's west input carries only flits for this quadrant, and with ``quadrant_id`` 0 or
       3 one end tile has no legal traffic for its outer output. A single traffic pattern either
       misses four flits per cycle or leaves the express channel idle in the power window.
     - serious for IR
     - The workload runs with ``quadrant_id`` 1, with a throughput phase of one-hop traffic
       that gives the figure and a transit phase through the express channel (section 8.2).
     - ``+test=workload`` and the power windows (S3)
   * - R4
     - After a core reset the tiles returned credits within 3 cycles and a flit reached I2 by
       about cycle 6, while the hold flag reached tile 7 only by cycle 10 and the masks about 30
       cycles later. The first flits were hashed with cleared masks and went to slice 0 of
       quadrant 0.
     - serious
     - The tile's hold flag resets to set, and only the end of a load that has passed the tile
       clears it (section 2.5).
     - ``+test=core_reset``, injecting in the first cycle that credits allow and checking every
       destination against the reference model
   * - R5
     - A core that keeps 5 credits while the tile returns 5 more overflows the 5-entry buffer.
       A slice that is not reset never returns its eject credits. A completion for a tag from
       before the reset frees an entry now held by a new request to the same line, and order
       is lost.
     - serious
     - ``rst_n`` resets the whole core clock domain, partners included. Senders clear their
       counts, receivers return credits after their own reset, and no completion is returned
       for a request from before the reset.
     - ``+test=core_reset`` in mid-traffic, with partner models that follow the same rule and an
       assertion that no buffer overflows
   * - R6
     - An AXI reset in mid-load returns the master copy to its reset values, so the later words
       of the load carry reset masks. A request sent as a toggle can also start a spurious load
       of reset masks.
     - serious
     - The load engine copies the masks in the first cycle of a load and sends from that copy.
       The request crosses as a level with an acknowledge, both resetting to idle, and a load
       that has started always completes (section 3.2).
     - ``+test=axi_reset``, with resets at the start, middle and end of a load, checking that
       routing matches the whole old or the whole new set
   * - R7
     - With M5 straps at twice the usual pitch under the switch core, where the current density
       is about twice the average, the drop there rises from about 3.8 to 9.2 mV, above the
       tile's share of 7 mV.
     - serious
     - M5 straps at half the usual pitch under the switch core, whose drop the tile's IR report
       gives separately (section 11.1).
     - the tile's IR run for each power window
   * - R8
     - Offsetting the VSS bumps by 25 um in y left VSS with one row over the die and half the
       bumps of VDD.
     - minor
     - One 50 um grid with VDD and VSS alternating along rows and columns, two rows over the
       die, 23 bumps per rail (section 10.5).
     - the top's IR run per rail, with the bump sites as sources
   * - R9
     - The express path between the link ends, about 1,100 um on M6 with repeaters only in the
       channels, needs about 820 of the 833 ps with clock-to-output, setup, uncertainty and
       derates.
     - minor
     - A pipeline stage on flits and credits in the channel between tiles 3 and 4, planned from
       the start (section 3.4).
     - the top's first placed timing of the express paths
   * - R10
     - SDFHx1 at SS has about 110 ps of clock-to-output and 35 ps of setup. With uncertainty and
       derates that leaves about 615 ps of logic, not the 650 ps first stated.
     - minor
     - A logic budget of 615 ps (section 9.1).
     - the first synthesis and placed timing reports
   * - R11
     - At about 0.09 um2 a cell beside 5,100 scan flops, the 27,000 cells of a tile need about
       3,800 to 4,000 um2, more than the first outline held at 52%.
     - minor
     - Tile outline of about 125 by 62 um and die of about 1,150 by 76 um, set again from the
       first synthesis (section 10).
     - the first synthesis area and the placed utilization in CI
   * - R12
     - The skid buffer of the inter-quadrant link had 8 entries, guessed without deriving the
       link's credit loop.
     - minor
     - 6 entries, derived from the registers on both sides of the link (section 6).
     - ``+test=workload``, link traffic at one flit per cycle with the credit loop of section 6

2 Second reading
================

A second reading of the fixed plan found three more cases, which were fixed in the same way.
They are these.

.. list-table:: Findings of the second reading
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A receiver that leaves reset before its sender returns its initial credits while the
       sender still holds its count at zero. Those credits are lost for good, and the link runs
       with fewer credits than entries until the next reset.
     - serious
     - Each receiver starts its initial credits ``CREDIT_START_DELAY`` = 16 cycles after its own
       reset ends, and the release skew between the block and its partners is at most 8 cycles,
       as stated in the Rumonge-XBAR interface specification (section 5.1).
     - ``+test=skew``
   * - S2
     - A core reset activates masks that software has written but not loaded. An AXI reset
       followed by a core reset replaces the active set with the reset values.
     - serious
     - The load engine keeps its copy through a core reset and refreshes it only at a load that
       software requests or while both resets are asserted (section 3.2).
     - ``+test=core_reset`` with a partly written set, and with a core reset after an AXI reset
   * - S3
     - One power window over two different phases understates the load. It shows the express
       channel at half its transit power and the end tiles at 3.5 flits per cycle.
     - serious for IR
     - One window per phase, each with its own power and IR analysis at both levels, and the
       worse of the two must meet the limits (section 11.3).
     - the workload's phase figures from ``+test=workload``, and the IR runs per window, which
       come with the first routed database
