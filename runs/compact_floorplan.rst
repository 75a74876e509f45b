Area-recovery outline and macros
================================

The outline of release 3.0 was measured by the level's floorplan step (``flow/floorplan_compact.tcl``)
on release 2.0's synthesized netlist, at commit ``6ef5bbd``, and every later floorplan of the level
and its trials gave the same figures:

::

   floorplan: cells 9578.1 um2, spares 74.6 um2 (12 and 11 clusters), macros 12991.4 um2, target 62 %
   floorplan: core area wanted 36522.9 um2, core 235.17 x 156.06 um, die 237.33 x 158.22 um = 37550.4 um2, utilization 61.70 %
   m7: 38 stripes of 33 tracks, 1254 of 3675 core tracks (34.1 %) reserved

The floorplan check gives 61.50% at the floorplan (it counts the cells of the netlist and not yet
the spares), and the die is 15.6% smaller than release 2.0's 44,510 um2. The floorplan document
(section Area recovery) derives the outline, the arrangement, the pins and the stripes.

========================================  ==================  ==================
Figure                                    Release 2.0         Release 3.0
========================================  ==================  ==================
utilization at the floorplan (target)     51.78% (52%)        61.50% (62%)
die                                       258.39 x 172.26 um  237.33 x 158.22 um
die area                                  44,510 um2          37,550 um2
M7 tracks over the core, reserved         4,004, 1,344        3,675, 1,254
M7 stripes                                42 of 32 tracks     38 of 33 tracks
M8 and M9 straps                          32 and 24           29 and 22
========================================  ==================  ==================

The first plan, which the design review read before any placement (rows C1 to C3), put the column
store in one east block of three-high stacks. The level's arrangement, chosen at global route from
sixteen trials (run record ``compact_trials``), keeps the page store in the south-west, a south-east
group of two stacks, the validity memory and the variable-length memory at the east edge, and a
north-east row, around one band of rows from the north-west area to the east edge. Both pictures
are drawn by ``flow/save_image.tcl`` from the floorplan DEF, at the scale of ``runs/signoff_lp.png``;
the dark stripes are the M7 stripes and the hatched strips the channel mouths kept free in global
placement.

.. figure:: compact_floorplan_first.png

   The first plan: three-high stacks (trial 1).

.. figure:: compact_floorplan.png

   The level's arrangement (trial 4).
