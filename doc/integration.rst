Integration notes
=================

The prover places 32 copies of ``vcb``, one behind each LDE pipeline. Every
copy is the same flat macro of 199.26 x 166.05 um with the same views. These
notes give what the top-level owner needs beyond the interface document
(Interface of vcb). Release 1.4 is the routed layout of run r17 (the RTL of
commit 5d4f9d0). The sign-off command reads SIGNOFF PASS on it, but the block
is not signed off while the project's global-route target is missed (Open
items). Every figure below comes from run r17 unless it names another run.
The figures that depend on the layout stand in one table under Figures.

Views
-----

``make views`` writes the hand-off views of the judged layout into
``build/views``. The Liberty views of each corner and each SDC are written in
an OpenROAD session of their own, so ``make -j4 views`` runs them side by
side. The
variables ``FINAL_RESULTS``, ``SIGNOFF_SPEF`` and ``VIEWS`` point the target
at another routed database, its sign-off extraction and another folder.
``make check-views`` holds the views to the interface and to the layout's
flat timing (run record Views comparison).

========================================== ====================================================
view                                       content
========================================== ====================================================
``vcb.gds``                                the flow's stream of the routed block, with its tap,
                                           filler and decap cells
``vcb.lef``                                abstract with every signal pin on M4 or M5, the M7
                                           supply straps as pins, and obstructions on M1 to M7
``vcb_SS_early.lib``, ``vcb_SS_late.lib``  early and late timing views of the functional mode
                                           at SS, characterised from the sign-off timing
``vcb_FF_early.lib``, ``vcb_FF_late.lib``  the same at FF
``vcb.v``                                  final netlist with the scan chains stitched, without
                                           tap, filler and decap cells
``vcb_SS.spef``, ``vcb_FF.spef``           the sign-off's own extraction
``vcb_func_SS.sdc``, ``vcb_func_FF.sdc``   functional constraints at SS and FF
``vcb_shift_SS.sdc``, ``vcb_shift_FF.sdc`` shift constraints at SS and FF
========================================== ====================================================

The kit has one set of extraction rules, so the SS and FF parasitics are the
same file. Its SRAMs are abstracts without layout, so ``fakeram_256x64`` and
``fakeram7_64x256`` stand in the stream as empty cells. The kit's deck has no
density rule, and the stream holds no metal fill.

The block's constraints take the port budgets from the mean clock arrival at
its registers, through a procedure of the sign-off's SDC library that searches the layout. The
hand-off SDC is generated from them by ``scripts/clock_arrival.tcl``, with the
arrivals written in as figures, and needs no other file. It counts each
budget from the register whose arrival is nearest that mean, early for hold
and late for setup, as the block's sign-off does. Timed flat on the routed
layout, it gives the sign-off's own port slacks within 0.01 ps in both modes
at both corners.

Figures
-------

Timing figures are in ps, with SS first and FF second. Power and IR drop are
at TT (0.70 V), the corner of the sign-off's power check.

============================================================= ==================== =======================
figure                                                        value                run
============================================================= ==================== =======================
mean ``core_clk`` insertion delay from the pin                309.8, 187.9         r17
``core_clk`` insertion delay range in the views               212.6 to 420.2,      r17
                                                              126.6 to 244.9
``core_clk`` budget reference, early and late, with ``BUFx2`` 334.0 and 385.7,     r17
                                                              191.3 and 220.7
mean ``ring_clk`` insertion delay from the pin                160.5, 91.0          r17
time left for a ring link                                     3,334, 3,638         r08
worst hold slack, LDE inputs                                  63.3, 17.2           r17
worst hold slack, ``dig_tready``                              67.2, 18.8           r17
worst hold slack, digest outputs                              67.6, 27.8           r17
worst hold slack, ``lde_tready``                              164.6, 88.7          r17
worst hold slack, ``done``                                    110.5, 57.2          r17
worst hold slack, ring inputs, functional mode                35.8, 16.4           r17
worst hold slack, ring inputs, shift mode                     121.4, 62.9          r17
worst hold slack, ``scan_in``, shift mode                     25.6, 14.2           r17
static IR drop, VDD and VSS                                   0.92% (6.4 mV),      r17
                                                              1.16% (8.1 mV)
power on the sustained workload, one copy                     66.2 mW, of which    r17
                                                              47.4 mW in the SRAMs
power on the sustained workload, 32 copies                    2.12 W               r17
scan chain lengths in flip-flops                              679 (chains 0 to 5), r17
                                                              678 (chains 6 to 15)
============================================================= ==================== =======================

The mean insertion delays from the pin are measured by
``scripts/liberty_view.tcl`` in the session that characterises each corner's
views, before the driver is put on the pin. The range in the views runs from
the earliest early arrival to the latest late arrival at a register clock pin,
derated, with the driver's slew on the pin, and counted from the pin. Its
earliest arrival is that of an SRAM clock pin. The range is given in the views
as ``min_clock_tree_path`` and ``max_clock_tree_path``, which OpenSTA does not
time. The budget reference is the
register nearest the mean, measured by ``scripts/clock_arrival.tcl`` with the
block's constraints, whose ``BUFx2`` on the clock pin adds about 50 ps at SS.
The time left for a ring link runs from the latest arrival at ``ring_out_*``
to the latest arrival that ``ring_in_*`` accepts, each in its own copy's clock.
The slacks are those of the hand-off SDC timed flat on the routed layout, and
equal the sign-off's.

Pins and placement
------------------

====================== ===== ===== ===========================================
pins                   edge  layer position
====================== ===== ===== ===========================================
``lde_*``              west  M4    91.6 to 114.3 um from the south edge
``dig_*``              east  M4    85.1 to 112.2 um from the south edge
``core_clk``           south M5    99.7 um from the west edge
every other signal pin south M5    104.6 to 111.5 um from the west edge
``VDD``, ``VSS``             M7    vertical straps over the full height
====================== ===== ===== ===========================================

No pin is on the north edge. The copies are stacked north to south, and the
north edge of each copy can abut whatever lies above it, while a routing
channel under each copy carries its south pins. A copy flipped about the x
axis turns its south pins up, so that two copies can share one channel.

Each copy's ``lde_*`` pins face its NTT neighbour, which drives them from its
last butterfly without a register and uses ``lde_tready`` deep in its stall
logic. The block registers the LDE inputs at the pins and drives
``lde_tready`` from a register, so 578 ps of each cycle belong to the
neighbour. The digest port's 489 ps belong to the route to the memory writer
across the die.

Clocks and resets
-----------------

``core_clk`` (1.125 GHz) and ``ring_clk`` (250 MHz) are asynchronous. The port
budgets count from the mean clock arrival at the block's registers, so the
top-level tree must treat each copy's ``core_clk`` pin as a sink with the
block's mean insertion delay from the pin (309.8 ps at SS and 187.9 ps at FF
in run r17). The neighbour's registers are then clocked with the block's, and
the budgets hold as the block's sign-off reads them.

Both resets are asynchronous at the pin, active low, and are synchronized
inside. Each must be held low for at least 4 cycles of its own clock with
that clock running, which is 3.6 ns for ``core_rst_n`` and 16 ns for
``ring_rst_n``. The block's constraints bound each reset wire to one
``core_clk`` period from the pin and give it no hold check.

Timing at the ports
-------------------

The Liberty views are characterised from the block's sign-off timing by
``scripts/liberty_view.tcl`` and written by ``scripts/write_liberty.tcl``.
One OpenROAD session for each corner reads the routed database, the sign-off
extraction of that corner and the functional constraints with their derates
(5% on cells and nets, 10% on the SRAMs) and propagated clocks, and times
every port bit with OpenSTA at the conditions below. Each input of a clocked
port carries setup and hold constraints against the rising edge of its clock,
for a rising and a falling input, as tables over the input slew. Each output carries its clock-to-output delay and output
slew as tables over the load, from its earliest path in the early view and
from its latest path in the late view. An input's capacitance is that of its
routed net, pins and wire.

=============================== ===================== =====================
condition                       SS                    FF
=============================== ===================== =====================
driver of the clock pins        ``BUFx2_ASAP7_75t_R`` ``BUFx2_ASAP7_75t_R``
``core_clk`` slew at the pin    88.4 ps               39.8 ps
input slews                     8, 16, 32, 64 ps      4, 8, 16, 32 ps
``BUFx2`` slew at the data pins 10.7 to 54.1 ps       5.0 to 24.9 ps
output loads                    1, 2, 4, 8 fF         1, 2, 4, 8 fF
=============================== ===================== =====================

The largest input slew covers the slowest data pin at each corner. The
constraint tables have no axis for the clock slew, so they hold for a clock
pin whose slew is near the one in the table. Every figure counts from the arrival of
the clock at the view's clock pin as a timer computes it from the driver and
the pin's capacitance.

The top times the views as follows:

* Each corner's early view is read for minimum and its late view for maximum
  analysis (in OpenSTA, ``read_liberty -min vcb_SS_early.lib`` and
  ``read_liberty -max vcb_SS_late.lib``). OpenSTA keeps only one of several
  timing groups with the same pins, type and condition, so the early and late
  arcs cannot share one library.
* The views' arcs carry the block's own derates, so the top's derates must not
  reach them. After its own ``set_timing_derate`` the top sets
  ``set_timing_derate -early 1.0 -cell_delay [get_lib_cells */vcb]`` and the
  same with ``-late 1.0``. Net derates stay, since they reach only the top's
  own wires.
* ``test_mode`` and ``scan_en`` are held low. The views describe the
  functional mode, and the shift mode of every copy is timed flat with the
  netlist, the SPEF and the shift SDC. In the functional mode ``scan_in``
  reaches no timing check behind the scan muxes, so the views give its pins
  no arcs.
* The top applies its own clock uncertainty, since the views carry none.

The reset pins, ``test_mode`` and ``scan_en`` carry capacitance only. The
block's own constraints bound the reset wire from each pin to its
synchronizer.

Timed in this way with the hand-off SDC, the views of run r17 give the flat
port slacks within 2.1 ps in every port group at SS and FF (run record "r17:
release 1.4, the root's transfer seen without the reset gating", Own checks
and views). At SS the late view gives ``dig_tready`` -0.2 ps of setup where
flat timing gives +0.8 ps, so a top timed with the views reads that port as
a miss by 0.2 ps.

Flat timing at the top can read hold inside a block a few picoseconds worse
than the block alone. The hold slacks under Figures are what each port group
keeps at the block level. Of the functional ports the ring inputs keep
least, 16.4 ps at FF. ``scan_in``, timed in the shift mode, keeps 14.2 ps at
FF.

Control ring
------------

The 32 copies form one ring on ``ring_clk``: each copy's ``ring_out_*`` feeds
the next copy's ``ring_in_*`` and the ring master closes the loop. A frame
for the copy ``p`` places after the master carries hop count ``p - 1``, and
a frame returns to the master after 32 cycles with its count unchanged. The
master must time out, because a copy in reset breaks the ring.

In a column stacked north to south, the ring leaves each copy on its south
edge and enters the copy below on that copy's south edge, so each link runs
past the side of one copy, about 170 um. The ring ports meet their 1.6 ns
budgets with room to spare, and a link may take the time under Figures less
the skew of ``ring_clk`` between the two copies.

Power
-----

The block's supply pins are M7 straps (VDD and VSS) at a 10.8 um pitch. The
chip grid on M8 and M9 feeds them where its M8 straps cross them. The IR-drop
figure of the sign-off assumes horizontal M8 straps of each net every 21.6 um,
VSS 10.8 um above VDD, the first VDD strap 5.4 um above the core's lower edge,
with a feed point at every crossing of an M8 strap with an M7 strap of its own
net: 144 points on VDD and 133 on VSS (``signoff/power_sources.toml``, written
by ``make power-sources``).

The static drop limit of 3% per rail covers the block and the chip grid
together, since their drops add. With the block's own drop in run r17, as
given under Figures, the chip grid may drop 2.08% (14.6 mV) on VDD and 1.84%
(12.9 mV) on VSS up to the block's M7 pins, at the M8 pitch above.

The power figures come from the workload run of the top-level testbench at
the signed-off period, which sustains one row every 53.3 cycles.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``core_clk``
with ``test_mode`` and ``scan_en`` high. ``test_mode`` clocks the ring domain
from ``core_clk``, and ``scan_en`` selects the scan inputs, opens every clock
gate and disables the memories. Both are held low in functional operation.
The chains shift at 100 MHz, and the shift constraints give every port half
of the 10 ns cycle. Each flip-flop takes its scan input through a scan mux
of its own. The flip-flops have an inverting output, so a chain
of odd length inverts the shifted data. The reset synchronizers are outside
the chains.

Estimates
---------

The SRAMs have typical views only, carried at every corner with a 10% derate.
The earliest ``core_clk`` insertion delay in the views, at an SRAM clock pin,
is therefore an estimate. The SRAMs' power (47.4 mW a copy) rests on
their typical views and on the stated macro powers of the specification, so
the power figures and the IR drop are estimates too. No port path passes
through an SRAM.

Open items
----------

These misses of run r17 stay open.

======================================== ================================================
item                                     figure
======================================== ================================================
global-route congestion                  6.88% of M2 and 5.37% of M3 gcells above 90%,
                                         limit 2%, after twelve attempts
DRC                                      run on 68 of the die's 340 windows only
``dig_tready`` setup in the late SS view -0.2 ps with the hand-off SDC (flat timing +0.8 ps)
======================================== ================================================
