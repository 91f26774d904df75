r16: release 1.3, the registered core reset of the status snapshot
===================================================================

Run r16 was built in a fresh clone of main with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``, restarted from the stage whose
script had changed: synthesis to GDS, the ECO stage, the sign-off, and the
ECO stage's shift pass with a second sign-off. Its RTL is that of commit
9101fc1, the one change after the freeze: the control registers' status
bits and count (``status_rst``) and the snapshot crossing's held copy
(``held_rst``) clear from the core reset registered once on ``core_clk``.
Synthesis and placement ran at 9101fc1; the clock-tree hook stopped twice
(below) and the flow went on from the placed database at b9b4732, whose
other changes since 9101fc1 are to documents.

Cause and fix
-------------

``rst``, the core reset synchronizer's output, is cleared straight from
``core_rst_n``, so it rises at any time within a ``core_clk`` cycle, and the
constraints bound its wire to one period from the pin without timing it
against the clock. ``held_status`` and ``held_count`` took it as synchronous
data and are clocked only at a capture (``u_gate_held``, about one edge in
27). A capture edge that the reset reached inside its window could load some
bits live and clear others, and the mixed word went to the ring side as a
whole snapshot until the next one, about 24 ns later. The status registers
feed that capture a cycle later and took ``rst`` in the same way. Each group
now clears from a single register that samples ``rst``, so every bit of the
group sees one value: a capture at the first edge after the pin fell takes
the status from before the reset, whole, one at the second that or zero, and
later ones zero. No other register in the RTL takes either reset as
synchronous data behind a clock gate.

The reset skew unit bench (``tests/unit/reset_skew``) gives every register
of yosys's gate netlist of ``ctrl_regs`` and ``vcb_snapshot_cdc`` its own
reset arrival, 1 to 800 ps after the synchronizer, and aims 400 resets at
capture edges (seed 1):

============================================ ====================== ==================
                                             registers clear from   registered copies
                                             ``rst`` (before)       (9101fc1)
============================================ ====================== ==================
snapshots inside the spread of reset arrival 215                    189
mixed words among them                       174                    0
result                                       54,299 passed, 190     50,921 passed, 0
                                             failed                 failed
============================================ ====================== ==================

The control unit bench's two checks of the old rule were rewritten to the
new one, and the count proof clears from the checker's own registered copy
of ``rst`` (with the count clearing straight from ``rst``, the proof fails
at depth 4).

The route
---------

Synthesis gave 46,300 cells (release 1.2: 46,301). The clock-tree hook
stopped first at the buffer for a lone register inside
``g_engine[1].u_engine`` (``insert_buffer made no vcb_clkbuf_lone_0``): the
database keeps the brackets of such names escaped, which ``get_full_name``
drops, so ``findInst`` missed the new buffer (9d7311a, b9b4732). From the
tree on, the run is the flow of b9b4732. After the tree's repair setup read
-5.4 ps at ``u_digest_tx/u_gate_out/u_icg/ENA`` (from ``dig_tready``, as in
r13), and -5.0 ps at global route, with no overflow and 6.76% of M2 and
5.65% of M3 gcells above 90% usage (``check_congestion.tcl`` on
``5_1_grt.odb``). The detailed route ended clean in nine iterations (24,279,
4,582, 3,589, 301, 70, 26, 4, 4, 0 violations), 83 minutes on 8 threads,
peak 26.5 GB. The flow's final report read setup +6.3 ps.

ECO stage
---------

The stage's first pass, with the split rule of b9b4732, found three nets
within 5% of the 320 ps slew limit. Two were tile-buffer ``read_data``
flops (``DFFHQNx1``) each driving its scan neighbour beside it and one load
about 97 um away (``u_half_b_bank0/_064_`` 335.8 ps, ``u_half_b_bank1/_045_``
311.1 ps); the third was a 102-load job-bus net (304.9 ps). The split put a
``BUFx10`` at each far load, so the flop still drove the long wire, and the
second pass read ``_064_`` at 342.8 ps, over the limit::

    eco: net u_tile_buffer/u_half_b_bank0/_064_, 2 loads, 342.8 ps: 2 groups of 1 1
    eco:   group 1, 1 loads, to eco_split_1 (BUFx10_ASAP7_75t_L) at 21.22 115.97

That pass was stopped. With db1544b a split's buffer stands on the way from
the driver to its group, at most 10 um from the driver, and both passes ran
again from the route: the first put the three buffers within 10 um of their
drivers and routed clean in seven iterations (817, 438, 438, 5, 3, 3, 0
violations; 42 minutes on 8 threads beside a CI run, peak 27.6 GB). The
second pass then found no net near the limit, no slow clock pin, no setup or
hold miss and nothing to change::

    eco: start, extracted parasitics
    worst slack max 6.1
    worst slack min 6.6
    eco: 0 pins on 0 nets above 304.0 ps of slew
    eco: 0 cells added, 0 resized, 0 nets to route again

It still ran the detailed router over the whole layout, which rerouted
parts of it (213 violations after its first iteration, then cleared).

The second pass's layout was judged first as the ``eco`` variant; the
flow's final report of it read setup +6.2 ps.

First sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` at db1544b::

    FAIL  slack        41 of 42 items passed, 248 s
            fail hold/shift/SS: -0.000965 ns (at least 0), scan_in[14] to g_engine[1].u_engine/done_tag[18]$_DFF_P_/D; 1 of 11761 endpoints miss, by 0.000965 ns in all
    SIGNOFF FAIL vcb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other item passed: the bench (14 of 14), coverage, mutants,
gate-level simulation, equivalence, the RTL match, crossings, structure,
placement, macros, grid, routing, power, IR drop, DRC, LVS, corners,
parasitics, clocks, electrical, the SDC items and the goals. The miss is a
scan input in the shift mode: ``scan_in[14]`` is launched at the budget
reference (``u_digest_tx/dig_tdata[171]``, 337.9 ps at SS) and reaches the
scan mux of ``done_tag[18]`` through ``scan_in_buffer_14`` and 11 fF of wire,
while that register's clock comes through ``u_gate_done`` at 398.0 ps::

    0.3399 v scan_in[14] (in)
    0.3744 v scan_in_buffer_14/Y (BUFx2_ASAP7_75t_L)
    0.4243 v g_engine[1].u_engine/done_tag[18]$_DFF_P__scan_mux/Y (AO22x1_ASAP7_75t_L)
    0.4253   data required time
   -0.0010   slack (VIOLATED)

The ECO stage times the functional mode only (``scan_en`` at 0), where this
path does not exist, so both passes read hold +6.6 ps and added no buffer.
The sign-off's slack check alone on the first pass's layout (``--only slack
-D variant=eco1``) read the same endpoint at -1.3 ps, so the miss comes from
the route and not from the second pass.

Shift pass and the second sign-off
----------------------------------

A session that sourced ``constraints/shift.sdc`` over the flow's SDC crashed
OpenROAD (signal 11 in ``enqueueRefPinInputDelays``, af3edf3), and one that
loaded the shift SDC alone found no path through ``scan_in[14]`` at all:
OpenROAD's timer passes no edge through a clock gate whose test enable is
held at 1, so the registers behind the gates go untimed there. With
``scan_en`` and ``test_mode`` free, as in the flow's own sessions, it read
the sign-off's miss and one more (99b45a5), and the shift pass, run on the
second pass's layout (renamed ``eco2``; the functional passes of 99b45a5 do
what those of db1544b did), buffered both at their scan muxes::

    eco: g_engine[1].u_engine/done_tag[18]$_DFF_P_/D: hold slack -4.9 ps, setup slack 271.2 ps, 2 BUFx2 at g_engine[1].u_engine/done_tag[18]$_DFF_P__scan_mux/B1
    eco: g_engine[2].u_engine/row_d[0][25]$_DFF_P_/D: hold slack -1.1 ps, setup slack 255.2 ps, 1 BUFx2 at g_engine[2].u_engine/row_d[0][25]$_DFF_P__scan_mux/B1

The route came out clean in five iterations (279, 206, 205, 3, 0; 31
minutes, peak 27.5 GB), and ``make signoff SIGNOFF_ARGS=--record`` at
99b45a5 read::

    PASS  slack        42 of 42 items passed, 610 s
    SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is this run's record. This layout is release 1.3.
The release bars, run once on it (``signoff run signoff/vcb.toml --release``,
6 threads, beside the own checks), read SIGNOFF PASS, 29 passed.

The own checks that ``make signoff`` ran after the command, each with its
spoiled twin failing: floorplan (47.6% placed, chains 678 to 679 flops),
SLVT share (18.4% of 62,819 cells), scan (16 chains shift through, 0.15%
apart) and reset pass; congestion fails as counted at global route::

    check_congestion: M2      79633       5384   6.76%         0
    check_congestion: M3      79487       4491   5.65%         0
    check_congestion: FAIL, overflow or more than 2% of gcells above 90% usage on M2 to M5

The views stopped in that ``make signoff``: ``liberty_view.tcl`` found the
driver's slew at the data inputs at 10.73 to 62.40 ps at SS and 5.01 to
28.35 ps at FF, outside the characterised 6 to 50 and 3 to 25 ps (run r14's
largest, at ``dig_tready``, were 48 and 22 ps), so the shift-mode SDCs and
the comparison were not made either. With the input slews widened to 8 to
64 ps and 4 to 32 ps (e7c19a9), ``make -j4 views`` (7 minutes) and ``make -j4
-k check-views check-views-fails`` passed on the same layout::

    compare_views: liberty SS dig_tready     hold                   view   272.8 ps | slack    44.1 ps (view)    41.6 ps (flat) | difference   +2.5 to   +2.5 ps
    compare_views: sdc func SS: 790 port checks equal to the sign-off's, 16 on shared endpoints, 0 beyond 0.5 ps, largest difference -0.01 ps
    compare_views: PASS

Every port group lies within 2.5 ps of flat timing, against 5 ps, and the
four spoiled copies of ``check-views-fails`` each failed for their reason.

================================ ================= ====================== =================
figure                           r14 (release 1.2) r16, functional passes r16 (release 1.3)
================================ ================= ====================== =================
sign-off                         SIGNOFF PASS, 28  SIGNOFF FAIL, 27       SIGNOFF PASS, 28
setup, func SS                   +3.1 ps           +6.2 ps                +6.0 ps
hold, worst                      +0.85 ps (shift   -0.97 ps (shift SS)    +7.6 ps (shift FF)
                                 FF)
hold, shift SS                   not recorded      -0.97 ps               +20.2 ps
hold, func SS / FF               +28.8 / +7.1 ps   +32.9 / +8.0 ps        +32.8 / +8.3 ps
port skew / clock-pin slew       35.7 / 35.5 ps    37.9 / 30.4 ps         38.5 / 30.4 ps
standard-cell area (sign-off)    8,762 um2         8,776 um2              8,776 um2
cells (final layout)             62,650            62,816                 62,819
power, TT workload               66.4 mW           66.4 mW                66.4 mW
IR drop                          1.14%             1.15%                  1.15%
global route M2 / M3             6.88% / 5.35%     6.76% / 5.65%          6.76% / 5.65%
================================ ================= ====================== =================

Weaknesses found and not mended
-------------------------------

* The shift pass times the scan paths with the test ports free, which is
  not the sign-off's shift mode (it read -4.9 ps where the sign-off read
  -0.97 ps), and acts only on misses through a scan mux's scan input.
* A pass that changes nothing still runs the detailed router over the
  whole layout (31 minutes), and rerouting alone changes the layout.
* The reset skew bench delays the reset wire only (no gate or clock delay,
  no metastability of ``status_rst`` and ``held_rst``) and works on yosys's
  generic gates, not on the mapped netlist or the layout.
* The integration notes' figures were not brought to this layout.

* The own checks and views of the functional passes' layout were stopped for
  the shift pass.

The routed layout of release 1.3 (``make picture`` on the ``eco`` variant
after the shift pass) is ``r16_layout.png``.
