Scan swap and stitch at the top
===============================

The top's 6,712 registers are swapped to scan flops after the floorplan and
stitched into chains 32 to 35 after global placement, by the scripts that
the tile uses (``flow/common/scan_swap.tcl`` and
``flow/common/scan_stitch.tcl``). The first three attempts ran on the
early views of the tile (from its built tree, ``make tile-abstract-early``)
and each stopped in the hook.

1. The swap counted the tile instances as registers without a scan twin,
   since the tile's Liberty view has a clock pin::

       [ERROR FLW-0912] Registers without a scan twin: {g_tile\[0\].u_tile (xbar_tile)} ...

   Hardened blocks are now left out of that test.

2. The stitch stopped on the clk chains::

       [ERROR FLW-0939] Chains on clk mix edge-to-edge pins (32) and same-edge pins
         (0 1 4 5 8 9 ...), die middle at 36450

   Timing-driven global placement had put buffers on the tile chains'
   ``scan_in`` ports, so the tile chains no longer reached a tile directly and
   were taken as the top's own. The same script run on the database before
   global placement had found chains 32 to 35 alone. A chain now belongs to
   a block when its input reaches the block through buffers too.

3. With that fix the chains were stitched, each over a share of the clk
   registers from west to east, out through the north half of its share
   and back through the south half. The share of chain 34 ends 700 um east
   of its pins at the west end, and the placed design showed it::

       u_east_end/u_queue/g_entry[3].data[71]$_DFF_P_/SI  required 760.31  actual 1314.98  slack -554.67
       scan_out[34] (output)                              required 392.00  actual  946.30  slack -554.30

   Chains that enter on the north edge and leave on the south now take
   bands of rows instead, north to south. Each runs east through the upper
   half of its band and back west through the lower half, so that it starts
   and ends beside its pins.

==========  ======  ========  ===========
Chain       Clock   Flops     Inversion
==========  ======  ========  ===========
32          clk     2,059     odd
33          clk     2,060     even
34          clk     2,060     even
35          aclk    533       odd
==========  ======  ========  ===========

Chain 35 holds the register block's aclk registers. None of the changes
alters what the tile's run does, since the tile has no hardened block and
its chains start and end on one edge.
