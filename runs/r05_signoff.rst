r05: whole sign-off from a clean checkout, both modes, three corners
====================================================================

What was run
------------

A fresh clone of this repository was built with the flow's ``make`` targets
from synthesis to GDS (synthesis, floorplan, placement, clock tree, global
route, detailed route, fill, final report, GDS), 8 threads. The clock-tree
step was restarted twice from the placement as its hook was corrected
(EST-0104 at the first buffer insertion, then port registers moved one by one),
and the placement once after the scan stitcher's fix (no chain may end on a
synchronizer's first stage), each time from the commit that carried the fix.
The RTL is that of commit 0ecd66f and later (the ``dig_tlast`` reset
included), with ``ENGINES`` = 3.

``make eco`` (``flow/eco.tcl``) was then run on the routed database and
stopped in detailed routing with DRT-1231 (the SE pin of
``g_engine[1].u_engine/message[118]`` without an access point) in every
round; see below. The sign-off was therefore run on the flow's routed layout,
the ``base`` variant, every check, modes ``func`` and ``shift`` at SS, TT and
FF. A first run (``signoff run signoff/vcb.toml -D variant=base``) read
SIGNOFF FAIL, since the pending list still held r03's rows and no
``runs/signoff.csv`` existed. With the pending rows renewed, ``make signoff
SIGNOFF_ARGS=--record`` in the same clone ran the command again (19 minutes,
8 threads), wrote ``runs/signoff.csv`` and read::

    SIGNOFF OPEN vcb (not signed off): 24 passed; open: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and then ran the project's own checks (``make -k own-checks``) and the views.
The figures below are the same in both runs. The views of that pass were
written without parasitics, because ``make views`` asked for files that the
sign-off does not write, and nothing failed; after the fix (the SS and FF
SPEF, and a stop when one is missing, seen once on a missing file) ``make
views`` was run again in the clone and wrote both timing views with them.

Stage figures
-------------

=================================== =================================================
stage                               figure
=================================== =================================================
synthesis                           46,301 cells (ENGINES = 3)
placement                           setup WNS +37.4 ps at SS (repair margin 20 ps)
clock tree                          setup +15.9 ps, hold +10.0 ps, 2,099 hold buffers;
                                    9 SRAM clock buffers; 7 leaf groups and 19 lone
                                    port registers moved up one tree level
global route                        no overflow, setup +7.0 ps, 252 more hold buffers
detailed route                      0 violations after 5 iterations, 61 minutes
=================================== =================================================

Sign-off (signoff 1.6d)
-----------------------

============ ====== =========================================================
check        result figures
============ ====== =========================================================
lock         N/A    the clean clone had no shared folder beside it; the lock
                    check passes in the working copy
design       pass   14 of 14 items
bench        pass   10 runs; cycles_per_row 53.3333, engines 3
coverage     pass   lines 99.55%, branches 99.37%
mutants      pass   30 of 30; control 19 of 20 (one survivor, listed below)
gatesim      pass   synthesized and final netlists, 10 runs, 3 random starts
                    and all ones
size         pass   46,292 synthesized cells, 43,398 logic cells
equiv        pass   final netlist against the synthesized one
rtl          pass   final netlist against the RTL; 16 of 34,024 compare points
                    rest on 20,000 random cycles
structure    pass   6 of 6 items
crossings    pass   65 crossings, every one under a [[crossing]] entry (func;
                    shift mode only shifts and was not searched)
placement    pass   die 199.26 x 166.05 um (33,087 um2), 50,814 cells,
                    8,038 um2 of cells, utilization 47.5%
macros       pass   11 of 11 items
grid         pass   7 of 7 items
routing      pass   no router marker, open or short; 472 mm of wire
antenna      N/A    the kit has no antenna rules
power        pass   65.34 mW on test=workload at TT (macros 47.44 mW)
ir           pass   1.14% (8.0 mV) worst, fed at 144 VDD and 133 VSS points
drc          pass   258 rules, 0 violations; the deck ran on 68 of the die's
                    340 windows, and 32,326 markers in 14 rules that stock
                    blocks also break are not judged
lvs          pass   metal and vias traced to the cells' pins; no device is
                    extracted on this kit
corners      pass   11 of 11 items
parasitics   pass   every loaded net annotated
slack        fail   setup +23.4 ps (func, SS); hold -9.5 ps (SS), -3.3 ps (TT),
                    -1.5 ps (FF), 1 or 2 endpoints in each mode
clocks       fail   port skew 29.8 ps (limit 44.4) passes; clock-pin slew
                    137 ps at TT on 6 of 10,856 pins (limit 60 ps)
electrical   fail   slew: 7 pins at SS, 25 at FF over Liberty's 320 ps (worst
                    327 ps), one 108-pin net of g_engine[1]
sdc          pass   21 of 21 items
constrained  pass   19 of 19 items
exceptions   pass   3 of 3 items
goals        pass   engines 3; engine_cycles_per_row 160.0 (at most 160)
record       N/A    the recording run wrote runs/signoff.csv (16 figures)
============ ====== =========================================================

Worst paths by class (func, SS unless marked)::

    core_clk setup   +23.4 ps  g_engine[0].u_engine row_b[2][23], the add-step loop
    ring_clk setup   +1,953 ps u_start_cdc/u_gate_height enable
    crossings        +526 ps   start_height (ring_clk) to u_ctrl_regs/batch_height (bounded by max_delay)
    core_clk hold    -9.5 ps   scan_in[13] to g_engine[2].u_engine/row_d[0][26] SI (FF: -1.5 ps, and
                               scan_in[14] to g_engine[0].u_engine/run_tag[9] SI, -0.9 ps)
    ring_clk hold    +27.5 ps  u_start_cdc/u_acknowledge_sync/q to u_ring_node/height[3]

The sign-off's own lines of the misses::

    fail hold/func/SS: -0.009497 ns (at least 0), scan_in[13] to g_engine[2].u_engine/row_d[0][26]$_DFF_P_/SI; 1 of 22570 endpoints miss
    fail slew/func/TT: 136.78 ps (at most 60), g_engine[0].u_engine/run_tag[9]$_DFF_P_/CLK; 6 of 10856 pins over
    fail slew/func/SS: 7 pins over; worst g_engine[1].u_engine/_5849_/B 0.3209 ns (at most 0.32)
    fail slew/func/FF: 25 pins over; worst g_engine[1].u_engine/_5849_/B 0.3274 ns (at most 0.32)

Own checks (``make -k own-checks`` on the same layout)
-------------------------------------------------------

============================ ====== ==============================================
check                        result figures
============================ ====== ==============================================
floorplan and scan targets   pass   utilization 45.6% placed; spoiled copy fails
threshold-voltage share      pass   SLVT 11,574 of 50,814 cells (22.8%, limit 28%);
                                    fails at a limit of 5%
scan shift, final netlist    pass   16 chains of 678 or 679 flops (0.15% apart);
                                    a cut chain fails
reset, synthesized netlist   pass   no control output unknown after reset; a copy
                                    without the control reset fails
global-route congestion      fail   M2 9.40%, M3 5.27%, M4 0.91%, M5 0.75% above
                                    90% (limit 2%), no overflow; halved capacity
                                    fails as it should
============================ ====== ==============================================

No clock-pin slew script was written: the SDC sets no ``set_max_transition
-clock_path``, and the sign-off's clocks check measures clock-pin slew at every
corner and mode.

Hot gcells of M2 to M5 at global route, on an 8 x 8 grid, north at the top::

       22    24    33    26   132   151    62     0
       99    35    65    96   294   298   619    18
      162    38   185   303   674   427   481   152
      238    39   580   659   522   394   421   324
      142    10   439   670   579   395   331   288
      140    12   242   516   408   327   231   141
      142   143    55     0    13    72    56     0
       39    73    49     2    59     0     0     0

Diagnosis and what stays open
-----------------------------

- Hold and clock-pin slew share one cause. The tree step's hook moved 19 lone
  late port registers (scan-chain ends behind clock gates) from their leaf net
  to the net above, which brought the port skew from 61 ps (r03) to 29.8 ps.
  On the routed layout those registers hang on an inner tree net at the end of
  a long wire: six of them read 137 ps of clock slew at TT, and the two hold
  misses are two of them (row_d[0][26] and run_tag[9]), whose clock now comes
  later than the placement estimate said. The cure is a clock buffer of their
  own, hung one level up and placed beside each such register, in place of
  the bare move; it needs the tree step and the route again.
- The electrical miss is one 108-pin net in g_engine[1] whose loads see 321 ps
  at SS and 327 ps at FF against 320 ps. The ECO's repair_design buffered it.
- The ECO stage, whose hold buffers and slew repair would mend the hold and
  electrical misses, does not route: the router stops with DRT-1231 on an SE
  pin of engine 1 in every round, also when that cell's local nets and those
  of the changed cells' neighbours are rerouted. Its first version timed the
  scan-enable branches as data (scan_en free, as in the flow's sessions) and
  buffered them; the version in the repository repairs in the functional mode
  only, and still meets the same pin.
- Congestion stays missed after three attempts (r02, r04a, r04b).
- DRC ran on a sample of 68 of 340 windows; the rest of the die is not checked
  by this run.
- The mutant survivor 102 (u_tree_stage.u_pending.enable stuck at 1 in the
  read-done term) stays, for the reason given in the README.
