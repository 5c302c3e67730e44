First synthesis of the tile
===========================

1. Run
------

The complete tile RTL was synthesized with ``make tile-synth`` (Yosys with
``read_slang``, ``SYNTH_HIERARCHICAL=1``, ``SYNTH_MINIMUM_KEEP_SIZE=0``, empty
``ADDER_MAP_FILE``, ``SYNTH_ARGS=-noabc``, ABC speed script at 833 ps, SS
libraries, ``ASAP7_USE_VT = LVT RVT SLVT``, DFFHQx4 excluded). Hierarchy is
kept to the smallest module, so every cell is counted in its unit. The counts
come from ``synth_stat.txt`` and include each unit's clock gates.

2. Cells by unit
----------------

The table compares the synthesized units with the plan's estimates.

=====================================================  =======  ==========  =====  ===========
Unit                                                   Cells    Area (um2)  Flops  Plan cells
=====================================================  =======  ==========  =====  ===========
Core input buffers ``g_inject[0..1].u_buffer``         2,464    523.2       1,322
Neighbour input buffers ``u_west_buffer``, ``u_east``  2,598    546.6       1,370
Four input buffers together                            5,062    1,069.8     2,692  5,400
Injection pipelines ``g_inject[0..1].u_inject``        5,764    940.2       1,480  8,600
Switch, arbiters, output registers ``u_switch``        3,379    471.5       677    6,800
Mask chain, reset, credit start, error flags           1,013    160.2       438    2,200
Tile                                                   15,218   2,641.6     5,287  23,000
=====================================================  =======  ==========  =====  ===========

Each injection pipeline holds its hash (855 cells), its ordering table of 8
entries (912 cells) and the I2 and I3 registers with the route decode (1,115
cells). The plan's further 4,000 cells for repair and clock buffers come on
top in placement and clock tree synthesis.

There are 47 clock gates (ICGx1), all from the RTL's wrapper. Every flop is
DFFHQNx1, which has the scan twin SDFHx1. The floorplan's dead-logic pass
then removes 172 flops whose outputs reach nothing, so 5,115 are swapped to
scan flops. SLVT cells are 4,936 of 15,218
(32.4%), above the specification's 28%. Sequential cells are 58% of the area.

3. Outline
----------

The scan swap adds 0.0729 um2 to each of the 5,287 flops, which gives 3,027
um2. At 52% this needs a core of 5,821 um2, 2:1 wide: 200 rows of 0.27 um
(54.0 um) by 1,996 sites of 0.054 um (107.784 um). Four rows of margin on
every side make the die 109.944 by 56.16 um. The plan's 125 by 62 um was
sized for 27,000 cells, and the tile is smaller because the injection
pipelines and the switch came out at two thirds of their estimates.

The die holds 877 M6 tracks, so the express band must keep at least 293 free
tracks, which covers the channel's 260 wires.

4. Open points
--------------

The SLVT share must come down before sign-off. ABC picks SLVT wherever it is
fastest, so the next synthesis should map with LVT and RVT only and leave
SLVT to the placer's repair on the paths that need it.
