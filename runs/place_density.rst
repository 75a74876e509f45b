Placement density trial
=======================

Global placement spreads the cells to a target density (``PLACE_DENSITY``).
The core is sized at 52% with the macros counted, so the cells take only
about a third of the free rows, and the density decides how tightly they
gather. Three densities were placed on one netlist: the RTL of the working
tree at ``b67591f``, synthesized by ``tools/synth.tcl`` into a scratch folder
(57,178 cells, 15,090 flops, netlist sha256 ``187b132dbbe2``; the hash of the
RTL files was not kept), with the floorplan and every other setting as in
``flow/config.mk``.

=========  ===================  =====================  ==================  ================  =========
Density    Setup slack, global  Setup slack, detailed  Legalized HPWL      Overflow (gcells  IR, VDD
           placement (slow)     placement (slow)                           over capacity)
=========  ===================  =====================  ==================  ================  =========
0.45       +17.4 ps             +52.1 ps               974,939 um          383               1.08%
0.60       +70.2 ps             +87.3 ps               826,122 um          140               1.03%
0.70       +19.1 ps             +37.9 ps               803,767 um          517               1.28%
=========  ===================  =====================  ==================  ================  =========

At 0.45 the lanes spread over the north-west corner and the wire length grows
by 18%, which costs both slack and routing demand. At 0.70 the wires are 3%
shorter, but the lane and crossbar area crowds and the global router finds
more overflowing cells. 0.60, the platform's value, is kept. The figures come
from ``build/layout/reports/3_3_place_gp_timing.rpt``, ``3_5_place_dp_timing.rpt``,
``3_place_congestion.rpt`` (``GRT-0096`` total) and ``3_place_ir.rpt`` of each
run, with ideal clocks.

Not checked: each density was placed once with the default seed, so the
spread between seeds is unknown, and the overflow is that of a trial global
route after placement, not of the routed design.
