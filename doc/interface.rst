=======================================
Rumonge-XBAR interface specification
=======================================

1 Design
========

Rumonge-XBAR carries requests from the 16 cores of one quadrant to their home LLC slice or
snoop-filter bank, in this quadrant or in another one. It is a row of eight switch tiles, west
to east, with an AXI4-Lite register block, a mask load engine and two inter-quadrant link ends.
Every request is one 128-bit flit. Every flit link is credit based. This document gives what is
seen at the ports and registers of ``xbar_top`` and of the hardened tile ``xbar_tile``, and the
outcome wherever two requests can meet on one address or resource.

2 Clocks and resets
===================

The block has two clocks and two resets, listed in the table below.

=========== ========================================= ========== ==========
Port        Function                                  ``func``   ``shift``
=========== ========================================= ========== ==========
``clk``     core clock                                833 ps     10 ns
``aclk``    AXI4-Lite clock, ``clk`` divided by two   1666 ps    10 ns
``rst_n``   core domain reset, synchronous, low       \-         \-
``aresetn`` AXI domain reset, synchronous, low        \-         \-
=========== ========================================= ========== ==========

``aclk`` is made outside the block from ``clk`` and rises with it, so every rising edge of
``aclk`` is also a rising edge of ``clk``. Signals from the AXI domain to the core domain are
levels. Signals from the core domain to the AXI domain are held for at least two ``clk`` cycles.

Each reset must be asserted for at least 16 cycles of its clock. At power-up both resets must be
asserted together for at least 16 ``clk`` cycles. Edge 0 of a reset is the first rising edge at
which the reset port is sampled high. Inside the block ``rst_n`` passes three registers, so the
core domain leaves reset after edge 2. ``aresetn`` passes one register, so the AXI domain leaves
reset after edge 0 of ``aclk``. Its ready and valid outputs are low from the second ``aclk`` edge
that samples ``aresetn`` low.

3 Flit format
=============

The core supplies the opcode, the address and the payload. The injecting tile overwrites the
source, tag and destination fields. The fields are these.

=========== ========= ==========================================================
Field       Bits      Content
=========== ========= ==========================================================
opcode      3:0       request type; bit 3 set marks a coherent request
source      9:4       quadrant (9:8), tile (7:5), core port (4)
tag         13:10     ordering-table entry of the source
destination 19:14     quadrant (19:18), tile index (17:15), class (14: 0 slice, 1 filter)
address     67:20     physical address; the line address is bits 67:26 (address 47:6)
payload     127:68    request attributes, carried unchanged
=========== ========= ==========================================================

4 Hash and route
================

4.1 Hash
--------

The injecting tile forms the slice number ``S`` and the filter number ``F``, 5 bits each, from
the 42-bit line address ``A``. Bit ``i`` of ``S`` is the parity of ``A & SLICE_MASK[i]`` and bit
``i`` of ``F`` is the parity of ``A & FILTER_MASK[i]``. A coherent request (opcode bit 3 set)
takes ``F`` and class 1, and any other request takes ``S`` and class 0. Bits 4:3 of the number
are the destination quadrant and bits 2:0 the destination tile.

4.2 Route
---------

The quadrants form one east-west line, quadrant 0 at the west end. A tile with quadrant
``q`` and tile index ``t`` sends a flit with destination quadrant ``dq`` and tile ``dt`` as the
table below gives. Tile 0 lies at the west end of the row.

=============================== ==========================================
Condition                       Output
=============================== ==========================================
``dq > q``                      east
``dq < q``                      west
``dq = q`` and ``dt > t``       east
``dq = q`` and ``dt < t``       west
``dq = q`` and ``dt = t``       slice port (class 0) or filter port (class 1)
=============================== ==========================================

A flit never turns back. A flit that arrives on a tile's west input and routes west, or on its
east input and routes east, is dropped, its credit is returned and the tile's ``BEHIND`` error bit
is set. For a flit valid at the tile input in cycle ``c``, the credit and the tile's ``err_route``
pulse come in cycle ``c + 2``.

A link end receives flits from the neighbouring quadrant. The west link end sends a flit with
``dq = q`` into tile 0, a flit with ``dq > q`` onto the express channel to the east link end,
and drops a flit with ``dq < q``, returning its credit and setting ``WEST_BEHIND``. The east link
end does the same mirrored, into tile 7 and onto the express channel to the west link end, and
sets ``EAST_BEHIND``. The west link's transmit side merges flits leaving tile 0 westward with
express flits from the east link end, round robin, and the east link's does the same for tile 7.

5 Flit links and credits
========================

Every flit link has a valid bit, a 128-bit flit and a credit that runs the other way. The sender
drives ``valid`` high for one cycle with a flit, and may do so only while its credit count is
above zero. The receiver drives its credit high for one cycle for each entry that frees, in the
cycle after the entry frees. Two credits are never merged into one pulse. Where two fall due in
one cycle, for instance during the initial credits, one of them is driven a cycle later, so a
credit can come late but the count is always exact. A sender resets its count to zero and adds one for each cycle that
its credit input is high. The counts that the block's receivers give are these.

============================================ ======= ============================
Receiver                                     Credits Sender
============================================ ======= ============================
core inject port (``inj_*``)                 5       core
link receive (``west_in_*``, ``east_in_*``)  6       neighbouring quadrant
tile input from a neighbour tile             5       neighbour tile or link end
link end transmit queue, from tile 0 or 7    5       tile 0 or tile 7
express receive FIFO                         6       the other link end
============================================ ======= ============================

The block's senders take as many credits as the receiver gives, up to 15. The slice and filter
ports (``slc_*``, ``flt_*``) and the link transmit ports send only on credits from the slice, the
filter bank or the neighbouring quadrant.

5.1 Initial credits
-------------------

A receiver returns its initial credits one per cycle, starting ``CREDIT_START_DELAY`` = 16 cycles
after its own reset ends. For a receiver whose logic takes its reset through ``r`` registers, the
first initial credit is high in the cycle after edge ``r + 16`` of its reset port. The block's own
receivers have ``r`` = 3, so their first initial credit is high in the cycle after edge 19 of
``rst_n``, and the remaining ones follow in consecutive cycles. Every partner (core, slice, filter bank, neighbouring quadrant)
must follow the same rule, counted from the end of its own reset, and every partner's reset must
end within 8 cycles of the block's. A credit that arrives while the sender is still in reset is
lost, and the delay of 16 cycles is chosen so that no credit arrives that early for any release
skew up to 8 cycles plus the block's reset pipeline. A valid flit at any port while the logic
behind that port is in reset is ignored.

6 Ordering and completions
==========================

6.1 Ordering table
------------------

Each core port (source) has an ordering table of ``ORDER_DEPTH`` = 16 entries, each a valid bit
and a line address. A request is given the lowest-numbered free entry, and its tag field carries
the entry index. The entry is busy until the cycle after its completion. A new request from a
source to a line that has a busy entry in the same source's table waits at the second stage of
the injection pipeline until that completion has arrived. So the requests of one source to one
line reach their home one at a time, in the order in which they were injected. Requests from
different sources are not ordered against each other, even to one line.

A request also waits while its source's table is full. A source sustains one request per cycle
only while the loop from allocation to completion, ``4 + 2d + L`` cycles for a target ``d`` tiles
away and a home that completes ``L`` cycles after it samples the flit, is no longer than
``ORDER_DEPTH``. For a longer loop the source runs at ``ORDER_DEPTH / (4 + 2d + L)`` flits per
cycle and loses nothing.

6.2 Completion return
---------------------

Each core port ``k`` has a completion channel, ``cpl_valid[k]`` and ``cpl_tag[4k+3:4k]``, on
which the home returns the tag of a finished request of that source. The channel has no
back-pressure and accepts one tag per cycle. A completion clears its entry at the end of the
cycle in which it is valid. A completion for an entry that is not valid, or with a tag of
``ORDER_DEPTH`` or more, is ignored and sets the tile's ``STRAY_CPL`` error bit.

7 Arbitration
=============

Each output of a tile has a round-robin arbiter over the inputs that may use it. The inputs are
numbered core port 0, core port 1, west, east (0 to 3). The slice and filter outputs take all
four, the east output takes 0, 1 and west, and the west output takes 0, 1 and east.

An output grants at most one input per cycle, and only while its credit count is above zero. For
each output and input a wait counter counts the cycles in which the input's head flit requests
the output and is not granted. It saturates at 15 and clears when the input is granted. An input
whose counter has reached the age limit is old. If any requesting input is old, only old inputs
compete. Among those that compete, the first at or after the round-robin pointer, in input order
and wrapping, is granted, and the pointer then moves to the input after the granted one. Counters
and pointers reset to zero. A counter also runs while its output has no credit, because the head
flit is still waiting. The age limit is the ``AGE_LIMIT`` register, 8 after reset. A tile takes
the new value at the edge that ends the cycle in which the end of a load passes it (its hold flag
is set and the incoming hold flag is clear), and arbitrates with it from the next cycle.

8 Latency and throughput
========================

Latencies without contention are these. They count the cycles from the one in which the flit is
valid at the input port to the one in which it is valid at the output port.

=================================================================== ========== ========
Path                                                                Cycles     Limit
=================================================================== ========== ========
through hop, from one tile's input to its output                    2          3
core injection to the same tile's slice or filter port              4          4
link input to the slice or filter port of the end tile at that link 4          \-
link input to the other link output, over the express channel       5          \-
core injection in the end tile to its link output                   6          \-
each further tile on the way                                        2          \-
=================================================================== ========== ========

Each tile output moves one flit per cycle, so a tile moves up to four flits per cycle. Each link
and each express path moves one flit per cycle.

9 Registers
===========

9.1 Access
----------

The register block is an AXI4-Lite slave on ``aclk`` with 12-bit byte addresses and 32-bit data.
Its ready outputs are registers. ``s_axi_awready`` and ``s_axi_wready`` are high while no write is
held and no write response is waiting. An address and data that arrive together are taken in the
same cycle, and one that arrives first is held, with its own ready low and the other ready high,
until the other comes. The
write takes effect at the edge that takes the second of the two, and the response follows in the
next cycle. ``s_axi_arready`` is high while no read response is waiting, and the read data
follows in the cycle after the address is taken. Responses are held until taken. Write strobes
select the bytes written. A read returns the registers as they were before the ``aclk`` edge
that takes its address, and a write is judged against ``BUSY`` as it was before the edge that
takes it. So a read taken in the same cycle as a write to the same register takes effect
returns the value from before the write, and a read of ``STATUS`` taken with the write that
starts a load returns ``BUSY`` as it was before that write. An access to an address that is not
listed, or that is not a multiple of four, gets SLVERR, writes nothing and reads zero. A write to
``STATUS`` gets OKAY and changes nothing. ``s_axi_awprot`` and ``s_axi_arprot`` are not used.

9.2 Register map
----------------

The registers are these. Each mask is 42 bits, in a low word (bits 31:0) and a high word
(bits 41:32 in bits 9:0). Bits that a register does not list read 0 and ignore writes.

========== ==================== ====== ===== ===============================================
Address    Name                 Access Reset Content
========== ==================== ====== ===== ===============================================
0x000      ``CONTROL``          W      0     bit 0 ``LOAD``: writing 1 starts a mask load;
                                             reads 0
0x004      ``STATUS``           R      0     bit 0 ``BUSY``: a mask load is requested or
                                             running
0x008      ``AGE_LIMIT``        RW     8     bits 3:0, the arbiters' age limit
0x00C      ``ERROR``            RW1C   0     bits 7:0 ``STRAY_CPL`` of tiles 0 to 7, bits
                                             15:8 ``BEHIND`` of tiles 0 to 7, bit 16
                                             ``WEST_BEHIND``, bit 17 ``EAST_BEHIND``
0x100+8i   ``SLICE_MASK_LO``    RW     0     slice mask ``i`` (0 to 4), bits 31:0
0x104+8i   ``SLICE_MASK_HI``    RW     0     slice mask ``i``, bits 41:32
0x140+8i   ``FILTER_MASK_LO``   RW     0     filter mask ``i`` (0 to 4), bits 31:0
0x144+8i   ``FILTER_MASK_HI``   RW     0     filter mask ``i``, bits 41:32
========== ==================== ====== ===== ===============================================

A write to a mask, to ``AGE_LIMIT`` or to ``CONTROL`` with ``LOAD`` set while ``BUSY`` is 1 gets
SLVERR and changes nothing. ``BUSY`` is also 1 while the engine resends its copy after a core
reset (section 10.1), so such a write gets SLVERR then too. A read taken at edge 4 to edge 20 of
``rst_n`` returns ``BUSY`` 1. While ``rst_n`` is low and before edge 4 ``BUSY`` is 1 only while a
requested load is unfinished, and writes are judged by it.

An error bit is set within 24 ``clk`` cycles of its event. The event of a link end's drop is the
cycle in which the flit reaches the head of its skid buffer, which under traffic can be later
than its arrival. The bit is set at one ``aclk`` edge, its setting edge, and stays set until
software writes 1 to it. Events on a bit that is already set are not counted. At the setting
edge, accesses see the bit as follows:

- a read taken at the setting edge returns the bit as it was before the edge, so clear if it had
  been cleared, and a read taken at any later edge returns it set
- a write of 1 taken at the setting edge leaves the bit set, and one taken at a later edge
  clears it

So a read and a write of 1 taken together never lose an event. Either the read returns the bit
set and the write clears it, or the read returns it clear and the bit stays set.

9.3 Mask load
-------------

The registers hold the master copy of the ten masks and the age limit, 424 bits. A load copies
the master copy into the load engine's own registers in its first cycle, then sends that copy
down a chain through the eight tiles, west to east, in eight words of 53 bits. The chain carries a
hold flag ahead of the words. While a tile's hold flag is set, no flit moves from the tile's
input buffers into hashing. So every flit is hashed with one whole set of masks, old or new.
Counted in ``clk`` edges from the ``aclk`` edge that takes the write of ``LOAD``, the hold flag of
tile ``t`` is set at edge 2 + ``t`` and cleared at edge 11 + ``t``, and a read taken at edge 22 or
later returns ``BUSY`` 0.
Through traffic and flits already past the input buffer keep moving during a load. A load that
has started always completes, and ``BUSY`` returns to 0 under 40 ``clk`` cycles after the write
that started it.

The load engine's copy is not cleared by the core reset. It is refreshed from the master copy
only at the start of a load that software requests, and when both resets overlap at the ports,
that is when a ``clk`` edge samples ``rst_n`` low and the last ``aclk`` edge at or before it
sampled ``aresetn`` low. The copy then takes the master copy's reset values. After every core reset the engine sends its copy into the tiles again, and until that
load has passed a tile the tile's hold flag stays set. So a core reset keeps the masks that were
last loaded, even if software has written new ones without loading them.

10 Resets
=========

10.1 Core reset alone
---------------------

``rst_n`` low with ``aresetn`` high clears the tiles, the link ends, the express channel and the
load engine's state, and drops every flit in flight. Credit counts and ordering tables are
cleared, and no completion may be returned afterwards for a request accepted before the reset.
The register block keeps its values and ``BUSY`` reads 1 while a requested load is unfinished.
After the reset the engine resends its copy, and then carries out a load that software requested
before the reset and that had not finished. Flits injected after the reset wait in their input
buffers until their tile has the masks.

10.2 AXI reset alone
--------------------

``aresetn`` low with ``rst_n`` high returns the registers to their reset values and abandons an
AXI transfer in progress. Traffic, the load engine and the tiles' masks are not affected, and a
load that has started completes. A load that was requested and has not started is dropped. ``BUSY`` reads 1 until that load has finished.

10.3 First access after a reset
-------------------------------

A flit may be sent in the first cycle in which the sender holds a credit. An AXI access may start
in the first cycle after ``aresetn`` is sampled high. The slave holds its ready signals low
until its own reset has ended, and then takes the access.

11 Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one address or resource.

=========================================== ==========================================================
Case                                        Outcome
=========================================== ==========================================================
two inputs at one output                    round robin with the age limit (section 7)
same line twice from one source             the second waits for the first's completion; order kept
same line from two sources                  order free; each source keeps its own order
completion in the cycle of a compare        the match is stored, but the hold reads the current valid
                                            bits, so the entry no longer holds a cycle later
completion in the cycle of an allocation    the completing entry is still valid in that cycle and is
                                            not given out; it is free from the next cycle
completion in the cycle of a hold decision  the flit waits that cycle and may leave in the next
completion for an entry that is not valid   ignored, ``STRAY_CPL`` set
stray completion for the entry allocated    the allocation stands, ``STRAY_CPL`` set
in the same cycle
full table                                  the next request waits in the second stage
mask load under traffic                     each flit is hashed with the whole old or the whole new set
write to a mask, ``AGE_LIMIT`` or ``LOAD``  SLVERR, no change; ``BUSY`` is 1 during the resend after a
while ``BUSY`` is 1                         core reset too
write taken at the edge at which ``BUSY``   judged against ``BUSY`` before the edge: SLVERR, no change
falls
read and write of one register in one cycle the read returns the value before the write
read of ``STATUS`` with the write that      the read returns ``BUSY`` as before the write
starts a load
error event and a read of ``ERROR`` at its  the read returns the bit as before that edge; it reads set
setting edge                                from the next read on (section 9.2)
error event and a write of 1 to its bit at  the bit stays set (section 9.2)
its setting edge
two events on one error bit before a clear  the bit is set once; events are not counted
credit and send at one output in one cycle  both counted, so the count is unchanged; an output at zero
                                            credits sends from the cycle after a credit arrives
B or R back-pressure                        the response is held; no further access of that kind is
                                            accepted until it is taken
flit whose target quadrant lies behind it   dropped at the link end, credit returned, error bit set
flit from a neighbour tile routing back     dropped, credit returned, ``BEHIND`` set
row flit and express flit at one link       round robin, order between the two streams free
row and express flits in one link receive   they leave in arrival order; a head that waits for its
buffer                                      route's credit holds the flits behind it
core reset alone, in traffic or in a load   section 10.1
AXI reset alone, in traffic or in a load    section 10.2
first access after each reset               section 10.3
=========================================== ==========================================================

12 Ports of ``xbar_top``
========================

Vectors are packed, with tile ``t`` and core port ``p`` at index ``2t+p``. The port groups are
these.

===================== ====== ============ ================================================
Port                  Dir    Width        Function
===================== ====== ============ ================================================
``clk``               in     1            core clock
``rst_n``             in     1            core domain reset
``aclk``              in     1            AXI4-Lite clock
``aresetn``           in     1            AXI domain reset
``quadrant_id``       in     2            this quadrant's number, static
``inj_valid``         in     16           core inject, flit valid
``inj_flit``          in     2048         core inject, flit ``k`` at bits 128k+127:128k
``inj_credit``        out    16           core inject, credit
``cpl_valid``         in     16           completion valid, one per core port
``cpl_tag``           in     64           completion tag ``k`` at bits 4k+3:4k
``slc_valid``         out    8            LLC-slice eject of tile ``t``
``slc_flit``          out    1024         flit of tile ``t`` at bits 128t+127:128t
``slc_credit``        in     8            credit from slice ``t``
``flt_valid``         out    8            snoop-filter eject of tile ``t``
``flt_flit``          out    1024         flit of tile ``t`` at bits 128t+127:128t
``flt_credit``        in     8            credit from filter bank ``t``
``west_in_valid``     in     1            flit from the west quadrant
``west_in_flit``      in     128
``west_in_credit``    out    1            credit to the west quadrant
``west_out_valid``    out    1            flit to the west quadrant
``west_out_flit``     out    128
``west_out_credit``   in     1            credit from the west quadrant
``east_*``            \-     \-           as ``west_*``, to and from the east quadrant
``s_axi_*``           \-     \-           AXI4-Lite slave, standard signal names
``scan_en``           in     1            scan enable
``scan_in``           in     36           chain inputs, tile ``t`` chains at 4t+3:4t, top at 35:32
``scan_out``          out    36           chain outputs
===================== ====== ============ ================================================

``quadrant_id`` must have at every rising ``clk`` edge the value that it had at the edge before,
except at an edge at which ``rst_n`` is sampled low and was also sampled low at each of the four
edges before it. Its paths end only at registers of the core domain, which keep working through
the first three edges at which ``rst_n`` is sampled low (section 2) and whose clock arrives less
than one period after ``clk`` at the port, so a change under this rule reaches them only while
they are held in reset. A change settles within two periods, at the latest by edge 1 of
``rst_n``, before the core domain leaves reset after edge 2, and the functional constraints
therefore bound these paths to 1666 ps without clock latency and check no hold on them.

13 Ports of ``xbar_tile``
=========================

The tile has the same groups for one tile, listed below, and takes no parameter override. Its
index comes from ``tile_id``.

===================== ====== ====== ================================================
Port                  Dir    Width  Function
===================== ====== ====== ================================================
``clk``, ``rst_n``    in     1      clock and reset, ``rst_n`` already registered twice
``tile_id``           in     3      tile index, tied at the top
``quadrant_id``       in     2      quadrant number
``inj_valid``         in     2      core inject of ports 0 and 1
``inj_flit``          in     256
``inj_credit``        out    2
``cpl_valid``         in     2      completion return of ports 0 and 1
``cpl_tag``           in     8
``slc_*``, ``flt_*``  \-     \-     eject ports, as at the top for one tile
``west_*``            \-     \-     link to the west neighbour tile or link end
``east_*``            \-     \-     link to the east neighbour tile or link end
``cfg_in_valid``      in     1      mask chain word valid, from the west
``cfg_in_hold``       in     1      mask chain hold flag
``cfg_in_data``       in     53     mask chain word
``cfg_out_*``         out    \-     the same, registered, to the east
``err_cpl``           out    1      one-cycle pulse, completion for an entry that is not valid
``err_route``         out    1      one-cycle pulse, flit from a neighbour tile dropped
``scan_en``           in     1      scan enable
``scan_in``           in     4      chain inputs
``scan_out``          out    4      chain outputs
===================== ====== ====== ================================================

The mask set is sent as eight 53-bit words, word ``w`` holding bits ``53w+52:53w`` of the set,
word 0 first. Bits 41:0 of the set are slice mask 0, each further 42 bits the next slice mask
and then filter masks 0 to 4, and bits 423:420 the age limit. The tile shifts each valid word into
its copy and keeps its hold flag set from reset until the end of a load has passed it. The load
engine's hold flag resets to set, rises at least one cycle ahead of word 0, stays set with every
word and falls in the cycle after word 7.

14 Scan
=======

Every register is a scan flip-flop. In the ``shift`` mode ``scan_en`` is 1 and both clocks run at
100 MHz. In ``func`` ``scan_en`` is 0. Chains never mix ``clk`` and ``aclk`` registers. Chains
32 to 34 hold the top's ``clk`` registers and chain 35 its ``aclk`` registers.
