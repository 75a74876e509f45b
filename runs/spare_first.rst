First layouts of the spare-cell base
====================================

Three layouts of ``r2c_spare`` in ``build/spare`` decided its settings, each from the same netlist
(sha256 ``f64f18e15998``, equal to the ECO's reference) with eight layout threads. The router's
log excerpts are in ``tools/logs/route_spare.txt``.

=========  ==========  =======================================  =======  =======  ===============
Layout     Commit      Settings beyond the grade's routing      Edges    Edges    Setup / hold at
                                                                 first,   fresh    sign-off or
                                                                 end      route    flow estimate
=========  ==========  =======================================  =======  =======  ===============
first      ad9361a+    two XOR gates in every cluster,          1, 0     1        +38.4 / +11.2 ps
                       repair margin 0                                            (sign-off)
second     5914c2a     no XOR in the register file's clusters,  2, 2     n/a      +78.8 / -3.9 ps
                       repair margin 25 ps                                        (quick sign-off
                                                                                  before the ECO)
third      see         repair margin 15 ps                      2, 0     2        +50.6 / +6.2 ps
           below                                                                  (global route)
=========  ==========  =======================================  =======  =======  ===============

"Edges" counts the gcell edges over the reserve: after the first global route and at the end of
the global-route stage, after the incremental routes of repair and power recovery, and in a fresh
global route of the stage's database (``make spare-grt-fresh``).

First layout
------------

Whole sign-off on the first layout gave 28 checks passed and one error, the missing
``runs/signoff.csv`` rows of a run made without ``--record``. Detailed routing ended with no
violation, and the ECO stage found nothing to repair (setup 34.6 ps, hold 11.2 ps on sign-off's
parasitics). The worst setup path was the lane walk recurrence:

::

   setup/func/SS  0.038415 ns (at least 0), g_lane[2].u_lane.u_walk.offset[0]$_DFFE_PP_/QN to
                  g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_/D
   power/total    81.51 mW on the run test=workload, mode func, corner TT
   ir/drop/VDD    0.72943 % (at most 2)

Release 1.1 closes the same path at +66.4 ps. The difference comes from routing every net by
congestion: the critical nets no longer take their direct ways first. The review of the spare plan
(the design review, section Spare-cell plan) found, among others, that two XOR gates in each of the
register file's clusters were padding (S13): the register file's clusters lost them.

Second layout
-------------

With the grade's repair margin of 25 ps, setup rose to +78.8 ps, but the global route ended with
two edges over the reserve, so the layout was stopped after the ECO stage's quick sign-off (which
also showed hold at -3.9 ps before repair). Both edges are one track over:

::

   violation type: Horizontal congestion
     comment: capacity:2 usage:3 congestion:1
     bbox = (73.5300, 67.8300) - (74.1000, 68.4000) on Layer -

This gcell lies over the low macro of the odd page-store bank, 1.2 um inside its pin edge, where an
M8 stripe (y 67.08 to 68.68 um) crosses an M5 strap. The via stack between them has an M6 pad of
0.65 um, and over the macro M6 is the only horizontal layer, so two tracks are left. The nets that
cross there run from the logic north-west of the page store to hold buffers at the macro's pins. The
other edge lay in the same bank's channel, under the same stripe.

Attempts at global route
------------------------

Each from the second layout's placement:

=============================================  ==========  ==========  ==========  ==========
Attempt                                        Edges,      Fresh       Setup       Hold
                                               first, end  route
=============================================  ==========  ==========  ==========  ==========
repair margin 25 ps (second layout)            2, 2        n/a         +50.8 ps    +10.4 ps
margin 25 ps after the tree, none after        2, 1        n/a         +28.9 ps    +9.9 ps
global routing
margin 15 ps                                   2, 0        2           +50.6 ps    +6.2 ps
margin 15 ps, 100 congestion rounds in the     n/a         2           n/a         n/a
fresh route
margin 15 ps, placement held to 40% density    2, 0        2           +48.9 ps    +7.4 ps
in the bank's channel under the stripe
=============================================  ==========  ==========  ==========  ==========

Setup and hold are the flow's at the end of global routing. Less repair after global routing leaves
fewer buffers to route at the crossing; 15 ps keeps most of the setup gain and ends the stage with
no edge over the reserve. A fresh global route of the same database finds two one-track edges
again: more congestion rounds moved one of them, and the density limit under the stripe moved both
to the variable-length macro's pin edge (x 225.7 to 226.9 um, y 57.6 to 58.1 um), which has the
same via stacks over a macro. The density limit was dropped, since it only moved the edges.

Decision: repair margin 15 ps (``flow/config_spare.mk``), the release's macro placement and grid,
and the grade's routing settings. The third layout is the base's sign-off layout (run record
``signoff_spare``). Its fresh global route leaves two edges one track over the reserve, which the
README lists.
