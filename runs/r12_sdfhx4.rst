r12: the SDFHx4 trial taken to sign-off
========================================

Run r12 takes trial a of run r11 (every flop ``SDFHx4``) from its global
route to a verdict, in the same clean checkout and build folder: synthesis
to GDS at commit 3083a97, the ECO stage and the sign-off at commit 8fbbaf0
(no input of the flow to GDS changed between them). It was meant as release
1.2 and is not one: it misses hold by 14 ps, and the placed utilization of
48.5% misses the floorplan target, which is why the flow went back to
``SDFHx1`` (``r11_scan_trials.rst``).

The route
---------

The detailed route ended clean (18,689, 3,444, 2,583, 131, 7 and 0
violations), 84 minutes on 8 threads beside other runs (peak 25.5 GB). The flow's final
report read setup +7.2 ps and hold -1.1 ps, against +17.6 and +1.0 ps for
release 1.1's route.

First sign-off: port skew
-------------------------

The first ECO stage (commit 3083a97) split one net over the slew limit, as
on release 1.1, and the sign-off then failed on the clocks alone::

    eco: net g_engine\[2\].u_engine/g_lane\[0\].u_add_step/net4523, 74 loads, 322.1 ps: 3 groups of 25 25 24
    FAIL  clocks       12 of 13 items passed, 664 s
        fail port_skew/func/SS/core_clk: 0.058158 ns (at most 0.0444), g_engine[2].u_engine/message[129]$_DFF_P_/CLK at 0.3135, mean 0.3716; 5 of 394 port registers over

``message[129]`` of engine 2 is the first flop of scan chain 4, so a port
register, and it sits behind the message clock gate, whose branch arrives
early. The stitch follows placement, so the chain ends differ from release
1.1's. That run was stopped once 24 checks had reported: the other 23
passed, slack (setup and hold) among them; ir, drc and mutants had not run.

Second sign-off: the ECO stage delays early port registers
----------------------------------------------------------

The ECO stage now gives every port register whose clock arrives more than 4%
of the period before the mean a ``BUFx2`` at its clock pin for each 15 ps it
is short (commit 8fbbaf0). It ran again from the same routed database::

    eco: 394 port registers on core_clk, mean clock arrival 403.0 ps, early bound 367.5 ps
    eco: g_engine\[2\].u_engine/run_tag\[7\]$_DFF_P_ at 349.3 ps on core_clk, 2 clock buffers of its own
    eco: g_engine\[2\].u_engine/run_tag\[22\]$_DFF_P_ at 349.0 ps on core_clk, 2 clock buffers of its own
    eco: g_engine\[2\].u_engine/message\[129\]$_DFF_P_ at 337.1 ps on core_clk, 3 clock buffers of its own
    eco: u_snapshot_cdc/held_status\[0\]$_SDFF_PP0_ at 366.0 ps on core_clk, 1 clock buffers of its own
    eco: g_engine\[2\].u_engine/message\[8\]$_DFF_P_ at 345.9 ps on core_clk, 2 clock buffers of its own
    eco: g_engine\[2\].u_engine/message\[14\]$_DFF_P_ at 346.1 ps on core_clk, 2 clock buffers of its own
    eco: 14 cells added, 0 resized, 19 nets to route again

The stage's own arrivals read about 8% above the sign-off's (mean 403.0 ps
against 371.7 ps), because it loads both corners in one session. The route
ended clean in one round (800, 415, 412, 8, 1, 1, 0). The sign-off::

    PASS  clocks       13 of 13 items passed, 598 s
    FAIL  slack        36 of 42 items passed, 186 s
        fail hold/func/SS: -0.011283 ns (at least 0), scan_in[4] to g_engine[2].u_engine/message[129]$_DFF_P_/SI; 1 of 22568 endpoints miss, by 0.01128 ns in all
        fail hold/shift/SS: -0.013765 ns (at least 0), scan_in[4] to g_engine[2].u_engine/message[129]$_DFF_P_/SI; 1 of 22586 endpoints miss, by 0.01376 ns in all
    SIGNOFF FAIL vcb (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew fell to 30.8 ps (limit 44.4), but the later edge at
``message[129]`` took the hold of its scan input from ``scan_in[4]`` below
zero, by 8 to 14 ps at every corner in both modes (three endpoints at TT and
FF). The stage repairs hold only where its own timing shows a miss, and its
session did not show this one; why was not found. The fix would be a hold
check of the delayed registers' inputs in the stage itself, or a delay cell
on the scan input's path together with the clock buffers.

====================== ================= =================
figure                 r10 (release 1.1) r12 (SDFHx4)
====================== ================= =================
sign-off               SIGNOFF PASS      SIGNOFF FAIL (slack)
setup, func SS         +17.4 ps          +7.1 ps
hold, worst            +2.8 ps           -13.8 ps (shift SS)
port skew, func SS     34.5 ps           30.8 ps
clock-pin slew, TT     32.6 ps           38.4 ps
standard cells         53,816            57,482
standard-cell area     8,265 um2         9,509 um2
utilization            48.2%             52.0%
SLVT share             21.6%             20.4%
power, TT workload     65.5 mW           68.3 mW
clock power            3.6 mW            3.8 mW
static IR drop         1.14%             1.15%
DRC                    0 on 68 of 340    0 on 68 of 340
global route M2 / M3   9.31% / 5.45%     7.06% / 4.83%
====================== ================= =================

The routed layout after the ECO stage (``make picture``) is
``r12_layout.png``.

Not run on r12: the release bars, the own checks after the SLVT check (scan
shift, reset, congestion on this database, floorplan), and the views; the
run was stopped after the sign-off. The ECO stage's new step adds nothing on
release 1.1's route (``scripts/port_clock_spread.tcl``: earliest port
register 12.8 ps before the mean, bound 35.5 ps).
