First placement of the full netlist
===================================

The first run of ``make place`` on the synthesized netlist of the complete
RTL (``build/synth/r2c.v`` of the working tree at ``b67591f``: 56,646 cells,
15,140 flops, 132 clock gates; that netlist was synthesized again before its
hash was taken). ``runs/place_second.rst`` repeats it on a
later netlist. It took 1 min 43 s on four threads from the
netlist to the placed DEF and its reports, and ``make check-floorplan`` passed
every item.

Floorplan
---------

::

   floorplan: cells 9889.5 um2, macros 12991.4 um2, core 257.85 x 171.18 um, die 260.01 x 173.34 um, utilization 51.84 %
   scan: 15140 flops swapped to scan flops
   m7: 42 stripes of 32 tracks, 1344 of 4029 core tracks (33.4 %) reserved

The cell area is 16% over the plan's estimate of 8,500 um2, so the die is
260.01 x 173.34 um in place of 249 x 166 um. The macros stand as in
``doc/floorplan.rst`` (run ``place_second``), with the east groups 0.81 um
further east and the north-east row 0.58 um higher, because this die is
larger.

Placement
---------

==========================================  ===================  ==================
Figure                                      After global         After detailed
                                            placement            placement
==========================================  ===================  ==================
worst setup slack, slow corner              +60.5 ps             +68.2 ps
total negative setup slack                  0                    0
worst hold slack, fast corner, ideal clock  -7.5 ps              -8.0 ps
cells, macros included, taps apart                               63,246
standard-cell area                                               10,375 um2
utilization (cells, taps and macros)                             53.33%
SLVT share                                                       5.7%
==========================================  ===================  ==================

The setup target after global placement is -59 ps (5% of the period), and the
run is 60.5 ps inside the period. A trial global route of the placed design
(``3_place_congestion.rpt``) uses 29.9% of the routing resources and finds 160
routing cells over capacity, by at most 2 tracks, nearly all of them
horizontal. They lie around x 80 to 140 um, y 80 to 120 um (above the odd
page-store bank, where its line register meets the lanes) and in the channel
between the variable-length and validity macros. The early drop estimate (``3_place_ir.rpt``) is 1.05% on
VDD and 1.26% on VSS at 56 mW. The scan enable got a buffer tree with at most
45 scan enables a net.

Worst paths
-----------

No path fails. The tightest ones, which the RTL owners may want to shorten
before the clock tree takes its share, all start in the lanes:

==============================================  =======================================  =========
Start                                           End                                      Slack
==============================================  =======================================  =========
``g_lane[3].u_lane.walk_id``                    ``u_fetch.read_addr[6]`` of that lane    +60.5 ps
``g_lane[2].u_lane.walk_id``                    ``u_row.out_data[45]`` of that lane      +61.9 ps
``g_lane[3].u_lane.context_offset[13]``         ``u_walk.word_large`` of that lane       +72.0 ps
``g_lane[0].u_lane.context_offset[17]``         ``u_row.out_data[1]`` of that lane       +83.0 ps
==============================================  =======================================  =========

The ``walk_id`` paths run through about 20 cells, among them one
``INVx1`` that drives 25 fF with a 279 ps slew, which the repair after global
placement resizes. The first paths outside the lanes end on counters of the
register file (``u_regs.u_bank1.count``, +88.8 ps) and on the
``u_dispatch.pointer_end`` register (+91.9 ps).

Not checked
-----------

Hold is shown with ideal clocks before the tree and means nothing yet. The
overflow is that of a trial global route, and the routed DRC count is not
known before routing. The RTL was still changing in the working tree, so
later runs will move these figures.
