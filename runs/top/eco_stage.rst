ECO stage on the routed top
===========================

The second whole sign-off of the top (record "Second whole sign-off of the
top, from a clean checkout", f30229a) missed hold by
25.6 ps at FF and 34.7 ps at SS on ports fed straight into the tiles, while
the flow's repair on the global routes had met hold with 8 ps of margin.
This record finds where the difference comes from and describes the stage
that now repairs the routed top on its extracted parasitics. Every figure
below comes from the f30229a routed database unless a run is named.

1 Cause
-------

The worst path runs from ``inj_valid[8]`` through one port buffer into
tile 4's ``inj_valid[0]``. Sign-off reads it at FF as::

    g_tile[4].u_tile/inj_valid[0] (xbar_tile)  389.03  363.44  -25.59 (VIOLATED)

The same path was timed again in OpenSTA sessions of the routed database,
each reading the SDC through the sign-off's own procedures, to separate the
possible causes.

============================================ ========= ===============================
Session                                      Hold, ps  Reference register at FF
============================================ ========= ===============================
FF alone, sign-off's extraction               -25.59   ``u_east_end/row_out_flit[119]``
FF alone, the flow's extraction               -25.59   ``u_east_end/row_out_flit[119]``
SS and FF, sign-off's extraction              -23.30   ``u_west_end/u_express_fifo/...``
SS and FF, flow libraries and flow SDC        -23.30   ``u_west_end/u_express_fifo/...``
Flow's final report (SDC written at GRT)      -16.21   chosen at the tree
============================================ ========= ===============================

The flow's and the sign-off's extractions give the same slack, and so do the
two sets of libraries. Two effects remain. With both corners loaded, the
port budget counts from the register nearest the mean at both corners
together, 2.3 ps later at FF than the one that the FF run alone picks. The
larger part is that the flow chooses its reference registers once, after the
tree, and writes them into every later SDC. After detailed routing its
chosen register arrives 7.1 ps later than the mean, which hides that much of
the miss from the flow's own report. Nothing in the flow repaired the routed
database, so the flow's last repair worked on global-route estimates and on
that stale reference, and its own final report still showed -16.2 ps on this
path, which no stage acted on.

2 Stage
-------

``flow/top/eco.tcl`` runs between the route and final stages
(``make top-eco``). It reads the route stage's filled database, sources the
constraints again on the routed trees, so that each reference register is
chosen as sign-off chooses it, extracts the parasitics with the platform's
rules, and reads them for both corners. Each endpoint whose hold slack is
under the flow's margin (8 ps) gets one HB2 delay cell in front of it, in
rounds, as long as its setup slack is at least 60 ps. The cells are put in
by database edits, the old cells stay locked while the new ones are
legalized, the global routes are updated incrementally, and every signal net
is routed again on them. The stage writes its own database, which the final
stage reads as the route's result, so that a rerun starts from the same
database.

Three first attempts failed, each in a way that shaped the stage:

- The resizer's hold repair stopped on ``g_tile[4].u_tile/inj_valid[0]`` for
  all of its 980 iterations (RSZ-0064), although that path has 106 ps of
  setup to spare at SS, and inserted 17 buffers elsewhere.
- On the extracted parasitics the resizer crashed in two sessions of three:
  once with SIGSEGV in the hold repair and once with SIGABRT in the slew
  repair. The stage therefore makes no resizer call.
- Routed again with the old wires in place, the detailed router reported
  396,546 violations a fifth of the way through its first pass. With every
  signal wire removed and the incremental global routes kept, it converges as
  a fresh route does.

A path list of OpenSTA must be read to its end before the setup slack of its
endpoints is asked for, since that query frees the paths. The first trial of
the padding crashed on this.

3 Result on the f30229a database
--------------------------------

The whole stage ran on the f30229a route stage's database with 14 threads
(``flow/top/eco.tcl`` of db88b0a, on the tile's views of f30229a). The pads
went in over four rounds::

    [INFO FLW-0991] ECO hold round 0: 499 delay cells in front of endpoints
    [INFO FLW-0991] ECO hold round 1: 89 delay cells in front of endpoints
    [INFO FLW-0991] ECO hold round 2: 3 delay cells in front of endpoints
    [INFO FLW-0991] ECO hold round 3: 1 delay cells in front of endpoints

The detailed router went from 9,751 violations after its first pass to none
after its seventh, in 61 minutes, as the route stage itself did. The stage's
own extraction before and after, with both corners:

=============================== ============ ============
Figure                          Before       After
=============================== ============ ============
Hold at FF                      -16.2 ps     +4.3 ps
Hold at SS                      -28.3 ps     +16.9 ps
Hold TNS at FF                  -740.8 ps    0
Setup at SS (the old scan hop)  -330.0 ps    -351.4 ps
Setup TNS at SS                 -17,428 ps   -19,317 ps
Slew violations                 370          383
Router violations               0            0
=============================== ============ ============

The setup figures still count the scan hop across the row that the chains
by region remove, and the slews are the express spans of that database; the
stage repairs neither.

Sign-off's timing group was run on the stage's database (before density
fill, with the constraints of db88b0a, ``signoff run --only timing``). Hold
at SS now passes, and hold at FF misses on 25 endpoints by 6.2 ps at most,
all on input ports (``inj_valid[2]`` into tile 1, the AXI addresses, the
west link's flits)::

    fail hold/func/FF: -0.006222 ns (at least 0), inj_valid[2] to g_tile[1].u_tile/inj_valid[0]; 25 of 17942 endpoints miss

================= ====================== ======================
Sign-off figure   f30229a                f30229a with the stage
================= ====================== ======================
Hold at FF        -25.6 ps               -6.2 ps (25 endpoints)
Hold at SS        -34.7 ps               met
Setup at SS       -330.0 ps              -351.4 ps
Slew at SS        370 pins, 0.893 ns     383 pins, 0.922 ns
Port window, SS   42.11 ps (limit 41.65) met
Clock slew, TT    197 ps, 69 pins        195.3 ps, 71 pins
================= ====================== ======================

The port window was met after the stage's new route moved the clock wires,
not by the pads. The clock slew stays with the old groups of that database.

The stage read hold at FF at +4.3 ps, 10.5 ps better than sign-off. Section
1 accounts for 2.3 ps of such a gap on one path, by the reference register
that is chosen with both corners loaded; the rest was not traced. The pads
stop at the flow's 8 ps margin, which leaves these ports short. Padding the ports to a margin of 20 ps, or choosing the port
budgets' reference at FF alone for the hold pads, is the next step.

Slew repair is left to the express channel's own repeaters (record "Express
repeaters on the M6 band"). The stage has not yet run inside the flow on a
database of the new top, since the first integrated run was stopped in
detailed routing (record "First integrated run of the closure").

Changes after the first run
---------------------------

Three changes followed (landed in 480587e), each tried in a
session of its own on the stage's input or result of f30229a, with two
threads.

- Port reference at FF. The stage now finds, for each clock, the register
  nearest the mean arrival at FF alone, as sign-off chooses it, and adds the
  difference between that register and the stage's own reference to the
  hold margin of every path from an input port. On the stage's result of
  f30229a the difference was 11.5 ps for ``clk`` and -0.5 ps for ``aclk``,
  close to the 10.5 ps gap above; on its input, 9.1 ps and -0.3 ps.
- Slew. The driver of each net with a pin over the limit takes the next
  size of its family and threshold voltage, by database edit, up to four
  rounds, ahead of the hold pads. On the stage's input of f30229a, 369
  drivers were upsized and 18 were left (registers, or at their largest
  size). On its result, two rounds took the pins over the limit from 383
  to 142, the rest on that route's express spans.
- A setup step that upsized every gate on the paths failing at SS was
  tried and not taken: on the stage's result of f30229a it took setup at
  SS from -351.4 to -537.6 ps after one round and -449.6 ps after two,
  since each larger gate loads the stage before it.

A new detailed route of only the nets on changed cells, the others keeping
their wires, was tried on the stage's input of f30229a (888 cells added or
changed, 1,716 nets) and stood at 381,366 violations a fifth of the way
through the router's first pass, as with every wire left in place. The
stage therefore still routes every signal net again, about an hour.
