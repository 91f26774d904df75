r07: whole sign-off with the clock-pin, hold and slew fixes
==========================================================

Run r05 failed hold on scan inputs, clock-pin slew on six registers and the
slew of one 108-pin net. Commit bc49781 answered each at its cause:

* The tree step had moved 19 lone late port registers bare onto the net one
  level up, where after routing they sat at the end of long wires (137 ps of
  clock-pin slew at TT). Each now gets a clock buffer of its own beside it,
  fed from two levels up, so that it still comes one buffer level earlier.
  Behind a clock gate the two levels skipped are buffers below the gate, so
  no register leaves its gate.
* Two of those registers were the hold misses (scan_in[13] and [14]).
  Routing took up to 20 ps of hold from the global-route estimate, so the
  hold margin went from 10 to 15 ps (25 ps asked for over 9,000 buffers in
  run r06a).
* The 108-pin net is one leaf of the buffer tree of ``half[0]`` in engine 1,
  the low bit of the half-round counter, which selects between the column
  and diagonal steps and reaches 453 loads. Synthesis built the tree, the
  flow's buffer removal took it out, and repair rebuilt it only as far as the
  320 ps limit on estimated wires, with a BUFx10 driving 108 pins. The
  largest nets of engines 0 and 2 (119 and 87 pins) are leaves of the tree of
  ``phase[3]``, which stayed under the limit. The RTL holds one register for
  each bit, so there was no merged copy to split. Repair now aims 20% inside the slew and
  capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN``).

The run was made in a clean clone with the locked limits beside it: the flow
from synthesis to GDS at commit bc49781 (98 minutes on 8 threads), then
``make signoff SIGNOFF_ARGS=--record`` at commit d9dc29d, which changed no
input of the flow.

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    FAIL  electrical   13 of 14 items passed, 109 s
            fail pending/slew/*: nothing fails under the pending row vcb:electrical:slew/*: remove the row
    FAIL  slack        42 of 43 items passed, 112 s
            fail pending/hold/*: nothing fails under the pending row vcb:slack:hold/*: remove the row
    OPEN  clocks       11 of 13 items passed, 374 s
            fail slew/func/TT: 85.382 ps (at most 60), u_tree_stage/u_pending/read_done$_DFF_P_/CLK; 1 of 10856 pins over
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL vcb (not signed off): 25 passed; failed: slack, electrical; open: clocks

Hold and net slew now pass at every corner in both modes, and the two
failures above are only the pending rows that no longer match anything. One
clock pin stays over the limit: ``u_tree_stage/u_pending/read_done`` sits
113 um from the buffer that drives it, on an inner tree net. The step that
gives such lone far registers a buffer counted every load that was no buffer
as a register, and the tree's dummy load (``clkload3``, an inverter) on the
same net hid it. Commit cdd2186 counts flops only; run r08 takes it from the
clock tree on.

============================= ========================== ==========================
figure                        r05                        r07
============================= ========================== ==========================
setup, func SS                +23.4 ps                   +18.8 ps
hold, func SS / TT / FF       -9.5 / -3.3 / -1.5 ps      +7.2 / +7.1 / +3.1 ps
hold, shift SS / TT / FF      (misses on scan_in)        +7.9 / +7.2 / +3.7 ps
clock-pin slew at TT          137 ps, 6 pins             85.4 ps, 1 pin
port skew (limit 44.4)        29.8 ps                    33.8 ps
worst net slew (limit 320)    327 ps at FF, 25 pins over 303 ps at FF
hold buffers, tree / GRT      2,099 / 0                  4,560 / 575
standard-cell area            8,038 um2                  8,253 um2
utilization                   47.5%                      48.1%
power at TT, workload         65.3 mW                    65.5 mW
static IR drop                1.14% (8.0 mV)             1.14% (8.0 mV)
DRC                           0 on 68 of 340 windows     0 on 68 of 340 windows
router violations             0                          0
congestion M2 / M3 above 90%  9.40% / 5.27%              9.34% / 5.44%
SLVT share                    22.8%                      21.6%
scan chains                   678 to 679                 678 to 679
============================= ========================== ==========================

The project's own checks on the same layout: floorplan and scan targets,
SLVT share, scan shift of all 16 chains and the four-state reset pass, each
with its spoiled twin failing. Congestion fails as in run r06. The hand-off
views were built, and ``make check-views`` fails on the Liberty views alone
(17 differences, the same three causes as in the views comparison of run
r05), while the abstract and the hand-off SDC agree with the layout and the
sign-off.

Not checked: DRC outside the 68 sampled windows, and the shift mode's
crossings (the sign-off does not search that mode). The ECO stage was not
run on this layout.
