r17: release 1.4, the root's transfer seen without the reset gating
======================================================================

Run r17 was built in a fresh clone of main with an empty build folder by
``make signoff SIGNOFF_ARGS=--record``. Its RTL is that of commit 5d4f9d0,
the second change after the freeze: ``root_taken`` and ``digest_taken`` in
``digest_tx`` come from ``out_valid & dig_tready`` instead of the
reset-gated ``dig_tvalid``. Synthesis to detailed route ran at 5d4f9d0.
The flow's final report and GDS, the ECO stage, the sign-off, the own checks
and the views ran at 55d1fd0, whose changes since 5d4f9d0 are the ECO
stage's step for a long wire from a gate (70ac892), the skipped router in a
pass that changes nothing, the reset skew bench and documents; no input of
the flow to GDS changed.

Cause and fix
-------------

``rst``, the core reset synchronizer's output, rises at any time within a
``core_clk`` cycle. ``digest_tx`` gated the port with it (``dig_tvalid =
out_valid & ~rst``) and formed ``root_taken`` from that gated valid, so the
asynchronous rise reached the D inputs of ``busy`` and ``done_bit`` in
``ctrl_regs`` through two different gate paths, untimed against the clock.
A root at the port in the cycle in which ``core_rst_n`` fell could be
counted by one register and not the other, and a snapshot captured at the
second edge after the fall passed the mixed word on. Now the core's own view
of a transfer, ``out_valid & dig_tready``, carries no reset: a root at the
port in that cycle counts as sent in busy and done alike, and ``dig_tvalid``
still falls in the cycle the pin falls. The other inputs of the status
registers were already registers or come from them.

The reset skew unit bench now holds ``digest_tx`` in its gate netlist (38
reset sinks, each with its own arrival of 1 to 800 ps) and adds 200 resets
in which a root waits at the port and ``dig_tready`` rises in the cycle of
the fall, with captures aimed at the second edge (seed 1):

========================================== ======================= =====================
root trials, captures at the second edge   ``root_taken`` from the ``root_taken`` from
                                           gated ``dig_tvalid``    ``transfer`` (5d4f9d0)
========================================== ======================= =====================
root counted in busy and done              25                      63
cleared                                    83                      76
root not counted                           10                      0
mixed (busy and done disagree)             27                      0
whole bench                                57,308 passed, 37       56,738 passed, 0
                                           failed                  failed
========================================== ======================= =====================

Seeds 2 and 3 gave 26 and 36 mixed words before the change and none after.

The route
---------

Synthesis gave 46,302 cells (release 1.3: 46,300). After the tree's repair,
global route read setup -18.1 ps at the digest port's output clock gate,
from ``dig_tready``, where release 1.3 read -5.0 ps on the same path; the
flow's repair at global route left it::

    0.9501 ^ dig_tready (in)
    0.9729 ^ input28/Y (BUFx6f_ASAP7_75t_SL)
    1.0156 ^ u_digest_tx/_2811_/Y (AO22x2_ASAP7_75t_SL)
    1.0301 ^ u_digest_tx/u_gate_out/u_icg/ENA (ICGx1_ASAP7_75t_R)
   -0.0764   library setup time
   -0.0181   slack (VIOLATED)

The AO22x2 stands beside the port and drives 64 um of wire to the gate,
whose enable sees 81.6 ps of slew and so takes 76.4 ps of setup. Global
route had no overflow, and the detailed route went on: clean in twelve
iterations (24,533, 4,988, 3,932, 401, 126, 41, 20, 20, 3, 3, 3, 0
violations), 85 minutes on 8 threads, peak 25.4 GB. The flow's final report
read setup -1.67 ps on the same path, from its written copy of the SDC.

ECO stage
---------

The first functional pass split four nets near the slew limit (six buffers,
one net at 352.3 ps) and routed clean in five iterations (959, 449, 438, 10,
0; 30 minutes, peak 27.2 GB). Neither functional pass found a setup miss, so
the new step for a long wire did not act: the stage read the digest gate's
enable at +22.4 ps. The second pass changed nothing and, with 55d1fd0, left
the route alone::

    eco: 0 cells added, 0 resized, 0 nets to route again
    eco: nothing changed, detailed route not run

The stage had sourced the SDC before reading the extraction, and the SDC
picks each port budget's reference register by its clock arrival when it
is read: the register picked on unextracted wires arrived 22 ps earlier once
extracted. A session on the second pass's layout with the extraction read
first gave the enable +0.5 ps, and the sign-off's slack check alone on that
layout (``--only slack -D variant=eco2``) read setup +0.34 ps there and hold
+0.58 ps in the shift mode at SS. Commit e72e856 reads the extraction first;
it came after this run's passes and did not run in them.

The shift pass buffered one scan input, and routed clean in seven iterations
(236, 222, 222, 10, 6, 6, 0; 42 minutes, peak 27.3 GB)::

    eco: g_engine[1].u_engine/res_tag[23]$_DFF_P_/D: hold slack -15.4 ps, setup slack 280.6 ps, 3 BUFx2 at g_engine[1].u_engine/res_tag[23]$_DFF_P__scan_mux/B1

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` at 55d1fd0 on the shift pass's
layout::

    PASS  slack        42 of 42 items passed, 226 s
    SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with setup +0.83 ps at the digest gate's enable (func, SS) and hold +5.56
ps (func, FF, ``job_msg[335]`` to an engine's message register). The
shift pass took shift hold at SS from +0.58 to +25.6 ps. ``runs/signoff.csv``
is this run's record, and this layout is release 1.4.

The release bars, run once on the same layout (``signoff run
signoff/vcb.toml --release``, 6 threads, beside the own checks), read
SIGNOFF PASS, 29 passed.

Own checks and views
--------------------

The own checks that ``make signoff`` ran after the command, each with its
spoiled twin failing: floorplan (47.6% placed, chains 678 to 679 flops),
SLVT share (18.7% of 61,629 cells), scan (16 chains shift through, 0.15%
apart) and reset pass; congestion fails as counted at global route::

    check_congestion: M2      79633       5482   6.88%         0
    check_congestion: M3      79487       4269   5.37%         0
    check_congestion: FAIL, overflow or more than 2% of gcells above 90% usage on M2 to M5

``make -j4 views`` and ``make -j4 -k check-views check-views-fails`` passed
in the same ``make signoff``::

    compare_views: liberty SS dig_tready     hold                   view   240.9 ps | slack    69.4 ps (view)    67.2 ps (flat) | difference   +2.1 to   +2.1 ps
    compare_views: sdc func SS: 790 port checks equal to the sign-off's, 16 on shared endpoints, 0 beyond 0.5 ps, largest difference -0.01 ps
    compare_views: PASS

Every port group lies within 2.1 ps of flat timing, against 5 ps, and the
four spoiled copies of ``check-views-fails`` each failed for their reason.
The driver's slew at the data inputs (10.73 to 54.09 ps at SS, 5.01 to
24.88 ps at FF) lay inside the characterised input slews. ``make signoff``
ended with an error for the congestion check alone.

================================ ================= ================= =================
figure                           r16 (release 1.3) r17, second pass  r17 (release 1.4)
                                                   (slack only)
================================ ================= ================= =================
sign-off                         SIGNOFF PASS, 28  slack PASS        SIGNOFF PASS, 28;
                                                                     release bars 29
setup, func SS                   +6.0 ps           +0.34 ps          +0.83 ps
hold, worst                      +7.6 ps (shift    +0.58 ps (shift   +5.56 ps (func
                                 FF)               SS)               FF)
hold, shift SS / FF              +20.2 / +7.6 ps   +0.58 / +2.3 ps   +25.6 / +7.4 ps
hold, func SS / FF               +32.8 / +8.3 ps   +22.4 / +5.5 ps   +22.3 / +5.6 ps
port skew / clock-pin slew       38.5 / 30.4 ps    not run           31.7 / 42.3 ps
standard-cell area (sign-off)    8,776 um2         not run           8,683 um2
cells (final layout)             62,819            not run           61,629
power, TT workload               66.4 mW           not run           66.2 mW
IR drop                          1.15%             not run           1.16%
global route M2 / M3             6.76% / 5.65%     6.88% / 5.37%     6.88% / 5.37%
================================ ================= ================= =================

Weaknesses found and not mended
-------------------------------

* Setup is met by 0.83 ps. The binding path is the one that global route
  read at -18.1 ps, an input budget into a clock gate whose own clock
  arrives about 190 ps before the budget's reference register.
* Timed with the hand-off SDC, the late SS view gives ``dig_tready`` -0.2 ps
  of setup, where flat timing gives +0.8 ps (the comparison's tolerance is
  5 ps, so it passes). A top timed with the views reads that port as a miss.
* The ECO stage's step for a long wire was judged only with placement
  estimates on the global-route database (9.3 ps gained there); it has not
  acted on a routed layout.
* The SDC-order fix (e72e856) was judged on the second pass's layout in one
  session; no pass of the stage has run with it.
* The reset skew bench delays the reset wire only (no gate or clock delay,
  no metastability) and works on yosys's generic gates. It does not check
  the ports during the reset, and its check that the root went out at the
  first edge reads the reference model, not the netlist.

The routed layout of release 1.4 (``make picture`` on the ``eco`` variant)
is ``r17_layout.png``.
