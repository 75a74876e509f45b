Design review
=============

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own hazards.
Each finding below has the case that fails, the fix taken into the
specification, and the test or run that covers it. A finding stays open until
that test exists and passes. The statuses are those of commit ``ff94228``: all
ten testbench runs pass there (``test=workload`` gives page_cycles 293 and
fetch_cycles 3), the lane testbench gives 17 cycles for every 104-byte tuple,
the four-state check passes after reset, the crossings check passes on the
placed design, and the lane trial and placement runs are recorded in runs/.
R10 and R13 were closed by run ``signoff_second``: the written abstract leaves
1,754 of 4,004 M7 tracks free (43.8%), and the README gives the cell count
against 50,000.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Lines written in arrival order: an even-line write blocks the idle odd bank, and the page takes about 410 cycles.
     - high
     - Separate even and odd line queues of four lines, each bank written in its own free cycles; a full queue goes first.
     - ``test=workload`` page_cycles with the bank busy counters
     - closed
   * - R2
     - Slot = line mod 4 puts the next tuple's header line in a slot still in use (104-byte tuples from the page end), 21 to 22 cycles a tuple against 20.
     - high
     - Per-tuple 2-bit slot base, header line in the first released slot, prefetch into any released slot.
     - ``test=workload``; lane testbench with 104-byte tuples, per-tuple cycle count
     - closed
   * - R3
     - The drain holds the variable-length and validity macros for 256 cycles a chunk; lanes stop and a page takes about 420 cycles.
     - high
     - Crossbar first on those two macros, drain first on the column macros.
     - ``test=workload`` page_cycles with the lane and drain stall counters
     - closed
   * - R4
     - The lane rule can pick 3 lanes, while the locked goal is 320 cycles, which 3 lanes cannot meet.
     - high
     - The page-time target follows the number of lanes (427 cycles at 3); the goal is listed as pending if 3 are chosen.
     - first synthesis at 3 and 4 lanes, recorded in runs/
     - closed
   * - R5
     - A core reset in mid-traffic cuts a chunk without ``chunk_tlast``, and ingress takes a mid-page beat as beat 1.
     - high
     - Framing rule (reject a page whose last beat is not beat 256), marker word in the chunk header, ``core_rst_n`` is the streams' ARESETn.
     - ``test=core_reset``
     - closed
   * - R6
     - Synchronous resets do not reach registers behind clock gates whose enables are low in reset: queue entries and window tags survive a core reset.
     - high
     - Every clock gate is held open during its domain's reset.
     - ``test=core_reset`` with full queues; the four-state check after reset
     - closed
   * - R7
     - An empty or rejected page never completes: two empty pages hold both buffers and the block hangs.
     - high
     - One page-done token per page, in order, for rejected and empty pages too, carrying the end-of-batch mark.
     - ``test=errors`` (empty pages, rejected end-of-batch page)
     - closed
   * - R8
     - A chunk that fills exactly on an end-of-batch page is drained twice or followed by a 0-row chunk.
     - high
     - One closing rule per half; the end-of-batch flag in the header; an empty open half gives one header-only chunk.
     - ``test=batches`` (2 x 64 tuples ending a batch)
     - closed
   * - R9
     - Tuples with fewer attributes than the schema are emitted as null, which is silently wrong for a column added with a default.
     - medium
     - ``MISSING`` bit per descriptor; such an attribute sets the row's overflow bit.
     - ``test=formats`` (missing case)
     - closed
   * - R10
     - Reserved M7 stripes written as LEF obstructions leave the chip none of the third it was promised.
     - high
     - Routing blockages inside the block only; the LEF shows them free, written without bloat.
     - own check of free M7 tracks in the written LEF
     - closed
   * - R11
     - ``reg_irq`` from core_clk state has no path into reg_clk.
     - high
     - Interrupt level through a third synchroniser, ``reg_irq`` from a reg_clk register.
     - sign-off crossings; ``test=reg_reset`` (interrupt raised and cleared)
     - closed
   * - R12
     - Ingress and four lanes in the north-west reach about 63% local density before repair.
     - medium
     - Lane region extended east to about x = 150 um; dispatcher and register file in the south-centre strip.
     - first placement density map, recorded in runs/
     - closed
   * - R13
     - The size limit of 100,000 cells lets a netlist of 150,000 cells pass, against about 50,000 required.
     - low
     - None. The limit allows for synthesis settings; the size is tracked by the project's own cell count against 50,000.
     - cell count against 50,000 in the README table
     - closed
   * - R14
     - A page buffer is released when the last walk ends, while the lane still has to fetch a far line (an unprojected 1,000-byte value, then a projected int8 at byte 1096). Ingress overwrites the line first.
     - high
     - A buffer is released only when its token has passed and every tuple of it has finished extraction with no line fetch outstanding.
     - ``test=lanes`` (long_tuple case)
     - closed
   * - R15
     - A late line of a finished tuple lands in a slot that the next tuple already owns (early last projection, opposite line parity, bank contention).
     - high
     - A slot is never reused while a fetch into it is outstanding.
     - ``test=lanes`` (slot_reuse case); lane testbench with bank contention
     - closed
   * - R16
     - The end-of-batch flag of a full chunk depends on when the end-of-batch token passes, and can appear twice.
     - high
     - A half closes at its 128th row without the flag; the end-of-batch token flags only the open half, or gives one header-only chunk.
     - ``test=batches`` (exact_chunk case)
     - closed
   * - R17
     - A disable in mid-batch leaves rows that either never drain or mix with the next schema's rows.
     - medium
     - Disable stops at a page boundary, converts accepted pages and closes a non-empty open half with the end-of-batch flag; idle needs both halves and the output empty.
     - ``test=batches`` (reconfig case)
     - closed

Checked and found sound: the four-phase register handshake under either reset
alone, one clock per scan chain with synchroniser stages in order, the macro
area (12,992 um2) and the 3:2 outline, pin counts on the west and east edges,
the port budgets after uncertainty (611, 671, 496 and 551 ps), the three-cycle
fetch (cycle 2 needs about 273 ps), the offset recurrence (500 to 650 ps of
1,141), the column skew, the page-store addressing, the variable-length header
decode, and back-pressure on ``chunk_tready`` without deadlock.
