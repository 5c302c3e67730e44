=============================
Rumonge-XBAR specification
=============================

1 Design
========

Rumonge-XBAR is the request crossbar of one quadrant of a 64-core server processor. It carries
requests from the quadrant's 16 cores to their home LLC slice or snoop-filter bank, in this
quadrant or in another one. Each request is one 128-bit flit on a credit-based link. The block
is built in ASAP7 for 1.2 GHz at SS (0.63 V, 100 C), and its static IR drop is signed off under a
power-virus load.

The block is a row of eight instances of one switch tile, west to east, with top logic at both
ends. The tile (level ``tile``, module ``xbar_tile``) is hardened once and placed eight times in
the top (level ``top``, module ``xbar_top``), which is implemented flat around them. The block has
about 231,000 placed cells and no memories or macros other than the tiles. What is seen at the
ports and registers is given in the Rumonge-XBAR interface specification.

The block is built to the targets below.

=================================== =====================================================
Target                              Value
=================================== =====================================================
core clock                          833 ps (1.2 GHz) at SS, 0.63 V, 100 C
setup and hold                      met at SS with 5% OCV, hold also met at FF
static IR drop per rail             3% at 1.25 times power-virus power, tile and top summed
SLVT cells                          at most 28% of cells
through hop                         at most 3 cycles
core injection to tile output       at most 4 cycles
throughput                          4 flits per cycle in each tile
tile utilization                    52%
=================================== =====================================================

2 Tile
======

The tile is a 4x4 switch that serves two cores, one LLC slice and one snoop-filter bank. Its
inputs are the two core inject ports and the west and east inputs. Its outputs are the slice,
filter, east and west outputs. Each input is written into a buffer straight from its port and
each output is driven from a register, so no path crosses a tile combinationally. The units are
these.

===================== ==========================================================================
Unit                  Content
===================== ==========================================================================
input buffers         four buffers of 5 entries, one per input
injection pipelines   two, one per core port, each with its hash, ordering table and route
switch and arbiters   four output registers, four arbiters, credit counters
mask chain            one chain register, the tile's copy of the mask set, the hold flag
===================== ==========================================================================

2.1 Input buffers
-----------------

Each input buffer holds 5 flits and returns one credit for each entry that frees. The west and
east inputs decode the route of a flit as it is written and store it beside the flit, so their
arbiters start from registers. A flit from a neighbour that would route back the way it came is
not written. Its credit is returned and ``err_route`` is pulsed. The inject buffers form stage I1
of the injection pipeline.

2.2 Injection pipeline
----------------------

An injected flit passes four registers before it leaves the tile. The stages are these.

===== ================================= ======================================================
Stage Register                          Work in the cycle that ends at the register
===== ================================= ======================================================
I1    inject buffer                     flit written from the inject port
I2    hash register                     hash of the buffer head, compare of its line address
                                        with every valid table entry and with the flit in I2
I3    switch request register, 2 deep   target, output port and hold decision, allocation of
                                        the lowest free table entry, source, tag and
                                        destination fields written
O     output register                   arbitration and switch traversal
===== ================================= ======================================================

The hash forms ten parities in parallel, five for the slice number and five for the filter
number, each over the 42-bit line address ANDed with one mask. Bit 3 of the opcode selects one of
the two numbers. The route then follows from the destination quadrant and tile against
``quadrant_id`` and ``tile_id``. The hash, compare and route rules are those of the interface
specification, sections 4 and 6.

A flit stays in I2 while any table entry that it matched is still valid, and while the table is
full. The compare against the flit in I2 stands in for the entry that this flit allocates at the
end of the same cycle. The hold decision reads the current valid bits, so a match on an entry
that has just completed does not hold. While the mask hold flag is set, no flit moves from I1
into I2. I3 has two entries so that the ready seen by I2 and the buffer is a register and not the
arbiter's grant.

The cone from hash through compare to route is the longest of the tile. It is split at I2, with
hash and compare in one cycle and route and hold decision in the next, so that each half fits
the logic budget of section 9.1.

2.3 Ordering table
------------------

Each core port has an ordering table of ``ORDER_DEPTH`` = 16 entries, each a valid bit and a
42-bit line address. An entry is set when its flit enters I3 and is cleared at the end of the
cycle in which its completion is valid on the port's ``cpl_`` channel. A completion for an entry
that is not valid is ignored and pulses ``err_cpl``. The depth is derived in section 7.

2.4 Switch and arbiters
-----------------------

Each output has a round-robin arbiter over the inputs that may use it, with an age limit past
which a waiting input takes priority (interface specification, section 7). An output grants only
while its 4-bit credit counter is above zero. The grant logic is duplicated for each 32-bit
quarter of the flit, so that no select drives more than 32 bits. On the through path,
arbitration and switch traversal share one cycle.

2.5 Mask chain
--------------

The mask chain enters the tile from the west (``cfg_in_*``), passes one register and leaves to
the east (``cfg_out_*``). The tile shifts each valid word into its copy of the 424-bit mask
set, which holds the ten masks and the age limit. The hold flag resets to set. It is cleared only
when the end of a load has passed the tile, so no flit is hashed after a core reset before the
tile has its masks.

2.6 Planned size
----------------

The planned cell counts are these. They are estimates, and the first synthesis replaces them.

================================================= =============
Unit                                              Planned cells
================================================= =============
four input buffers                                5,400
two injection pipelines with tables of 8          8,600
switch, arbiters and output registers             6,800
mask copy, chain, credits, reset and control      2,200
repair and clock buffers                          4,000
tile                                              27,000
================================================= =============

3 Top
=====

The top holds the logic at both ends of the row and in the channels between tiles. Its units are
these, with about 15,000 cells of its own as planned.

===================== ======== =================================================================
Unit                  Clock    Place
===================== ======== =================================================================
register block        ``aclk`` west end
load engine           ``clk``  west end
west link end         ``clk``  west end
east link end         ``clk``  east end
express channel       ``clk``  over the tiles on M6, repeaters in the channels, middle stage in
                               the channel between tiles 3 and 4
reset pipeline        ``clk``  register 1 beside the ``rst_n`` pin at the middle of the row,
                               register 2 beside each tile, each end and the express middle stage
error collection      ``clk``  one register stage in each channel, into the west end
===================== ======== =================================================================

3.1 Register block
------------------

The register block is an AXI4-Lite slave on ``aclk``. It holds the master copy of the ten masks
and the age limit, the load command, the status and the sticky error bits (interface
specification, section 9). The load request crosses to ``clk`` as a level with an acknowledge
that returns as a level, and both reset to idle. Signals from the AXI domain to the core domain
are levels. Signals from the core domain to the AXI domain are held for at least two ``clk``
cycles, so that an ``aclk`` edge samples them.

3.2 Load engine
---------------

In the first cycle of a load the engine copies the master copy (424 bits) into its own registers.
It then sends the hold flag, the eight 53-bit words of the copy and the end of the load down the
chain, which enters tile 0 from the west and passes one register in each tile. A load that has
started always completes. The timeline of a requested load is given below, in ``clk`` edges
counted from the ``aclk`` edge that accepts the write of ``LOAD``.

=========================================================== ==========
Step                                                        Edge
=========================================================== ==========
request level set in the register block                     0
engine copies the master copy and sends the hold flag       1
words 0 to 7 leave the engine, one per cycle                2 to 9
end of the load leaves the engine                           10
hold flag set in tile ``t``                                 2 + t
word ``w`` shifted into tile ``t``                          3 + w + t
last word in tile 7                                         17
hold flag cleared in tile 7                                 18
acknowledge seen by the register block                      20
request and acknowledge back to idle, ``BUSY`` reads 0      22
=========================================================== ==========

The load takes 22 cycles against the bound of 40 given in the interface specification
(section 9.3). The bound, not this timeline, is what the testbench checks.

The engine's copy is not cleared by the core reset. It is refreshed from the master copy only in
the first cycle of a load that software requests, and when both resets overlap at the ports,
that is when a ``clk`` edge samples ``rst_n`` low and the last ``aclk`` edge at or before it
sampled ``aresetn`` low. The copy then takes the master copy's reset values. After each core reset the engine sends its copy down the chain again. The rule
prevents the two failures below.

.. list-table:: Failures that the rule for the engine's copy prevents
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Failure without the rule
   * - software has written part of a new mask set without a load, then a core reset occurs
     - a copy refreshed at the reset would put a half-written set into the tiles, and the
       quadrant would hash with masks that software never loaded
   * - an AXI reset returns the master copy to its reset values, then a core reset occurs
     - a copy refreshed or cleared at the core reset would replace the active set with zero
       masks, and every request would go to slice 0 of quadrant 0

At power-up both resets are asserted together for at least 16 cycles, and the copy takes the
master copy's reset values during that overlap. So the copy is known after reset, though its
registers take no reset.

3.3 Link ends
-------------

Each link end joins the row to one neighbouring quadrant. On its receive side the flit is
written from the port into a skid buffer of 6 entries. The head of
the skid buffer goes into the row (tile 0 or tile 7) when its target quadrant is this one, onto
the express channel when the target lies beyond the opposite link end, and is dropped with its
credit returned when the target lies behind it. The drop sets ``WEST_BEHIND`` or
``EAST_BEHIND``.

On its transmit side, flits from the end tile enter a transmit queue of 5 entries, and flits from
the express channel arrive in the express receive FIFO of 6 entries. A round-robin arbiter merges
the two onto the link output register, which sends only while its credit counter is above
zero. The depths are derived in section 6.

3.4 Express channel
-------------------

The express channel is two 128-bit credit-based paths between the link ends, one each way. Each
path has 130 wires: the flit, its valid and the credit that runs the other way. The top routes
them on M6 in the band that the tiles leave free (section 10.3) and buffers them in each
channel (section 10.7). A path is registered at both ends and has one pipeline stage, on flits and credits
alike, in the channel between tiles 3 and 4. The full run of about 1,100 um needs about 820 of
the 833 ps in one cycle, which leaves no margin, so the stage is part of the design from the
start.

3.5 Error collection
--------------------

Each tile pulses ``err_cpl`` and ``err_route`` from registers. The pulses travel west through one
register stage in each channel to the west end, where each is stretched to two ``clk`` cycles so
that the next ``aclk`` edge sets its sticky bit. A pulse from tile 7 passes seven channel
registers, and the east link end's flag passes the whole row. Both arrive well within the 24
cycles that the interface specification allows (section 9.2).

4 Clocks and modes
==================

The block has two clocks. ``aclk`` is made outside the block by dividing ``clk`` by two and rises
with it, so every rising edge of ``aclk`` is also a rising edge of ``clk``. The register block
alone runs on ``aclk``. The modes are these.

========= =========== ============ ============ =============================================
Mode      ``clk``     ``aclk``     ``scan_en``  Use
========= =========== ============ ============ =============================================
``func``  833 ps      1666 ps      0            functional operation
``shift`` 10 ns       10 ns        1            scan shift at 100 MHz
========= =========== ============ ============ =============================================

Setup is timed with 25 ps of uncertainty and hold with 8 ps, in both modes, with 5% OCV on data
and clock paths. Setup and hold are met at SS and hold is also met at FF. The clocks are timed as
synchronous. A path from ``clk`` to ``aclk`` or back is timed in one ``clk`` period, the
shortest distance between edges of the two clocks, and needs no exception.

5 Resets
========

5.1 Reset pipeline
------------------

Both resets are synchronous and active low, and all registers are scan flip-flops without
asynchronous reset. Control registers take the reset and data registers do not. ``rst_n`` passes
three registers before it reaches any control register. The first two are in the top. The third
is local to each unit, one in each tile and one in each of the top's ``clk`` units, so the whole
core domain leaves reset after the same edge. The registers are placed as follows.

========= ================================================== ===================================
Register  Place                                              Drives
========= ================================================== ===================================
1         beside the ``rst_n`` pin at the middle of the row  the copies of register 2, up to
          (south edge, between tiles 3 and 4)                half the row away
2         beside each tile, each end and the express middle  that unit's register 3
          stage
3         in each unit                                       the control registers of that unit
========= ================================================== ===================================

With register 1 at the middle, no wire from register 1 to a register 2 spans more than half the
row, which fits in one cycle.

``aresetn`` passes one register in the register block. What a reset of either domain alone does,
and when a port may first be used after it, is given in the interface specification, section 10.

5.2 Initial credits
-------------------

Each receiver starts returning its initial credits ``CREDIT_START_DELAY`` = 16 cycles after its
own reset ends, one per cycle. The block's partners follow the same rule, and their resets end
within 8 cycles of the block's. A credit that reaches a sender still in reset would be lost for
good, so the delay must cover the largest release skew plus the three-register pipeline. The
worst case is a receiver released 8 cycles before its sender, worked below in edges of the
receiver's ``rst_n`` for two instances of this block.

=================================================== ===============
Event                                               Receiver edge
=================================================== ===============
receiver's ``rst_n`` first sampled high             0
receiver's logic out of reset                       after 2
sender's ``rst_n`` first sampled high               8
sender's logic out of reset                         after 2 + 8
sender's credit counter first counts                11
receiver's first initial credit high                after 19
sender counts that credit                           20
margin                                              9 cycles
=================================================== ===============

The first credit is counted at edge 3 + 16 + 1 = 20, and the sender counts from edge 8 + 3 =
11. The margin of 9 cycles also covers a partner sender with up to nine more reset registers
than the block. A partner receiver with a single reset register leaves the block's sender 7
cycles of margin. A sender released first only waits for its credits, so that direction has no
hazard.

6 Buffer depths
===============

A link keeps one flit per cycle only if the receiver has one entry for each cycle of its credit
loop. The loop counts the registers from the grant that uses a credit to the first grant that can
use the same credit again. Its registers for each link kind are these.

.. list-table:: Credit loops and depths
   :header-rows: 1
   :widths: 24 46 10 10 10

   * - Link
     - Registers in the loop
     - Loop
     - Depth
     - Spare
   * - tile to tile
     - sender output register, receiver input buffer, receiver credit register, sender credit
       counter
     - 4
     - 5
     - 1
   * - core inject
     - core output register, inject buffer (I1), credit register, core credit counter
     - 4
     - 5
     - 1
   * - link end transmit queue
     - end tile output register, transmit queue, credit register, end tile credit counter
     - 4
     - 5
     - 1
   * - inter-quadrant link skid buffer
     - neighbour output register, skid buffer, credit register, neighbour credit counter
     - 4
     - 6
     - 2
   * - express receive FIFO
     - send register, middle stage (flit), receive FIFO, credit register, middle stage
       (credit), sender credit counter
     - 6
     - 6
     - 0

The spare entry of the core inject buffer allows one more register on the core's side of its
loop. The skid buffer takes its depth from the registers on both sides of the link. The block's
side holds two, the skid buffer and the credit register, and the neighbour's side at least two,
its output register and its credit counter. The 415 ps each way leaves the neighbour room for one
more register in each direction, so the skid buffer has one entry for each of the up to 6
registers in the loop. The neighbouring quadrant is another instance of this block, so its loop
is 4 and two entries are spare. A neighbour with a loop longer than 6 would run at 6 flits per
loop length.

7 Ordering table depth
======================

An ordering-table entry is busy from its allocation to the cycle after its completion. For a
target ``d`` tiles away and a home that returns the completion ``L`` cycles after it samples the
flit, the loop is counted in edges from the allocation as follows.

========================================================= ===============
Event                                                     Edge
========================================================= ===============
entry allocated, flit written into I3                     0
flit in the output register of the source tile            1
flit in the output register of the target tile            1 + 2d
home samples the flit                                     2 + 2d
completion valid                                          after 2 + 2d + L
entry cleared                                             3 + 2d + L
entry allocated again                                     4 + 2d + L
========================================================= ===============

A source keeps one request per cycle while ``4 + 2d + L`` is no longer than ``ORDER_DEPTH``.
Beyond that it runs at ``ORDER_DEPTH / (4 + 2d + L)`` requests per cycle and loses nothing. With
``ORDER_DEPTH`` = 16 the table sustains the loops below.

=========== ===================================== ======================================
``d``       Largest ``L`` at one request a cycle  Rate beyond
=========== ===================================== ======================================
0           12                                    16 / (4 + L)
1           10                                    16 / (6 + L)
2           8                                     16 / (8 + L)
3           6                                     16 / (10 + L)
4 or more   ``12 - 2d``, none from ``d`` = 7      16 / (4 + 2d + L)
=========== ===================================== ======================================

A request that leaves the row through a link end counts the link end as one tile.

The plan set 8 entries and allowed 4 to 16 after the first synthesis. That synthesis (run
``tile-synth-1``) gave 15,218 tile cells at a depth of 8, against the planned 27,000, and each
further entry of the two tables adds about 110 cells. The depth is therefore 16, the nearest to
the planned size that the tag field allows, and the deeper table also sustains one request per
cycle for homes up to three tiles away with a latency of 6 cycles.

8 Latency and throughput
========================

8.1 Latency
-----------

Latencies without contention are counted from the cycle in which the flit is valid at the input
port to the cycle in which it is valid at the output port. The registers that set them are these.

=============================== =========================================== ======== ========
Path                            Registers                                   Cycles   Limit
=============================== =========================================== ======== ========
through hop                     input buffer, output register               2        3
core injection to tile output   I1, I2, I3, output register                 4        4
=============================== =========================================== ======== ========

8.2 Throughput
--------------

Each output moves one flit per cycle, so a tile moves four flits per cycle when all four outputs
are busy. The workload shows this in a throughput phase and loads the express channel in a
separate transit phase. It runs with ``quadrant_id`` 1, so that both end tiles have legal
traffic for their outer outputs. With ``quadrant_id`` 0 or 3 one end tile's outer output has no
legal target. The traffic of each phase is this.

.. list-table:: Workload traffic
   :header-rows: 1
   :widths: 22 39 39

   * - Source
     - Throughput phase
     - Transit phase
   * - core port 0 of tile ``t``
     - one tile west, to its slice (tile 0 onto the west link)
     - as in the throughput phase, but tile 0 sends to its own filter bank
   * - core port 1 of tile ``t``
     - one tile east, to its filter bank (tile 7 onto the east link)
     - as in the throughput phase, but tile 7 sends to its own slice
   * - west link input
     - to tile 0's filter bank
     - to quadrants 2 and 3, over the express channel
   * - east link input
     - to tile 7's slice
     - to quadrant 0, over the express channel

Each link carries either row flits or express flits at one flit per cycle, never both. So one
phase cannot show both four flits per cycle in the end tiles and a busy express channel. The
flits per cycle in each phase are these.

==================== ============== ============== ================
Phase                Tiles 1 to 6   Tiles 0 and 7  Express channel
==================== ============== ============== ================
throughput           4              4              idle
transit              4              3              1 each way
==================== ============== ============== ================

Homes in the testbench return each completion ``L = ORDER_DEPTH - 4 - 2d`` cycles after they
sample the flit (10 cycles for ``d`` = 1), so each ordering loop is ``ORDER_DEPTH`` cycles long and the tables stay full while one completion returns
per cycle to each source. The workload prints ``FIGURE tile_flits_per_cycle``, the lowest tile's
flits per cycle over the steady part of the throughput phase, which must be at least 3.99.

9 Timing budgets
================

9.1 Logic budget
----------------

The flop is SDFHx1 at SS. The logic left in one ``clk`` cycle is this.

=============================================================== ==========
Item                                                            ps
=============================================================== ==========
period                                                          833
setup uncertainty                                               -25
clock-to-output of the launching flop                           about -110
setup of the capturing flop                                     about -35
5% late derate on clock-to-output and logic (about 725 ps)      about -36
5% derate on about 120 ps of clock path on each side            about -12
logic                                                           about 615
=============================================================== ==========

The clock figure is a planned estimate. It is replaced by the insertion delay that the first
clock tree gives.

9.2 Top port budgets
--------------------

The top's port budgets are taken from the mean clock arrival, and the minimum input and output
delays are zero. The budgets of the functional interfaces are these.

========================================================== =========== ======== =========
Ports                                                      Direction   Budget   Clock
========================================================== =========== ======== =========
``inj_valid``, ``inj_flit``                                in          455 ps   ``clk``
``slc_valid``, ``slc_flit``, ``flt_valid``, ``flt_flit``   out         375 ps   ``clk``
``west_*``, ``east_*``                                     in and out  415 ps   ``clk``
``s_axi_*``                                                in and out  830 ps   ``aclk``
========================================================== =========== ======== =========

The other top ports have the budgets below, each with its reason.

================================ =========== =========================== ==========================
Ports                            Direction   Budget                      Reason
================================ =========== =========================== ==========================
``inj_credit``                   out         455 ps                      returns to the cores, as
                                                                         the inject budget
``slc_credit``, ``flt_credit``   in          375 ps                      from the slice side, as
                                                                         the slice budget
``cpl_valid``, ``cpl_tag``       in          375 ps                      from the slice side, as
                                                                         the slice budget
``rst_n``                        in          416 ps                      from the chip's reset
                                                                         controller into the first
                                                                         reset register, half the
                                                                         period
``aresetn``                      in          830 ps                      from the AXI interconnect,
                                                                         as the AXI4-Lite ports
``quadrant_id``                  in          ``set_max_delay`` 1666 ps   a strap (interface
                                             without clock latency, no   specification, section
                                             hold check                  12)
``scan_in``, ``scan_out``        in and out  half period                 416 ps in ``func`` and
                                                                         5 ns in ``shift``, so that
                                                                         no path is left untimed
================================ =========== =========================== ==========================

``scan_en`` is held at 0 by case analysis in ``func`` and at 1 in ``shift``. ``quadrant_id`` has
the only timing exception (interface specification, section 12).

9.3 Tile port budgets
---------------------

The tile's inject inputs take the 455 ps of the top and the top's buffer and wire from its pin
to the tile's pin, which sits directly below it. That leaves about 280 ps inside the tile, as
worked below.

=============================================================== ==========
Item                                                            ps
=============================================================== ==========
period                                                          833
input delay at the top's pin                                    -455
top's buffer and wire to the tile's pin                         about -100
left to the tile, pin to inject buffer                          about 280
=============================================================== ==========

The tile's own timing charges its setup, uncertainty and derate against the 280 ps.

Between tiles, the sending tile uses at most 30% of the period inside the tile and the receiving
tile at most 60%, which leaves 10% for the channel wire and the skew between the two tiles'
clock pins.

=================================================== ========== ==========
Part of the tile-to-tile path                       Share      ps
=================================================== ========== ==========
sending tile, clock pin to output pin               30%        250
channel wire (12 um) and clock skew                 10%        83
receiving tile, input pin to register with setup    60%        500
period                                              100%       833
=================================================== ========== ==========

The tile's constraints follow from these shares and from the top's budgets. Tile outputs are
driven straight from their registers.

=================================================== =========== ===============
Tile ports                                          Direction   Delay at pin
=================================================== =========== ===============
``inj_valid``, ``inj_flit``                         in          553 ps
``inj_credit``                                      out         553 ps
``slc_*``, ``flt_*`` flit and valid                 out         420 ps
``slc_credit``, ``flt_credit``, ``cpl_*``           in          465 ps
``west_*``, ``east_*``, ``cfg_in_*``                in          333 ps
``west_*``, ``east_*``, ``cfg_out_*``, ``err_*``    out         583 ps
``rst_n``, ``tile_id``, ``quadrant_id``             in          333 ps
``scan_in``, ``scan_en``, ``scan_out``              in, out     half period
=================================================== =========== ===============

The slice-side figures add about 45 ps of the top's wire to the 375 ps of the top. The credits
and completions coming in take 45 ps more: at the top their paths also pay the 5% derates of the
top's clock to its reference register and to the tile's pin, about 45 ps at SS, which the tile's
own timing does not see. Flat timing of release 1.0 read ``cpl_tag[0]`` into tile 0 at -14.0 ps of
setup at SS with 420 ps (record "Project checks beside sign-off", section 9), and a tile rebuilt
with 465 ps met it with +15.0 ps on ``cpl_valid`` and +8.2 ps overall at SS (record "Clock trunk
rebuild and hold before the route", section 5). The slice and
filter outputs come straight from the output registers, so they have 413 ps from the tile's
clock edge for clock-to-output and the wire to the pin. ``rst_n`` enters the tile's third reset
register at once. ``tile_id`` and ``quadrant_id`` are static but are timed like a neighbour's
input, so that the route decode behind them stays bounded.

The top times the tiles on their timing views. A view's setup and hold at each input, and its
clock-to-output at each output, are tables over the slew at the tile's clock pin (5, 10, 40, 80,
160 and 320 ps) and at the input (5, 40, 100, 200 and 320 ps), which span the slew limit of
320 ps, each entry from a model written at that pair of slews. Setup and hold carry the tile's
5% derates, which an integrating SDC's cell derates do not reach. Clock-to-output is nominal,
since those derates scale it, and is given twice at each output under complementary conditions
on the clock pin: from the latest path, which the timer takes for setup, and from the earliest,
which it takes for hold. The top's views are written the same way. Release 1.1 run 2, on views written at ideal slews,
read the port paths into the tiles at +4.8 ps of setup at SS in the top's sign-off, while flat
timing read an input into a tile register at -6.0 ps (record "Release 1.1", section 9). On
the routed tile of release 1.1 run 3, its SS view reads 10.4 ps more setup on a falling
``flt_credit`` at a data slew of 40 ps than at 5 ps, and 6.6 ps less at a clock slew of 40 ps
than at 10 ps, so a view at ideal slews misses part of what a slow input edge costs inside the
tile. In the build of release 1.1 the FF view gave tile 7's ``east_out_flit[28]`` a falling
clock-to-output of 175.4 ps from its latest path, and hold into the east end's queue read
+19.6 ps at the top against +4.8 ps flat. Views with both arcs, written by the scripts of
release 1.2 from the same routed tile, give the earliest path 14.7 ps less, and the top's sign-off
database then reads the same path at +5.7 ps.

The views of both levels are held to the routed level by ``make check-views``, which times each
class of ports through the view and on the routed level at SS and FF, at input slews of 5 and
320 ps and output loads of 1 and 46 fF. A view may read up to 10 ps less slack than the routed
level, because its tables interpolate over slew and load and the derate on its checks is a
formula, and no more than 2 ps more, because the chip closes its timing on the view.

10 Floorplan
============

10.1 Tile outline
-----------------

The tile is about 2:1, wide east-west. Its utilization is held to 52% because the switch is
bound by its wires. Its planned outline is derived from the planned cell count below.

======================================== ========== ============ ============
Cells                                    Count      um2 each     um2
======================================== ========== ============ ============
scan flops (SDFHx1)                      5,100      0.3645       1,860
other cells                              21,900     about 0.09   1,970
tile                                     27,000                  about 3,830
======================================== ========== ============ ============

The scan flops are mostly the four input buffers (2,560 bits), the two ordering tables (688),
the output registers (516), the injection stages and the tile's mask copy (424). At 52% the
estimate needs about 7,370 um2, which at 2:1 is about 121 by 61 um. The planned outline is 125 by
62 um (7,750 um2), which reaches 52% at about 4,030 um2 of cells and so leaves about 5% for
growth.

The outline is sized from the synthesis, whose cell area replaces the estimate above. The core
area is the cell area with every flop counted as a scan flop, divided by 0.52, at 2:1. The runs
gave these outlines.

======================================== ============= ============= ======================
Run                                      Cell area     With scan     Core (die) in um
======================================== ============= ============= ======================
tile first_synthesis, 8 entries a source 2,642 um2     3,027 um2     107.8 x 54.0
                                                                     (109.9 x 56.2)
tile hold_repair, 16 entries a source    3,014 um2     3,438 um2     115.6 x 57.8
                                                                     (117.7 x 59.9)
======================================== ============= ============= ======================

The tile is smaller than planned because the injection pipelines and the switch came out at
about two thirds of their estimates. The die keeps four rows of margin all round for the pins.

10.2 Tile placement and pins
----------------------------

The tile is placed along its data flow. The injection pipelines and their tables lie under their
inject pins, the input buffers and output registers beside their pins, and the switch and
arbiters in the middle of the tile, under the M6 band. The pins are placed by interface as
follows.

=========== ================================================================= ======= =======
Edge        Pins                                                              Count   Layer
=========== ================================================================= ======= =======
north       ``inj_*`` (port 0 over the west half, port 1 over the east half),  264     M5
            scan chains 0 and 1
south       ``slc_*`` (west), ``flt_*`` (east), ``cpl_*``, ``clk``, ``rst_n``  277     M5
            and ``scan_en`` (middle), scan chains 2 and 3
west        ``cfg_in_*``, ``west_*``, ``err_*``, ``tile_id``, ``quadrant_id``  322     M4
east        ``cfg_out_*``, ``east_*``                                         315     M4
=========== ================================================================= ======= =======

Each east pin sits at the same height as the matching west pin, so the wires between tiles run
straight across the channel. The west edge has 1,291 M4 tracks, of which its 322 pins take a
quarter.

10.3 M6 band
------------

A horizontal band across the middle of the tile holds the third of the tile's M6 tracks that the
top uses for the express channel. The tile routes no signal on M6 in the band. Its M6 power
straps cross the band at their usual pitch, and the band is made tall enough for its free tracks
to be a third of the tile's M6 tracks. The planned figures are these.

=============================================================== ============
Item                                                            Value
=============================================================== ============
tile height                                                     62 um
M6 pitch                                                        0.064 um
M6 tracks over the tile height                                  968
free tracks in the band, a third                                323
express wires, 2 paths x 130                                    260
spare free tracks                                               63
M6 tracks taken by straps, 12 per 5.4 um                        14%
band height, 323 x 0.064 um / 0.86                              about 24 um
=============================================================== ============

The strap figure assumes the planned M6 pattern of one VDD and VSS pair per 5.4 um, and the
band height is set again from the grid that the power script builds.

10.4 Top row and die
--------------------

The top places the tiles in one row with 12 um channels. The west end holds the register block,
the load engine and the west link end, and the east end holds the east link end. The channels
hold the express repeaters, the error registers and, between tiles 3 and 4, the express middle
stage. The die is sized as follows.

=============================================================== ============
Item                                                            um
=============================================================== ============
eight tiles, 8 x 125                                            1,000
seven channels, 7 x 12                                          84
west end                                                        about 40
east end                                                        about 26
die width                                                       about 1,150
die height, tile and 7 um above and below                       about 76
=============================================================== ============

The end widths are planned estimates and are set from the first synthesis of the top. The 7 um
above and below the row carry the top's wires from each die pin to its tile pin and the clock
trunk. Each top pin lies directly above or below the tile pin that it serves, the scan pins of tile
chains included. The link ports sit on the west and east edges, and the AXI4-Lite ports,
``aclk``, ``aresetn`` and ``quadrant_id`` on the west edge. ``clk``, ``rst_n`` and ``scan_en`` enter
at the south edge under the middle channel, between tiles 3 and 4, where the first core reset
register and the root of the clock trunk stand. The tiles' ``scan_en`` pins are on their south
edges, so no top wire to them crosses a tile. The flow derives the tile pitch, the end widths and the die from the
tile's LEF. With the 109.9 um tile of the first synthesis (run top place_tile_views) the pitch
was 121.824 um, the channels 11.88 um, the west end 51.84 um, the east end 36.29 um and the die
1050.84 by 69.12 um. The pins of the top's
own chains are beside the west end, inputs on the north edge and outputs on the south.

10.5 Bumps
----------

The VDD and VSS bumps sit on one 50 um grid, with VDD and VSS alternating along each row and each
column. Each bump is 16 um across and feeds the M9 straps of its rail under it, two or three
straps a bump, along the 16 um of its pad. The grid over the 1,149.77 by 72.9 um die is this. The
flow writes the bump list from the floorplan and from it the feed points, one every 2 um along
each strap under a pad, and the sign-off configuration reads the committed copy of the feed
points, which the flow compares with each new floorplan.

=============================================== ===========================
Item                                            Value
=============================================== ===========================
rows                                            2, at y = 11.45 and 61.45 um
columns                                         23, at x = 24.88 to 1,124.88 um
bumps                                           46
VDD and VSS each                                23
=============================================== ===========================

10.6 Clock tree
---------------

``clk`` enters at the south edge under the middle channel. The top's own trunk carries it along the trunk
row, four rows above the core's south edge, to the eight tile clock pins and to one node for each
group of the top's registers. The tree builder builds only below the groups' taps. Each tile's
clock pin is at the middle of its south edge.

The trunk is a binary tree with its root in the middle channel, between tiles 3 and 4. Each node
stands midway between its two children, so both branches of every node have the same length and
the same repeaters. The repeaters are BUFx12f, at most 70 um apart. With the tile pitch of
129.6 um the tree to every tile pin is as follows.

================ =========================== ============ ============
Branch           Node positions (x)          Length       Repeaters
================ =========================== ============ ============
root to level 1  602.1 to 342.9 and 861.3 um 259.2 um     4
level 1 to 2     to 213.3, 472.5, 731.7 and  129.6 um     2
                 990.9 um
level 2 to leaf  to the eight tile pins      64.8 um      1
leaf to pin      beside each tile pin        short        ``n`` pin stages
================ =========================== ============ ============

Every trunk net is one span of 64.8 um, or two where a node drives both of its children, and
every tile pin sees the root and seven repeaters. The trunk nets are routed with twice the usual
spacing (a non-default rule), so that like spans see like neighbours. In release 1.0 the trunk
nets ran on M4 without the rule, and after the route the east half's stages were 18% slower than
the west half's at FF, which spread the tile pins by 29 ps.

Each leaf drives two BUFx12f beside it and nothing else: the first of its tile's pin stages and
one group buffer, from which the register groups hang as given below. Every leaf then carries
the same load. The tile pin follows the same number ``n`` of BUFx12f pin stages at every tile, which
the flow sets once for all eight pins, from the fast corner. No tile pin has a chain of its own.
The stages set the tiles' lead over the top's registers, given below.

The top's registers are grouped by position: the west end, the east end and each channel. The west
end hangs on tile 0's group buffer, the east end and channel 6 on tile 7's, and channel ``c`` on
tile ``c + 1``'s, whose pin is as far from the channel's mouth as tile ``c``'s. Each group hangs
through a node, which drives one tap for its
clock gates, one for its other registers, one for the registers in the upper half of a channel,
and one early tap. The early tap clocks the registers that capture straight from a port or from an
end tile: the link ends' skid buffers, and the queues of each end unit that the end tile's
outputs feed. The groups' taps are then balanced among themselves with chains of BUFx2 in front of
each gate and tap and each group's node, measured at SS, and an early tap is brought to its
group's latest branch less the early offset of 30 ps at SS (about 19 ps at FF). A tap that
already stands later than that keeps its place, so the skid buffers, whose clock gates drive
deeper trees than the rest of their group, can stand after the mean. The hold left on the link
inputs is padded before the detailed route (section 10.8), with one delay cell for each input bit
in front of its six skid entries. ``aclk`` runs through a copy of the clk path from the
root to the west end's node (the same cells and span lengths, folded inside the west end), so that
the two clocks scale alike between corners.

Below the taps the tree builder builds the trees. A few registers far from the rest of their tap,
such as the reset registers on the south edge, can hang on a leaf buffer 80 um away, which costs
their clock pins more slew than the limit of 60 ps at TT. Every load of a leaf that stands more
than 50 um (x plus y) from its buffer is therefore moved behind one more BUFx12f, placed halfway
between the buffer and those loads, before the taps are balanced.

The estimate below takes each trunk stage from release 1.0's routed top (sign-off parasitics, the
west half's stages at FF and the east half's at SS, which were the faster and the slower): 22.5 ps
at FF and 34.1 ps at SS, with the clock port and root 19 ps at FF and 33 ps at SS. A pin stage that
drives one BUFx12f nearby is about 13 ps at FF and 20 ps at SS.

============================================= ============ ============
Figure                                        SS           FF
============================================= ============ ============
trunk to a tile leaf, root and 7 stages        272 ps       177 ps
tile pin with ``n`` = 2 pin stages             312 ps       203 ps
tile's own insertion (view, release 1.0)       184 ps       116 ps
tile's register mean                           496 ps       319 ps
top's register mean (release 1.0 sign-off)     536 ps       342 ps
tile's lead over the top's mean                40 ps        23 ps
============================================= ============ ============

The tile's own tree scales by 0.63 from SS to FF and the top's by 0.64, so one number of pin
stages gives a lead at each corner, and both must lie in that corner's window. At FF and at SS
the lead must keep hold on the ports into the tiles, whose minimum budget is 0, and on the end
tiles' outputs into the end units, and at SS it must keep setup on the same paths. The windows
are derived in the record "Causes of the top's port hold misses". The sign-off window of
41.65 ps around the mean applies to the top's own port registers only: the tiles are macros and
count neither in the mean nor in the window. A pin stage moves the lead by about 20 ps at SS and
13 ps at FF, so the flow chooses the count nearest to the wanted lead at FF and reports the lead
at both corners.

The table gives the trunk path that neighbouring tiles share, which clock reconvergence pessimism
removal credits against the 5% derates on the paths between them. Tiles 3 and 4 part at the root.
With the root in the middle channel, some pair of neighbours must part there in any balanced tree
over a row, and the root's place keeps that pair's branches equal.

=================== ==================== ================= ==================================
Neighbours          Part at              Shared stages     Parted stages to each tile's pin
=================== ==================== ================= ==================================
0-1, 2-3, 4-5, 6-7  level 2 node          root and 6       1 and ``n``
1-2, 5-6            level 1 node          root and 4       3 and ``n``
3-4                 root                  root             7 and ``n``
=================== ==================== ================= ==================================

At FF the 5% derates on seven parted stages and two pin stages of about 200 ps cost about 20 ps on
a hop between tiles 3 and 4, against about 5 ps between tiles 4 and 5. The tile's flow repairs
hold to a margin of 16 ps for this hop.

In shift mode ``scan_en`` is held at 1 by case analysis and ``clk`` runs at 10 ns. The trunk and
the taps are the same. The tiles' chains have ports of their own (section 12), so no chain hop
crosses between a tile and the top. The hops of the top's chains between groups, on chains 32 to
34, part at the trunk like the tiles do, and are timed for hold at SS and FF with a clock-to-output
of about 70 ps at FF against the derates of their parted paths.

10.7 Express repeaters
----------------------

Each express wire runs from its link end to the middle stage between tiles 3 and 4. No cell can
stand over a tile, so the repeaters stand in the channels, and a wire from an end to the middle
stage is cut once in each of the three channels that it crosses. Every span between two cuts is
one tile pitch, 129.6 um, and so is the run from the last channel to the middle stage. The 260
wires of each half take 780 repeaters, 1,560 in all. A register in an end unit cannot drive a tile
pitch of M6 within the slew limit, and the registers that receive a wire are spread over their
unit, so each wire also has a BUFx12f just inside its end unit's edge, which sends its first span
or receives its last: 2,080 repeaters in all, and 2,080 spans between them. Each wire is given one
free M6 track of the band, spread evenly over the free tracks, and all its repeaters stand in the
cell row under that track, in one of five slots across the channel. Each span then runs along its
track from pin to pin and needs no M5 inside a channel.

The spans run on M6 inside the band. The flow's estimates use the platform's M6 values of
11.86 ohm and 0.176 fF per um. The extraction rules that sign-off reads give 11.88 ohm per um,
and 0.253 fF per um for a wire between two neighbours at the minimum spacing of 0.032 um over M5
(0.110 fF per um to each neighbour and 0.033 fF per um below), which is the usual case in a band
whose tracks are four fifths full. The table gives one stage at SS in LVT, a repeater driving its
span into the next repeater, computed by OpenSTA from the cells' Liberty tables with the span as a
distributed RC line of 20 sections.

========== ============ ====================== ====================== ======================
Repeater   Span         0.176 fF per um        0.253 fF per um        Slew limit
========== ============ ====================== ====================== ======================
BUFx4f     129.6 um     71.5 ps, slew 97 ps    91.3 ps, slew 135 ps   320 ps
BUFx6f     129.6 um     58.8 ps, slew 68 ps    73.4 ps, slew 94 ps    320 ps
BUFx12f    129.6 um     51.6 ps, slew 60 ps    63.5 ps, slew 82 ps    320 ps
BUFx4f     259.2 um     138.1 ps, slew 247 ps  184.9 ps, slew 351 ps  320 ps
BUFx12f    259.2 um     111.8 ps, slew 191 ps  145.5 ps, slew 267 ps  320 ps
========== ============ ====================== ====================== ======================

A repeater in every channel keeps each span's slew under a third of the limit. A repeater in every
other channel saves half the cells but costs 8 to 15% more delay per um and takes the slew to
within 20% of the limit, or beyond it with BUFx4f on a full band. The repeaters are BUFx12f,
13 ps faster a stage than BUFx6f. Repair may resize a repeater, but every net of a repeater is a
dont_touch net, so that repair can neither remove a repeater nor buffer a net again over a tile,
where its buffers could only stand in the margins. A net that the scan chains also take to a scan
input stays free, so that repair can mend its hold.

Each span is laid on M6 in the band at global route, in its repeaters' row of the band where that
row has a free track over every tile that it crosses, else in the nearest row that has. The global router counts only 4 of the 9 M6 tracks in each routing cell
over the tiles, so left alone it sends about half the spans round through the margins.

The cycle is 833 ps at SS, less 25 ps of setup uncertainty, with 5% OCV on every delay. A valid
ends at a clock gate (the middle stage's, or one of the six entries of the receive FIFO), whose
clock arrives well before that of the sending register, so the worst paths are the valids. The
table takes the clock arrivals and the registers' clock-to-output delay from the last whole
sign-off run (commit f30229a) and the stages from the table above at 0.176 fF per um. A stage
from an end's own logic to the first channel is about 150 um with a BUFx4f-sized driver, 81 ps.

================================================ ======================== =======================
Item                                             End to middle gate       Middle to end FIFO gate
================================================ ======================== =======================
sending register after capturing gate, less CRPR 200.5 ps                 130.9 ps
clock to output and inverter                     104 ps                   93 ps
first span, from the sending unit's own cell     85 ps                    85 ps
three repeater stages, x 1.05                    163 ps                   163 ps
write enable logic in the end unit                                        65 ps
gate setup at the arriving slew                  54 ps                    38 ps
setup uncertainty                                25 ps                    25 ps
slack left                                       +201 ps                  +233 ps
================================================ ======================== =======================

The table was made before the repeaters inside the end units' edges. Each adds one BUFx12f stage of
about 20 ps, the sending one between its register and the first span and the receiving one between
the last span and the write logic. On a full band at 0.253 fF per um the three repeater stages take
200 ps and the first span about 105 ps, which leaves +144 and +176 ps. The express channel
therefore meets the cycle with a repeater in every channel, provided that every span keeps to M6 in
the band. A span that the router takes round through a margin on M2 costs 175 ps for 170 um with
BUFx4f and 328 ps of slew, which is how the spans missed in the runs before.

10.8 Hold repair before the detailed route
------------------------------------------

The top's port paths have a minimum budget of 0, so the hold that the clock arrangement leaves
on them is padded at global route, before the detailed route. The flow's global-route stage
measures hold on the global routes with both corners loaded and pads every endpoint under its
margin with a delay cell, in up to four rounds, each routed again and measured anew. The
missing loads of one net share one cell at their middle, so that a link input bit takes one cell
in front of its six skid entries. A cell goes in only where its endpoint keeps the cell's delay at
SS and 18 ps more of setup, and each endpoint gets the largest cell that it has the setup for: an
HB2xp67 (41.7 ps at SS, 23.7 ps at FF, at a 20 ps input slew and 1.44 fF) from 60 ps of setup, an
HB1xp67 (30.5 and 16.7 ps) from 49 ps and a BUFx2 (23.4 and 13.9 ps) from 41 ps. The ports into
the tiles keep 20 to 60 ps of setup at SS, too little for an HB2xp67 alone.

The margin is the ECO stage's 8 ps, the drift of hold from global route to sign-off that the
record "Causes of the top's port hold misses" measures, and, on paths from ports, the distance at
FF between the reference register that the SDC chose with both corners loaded and the register
nearest the mean at FF alone, which sign-off chooses. The ECO stage pads the misses left after
the detailed route in the same way, on the extracted routes, and then times each of its pads with
the pad in, on the pad's unrouted wires: a pad whose path keeps less than 10 ps of setup at SS
steps down from HB2xp67 to HB1xp67 to BUFx2 until it keeps it. The grades read the pad's delay at
1.44 fF, while in front of a tile pin a pad drives 4 to 5 fF, and its slower edge raises the setup
figure that the tile's view gives over the data slew: in release 1.1 run 3 an HB2xp67 in front of
tile 1's ``cpl_tag[7]`` took 71.9 ps with a 78 ps edge, and the port path missed setup by 4.8 ps
at SS in sign-off (record "Release 1.1", section 10).

The global route's last setup repair gives ``aclk``'s paths 15 ps more clock uncertainty than the
SDC does. The register block's read path, from ``s_axi_araddr`` through the address decode into
``s_axi_rdata``, lost about 4 ps from the global routes to the extracted route, more than any
``clk`` path. A like margin on every path would take hold cells off link inputs whose setup is
then too short to pad.

11 Power grid and IR drop
=========================

11.1 Grid
---------

The tile's grid is M1 and M2 rails, vertical M5 straps and horizontal M6 straps, with its supply
pins on M6. The top's grid is M7 straps over the tiles and channels, joined to the tile pins,
with M8 and M9 above and the bumps on M9. The top routes signals up to M7.

The switch core, under the M6 band, draws the highest current of the tile, about twice the tile's
average density in the planned estimate. Its M5 straps are placed at half the pitch used
elsewhere. The drop along an M5 strap between two M6 crossings grows with the current density
times the strap pitch, so the half pitch brings the switch core back to the rest of the tile.

=================================== ================= ============ ===================
Region                              Current density   M5 pitch     Density x pitch
=================================== ================= ============ ===================
rest of the tile                    1                 5.4 um       1
switch core at the usual pitch      2                 5.4 um       2
switch core at half pitch           2                 2.7 um       1
=================================== ================= ============ ===================

The tile's IR report gives the drop in the switch core separately.

11.2 IR limits
--------------

The drops of the tile and the top add, so the limit of 3% per rail at 1.25 times power-virus
power is shared out between the levels. Sign-off judges each level at the workload's power,
so the locked limits are the shares divided by 1.25.

=========== ============================== =============================== ===============
Level       Share at 1.25 times            Locked limit at workload power  At 0.7 V, 1.25x
=========== ============================== =============================== ===============
tile        1.0%                           0.8%                            7 mV
top         2.0%                           1.6%                            14 mV
sum         3.0%                           2.4%                            21 mV
=========== ============================== =============================== ===============

A project script adds the two levels' drops per rail and scales the sum to 1.25 times.

11.3 Power windows
------------------

The power-virus activity is judged per phase of the workload. The throughput window and the
transit window are each given a separate power and IR analysis, at both levels, and the worse
result of the two must meet the limits. One window over both phases would show the express
channel at half its transit power and the end tiles at 3.5 flits per cycle, and would understate
the load.

=============== ============== ============== ================
Window          Tiles 1 to 6   Tiles 0 and 7  Express channel
=============== ============== ============== ================
throughput      4              4              idle
transit         4              3              full
both averaged   4              3.5            half
=============== ============== ============== ================

The workload prints the bounds of the windows as ``FIGURE throughput_start_ns``,
``FIGURE throughput_end_ns``, ``FIGURE transit_start_ns`` and ``FIGURE transit_end_ns``. The
sign-off configuration of each level runs once for each window.

12 Scan and clock gating
========================

The design is full scan. Chains are stitched by location by a project script and never mix
``clk`` and ``aclk`` registers. Each tile has 4 chains of about 1,300 flops. Chains 0 and 1
take the north half of the tile and chains 2 and 3 the south half, each over half the width,
with its input at the west end of its share and its output at the east end. Once the tile's
clock tree is built, each chain is reordered inside itself so that neighbouring flops hang on
the same leaf of the tree where they can, because a hop between two leaves needs hold delay. The
first and last flop of each chain stay, so its pins, length and inversion do not change. The top
has 36 chain ports, assigned as follows.

=============== ===============================================================
Chains          Registers
=============== ===============================================================
4t+3 to 4t      tile ``t`` (0 to 7)
32 to 34        the top's ``clk`` registers, in three bands of rows
35              the top's ``aclk`` registers, in the register block
=============== ===============================================================

The top's chains enter on the north edge and leave on the south, beside the west end. Each of
chains 32 to 34 runs east through the upper half of its band of rows and back west through the
lower half, so that it starts and ends beside its pins. In the first route of the top they hold 2,059, 2,060
and 2,060 flops, and chain 35 holds 533.

Each clock gate is the kit's ICG cell, whether it is instantiated through the project's clock
gate wrapper or inserted by synthesis, and its test enable is driven by ``scan_en``. In
``shift`` the gated clocks therefore run, and both clocks are at 100 MHz.

13 Verification
===============

13.1 Reference model
--------------------

A Python reference model of hash, route, ordering and arbitration is written from this
specification and the interface specification before the RTL. The testbench compares each
flit leaving the block with it, by destination, fields and order.

13.2 Bench runs
---------------

The self-checking testbench is written from the specifications by another author than the
RTL's. Its runs, which together stay under 40 seconds, are listed below. The last column names
the findings of the design review (R1 to R12, and S1 to S3 from its second reading) that each
run covers.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 56 24

   * - Run
     - Content
     - Covers
   * - ``+test=workload``
     - Power-virus workload of under 50,000 cycles, with full tables, one completion per cycle,
       alternating data and hash inputs that change with each flit. It prints
       ``FIGURE tile_flits_per_cycle`` for the throughput phase and the bounds of both power
       windows, and checks one flit per cycle on the links and, in the transit phase, on the
       express channel each way.
     - R1, R2, R3, R12, S3
   * - ``+test=latency``
     - Single flits without contention. It is the only run that prints ``FIGURE hop_cycles``
       and ``FIGURE inject_cycles``.
     - latency limits
   * - ``+test=random``
     - Random traffic to all destinations and quadrants, with random back-pressure at the slice,
       filter and link ports.
     - route, arbitration, age limit
   * - ``+test=ordering``
     - Directed collisions on one line, completions in the cycle of a compare, an allocation or
       a hold decision, full tables, and the counterexamples of the protocol models. Every
       entry of every table is also held while the same line is sent again, with each line bit
       at both values.
     - ordering
   * - ``+test=slow_completion``
     - Homes that answer later than the table covers. It checks the rate of
       ``ORDER_DEPTH / (4 + 2d + L)`` and that nothing is lost.
     - R1
   * - ``+test=mask_load``
     - Mask loads under traffic, writes during a load, and ``BUSY`` under 40 cycles.
     - mask load
   * - ``+test=core_reset``
     - Core reset in mid-traffic and during a load, injection in the first cycle that credits
       allow, a partly written mask set, and a core reset after an AXI reset. The partner models
       follow the credit rule, and an assertion checks that no buffer overflows.
     - R4, R5, S2
   * - ``+test=axi_reset``
     - AXI reset at the start, middle and end of a load, and an AXI access in the first cycle
       after it. Routing afterwards must match the whole old or the whole new mask set.
     - R6
   * - ``+test=registers``
     - Register map, strobes, SLVERR, a read and a write of one register in one cycle, and held
       responses.
     - register block
   * - ``+test=stray``
     - Stray completions, including one for the entry allocated in the same cycle, and flits
       whose target lies behind a link end. Sticky bits must be set within 24 cycles and
       cleared by writing 1. A read and a write of 1 to ``ERROR`` are placed at each
       ``aclk`` edge after a set of events in turn, so that one meets each event in its cycle.
       A write of 1 alone, then a read alone, is placed at each edge in the same way. A read at
       the setting edge that the writes show must return the bit clear, and one at any later
       edge must return it set.
     - error collection
   * - ``+test=skew``
     - Partners released up to 8 cycles before and after the block, with all credits counted.
     - S1
   * - ``+test=vectors``
     - The reference model's vectors: hash and route for four mask sets on all 16 core ports,
       and exact grant sequences, cycle by cycle, of the arbiters at several outputs and tiles.
       Each input of every slice and filter output also gets a sequence that a stuck bit of its
       wait counter would change, and the east and west outputs between tiles get sequences
       seen at the slice one tile on.
     - hash, arbitration

The tile also has a bench of its own, run as an extra bench of the tile's sign-off. It drives
flits that route back on the west and east inputs, stray completions and cycle-exact arbitration
at the age limits 3, 6, 11 and 15 on every output, since the tile's drop of a routed-back flit
cannot be reached from the top's ports.

A second bench of the top, run as an extra bench of the top's sign-off, arbitrates at the age
limit of 15. With masks that send each line to the tile in its bits 2:0, both core ports of every
tile send 24 flits to their own tile's slice port and then 24 to its filter port. While two inputs
share an output no wait counter passes 1, so no input is old and the grants must alternate
between the two core ports. The bench also checks each flit's source, destination and order and
the home credits.

13.3 Project checks
-------------------

``signoff`` judges both levels. Project scripts cover the rest, as listed below. A
check that cannot run fails.

=================================================== ==============================================
Check                                               Scope
=================================================== ==============================================
scan shift simulation                               a pattern through every chain of both levels
four-state reset simulation (Icarus)                no control output unknown after reset
flat timing                                         the top with the tile netlists and parasitics
SLVT share                                          at most 28% of cells at each level
summed IR drop                                      tile plus top at 1.25 times, per rail and
                                                    window
utilization                                         52% in the tile
skew and insertion delay                            tile clock pins against the top's registers
floorplan and scan targets (CI)                     utilization, keep-outs, pin sides, the M6
                                                    band, chains, routing layers
express spans                                       every span across a tile on M6 in the band,
                                                    slew within the limit, at global route
=================================================== ==============================================

13.4 Protocol models
--------------------

The ordering protocol is model-checked in Murphi before its RTL is written, and ``make model``
runs the models outside CI. The text below gives the models, their results, the rules that they
fixed for the RTL, what they leave out and the bench cases that their counterexamples became.

.. include:: ordering.rst
