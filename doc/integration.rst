Integration notes
=================

The prover places 32 copies of ``vcb``, one behind each LDE pipeline. Each copy
is the same flat macro with the same views. This note gives what the
top-level owner needs beyond doc/interface.rst.

Views
-----

``make views`` writes the hand-off views into ``build/views``:

================== =========================================================
view               content
================== =========================================================
GDS                ``vcb.gds``, the routed block with fill
LEF                ``vcb.lef``, abstract with pins on M1 to M7 and the
                   M7 supply straps as pins
Liberty            ``vcb_slow.lib`` (SS) and ``vcb_fast.lib`` (FF), each
                   written in a session with that corner alone, from the
                   functional SDC without its driving cells
netlist            ``vcb.v``, the final netlist with scan stitched
SPEF               ``vcb_slow.spef`` and ``vcb_fast.spef``, the sign-off's
                   own extraction
SDC                ``func.sdc`` and ``shift.sdc`` as used at sign-off
================== =========================================================

Every figure that rests on the SRAMs' typical-only views is an estimate, and
so is every Liberty arc through an SRAM.

Pins and placement
------------------

The LDE port is on the west edge, the digest port on the east edge, and the
ring, ``done``, scan, clock, reset and test pins on the south edge. No pin is
on the north edge, so copies can be stacked north to south with their rings
chained along the south edges. ``core_clk`` enters near the middle of the
south edge.

Each copy's ``lde_*`` pins face its NTT neighbour, which drives them from its
last butterfly without a register and uses ``lde_tready`` deep in its stall
logic. The block registers the LDE inputs at the pins and drives
``lde_tready`` from a register, so 578 ps of each cycle belong to the
neighbour. The digest port's 489 ps belong to the route to the memory writer
across the die.

Clocks and resets
-----------------

``core_clk`` (1.125 GHz) and ``ring_clk`` (250 MHz) are asynchronous. Both
resets are asynchronous at the pin, active low, and must be held for at least
4 cycles of their own clock with the clock running. Port budgets count from
the mean clock arrival at the block's registers, so the top-level tree must
deliver ``core_clk`` to each copy's pin with the insertion delay that the
Liberty view gives.

Control ring
------------

The 32 copies form one ring on ``ring_clk``: each copy's ``ring_out_*`` feeds
the next copy's ``ring_in_*`` and the ring master closes the loop. A frame
for the copy ``p`` places after the master carries hop count ``p - 1``, and
a frame returns to the master after 32 cycles with its count unchanged. The
master must time out, because a copy in reset breaks the ring.

Power
-----

The block's supply pins are M7 straps (VDD and VSS) at a 10.8 um pitch. The
chip grid on M8 and M9 feeds them where its M8 straps cross them. The IR-drop
figure of the sign-off assumes horizontal M8 straps of each net every 21.6 um,
VSS 10.8 um above VDD, the first VDD strap 5.4 um above the core's lower edge,
with a feed point at every crossing of an M8 strap with an M7 strap of its own
net: 144 points on VDD and 133 on VSS (``signoff/power_sources.toml``, written
by ``make power-sources``).
The static drop limit of 3% applies to the block alone; the top-level owner
adds the drop of the chip grid.

Scan
----

Sixteen chains run from ``scan_in[i]`` to ``scan_out[i]`` on ``core_clk``
with ``test_mode`` and ``scan_en`` high. The scan flip-flops have an
inverting output, so the data leave a chain inverted once for each flip-flop.
The reset synchronizers are outside the chains. The memories are disabled
while ``scan_en`` is high.
