r11: scan flops with less M2, and two trials against M3
========================================================

Run r06 counted four crowded M2 gcells in five over scan flops and read that
the library offered no flop with less M2. It does (correction in
``r06_congestion.rst``). Two trials tested that cause, each from the frozen
netlist and the floorplan, density and flow of release 1.1 (run r10), in a
clean checkout and a build folder of its own, changing only the scan cell:

* a (commit 3083a97): every ``DFFHQNx1`` to ``x3`` becomes ``SDFHx4``. Its
  M2 holds the SE pin (0.35 um) and two obstructions, where ``SDFHx1``
  holds the D, SE (1.0 um) and SI pins and four obstructions, which block
  five or six of the row's M2 tracks over a third of the cell or more.
* b (commit 38cd77b): every flop keeps ``DFFHQN``, which has three M2
  obstructions and no M2 pin, behind an ``AO22x1`` scan mux of its own
  (A1 the data, A2 the complement of ``scan_en``, B1 the scan input, B2
  ``scan_en``), whose pins are all on M1. The stitch, the floorplan check,
  the scan netlist trace and the chain cut find the chains through the
  muxes, and the check also holds every mux to ``scan_en`` and its
  complement.

Both were judged at global route with ``make congestion-count``, ``make
check-congestion`` and ``scripts/check_vt.tcl`` on ``5_1_grt.odb``. Setup,
hold and the cell figures are the flow's own metrics at the tree step and
at global route (``4_1_cts.json``, ``5_1_grt.json``). The r07 column is that
of ``r06_congestion.rst``; the r10 column was measured the same way as the
trials on run r10's own global route.

Results
-------

====================== ======== ======== ======== ========
figure                 r07      r10      a        b
====================== ======== ======== ======== ========
M2 above 90%           9.34%    9.31%    7.06%    6.88%
M3 above 90%           5.44%    5.45%    4.83%    5.35%
M4 above 90%           1.00%    1.01%    0.72%    0.75%
M5 above 90%           0.64%    0.60%    0.68%    0.96%
overflow               0        0        0        0
M2 over scan flops     20.1%    20.0%    10.7%    9.3%
M2 elsewhere           3.0%     3.0%     4.3%     5.0%
M3 over scan flops     \-       7.2%     5.4%     6.7%
M3 elsewhere           \-       4.4%     4.4%     4.3%
setup at GRT (ps)      +7.3     +12.3    -0.1     -12.6
hold at GRT (ps)       \-       +14.9    +15.0    +14.9
hold buffers, tree     4,560    4,594    8,330    1,020
hold buffers, GRT      \-       697      497      277
cells (check_vt)       \-       53,814   57,468   62,644
standard-cell area     \-       8,382    9,626    8,879
utilization            \-       48.2%    52.0%    49.7%
SLVT share             \-       21.6%    20.4%    18.6%
====================== ======== ======== ======== ========

Area is in um2 and takes in the taps. Utilization is cells and macros over
the core. The gcells over scan flops are about 37% of the core in r10 and
43 to 45% in the trials, whose flops (a) or flops and muxes (b) cover more
area.

Both cells halved the crowding over flops, and M2 fell by about 2.3 points.
The share elsewhere rose, because the trials put more cells and pins into
the same outline: a's flops are 0.32 um wider and took 3,700 more hold
buffers, and b added 10,852 muxes and a second enable tree. M3 fell only
with a, by 0.6 points. Neither trial comes near 2% on M2 or M3.

Hold, as expected, eased with the mux: the tree step found 1,563 endpoints
below the hold margin in trial b, against 3,430 in r10, and inserted 1,020
buffers, since the mux stands between one flop's QN and the next one's D on
every shift path. Trial a found 6,807 (most of them SI pins) and inserted
8,330. The mux costs setup instead: it stands on every functional D input,
and b reached global route 12.6 ps short, against a's 0.1 ps. Trial a is
lower on M2 to M5 together (3.17% against 3.34%), lower on M3 and level on
setup, and was taken through the sign-off (run r12, ``r12_sdfhx4.rst``).

Both cells cost area that the frozen outline was not sized for. The
floorplan check (``scripts/check_floorplan.tcl``, in CI) holds the placed
cells, taps and macros to the specification's 46% of the core within 2
points, and reads 48.5% for trial a (15,676 um2 at detailed placement,
against 14,732 in r10) and 47.6% for trial b (15,370 um2). Trial a
therefore misses the floorplan target and CI fails on it::

    check_floorplan: utilization 48.5%
    check_floorplan: utilization 48.5%, planned 46% within 2 points
    check_floorplan: 1 failures

The flow keeps ``SDFHx1``. Trial b stays within the target but starts its
route 12.6 ps short of setup, and its whole run (about three hours to a
verdict) was not made.

Placement of a and b (``make picture`` on ``3_place.odb``):
``r11_place_a.png`` and ``r11_place_b.png``.

M3 on trial a
-------------

M3 was counted again on a's global route, by net and by place
(``scripts/congestion_nets.tcl`` with ``VCB_LAYER=M3``, which lists the
crowded gcells of a layer by window of 20 x 40 um with the buses whose
guides cross them).
Of 3,843 crowded M3 gcells, about 600 lie in the west pin channel between
the two western SRAM columns and 970 in the band of x = 50 to 80 um, which
holds the east channel and the west end of the engines. In the west channel
the write data ``wr_data`` takes 6.8 of the gcell's wires on average: its
64 bits reach the data registers of all eight banks, and the registers sit
in the channels at their SRAM pins, so each bit runs the channel's length.
Over the west half of the engines (x = 60 to 120 um) the job bus
``job_msg`` is the largest single bus, 1.1 to 1.3 wires a crowded gcell,
since its 512 bits reach the message registers of three engines stacked
north to south. In the east, the tree SRAM's read data
(``u_tree_stage/u_pending/macro_data``, 5.3 wires a crowded gcell next to
the SRAM) and ``out_digest`` lead. M4 and M5 stay below 1% while M2 and M3
are crowded.

The router's own options were tried first on r10's tree database
(``scripts/route_option.tcl``, then ``scripts/check_congestion.tcl``), since
M4 and M5 have room. With no option the plain route read M2 8.43% and M3
5.11%; with ``-resistance_aware`` 8.42% and 5.09%. The CUGR router
(``-use_cugr``) read M2 0.00% and M3 0.13%, but M4 7.04% with 2,069 of
overflow there and 364 on M6 (2,445 in all), so it cannot serve; it also
leaves M2 with no tracks in 15,000 more gcells than the default router, so
its figures are not read the same way.

Two trials against M3
---------------------

Both start from trial a's commit and change one thing each.

* c (commit f2ae8a6, ``VCB_PIN_CHANNEL = 16.2`` in ``flow/config.mk``): the two pin channels of each tile half widen
  from 10.8 to 16.2 um, for the write-data trunks along them. Its detailed
  placement first stopped on one digest output register (DPL-0036), which the
  global placer had left over the tree SRAM, 29 um from a free row beyond
  the legaliser's reach; ``DETAIL_PLACEMENT_ARGS = -max_displacement {1000
  200}`` placed it, for that one run of ``3_5_place_dp``.
* d (commits b2fe34d to 036d45a, ``flow/engine_regions.tcl`` before global
  placement): each engine held to a column of its own, 35 x 78 um,
  west to east, so that the job bus runs across the columns on the
  horizontal layers. It never reached global route (below).

====================== ======== ========
figure                 a        c
====================== ======== ========
M2 above 90%           7.06%    6.44%
M3 above 90%           4.83%    4.64%
M4 above 90%           0.72%    0.71%
M5 above 90%           0.68%    1.17%
overflow               0        0
M2 over scan flops     10.7%    10.2%
M2 elsewhere           4.3%     3.6%
M3 over scan flops     5.4%     5.5%
M3 elsewhere           4.4%     4.0%
setup at GRT (ps)      -0.1     -11.0
hold at GRT (ps)       +15.0    +14.5
hold buffers, tree     8,330    2,048
hold buffers, GRT      497      656
cells (check_vt)       57,468   56,613
standard-cell area     9,626    9,570
SLVT share             20.4%    20.7%
====================== ======== ========

The wider channels did what they were for: the crowded M3 gcells west of
x = 40 um (the western SRAM column and its channel) fell from 594 to 419,
and ``wr_data`` from up to 6.8 to 5.9 wires a crowded gcell. Across the block M3 fell only
from 4.83% to 4.64%, since the engines and the job bus, now 10.8 um further
east, crowd as before, and M5 rose to 1.17%. Setup at global route fell
by 11 ps.

Trial d placed nothing differently at first: with the engines' cells added to
inclusive regions directly (``dbRegion addInst``, b2fe34d), and again as
exclusive fences (1990df6), the global placer ignored the regions. Both placements equalled
trial a's, and the fenced one, taken to global route, gave every figure of
trial a to the last digit. With
the members in a group of each region (``dbGroup_create`` on the region),
the placer read them and stopped at once, as an exclusive fence (37ca057) and
as an inclusive region (036d45a) alike::

    [INFO GPL-0014] Region name: engine_0.
    [INFO GPL-0015] Region area:                  2730.000 um^2
    [INFO GPL-0017] Fixed instances area:         1284.848 um^2
    [INFO GPL-0018] Movable instances area:       1615.104 um^2
    [ERROR GPL-0301] Utilization 111.760 % exceeds 100%.

The database holds only 197 tap cells in that column, so what the placer
counts as 1,285 um2 of fixed area there was not found, and the engine
columns stay untested. Larger columns would have to reach over the tile
halves or squeeze the tree stage and the digest port, and were not tried.

Reading
-------

The scan flop was the largest single cause on M2, and swapping it took M2
from 9.31% to 7.06% (a) or 6.88% (b). What remains on M2 is spread: 4.3%
of the gcells away from flops are crowded in trial a, against 3.0% in r10,
because the same outline now holds 7% more cells. M3 follows the buses that
the floorplan makes vertical (the write data along the pin channels, the job
bus down the stack of engines, the tree SRAM's read data and the tree's
digests towards the digest port), and the router fills M3 while M5, the
other vertical layer, stays near 1%. Widening the channels eased their own
gcells but not the block's share, and the engine columns could not be
placed. The global-route target stays missed: the best trial at global route
is c (M2 6.44%, M3 4.64%), which lost 11 ps of setup and, built on trial a,
shares its utilization miss. The flow and the release keep r10's
``SDFHx1`` (M2 9.31%, M3 5.45%).
