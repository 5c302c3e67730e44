Clock trees of the top
======================

The top's trees were first built by the stock tree builder on the tile's
early views (from its built tree) and measured before any repair, at SS with
placement parasitics, the way the SDC measures the mean arrival. Each
measurement below ran in a session of its own on ``3_place.odb``.

1 Stock tree
------------

The builder put the eight tile clock pins and the 44 clk clock gates on one
tree and the 326 ungated clk sinks on another, and built the aclk tree on
its own::

    [INFO CTS-0011]  Clock net "clk" for macros has 52 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 326 sinks.
    [INFO CTS-0011]  Clock net "aclk" for macros has 10 sinks.

The path to a tile pin ran through eleven BUFx12f, most of them 20 um
apart, and tile 3 took eight more delay buffers. The registers came out as
follows.

===========================  ==============  ==================
Sinks                        Number          Latency at SS
===========================  ==============  ==================
tile clock pins              8               440 to 487 ps
clk registers, mean          6,179           759 ps
aclk registers, mean         533             132 ps
===========================  ==============  ==================

With the tile's own insertion delay (148 ps in the early view), the tiles'
registers ran about 150 ps ahead of the top's, the clock gates about as
early as the tile pins, and the aclk registers 630 ps ahead of the clk
registers of the west end, which exchange data with them every cycle. Before
repair the worst setup slack was -640 ps and the worst hold slack -639 ps,
with a setup TNS of -135,362 ps.

Changing the builder's settings did not change this. With
``-balance_levels`` the latencies were the same to 0.1 ps; with
``-no_insertion_delay`` the tile pins stayed at 432 to 492 ps; a buffer
distance of 60 um or clusters of 20 moved them by under 20 ps.

2 Balance after the tree
------------------------

``flow/top/balance_clocks.tcl`` runs after the tree and before the
constraints are read on it. It adds chains of BUFx2 in rounds until each
group lands within half a buffer of its target:

- each clock gate, so that its registers meet the mean of the ungated
  registers of the same clock within 100 um;
- each tile clock pin, so that pin plus insertion delay meets the mean of
  the top's clk registers;
- the aclk root, so that the aclk registers meet the mean of the west end's
  clk registers.
