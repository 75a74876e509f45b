First pass to the GDS
=====================

The first run from the clock tree to the GDS (``make cts``, ``grt``,
``route``, ``final``), on the placement of ``cts_first``, with sign-off's
slack, electrical and clock checks on the result (``--only
slack,electrical,clocks``). Each stage took under a minute on eight threads,
and the quick sign-off took 14 minutes, most of it in the clock check.

Global routing left 488 gcell edges over the reserve of 25% on every layer,
each with free tracks, spread over M2 to M7 and gathered at x 100 to 140 um,
y 60 to 120 um, between the page store and the lanes. Detailed routing still
closed in six iterations (8,711, 2,512, 817, 335, 125 and then no violation).

Sign-off found the timing met and the clock slew missed:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 86.304 ps (at most 60), u_regs.column_varlen[1]$_SDFF_PP0_/CLK; 23 of 15212 pins over

The 23 pins are the registers of ``clknet_leaf_100_core_clk``, a ``BUFx8``
leaf on which the post-tree hook had hung the clock pins of both column
memories 4 and 6 (25 fF each, with their wires). The hook now gives each
memory a buffer of its own, fed from the net that drives the nearest leaf
buffer, and the memories' load stays off the leaf nets.

=====================================  ==================
Figure                                 Value
=====================================  ==================
setup WNS, func, SS                    +35.4 ps
hold WNS, func and shift, FF           +11.5 ps
clock slew at TT, worst register       86.3 ps (limit 60)
global route overflow                  488 edges
router violations                      0
area with macros, utilization          24,377 um2, 56%
=====================================  ==================

Not checked in this run: the whole sign-off, the ECO and the views.
