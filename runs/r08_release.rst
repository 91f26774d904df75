r08: the release run
====================

Run r07 left one register clock pin over the slew limit
(``u_tree_stage/u_pending/read_done``, 85.4 ps at TT), which the step that
buffers lone far registers had missed because the tree's dummy load on the
same net was counted as a register. Commit cdd2186 counts flops only. Run
r08 takes r07's synthesis, floorplan and placement (commit bc49781, no input
of those stages changed since) into a clean checkout of commit cdd2186 and
runs the clock tree, routing and GDS there (83 minutes on 8 threads). The
tree step now gives ``read_done`` its own buffer::

    u_tree_stage/u_pending/read_done$_DFF_P_: lone register on clknet_2_3_0_core_clk_regs, 113.0 um from its driver, buffered

The sign-off ran at commit e972ac6 with the locked limits beside the
checkout, once with ``--record`` and once with ``--release``, followed by the
project's own checks, ``make views`` and ``make check-views``. Only records,
documents and the pending list changed after commit cdd2186.

Results
-------

::

    PASS  slack        42 of 42 items passed, 193 s
    FAIL  electrical   11 of 13 items passed, 190 s
            fail slew/func/FF: 10 pins over; worst g_engine[1].u_engine/_5384_/A 0.3222 ns (at most 0.32), g_engine[1].u_engine/_5385_/A2 0.3221 ns (at most 0.32)
            fail slew/shift/FF: 10 pins over; worst g_engine[1].u_engine/_5384_/A 0.3222 ns (at most 0.32), g_engine[1].u_engine/_5385_/A2 0.3221 ns (at most 0.32)
    FAIL  clocks       13 of 14 items passed, 430 s
            fail pending/slew/*: nothing fails under the pending row vcb:clocks:slew/*: remove the row
    SIGNOFF FAIL vcb (not signed off): 26 passed; failed: clocks, electrical

The clock-pin slew now passes (32.6 ps worst at TT), and the clocks failure
is only the pending row that matches nothing, since removed. The net slew
fails again, by 2.2 ps at FF on 10 of the 108 pins of
``g_engine[1].u_engine/net4890``, the leaf of ``half[0]``'s buffer tree that
run r05 found (327 ps then, 303 ps in r07). Placement builds that net the
same way in every run, one BUFx10 for 108 pins, and the 20% slew margin that
the flow's repair has carried since r07 did not change it, so the estimates
of that repair read the net more than 20% below its routed extraction (317 ps
at SS). It stands in ``signoff/pending``; the fix that fits it is the ECO
that buffers it on the routed database, which does not route yet.

============================= ========================== ==========================
figure                        r07                        r08
============================= ========================== ==========================
setup, func SS                +18.8 ps                   +17.6 ps
hold, func SS / TT / FF       +7.2 / +7.1 / +3.1 ps      +7.8 / +7.7 / +2.9 ps
hold, shift SS / TT / FF      +7.9 / +7.2 / +3.7 ps      +7.8 / +7.9 / +2.9 ps
clock-pin slew at TT          85.4 ps, 1 pin over        32.6 ps
port skew (limit 44.4)        33.8 ps                    34.4 ps
worst net slew (limit 320)    303 ps at FF               322 ps at FF, 10 pins over
hold buffers, tree / GRT      4,560 / 575                4,594 / 697
standard-cell area            8,253 um2                  8,265 um2
utilization                   48.1%                      48.2%
power at TT, workload         65.5 mW                    65.5 mW
static IR drop                1.14% (8.0 mV)             1.14% (8.0 mV)
DRC                           0 on 68 of 340 windows     0 on 68 of 340 windows
router violations             0                          0
congestion M2 / M3 above 90%  9.34% / 5.44%              9.31% / 5.45%
SLVT share                    21.6%                      21.6%
scan chains                   678 to 679                 678 to 679
============================= ========================== ==========================

The release bars, run once on the same layout (``signoff run
signoff/vcb.toml --release``, 17 minutes on 8 threads), fail on the open
net-slew row, as they must while anything is pending::

    SIGNOFF FAIL vcb (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The own checks on the same layout: floorplan and scan targets, SLVT share,
scan shift of all 16 chains and the four-state reset pass, each with its
spoiled twin failing; congestion fails (M2 9.31%, M3 5.45%, M4 1.01%, M5
0.60%, no overflow). ``make check-views`` fails on the Liberty views alone
(17 port groups, as in r07), while the abstract and the hand-off SDC agree
with the layout and the sign-off's port slacks within 0.01 ps.

Not checked: DRC outside the 68 sampled windows, and the shift mode's
crossings. The ECO stage was not run on this layout.
