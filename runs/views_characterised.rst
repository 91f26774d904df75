Views of run r10, characterised
===============================

What was run
------------

The Liberty views of release 1.1 were written again from run r10's routed
layout (the ``eco`` variant), its sign-off extraction and its sign-off timing,
with ``R`` standing for the build folder of that run::

    make -j4 views FINAL_RESULTS=$R/flow/results/asap7/vcb/eco \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics VIEWS=build/views
    make -j4 -k check-views check-views-fails FINAL_RESULTS=$R/flow/results/asap7/vcb/eco \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics SIGNOFF_TIMING=$R/signoff/vcb/timing VIEWS=build/views

The views before are release 1.1's own, written by ``write_timing_model`` and
held to the same flat timing by the same check. The abstract, the stream, the
netlist and the SDC did not change.

Cause and fix
-------------

``write_timing_model`` gave each output one clock-to-output arc, from its
longest path. For ``dig_tvalid`` and ``done`` that path starts at the second
stage of ``u_core_reset_sync`` and passes the gate that forces the output low
in reset, while the earliest path starts at the output register, so the arc
left the hold of ``dig_tvalid`` 137.1 ps and that of ``done`` 45.3 ps
optimistic at SS (85.7 and 31.3 ps at FF). The gate stays in the design. The
output registers reset synchronously, so without it the outputs would still be
high at the first clock edge after the reset pin falls, and the specification
requires them to fall in that cycle (Specification, Clocks and resets). The
new views carry each output's earliest path in an early view and its latest
path in a late view. OpenSTA keeps only the first of two ``rising_edge``
groups on the same pins: a test cell with groups of 110 ps and 310 ps timed
110 ps early and late, and the same groups in two libraries read with
``read_liberty -min`` and ``-max`` timed 110 ps early and 310 ps late. The
views are therefore two libraries a corner.

``write_timing_model`` also left out the derates and took its arcs with no
driver on the clock pin, whose ``BUFx2`` slew (92 ps at SS) slows the first
buffer of the tree. ``scripts/liberty_view.tcl`` now measures every port bit
in the sign-off's own conditions: the routed database with the extraction of
one corner, the functional constraints with their 5% derates and propagated
clocks, and the ``BUFx2`` of the constraints on the clock pins. The top must
then keep its own derates off the view (Integration notes, Timing at the
ports).

A first characterisation counted from the arrival at the loads of the clock
pin and read 1 to 8 ps off in every group, by one amount for each kind of
check. A top-level timer puts the driver's delay into the view's lumped pin
capacitance (11.2 fF) instead of the routed net, which gave 35.85 to 39.62 ps
at the pin where the routed layout gives 32.86 to 45.85 ps at the loads. The
views are now written once, their clock pins are timed with the driver in a
wrapper (``scripts/view_clock_pins.tcl``), and they are written again counting
from that arrival::

    write_liberty: SS core_clk pin at 35.85 to 39.62 ps in a wrapper, loads at 32.86 to 45.85 ps in the layout
    write_liberty: FF core_clk pin at 15.79 to 17.46 ps in a wrapper, loads at 13.84 to 23.23 ps in the layout
    liberty_view: SS driver slew at the data pins 10.82 to 48.00 ps, median 12.32 ps, characterised at 6 12 25 50 ps
    liberty_view: FF driver slew at the data pins 5.06 to 21.73 ps, median 5.91 ps, characterised at 3 6 12 25 ps

Results
-------

``check-views`` passes in every port group. Among the lines of the check::

    compare_views: liberty SS digest outputs clock-to-output, early view   362.9 ps | slack    56.9 ps (view)    56.9 ps (flat) | difference   -0.0 to   +0.0 ps
    compare_views: liberty SS dig_tready     hold                   view   245.8 ps | slack    60.7 ps (view)    59.3 ps (flat) | difference   +1.4 to   +1.4 ps
    compare_views: liberty FF LDE inputs     hold                   view   154.6 ps | slack    12.5 ps (view)    12.1 ps (flat) | difference   +0.3 to   +0.4 ps
    compare_views: PASS

The difference is the view's slack less the flat slack, port by port, over the
group, and the flat slack is the group's worst. The check fails beyond 5 ps
either way, and it now also compares the ring and scan ports, where the views
of release 1.1 were off as well.

====== ============== ============= =============== ============== ============
corner ports          check         flat slack (ps) before (ps)    after (ps)
====== ============== ============= =============== ============== ============
SS     LDE inputs     setup         28.9            +9.4 to +14.1  -0.2 to -0.1
SS     LDE inputs     hold          66.6            +34.1 to +38.1 +0.6 to +1.0
SS     ``dig_tready`` setup         36.1            +4.7           -0.7
SS     ``dig_tready`` hold          59.3            +31.6          +1.4
SS     ``lde_tready`` output, late  70.2            +19.5          +0.0
SS     ``lde_tready`` output, early 166.1           +15.2          -0.0
SS     digest outputs output, late  32.2            +15.8 to +18.8 -0.0 to +0.0
SS     digest outputs output, early 56.9            +0.5 to +137.1 -0.0 to +0.0
SS     ``done``       output, late  209.1           +18.6          +0.0
SS     ``done``       output, early 118.2           +45.3          -0.0
SS     ring inputs    setup         1957.5          +12.9 to +17.1 -0.2 to -0.1
SS     ring inputs    hold          44.8            +13.0 to +15.3 +0.8 to +1.0
SS     ring outputs   output, late  2149.8          +4.6 to +4.7   -0.0 to +0.0
SS     ring outputs   output, early 87.6            +11.5 to +77.6 -0.0 to +0.0
SS     ``scan_in``    setup         133.7           +7.1 to +17.3  -0.2 to -0.1
SS     ``scan_in``    hold          7.9             +29.6 to +39.1 +0.7 to +0.9
SS     ``scan_out``   output, late  186.3           +15.8 to +18.3 -0.0 to +0.0
SS     ``scan_out``   output, early 101.5           -2.6 to +9.4   -0.0 to +0.0
FF     LDE inputs     setup         164.8           +10.3 to +12.7 -0.1 to -0.0
FF     LDE inputs     hold          12.1            +14.4 to +15.9 +0.3 to +0.4
FF     ``dig_tready`` setup         190.7           +6.6           -0.9
FF     ``dig_tready`` hold          14.9            +14.4          +1.4
FF     ``lde_tready`` output, late  160.8           +5.0           +0.0
FF     ``lde_tready`` output, early 83.0            +21.1          +0.0
FF     digest outputs output, late  184.3           +2.4 to +4.5   +0.0
FF     digest outputs output, early 22.7            +5.4 to +85.7  -0.0 to +0.0
FF     ``done``       output, late  303.9           +4.3           +0.0
FF     ``done``       output, early 62.5            +31.3          +0.0
FF     ring inputs    setup         2155.6          +7.3 to +9.7   -0.1
FF     ring inputs    hold          18.2            +6.8 to +7.5   +0.3 to +0.4
FF     ring outputs   output, late  2254.9          +1.6 to +1.7   -0.0 to +0.0
FF     ring outputs   output, early 40.2            +5.5 to +32.5  -0.0 to +0.0
FF     ``scan_in``    setup         274.1           +9.7 to +14.5  -0.1
FF     ``scan_in``    hold          3.0             +11.2 to +16.9 +0.3 to +0.4
FF     ``scan_out``   output, late  295.8           +2.4 to +4.1   +0.0
FF     ``scan_out``   output, early 49.0            +4.1 to +9.1   +0.0
====== ============== ============= =============== ============== ============

The inputs keep up to 1.4 ps, largest at ``dig_tready``, whose 5.6 fF net is
driven into a lumped capacitance in the wrapper and into its routed net in the
layout. ``check-views-fails`` passes: besides the abstract and SDC spoils, a
copy of the late SS view with ``dig_tvalid`` 20 ps late fails the digest
outputs at that port alone (difference -20.0 ps).

``make -j4 views`` took 3.9 minutes and the two checks 5.6 minutes, at most
four sessions at a time.

What failed and what was not checked
------------------------------------

- No Liberty view of the shift mode was written, and the shift mode of the
  ports is held to the sign-off through the SDC alone.
- TT was not characterised.
- The reset pins, ``test_mode`` and ``scan_en`` carry no arcs, and their
  timing stays in the block's own sign-off.
- The tables have no axis for the clock slew, and the views were not timed
  with another driver on the clock pin.
