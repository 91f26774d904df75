Views comparison: the hand-off views of run r10 against its layout
==================================================================

What was run
------------

The hand-off views of release 1.1 were built from run r10's routed database
(the ``eco`` variant), its sign-off extraction and its sign-off timing, with
``R`` standing for the build folder of that run::

    make -j4 views FINAL_RESULTS=$R/flow/results/asap7/vcb/eco \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics VIEWS=build/views
    make -j4 -k check-views check-views-fails FINAL_RESULTS=$R/flow/results/asap7/vcb/eco \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics SIGNOFF_TIMING=$R/signoff/vcb/timing VIEWS=build/views

``make views`` took 3.9 minutes and the two checks 5.6 minutes, four sessions
at a time. ``scripts/compare_views.tcl`` holds the abstract to the Ports table
of the interface document and to the specification's pin edges, times the
hand-off SDC flat on the routed layout (``scripts/port_timing.tcl``, every
port bit, both modes, SS and FF) against the sign-off's own slacks, and times
each corner's early and late Liberty views in a one-instance wrapper with
OpenSTA and the functional hand-off SDC against that flat timing. The wrapper
reads the views and takes the SDC's derates off them as the integration notes
tell the top (Integration notes, Timing at the ports). The check allows 0.5 ps
for the SDC and 5 ps either way for the views, since flat hold at the top
reads 4 to 6 ps worse than the block alone.

``check-views`` passes. ``check-views-fails`` passes: a copy of the abstract
with ``lde_tvalid`` on the north edge, a copy of the functional SS constraints
with an LDE input budget of 600 ps, and a copy of the late SS view with the
clock-to-output of ``dig_tvalid`` 20 ps late each fail for that reason.

Results
-------

The stream, the abstract and the SDC meet their targets::

    gds_fill: build/views/vcb.gds: 199.26 x 166.05 um, 33057 filler, 61961 decap and 4044 tap cells; empty: fakeram7_64x256, fakeram_256x64
    compare_views: lef 199.26 x 166.05 um, 424 signal pins, supplies VSS VDD on M7, obstructions on M1 M2 M3 M4 M5 M6 M7
    compare_views: lef   east M4: 284 pin shapes
    compare_views: lef   south M5: 73 pin shapes
    compare_views: lef   west M4: 67 pin shapes
    compare_views: sdc func SS: 824 port checks equal to the sign-off's, 14 on shared endpoints, 0 beyond 0.5 ps, largest difference +0.00 ps
    compare_views: sdc shift FF: 824 port checks equal to the sign-off's, 14 on shared endpoints, 0 beyond 0.5 ps, largest difference +0.01 ps

The other two SDC lines read the same. The sign-off lists only each endpoint's
worst path, so 14 ring-input checks, whose endpoints have worse paths from
inside, are held only to be no better than the sign-off's worst there.

The abstract session also stops when a ``scan_in`` pin reaches no cell or a
``scan_out`` pin is tied or undriven.

The Liberty views are those of the run record Views of run r10, characterised.
The figure of the view is its setup or hold constraint at the second slew of
its table, or its clock-to-output at the SDC's 2 fF load, late for setup and
early for hold. Slacks are the worst of the group, and the difference is the
view's slack less the flat slack, port by port.

====== ============== ============= ========= =========== =========== ============
corner ports          check         view (ps) slack, view slack, flat difference
====== ============== ============= ========= =========== =========== ============
SS     LDE inputs     setup         -98.5     28.7        28.9        -0.2 to -0.1
SS     LDE inputs     hold          223.8     67.5        66.6        +0.6 to +1.0
SS     ``dig_tready`` setup         -39.0     35.4        36.1        -0.7
SS     ``dig_tready`` hold          245.8     60.7        59.3        +1.4
SS     ``lde_tready`` output, late  559.7     70.2        70.2        +0.0
SS     ``lde_tready`` output, early 472.1     166.1       166.1       -0.0
SS     digest outputs output, late  686.6     32.2        32.2        -0.0 to +0.0
SS     digest outputs output, early 362.9     56.9        56.9        -0.0 to +0.0
SS     ``done``       output, late  553.8     209.1       209.1       +0.0
SS     ``done``       output, early 424.2     118.2       118.2       -0.0
SS     ring inputs    setup         234.2     1957.4      1957.5      -0.2 to -0.1
SS     ring inputs    hold          99.6      45.6        44.8        +0.8 to +1.0
SS     ring outputs   output, late  401.1     2149.8      2149.8      -0.0 to +0.0
SS     ring outputs   output, early 245.6     87.6        87.6        -0.0 to +0.0
SS     ``scan_in``    setup         -69.9     133.5       133.7       -0.2 to -0.1
SS     ``scan_in``    hold          281.1     8.7         7.9         +0.7 to +0.9
SS     ``scan_out``   output, late  577.6     186.3       186.3       -0.0 to +0.0
SS     ``scan_out``   output, early 407.5     101.5       101.5       -0.0 to +0.0
FF     LDE inputs     setup         -86.5     164.7       164.8       -0.1 to -0.0
FF     LDE inputs     hold          154.6     12.5        12.1        +0.3 to +0.4
FF     ``dig_tready`` setup         -30.9     189.8       190.7       -0.9
FF     ``dig_tready`` hold          158.2     16.3        14.9        +1.4
FF     ``lde_tready`` output, late  323.1     160.8       160.8       +0.0
FF     ``lde_tready`` output, early 265.5     83.0        83.0        +0.0
FF     digest outputs output, late  388.7     184.3       184.3       +0.0
FF     digest outputs output, early 205.1     22.7        22.7        -0.0 to +0.0
FF     ``done``       output, late  313.1     303.9       303.9       +0.0
FF     ``done``       output, early 245.0     62.5        62.5        +0.0
FF     ring inputs    setup         116.8     2155.5      2155.6      -0.1
FF     ring inputs    hold          60.2      18.6        18.2        +0.3 to +0.4
FF     ring outputs   output, late  217.2     2254.9      2254.9      -0.0 to +0.0
FF     ring outputs   output, early 132.9     40.2        40.2        -0.0 to +0.0
FF     ``scan_in``    setup         -60.9     274.0       274.1       -0.1
FF     ``scan_in``    hold          162.9     3.3         3.0         +0.3 to +0.4
FF     ``scan_out``   output, late  322.2     295.8       295.8       +0.0
FF     ``scan_out``   output, early 231.4     49.0        49.0        +0.0
====== ============== ============= ========= =========== =========== ============

Earlier faults
--------------

Three faults of the first views, found on run r05, stay mended:

====================================== ============================ ============================
item                                   first views of run r05       views of run r10
====================================== ============================ ============================
obstruction layers of the abstract     M1 to M7 and six threshold   M1 to M7
                                       implant layers
SDC                                    copies of the block's own,   one a mode
and corner, arrivals
                                       which source the sign-off's  written in, no other file
                                       SDC library
Liberty cells read at FF               two releases of SIMPLE_RVT   the platform's release
====================================== ============================ ============================

OpenSTA passes no clock edge through a clock gate whose enable condition is
held true, so with ``scan_en`` high the gated registers drop out of the mean
arrival. Every session reads the clock gates from a copy of the kit's view
without that condition, as the sign-off does.

What failed and what was not checked
------------------------------------

- TT was not compared, and no Liberty view of the shift mode was written. The
  shift mode of the ports is compared through the SDC alone.
- The reset pins, ``test_mode`` and ``scan_en`` carry no arcs in the Liberty
  views and are compared through the SDC alone.
- No top-level router or grid generator read the abstract. The stream was
  checked for its top cell, its fill cells and its empty SRAM cells, and its
  DRC and LVS are those of the sign-off of run r10.
