Interface of vcb
================

The block takes trace-column tiles on its LDE port, hashes every row as a
BLAKE2s-256 leaf, reduces the leaves pairwise to a root, and sends every
digest of every level out on its digest port. A daisy-chained control ring
sets the batch height, starts a batch and reads status. This document gives
everything that can be seen at the ports and registers. Hashing is unkeyed
BLAKE2s-256 as defined in RFC 7693 (BLAKE2 Cryptographic Hash and Message
Authentication Code), with one 64-byte block per hash.

Ports
-----

======================== ===== ===== ========= ===============================
port                     dir   width clock     function
======================== ===== ===== ========= ===============================
``core_clk``             in    1               main clock, 1.125 GHz
``core_rst_n``           in    1               core reset, active low
``ring_clk``             in    1               control ring clock, 250 MHz
``ring_rst_n``           in    1               ring reset, active low
``lde_tdata``            in    64    core_clk  LDE beat, two elements
``lde_tvalid``           in    1     core_clk  LDE beat valid
``lde_tlast``            in    1     core_clk  last beat of a column
``lde_tready``           out   1     core_clk  LDE beat accepted
``dig_tdata``            out   256   core_clk  digest
``dig_tuser``            out   25    core_clk  level (4:0), index (24:5)
``dig_tvalid``           out   1     core_clk  digest valid
``dig_tlast``            out   1     core_clk  digest is the root
``dig_tready``           in    1     core_clk  digest accepted
``ring_in_data``         in    16    ring_clk  ring word from the previous node
``ring_in_valid``        in    1     ring_clk  ring word valid
``ring_out_data``        out   16    ring_clk  ring word to the next node
``ring_out_valid``       out   1     ring_clk  ring word valid
``done``                 out   1     core_clk  batch finished
``scan_en``              in    1               scan shift enable
``test_mode``            in    1               test clocking
``scan_in``              in    16    core_clk  scan chain inputs
``scan_out``             out   16    core_clk  scan chain outputs
======================== ===== ===== ========= ===============================

Both streams follow AXI4-Stream handshake rules. A transfer takes place in a
cycle in which valid and ready are both high at the rising edge of
``core_clk``. Once the block raises ``dig_tvalid``, it keeps ``dig_tvalid``,
``dig_tdata``, ``dig_tuser`` and ``dig_tlast`` unchanged until the transfer.
``lde_tready`` and ``dig_tready`` may change in any cycle.

In functional operation ``test_mode`` and ``scan_en`` are held low. The
behaviour below assumes this.

Batches
-------

A batch is ``H = 2^k`` rows of 16 columns, with ``k`` from 7 to 20. The rows
arrive as ``H/128`` tiles of 16 columns by 128 rows. The host writes the
height ``k`` and then start. The block accepts LDE beats only while the batch
is busy and not all of its ``H * 8`` beats have been accepted. It sends
``2H - 1`` digests and the last one, the root, carries ``dig_tlast``. The
batch then ends: busy falls and done rises.

Batches never overlap. LDE beats presented before start, or beyond the
batch's last beat, wait with ``lde_tready`` low until the next batch is busy.
Every beat of a batch, including its first tile, therefore belongs to the
batch that was started before it was accepted, and its element errors are
counted there.

LDE port
--------

A tile arrives column by column, column 0 first, 64 beats a column. Beat
``b`` of a tile (0 to 1023) belongs to column ``c = b / 64`` and is beat
``k = b mod 64`` of that column. It carries element positions ``2k`` in bits
31:0 and ``2k + 1`` in bits 63:32. Element position ``p`` holds tile row
``bitrev7(p)``, where ``bitrev7`` reverses the seven bits of ``p``. The low
lane therefore holds row ``r = bitrev6(k)`` and the high lane row ``r + 64``.

``lde_tlast`` must be high on beat 63 of every column and low on every other
beat. A beat that breaks this sets ``tlast_error``. The block counts beats
itself, so the data are still taken in their counted positions and the batch
goes on.

Each element is a 32-bit lane holding an M31 value. The leaf stage applies
two rules, in this order:

1. If bit 31 is set, the element error count rises by one and the element is
   taken as its low 31 bits.
2. A value of ``2^31 - 1`` (the redundant zero) is replaced by 0.

The element ``0xFFFFFFFF`` therefore counts one error and becomes 0. One beat
can raise the count by two.

Leaves and the tree
-------------------

Row ``R`` of tile ``t`` is leaf ``n = 128 t + R`` of the batch. Its message is
64 bytes: message word ``c`` (bytes ``4c`` to ``4c + 3``, little-endian) is
the element of column ``c``.

Level 0 holds the ``H`` leaf digests. The node at level ``j + 1`` and index
``n`` hashes the 64-byte message made of the digest at level ``j``, index
``2n`` (message words 0 to 7) followed by the digest at level ``j``, index
``2n + 1`` (words 8 to 15). The root is level ``k``, index 0.

Digest port
-----------

Each transfer carries one digest. Digest byte ``i`` (in the order of RFC 7693)
is in ``dig_tdata`` bits ``8i + 7`` to ``8i``, so digest word ``i`` is in bits
``32i + 31`` to ``32i``. ``dig_tuser`` bits 4:0 give the level and bits 24:5
the index. ``dig_tlast`` is high only on the root.

Every digest of every level is sent exactly once. Within one level digests
leave in index order. How levels interleave is not specified and changes with
the timing of ``dig_tready``. The root is always the last digest of its batch.

Done
----

``done`` is high from the cycle after the root's transfer until the next start
is accepted or refused, and is low after a core reset. It equals the done bit
of the status register, seen without the ring's delay.

Control ring
------------

Each instance is one node of a ring on ``ring_clk``. The word on
``ring_in_data`` is registered and leaves on ``ring_out_data`` exactly one
cycle later, with ``ring_out_valid`` a cycle after ``ring_in_valid``.

Frames
~~~~~~

A frame is exactly two consecutive valid words, a command word followed by a
data word. Frames are separated by at least one idle cycle
(``ring_in_valid`` low). The first valid word after an idle cycle is a
command.

Command word:

======== =========== ===================================================
bits     field       meaning
======== =========== ===================================================
15:11    hop         hop count
10       write       1 for a write, 0 for a read
9:2                  must be 0, ignored
1:0      address     register address
======== =========== ===================================================

Every node forwards the command with its hop count decremented by one modulo
32, the executing node included. A node executes the frame only when the hop
count that it receives is exactly 0. In a ring of 32 no other node then sees 0,
and the frame returns to the ring master with its count reduced by 32 modulo
32, that is unchanged. To reach the node ``p`` places after the master, the
master sends hop count ``p - 1``.

For a write the executing node takes the data word and forwards it unchanged.
For a read it replaces the data word with the register's value. Every other
node forwards the data word unchanged.

Framing errors
~~~~~~~~~~~~~~

A valid word that is not part of a well-formed frame is a framing error: a
command word followed by an idle cycle (a lone word), or any third or later
consecutive valid word. In a run of three or more valid words the first two
are taken as a frame. Such a word is never executed by any node. A lone word
is forwarded with its hop count decremented, and a third or later word
unchanged. Every node that receives it sets its ``frame_error`` bit, at the
idle cycle after a lone word or at the third word, so a read in any later
frame shows it. The ring master sees the damaged frame return, or times out.

After its own reset a node forwards nothing and executes nothing until it has
seen one idle cycle on ``ring_in_valid``. A frame cut by a node's reset is
therefore dropped at that node, and the first frame after the next idle cycle
is taken correctly. A node in reset breaks the ring, so the ring master must
time out.

Registers
---------

======= ============== ====== ============================================
address name           access function
======= ============== ====== ============================================
0       ``HEIGHT``     RW     bits 4:0: log2 of the batch height, reset 7
1       ``CONTROL``    RW     bit 0: start on write of 1; reads the pending
                              bit (a start handshake is open)
2       ``STATUS``     R/W1C  status snapshot, see below
3       ``ERRORS``     R      element error count of the batch (snapshot)
======= ============== ====== ============================================

Bits not listed read 0 and ignore writes. A write of ``STATUS`` clears
``frame_error`` where bit 6 is 1 and changes nothing else.

``STATUS`` bits:

==== ================= =====================================================
bit  name              meaning
==== ================= =====================================================
0    ``busy``          a batch is running
1    ``done``          the last batch has sent its root
2    ``element_error`` an element of the batch had bit 31 set
3    ``height_error``  the last start was refused because ``HEIGHT`` was not
                       within 7 to 20
4    ``start_ignored`` a start arrived while busy and was ignored
5    ``tlast_error``   ``lde_tlast`` broke the column rule in this batch
6    ``frame_error``   this node received a framing error; write 1 to clear
7    ``fresh``         the snapshot was requested after the last start's
                       handshake had closed
==== ================= =====================================================

Bits 0 to 5 and ``ERRORS`` live in the ``core_clk`` domain. The ring node
holds a snapshot of all of them, taken in one ``core_clk`` cycle, and renews it
continuously by a request and acknowledge handshake between the clocks. A
read returns the snapshot held at that moment. The bits of one ``STATUS``
read, and the count of one ``ERRORS`` read, each come from one ``core_clk``
cycle. A later read never returns an older snapshot. Once a read shows done,
``ERRORS`` holds the batch's final count until the next start or core reset.
A snapshot is never older than 16 ``ring_clk`` cycles, except in the first 5
``ring_clk`` cycles after a ring reset ends, when a read may return the
snapshot held before the reset.

``fresh`` falls when ``CONTROL`` is written with start, also when that start
is dropped, and rises with the first snapshot requested after the pending bit
has fallen. After writing start the host reads ``STATUS`` until ``fresh`` is
1. While it is 0, a read can show the state from before or after the start.
With ``core_rst_n`` high for at least 20 ``core_clk`` cycles, the pending bit
falls within 8 ``ring_clk`` cycles of the cycle that takes the start's data
word, and ``fresh`` rises within 20. ``fresh`` is 0 after a ring reset and
rises with the first snapshot requested after the reset.

Start
~~~~~

Writing 1 to ``CONTROL`` bit 0 takes a copy of ``HEIGHT`` and opens a start
handshake to the core. A start written while the pending bit is 1 is
dropped. In the core the start is handled in one cycle:

* While busy, it sets ``start_ignored`` and changes nothing else.
* With ``HEIGHT`` outside 7 to 20 it is refused: ``height_error`` is set,
  ``done``, ``element_error``, ``start_ignored``, ``tlast_error`` and
  ``ERRORS`` are cleared, and the block stays idle.
* Otherwise the batch of ``2^HEIGHT`` rows begins: ``busy`` is set, and
  ``done``, every sticky bit and ``ERRORS`` are cleared.

A write of ``HEIGHT`` while a start handshake is open affects only the next
start.

Error count
~~~~~~~~~~~

``ERRORS`` counts elements with bit 31 set among the accepted beats of the
batch. It saturates at ``0xFFFF``, also when it would rise by two from
``0xFFFE``, and is cleared by an accepted or refused start and by a core
reset.

Throughput and latency
----------------------

With ``ENGINES`` hash engines the block completes one compression every
``80 / ENGINES`` cycles in steady state. A row costs a leaf and, on average,
one node, so with the LDE source never idle and ``dig_tready`` held high a row
takes ``160 / ENGINES`` cycles, 53.3 at three engines. It is measured on a batch
of at least 2^10 rows as ``cycles_per_row = 2 (t[N+M] - t[N]) / M``, where
``t[i]`` is the cycle of the batch's i-th digest transfer, ``M`` is a multiple
of ``ENGINES``, and both transfers lie after the second tile's leaves and
before the last tile's.

With ``dig_tready`` high, an engine free, and no other job issued from 3
cycles before the right child's digest first became valid at the port until
the node's own job, a node's digest is valid on the digest port at most 83
cycles after its right child's digest first became valid there. At the top of the tree of every batch an engine is free when
the right half of the tree completes, so this holds for the root and its
right child. The root's left child is formed while the right half still
occupies the engines and can wait for one. The first leaf digest of
a batch is valid at most 100 cycles after the last beat of the first tile is
accepted.

Resets
------

Each reset is asynchronous at its pin and released synchronously inside. Each
must be held low for at least 4 cycles of its own clock, with that clock
running. A reset ends when its pin rises, and the logic behind it leaves reset
at the third rising edge of its own clock after that. A ring node drops every
word received before that edge and counts its idle cycle from that edge on. Held for this time, a reset clears everything in its domain that the
table lists, from any state.

=============== ===============================================================
reset           effect
=============== ===============================================================
``core_rst_n``  ``lde_tready``, ``dig_tvalid`` and ``done`` fall in the cycle
                the pin falls and stay low until the reset ends, and
                ``dig_tlast`` is low from the first clock edge of the
                reset. The running
                batch is abandoned: the tile buffer, the hash engines, the
                tree and the digest queue are emptied, ``busy``, ``done``,
                the sticky bits and ``ERRORS`` are cleared. No transfer
                takes place on either stream from that cycle until the reset
                ends.
``ring_rst_n``  ``ring_out_valid`` falls in the cycle the pin falls. ``HEIGHT``
                returns to 7, ``frame_error``, ``fresh`` and the pending bit
                are cleared, and the node then waits for an idle cycle before
                it forwards anything.
=============== ===============================================================

A reset of one domain alone leaves the other domain running:

* After a core reset alone, every snapshot captured from the third
  ``core_clk`` rising edge after ``core_rst_n`` fell shows busy and done low
  and ``ERRORS`` 0. One captured at the first edge shows the status from
  before the reset, whole, and one captured at the second edge shows either
  that status or the cleared one. A root at the digest port with
  ``dig_tready`` high in the cycle in which ``core_rst_n`` falls counts as
  sent in that status (busy low, done high), whether or not the sink took
  it. A start that the core had not taken
  when ``core_rst_n`` fell is carried out once after the core reset ends. A
  start that the core had taken is lost with the abandoned batch if the ring
  node sees it acknowledged, and is otherwise carried out once more after the
  reset. Only a core reset that falls less than one ``ring_clk`` cycle after
  the core took a start can bring it back, and once ``CONTROL`` reads pending
  0 it never comes back. The core takes no start in the first 15 ``core_clk``
  cycles after a core reset ends, because a core reset of minimum length is
  shorter than one ring cycle.
* After a ring reset alone, the core goes on with its batch. With the core
  running, a start whose ``CONTROL`` write frame was complete before
  ``ring_rst_n`` fell is carried out; one whose frame the reset cut is lost.
  With the core in reset, a ring reset loses every start that the core has
  not taken, so after both resets the block is idle with ``HEIGHT`` at 7.

In the first cycle after a core reset ends, ``lde_tready`` is low until a
batch is started, and ``dig_tvalid`` is low. In the first cycle after a ring
reset ends, ``ring_out_valid`` is low. When both resets are asserted together,
each domain behaves as above and the block is idle with ``HEIGHT`` at 7.

Where requests meet
-------------------

These cases have a fixed outcome, or the order is stated to be free.

* Two digests completing in one cycle cannot happen. The dispatcher starts
  at most one hash every ``ISSUE_SPACING`` (4) cycles and every hash takes the
  same number of cycles, so completions are at least four cycles apart.
* The pending-children memory is read for a node's left child in the last
  step of the right child, 80 cycles after that child's issue, and written
  with an even child 82 cycles after its issue. With issues at least four
  cycles apart a read and a write never fall in one cycle, and the left child
  of a pair, issued at least four cycles before the right one, is written at
  least two cycles before it is read.
* The tile buffer's filling half and draining half are separate memories. A
  half is refilled only after the gather has read its last row.
* A ring read and a core update of status meet at the snapshot. The read
  returns the snapshot held at the time, whole.
* A start that arrives while a batch is busy is ignored, with
  ``start_ignored`` set.
* Element errors of a beat accepted in the cycle after a start count for the
  new batch. No beat is accepted in the cycle a start is handled.
* While ``dig_tready`` is low, hashes already started still finish. Node
  hashes formed from them wait in a queue of ``ENGINES`` entries. No digest is
  lost or reordered within its level.

Test mode
---------

With ``test_mode`` high the ring node is clocked by ``core_clk``, so every
flip-flop shifts on one clock. With ``scan_en`` high the 16 scan chains
shift from ``scan_in`` to ``scan_out`` on ``core_clk``, and the memories are
disabled. Chain lengths are within 5% of each other. The scan flip-flops
have an inverting output, so a chain of odd length inverts the shifted data.
