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

Spare-cell plan
---------------

The spare plan of the floorplan document (section Spare cells) was reviewed
on its own, with the requirements and the floorplan as specified, for
changes that the spares cannot make, spares that repair can remove, clock and
scan hazards and ties that a metal-only edit cannot cut. Each row has the test
or run that covers it; an accepted row is a limit of the plan that the README
lists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - A change larger than one cluster takes gates from several clusters; two clusters each within 65 um of a register can lie 130 um apart, and a hop between them (about 213 ps, slew near 470 ps) is outside the reach budget.
     - high
     - The register file holds 12 clusters, so a change of release 1.1's size there finds its four clusters near the changed registers. The mapping trial puts each gate on the nearest free spare to the pins it joins and reports the longest connection that the change adds.
     - mapping trial (run ``spare_map``): 91 gates and 2 flops on 8 clusters, farthest spare 46.1 um from its target; the longest added connection, 118.3 um, taps the reset synchroniser's output, which a real change takes from a nearer buffer of that net. No routed, timed trial exists.
     - open
   * - S2
     - Outside the register file only one cluster, a quarter of release 1.1's change, is in reach of some registers (a drain register has two), while the dispatcher is the likelier place for a fix.
     - medium
     - Kept as the plan's rule: a quarter-size change within reach of every register. A larger fix in the dispatcher, ingress or drain draws on several clusters at the cost of S1.
     - spare check, reach line (least clusters in reach of any register: 1)
     - accepted
   * - S3
     - A fix on the lane walk recurrence, the block's worst path, cannot take even one RVT x1 spare in series.
     - medium
     - The plan states that spares serve paths with at least the slack of release 1.1's change, and that the lane walk cannot take a spare in series.
     - the floorplan document, section Spare cells (Reach); sign-off path table of the base
     - accepted
   * - S4
     - The mix has no buffer or delay cell, so a change that opens a hold miss has only inverter pairs, and release 1.1's change already used all 16 inverters within reach.
     - medium
     - Inverter pairs and NAND2 or NOR2 gates with joined inputs serve as delay; hold of a change is judged by that change's own sign-off.
     - not covered: the first metal-only change
     - open
   * - S5
     - A fix that needs two flops in one place or a reg_clk synchroniser cannot be built: each cluster has one flop and the block one reg_clk spare flop.
     - medium
     - Kept: the register file's change needed two flops, which four clusters hold. A new synchroniser is a change beyond the plan.
     - spare check, clock line (23 core_clk flops and one reg_clk flop, run ``signoff_spare``)
     - accepted
   * - S6
     - The routed ECO stage (timing repair, legalization and fill) is not metal-only and could change base layers on this base.
     - high
     - The metal-only change flow is the next job, started by the mapping trial. On the base the ECO stage found nothing to repair, and the spare check holds every spare to its placed master and place.
     - ECO stage logs of runs ``spare_first`` and ``signoff_spare`` (nothing to repair); spare check, reference line
     - open
   * - S7
     - One tie cell drives every input of a cluster; the router builds a tree, so cutting one input's via could cut the inputs beyond it.
     - medium
     - A metal-only change reroutes the whole tie net, whose wires and vias are all metal, so freeing any input never touches a base layer. The tie cell stays where it is.
     - not covered until the first metal-only change reroutes a tie net
     - open
   * - S8
     - The reach derivation is optimistic: the slew at 65 um is about 216 ps, not 185 ps, gates rebuilt at x1 are slower, and skew between leaves comes off the slack.
     - low
     - Slew figure corrected (216 ps, under the libraries' 320 ps). The 488.9 ps already includes sign-off's uncertainty and 5% OCV; half of the rest is kept as margin.
     - the floorplan document, section Spare cells (Reach)
     - closed
   * - S9
     - Grid points fall on macros and in macro channels; a moved cluster no longer covers its whole square, and 31 cells in a 16 um channel crowd the page-store registers.
     - medium
     - The planner moves each point to the nearest row in its square and adds a cluster for any register left out of reach; a cluster takes 3.4 um2.
     - spare check, reach line on the final DEF; sign-off setup and hold of the base
     - closed
   * - S10
     - Spares are not tested by scan, and a spare flop later joined to a chain flips its inversion and unbalances it.
     - low
     - Kept: no spare is on a chain. A change that joins one updates the chain listing, which the scan shift run and the chain check then follow.
     - spare check, scan line; sign-off equivalence with the spare flops present
     - accepted
   * - S11
     - A flop with an enable or a reset costs extra gates, which the mix might not count.
     - medium
     - Release 1.1's two flops had a reset and an enable; their gates are among the 91 of the mapping, because the cones run to the flops' data pins.
     - mapping trial (run ``spare_map``): no function short
     - closed
   * - S12
     - The AO22 used as a multiplexer needs an inverter on its select, which the 16 inverters might not include.
     - low
     - The mapping's 16 inverters include the selects of its 5 AO22 gates.
     - mapping trial (run ``spare_map``): 16 of 16 inverters in reach used, no function short
     - closed
   * - S13
     - Two XOR gates in every cluster are padding in the register file, whose change had none, and too few for a counter elsewhere.
     - low
     - Register-file clusters hold no XOR gate (``SPARE_CLUSTER_FULL``); the core grid's clusters keep two each for control fixes.
     - spare check, count line by region
     - closed
   * - S14
     - Rounding each function up puts 24 AOI22 gates in the block against one used.
     - low
     - Kept, so that every function is in every cluster; the AOI22 gates take 3.5 um2.
     - spare check, count line
     - accepted
   * - S15
     - Spare flops clocked at 850 MHz cost power and bypass clock gating.
     - low
     - Measured at TT on sign-off's parasitics.
     - ``make spare-power`` (run ``signoff_spare``)
     - closed
   * - S16
     - Long wires onto x1 spare inputs are not checked for antennas.
     - low
     - The kit has no antenna rules, and sign-off's antenna check does not apply; the router's own check found no violation in the base.
     - sign-off antenna (not applicable); router log
     - accepted
