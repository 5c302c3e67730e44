=================
Rumonge-XBAR runs
=================

1 Run table
===========

Each run that decided something is listed below with its record. Setup is read at SS and hold at
FF in the functional mode, in ps. Runs before the clock tree have an ideal clock and no hold
figure. Area is the cell area without fill and taps, or the utilization where the record gives
only that.

===================== ====== ================ ========= ========= ======== ======== ====== ===========
Run                   Level  Stage reached    Setup WNS TNS       Hold WNS Overflow DRC    Area
===================== ====== ================ ========= ========= ======== ======== ====== ===========
tile first_synthesis  tile   synthesis                                                     2,642 um2
tile first_placement  tile   placement        +23.6     0                                  51.8%
tile clock_tree 1     tile   global route     -43.4     -370      -36.1    0               about 56%
tile clock_tree 2     tile   tree, stopped    +2.9      0         RSZ-0060                 about 68%
tile hold_repair      tile   tree             +1.8      0         -9.4                     about 69%
tile first_route      tile   GDS              +3.4      0         +4.1     0        0      4,005 um2
tile first_route 2    tile   GDS              +3.4      0         +4.1     0        0      4,005 um2
tile signoff_pass     tile   sign-off         +3.4      0         +4.1     0        0      4,005 um2
top place_first       top    placement        -595.9    -73,583                            stand-in
top place_fences      top    placement        +19.4     0                                  stand-in
top place_tile_views  top    placement        -13.2     -119.4    +7.7                     3,437 um2
top place_routed_tile top    placement        +64.5     0         +9.3                     3,594 um2
tile rebuild          tile   sign-off         +3.4      0         +4.1     0        0      4,005 um2
top scan_stitch       top    placement        -267.1    -345.6    -1.1
top clock_tree 1      top    tree, stock      -640.4    -135,362  -638.7
top clock_tree 2      top    tree, balanced   -377.8    -12,855   -412.5
top first_route       top    tree, repaired   -219.5    -14,740   -215.8
top first_route 2     top    global route     -871.1    -131,433  -268.3   2,572
top first_route 3     top    GDS              -594.6    -139,138  -271.2   2,572    2,909  5,161 um2
top signoff_first     top    sign-off         -645.5              -227.8   2,572    2,940  5,010 um2
top clock_trunk 1     top    tree, repaired   -104.0    -4,196    -13.3
top clock_trunk 2     top    tree, repaired   -117.4    -3,128    -11.6
top clock_trunk 3     top    global route     -240.3    -11,733   -29.8    12
top signoff_second    top    sign-off         -330.0              -25.6    12       0      4,640 um2
top scan_hops         top    global route     -185.8    -28,977   +8.1     242
top express A         top    global route     -2.7      -3.2      -14.9    0                 4,725 um2
top express B         top    global route     -6.4      -11.1     -11.2    72                4,632 um2
top express C         top    global route     -3.1      -4.4      -12.3    1                 4,703 um2
tile scan_leaves      tile   sign-off         +0.5      0         +10.6    0        0      3,864 um2
top closure_first     top    route, stopped   -12.8     -52.3     -16.5    0        81,325
top eco_stage         top    sign-off timing  -351.4              -6.2              0
top closure_second 2  top    route, stopped   -4.9      -16.4     -40.9    210      1,102
top closure_second 3  top    route, stopped   -34.3     -136.7    -11.5    0        1,715
top closure_second 4  top    routed           -15.0     -33.7     -42.1    75       0
tile release 1.0      tile   sign-off         +0.5      0         +10.6    0        0      3,864 um2
top release 1.0       top    sign-off         +7.9      0         +2.8     75       0      4,955 um2
top trunk 1           top    routed           -14.1     -49.5     +3.7     75       0
top trunk 3           top    routed           -27.8     -186.0    -9.6     0        0
tile budget 465       tile   sign-off         +8.5      0         +12.2    0        0      3,855 um2
top trunk 4           top    global route     +0.9                +0.9     0
top trunk 5           top    global route     +1.2                -11.5    0
top trunk 6           top    sign-off, part   -4.2      -7.2      -1.2     0        0
tile release 1.1 r1   tile   sign-off         +4.6      0         +11.5    0        0      3,939 um2
top release 1.1 r1    top    sign-off         -23.7     -104.0    -4.5     0        0      4,822 um2
tile release 1.1 r2   tile   sign-off         +4.6      0         +11.5    0        0      3,939 um2
top release 1.1 r2    top    sign-off         +4.8      0         +6.1     0        0      4,883 um2
tile release 1.1 r3   tile   sign-off         +4.6      0         +11.5    0        0      3,939 um2
top release 1.1 r3    top    sign-off         +11.0     0         +7.9     0        0      4,886 um2
top 1.2 102072e       top    sign-off         +13.8     0         +7.1     0        0      4,882 um2
tile release 1.2      tile   sign-off         +4.6      0         +11.5    0        0      3,939 um2
top release 1.2       top    sign-off         +12.4     0         +7.9     0        0      4,882 um2
tile reset mend       tile   sign-off         +4.6      0         +11.5    0        0      3,939 um2
top reset mend        top    sign-off         +12.9     0         +7.9     0        0      4,882 um2
===================== ====== ================ ========= ========= ======== ======== ====== ===========

The tile runs up to the first clock tree had 8 ordering-table entries a source, and every later
run 16. The top's runs from scan_stitch on are flow figures with the scan enable free, which
counts the scan hops; ``clock_tree 1`` ran on the tile's early views and the rest on its routed
views. From ``clock_trunk 1`` on, the top has its own clk trunk and the wider west end; ``clock_trunk
2`` adds the scan order and ``clock_trunk 3`` the new grid, the shift-period setup into SI and the
repair on the global routes. ``signoff_second`` ran from a clean checkout by ``make -j2 signoff``,
and its power grid study is ``runs/top/power_grid.rst``. ``scan_hops`` stitches the top's chains by
region, so that no hop crosses a tile, and times setup into SI at the clk period in the flow again,
so its setup figures count the scan hops. The ``express`` runs are runs A, B and C of the record
``runs/top/express_repeaters.rst``, which keep every express repeater, lay the spans on M6 in the band
and give M6 its full global-route capacity; their overflow is the first global route's. The tile's
``scan_leaves`` stitches its chains along the clock leaves after the tree and repairs hold to 16 ps.
``closure_first`` puts the scan, express, clock group and ECO changes of the top together; its
figures are the flow's at global route, and its DRC count is the detailed router's after its first
pass, where the run was stopped. ``eco_stage`` is the ECO stage run on the route of f30229a, with
sign-off's timing group read on its result. The ``closure_second`` runs put the express repeaters on
their tracks with repeaters inside the end units' edges (2), the top's M6 straps in line with the
tiles' (3) and the spacing to wide metal in the track count (4); their figures are the flow's at
global route, their DRC count the detailed router's at its last pass, and runs 2 and 3 were stopped.
``release 1.0`` is the run of ``make -j2 signoff`` that release 1.0 (commit 77f73d9) was judged on
(``runs/release_1_0.rst``): its figures are sign-off's, and its overflow is the first global
route's, the same 75 edges on M7 as run 4 of ``closure_second``, which the detailed router took.
The ``trunk`` runs are runs 1, 3 and 4 of ``runs/top/trunk_rebuild.rst``, the first runs of the
release 1.1 work, each in a build folder of its own; their figures are the flow's at global route,
with both corners loaded, and their DRC count the detailed router's. ``tile budget 465`` is the
tile built again with a slice-side input budget of 465 ps; its figures are sign-off's, which
failed on two pins 2% over the slew limit. ``trunk 5`` and ``trunk 6`` are runs 5 and 6 of the same
record, from run 4's placement; ``trunk 6`` was routed and judged by sign-off's ``slack`` and
``clocks`` groups alone. ``release 1.1 r1`` is the first release run of release 1.1, ``make -j2
signoff`` on a fresh clone (``runs/release_1_1.rst``); its figures are sign-off's, and the tile's
equal those of the tile routed again with the slew margin of 45% in the trunk record.
``release 1.1 r2`` is the second release run, in section 9 of the same record. ``release 1.1 r3``
is the third release run, in section 10, the build of daaa08b on which release 1.1 was signed off.
The views of release 1.2's scripts were first judged on that build without a new layout
(``runs/release_1_2.rst``, sections 1 to 3). ``top 1.2 102072e`` is the top of release 1.2's
release run at 102072e, whose sign-off failed only on one clock pin's slew at TT (section 4 of
that record); ``release 1.2`` is that run at c2dbb0a (section 5), with the top's stages to the
detailed route built at 8f3671c and its global route's overflow; the top's hold there is
+7.860 ps. ``reset mend`` is the layout of the load engine's reset mend on the alternating
power virus (``runs/reset_mend.rst``); its top failed ``ir`` alone in both windows with one feed
point a strap under each bump, and passed in both on feed points along each bump's pad (section 6
of that record), with the same setup and hold.
Overflow is the global router's count of overflowing
edges. The top's first two placements used a
stand-in abstract of the tile, so their figures are
estimates. Records are in ``runs/tile/`` and ``runs/top/``, and the project's own checks are
recorded in ``runs/own_checks.rst``.
