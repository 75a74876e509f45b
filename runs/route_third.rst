Global route overflow after the chain restitch
==============================================

The runs after ``route_second``, judged at global route (``make grt``, about
five minutes each from the floorplan) on the netlist of ``signoff_second``.
The base is commit ``7a45a32``, whose chains are stitched again by clock leaf
after the tree (record ``hold_restitch``). Each attempt changes one thing on
that base and ran in a scratch copy of the repository.

The restitch alone took the overflow from 37 edges to 8, because the hold
repair no longer fills the gap between the page store and the south-east
group with thousands of buffers. The 8 edges left lie at the top of that gap
(x 120 to 140 um, y 67 to 78 um, and one at y 104 um), each one track over
the reserve and all with free tracks. The gap faces the backs of the page
store's east bank and of columns 4 and 5, so no memory pin is near them. The
nets on those edges are the lanes' walk and window logic (OA332 and AND4
select trees, window registers) and register-file descriptor bits, placed in
the gap by timing-driven placement, whose wires climb to the rest of the
lanes through the gap's mouth. Timing repair after global routing adds 853
hold buffers and raises the count to 15, and power recovery brings it back
to 10.

=====================================  ========  ========  =========  =========  ==========
Global route                           Overflow  After     Setup WNS  Hold WNS   Over 100%
                                       (edges)   repair    (slow)     (fast)     of the die
=====================================  ========  ========  =========  =========  ==========
``route_second``                       63        37        +57.2 ps   n/a        2.2%
base, chains restitched by leaf        8         10        +48.5 ps   +11.3 ps   2.0%
gap below the mouth at 45% density     38        37        +20.6 ps   +8.6 ps    2.3%
gap mouth left open                    12        12        +17.9 ps   +8.9 ps    0.9%
gap mouth at 30% density               35        22        +17.9 ps   +11.7 ps   1.4%
100 congestion iterations              8         10        +48.5 ps   +11.3 ps   2.0%
padding of one site in placement       15        13        +23.8 ps   +5.6 ps    0.6%
=====================================  ========  ========  =========  =========  ==========

Slack is the flow's, on global-route parasitics. The density limits were
partial placement blockages that steer global placement only, removed
before legalisation because the placement check counts the tap cells under
them as blocked.

* Holding the gap to 45% pushed its cells over the page store's east bank,
  and the overflow moved there (x 80 um, y 100 to 120 um).
* Opening the gap's mouth, or holding it to 30%, let cells into the mouth
  and spread the congestion along it and above it, with 30 ps less setup.
* The router's own effort is not the limit: with 100 congestion iterations
  in place of 30 it ends with the same 8 edges.
* A site of padding on every cell moved the tightest area to the channel
  between the variable-length and validity macros (x 234 um, y 39 um).

The base was kept. Detailed routing started from it with 10 edges over the
reserve and ended with no violation (``make signoff``, record
``signoff_third``). The gate of no overflow before detailed routing is
therefore not met, and stays an open item with this figure and cause.
