r14: release 1.2, the scan-mux layout to SIGNOFF PASS
=====================================================

Run r14 continues run r13 in the same clean checkout and build folder (trial
b of run r11: every ``DFFHQN`` keeps its cell behind an ``AO22x1`` scan mux of
its own, 47.6% placed). It adds a second pass of the ECO stage and judges its
output with ``make signoff SIGNOFF_ARGS=--record`` and the release bars, on
the release-1.2 branch at commit c07e6a6, whose inputs of the flow to GDS are
those of r13 (38cd77b).

What the second pass is for
---------------------------

r13's fourth ECO round gave ``g_engine[1].u_engine/g_lane[1].lane_ab`` a
``BUFx12`` on its clock, which mended the clock-pin slew but moved its edge
about 50 ps later; the sign-off then read -14.1 ps of setup on 12 endpoints
that it launches. The stage had judged those paths met, because the nets it
adds carry no parasitics until it has routed them. Read again from that
layout's own extraction (a session of the stage on it, before any change),
the stage's timer gives the sign-off's figure::

    eco: start, extracted parasitics
    worst slack max -14.1
    worst slack min 0.3
    tns max -71.8

All 12 paths run through one buffer, ``place4533`` (``BUFx5``, 59 loads,
51 fF, 108 ps of slew at SS), whose slow edge costs the next gate 99 ps
(sign-off's setup report of r13's fourth round)::

    59   50.9787    0.1085    0.0463    0.5756 v g_engine[1].u_engine/g_lane[1].u_add_step/place4533/Y (BUFx5_ASAP7_75t_L)
     1    0.7229    0.0193    0.0993    0.6749 v g_engine[1].u_engine/g_lane[1].u_add_step/_0570_/Y (OA21x2_ASAP7_75t_SL)

OpenROAD's setup repair, tried in that session, stopped with an error on a
net that the first pass had rerouted::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'g_engine\[1\].u_engine/_9902_/Y' and net 'g_engine\[1\].u_engine/g_lane\[1\].lane_ab' at grid (98325, 121695): found route to 1 pins, expected 2

With ``place4533`` replaced in the session, the worst of its paths read
-4.1 ps as ``BUFx8_ASAP7_75t_L``, +8.8 ps as ``BUFx12f_ASAP7_75t_L``, +8.1
ps as ``BUFx16f_ASAP7_75t_L`` and -1.3 ps as ``BUFx12f_ASAP7_75t_R``; the
net kept its 51 fF of routed load in each case, and the worst slack of the
block read +3.6 ps with the ``BUFx12f``.

Changes (commit c07e6a6)
------------------------

* ``make eco`` runs the stage twice: from ``base`` into ``eco1``, through
  the flow's final report (which extracts ``eco1``), then from ``eco1``
  into ``eco``, the judged variant; ``make eco-second`` runs the second pass
  alone.
* Where setup misses, the stage sizes up the buffer or inverter with the
  slowest output edge on each failing endpoint's worst path, keeping kind and
  threshold flavour, to the smallest cell that leaves the endpoint 5 ps, in
  place of OpenROAD's setup repair. In the first pass of r13's fourth round
  the session saw no setup miss (the old call to the repair did not run), so
  the first pass is the same with this commit.

The first pass of this run is therefore r13's fourth-round database, moved
in the build folder from the ``eco`` variant to ``eco1``; it was not run
again here (run r15 ran it again and got the same database). The second pass (``make eco-second``, 8 threads)::

    eco: 12 endpoints miss setup
    eco: g_engine[1].u_engine/row_b[2][22]$_DFF_P_/D: setup slack -14.1 ps; g_engine\[1\].u_engine/g_lane\[1\].u_add_step/place4533 (BUFx5_ASAP7_75t_L, 142.7 ps of slew) as BUFx12f_ASAP7_75t_L: 8.8 ps, worst hold now 0.3 ps
    eco: g_engine[1].u_engine/row_d[1][9]$_DFF_P_/D: setup slack 9.8 ps after the sizing above
    [... the other ten endpoints between 12.7 and 22.7 ps after the sizing ...]
    eco: 1 drivers sized up for setup
    eco: 0 hold buffers
    eco: 0 cells added, 1 resized, 2 nets to route again
    eco: 1 cells changed or moved; 49 more nets of their neighbours to route again
    eco: detailed route done in round 1

No net came near the slew limit, no register clock pin read more than 60 ps
and no port register came early, so the other steps added nothing. The
detailed route ended clean in four iterations (332, 240, 238, 0 violations),
32 minutes on 8 threads, peak 28.4 GB; the pass with its final report and
GDS took 44 minutes. The flow's final report of the layout read setup
+3.13 ps and hold -2.73 ps (its session leaves ``scan_en`` free, which the
sign-off's modes do not).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` in the clean checkout (c07e6a6, locked
limits beside it)::

    PASS  slack        42 of 42 items passed, 182 s
    PASS  crossings    9 of 9 items passed, 243 s
    PASS  clocks       13 of 13 items passed, 450 s
    PASS  power        4 of 4 items passed, 600 s
    PASS  mutants      2 of 2 items passed, 978 s
    SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars, in a run of their own on the same layout (``signoff run
signoff/vcb.toml --release -j 6 -D variant=eco --out build/signoff-release``,
beside the run above)::

    SIGNOFF PASS vcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off figures (``runs/signoff.csv`` as recorded by the run, and its
report):

* Setup +3.1 ps (func, SS; ``g_engine[1].u_engine/g_lane[3].lane_ab`` to
  ``row_b[2][19]``); shift mode +4.51 ns.
* Hold +0.85 ps (shift, FF; ``g_engine[2].u_engine/message[0]``, the scan
  link into ``lane_ab``'s mux, whose clock the first pass delayed); +28.8 ps
  (func, SS), +7.1 ps (func, FF). The ECO's hold step acts only on a miss, so
  this margin below its 5 ps target stands; it is the thinnest figure of the
  run.
* Clocks: port skew 35.7 ps at SS (limit 44.4 ps), clock-pin slew 35.5 ps at
  TT (limit 60 ps).
* Electrical: worst net slew 301.5 ps at FF (limit 320 ps).
* Power 66.43 mW on the workload at TT, 47.44 mW of it the macros' stated
  power; standard-cell area 8,762 um2; 62,650 placed cells; utilization with
  every buffer 49.7%; wire 535,733 um; IR drop 1.14% (8.0 mV) on VSS.
* Coverage 99.55% of lines and 99.37% of branches; mutants 30 of 30 and 19
  of 20.

Own checks and views
--------------------

The own checks that ``make signoff`` runs after the command (``make -k
own-checks``), each with its spoiled twin:

* floorplan: utilization 47.6% placed, scan chains 678 to 679 flops, pass;
  the spoiled copy fails with 7 failures.
* SLVT share: 18.6% of 62,650 cells (RVT 23,121, LVT 27,906, SLVT 11,623),
  pass; with the limit at 5% it fails.
* scan: all 16 chains shift through on the ECO netlist (678 to 679 flops,
  0.15% apart), pass; with chain 5 cut it fails (1 of 16 chains).
* reset: pass; the spoiled twin fails (1 of 5 outputs unknown after reset).
* congestion: FAIL, as counted on trial b's global route, which the ECO
  keeps (M2 6.88%, M3 5.35%, M4 0.75%, M5 0.96%, no overflow; M2 to M5
  together 3.34%)::

      check_congestion: M2      79633       5478   6.88%         0
      check_congestion: M3      79487       4249   5.35%         0
      check_congestion: FAIL, overflow or more than 2% of gcells above 90% usage on M2 to M5

The views (``make -j4 views``) and their comparison (``make -j4 -k
check-views check-views-fails``) ran in the same ``make signoff``::

    compare_views: sdc func SS: 790 port checks equal to the sign-off's, 16 on shared endpoints, 0 beyond 0.5 ps, largest difference +0.00 ps
    compare_views: sdc shift FF: 674 port checks equal to the sign-off's, 2 on shared endpoints, 0 beyond 0.5 ps, largest difference -0.01 ps
    compare_views: liberty SS dig_tready     hold                   view   246.3 ps | slack    65.4 ps (view)    63.9 ps (flat) | difference   +1.5 to   +1.5 ps
    compare_views: liberty SS scan_in        hold                   untimed in the functional mode in flat timing and with the view: 16 of 16 ports
    compare_views: PASS

Every port group of the Liberty views lies within 1.5 ps of flat timing
(``dig_tready`` hold at SS the largest), against 5 ps. The four spoiled
copies of ``check-views-fails`` (pin on the wrong edge, a 600 ps LDE budget,
a ``dig_tvalid`` arc 20 ps late, arcs given to ``scan_in[0]``) each failed
for their reason. ``make signoff`` exited with make's status 2, from the
congestion check alone.

Against release 1.1
-------------------

============================= ================= =========================
figure                        r10 (release 1.1) r14 (release 1.2)
============================= ================= =========================
sign-off                      SIGNOFF PASS, 28  SIGNOFF PASS, 28
release bars                  SIGNOFF PASS, 29  SIGNOFF PASS, 29
scan cell                     ``SDFHx1``        ``DFFHQN`` + ``AO22x1``
setup, worst                  +17.4 ps          +3.1 ps
hold, worst                   +2.8 ps           +0.85 ps
standard-cell area (sign-off) 8,265 um2         8,762 um2
power, TT workload            65.5 mW           66.4 mW
placed utilization            45.6%             47.6%
cells (final layout)          53,816            62,650
SLVT share                    21.6%             18.6%
global route M2 / M3          9.31% / 5.45%     6.88% / 5.35%
global route M4 / M5          1.01% / 0.60%     0.75% / 0.96%
============================= ================= =========================

Release 1.2 lowers M2 crowding by a quarter and M3 slightly, at 497 um2 of
standard-cell area (the scan muxes) and 0.9 mW; the global-route target
(2% on each of M2 to M5) is still missed on M2 and M3 and stays pending.

Weaknesses found and not mended
-------------------------------

* Hold at ``lane_ab``'s scan input is 0.85 ps at FF in the shift mode.
* The first pass was not rerun for this record. Run r15 ran both passes from
  the route in a fresh clone and got r13's fourth round and this run's
  layout line for line (``runs/r15_repeat.rst``).
* The second pass routes in full detail again (32 minutes) for 51 nets.
* The sizing step takes one stage per endpoint and only buffers and
  inverters; a miss with none on its path is left to the sign-off.
* The data-side buffers behind a delayed port register have still not been
  exercised on a routed layout (no port register came early).

The routed layout after the second pass (``make picture`` on its
``6_final.odb``) is ``r14_layout.png``.
