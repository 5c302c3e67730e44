Hold repair and the outline for 16 table entries
================================================

1. Run
------

The third run of ``make tile-cts`` took the RTL with 16 ordering-table entries
a source. Synthesis gave 3,014 um2 of cells and 5,819 flops, against 2,642 um2
and 5,287 before, and the placed tile reached 59.1% on the old outline of
5,820 um2.

Nearly every scan input needed hold delay. The chains run from QN straight to
SI, and neighbours in a chain often hang on different branches of the tree
(a gated entry beside a free control register), which are up to 55 ps apart
at FF::

    [INFO RSZ-0046] Found 5136 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3913 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

2. Fix
------

``flow/tile/post_cts.tcl`` frees the delay cells HB2xp67 to HB4xp67 for the
hold repair after the tree, which the platform's ``*xp*`` pattern bars, and
raises the resizer's buffer budget to 40% of the instances. Each delay cell
does the work of two to four BUFx2.

The outline is sized again at 52% from synthesis with the scan flops, as
the specification derives it: 3,438 um2 over 214 rows by 2,140 sites (115.56
by 57.78 um of core, die 117.72 by 59.94 um). The pins, the grid and the
express band follow the outline by script.

3. Results
----------

The table compares the run that stopped, the one that freed the delay cells
on the old outline, and the one on the new outline.

================================  ===============  ===============  ===============
Figure                            BUFx2 only       HB cells freed   New outline
================================  ===============  ===============  ===============
Utilization after placement       59.1%            59.1%            51.6%
Setup WNS, SS, before repair      -31.6 ps         -31.6 ps         -14.3 ps
Setup WNS, SS, after repair       +2.9 ps          +1.8 ps          +1.4 ps
Hold endpoints before repair      5,136            5,136            5,223
Hold WNS, FF, before repair       -58.0 ps         -58.0 ps         -50.9 ps
Hold cells inserted               3,913, stopped   3,229            3,288
Hold WNS, FF, after repair        -19.9 ps         -9.4 ps          +0.6 ps
Area added by repair              +7.8%            +9.0%            +9.1%
================================  ===============  ===============  ===============

On the old outline, the ten hold misses left were inject buffer D pins, fed straight from
``inj_flit`` with a minimum input delay of zero. Their setup window is the
narrow one of the clock gate enables, so repair could not add delay there.
On the new outline, with shorter wires at the north edge, every hold check
meets the SDC, and a few stay inside the 8 ps margin::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    worst slack min 0.6

4. Not settled
--------------

About 3,200 hold cells is a tenth of the tile's area. Stitching each chain
along the leaves of one branch of the tree would cut most of them, and is
left for the scan script.
