Placement of the four-lane netlist
==================================

``make place`` on the netlist that the lane count trial left in
``build/synth/r2c.v`` (``runs/lanes_trial.rst``, 4 lanes: working tree at
``82d8595``, RTL sha256 ``1dbcdf3aa32f``, netlist sha256 ``085b8cd94ba3``,
55,944 cells, 15,144 flops). The floorplan and placement took 1 min 26 s on
four threads, reports included.

::

   floorplan: cells 9773.1 um2, macros 12991.4 um2, core 257.04 x 170.64 um, die 259.20 x 172.80 um, utilization 51.90 %
   scan: 15144 flops swapped to scan flops
   m7: 42 stripes of 32 tracks, 1344 of 4016 core tracks (33.5 %) reserved

==========================================  ===================  ==================
Figure                                      After global         After detailed
                                            placement            placement
==========================================  ===================  ==================
worst setup slack, slow corner              +69.5 ps             +72.6 ps
total negative setup slack                  0                    0
worst hold slack, fast corner, ideal clock  -8.4 ps              -7.8 ps
cells, macros included, taps apart                               62,426
standard-cell area                                               10,240 um2
utilization (cells, taps and macros)                             53.36%
SLVT share                                                       3.5%
==========================================  ===================  ==================

The setup target after global placement (no worse than -59 ps) is met by
128 ps. The trial global route uses 29.3% of the routing resources and finds
167 routing cells over capacity, by at most 2 tracks, 115 of them horizontal,
mostly around x 100 to 120 um, y 100 to 120 um, where the odd page-store bank
and the lanes meet. The early drop estimate is 1.43% on VDD and 1.52% on VSS
at 55.7 mW, and ``scan_en`` has a buffer tree with at most 46 scan enables a
net.

Worst paths
-----------

No path fails. The tightest, with about 70 ps to spare before the clock tree
and its 35 ps of uncertainty already counted, are:

=========================================  ==========================================  =========
Start                                      End                                         Slack
=========================================  ==========================================  =========
``u_dispatch.word_index[0]``               ``u_dispatch.pointer_end[14]``              +69.5 ps
``g_lane[0].u_lane.next_offset[6]``        ``u_fetch.request_slot[0]`` of that lane    +70.5 ps
``g_lane[3].u_lane.walk_offset[2]``        ``u_walk.word_large`` of that lane          +73.9 ps
``g_lane[0].u_lane.next_offset[6]``        ``u_fetch.read_addr[8]`` of that lane       +76.4 ps
=========================================  ==========================================  =========

Every lane's ``walk_offset`` to ``word_large`` path lies within 2 ps of the
one above. Outside the lanes and the dispatcher, the first endpoints are the
register file counters (``u_regs.u_pointers.count``, +95.8 ps) and the
drain's ``want`` register (+103.7 ps).

Checks
------

``make check-floorplan`` first failed on its chain item: repair had put a
``CKINVDCx20`` inverter pair on a chain net, and the check traced through
buffers and ``INV`` cells only. The check now traces ``CKINV`` cells too, and
every item passes. The scan shift simulation of ``scripts/scan_shift.py`` on
``build/layout/results/3_place.v`` passes all 16 chains. The equivalence
check was not run on the placed netlist here.

Not checked
-----------

Hold before the clock tree means nothing yet, the overflow is that of a trial
global route, and no routed DRC count exists before routing. The lanes were
still being changed in the working tree during this run.
