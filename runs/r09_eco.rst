r09: the ECO stage on the release layout
========================================

Run r08 failed the sign-off on one net alone: ``g_engine[1].u_engine/net4890``,
the 108-pin leaf of ``half[0]``'s buffer tree, read 322.2 ps of slew at FF
against Liberty's 320 ps on 10 of its pins. Run r09 takes r08's routed
database (commit cdd2186 for the flow; no input of the flow has changed since
but ``make eco``'s script) and runs the ECO stage of commit ab6f0f2 on it,
then ``make signoff VARIANT=eco SIGNOFF_ARGS=--record`` with the locked limits
beside the checkout.

Cause
-----

A timing session on r08's own sign-off database and extraction at FF
(``report_checks -fields {slew cap fanout}`` through ``_5384_/A``) shows
where the slew comes from::

    107  104.7   43.8   32.8  501.6 ^ g_engine[1].u_engine/place4891/Y (BUFx10_ASAP7_75t_L)
                322.2  107.0  608.5 ^ g_engine[1].u_engine/_5384_/A (NOR2x1_ASAP7_75t_R)

The driver's own slew is 43.8 ps; the routed wire adds 107 ps of delay on the
way to the far loads (16 um east of the driver, 18.7 fF of wire, 86 fF of
pins), and that wire turns 44 ps into 322 ps. The same session with the
platform's placement estimate in place of the extraction
(``estimate_parasitics -placement``, the estimate that the flow's repair
judges by) reads 14.8 fF of wire, 40.3 ps of wire delay and 133.7 ps of slew
at the same pin: 59% below the routed figure, which no slew margin of the
flow's repair could cover. A bigger driver does not help, since the wire is
the cause: swapping the driver in the extracted session gave, at the worst
load, 319.1 ps for BUFx10 SLVT, 317.6 for BUFx12f, 312.4 for BUFx16f and
308.1 for BUFx24 SLVT, each too near the limit for a routed net.

Fix
---

The ECO stage (``flow/eco.tcl``, commit ab6f0f2) now works from the routed
parasitics: it tightens the slew limit to 95% (304 ps), takes the pins that
the timer's own slew check then names, and splits the loads of each of their
nets by place, by halving along the longer side, into groups of at most 36.
The group nearest the driver stays on it; each other group gets a buffer of
the driver's size at its centre, driven from the net. Setup and hold are
repaired only where they fail (they do not on r08). The new cells are
legalized with every other cell locked, the nets whose pins changed and the
local nets of their neighbours are rerouted, and a pin that the router finds
without an access point (DRT-1231) now has its own net's wires destroyed,
whatever the net's size, before the router runs again: on r05 the pin named
was a scan enable, which the earlier rule, local nets only, never reached.

The stage's lines on r08's layout::

    eco: 44 pins on 1 nets above 304.0 ps of slew
    eco: net g_engine\[1\].u_engine/net4890, 107 loads, 322.2 ps: 3 groups of 36 36 35
    eco:   group 1, 36 loads, to eco_split_1 (BUFx10_ASAP7_75t_L) at 127.71 108.74
    eco:   group 2, 35 loads, to eco_split_2 (BUFx10_ASAP7_75t_L) at 128.76 113.12
    eco: 2 cells added, 0 resized, 3 nets to route again
    eco: 2 cells changed or moved; 115 more nets of their neighbours to route again
    [INFO DRT-0199]   Number of violations = 693.
    [INFO DRT-0199]   Number of violations = 424.
    [INFO DRT-0199]   Number of violations = 416.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    eco: detailed route done in round 1

The detailed route took 30 minutes (peak 26 GB), the whole ``make eco`` 41
minutes on 8 threads, with the flow's final report and GDS. The tool names
the buffers ``eco_split_110548`` and ``eco_split_210549`` in the layout (it
appends a number of its own). On the sign-off's extraction at FF, the worst
load of each part now reads:

=========================================== ===== ============== ==========
net                                         loads driver's slew  worst load
=========================================== ===== ============== ==========
``net4890`` (``place4891``, BUFx10)         38    36.9 ps        54.6 ps
``eco_split_net_110547`` (BUFx10)           36    27.9 ps        41.2 ps
``eco_split_net_210548`` (BUFx10)           35    27.5 ps        30.8 ps
=========================================== ===== ============== ==========

Results
-------

The sign-off, with ``--record``, 20 minutes on 8 threads; its only failure
is the pending row of the miss that the ECO mended, since removed::

    FAIL  electrical   13 of 14 items passed, 577 s
            fail pending/slew/*: nothing fails under the pending row vcb:electrical:slew/*: remove the row
    SIGNOFF FAIL vcb (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical group alone, run again with the row removed (``--only
electrical``), passes: worst net slew 290.3 ps at FF and 297.5 ps at SS, on
a scan-enable pin (``u_ctrl_regs/error_count[3]$_SDFF_PP0_/SE``). The whole
sign-off, run again on the same layout at commit 82384a8 (the row removed,
``--record``, 22 minutes on 6 threads), signs the block off; its figures
equal those of the first run::

    PASS  electrical   13 of 13 items passed, 290 s
    SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The release bars on the same layout (``signoff run signoff/vcb.toml
--release``, a run of its own, 22 minutes on 6 threads) pass too::

    SIGNOFF PASS vcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============================= ========================== ==========================
figure                        r08                        r09 (ECO)
============================= ========================== ==========================
setup, func SS                +17.6 ps                   +17.4 ps
hold, func SS / TT / FF       +7.8 / +7.7 / +2.9 ps      +7.9 / +7.8 / +3.0 ps
hold, shift SS / TT / FF      +7.8 / +7.9 / +2.9 ps      +8.4 / +7.7 / +2.8 ps
clock-pin slew at TT          32.6 ps                    32.6 ps
port skew (limit 44.4)        34.4 ps                    34.5 ps
worst net slew (limit 320)    322 ps at FF, 10 pins over 290 ps at FF, 298 at SS
standard-cell area            8,265 um2                  8,265 um2
utilization                   48.2%                      48.2%
power at TT, workload         65.5 mW                    65.5 mW
static IR drop                1.14% (8.0 mV)             1.14% (8.0 mV)
DRC                           0 on 68 of 340 windows     0 on 68 of 340 windows
router violations             0                          0
congestion M2 / M3 above 90%  9.31% / 5.45%              9.31% / 5.45% (base route)
============================= ========================== ==========================

The congestion check reads the base variant's global route (the ECO keeps
it), so its figures are r08's: M2 9.31%, M3 5.45%, M4 1.01%, M5 0.60%, no
overflow.

The own checks on the ECO layout (``make own-checks``, from the same
``make signoff``): floorplan and scan targets, SLVT share (21.6%), scan
shift of all 16 chains and the four-state reset pass, each with its spoiled
twin failing; congestion fails as above. ``make views`` and ``make
check-views`` on the ECO layout: the abstract and the hand-off SDCs agree
with the layout and the sign-off's port slacks (824 port checks in each mode
and corner, largest difference 0.01 ps); the Liberty views fail in the same
17 port groups as in r08 (``compare_views: FAIL, 17 differences``; up to
19.5 ps optimistic for setup and 137.1 ps for hold at SS, 12.7 and 85.7 ps at
FF). The whole ``make signoff`` took 41 minutes.

Not checked: DRC outside the 68 sampled windows, and the shift mode's
crossings. The split's buffers were placed by the stage's own rule, not by a
timing-driven search; the sign-off's slack check passes in both modes at
every corner with them.
