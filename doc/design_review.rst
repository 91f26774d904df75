Design review
=============

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case, and the plan was corrected before
the RTL was written. The last column names the test or run that covers the
fix. Bench runs are runs of the top-level testbench (``tb/vcb_tb.sv``) by
their plusargs; unit benches are under ``tests/unit``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Rotating rows b, c and d by one, two and three words at every
       half-round boundary accumulates offsets, so round 1 computes
       G(v0, v6, v8, v14) and every digest is wrong.
     - high
     - Rotate into the diagonal half and back by the inverse, also after
       round 9. Row d gets its own write-mux input in step 3.
     - engine unit bench against hashlib vectors; every bench run compares
       every digest
   * - DR-2
     - With the finished state held one cycle, step 1 of the next job reads
       the old rows b and c instead of the constant.
     - high
     - Load rows b and c from the constant at the end of a job's first step.
     - engine unit bench (back-to-back jobs); ``test=workload``,
       ``test=smoke``
   * - DR-3
     - An executing node that forwards hop count 0 makes every later node
       execute too.
     - high
     - Every node decrements, the executing one included; only a received
       count of exactly 0 executes.
     - ``test=ring`` with behavioural neighbour nodes; control unit bench
   * - DR-4
     - A reset that swallows a frame's command word makes later nodes take
       the data word as a command until the whole ring is reset.
     - high
     - Two-word frames with an idle cycle between, lone and extra words are
       framing errors and never executed, and a node forwards nothing after
       its reset until it has seen an idle cycle.
     - ``test=ring_resets`` (ring reset in each cycle around a frame);
       control unit bench
   * - DR-5
     - A window bounded between transfers holds D digests in D+1 gaps and
       reads 160.1 to 160.4 cycles per row against the goal of 160.
     - high
     - ``cycles_per_row = 2 (t[N+M] - t[N]) / M`` with ``M`` a multiple of
       ``ENGINES``, in steady state.
     - ``test=workload`` FIGURE lines and the locked goal
   * - DR-6
     - While ``dig_tready`` is low, jobs in flight complete and form up to
       ``ENGINES`` node jobs, which one node former cannot hold.
     - high
     - A node-job queue of ``ENGINES`` whole entries in ``tree_stage``.
     - ``test=dready`` (200-cycle stalls at every phase of the dispatch
       period); tree unit bench with an overflow assertion
   * - DR-7
     - Through a FIFO without bypass a leaf takes 84 cycles, and a node whose
       left child is read after its right child finishes takes 86 to 87.
     - medium
     - Bypass the FIFO when empty, read the left child in the right child's
       last step. The issue spacing of the second review replaces the write
       buffer.
     - latency checks of Interface of vcb in ``test=workload``,
       ``test=smoke`` and ``test=errors``; tree unit bench
   * - DR-8
     - A 4,096-row batch with every element bad gives 65,536 errors and
       reads 0.
     - medium
     - A 16-bit saturating count cleared at start, a sticky error bit, and a
       snapshot on each read.
     - formal proof of the saturating count (control unit folder);
       ``test=errors``
   * - DR-9
     - With a purely synchronous reset synchronizer, ``lde_tready`` and
       ``dig_tvalid`` stay high for two or three cycles after the reset pin
       falls.
     - medium
     - Asynchronous assertion and synchronous release, and the four handshake
       outputs gated by the synchronized reset.
     - ``test=resets``, ``test=ring_resets``; four-state reset simulation
       (``make check-reset-x``)
   * - DR-10
     - On separate synchronizers, busy and done can be read as 0 and 0 at the
       end of a batch.
     - medium
     - Status and error count cross together in one snapshot, whose held
       copy and status registers clear from the core reset registered on
       ``core_clk``. The status registers see the root's transfer without
       the reset gating of ``dig_tvalid``.
     - ``test=status`` (status polled at every ring-cycle offset); reset
       skew unit bench (a core reset at each capture, with its own arrival
       time at every register, and roots transferred at the edge that the
       reset meets)
   * - DR-11
     - Feeding the first step's message word from the job bus adds about
       145 ps to the add-step loop.
     - medium
     - Capture the bus into the message and lane registers at the end of the
       last step cycle.
     - placed timing of the first full synthesis, engine paths in the run
       record
   * - DR-12
     - The platform's ``fakeram_256x64`` model ORs a write into the old word
       and ``fakeram7_64x256`` has an empty stub.
     - medium
     - Overwriting models of both, named as the macros' models in the
       sign-off configuration.
     - ``test=workload`` (eight tiles, each half reused); front-end unit
       bench; gate-level runs of the sign-off (not run yet)
   * - DR-13
     - ``{left, right}`` in concatenation notation puts the left child in the
       upper words.
     - low
     - Word ``i`` is bits ``32i+31:32i``, left child in words 0 to 7.
     - every bench run compares node digests; tree unit bench
   * - DR-14
     - The SRAMs' 50 ps hold needs buffers at each of 856 inputs and the read
       registers belong at the pins, yet the plan blocked the channels.
     - low
     - Rows reserved in each pin channel, and hold buffers counted in the
       cell budget.
     - floorplan and placement runs (channel utilization, hold-buffer count)

Second review
-------------

These cases were found by reading the plan and the requirements. Each was
taken into the specification, the model and the test plan as below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - After a stall, two sibling leaves issued in consecutive cycles make the
       right child's pre-read of the pending SRAM happen one cycle before the
       left digest exists, so the parent and every node above it are wrong.
     - high
     - At most one issue every four cycles. The read and the write of the
       pending SRAM then never meet, and the write buffer is not needed.
     - ``test=dready`` (release with both siblings queued); tree unit bench
       assertions
   * - R2-2
     - A read replaces the data word in the next ring cycle, long before a
       snapshot requested by that read can return, so a read after a start
       shows the previous batch's done and error count.
     - high
     - The ring node renews its snapshot continuously, and the ``fresh``
       status bit, cleared by start, tells the host when the snapshot follows
       its start.
     - ``test=status``; control unit bench
   * - R2-3
     - Element errors in a next batch's first tile, taken in early, are
       counted for the old batch and then erased by start.
     - medium
     - Beats are accepted only for a started batch, so every error belongs to
       the batch that contains it. Start while busy is ignored and flagged.
     - ``test=errors``; ``test=status`` (start while busy)
