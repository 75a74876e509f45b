Area-recovery trials
====================

Each trial of release 3.0's arrangement ran from the floorplan to the end of global routing in a
folder of its own, on release 2.0's synthesized netlist, with four layout threads:
``make LEVEL=compact COMPACT_DIR=build/compact_trials/tN LAYOUT_CORES=4 OPTIONS grt``. The options
are the macro script's settings in ``flow/config_compact.mk``. The figures are those of the flow:
utilization after detailed placement, the gcell edges over the reserve in the congestion report at
the stage's end and in a fresh global route of the stage's database (``make grt-fresh``), the
layers of the stage's overflow, setup and hold at the end of global routing with both corners
loaded (the slow corner gives the setup figure and the fast one the hold figure), and the routed
wirelength. Release 2.0 ended with 3 and 2 edges in its 52% outline.

Correction: the column "Edges, stage end" of trials 1 to 16 counts ``congestion.rpt``, which the
flow writes after the stage's first route, before timing repair; the router's own overflow table in
the log, from which the layers are taken, is of that route too. The stage's end is the last
incremental route, after timing repair and power recovery (``congestion_post_recover_power.rpt``),
which ``make grt``, ``congestion-nets``, ``congestion-picture`` and ``congestion-map`` read since
commit ``78eebf3``. Trials 1 to 16 are not repeated under that reading, except trial 4: run again
at commit ``5561c41`` (``make place`` of release 1.0 for the pin order, then ``make LEVEL=compact
LAYOUT_CORES=4 grt grt-fresh``), it gave the figures of its row, 4 after the first route and 6
fresh, and 2 at the stage's end. The level's own database ends with 11 after the first route, 10 at
the stage's end and 10 fresh. Trials 17 to 23 give all three.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 7 7 14 7 7 10

   * - Trial
     - Arrangement
     - Utilization after placement
     - Edges, stage end
     - Edges, fresh
     - Overflow by layer
     - Setup SS (ps)
     - Hold FF (ps)
     - Wirelength (um)
   * - 1
     - three-high stacks, column 2 faces west
     - 63.7%
     - 45
     - 37
     - M3 2, M6 43
     - +41.1
     - -3.1
     - 1,227,957
   * - 2
     - three-high stacks, channel 3 33.4 um, south pins under channel 2
     - 63.8%
     - 50
     - 47
     - M3 1, M6 49
     - +40.0
     - +0.7
     - 1,241,081
   * - 3
     - release 2.0's arrangement in the outline
     - 63.8%
     - 24
     - 26
     - M6 25
     - +45.5
     - +0.6
     - 1,184,338
   * - 4
     - band: south-east group, north-east row with column 0 facing west, channel 6
     - 63.8%
     - 4
     - 6
     - M5 1, M6 3
     - +43.6
     - +0.4
     - 1,211,988
   * - 5
     - 4, column 0 facing east, channel 3 21.8 um, gap kept free above 12 um
     - 63.9%
     - 67
     - 67
     - M6 66, M7 1
     - +32.0
     - +0.7
     - 1,211,021
   * - 6
     - 4, channel 3 21.8 um, gap kept free
     - 63.8%
     - 119
     - 104
     - M3 1, M6 119
     - +55.2
     - +0.4
     - 1,215,300
   * - 7
     - 4, channel 4 kept free below 60 um
     - 63.8%
     - 34
     - 33
     - M2 8, M3 3, M4 2, M6 23
     - +49.0
     - +0.7
     - 1,163,877
   * - 8
     - 7, column 0 facing east
     - 63.8%
     - 35
     - 29
     - M3 4, M4 4, M5 2, M6 24, M7 2
     - +22.1
     - +0.5
     - 1,174,354
   * - 9
     - 7, gap kept free
     - 63.8%
     - 31
     - 13
     - M3 8, M6 24
     - +53.0
     - +0.2
     - 1,161,231
   * - 11
     - 4, the register file fenced into the gap
     - failed in detailed placement
     -
     -
     -
     -
     -
     -
   * - 12
     - 4, column 0 facing east
     - 63.9%
     - 70
     - 58
     - M6 70
     - +60.4
     - 0.0
     - 1,223,500
   * - 13
     - 12, channel 3 21.8 um, channel 4 kept free
     - 63.8%
     - 25
     - 34
     - M3 4, M5 1, M6 20
     - +50.9
     - +0.4
     - 1,187,593
   * - 14
     - 4, gap kept free
     - 63.9%
     - 16
     - 18
     - M3 1, M4 1, M5 1, M6 13
     - +26.6
     - +0.2
     - 1,194,712
   * - 15
     - north-east row of two facing pairs at the east edge, chunk pins in the band
     - 63.8%
     - 7
     - 10
     - M6 8
     - +26.4
     - 0.0
     - 1,188,927
   * - 16
     - 4, channel 3 21.8 um
     - 63.8%
     - 18
     - 34
     - M3 1, M6 17
     - +46.9
     - +0.2
     - 1,203,732

Trials 1 and 2 ran at commit ``80b3ff2``, trial 3 at the same commit with ``flow/macro_place.tcl``
and ``flow/pins.tcl`` in place of the level's scripts, trials 4 to 14 at ``61a197c`` (trial 4 before
the options of trials 5 to 14 were written, with their defaults' geometry) and trials 15 and 16 at
``5561c41``. Trial 11's fence code was not kept. The level is trial 4: its global route at
``5561c41`` equals trial 4's byte for byte.

Each picture is drawn by ``scripts/congestion_map.py`` from the stage's DEF at the scale of
``runs/signoff_lp.png``: cells by unit (lanes blue, ingress cyan, page store green, dispatcher
violet, crossbar orange, drain light green, register file magenta, the rest grey), memories dark
grey, an edge over the reserve at the stage's end as a red square and one of the fresh route as a
black square.

.. figure:: compact_release_2_0_grt.png

   Release 2.0 at global route, 52% outline (3 and 2 edges).

Three-high stacks
-----------------

The plan reviewed first (design review, rows C1 to C3) put the column store in one east block of
three stacks with the variable-length memory at the east edge. In trial 1 the crossbar settled in
channel 3 between stacks A and B and the drain above the variable-length memory, and the read data
of columns 0 to 5 went east to the drain's capture multiplexers over stacks B and C:

::

   edge stage 1: horizontal, capacity 7, usage 8, over u_column_store.g_column\[6\].u_sram.u_macro,
     2.2 um inside its east pin edge; 8 nets, 8 of them cross it
   net _015780_  5 pins, x 144.7 to 207.5, crosses  driver u_column_store.g_column\[1\]...rd_out[19]

Widening channel 3 with the south pins moved under channel 2 (trial 2) gave the same pattern. A
stack is a wall that only M6 crosses, and both units that use every column memory can stand on one
side of it only.

.. figure:: compact_trial1.png

   Trial 1 (45 and 37 edges).

.. figure:: compact_trial2.png

   Trial 2 (50 and 47 edges).

Release 2.0's arrangement
-------------------------

In the new outline release 2.0's arrangement leaves a band of 25.9 um of rows between the
south-east group and the north-east row. Its edges lay at the north-east row's west end, where lane
logic had spread into the channel between columns 0 and 1, and over the south-east stacks, on read
data of columns 5 and 7 bound for the drain in the rows east of the variable-length memory above the
validity memory, the pattern of release 2.0's residue.

.. figure:: compact_trial3.png

   Trial 3 (24 and 26 edges).

The band
--------

Trial 4 keeps the band and removes the two places that drew traffic over memories: the
variable-length memory stands at the east edge with the validity memory on top of its neighbour, so
that no rows lie east of it below the band, and the north-east row leaves channel 6 at the east edge,
so that the drain sits beside the chunk pins, which take the east edge above the variable-length
memory. Column 0 faces the north-west rows. The drain (median x 224.7, y 102.9) and the crossbar
(x 173.2, y 104.8) then stood in the band, and the global route ended with 4 edges: two over
column 0, on its read data bound east, one over column 2 and one at the mouth of channel 3. The
fresh route added an edge over the page store's bank 1 at its south end, on lane and line nets
between channel 2 and lane logic in the gap.

.. figure:: compact_trial4.png

   Trial 4, the level's arrangement (4 and 6 edges).

Variants of the band
--------------------

Each variant took one cause from trial 4's report. Facing column 0 east towards the drain (trial
12) opened a channel between columns 0 and 1 beside the north-west rows, and the drain moved into
channel 4, with 70 edges over columns 6 and 7. Widening channel 3 by the gap's spare 1.8 um for the
edge at its mouth (trial 16), keeping the gap free of lane logic (trial 14), or both (trial 6) moved
the crossbar or the drain into the south-east channels. Keeping channel 4 free below 60 um, where the
drain settled in trial 6, pushed the crossbar into channel 3 (trials 7, 9 and 13). A north-east row
of two facing pairs at the east edge with the chunk pins in the band (trial 15) ended with 7 edges
over the north-east row. A fence of the register file in the gap (trial 11) stopped detailed
placement, which could not place 1,710 instances, and fences were not used again.

.. figure:: compact_trial15.png

   Trial 15 (7 and 10 edges).

The pictures of trials 5 to 9, 12 to 14 and 16 are ``runs/compact_trialN.png``.

The clock and the grid
----------------------

After release 3.0's sign-off, the level's own database (run ``signoff_compact``, placement of trial
4) was read for the cause of its remaining edges. ``make LEVEL=compact congestion-nets`` puts 7 of
the 10 edges at the stage's end on M6 over the pin strips of the page store's bank 1 (its high
memory, 4 to 5 um inside its west pin edge) and of columns 4 to 6, where the global route's
capacity is 2 to 7 tracks, and ``make LEVEL=compact memory-hold-trace`` (record ``signoff_compact``)
puts 1,458 hold buffers in front of the memories' write data, against 960 in release 2.0: 341 at
bank 1's high memory (168), 138 at column 5 (11). Those memories' clocks arrive 30 to 38 ps after
their write data registers' at FF, against 16 to 25 ps in release 2.0. Two causes were taken from
that, each on its own and then together; trials 17 and 18 keep the level's placement byte for byte
(they change the tree alone), and trials 19 to 23 change the grid before placement, which moves
every cell.

* Memory gates higher in the tree (``MEMORY_GATE_FEED_UP``, ``flow/cts_repair.tcl``): each
  memory's clock gate is fed one (trial 17) or two (trial 18) buffer levels above the net of its
  nearest leaf, so that the gate's delay no longer puts the memory's clock behind its registers'.
* No grid stacks over the memories (``flow/pdn_over_macros.tcl`` as ``POST_PDN_TCL``): the
  capacity-2 gcells lie where an M5 strap crosses an M8 strap, and each stack's M6 pad closes five
  of the seven M6 tracks there. The script takes the 392 stacks over the 14 memories off (trial 19),
  with the gate change (trials 20 and 21), or only those within 6.5 or 3.5 um of a memory's pin edge
  (trials 22 and 23, ``PDN_PIN_EDGE_UM``).

Each ran as the trials above at commit ``78eebf3``, for example ``make LEVEL=compact
COMPACT_DIR=build/compact_trials/t19 LAYOUT_CORES=4 POST_PDN_TCL=$PWD/flow/pdn_over_macros.tcl
grt``. "Hold buffers" are those of the tree and of the global route's repair; "IR" is the flow's
static estimate after placement (``3_place_ir.rpt``, worst rail; the level's is 1.71%, where
sign-off read 0.49%).

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 7 7 8 8 12 8 12

   * - Trial
     - Change
     - Edges, first route
     - Edges, stage end
     - Edges, fresh
     - Setup SS (ps)
     - Hold FF (ps)
     - Hold buffers, tree + route (at memories)
     - IR
     - Wirelength (um)
   * - level
     - trial 4's placement, as signed off
     - 11
     - 10
     - 10
     - +46.6
     - +0.4
     - 1,041 + 1,450 (1,531)
     - 1.71%
     - 1,197,675
   * - 17
     - gates one level up
     - 6
     - 3
     - 5
     - +39.4
     - +0.5
     - 547 + 965 (709)
     - 1.71%
     - 1,198,387
   * - 18
     - gates two levels up
     - 6
     - 4
     - 4
     - +49.4
     - +0.6
     - 431 + 1,199 (557)
     - 1.71%
     - 1,197,306
   * - 19
     - no stacks over memories
     - 4
     - 1
     - 1
     - +55.4
     - +0.6
     - 1,146 + 354 (858)
     - 35.13%
     - 1,187,386
   * - 20
     - 19 and 17
     - 2
     - 2
     - 5
     - +56.2
     - +0.2
     - 700 + 661
     - 35.13%
     - 1,185,407
   * - 21
     - 19 and 18
     - 3
     - 2
     - 2
     - +43.1
     - +0.7
     - 330 + 453
     - 35.13%
     - 1,185,936
   * - 22
     - no stacks within 6.5 um of a pin edge
     - 8
     - 6
     - 5
     - +31.5
     - +0.6
     - 1,201 + 1,334
     - 2.77%
     - 1,195,954
   * - 23
     - no stacks within 3.5 um of a pin edge
     - 4
     - 3
     - 10
     - +62.5
     - +0.2
     - 1,221 + 536
     - 1.75%
     - 1,182,094

The tree change is a cause: on the same placement, the hold buffers at the memories fell from
1,531 to 709 and 557, and the edges at the stage's end from 10 to 3 and 4; the edges that stayed are
the capacity-2 gcells at the grid's pads over bank 1 and columns 5 and 6. The grid is the other:
without the stacks over the memories (trial 19) only one edge is left, a vertical one in the page
store's channel between bank 0's memories at (23.4, 68.4), where the router's overflow table of the
fresh route reads none and its report one. But the memories then draw their current along the M5
straps from the rows above them, and the flow's estimate reads 35.1% of static drop, against the
specification's 2%. Keeping the stacks away from the pin strips only (trials 22 and 23) keeps the
drop near the level's, but moves the placement again, and the edges with it (6 and 3 at the stage's
end, 5 and 10 fresh). With trial 19's placement, feeding the gates two levels up (trial 21) left
783 hold buffers, the fewest of any trial. An uncommitted variant with three rows of cuts in every
M5-to-M8 stack, in place of six, also moved the placement; its figures are not given, since the
option is not in the flow.

None of these trials is a layout that meets both the routing target and the specification's limit
on IR drop, and none was taken into release 3.0, whose layout and sign-off stand as recorded. Trials
17 and 18 are the candidates for a later run: they keep the placement, halve the memories' hold
buffers and leave three or four edges. The pictures are ``runs/compact_trial17.png`` to
``runs/compact_trial23.png``.

.. figure:: compact_trial17.png

   Trial 17, gates one level up (6 at the first route, 3 at the stage's end, 5 fresh).

.. figure:: compact_trial19.png

   Trial 19, no grid stacks over the memories (4, 1 and 1), with 35.1% of static drop.

Not closed
----------

No trial ended global routing without an edge over the reserve. The placement of the crossbar,
the drain and the register file moves between the band and the south-east channels with small
changes of the floorplan, and every move puts read or write data of four to six memories over a
stack on M6. Trial 4 is the best of the sixteen arrangements, and the level keeps it. Of the later
trials on the tree and the grid, the only one with a single edge (trial 19) breaks the IR limit by a
factor of 17, and trials 17 and 18 leave three and four.
