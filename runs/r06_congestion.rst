r06: what lies under the crowded gcells, and three placements that tested it
===========================================================================

Runs r02 and r04 left the congestion target (at most 2% of gcells above 90%
usage on each of M2 to M5) missed on M2 and M3 and explained it by pin density,
without a count. This run counts first. ``make congestion-count``
(``scripts/congestion_count.tcl``) reads a global route, measures every gcell
as the project's check does, and reports the cell density and pins under the
crowded gcells, the modules of their cells and of the nets routed through
them, the crowded share over scan flops and elsewhere, and the share by the
number of tracks left to wires. ``scripts/density_picture.py`` draws cell
density beside the crowded gcells of M2 and M3.

The count
---------

The global route of run r05 (density 0.56, 8,038 um2 of standard cells)
holds 7,487 crowded gcells on M2 and 4,192 on M3. The density under them,
taken over a window of 5 x 5 gcells, is 0.57 on M2 and 0.48 on M3, against
0.51 for the average bin of 4 x 4 gcells that holds cells, so the crowded
gcells are not where the placement is densest::

    congestion_count: M2 crowded gcells 7487, 5 x 5 window: density 0.57, 13.0 pins per um2
    congestion_count: M2 over scan flops   29536 gcells,  5958 crowded (20.2%)
    congestion_count: M2 elsewhere         50089 gcells,  1529 crowded ( 3.1%)
    congestion_count: M2 0-3 tracks free    2746 gcells,  2086 crowded (76.0%)
    congestion_count: M2 4-6 tracks free   11743 gcells,  3118 crowded (26.6%)
    congestion_count: M2 7+  tracks free   65136 gcells,  2283 crowded ( 3.5%)
    congestion_count: M3 over scan flops   29544 gcells,  2027 crowded ( 6.9%)
    congestion_count: M3 elsewhere         49943 gcells,  2165 crowded ( 4.3%)

Four crowded M2 gcells in five lie over a scan flop. ``SDFHx1``, the flop
of 10,856 of the block's registers, carries its D, SE and SI pins and four
obstructions on M2, which take about five of the seven M2 tracks across its
1.35 um. A gcell over a bank of flops keeps one to six tracks for wires, and
the flop's own pin nets fill them. Away from flops, 3.1% of the M2 gcells are
crowded. The cells under crowded M2 gcells are 49% engine rows, message and
control, 12% ``u_tree_stage`` and 9% add-step lanes; the nets through them
are led by the engines' ``mixed``, ``sum``, ``digest`` and ``row_d`` and the
tree's ``out_digest``. M3 is crowded about as much over flops as elsewhere,
by the vertical buses (``wr_data``, ``mixed``, ``job_msg``, ``out_digest``).

Share of crowded gcells by the density of their bin (r05)::

    density     bins   M2 crowded   M3 crowded
    0.20-0.30    141      5.2%         5.0%
    0.30-0.40    308     10.9%         6.5%
    0.40-0.50    631     14.8%         8.9%
    0.50-0.60    787     16.6%         8.7%
    0.60-0.70    564     18.9%         7.7%
    0.70-0.80    237     24.0%         5.5%
    0.80-1.50    120     28.6%        12.8%

The trials
----------

Each trial started from the r05 floorplan (same netlist) and ran placement,
the clock tree and global route in a build folder of its own, with the flow
of commit bc49781 (clock fix, slew and capacitance margins) and one change:

* r06a spreads the logic over the whole free core, at a placement density of
  0.36 against the free core's average of 0.30 at placement (7,436 um2 of
  cells in the 25,129 um2 of core outside the macros), with a hold margin of
  25 ps that was later lowered to 15 for the flow.
* r06b places at 0.40 with two sites of padding each side in global
  placement and one in detailed placement, for pin access on M2.
* r06c keeps 0.56 and gives every scan flop four sites of padding each side
  in every detailed placement, so that free M2 stands beside each flop.

The closure run r07 (density 0.56, no padding) is measured the same way.

=================== ======== ======== ======== ======== ========
figure              r05      r06a     r06b     r06c     r07
=================== ======== ======== ======== ======== ========
M2 above 90%        9.40%    8.21%    8.53%    9.34%    9.34%
M3 above 90%        5.27%    4.46%    4.34%    5.09%    5.44%
M4 above 90%        0.91%    0.67%    0.71%    0.97%    1.00%
M5 above 90%        0.75%    0.48%    0.55%    0.70%    0.64%
overflow            0        0        0        0        0
M2 over flops       20.2%    13.8%    15.8%    19.4%    20.1%
M2 elsewhere        3.1%     3.8%     3.5%     3.3%     3.0%
setup at GRT (ps)   +7.0     -39.6    -39.5    +7.7     +7.3
hold at CTS (ps)    +10.0    -31.7    +15.0    +15.0    +15.0
hold buffers (CTS)  2,099    9,248    4,217    4,764    4,560
=================== ======== ======== ======== ======== ========

Spreading took M2 down by about one point, because fewer nets cross each flop
bank, and M3 by one, but the crowding over flops stayed at 14 to 16% and the
share elsewhere rose. Both spread placements lost 40 ps of setup on
``dig_tready`` to the clock gate of the digest output
(``u_digest_tx/u_gate_out/u_icg/ENA``), whose logic moved away from the east
edge, and r06a's hold margin of 25 ps asked for 9,248 buffers and still
missed by 32 ps on shift paths that now crossed between modules. Padding the
flops left the share over them unchanged (19.4%): the tracks are taken
inside the flop, not beside it. The density pictures of r07 and r06a are
``r06_density_dense.png`` and ``r06_density_spread.png`` (density on the
left, crowded M2 and M3 gcells on the right, north at the top).

Reading
-------

The M2 miss is set by the scan flop's own M2 wiring, which covers about 37%
of the gcells at this outline. With no crowding over flops at all, the 1,529
crowded gcells elsewhere would still read 1.9%, so the target would need a
flop with little M2 or far fewer flops, neither of which the library or the
frozen RTL offers. M3 follows the vertical buses and eased only with
spreading or with a higher M3 adjustment (r04a: 4.5%), which cost M2. The
flow keeps density 0.56 without padding, which keeps setup, and the miss
stays in ``signoff/pending`` with the figures of r07. Not tried: a cell
region for each engine, and RTL that registers fewer bits.

Correction
----------

The reading above was wrong about the library. Its standard-cell LEF offers
scan flops with less M2 than ``SDFHx1``: ``SDFHx4`` has only its SE pin
(0.35 um) and two obstructions on M2, and ``DFFHQNx1`` to ``x3`` have three
obstructions and no M2 pin, so a flop without a scan input and a scan mux of
its own (``AO22x1``, whose pins are all on M1) would do. Both were tested in
run r11 (``r11_scan_trials.rst``).
