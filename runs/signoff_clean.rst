Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of commit ``0203d90`` with an empty build
folder. Every stage from the technology set-up to the GDS, the ECO and the
views was rebuilt, then the whole sign-off and the project's own checks ran.
The target took 22.8 minutes on eight threads.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every step of ``make signoff`` passed (layout, sign-off, scan shift,
four-state check, floorplan, macros in the netlist and the GDS, M7 abstract,
SLVT share). The synthesized netlist, the setup and hold slack, the drop and
the power equal those of ``signoff_second``, and the record check found every
figure within 2% of ``runs/signoff.csv``.

=========================================  ==================  ==================
Figure                                     ``signoff_second``  ``signoff_clean``
=========================================  ==================  ==================
setup WNS, func SS                         +68.1 ps            +68.1 ps
hold WNS, worst (FF)                       +10.4 ps            +10.4 ps
IR drop, worst rail                        0.73%               0.73%
power at TT, workload                      81.7 mW             81.7 mW
synthesized cells                          53,913              53,913
placed cells                               72,006              72,006
=========================================  ==================  ==================
