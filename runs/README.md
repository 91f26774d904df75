# Runs

Each run that decided something has a record beside this table.
``signoff.csv`` holds the main figures of the last whole sign-off; it is
written by ``make signoff SIGNOFF_ARGS=--record`` (the sign-off command's
``--record``), not by hand. Slacks are at
the slow corner (SS, 0.63 V, 100 C) unless the record says otherwise. Runs r01
to r03 were built from the RTL and flow of commit be65df9, before the
``dig_tlast`` reset of commit 0ecd66f; r02 differs only in its placement
density, and r03 routes the r01 database. r04 routes the same clock-tree
database globally with other layer settings. r06's trials start from the r05
floorplan with the flow of commit bc49781. r07 was built in a clean checkout
from synthesis to GDS at commit bc49781 and judged at commit d9dc29d, which
changed no input of the flow. r08 takes r07's placement into a clean checkout
of commit cdd2186 for the clock tree onward and was judged at commit e972ac6.
r09 runs the ECO stage of commit ab6f0f2 on r08's routed database and was
judged at commit ab6f0f2 with the pending row of the mended miss still in
place, then again at 82384a8 without it. r10 is one ``make signoff`` in a
clean checkout with an empty build folder: the flow to GDS at commit
bc6a8ac, the ECO stage and the sign-off at commit c3d4ac4, which changed no
input of the flow to GDS. r11's trials each ran from synthesis to global
route in a clean checkout of their own commit (a 3083a97, b 38cd77b, c
f2ae8a6, d b2fe34d to 036d45a, all reachable from main), with the flow of
release 1.1 otherwise. r12 continues trial a's checkout: synthesis to GDS at
3083a97, the ECO stage and the sign-off at 8fbbaf0, which changed no input of
the flow to GDS. r13 continues trial b's checkout: synthesis to GDS at
38cd77b, then four rounds of the ECO stage and the sign-off on the
release-1.2 branch (0ff88ea applies 38cd77b to main; the rounds at 0ff88ea to
5a26bf7 change the ECO stage, the views scripts and the crossing entries,
no input of the flow to GDS). r14 continues the same checkout: the ECO
stage's second pass, the sign-off and the release bars at c07e6a6 on the
release-1.2 branch, with r13's fourth-round database as the first pass; no
input of the flow to GDS changed. r15 is one ``make signoff`` in a fresh
clone of main at 3122a2f whose build folder held only r13's ``base``
variant: both ECO passes, the sign-off, own checks and views. r16 is one
``make signoff`` in a fresh clone of main with an empty build folder, with
the RTL of commit 9101fc1: synthesis and placement at 9101fc1, the clock tree
and routes at b9b4732 (two stops of the clock-tree hook mended), both ECO
passes and the first sign-off (SIGNOFF FAIL) at db1544b (a first pair of
passes with the split rule of b9b4732 was stopped in its second pass), then
the ECO stage's shift pass and the second sign-off at 99b45a5.
r17 is one ``make signoff`` in a fresh clone of main with an empty build
folder, with the RTL of commit 5d4f9d0: synthesis to detailed route at
5d4f9d0, then the three ECO passes, the sign-off, own checks and views at
55d1fd0, which changed only the ECO stage among the flow's inputs.
r05 was built in a clean
checkout, each stage from the commit current when it started: placement from
caca283, clock tree and routing from 2a3bc5b, sign-off from 5f5868c; no input
of an earlier stage changed after it ran. Its RTL is that of commit 0ecd66f.

| run | stage reached | WNS (ps) | TNS (ps) | hold WNS (ps) | overflow | DRC | std-cell area (um2) | record |
| --- | --- | --- | --- | --- | --- | --- | --- | --- |
| r01 | detailed placement | +12.9 | 0 | -13.1 (ideal clocks, before hold repair) | not routed | not routed | 7,564 | [r01](r01_first_placement.rst) |
| r02 | global route, density 0.48 trial | +0.1 (global route) | 0 | +9.6 | 0; M2 8.9%, M3 5.5% above 90% | not routed | 7,564 | [r02](r02_density.rst) |
| r03 | detailed route, fill, GDS; sign-off of layout and timing | -14.2 (func, SS) | -48.8 | -10.8 (SS), -4.3 (FF) | 0 | 0 router markers (sign-off routing check) | 8,002 | [r03](r03_routed.rst) |
| r04 | global route, layer trials (adjustments; M1 open) | not timed | not timed | not timed | 0; M2 16.0% (a), 9.9% (b) above 90% | not routed | 7,564 | [r04](r04_congestion_layers.rst) |
| r05 | detailed route, GDS, whole sign-off in both modes (flow's layout; the ECO stage did not route) | +23.4 (func, SS) | 0 | -9.5 (SS), -1.5 (FF) | 0; M2 9.4%, M3 5.3% above 90% | 0 on 68 of 340 windows | 8,038 | [r05](r05_signoff.rst) |
| r06 | global route, congestion count and three placement trials: a, density 0.36; b, 0.40 with padding; c, scan-flop padding | -39.6 (a), -39.5 (b), +7.7 (c) (global route) | not timed | -31.7 (a, 25 ps margin), +15.0 (b, c) | 0; M2 8.2% (a), 8.5% (b), 9.3% (c) above 90% | not routed | 8,978 (a), 8,319 (b), 8,272 (c) | [r06](r06_congestion.rst) |
| r07 | detailed route, GDS, whole sign-off in both modes, with the locked limits beside the clean checkout | +18.8 (func, SS) | 0 | +7.2 (SS), +3.1 (FF) | 0; M2 9.3%, M3 5.4% above 90% | 0 on 68 of 340 windows | 8,253 | [r07](r07_signoff.rst) |
| r08 | release run: clock tree, route and GDS from r07's placement, whole sign-off in both modes, views | +17.6 (func, SS) | 0 | +7.8 (SS), +2.9 (FF) | 0; M2 9.3%, M3 5.5% above 90% | 0 on 68 of 340 windows | 8,265 | [r08](r08_release.rst) |
| r09 | ECO stage on r08's routed database (one net split, 2 buffers, rerouted clean), whole sign-off in both modes, own checks, views | +17.4 (func, SS) | 0 | +7.9 (SS), +2.8 (FF, shift) | 0; M2 9.3%, M3 5.5% above 90% (r08's global route) | 0 on 68 of 340 windows | 8,265 | [r09](r09_eco.rst) |
| r10 | release 1.1: synthesis to GDS, ECO stage, whole sign-off (SIGNOFF PASS) and release bars (SIGNOFF PASS), own checks and views, all from a clean checkout | +17.4 (func, SS) | 0 | +7.9 (SS), +2.8 (FF, shift) | 0; M2 9.3%, M3 5.5% above 90% | 0 on 68 of 340 windows | 8,265 | [r10](r10_release.rst) |
| r11 | global route, scan-cell trials (a SDFHx4, b DFFHQN with an AO22 scan mux) and M3 trials on a (c pin channels 16.2 um, d a column for each engine: not placed) | -0.1 (a), -12.6 (b), -11.0 (c) (global route) | not timed | +15.0 (a), +14.9 (b), +14.5 (c) (global route) | 0; M2 7.06% (a), 6.88% (b), 6.44% (c), M3 4.83% (a), 5.35% (b), 4.64% (c) above 90% | not routed | 9,626 (a), 8,879 (b), 9,570 (c) | [r11](r11_scan_trials.rst) |
| r12 | trial r11a (SDFHx4) from its global route to GDS, ECO stage and whole sign-off (SIGNOFF FAIL: hold at scan_in[4] after the ECO stage delayed an early port register's clock; the first sign-off failed port skew, 58.2 ps) | +7.1 (func, SS) | 0 | -13.8 (shift, SS) | 0; M2 7.1%, M3 4.8% above 90% | 0 on 68 of 340 windows | 9,509 | [r12](r12_sdfhx4.rst) |
| r13 | trial r11b (DFFHQN with an AO22 scan mux) from its global route to GDS, then four ECO rounds, three judged by the whole sign-off (first: SIGNOFF FAIL on slack, clocks and crossings; third: SIGNOFF FAIL on setup, 27 passed; fourth: SIGNOFF FAIL on setup); release 1.2 not made | -6.2 (func, SS, third ECO), -14.1 (fourth) | -14.6 (third) | +5.0 (third ECO) | 0; M2 6.88%, M3 5.35% above 90% | 0 on 68 of 340 windows | 8,762 | [r13](r13_release.rst) |
| r14 | release 1.2: the ECO stage's second pass on r13's fourth round (one buffer sized up), whole sign-off (SIGNOFF PASS) and release bars (SIGNOFF PASS), own checks and views | +3.1 (func, SS) | 0 | +0.85 (shift, FF) | 0; M2 6.88%, M3 5.35% above 90% | 0 on 68 of 340 windows | 8,762 | [r14](r14_release.rst) |
| r15 | release 1.2 repeated from r13's route in a fresh clone: both ECO passes (layout equal to r14's line for line), whole sign-off (SIGNOFF PASS, figures equal to r14's), own checks and views | +3.1 (func, SS) | 0 | +0.85 (shift, FF) | 0; M2 6.88%, M3 5.35% above 90% | 0 on 68 of 340 windows | 8,762 | [r15](r15_repeat.rst) |
| r16 | release 1.3, main's RTL with the registered core reset of the status snapshot: synthesis to GDS, two functional ECO passes (split buffers within 10 um of their drivers), sign-off (SIGNOFF FAIL: hold at scan_in[14] in the shift mode, -0.97 ps at SS), the ECO stage's shift pass (3 buffers at two scan inputs), sign-off (SIGNOFF PASS) | +6.0 (func, SS) | 0 | +7.6 (shift, FF); -0.97 (shift, SS) before the shift pass | 0; M2 6.76%, M3 5.65% above 90% | 0 on 68 of 340 windows | 8,776 | [r16](r16_release.rst) |
| r17 | release 1.4, main's RTL with the root's transfer taken before the reset gating of dig_tvalid: synthesis to GDS (global route -18.1 ps at the digest port's clock gate, detailed route clean), two functional ECO passes (six split buffers; the second changed nothing and left the route), the shift pass (3 buffers at one scan input), sign-off (SIGNOFF PASS) | +0.83 (func, SS) | 0 | +5.56 (func, FF) | 0; M2 6.88%, M3 5.37% above 90% | 0 on 68 of 340 windows | 8,683 | [r17](r17_release.rst) |
