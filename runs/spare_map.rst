Mapping trial of release 1.1's change on the spare-cell base
============================================================

The first stage of a metal-only change flow, run on the base of run ``signoff_spare`` (commit
``e3fd1a0``, ``make spare-map-trial`` in its ``make signoff``). Release 1.1's change, the cones
that the ECO stage found (``build/eco/cone/patch.tcl``: 104 gates and 2 flops), is taken as if it
were a late fix on this base. No layout is changed; the trial writes ``build/spare/map`` only.

1. ``scripts/spare_cone.py`` writes the patch as a module of its cells' Liberty functions, the two
   new flops cut into inputs and outputs, and a port map.
2. Synthesis maps the module with every cell barred but the spare cells: 91 gates, 8.6 um2, no
   buffer (``PROOF-001``: proved equal to the module as read).
3. ``scripts/spare_map.py`` finds every existing pin that the change reads in the base's final DEF
   by name (55 of 55), then puts the two flops on spare flops of their clock and each gate, in order
   from the inputs, on the nearest free spare of its cell to the mean of the pins it joins.

The base holds the change already, since it is release 1.1's RTL, so the changed registers' data
pins have drivers. The trial leaves them and counts only what the change would add.

============  ======  ============================  ============================  ==============
Cell          Needed  In reach of ``irq_level``     In reach of                   In the layout
                                                    ``response_rdata[2]``
============  ======  ============================  ============================  ==============
INVx2         16      16                            16                            96
NAND2x1       25      28                            28                            168
NOR2x1        21      24                            24                            144
AOI21x1       11      12                            12                            72
OAI21x1       6       8                             8                             48
AOI22x1       1       4                             4                             24
OAI22x1       6       8                             8                             48
AO22x1        5       8                             8                             48
XOR2x1        0       4                             4                             24
SDFHx1        2       4                             4                             23 on core_clk
============  ======  ============================  ============================  ==============

A spare is in reach when its cluster's centre lies within 65 um of the register. No function runs
short. The inverters are used up exactly: all 16 in reach are taken.

::

   longest added connection 118.3 um, from u_core_reset.stage2_n$_DFF_P_ QN to spare_c12_aoi21x1_1 B (gate _143_)
   added wire length 5609.2 um over 211 connections
   farthest spare from its target: spare_c13_ao22x1_0 for gate _133_, 46.1 um
   0 spares beyond 65 um of their target, 63 taken past a nearer one already in use
   Clusters used: spare_c05 5, spare_c06 6, spare_c09 7, spare_c10 8, spare_c12 26, spare_c13 27,
   spare_c16 13, spare_c21 1 (8 of 24 clusters, 93 spares)
   spare_map: PASS, 91 cells and 2 registers on spares of 8 clusters

The longest connection comes from the core reset synchroniser, whose output reaches the whole core
through a buffer tree; a real change would take the reset from a buffer of that tree near the
cluster, so the figure and the total overstate the wire. Lengths run between instance origins.
``make spare-map-selftest`` takes OAI22x1 out of every cluster of the plan and shows the trial
failing for that reason alone (6 gates left without a spare).

Not done: the change was not routed or timed on the spares, so the reach of 65 um and the slack
that it assumes rest on the derivation in the floorplan document; that is the next stage of the
metal-only flow.
