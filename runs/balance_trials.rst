Balanced level trials
=====================

Release 3.0 ended global routing with 10 gcell edges over the reserve (10 in a fresh route) and
held 2,563 hold buffers, 1,458 of them in front of memory write data (run ``signoff_compact``). The
trials below took its three causes one at a time on release 3.0's netlist and outline: the memory
clock gates, which trail their write-data registers by 30 to 45 ps at FF, the grid's via stacks over
the memories' pin strips, and the flow's parasitic estimates, which read hold more pessimistically
than sign-off. Each ran from the floorplan to the end of global routing in a folder of its own with
four layout threads, ``make LEVEL=compact COMPACT_DIR=build/balance_trials/bN LAYOUT_CORES=4 OPTIONS
grt``, then ``grt-fresh`` and ``congestion-nets``, with the flow files of commit ``cfc0e5b`` (run
before that commit, in its working tree). The options are:

=============================  ===================================================================
Option                         Effect
=============================  ===================================================================
``MEMORY_GATE_BALANCE=1``      each memory's gate moved up the tree to the latest buffer net whose
                               arrival plus the gate's delay is not later than the mean arrival of
                               the registers that launch into the memory and capture from it
                               (``flow/cts_repair.tcl``)
``PDN_PIN_EDGE_UM=5.5``        no M5-to-M8 stack within 5.5 um of a memory's pin edge
                               (``flow/pdn_over_macros.tcl``), either in the grid stage
                               (``POST_PDN_TCL``) or after placement, before the tree
                               (``PDN_STACKS_AFTER_PLACE=1``), which keeps the placement
``LAYER_PARASITICS_FILE``      estimates from the kit's extraction rules at every stage
                               (``flow/layer_rc_estimate.tcl``)
``ESTIMATE_RULES_FROM_CTS=1``  the same estimates from the tree on, so that placement is kept
=============================  ===================================================================

Trial b0 is release 3.0 at this commit: its placement and global route are byte for byte those of
run ``signoff_compact``. Utilization after detailed placement was 63.8% in every trial but b5 to b7
(63.9%), and TNS at SS was 0 at the end of every global route. "Hold buffers" are those that the tree's repair and the global route's
repair inserted. "IR" is the flow's static estimate after placement (``3_place_ir.rpt``, worst VDD
drop against 0.63 V, one toggle in five cycles and fixed memory powers); for the trials that take
the stacks off after placement it is the estimate on release 3.0's placed database with the strip
taken off in memory (design review, row B2), since the flow's report is written before the tree.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 9 6 6 7 6 12 7 10

   * - Trial
     - Options
     - Placement
     - Edges, first route (layers)
     - Edges, stage end
     - Edges, fresh
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers, tree + route
     - IR
     - Wirelength (um)
   * - b0
     - none (release 3.0)
     - 3.0
     - 11 (M6)
     - 10
     - 10
     - +46.6
     - +0.4
     - 1,041 + 1,450
     - 1.71%
     - 1,197,675
   * - b1
     - gates balanced
     - 3.0
     - 4 (M6)
     - 3
     - 8
     - +48.2
     - +0.4
     - 538 + 1,390
     - 1.71%
     - 1,197,520
   * - b3
     - strip after placement
     - 3.0
     - 2 (M6)
     - 2
     - 6
     - +51.0
     - +0.1
     - 1,041 + 1,379
     - 1.71%
     - 1,197,376
   * - b2
     - b1 and b3
     - 3.0
     - 4 (M2 1, M6 3)
     - 4
     - 7
     - +64.2
     - 0.0
     - 538 + 1,171
     - 1.71%
     - 1,196,892
   * - b4
     - gates balanced, strip in the grid stage
     - moved
     - 4 (M6)
     - 2
     - 7
     - +29.4
     - +0.5
     - 588 + 2,584
     - 2.08%
     - 1,195,949
   * - b5
     - gates balanced, rule estimates at every stage
     - moved
     - 16 (M6)
     - 12
     - 22
     - +79.3
     - +0.2
     - 781 + 328
     - not run
     - 1,214,398
   * - b6
     - b5, strip in the grid stage
     - moved
     - 14 (M3 1, M4 1, M6 12)
     - 6
     - 10
     - +65.7
     - +0.4
     - 585 + 81
     - 1.46%
     - 1,205,235
   * - b7
     - b5, strip after placement
     - as b5
     - 14 (M4 1, M6 13)
     - 5
     - 11
     - +77.0
     - +0.1
     - 781 + 328
     - not run
     - 1,213,573
   * - b8
     - gates balanced, rule estimates from the tree on
     - 3.0
     - 4 (M6)
     - 2
     - 5
     - +59.5
     - +1.0
     - 538 + 49
     - 1.71%
     - 1,197,520
   * - b9
     - b8, strip after placement
     - 3.0
     - 4 (M2 1, M6 3)
     - 3
     - 6
     - +56.4
     - +0.6
     - 538 + 46
     - 1.71%
     - 1,196,892
   * - b10
     - b8, strip in the grid stage (the level)
     - moved
     - 4 (M6)
     - 2
     - 5
     - +47.9
     - +0.9
     - 588 + 381
     - 2.08%
     - 1,195,949

The flow's estimate of IR drop is not sign-off's: release 3.0 read 1.71% here and 0.49% at
sign-off, where the power comes from the workload and the supply is 0.7 V. Its worst point in b0 and
b10 lies among the ingress slice's clock gates at (22, 121), not at a memory, and moves with the
placement.

Tree
----

On release 3.0's placement the balanced gates (b1) cut the tree's hold buffers from 1,041 to 538
and the edges at the stage's end from 10 to 3. The rule moved each of the 14 gates one level up in
the level's run (``4_1_cts.log``)::

   cts: memory u_page_store.g_bank\[1\].u_bank.u_high.u_macro gate 1 levels up, clock 316.2 ps against 296.7 at 267 registers, estimated 264.6, now 267.5
   cts: memory u_column_store.g_column\[5\].u_sram.u_macro gate 1 levels up, clock 302.9 ps against 297.0 at 839 registers, estimated 247.6, now 268.5

"Now" is the memory clock's arrival at SS after all moves, on placement parasitics. The gate stays
beside its old leaf, so the higher net takes a branch to it that the estimate leaves out, and the
memories arrive 3 to 24 ps later than estimated (design review, row B3); each is still earlier than
its registers' mean. The global route's repair kept adding about 1,400 hold buffers, because its
estimates read the clock nets heavier than sign-off's extraction does (next section).

Estimates
---------

The flow's global-route estimate, with the platform's layer table, read the ingress slice's input
nets 9% heavier in capacitance and resistance than sign-off's extraction, and the clock nets as
well. Priced from the kit's extraction rules (``set_extraction_rules_file``), the mean difference
in hold slack against sign-off over the slice's 256 endpoints fell from -4.6 to 0.0 ps on release
3.0's final layout (record ``balance_correlation``). At every stage (b5 to b7) the rules moved the
placement, which then ended with 12 to 22 edges, although the route's repair inserted only 81 to 328
hold buffers. From the tree on (b8 to b10) the placement is kept and the route's repair inserted 46
to 381 hold buffers against 1,390.

Grid
----

Seven of release 3.0's ten edges lay at capacity-2 gcells over memories' pin strips, where an M8
strap crosses the M5 straps and each stack's M6 pad closes five of seven tracks. Taking the stacks
within 5.5 um of each pin edge off, after placement so that the placement is kept (b3), left 2 edges
at the stage's end. The stacks then stand at 6.9 um and more from a pin edge, and the edges left in
the later trials lie at two kinds of places: over columns 4 and 5 at their second strap pair, 7.6 um
inside the pin edge, and beside the pin edges of columns 0, 2 and 6 at full M6 capacity. Both are
crossed by logic nets from one side of a column stack to the other (register file counters, the
write data's multiplexers), not by the memories' own pins::

   edge stage 1: horizontal, capacity 1, usage 2, gcell (142.50, 35.34) to (143.07, 35.91); over u_column_store.g_column\[4\].u_sram.u_macro, 7.6 um inside its east pin edge; 2 nets, 2 of them cross it
   edge fresh 1: horizontal, capacity 7, usage 8, gcell (169.86, 6.27) to (170.43, 6.84); beside u_column_store.g_column\[6\].u_sram.u_macro, 0.3 um from its west edge (pins face west); 8 nets, 8 of them cross it

The strip in the grid stage moves the placement (b4, b10 against b2, b9), because global placement
reads the routing capacity; with the same placement the strip alone (b3 against b0) and with the
tree (b9 against b8) changed the edges by -8 and +1.

Choice
------

The level takes b10: balanced gates, the strip in the grid stage, where the grid is defined and the
flow's IR estimate sees it, and the rule estimates from the tree on. Its global route ended with 4
edges after the first route, 2 at the stage's end and 5 fresh, all on M6, against 11, 10 and 10, and
its tree and route inserted 969 hold buffers against 2,491. b8 gave the same edges without the
strip. No trial ended without an edge over the reserve, so the global-route row stays open in
``signoff/pending`` with b10's figures. The pictures, at the scale of the earlier trials, are
``runs/balance_trialN.png`` for trial bN. Trials b0 to b9 were run again at commit ``6e6b33f`` to
draw them and gave the figures of the table exactly.

.. figure:: balance_trial10.png

   Trial b10, the level (4 edges after the first route, 2 at the stage's end as red squares, 5 in a
   fresh route as black squares).
