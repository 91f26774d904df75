Specification of vcb
====================

The block builds the Merkle commitment of one trace segment of 16 columns for
a STARK prover. Column tiles from the low-degree-extension (LDE) pipeline are
transposed into rows, each row is hashed as a 64-byte leaf with BLAKE2s-256,
and the leaf digests are reduced pairwise to a root. Every digest of every
level leaves on the digest port, because openings need them. The block is
hardened as one flat ASAP7 macro named ``vcb``, and the prover carries 32
copies, one behind each LDE pipeline.

The behaviour at the ports and registers is given in Interface of vcb. This
document describes how the block is built, its clocks and floorplan, and how
its main sizes and margins follow from the targets.

Targets
-------

====================== ======================================================
item                   target
====================== ======================================================
``core_clk``           1.125 GHz (888 ps) at SS, 0.63 V, 100 C, with 5% OCV;
                       hold also at FF; uncertainty 27 ps setup, 8 ps hold
``ring_clk``           250 MHz, asynchronous to ``core_clk``
modes                  ``func``, and ``shift`` (scan shift at 100 MHz)
scan                   16 chains balanced within 5%, clock gating throughout
LDE port               578 ps input delay on data and valid, 578 ps output
                       delay on ``lde_tready`` (65% of the cycle)
digest port            489 ps input and output delay (55%)
ring ports             1.6 ns; ``done`` 445 ps
outline                rectangle, width 1.2 times height, 46% utilization
pins                   LDE west, digest east, ring, done, scan, clocks and
                       resets south, none north
layers                 signals on M1 to M7, M8 and M9 left to the chip grid
static IR drop         at most 3% per rail, with 2.0 mW per
                       ``fakeram_256x64`` and 3.0 mW for ``fakeram7_64x256``
threshold voltages     SLVT at most 28% of cells
global route           no overflow, at most 2% of gcells above 90% usage on
                       M2 to M5
throughput             ``cycles_per_row * engines <= 160``, engines 3 to 5
latency                at most 84 cycles from a complete message to its digest
                       at the port, without contention
====================== ======================================================

Units
-----

One module per file. SRAMs, clock gates, synchronizers and the test clock mux
sit behind wrappers. The cell counts are those of the first synthesis at three
engines (run r01), with each unit's wrappers and submodules included.

================== ====================================================== ========
unit               function                                               cells
================== ====================================================== ========
``lde_rx``         input registers, two-entry skid buffer, beat and        885
                   column counters, leaf-stage element rules, error and
                   TLAST events
``tile_buffer``    eight ``fakeram_256x64`` in halves A and B, write       3,294
                   addressing, row gather
``leaf_pack``      assembles each row's 16 elements into a 512-bit leaf,   2,370
                   two-leaf queue
``job_dispatch``   issue rules, 512-bit job bus, result credits            2,320
``b2s_engine``     BLAKE2s compression with four G lanes, 80 cycles a      9,200
                   block; ``ENGINES`` copies                               each
``tree_stage``     pending left children in one ``fakeram7_64x256``, node  6,173
                   former, node-job queue of ``ENGINES`` entries
``digest_tx``      result FIFO of ``ENGINES + 2`` entries with bypass,     3,086
                   registered AXI4-Stream master
``ctrl_regs``      batch control, sticky status, saturating error count    165
``ring_node``      control ring node and registers on ``ring_clk``         186
CDC, resets        start handshake, status snapshot, reset synchronizers,  190
                   test clock mux
total              three engines                                           46,301
================== ====================================================== ========

``ENGINES`` in ``vcb_pkg`` sets the engine count, accepted from 3 to 5. The
plan estimated 6,500 cells an engine and 54,000 cells at four engines. An
engine measured about 9,200 cells, mostly its 1,509 flip-flops and the
inverters behind their inverting outputs, so four engines gave 57,578 cells
and three engines, at 46,301, come nearest the planned 50,000. Scan, repair
and the clock tree add about 8,000 cells, among them about 1,500 hold buffers
at the SRAM inputs.

Leaf stage and transpose
------------------------

An LDE beat carries column ``c`` of the tile, elements ``2k`` and ``2k + 1``
of the column in lanes 31:0 and 63:32. With rows in bit-reversed order these
are rows ``r = bitrev6(k)`` and ``r + 64``. Each element is checked before
the write.

A beat is written as one 64-bit word to bank ``c[1:0]`` of the filling half,
at address ``{c[3:2], r[5:0]}``. Writes are whole words, one a cycle, and the
address permutation is wiring, so the bit-reversed order costs no bank
conflict. Row ``R`` is gathered in four cycles: in cycle ``q`` all four banks
of the draining half read address ``{q, R[5:0]}`` in parallel, and lane
``R[6]`` of each word gives columns ``4q`` to ``4q + 3``. A tile drains in 512
cycles against 6,827 cycles of hashing at three engines, so the gather never
limits the rate.

The SRAM read data (218 ps clock to output, typical view only) is registered
at the macro before any logic. That register loads only in the cycle after a
read and holds in every other cycle, so no logic ever sees the macro's output
of a cycle without a read. SRAM inputs come from registers placed in the
macros' pin channels.

Batches do not overlap, and LDE beats are accepted only for a started batch.
The first tile of a batch therefore fills only after its start, and every
element error is charged to the batch that contains the element.

Hash engine
-----------

Every hash is one final 64-byte block, so ``h`` is the BLAKE2s IV with
``0x01010020`` XORed into word 0, ``t = 64`` and ``f0 = 0xFFFFFFFF``, and the
initial state ``v`` is a constant (RFC 7693, section 3.2).

One add step per cycle per lane computes ``x + y + z`` with a 3:2 carry-save
stage and a 32-bit parallel-prefix adder, XORs the sum into the partner word
and rotates by 16, 12, 8 or 7. Steps 0 and 2 of G use ``(a, b, m)``, steps 1
and 3 use ``(c, d, 0)``. Four lanes run the four G functions of a half-round,
four cycles a half, eight a round, 80 a compression.

The column and diagonal regrouping is done on the write side, so each lane's
adder reads fixed registers. Entering a diagonal half, rows b, c and d rotate
by one, two and three words towards lane 0, and leaving it they rotate back.
This includes the end of round 9, so the result stage reads the state in
natural order. Row d is last written in step 2 of a half, so its rotation has
its own write-mux input in step 3.

Each lane's message word is selected one cycle ahead from the message register
by the sigma table into a lane register, which keeps the 16:1 word mux out of
the add-step loop. The add-step loop is the critical path of the block:
register, operand mux, carry-save stage, prefix adder, XOR, rotate mux, write
mux, register.

Compressions run back to back. A job is captured at the end of an engine's
last step cycle, into its message register and through the sigma preselect
into its lane registers, so the job bus is never inside the add-step loop. The
first step of a job takes its ``a``, ``b`` and ``d`` operands from the constant
initial state. At the end of that step rows ``a`` and ``d`` take the step's
results and rows ``b`` and ``c`` are loaded from the constant. The state
register therefore keeps the finished state for exactly one more cycle, in
which the result stage computes ``digest[i] = h[i] ^ v[i] ^ v[i+8]`` into the
result register.

=========================== =========
event                       cycle
=========================== =========
job captured                C
steps 0 to 79               C+1 to C+80
next job captured           C+80
digest in result register   C+82
digest valid at the port    C+83
=========================== =========

Dispatch and tree
-----------------

The dispatcher issues at most one job every ``ISSUE_SPACING`` (4) cycles, node
jobs before leaf jobs, to the lowest-numbered ready engine. Every engine has
the same latency, so digests complete at least four cycles apart and in
dispatch order. Within a level nodes are dispatched and completed in index
order, so one pending left child per level is enough.

A completed digest at level ``j`` with index ``n`` goes to ``digest_tx``, and
also:

* if it is the root (``j`` equals the batch height), it leaves with
  ``dig_tlast`` and the batch ends;
* if ``n`` is even, it is written to the pending SRAM at address ``j``;
* if ``n`` is odd, address ``j`` is read in the child's last step cycle and
  the node job (left digest in message words 0 to 7, right in 8 to 15) is
  formed at level ``j + 1``, index ``n / 2``, when the child's digest reaches
  the result register.

The left child is issued at least four cycles before its right sibling, so it
is written 82 cycles after its issue and read 80 cycles after the sibling's,
at least two cycles after the write. A read and a write of the single port can
never fall in one cycle, which is why the memory has no write buffer. Without
the spacing, two sibling leaves issued in consecutive cycles after a stall
would read the left child one cycle before its digest exists.

A job is issued only when ``digest_tx`` has a free entry for it, counting those
in flight, so no finished digest ever waits inside an engine. While
``dig_tready`` is low, jobs already in flight complete and each odd child
among them forms a node job that waits for a credit. Up to ``ENGINES`` node
jobs can form this way, and ``tree_stage`` holds each of them whole in its
queue, since their left children can be overwritten in the SRAM by later even
children.

Latency
-------

A node's message is complete when its right child's digest is in the engine's
result register (cycle C+82 of the child). The node job is loaded into a free
engine in the cycle that follows at the latest, unless a job was issued just
before it: the issue spacing then holds it for up to 3 more cycles. Its digest
is at the port 83 cycles after its load:

================================== ==========
step                               cycles
================================== ==========
node job to an engine              1
80 steps                           80
finalize into the result register  1
output register                    1
total from a complete message      83 to 84
================================== ==========

This stays within the required 84 cycles because the result FIFO is bypassed
when it is empty and the output pair is free, and because the left child is
read before the right child finishes. At the port this is seen as at most 83
cycles from the right child's first valid cycle to the node's.

Throughput
----------

With ``ENGINES`` engines the core completes one compression every
``80 / ENGINES`` cycles. A row costs a leaf and, in steady state, one node
(``2 - 1/H`` compressions), so a row takes ``160 / ENGINES`` cycles: 53.3 at
the three engines built. Engine phases are at least four cycles apart, so in
steady state each engine receives its next job in its own last step cycle and
no engine cycle is lost. The workload run measures
``cycles_per_row = 2 (t[N+M] - t[N]) / M`` over ``M`` digest transfers, a
multiple of ``ENGINES``, in steady state. With no idle engine cycle this is
exactly ``160 / ENGINES``, and a single lost cycle per job fails the goal, so
the goal has no margin by design.

Control ring and clock crossings
--------------------------------

Each instance is one node of a ring on ``ring_clk``. Frames, hop counting and
the register map are given in Interface of vcb (Control ring, Registers). The start request crosses to
``core_clk`` as a four-phase request with held data (the height copied at the
write), acknowledged back. Status and the error count cross back together as
one held snapshot, taken in one ``core_clk`` cycle on each snapshot request,
under the same kind of handshake. The ring node requests snapshots
continuously, so a read returns a snapshot that is a few ring cycles old and
always consistent. The ``fresh`` status bit tells the host when the snapshot
reflects its last start.

Clocks and resets
-----------------

``core_clk`` enters at the south edge near the middle of the logic. In test
mode the ring domain is clocked from ``core_clk`` through the test clock mux
(case analysis ``test_mode = 0`` in ``func`` and ``1`` in ``shift``), so every
flip-flop shifts on one clock and the chains balance without lockup latches.

Each reset is synchronized to its own clock by two ``DFFASRHQNx1`` flip-flops
with asynchronous assertion and synchronous release, outside the scan chains,
and drives synchronous resets elsewhere. ``lde_tready``, ``dig_tvalid``,
``done`` and ``ring_out_valid`` are gated by their domain's synchronized
reset, so they fall in the cycle the reset pin falls.
The control registers' status bits and count, and the snapshot's held copy,
clear from the core reset registered once more on ``core_clk``. The
synchronized reset rises at any time in a cycle, and these registers feed a
capture that is not clocked again for many cycles, so each group must see one
value of its reset at an edge. For the same reason no input of the status
registers carries the synchronized reset: the root's transfer reaches them from
``out_valid`` and ``dig_tready``, ahead of the gating of ``dig_tvalid``.

Scan and clock gating
---------------------

Flip-flops are mapped to ``DFFHQNx*`` (``DFFHQx4`` is not used) and each gets
a scan mux of its own (``AO22x1``, selected by ``scan_en`` and its complement)
in front of D from the project's database script after floorplan, then the
flops are stitched by location into 16 chains after global placement. No flip-flop has an
asynchronous reset except the reset synchronizers. Clock gates are
``ICGx1_ASAP7_75t_R`` behind a wrapper, with the test enable on ``scan_en``.
The engines, message registers, leaf and FIFO entries, the node queue and the
ring registers are gated. SRAM enables are held low while ``scan_en`` is high.

Timing budgets
--------------

======================= ========= ====================================
interface               outside   left inside the block
======================= ========= ====================================
LDE inputs              578 ps    310 ps: straight into flip-flops
``lde_tready``          578 ps    310 ps: straight from a flip-flop
digest port             489 ps    399 ps: registered output pair
``dig_tready``          489 ps    399 ps: drives register enables only
``done``                445 ps    443 ps
ring ports              1.6 ns    2.4 ns of the 4 ns ring cycle
======================= ========= ====================================

The add-step loop has 888 ps less 27 ps of setup uncertainty. With the 5% late
derate on cells and nets, a register-to-register path has about 820 ps of
underated delay, and after clock to output and setup about 700 ps of logic
at the SS corner. Flip-flops and clock buffers are LVT, logic is LVT and RVT,
and SLVT is used only where needed, within 28% of cells. Hold is closed at FF
with 8 ps uncertainty. The SRAMs have typical views only and carry a 10%
derate, so every SRAM figure is an estimate.

Floorplan
---------

The outline is a rectangle whose width is 1.2 times its height. Its area is set
once, after scan insertion, so that cells, taps and macros fill 46% of the core
at global placement, and it is frozen at RTL freeze, declared with run r05:
199.26 x 166.05 um (33,087 um2) for 46,301 synthesized cells. The macros take
8 x 702.2 + 1,556.1 = 7,174 um2.

=================== ===================================================
region              content
=================== ===================================================
north, west half    half A: four ``fakeram_256x64``, two mirrored pairs
                    whose pin edges face a shared channel
south, west half    half B, placed the same way
west band           LDE skid and write pipeline, gather and ``leaf_pack``
centre              the engines, with ``job_dispatch`` on their west side
north-east corner   ``fakeram7_64x256``, pins facing west into
                    ``tree_stage``
east band           ``digest_tx``, its output registers against the east
                    pins
south, east half    ring node, control registers, CDC and scan pins
=================== ===================================================

Macros are placed by a script that finds them by master and half, with halos,
on the manufacturing grid and in N or FN orientation only. Each pin channel
serves 278 pins and keeps rows for the macro-side registers and for the hold
buffers that the SRAMs' 50 ps hold needs. The gather brings 256 bits a cycle
from both edges into the centre and the job bus carries 512 bits to the
engines, so the centre is the congestion risk. It is judged on the
global-route map before any detailed route.

Power grid
----------

The grid is M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M8 and M9 carry the chip grid, which feeds the M7 straps.
The SRAM supply pins on M4 are joined by M5 straps over each macro. The static
drop limit is 3% per rail, with the macro powers of the targets, fed where the
chip's M8 straps cross the block's M7 pins.
