r10: release 1.1, from a clean checkout
=======================================

Run r10 is one ``make signoff SIGNOFF_ARGS=--record`` in a clean clone, with
the locked limits beside it and an empty build folder: synthesis to GDS
(the ``base`` variant, commit bc6a8ac, whose flow inputs equal those of commit
cdd2186), then the ECO stage and the sign-off, the own checks and the views
at commit c3d4ac4 (no input of the base flow changed between the two). The
base flow took 110 minutes on 8 threads, side by side with other runs.

The base layout is the same as run r08's: the netlist, DEF and SPEF of
``6_final`` equal r08's line for line, apart from their date lines, and the
detailed route met the same violation counts in every iteration (22,026,
3,980, 3,261, 189, 15, 0). The ECO stage then split the same net into the
same groups as in run r09 (``runs/r09_eco.rst``)::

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

The stage took 42 minutes on 8 threads (its detailed route 31, peak 26 GB).

Results
-------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 185 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  bench        14 of 14 items passed, 422 s
    PASS  clocks       13 of 13 items passed, 535 s
    PASS  routing      6 of 6 items passed, 783 s
    PASS  gatesim      20 of 20 items passed, 971 s
    PASS  ir           2 of 2 items passed, 1054 s
    PASS  drc          3 of 3 items passed, 1098 s
    PASS  mutants      2 of 2 items passed, 1148 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off took 19 minutes on 8 threads; every check that it ran passed,
and the six not applicable are those of run r08. Its
``--record`` wrote ``runs/signoff.csv`` with the figures of run r09, digit
for digit.

============================= ========================== ==========================
figure                        r08 (release 1.0)          r10 (release 1.1)
============================= ========================== ==========================
sign-off                      SIGNOFF FAIL (electrical)  SIGNOFF PASS, 28 passed
release bars                  SIGNOFF FAIL (electrical)  SIGNOFF PASS, 29 passed
setup, func SS / TT / FF      +17.6 ps (SS)              +17.4 / +118.6 / +160.8 ps
hold, func SS / TT / FF       +7.8 / +7.7 / +2.9 ps      +7.9 / +7.8 / +3.0 ps
hold, shift SS / TT / FF      +7.8 / +7.9 / +2.9 ps      +8.4 / +7.7 / +2.8 ps
clock-pin slew at TT          32.6 ps                    32.6 ps
port skew (limit 44.4)        34.4 ps                    34.5 ps
worst net slew (limit 320)    322 ps at FF, 10 pins over 298 ps at SS, 290 ps at FF
standard cells                53,814                     53,816
standard-cell area            8,265 um2                  8,265 um2
utilization                   48.2%                      48.2%
power at TT, workload         65.5 mW                    65.5 mW
static IR drop                1.14% (8.0 mV)             1.14% (8.0 mV)
DRC                           0 on 68 of 340 windows     0 on 68 of 340 windows
router violations             0                          0
coverage, lines / branches    99.55% / 99.37%            99.55% / 99.37%
mutants                       30 of 30, 19 of 20         30 of 30, 19 of 20
============================= ========================== ==========================

The release bars, run once on the same layout in a run of their own
(``signoff run signoff/vcb.toml --release``)::

    SIGNOFF PASS vcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

They took 24 minutes on 6 threads, beside the sign-off above.

The own checks, from the same ``make signoff`` (``make -k own-checks``):
floorplan and scan targets (utilization 45.6% placed, chains of 678 to 679
flip-flops), SLVT share (21.6% of 53,816 cells), scan shift of all 16 chains
on the final netlist and the four-state reset pass, each with its spoiled
twin failing; congestion fails as in r08, since the ECO keeps the base
variant's global route (M2 9.31%, M3 5.45%, M4 1.01%, M5 0.60%, no overflow;
the miss stands in ``signoff/pending``). ``make views`` and ``make
check-views``: the abstract and the hand-off SDCs agree with the layout and
with the sign-off's port slacks (824 port checks in each mode and corner,
largest difference 0.01 ps); the Liberty views fail in the same 17 port
groups as in r08 and r09, up to 19.5 ps optimistic for setup and 137.1 ps
for hold at SS, 12.7 and 85.7 ps at FF (pending row ``views``). The port
tables, clock arrivals and insertion delays of the views (12 tables) equal those of run
r09 file for file. The whole ``make signoff`` took 85 minutes, the ECO stage
included, and exits with an error because of the congestion and views
misses.

Not checked: DRC outside the 68 sampled windows, and the shift mode's
crossings.
