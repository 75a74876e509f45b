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
     - mapping trial (run ``spare_map``): 91 gates and 2 flops on 8 clusters. Release 1.4 (run ``signoff_metal``): the change spans 5 clusters, its hops between them run through spare inverter pairs where a net is too wide for its driver, and sign-off's slew, capacitance and setup checks pass at every corner; the longest new net is given in the run record.
     - closed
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
     - release 1.4 (run ``signoff_metal``, ``make metal-endpoints``): no hold miss at the changed registers, the new flops or their scan hops at SS, TT or FF, so no delay from spares was needed; the stage would build one from inverter pairs or joined NAND2 and NOR2 gates
     - closed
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
     - release 1.4 (run ``signoff_metal``): its stage runs no placement, repair or fill; sign-off's frozen check holds the base layers (the same cells in the same places) and V5 to M9, and ``make metal-gds-layers`` finds the same library cells in the same places and changes on M1 to M5 and V1 to V4 alone
     - closed
   * - S7
     - One tie cell drives every input of a cluster; the router builds a tree, so cutting one input's via could cut the inputs beyond it.
     - medium
     - A metal-only change reroutes the whole tie net, whose wires and vias are all metal, so freeing any input never touches a base layer. The tie cell stays where it is.
     - release 1.4 (run ``signoff_metal``): 5 tie nets lose inputs and are rerouted whole on M2 to M5; the spare check's ties line holds every remaining input on its cluster's tie net, and the frozen check holds the tie cells and base layers
     - closed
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

Metal-only change
-----------------

The plan of release 1.4's stage (the floorplan document, section Metal-only
change) and its first signed-off build were reviewed with the requirements and
the spare plan by hunting faults with failing cases, each built on copies of
the stage's inputs and outputs. Each row has the fix taken into the stage and
the test or run that covers it; an accepted row is a limit of the change that
the README lists.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - The change's loads on nets of the register read multiplexer (``read_source[0]`` through its inverter, and two more) lengthen an unchanged path: ``read_source[0]`` to ``response_rdata[17]`` loses 266 ps, and the block's worst setup at SS falls from +86.0 to +32.9 ps. The endpoint report looks at the changed registers only.
     - high
     - Kept: the slack stays positive at every corner. A later change would isolate such taps behind a spare inverter pair, which needs timing in the plan.
     - sign-off slack and the path table of run ``signoff_metal``
     - accepted
   * - M2
     - The plan ends with 15 nets over the spans that their drivers allow, and the stage goes on.
     - medium
     - The spans are cost terms of the placement, not bounds, as the floorplan document now says; sign-off's slew check decides.
     - sign-off electrical (run ``signoff_metal``)
     - closed
   * - M3
     - The reach's budget starts from release 1.1's 488.9 ps at ``response_rdata[2]``; on the base the read data registers have 170.8 to 307.4 ps at SS, and ``response_rdata[3]`` ends with less than 100 ps.
     - medium
     - Kept as the spare plan's derivation. The metal-only change is judged by its own sign-off and endpoint report, not by the reach.
     - ``make metal-endpoints`` (run ``signoff_metal``)
     - accepted
   * - M4
     - The ``irq_level`` cone sits on clusters whose centres lie 67.6 and 73.4 um from the register, beyond the reach.
     - low
     - Kept: that path has about 475 ps of slack. The plan bounds nets by span, not clusters by reach.
     - ``make metal-endpoints``
     - accepted
   * - M5
     - The plan gave three different assignments under three hash seeds, so a clean rebuild could build other masks than the signed-off ones.
     - high
     - Every set is iterated in sorted order; the stage runs the plan again under another seed and compares both assignments and net lists byte for byte.
     - ``make metal-stage`` (the repeated plan)
     - closed
   * - M6
     - The final database had dont-touch on none of the 720 spare and tie cells, since it is read from a DEF.
     - high
     - ``flow/metal_final.tcl`` sets dont-touch again on every spare, tie cell and tie net and counts them (720 and 24).
     - ``make metal-stage`` (``metal_final`` line)
     - closed
   * - M7
     - A net that loses a pin and has frozen wires (a base DEF with an M6 segment on ``irq_level``'s old data net) stops the stage: the cut below a frozen wire is not built.
     - medium
     - Kept: the plan says that the stage refuses such a net. Release 1.4's cut and rerouted nets have no frozen wire; a net with frozen wires that only gains pins keeps them and gets a branch.
     - the stage's plan (``metal_plan: FAIL`` on that case)
     - accepted
   * - M8
     - The bound on rerouted nets comes from the stage's own plan, and moved from 95 to 96 when the scan rule changed.
     - low
     - The configuration and the floorplan document say that the bound is the plan's count, taken before the database is edited and routed, and that it follows the plan's rules.
     - sign-off goals (run ``signoff_metal``)
     - closed
   * - M9
     - Both new flops went on chain 11 (1,013 flops against 1,010), which the floorplan check failed, and it also refused chained spare flops.
     - medium
     - Each new flop takes a chain of its own; the chain check takes a chained spare flop, and the spare check decides which may be chained.
     - ``metal-final-chains``, ``metal-scan-shift`` (16 chains)
     - closed
   * - M10
     - Two chains gain a flop and flip their output polarity, which the integration notes' scan table did not give.
     - low
     - The integration notes give release 1.4's chains.
     - the integration notes, section Release 1.4
     - closed
   * - M11
     - The router-report check took any short at a tap's box, so a short between two different nets there passed.
     - high
     - Only a branch's own short and minimum-area marker, on its tap's box, are accepted, one of each a tap.
     - ``make metal-route-check-selftest`` (``tests/cases/metal_route_hidden_short.rpt``)
     - closed
   * - M12
     - The cut's proof takes a register's value as shared between the netlists by name; a register stored inverted in one would pass a wrong cut.
     - medium
     - Stated in the plan; synthesis keeps every register's polarity, and sign-off's equivalence proves the layout against the patched netlist.
     - sign-off equiv (run ``signoff_metal``)
     - accepted
   * - M13
     - The next-state comparison on 4,096 random states passed a difference that occurs once in 65,536.
     - medium
     - 65,536 states now; it remains a sample, and sign-off's equivalence check is the proof.
     - ``make metal-verify-selftest``; sign-off equiv
     - accepted
   * - M14
     - Sign-off's deck ran on 94 of 468 windows of the first signed-off build, which held about 40% of the change's new wire.
     - medium
     - Kept: the router checks every changed net in full (only the tap markers stand), and sign-off's routing check holds the technology LEF's rules on every net.
     - ``metal_route.py check``; sign-off routing and drc
     - accepted
   * - M15
     - Nets that only gain pins are rerouted whole, and their new routes can run longer than before (one from 5.8 to 53.4 um).
     - medium
     - Kept: routing every such net as a branch left violations between branches and other nets (run record ``metal_stage``).
     - sign-off slack and electrical
     - accepted
   * - M16
     - A free spare's output on a net of its own passed the spare check.
     - medium
     - In the used form a free output must be on no net.
     - ``make metal-check-spares-selftest`` (``tests/cases/metal_free_output_net.py``)
     - closed
   * - M17
     - The stage took whatever base DEF the build folder held.
     - medium
     - The stage checks the base DEF's sha256 against release 1.3's (``flow/config_metal.mk``).
     - ``make metal-stage``
     - closed
   * - M18
     - Held clock nets lose their non-default rule in the routing session.
     - low
     - Kept: no new shape lies within 400 nm of any of the 25 clock nets that carry the rule.
     - the review's spacing measurement on the first signed-off build
     - accepted
   * - M19
     - The dead gates' power uses the tool's default activity, not the workload's.
     - low
     - Kept, and said where the figure is given; no dead gate's input floats.
     - ``make metal-dead``
     - accepted

Checked and found sound: shapes on V5 to M9 and the SPECIALNETS, COMPONENTS,
PINS and VIAS sections of the first signed-off build equal the base's, and
``make metal-gds-layers`` finds M1 to M5 and V1 to V4 changed; exactly the
nets of the plan changed, no pin is on two nets and every free input is on
its own cluster's tie net; the new scan hops keep 19.8 ps or more of hold at
FF; sign-off's equivalence and gate-level runs pass, no cell is added, removed,
moved or resized, and ``test=irq_rejected`` fails on release 1.1's RTL.

Power recovery
--------------

The power plan of release 2.0 (the floorplan document, section Power recovery),
its RTL and its clock-tree hooks were reviewed with the requirements and the
specification by hunting the failures of gated memories and gated registers.
Each case was built as a testbench of its own under ``tb/power`` (``make
lp-gates-bench``): the page store, the dispatcher and the column store run with
and without their gates in lockstep, the gate's latch under random enable and
test-enable changes, and checkers bound into the drain path's and the
top-level testbenches that compare each gated register with a copy on the free
clock at every use. Six faulty copies of the sources were each caught by the
suite, two of them only by the new tests: a memory gate whose test enable is
tied low (the top-level testbench has no scan) and a slot gate without its
end-of-row term.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The memories' views charge 1.345 pJ at each clock edge with no condition on ``ce_in``, and the 256x32 view has the 256x128's figure. Memory gating is 20.0 of the 23.3 mW that release 2.0 saves, so a memory that stops its own clock when ``ce_in`` is low would give the base about 61 mW and the gates little on silicon.
     - medium
     - The figures are the views' estimates. The integration notes give the share of the saving that rests on the memories' idle clock energy, and the budget without it. A gate costs about 2 fJ a cycle.
     - the power breakdown of run ``signoff_lp``
     - accepted
   * - P2
     - The specification said that every clock gate is held open in its domain's reset. The memories' gates and those of the write data, line and pointer-line registers are not, so those registers keep their values through a reset and stay unknown after power-up until their first load.
     - low
     - The specification's sections Resets and Test and clock gating name those gates. Every reader takes them under ``line_valid``, ``access_write`` or the dispatcher's line flag, which the reset clears on the free clock.
     - ``r2c_gates_store_tb`` (300 resets of 1 to 4 cycles in traffic), ``r2c_gates_dispatch_tb``, ``test=core_reset`` and ``test=reset_length`` with the bound checkers
     - closed
   * - P3
     - First access after a long idle: a page-store read after 200 to 1,000 idle cycles, a column read after 100 to 700.
     - none
     - The gate's latch takes the enable in the low phase before the access edge, and the line arrives in three cycles with the right data.
     - ``r2c_gates_store_tb``, ``r2c_gates_column_tb``
     - closed
   * - P4
     - Accesses across one idle cycle: read, idle, read; write, idle, read of the same line; read, idle, write, idle, read.
     - none
     - The gate is shut for exactly the idle cycle, and the read returns the new data.
     - ``r2c_gates_store_tb``, ``r2c_gates_column_tb``
     - closed
   * - P5
     - Read data held while the clock is stopped: each reader of the line register, the memories' read data, the pointer line and the write data takes a held value.
     - none
     - Every reader takes them only in the cycle after their load, under its own flag.
     - ``r2c_gates_column_tb`` (output held over about 660,000 idle memory cycles), the bound checkers in the top-level runs
     - closed
   * - P6
     - The enable changing inside either clock phase (20,000 random changes of the enable and test enable).
     - none
     - The gated clock never glitches. A change at the clock edge itself is a setup or hold case for static timing, which the enable meets with at least 384 ps at SS and 85 ps at FF on the memories' gates.
     - ``r2c_gates_icg_tb``; ``make lp-gate-slack`` (run ``signoff_lp``)
     - closed
   * - P7
     - Shift and capture: in shift every gate must pulse in every cycle, in capture a memory may be clocked only with ``ce_in`` high.
     - none
     - After 3,600 to 4,400 shift cycles with random inputs the 14 memories hold the same contents as on the free clock.
     - ``r2c_gates_store_tb``, ``r2c_gates_column_tb``, ``r2c_gates_dispatch_tb``
     - closed
   * - P8
     - Reset with a gate shut.
     - none
     - No memory edge after the first reset cycle. A write granted in the cycle before the reset lands, and one granted in reset is dropped, gated or not. The lanes' slot gate is forced open in reset, so the slot bytes clear as in release 1.4.
     - ``r2c_gates_store_tb``, ``test=core_reset``
     - closed
   * - P9
     - The tree balance of a gated memory against its registers, and the hold buffers at its inputs: the first layouts put 1,879 hold buffers at the memories' inputs against the base's 1,128.
     - low
     - The gate sits beside its feeding leaf, and hold repair mends the misses alone (run record ``lp_levers``). In the final layout the memories' clock pins arrive at 271 to 304 ps at SS, the registers at 257 ps on average, and the memories' inputs carry 1,034 hold buffers.
     - ``make lp-gate-slack`` and ``make lp-hold-census`` (run ``signoff_lp``)
     - closed

Area recovery
-------------

The floorplan plan of release 3.0 (the floorplan document, section Area recovery) and its scripts
were reviewed before the first placement by building failing cases against the plan's figures and
the level's floorplan database: track counts per channel and per crossing, register-to-register
traffic between the units traced through the floorplan netlist, row pieces and taps, the M7 stripes
and the M5 straps. The pins are not yet in the floorplan database, so the pin script was run on a
copy of it. Row pieces (none under 14 um, every one with a tap), the macro arithmetic of the south
edge, the stripe and strap counts and the M9 pair count were checked and found as the plan states.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Channel 3 (x 144.754 to 163.404, 18.65 um) is closed at the core's south edge and between stacks A and B up to y 127.34, and the floorplan netlist connects 834 signal pins of columns 0 to 5 in it (the drain reads 64 bits of each and the crossbar writes each, both from outside the channel). Its vertical tracks are 517 M3, 388 M5 of which 346 are clear of the three strap pairs at x 149.3, 155.5 and 161.7, and 291 M7 of which 186 are clear of the stripes. After the router's reserve (25% on M3, 15% on M5 and M7) that is 840 tracks for 834 nets (99%), before the memory clocks, scan, the channel registers' own wiring and pin access. The plan's 195 M7 and 389 M5 tracks overstate the channel, and the tracks over the stacks can only be reached on M6 over a memory.
     - high
     - Proposed: turn column 2 (stack A's top) to R0, so that its pins face the rows west of stack A above y 85.3, which are free of macros. Channel 3 then carries 695 pins (83% of its tracks). The channel table should give usable tracks after straps, stripes and the reserve, and the pin counts of the netlist (534, 834 and 620). Taken in another form: the three-high stacks were given up. Column 2 turned to face west (trial 1) and channel 3 widened to 33.4 um with the south pins under channel 2 (trial 2) still ended global routing with 45 and 50 gcell edges over the reserve, on read data crossing the stacks. The arrangement of the level puts the column store in a south-east group and a north-east row around one band (the floorplan document, section Area recovery), and its busiest channel carries the 556 pins of four memories, as in release 2.0.
     - trials 1, 2 and 4 of run record ``compact_trials``, and the global route of run ``signoff_compact``
     - closed
   * - C2
     - Stack A stands from y 1.10 to 127.34, so every wire between the west units and the east block crosses x 136 um in the 27.8 um of rows above it (y 129.34 to 157.14) or on M6 over the stack. Register to register, 880 signals go east (828 lane outputs to the crossbar, 39 from the dispatcher and 12 from the register file to the drain) and 98 go west (crossbar and drain to the dispatcher and the register file), 978 in all. The strip has 618 M2 (rails excluded), 579 M4 and 434 M6 tracks, 1,325 after the reserve, so the crossing alone takes 74% of it, and more than the 861 tracks of M4 and M6, before the crossbar that the plan places in the same strip and its 8 um mouth blockages. The overflow would go onto M6 over stack A, the pattern of release 2.0's residue.
     - medium
     - Proposed: budget the strip from this count, with M4 and M6 at most 80% and M2 left to the cells, which needs about 35 um of rows over stack A, or a stack A one memory lower as in C1. Alternatively the crossbar's lane-side entries can be placed west of stack A, so that fewer and registered signals cross. Taken in another form: with the south-east group and the north-east row the traffic between the west units and the column store crosses the 25.9 um band and the north-west rows beside column 0, which face it. Trial 4 ended global routing with two edges over column 0, on its read data bound east, where trial 1 had 43 on M6 over the stacks.
     - trials 1 and 4 of run record ``compact_trials``, and the global route of run ``signoff_compact``
     - closed
   * - C3
     - With the level's pin script run on a copy of the floorplan, 14 of the 114 south pins lie on M5 tracks within a strap's width plus the 0.040 um M5 spacing of the straps at x 112.17 and 112.60, 118.36 and 118.79, and 124.55 and 124.98. Among them are ``core_clk``, ``reg_addr[5]`` and ``[6]``, ``reg_err``, ``reg_irq``, five ``reg_rdata`` and four ``reg_wdata`` bits. The straps start at y 1.07 and 1.34, so each of those pins has to leave on M4 or M6 within the core margin. Neighbouring pins are as close as 0.096 um (2 M5 tracks), not the 0.130 um of the pin table.
     - low
     - Proposed: ``flow/pins_compact.tcl`` skips M5 tracks under a strap's shadow. That leaves 264 tracks in the range, 2.3 per pin, with ``core_clk`` on a free track. The pin table should give the minimum spacing. Taken: ``flow/pins_compact.tcl`` gives the south pins evenly spaced M5 tracks among those that no strap covers (with a track's spacing), at least two tracks apart, and stops when fewer than two tracks a pin are free. The floorplan document's pin table gives the average and least spacing.
     - the south pins of run ``signoff_compact`` (detailed route and sign-off's DRC)
     - closed

Balanced level
--------------

The plan of release 3.1 (the floorplan document, sections Clock tree, Power grid and Balanced
level) was reviewed before its first layout with the requirements, the specification's timing
targets and release 3.0's records, by building failing cases on release 3.0's final and placed
databases and sign-off's extraction, with the plan's changes made in memory only. The review
stopped at five rows.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 22 7

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - B1
     - The ECO's hold offset lies in the port budgets' reference register as much as in the RC settings. The ECO times sign-off's SPEF, but its constraints (``6_routed.sdc``) name the register that ``at_mean_arrival`` chose when the tree was built (``g_lane[0].u_lane.u_window.g_slot[1].data[209]$_DFF_P_/CLK``), while sign-off chooses again in each corner's session (at FF ``u_ingress.g_queue[1].g_entry[2].stored[102]$_DFF_P_/CLK``). On sign-off's FF extraction the two registers' clocks differ by 3.1 ps, and ``page_tdata[227]`` into the ingress slice has +5.85 ps of hold against sign-off's register and +8.99 ps against the flow's.
     - high
     - Taken: the level's ECO (``ECO_REFERENCES = signoff``, ``scripts/eco_references.py``) gives its constraints the registers of the pre-ECO sign-off run's own sessions, the fast corner's for the hold budgets and the slow corner's for the setup budgets, and fails where sign-off gives a clock no reference. The estimate of the rewired nets comes from the extraction rules (record ``balance_correlation``), and the ECO keeps the 2 ps margin of the other levels.
     - ``make eco-references-selftest``, and the hold figures of run ``signoff_balance``
     - closed
   * - B2
     - The strip width removes whole columns of stacks, 6.19 um apart. At 6.5 um every VDD stack over the validity memory goes (its VDD pairs stand 0.27 and 6.46 um from its pin edge), and the flow's drop on release 3.0's placement rises from 1.71% to 2.77%, the figure of trial 22. Under 4.97 um bank 1's high memory keeps its stacks at 4.54 and 4.97 um, where its edges lie.
     - high
     - Taken: the strip is 5.5 um, inside the range that takes the nearest strap pair of every memory and keeps the next (5.06 to 5.98 um), and the grid stage stops when a memory would keep no stack of a supply outside its strip. The power-grid section of the floorplan document derives the width and the stacks that each memory needs from its current.
     - ``make LEVEL=balance pdn-strip-selftest`` (fails on a 6.5 um strip), and the ir check of run ``signoff_balance``
     - closed
   * - B3
     - A moved gate stays beside its old leaf, so the net that it moves onto takes a branch of 5.5 to 42 um that the estimate leaves out. On release 3.0's final layout the rule's moves put the memories 16 ps later than estimated and shift 4,015 register clock pins by more than 1 ps (15.4 ps at most), and four gates land on one net that drove a single buffer.
     - medium
     - Partly taken: the hook estimates the parasitics again after the moves and prints each memory's arrival beside its target; in the level every memory still arrives before its registers' mean at SS (by 2 to 36 ps). The gates stay beside their leaves, because a gate at its new driver would put the branch on its own output, the arrangement that release 2.0's trials found worse for hold. The registers' arrivals are judged by sign-off's clock checks.
     - the tree's log and the clock checks of run ``signoff_balance``; ``make LEVEL=balance clock-spread`` on the final layout finds the largest split between the estimate and the routed clock wires (40.2 ps) on the net that carries three moved gates, whether through the gates or the moved placement not separated (run ``signoff_balance``, section Setup and the tree)
     - partly closed: the skew's rise at the final views stays open (release notes, Release 3.1)
   * - B4
     - Release 3.0 already meets the target of no memory's gap over release 2.0's worst (47.4 ps, column 1 against column 2), and the gap does not follow the buffers (column 1 has 47.4 ps and 94 buffers, bank 1's high memory 33.6 ps and 341). One level up (trial 17) came to 1,584 hold buffers with release 3.0's ECO, 7 under the target of 1,591.
     - medium
     - Taken: the records give the hold buffers of the tree, the global route and the ECO apart, and those in front of each memory's write data beside release 2.0's 960 and 3.0's 1,458, beside the gaps. The rule moved every gate one level.
     - run ``signoff_balance`` (hold census and memory hold trace)
     - closed
   * - B5
     - With the stacks taken off after placement, the flow's only IR report (``3_place_ir.rpt``, from ``3_place.odb``) still sees the whole grid, and sign-off's ir check needs the final layout and the workload's power, so no trial that stops at global routing has an IR figure that sees the strip.
     - medium
     - Taken: the level takes the strip in the grid stage, where the flow's report sees it, and the trials that take it after placement carry the flow's figure on release 3.0's placed database with the strip taken off in memory. The level's drop is judged by sign-off's ir check on its final layout, beside the flow's estimate.
     - run record ``balance_trials`` and the ir check of run ``signoff_balance``
     - closed
