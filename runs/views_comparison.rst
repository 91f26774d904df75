Views comparison: the hand-off views of run r05 against its layout
==================================================================

What was run
------------

The hand-off views were built from run r05's routed database (the flow's
``base`` variant), its sign-off extraction and its sign-off timing, with
``R`` standing for the build folder of that run's clean checkout::

    make -j4 views FINAL_RESULTS=$R/flow/results/asap7/vcb/base \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics VIEWS=build/h-views
    make -j4 -k check-views check-views-fails FINAL_RESULTS=$R/flow/results/asap7/vcb/base \
      SIGNOFF_SPEF=$R/signoff/vcb/parasitics SIGNOFF_TIMING=$R/signoff/vcb/timing VIEWS=build/h-views

``make views`` took 3.4 minutes and the two checks 4.4 minutes, four
sessions at a time. ``scripts/compare_views.tcl`` holds the abstract to the
Ports table of the interface document and to the specification's pin edges,
times the hand-off SDC flat on the routed layout (``scripts/port_timing.tcl``,
every port bit, both modes, SS and FF) against the sign-off's own slacks, and
times each Liberty view in a one-instance wrapper with OpenSTA and the same
SDC against that flat timing. It allows 0.5 ps for the SDC and 5 ps for the
views, since flat hold at the top reads 4 to 6 ps worse than the block alone.

``check-views`` fails, on the Liberty views alone. ``check-views-fails``
passes: a copy of the abstract with ``lde_tvalid`` on the north edge, and a
copy of the functional SS constraints with an LDE input budget of 600 ps,
each fail for that reason.

Results
-------

The stream, the abstract and the SDC meet their targets::

    gds_fill: build/h-views/vcb.gds: 199.26 x 166.05 um, 32282 filler, 62640 decap and 4044 tap cells; empty: fakeram7_64x256, fakeram_256x64
    compare_views: lef 199.26 x 166.05 um, 424 signal pins, supplies VSS VDD on M7, obstructions on M1 M2 M3 M4 M5 M6 M7
    compare_views: lef   east M4: 284 pin shapes
    compare_views: lef   south M5: 73 pin shapes
    compare_views: lef   west M4: 67 pin shapes
    compare_views: sdc func SS: 822 port checks equal to the sign-off's, 16 on shared endpoints, 0 beyond 0.5 ps, largest difference +0.01 ps
    compare_views: sdc shift FF: 822 port checks equal to the sign-off's, 16 on shared endpoints, 0 beyond 0.5 ps, largest difference +0.01 ps

The other two SDC lines read the same. The sign-off lists only each
endpoint's worst path, so 16 ring-input checks, whose endpoints have worse
paths from inside, are held only to be no better than the sign-off's worst
there.

The abstract session also stops when a ``scan_in`` pin reaches no cell or a
``scan_out`` pin is tied or undriven. It did so on the floorplan database of
run r05, whose chains are not stitched yet.

The Liberty views read most port groups optimistic. Each view is timed with
the hand-off SDC as it stands, whose derates on cell delays also reach the
view's clock-to-output arcs. The figure of the view is its setup or hold
constraint, or its clock-to-output at the SDC's 2 fF load. Slacks are the
worst of the group, and the difference is the view's slack less the flat
slack, port by port.

====== ============== ================ ======= ======= ======= ===============
corner ports          check            view    slack,  slack,  difference
                                       (ps)    view    flat
====== ============== ================ ======= ======= ======= ===============
SS     LDE inputs     setup            -128.5  59.3    48.5    +9.4 to +14.3
SS     LDE inputs     hold             190.3   97.2    62.8    +33.3 to +37.9
SS     dig_tready     setup            -37.8   42.1    37.6    +4.5
SS     dig_tready     hold             227.6   74.4    45.0    +29.4
SS     lde_tready     output, late     506.5   95.8    76.3    +19.5
SS     lde_tready     output, early    503.1   173.8   167.0   +6.9
SS     digest outputs output, late     614.9   71.0    52.4    +15.6 to +18.6
SS     digest outputs output, early    386.1   62.6    56.5    -1.8 to +144.0
SS     done           output, late     509.5   225.6   207.1   +18.5
SS     done           output, early    493.0   164.2   113.1   +51.1
FF     LDE inputs     setup            -104.2  183.7   172.8   +10.3 to +12.6
FF     LDE inputs     hold             140.1   25.1    10.7    +14.3 to +15.9
FF     dig_tready     setup            -34.4   196.2   189.8   +6.5
FF     dig_tready     hold             142.1   29.4    16.4    +13.1
FF     lde_tready     output, late     293.2   175.0   169.7   +5.3
FF     lde_tready     output, early    291.8   95.9    82.9    +13.0
FF     digest outputs output, late     350.3   204.0   199.4   +2.5 to +4.6
FF     digest outputs output, early    221.0   28.7    21.7    +3.3 to +91.5
FF     done           output, late     291.1   310.2   305.6   +4.5
FF     done           output, early    287.7   92.1    56.9    +35.1
====== ============== ================ ======= ======= ======= ===============

Diagnosis
---------

``write_timing_model`` leaves out the timing derates. With a late derate of
1.5 on cells and nets, in a session without parasitics, the timer's slack of
``lde_tdata[0]`` fell from +119.2 ps to -34.2 ps, and the view came out the
same to the last digit. The view's arcs are therefore nominal, while the
constraints carry 5% OCV on cells and nets.

The view has one clock-to-output arc for each output, taken from its longest
path, and it serves early and late analysis alike. The longest path to
``dig_tvalid`` and ``done`` starts at the core reset synchronizer and passes
the gating that forces them low in reset, while their earliest path starts at
their own output register. At SS the view's one arc, derated early, thus puts
``dig_tvalid`` 144 ps later than its earliest flat path, and its hold reads
that much optimistic.

The views' arcs are taken with no driver on the pins. The block's constraints
put a ``BUFx2`` on every input, ``core_clk`` included, and its 85 ps slew slows
the first buffer of the tree by 16 ps in flat timing at SS. In the wrapper
the same driver only adds its own delay into the pin's capacitance. This part
is most of what is left at the late outputs, 16 to 20 ps at SS and 3 to 5 ps
at FF.

For the hold of ``lde_tdata[0]`` at SS the two parts can be told apart. The
view is 33.6 ps optimistic: 19.7 ps is the missing derate (hold 168.7 ps in
the view, 188.4 ps from flat timing without drivers), and 13.9 ps is the
driver, which delays the capturing register's clock by 56.6 ps in flat
timing but by only 38.5 ps in the wrapper, less 4.1 ps on the data side.

Three faults of the first views of run r05 were mended on the way:

====================================== ============================ ============================
item                                   first views of run r05       these views
====================================== ============================ ============================
obstruction layers of the abstract     M1 to M7 and six threshold   M1 to M7
                                       implant layers
SDC                                    copies of the block's own,   one a mode and corner, arrivals
                                       which source the sign-off's  written in, no other file
                                       SDC library
Liberty cells read at FF               two releases of SIMPLE_RVT   the platform's release
====================================== ============================ ============================

The two SIMPLE_RVT releases gave the same FF view to the last digit here.

OpenSTA passes no clock edge through a clock gate whose enable condition is
held true, so with ``scan_en`` high the gated registers drop out of the mean
arrival. Read with the kit's view, the shift-mode mean at SS came out at
364.45 ps against the sign-off's 356.99 ps. Every session now reads the clock
gates from a copy of the kit's view without that condition, as the sign-off
does, and gives 357.00 ps.

What failed and what was not checked
------------------------------------

- The Liberty views fail the comparison in 17 of 20 port groups and checks.
  Only the setup of ``dig_tready`` at SS and of the digest outputs and
  ``done`` at FF are within 5 ps. The integration notes send the ports to
  flat timing at the top. A view with derated arcs and separate early and late
  clock-to-output would need a timing model other than ``write_timing_model``.
- TT was not compared, and no Liberty view of the shift mode was written.
- The Liberty views were compared at the LDE, digest and ``done`` ports only.
  The ring and scan ports were compared through the SDC alone.
- No top-level router or grid generator read the abstract. The stream was
  checked for its top cell, its fill cells and its empty SRAM cells, and its
  DRC and LVS are those of the sign-off of run r05.
