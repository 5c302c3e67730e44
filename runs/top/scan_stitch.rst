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

3. With that fix the chains were stitched as planned.

==========  ======  ========  ===========
Chain       Clock   Flops     Inversion
==========  ======  ========  ===========
32          clk     2,059     odd
33          clk     2,060     even
34          clk     2,060     even
35          aclk    533       odd
==========  ======  ========  ===========

Chains 32 to 34 share the clk registers by location from west to east.
Each runs east through the north half of its share and back west through
the south half, so that it starts and ends beside its pins at the west
end. Chain 35 holds the register block's aclk registers. Neither change
alters what the tile's run does, since the tile has no hardened block.
