First whole sign-off
====================

The first ``make signoff``, on the netlist of ``cts_first`` and the flow of
``route_second``. The stages to the GDS took about 5 minutes on eight threads,
the ECO with its quick sign-off 14 minutes and the whole sign-off 14 minutes.

The ECO found one port without a buffer, ``reg_addr[6]``: the repair after
the tree had rebuilt the cone behind its port inverter into a gate
(``remap8961``), and sign-off's electrical check failed on it. The ECO put a
buffer on the port, repaired hold to its 15 ps margin on sign-off's
parasitics, and routed 11,935 nets again with no violation left. The
post-tree hook now restores port buffers itself (``flow/port_buffers.tcl``),
and the ECO repairs to no setup margin and 2 ps of hold, so that it changes
only what sign-off misses.

::

   FAIL  drc          3 of 4 items passed, 754 s
           fail rule/M6.W.2: 279 of 'Max. vertical width of M6 : 640nm' at (110.99, 105.68) in r2c, ...; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for r2c: run once with --record, and commit it
   SIGNOFF FAIL r2c (not signed off): 27 passed; failed: drc, record

Every M6.W.2 marker is 0.21 x 1.54 um, the M6 pad of a via stack from an M5
strap to an M8 strap, which pdngen makes as tall as the 1.6 um M8 strap. The
stack now keeps to six rows of cuts (``-max_rows 6`` in ``flow/pdn.tcl``),
which leaves M6 pads of 0.44 um. The record check needs a run with
``--record``, which ``make signoff SIGNOFF_ARGS=--record`` gives.

=====================================  ======================
Figure                                 Value
=====================================  ======================
setup WNS, func SS / TT / FF           +93.0 / +257.7 / +333.9 ps
setup WNS, shift SS                    +916.3 ps
hold WNS, SS / TT / FF                 +51.1 / +30.9 / +16.7 ps (both modes)
TNS, setup and hold                    0
clock latency, mean at SS              266 ps
clock skew                             26.7 ps
port register skew, worst              16.1 ps (limit 58.8)
clock slew, worst at TT                31.5 ps (limit 60)
IR drop, worst rail                    0.59% (4.1 mV)
power at TT, workload                  81.8 mW (62.9 mW in the memories)
router violations                      0
DRC markers beyond stock               279 (M6.W.2)
cell area, placed cells                11,283 um2, 74,873
utilization (cells, taps, macros)      56.1%
=====================================  ======================

Not run: the project's own checks after the sign-off command. The edits to
the hooks made during the run marked the layout stale, so ``make scan-shift``
began to rebuild it, and the run was stopped there.
