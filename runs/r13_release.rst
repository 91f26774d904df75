r13: release 1.2, the scan mux taken to sign-off
================================================

Run r13 takes trial b of run r11 (every ``DFFHQN`` keeps its cell behind an
``AO22x1`` scan mux of its own) from its global route to a verdict, in the
same clean checkout and build folder that ran synthesis to global route for
r11: synthesis to GDS at commit 38cd77b, then the ECO stage and the sign-off
on the branch of release 1.2, whose flow inputs up to GDS equal those of
38cd77b (commit 0ff88ea applies 38cd77b's change to main; later commits
change only the ECO stage, the views scripts, the sign-off configuration's
crossing entries and the documents). It is the one scan-cell trial that stays
within the floorplan's utilization target (47.6% placed, target 46% within 2
points).

The route
---------

From the global route (setup -12.6 ps there, on ``dig_tready`` to the digest
port's output clock gate, the only endpoint below zero) the detailed route
ended clean in ten iterations (25,171, 4,698, 3,492, 329, 175, 68, 31, 19,
19, 0 violations), 95 minutes on 8 threads, peak 26.4 GB; route, fill, final
report and GDS took 101 minutes. The flow's final report read setup +1.3 ps
(``g_engine[1].u_engine/row_b[2][19]``) and hold +1.3 ps (``out_valid`` of
the digest port from ``dig_tready``). The sign-off's slack check, run alone on
this base layout (``--only slack -D variant=base``), passed: setup +1.3 ps,
hold +7.0 ps in both modes at every corner.

First ECO and sign-off: a hold buffer on a shared net, a slow clock pin, a crossing
------------------------------------------------------------------------------------

The ECO stage split two nets over the slew limit (``g_engine[0]``'s
``net4278``, 41 loads at 342.3 ps, and ``net4999``, 96 loads at 314.3 ps) and
found no early port register (none before the bound of 349.3 ps), so the
data-side buffers of commit 2ac7a15 were not exercised. Its own timing read
hold 0.04 ps short at ``out_valid``, and OpenROAD's hold repair mended that
with one ``BUFx2`` on the ``dig_tready`` port net::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.036 |  -0.036 | u_digest_tx/out_valid$_SDFF_PP0_/D
        final |       0 |       1 |            0 |    +0.0% |   0.233 |   0.000 | u_lde_rx/port_data[31]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1 hold buffers.

The route ended clean in one round (825, 434, 429, 2, 0). The sign-off (the
``make signoff SIGNOFF_ARGS=--record`` of this checkout) read::

    FAIL  slack        41 of 42 items passed, 194 s
        fail setup/func/SS: -0.021115 ns (at least 0), dig_tready to u_digest_tx/u_gate_out/u_icg/ENA; 1 of 11752 endpoints miss, by 0.02111 ns in all
    FAIL  crossings    8 of 9 items passed, 279 s
        fail unlisted/shift: 4 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.u_second (core_clk), ring_rst_n (asynchronous) to u_ring_reset_sync.u_second (core_clk). [...]
    FAIL  clocks       11 of 13 items passed, 414 s
        fail slew/func/TT: 116.28 ps (at most 60), u_tree_stage/u_pending/read_done$_DFF_P_/CLK; 2 of 10856 pins over
        fail slew/shift/TT: 116.28 ps (at most 60), u_tree_stage/u_pending/read_done$_DFF_P_/CLK; 2 of 10856 pins over
    SIGNOFF FAIL vcb (not signed off): 25 passed; failed: crossings, slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Three causes, each read off the reports:

* Slack: the hold buffer (``hold8322``, 42.2 ps at SS) stands between
  ``dig_tready`` and its input buffer, so it also delays the enable of the
  output clock gate, whose setup was small; the repair had judged the buffer
  by wire-load models. The sign-off had read hold +7.0 ps at that endpoint
  before the ECO.
* Clocks: ``read_done`` of the pending memory and
  ``g_engine[1].u_engine/g_lane[1].lane_ab`` hang on one inner tree net
  (``clknet_2_3_0_core_clk_regs``), 119 and 105 um from its driver. The tree
  step buffers a lone register so far away, but this net has two, so the
  rule passed them.
* Crossings: with a scan mux in front of every flop, the shift mode times the
  reset synchronizers' paths as the functional mode does, and the two reset
  entries named the functional mode only. ``signoff help closing`` names the
  same case ("in shift mode where scan uses muxes").

Every other check passed, electrical among them (the two split nets), and so
did the own checks that ran after it (floorplan, SLVT share, scan shift of all
16 chains on the ECO netlist, four-state reset, each with its spoiled twin
failing); the congestion check failed as trial b's count had read (M2 6.88%,
M3 5.35%, M4 0.75%, M5 0.96%, no overflow). The views
stopped: ``scan_in`` reaches no timing check in the functional mode behind its
mux, and ``scripts/liberty_view.tcl`` failed on its infinite slack
(``liberty_view: scan_in[0] has no slack_max_rise, only 'INF'``).

Fixes, in the ECO stage and the configuration
---------------------------------------------

* A register whose clock pin reads more than 60 ps of slew at the slow corner
  in the ECO session gets a ``BUFx12`` (commit 084fcae; read 128.5 and 114.1
  ps for the two, no other register above 50 ps).
* The reset crossings are listed for the shift mode too (commit 084fcae).
* Hold: a setup margin of 50 ps on OpenROAD's repair (commit 084fcae) placed
  the same buffer on ``dig_tready`` again, seen in the second ECO's log, which
  was stopped. The stage now gives an endpoint that misses hold ``BUFx2``
  cells at its own pin, one for each 8 ps below a target of 5 ps, where the
  pin keeps 30 ps of setup for each (commit a977893)::

      eco: u_digest_tx/out_valid$_SDFF_PP0_/D: hold slack -0.0 ps, setup slack 159.3 ps, 1 BUFx2 at the pin

* Views: a data input with no timing check in the functional mode is a pin
  without arcs in the Liberty views, and the comparison accepts that only
  where flat timing has no path either (commit 94a0212); a spoiled copy that
  gives ``scan_in[0]`` the arcs of ``lde_tvalid`` fails (commit 2cde337). On
  the first ECO's layout ``make views`` and ``make check-views`` then passed
  (every port group within 1.3 ps of flat timing).

Third ECO and second sign-off: a register's later edge
------------------------------------------------------

The third ECO (commit a977893; the second, at 084fcae, was stopped once its
log showed the same hold buffer) buffered the two slow clock pins beside
their registers, gave ``out_valid``'s D one ``BUFx2`` and routed clean in one
round (991, 438, 424, ..., 0), 54 minutes in all. The sign-off::

    PASS  crossings    9 of 9 items passed, 203 s
    FAIL  slack        41 of 42 items passed, 310 s
        fail setup/func/SS: -0.006152 ns (at least 0), g_engine[1].u_engine/g_lane[1].lane_ab$_DFF_P_/QN to g_engine[1].u_engine/row_b[2][22]$_DFF_P_/D; 5 of 11752 endpoints miss, by 0.0146 ns in all
    PASS  clocks       13 of 13 items passed, 644 s
    SIGNOFF FAIL vcb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Crossings, clocks and hold (+5.0 ps) now passed; power 66.4 mW, standard-cell
area 8,762 um2 (sign-off's figures). The ``BUFx12`` beside ``lane_ab`` took
44.2 ps at SS with the 112.6 ps edge of the long wire at its input, so the
register launched about 45 ps later than before, where its paths had 28.3 ps
of setup (flow's final report of the ECO layout)::

    clkbuf_2_3_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)                 53.15  367.95
    g_engine[1].u_engine/eco_clock_sink_08322/A (BUFx12_ASAP7_75t_L)  30.77  398.71   (slew 112.58)
    g_engine[1].u_engine/eco_clock_sink_08322/Y (BUFx12_ASAP7_75t_L)  44.15  442.87
    g_engine[1].u_engine/g_lane[1].lane_ab$_DFF_P_/CLK                 0.04  442.91

Moving the register onto the nearest leaf net of the same branch, 17.9 um
away, gave the same edge in the ECO session (442.6 ps, setup -8.0 ps), since
the leaf registers are clocked there. The buffer now stands halfway between
the net's driver and the register (commit 5a26bf7): in the ECO session, with
the new nets not yet extracted, the register's edge reads 404.3 ps against
397.4 ps before, at 14.0 ps of slew.

Fourth ECO: the halfway buffer is no better
-------------------------------------------

The fourth ECO (commit 5a26bf7) put the two ``BUFx12`` halfway between
``clknet_2_3_0_core_clk_regs``'s driver and each register, gave ``out_valid``
its ``BUFx2`` again and routed clean in one round (1,188, 456, 425, 4, 2, 2,
0), 56 minutes beside the CI run. The flow's final report of the ECO layout
read setup -14.1 ps (TNS -71.8 ps) and hold -2.4 ps::

    clkbuf_2_3_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)                 52.47  367.23
    g_engine[1].u_engine/eco_clock_sink_08322/A (BUFx12_ASAP7_75t_L)  24.65  391.88   (slew 94.60)
    g_engine[1].u_engine/eco_clock_sink_08322/Y (BUFx12_ASAP7_75t_L)  46.90  438.77   (11.60 fF)
    g_engine[1].u_engine/g_lane[1].lane_ab$_DFF_P_/CLK                 8.20  446.97
    ...
    -14.12   slack (VIOLATED)   lane_ab to g_engine[1].u_engine/row_b[2][22] (setup, slow)
     -2.36   slack (VIOLATED)   g_engine[2].u_engine/message[0] to lane_ab's scan mux (hold, fast)

The buffer's delay grew with the 11.6 fF of the wire's second half, and the
edge came later than beside the register, not earlier; the ECO session's
estimate (404.3 ps) had no parasitics on the new nets. The sign-off, run on
this layout after the record's first version (``signoff run signoff/vcb.toml
-j 6 -D variant=eco`` in the same checkout, beside the CI run), read the
same setup miss; hold, clocks and crossings passed::

    PASS  crossings    9 of 9 items passed, 322 s
    FAIL  slack        41 of 42 items passed, 355 s
        fail setup/func/SS: -0.014121 ns (at least 0), g_engine[1].u_engine/g_lane[1].lane_ab$_DFF_P_/QN to g_engine[1].u_engine/row_b[2][22]$_DFF_P_/D; 12 of 11752 endpoints miss, by 0.07176 ns in all
    PASS  clocks       13 of 13 items passed, 630 s

The cause common to rounds three and
four: ``lane_ab``'s paths into ``row_b`` meet setup only with the early edge
that the long wire from ``clkbuf_2_3_0`` gives it (397 ps at SS, about 45 ps
before the leaf registers), and that same wire breaks the sign-off's
clock-pin slew limit. A register clocked like its leaf neighbours needs its
launch paths repaired too, and the stage repairs setup only where its session
shows a miss, which it does not before the new clock nets are routed. Not
tried: a timing round inside the stage after its route (extraction, then
repair of the paths from such registers, then another route), or a setup
margin on the paths a delayed register launches.

Release 1.2 is therefore not made. The flow kept on main stays that of
release 1.1 (``SDFHx1``, run r10, SIGNOFF PASS). The ECO stage's steps land
on main, where they add nothing on release 1.1's route (no register clock pin
above 50 ps of slew at the slow corner, hold +6.4 ps at the stage's start, no
early port register). The scan-mux flow, the views scripts that give a
functional-mode-untimed ``scan_in`` no arcs (with the spoiled-arc check), and
the reset crossings listed for the shift mode stay on the release-1.2 branch,
kept reachable from main, where the CI run (``.ci/run`` from a fresh clone
with an empty HOME, at 5a26bf7) read "ci: 7 passed, 0 failed" in 28 minutes.
The data-side buffers behind a delayed port register (commit 2ac7a15) were
run on r12's route in a session that stopped before routing (six registers,
36 buffers) and were not exercised by r13, which had no early port register;
no routed layout or sign-off has judged them.

============================= ================= ========================= ========================= ==========================
figure                        r10 (release 1.1) r13, first ECO            r13, third ECO            r13, fourth ECO
============================= ================= ========================= ========================= ==========================
sign-off                      SIGNOFF PASS      FAIL (slack, clocks,      FAIL (slack), 27 passed   FAIL (slack)
                                                crossings), 25 passed
setup, func SS                +17.4 ps          -21.1 ps                  -6.2 ps                   -14.1 ps
hold, worst                   +2.8 ps           passed                    +5.0 ps                   passed (flow's report
                                                                                                    -2.4 ps, scan_en free)
standard-cell area (sign-off) 8,265 um2         \-                        8,762 um2                 \-
power, TT workload            65.5 mW           \-                        66.4 mW                   \-
global route M2 / M3          9.31% / 5.45%     6.88% / 5.35%             6.88% / 5.35%             6.88% / 5.35%
placed utilization            45.6%             47.6%                     47.6%                     47.6%
============================= ================= ========================= ========================= ==========================

The global-route figures are those of trial r11b's global route, which r13
continues; the ECO keeps it.

The routed layout after the fourth ECO round (``make picture`` on its
``6_final.odb``) is ``r13_layout.png``: the scan muxes sit with their flops,
so the module areas are those of trial b's placement (``r11_place_b.png``).
