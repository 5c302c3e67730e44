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
       change afterwards. It is bounded as section 6.1 gives.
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

The block's outline, pins, supplies and the reserved M6 band are as follows, measured on the
routed database of the release run (section 7).

.. list-table:: Physical interface
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - outline
     - 1,149.768 by 72.9 um, the eight tiles in one east-west row on a pitch of 129.6 um. Each
       tile is 117.72 by 59.94 um and sits 6.48 um above the core's lower edge.
   * - pins
     - Every pin of a tile port lies on the north or south edge directly above or below the tile
       pin that it serves, on M5: the core inject ports and the tile's scan inputs on the north
       edge, the slice, filter and completion ports and the scan outputs on the south edge.
       ``clk``, ``rst_n`` and ``scan_en`` enter at the south edge under the middle channel,
       between tiles 3 and 4 (release 1.0 had ``clk`` and ``rst_n`` at the middle of the south
       edge and ``scan_en`` at the middle of the north edge). The west link, AXI4-Lite, ``aclk``, ``aresetn`` and ``quadrant_id``
       ports are spread over the west edge and the east link over the east edge, on M4. The
       scan ports of the top's own chains 32 to 35 stand beside the west end, inputs on the north
       edge and outputs on the south.
   * - routing layers
     - M1 to M7 for signals and M8 and M9 for power, so no chip route crosses the block.
   * - express channel
     - M6 between y = 24.84 and 48.32 um over every tile is reserved for the express channel,
       less the supply straps that cross it and their spacing to wide metal: 306 free tracks in
       the release run, of which the 260 wires of each half take one each. The block routes the channel itself; the chip routes nothing
       there.
   * - bumps
     - VDD and VSS bumps of 16 um on one 50 um grid, alternating along rows and columns, in two
       rows at y = 11.45 and 61.45 um, 23 columns, 46 bumps. The chip's bump map must place the
       block so that its bump sites fall on that grid. Each bump feeds the M9 straps of its rail
       under it along the 16 um of its pad; the feed points are in the sign-off configuration's
       bump list.
   * - IR drop
     - 3% per rail at 1.25 times power-virus power, from the bumps to the cells, tile and top
       summed. The drop in the package and outside the bumps is the chip's. The report per rail
       and power window is the power-virus IR report (section 6).

5 Clocks at the ports
=====================

Every port budget counts from the mean clock arrival at the block's registers, as the
specification gives it (section 9.2): an input's data may arrive at its pin up to the budget
after the mean arrival, and an output's leaves its pin no earlier than that mean. The mean
arrivals that sign-off read in the release run of release 1.1 (the build of daaa08b) are these,
with release 1.0's beside them.

.. list-table:: Mean clock arrival at the block's registers, sign-off of release 1.1 (build of daaa08b) and of release 1.0 (77f73d9)
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - SS, 1.1
     - TT, 1.1
     - FF, 1.1
     - SS, 1.0
     - TT, 1.0
     - FF, 1.0
   * - ``clk``
     - 489.4 ps
     - 374.5 ps
     - 310.0 ps
     - 535.6 ps
     - 411.6 ps
     - 341.5 ps
   * - ``aclk``
     - 516.9 ps
     - 402.3 ps
     - 336.0 ps
     - 573.4 ps
     - 444.8 ps
     - 370.6 ps

In the release 1.1 run the port registers lie within 28.3 ps of the mean, and the clock skew is
73.3 ps (release 1.0: 21.0 and 52.0 ps). The arrivals at the tile pins were measured by ``make
hold-causes`` at SS and at FF on the sign-off run's database and extracted parasitics, each
corner in a session of its own; TT was not measured this way.

.. list-table:: Clock arrival, routed top of release 1.1 (build of daaa08b), ``make hold-causes``
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - SS
     - FF
   * - ``clk``, mean of 6,179 top registers
     - 489.4 ps
     - 310.0 ps
   * - ``aclk``, mean of 533 registers
     - 516.9 ps
     - 336.0 ps
   * - ``clk`` at the eight tile clock pins
     - 298.5 to 303.5 ps
     - 191.9 to 195.6 ps
   * - tiles' registers (pin plus the view's insertion delay) against the ``clk`` mean
     - 2.1 to 7.0 ps earlier
     - 3.3 ps earlier to 0.4 ps later

Each figure is the latency from the block's clock pin, midway between early and late. A tile's
registers see its clock pin's arrival plus the tile's own insertion delay, 183.9 ps at SS and
114.8 ps at FF in the tile's views of release 1.1. Release 1.0's tile pins lay at 362.9 to
403.5 ps at SS and 227.4 to 256.6 ps at FF (run 4 of the record "Express channel routed clean",
before its ECO stage).

The chip's clock tree must deliver ``clk`` and ``aclk`` to the block's pins with their rising
edges aligned, since the block times the two clocks as synchronous.

6 Hand-off views
================

``make handoff`` builds the views below for both levels from the routed databases into
``build/handoff``, holds the Liberty views and the LEFs to the routed levels, and writes a
manifest of each file's size, checksum, the commit that built it and the runs and checks that
judged it. The manifest of the release run is committed as ``runs/handoff_manifest.txt``. The
tile's views serve the top's flow, its sign-off and the flat timing of the top, and the top's
views serve the chip.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content, for ``xbar_tile`` and for ``xbar_top``
   * - GDS
     - layout, the tile's merged into the top's
   * - LEF
     - abstract with pins, supply pins and an obstruction over the whole die on every layer
       that the level uses, pins included, as OpenROAD's detailed router reaches them; the
       tile's M6 is open in the express band's five gaps
   * - Liberty
     - timing model at SS, TT and FF, each written in a session with only its corner loaded;
       setup, hold and clock-to-output are tables over the slew at the clock pin and at each
       input, and clock-to-output also over the load at each output (section 6.2)
   * - netlist
     - the gate-level Verilog that sign-off judged, with the scan chains stitched
   * - SPEF
     - parasitics extracted from the routed database
   * - SDC
     - constraints for the ``func`` and ``shift`` modes

The power-virus IR report per rail and per power window, with the activity that it used, is
``runs/ir_report.rst``, written by ``make ir-report``.

6.1 Loading the views
---------------------

The chip reads the LEF after the kit's technology LEF, and one Liberty view for each corner of
its own timing, each in a scene or session with only that corner's cell libraries. The views
carry no operating-condition scaling and are used only at their own corner, as the table below
gives.

.. list-table:: Corner of each check
   :header-rows: 1
   :widths: 30 20 50

   * - Check
     - View
     - Note
   * - setup
     - SS
     - the block's setup and clock-to-output at 0.63 V, 100 C
   * - hold
     - FF, and SS
     - the views were held to the routed level at both
   * - power, typical timing
     - TT
     - not held to the routed level by ``check-views``

The chip's SDC must apply its 5% early and late cell derates to the block's arcs, as a
``set_timing_derate -cell_delay`` without objects does. Clock-to-output is written without a
derate, so that the chip's derate gives it exactly the block's own, and setup and hold carry the
block's 5% derates inside, since a cell derate does not reach a timing check. Each output has two
clock-to-output arcs under complementary ``when`` conditions on the clock pin: one from the
latest path, which the timer takes for setup, and one from the earliest, which it takes for
hold. A timer that keeps only one arc from a pin to a pin must be given the latest for setup and
the earliest for hold from the SS and FF views.

``quadrant_id`` is a strap (interface specification, section 12). Its setup arcs count no clock
insertion, so the chip must bound it as the block's constraints do, with ``set_max_delay 1666
-ignore_clock_latency`` and no hold check. Timed as an ordinary input, its setup reads
pessimistic by the clock insertion.

6.2 Ranges and clock insertion
------------------------------

The tables span the ranges below. A slew outside them is extrapolated and has not been held to
the routed level.

.. list-table:: Ranges of the Liberty tables
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Table points
     - Held to the routed level at
   * - slew at ``clk`` and ``aclk``
     - 5, 10, 40, 80, 160 and 320 ps
     - 5 and 320 ps
   * - slew at every other input
     - 5, 40, 100, 200 and 320 ps
     - 5 and 320 ps
   * - load at each output, outside the block
     - 1.44 to 92.16 fF, the table points of the driving cell
     - 1 and 46 fF

320 ps is the slew limit of the kit's cells. An output pin's own capacitance in the views is 0,
so the load of the tables is the chip's net and its sinks alone. The views carry the clock
insertion from each clock pin to the registers as ``min_clock_tree_path`` and
``max_clock_tree_path`` at a clock slew of 10 ps; the chip's clock tree must allow for them
when it balances the block against its own registers.

The insertions below are those of release 1.2's views, written from the routed tile and top of
its release run (the build of c2dbb0a, ``runs/release_1_2.rst``, section 5). The top's earliest
``clk`` path ends at the tile clock pins, whose registers lie a tile's insertion further in.

.. list-table:: Clock insertion in the views, earliest and latest path, ps
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock pin
     - SS
     - TT
     - FF
   * - ``xbar_tile`` ``clk``
     - 154.3, 213.5
     - 115.5, 163.7
     - 93.6, 135.9
   * - ``xbar_top`` ``clk``
     - 286.7, 571.8
     - 222.3, 445.4
     - 185.8, 372.6
   * - ``xbar_top`` ``aclk``
     - 481.8, 524.1
     - 377.5, 408.4
     - 317.2, 341.6

6.3 Checks of the views
-----------------------

``make check-views`` times each port class of each level through its SS and FF view in a wrapper,
and on the routed level's sign-off database, with the level's own constraints, at both ends of
the ranges above: setup at SS, hold at SS and FF. A view may read at most 2 ps more slack than
the routed level and at most 10 ps less (the Rumonge-XBAR specification, section 9.3). ``make
check-lef`` holds each LEF to its routed database. ``make check-boundary`` holds the top's
sign-off on the tile views to flat timing of the whole block, with the same bound. The results
of the release run are in section 8.

7 Scan shift set-up
===================

For scan shift the chip holds ``scan_en`` at 1 and runs ``clk`` and ``aclk`` at 100 MHz,
rising together. Every clock gate's test enable follows ``scan_en``, so the gated clocks run.
The block has 36 chains: chains 4t to 4t+3 are tile t's, 32 to 34 the top's ``clk`` registers
and 35 the ``aclk`` registers. Each chain's input and output ports are named ``scan_in[n]`` and
``scan_out[n]``. Every chain inverts an odd or even number of times, as the chain report of the
flow gives it, because the kit's scan flop has only an inverted output. The reset ports need no
particular value during shift.

8 Status
========

Release 1.2's release run (``runs/release_1_2.rst``, section 5, the build of c2dbb0a) gives
SIGNOFF PASS for the tile and the top in the throughput and the transit power window. Each
level and window also passed ``signoff run --release`` on that build. The views of section 6 are
that build's, listed with their checksums and the checks that judged them in
``runs/handoff_manifest.txt``: ``make check-views`` held them within the bound in all 138 rows and
``make check-lef`` passed at both levels. ``make check-boundary`` on that build holds
29 of its 30 classes within the bound; hold at SS from the top's registers into the tiles reads
2.62 ps more slack on the tile views than flat (+145.78 against +143.16 ps), 0.62 ps over the
bound. The top's inverter into the tile pin is 2.03 ps slower on the view, which takes the pin's
capacitance whole; that this is the cause is read from the two paths, not measured. It is listed as a miss of the release with 143 ps of hold slack. The clock
arrivals of section 5 are release 1.1's. Release 1.1's views stay rebuildable from its commit.
The views themselves are not in the repository; ``make -j2 signoff`` and ``make handoff``
rebuild them from a commit.
