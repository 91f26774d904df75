r15: release 1.2 repeated from its route
========================================

Run r15 repeats the part of release 1.2 that run r14 took over from run r13:
``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of main at commit
3122a2f, with the locked limits beside it, and a build folder that held only
the flow's ``base`` variant of run r13 (synthesis to GDS at commit 38cd77b,
whose inputs of the flow to GDS equal 3122a2f's), copied in. The make built
both passes of the ECO stage, the sign-off, the own checks and the views.

* First pass (``base`` to ``eco1``): 35 minutes on 8 threads, then the flow's
  final report and extraction. Its DEF and netlist equal those of r13's
  fourth ECO round line for line (``cmp``, with the DEF's date line left
  out); its log repeats that round's, with one line more (``eco: 0 drivers
  sized up for setup``).
* Second pass (``eco1`` to ``eco``): 33 minutes, the same sizing of
  ``place4533`` to ``BUFx12f_ASAP7_75t_L`` and a route clean in four
  iterations (332, 240, 238, 0), then GDS. Its DEF and netlist equal r14's.
* Sign-off: ``SIGNOFF PASS vcb: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``; ``--record`` wrote ``runs/signoff.csv``
  with the figures of r14 unchanged (``git diff`` empty).
* Own checks: floorplan, SLVT share (18.6%), scan (16 chains), reset pass and
  their spoiled twins fail; congestion fails (M2 6.88%, M3 5.35%), as
  pending.
* Views: ``compare_views: PASS``, its log equal to r14's; the Liberty views
  and the abstract equal r14's, and the hand-off SDCs differ only in the
  database path of their header line.

From the start of the make to the end of the views took 110 minutes. The
release bars were not run again.
