=================================
Rumonge-XBAR integration notes
=================================

1 Design
========

Rumonge-XBAR is the request crossbar of one quadrant. It carries requests from the quadrant's 16
cores to their home LLC slice or snoop-filter bank, in this quadrant or in a neighbouring one,
over 128-bit credit-based flit links. The chip places one block in each quadrant, with its
quadrant number strapped on ``quadrant_id``. The block is ``xbar_top``, a flat top of about 1,150
by 76 um around eight hardened ``xbar_tile`` instances. It has one supply, VDD and VSS, and no
power domains. Its ports and registers are given in the Rumonge-XBAR interface specification and
its floorplan and budgets in the Rumonge-XBAR specification.

2 Clocks and resets
===================

The block relies on its neighbours for the clocks and resets below.

.. list-table:: Clock and reset requirements
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Requirement
   * - ``clk``
     - 1.2 GHz in functional operation and 100 MHz in scan shift.
   * - ``aclk``
     - Made outside the block from ``clk`` divided by two, rising with ``clk`` at the block's
       pins. The block times the two clocks as synchronous, so their edges must be aligned at
       the pins.
   * - ``rst_n``, ``aresetn``
     - Synchronous and active low. Each is asserted for at least 16 cycles of its own clock. At
       power-up both are asserted together for at least 16 ``clk`` cycles.
   * - partners' resets
     - ``rst_n`` resets the whole core clock domain. The cores, slices, filter banks and both
       neighbouring quadrants' blocks are reset with the block, and each leaves reset within 8
       ``clk`` cycles of the block.
   * - ``quadrant_id``
     - Static, tied at the chip level. It is set before ``rst_n`` is released and does not
       change afterwards. It is timed with an input delay of 83 ps for its tie cell and wire.
   * - ``scan_en``
     - 0 in functional operation and 1 in scan shift, with both clocks at 100 MHz.

3 Link partners
===============

Every flit link is credit based, and each partner must follow the credit rule of the interface
specification (section 5). A sender counts from zero at reset and sends only on a credit. A
receiver starts returning its initial credits 16 cycles after its own reset ends, one per cycle.
A credit that reaches a sender still in reset is lost, so partners that break this rule lose
credits for good. The partners of each port group are these.

.. list-table:: Partner rules by port group
   :header-rows: 1
   :widths: 22 22 56

   * - Ports
     - Partner
     - Rule
   * - ``inj_*``
     - core
     - The block gives 5 credits. The core's credit loop may hold one register more than its
       output register and credit counter without losing rate.
   * - ``slc_*``, ``flt_*``
     - LLC slice, snoop-filter bank
     - The partner gives up to 15 credits. A partner that writes the flit straight into its
       buffer and drives its credit from a register closes a loop of 4 cycles, so 4 credits keep
       one flit per cycle.
   * - ``cpl_*``
     - home of the source's requests
     - One tag per cycle, without back-pressure. No completion is returned for a request that
       the block accepted before a core reset.
   * - ``west_*``, ``east_*``
     - neighbouring quadrant's block
     - The block gives 6 credits. Its loop with a neighbour built like itself is 4 cycles,
       and a neighbour may add one register in each direction without losing rate.
   * - ``s_axi_*``
     - AXI4-Lite master on ``aclk``
     - 12-bit addresses and 32-bit data. An access may start in the first cycle after
       ``aresetn`` is sampled high.

The port budgets, each taken from the mean clock arrival at the block's clock pin, are given in
the specification, section 9.2.

4 Physical
==========

The block's outline and pins are planned as follows, and are set from the first routed database.

.. list-table:: Physical interface
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Plan
   * - outline
     - About 1,150 by 76 um, the tiles in one east-west row.
   * - pins
     - Core inject ports on the north edge and slice, filter and completion ports on the south
       edge, each directly above or below its tile, with the tile's scan pins beside them. Link
       ports on the west and east edges. AXI4-Lite, ``aclk``, ``aresetn``, ``rst_n`` and
       ``quadrant_id`` on the west edge. ``clk`` at the middle of the south edge and ``scan_en``
       at the middle of the north edge.
   * - routing layers
     - M1 to M7 for signals and M8 and M9 for power, so no chip route crosses the block.
   * - express channel
     - A third of the M6 tracks over each tile, in a band across its middle, is reserved for the
       express channel that the block routes between its link ends.
   * - bumps
     - VDD and VSS bumps of 16 um on one 50 um grid, alternating along rows and columns, in two
       rows over the die. The chip's bump map must place the block so that its bump sites fall
       on that grid.
   * - IR drop
     - 3% per rail at 1.25 times power-virus power, from the bumps to the cells. The drop in the
       package and outside the bumps is the chip's.

5 Hand-off views
================

The Makefile builds the views below for both levels from the routed database. The tile's views
serve the flat timing of the top, and the top's views serve the chip.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content, for ``xbar_tile`` and for ``xbar_top``
   * - GDS
     - layout
   * - LEF
     - abstract with pins, supply pins and routing obstructions
   * - Liberty
     - timing model at the sign-off corners
   * - netlist
     - signed gate-level Verilog, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The power-virus IR report per rail and per power window, with the activity that it used, is
delivered with the views.

6 Status
========

No view has been delivered yet. The views come with the first routed database, and until then
the block's sizes, pin positions and budgets are the planned figures of the specification. The
block is not signed off.
