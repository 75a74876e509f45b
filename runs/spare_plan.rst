Spare plan: mix, reach and trial placement
==========================================

The spare plan of the floorplan document (section Spare cells) was derived before the base's first
layout and tried on its placement. Run ``spare_plan``: ``make spare-synth spare-place`` on commit
``ad9361a`` with the base's files of the working tree (later committed as ``5914c2a``), eight
layout threads. At that point every cluster held two XOR gates; the register file's clusters lost
them after the plan's review (run record ``spare_first``).

Netlist
-------

The base is synthesized from release 1.1's RTL (``make eco-src``) into ``build/spare/synth``. Its
netlist equals the one that the ECO's sign-off takes as its reference:

::

   f64f18e15998c1fccbd4dbfa222308cf11a5693edaedb700712656cb04421268  build/spare/synth/r2c.v
   f64f18e15998c1fccbd4dbfa222308cf11a5693edaedb700712656cb04421268  build/eco/synth/r2c.v

Mix
---

``scripts/spare_cone.py`` wrote release 1.1's patch (104 gates, 2 flops) as a module of the cells'
Liberty functions, and synthesis mapped it onto the spare functions alone:

================  =====  =====  =====  =====  =====  =====  =====  =====  =====
Cells             INV    NAND2  NOR2   AOI21  OAI21  AOI22  OAI22  AO22   XOR2
================  =====  =====  =====  =====  =====  =====  =====  =====  =====
mapped change     16     25     21     11     6      1      6      5      0
one cluster       4      7      6      3      2      1      2      2      2
================  =====  =====  =====  =====  =====  =====  =====  =====  =====

91 gates in all (8.6 um2), against 104 in the patch, whose reset fan-out buffers (BUFx24, INVx5)
were copied whole. The deepest mapped cone has 12 gates (``u_regs.response_rdata[2]``), the
patch's 10. Release 1.1's change had at least 488.9 ps of setup slack at SS at its endpoints
(``build/eco/final/endpoints.txt``), which gives the reach of 65 um.

Trial placement
---------------

``scripts/spare_plan.py`` read the globally placed design and printed:

::

   spare_plan: 24 clusters (12 grid, 12 register file), 720 spares and 24 tie cells; grid 4 x 3 at
   64.1 x 56.7 um; least clusters in reach: 1 of any register, 4 of u_regs
   spares: 24 clusters, 720 spares (24 flops) and 24 tie cells created
   spares: 744 spare and tie instances fixed

=======================================  ===================================
Figure                                   Trial placement
=======================================  ===================================
placed instances, taps apart             61,531, of which 744 spare and tie
spare and tie cell area                  81.9 um2 of 10,148.6 um2 (0.81%)
utilization, taps included               53.5% (53.3% without the spares)
farthest spare from its cluster's point  4.62 um (``spare_c04_sdfhx1_0``)
worst setup slack, placement estimate    +18.6 ps
congestion markers at placement          5, all at x 73.5 to 74.1 um
=======================================  ===================================

No register was out of reach of the grid, so no cluster was added for reach. The register file
needed 12 clusters beyond the grid before each of its 947 registers had four within 65 um, because
its registers spread from the lanes to the south strip. ``make spare-check-spares-placed`` passed
on this placement, and the mapping trial put all 91 gates and both flops on spares of 8 clusters
(run record ``spare_map``). The placement markers lie on the east pin edge of the odd page-store
bank's low macro, where the base's later global routes also meet their one remaining excess.
