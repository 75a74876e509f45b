Second whole sign-off
=====================

``make signoff SIGNOFF_ARGS=--record`` on the netlist of ``cts_first``
(commit ``73b62db``, RTL sha256 ``308faf3bff99``, netlist sha256
``e4fec387e7ee``) with the fixes of ``signoff_first``: six-row via stacks from
M5 to M8, port buffers restored after the tree, and the ECO's own margins. The
power grid changed, so every stage from the floorplan was made again. The
whole target took 23.5 minutes on eight threads, 14 of them in the sign-off
command.

::

   PASS  drc          3 of 3 items passed, 762 s
   PASS  clocks       16 of 16 items passed, 843 s
   SIGNOFF PASS r2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's quick sign-off found nothing to repair, and the ECO read the same
slack on sign-off's parasitics (setup +67.5 ps, hold +10.4 ps) as sign-off
itself (+68.1 ps, +10.4 ps). Every step of ``make signoff`` passed: the
sign-off command, the scan shift through all 16 chains of
``build/final/r2c.v``, the four-state run, the floorplan, macro and abstract
checks (1,754 of 4,004 M7 tracks free in the abstract, 43.8%) and the SLVT
share of the final DEF (2.3%). The run wrote ``runs/signoff.csv``, against
which later runs are compared.

=========================================  ==================  ==================
Figure                                     ``signoff_first``   ``signoff_second``
=========================================  ==================  ==================
setup WNS, func SS / TT / FF               +93.0 / +257.7 /    +68.1 / +259.5 /
                                           +333.9 ps           +334.1 ps
setup WNS, shift SS                        +916.3 ps           +954.8 ps
hold WNS, SS / TT / FF (both modes)        +51.1 / +30.9 /     +37.8 / +24.0 /
                                           +16.7 ps            +10.4 ps
TNS, setup and hold                        0                   0
clock latency, mean at SS                  266 ps              263 ps
clock skew                                 26.7 ps             36.5 ps
port register skew, worst                  16.1 ps             24.7 ps
clock slew, worst at TT                    31.5 ps             33.2 ps
global route overflow, edges               63                  37
router violations                          0                   0
DRC markers beyond stock                   279                 0
IR drop, worst rail                        0.59%               0.73% (5.1 mV)
power at TT, workload                      81.8 mW             81.7 mW
cell area                                  11,283 um2          11,131 um2
placed cells                               74,873              72,006
utilization (cells, taps, macros)          56.1%               55.7%
=========================================  ==================  ==================

The same target in a copy of the working tree with an empty build folder
synthesized the same netlist (sha256 ``e4fec387e7ee``), reached the same
global route (+35.8 ps, 37 edges) and ECO reading, and ended with SIGNOFF PASS
and every step passing in 22.3 minutes. Its record check passed against
``runs/signoff.csv`` (17 of 17), and its lock check had nothing to compare in
that folder.

The drop rose with the smaller via stacks and stays well inside the limit of
2%. The picture ``runs/signoff_second.png`` is drawn by ``make picture
RUN=signoff_second`` from ``build/final/r2c.def`` of this run. It shows the
cells, the macros and the M7 wires, which keep out of the reserved stripes.

The memories are fakeram models with typical timing only, so paths at their
pins, their power and the drop are estimates. The global route still ends
with 37 edges one track over the reserve (``route_second``).
