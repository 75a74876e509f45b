Sign-off of the spare-cell base
===============================

``make signoff SIGNOFF_LEVELS=spare SIGNOFF_ARGS=--record`` on commit ``e3fd1a0`` with eight layout
threads: the base's whole layout from the netlist (7.5 minutes), ``signoff run
signoff/r2c_spare.toml --record`` (12.8 minutes) and the base's 22 own steps after it. Every step
passed:

::

   SIGNOFF PASS r2c_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=54220 die_area_um2=44510
   core_area_um2=43585 cell_area_um2=10641 wire_length_um=9.4964e+05 power_mw=81.531 period_ns=1.176
   setup_slack_ns=0.086013 hold_slack_ns=0.002781

The layout is the third of run record ``spare_first``, rebuilt once more after the spares were
joined to the supply nets at their creation: the placed-design check had found their 1,440 supply
pins on no net in the placed DEF (the final layout had them, from a later connection). The final
DEF of that rebuild is byte for byte the one before it (sha256 ``d0ae9dd72c89``). The base's rows in
``runs/signoff.csv`` come from this run.

Figures
-------

=======================================  ================  ================  ================
Figure                                   Release 1.1       Base              Limit
=======================================  ================  ================  ================
setup, func, SS                          +66.4 ps          +86.0 ps          0
setup, func, TT / FF                     n/a               +245.2 / +320.1   0
hold, FF, func and shift                 +11.1 ps          +2.8 ps           0
setup, shift, SS                         +830.8 ps         +741.5 ps         0
power, workload at TT                    81.3 mW           81.5 mW
static IR drop, worst rail               0.73% (5.1 mV)    0.73% (5.1 mV)    2%
SLVT share of the final instances        3.7%              2.8% (1,812)      32%
hold buffers, of which on scan paths     2,187, 185        3,198, 285
instances apart from taps, fill, decap   63,398            65,316
cell area                                10,442 um2        10,641 um2
free M7 tracks                           1,750 (43.7%)     1,686 (42.1%)     a third
gcell edges over the reserve, end of     10                none              none
global routing
the same, fresh global route             n/a               2
detailed-route violations                0                 0
=======================================  ================  ================  ================

Release 1.1's figures are those of run ``release_1_1``; its global-route figure is release 1.0's,
whose layout it keeps. The hand-off SDC files read back within 2.0 ps of sign-off in every mode and
corner, and the timing models agree with the flat block within 0.9 ps at SS and 0.4 ps at TT and
FF after the clock offset.

Worst paths (``build/signoff/paths_r2c_spare.rst``):

::

   func SS setup  u_xbar.g_queue[2].u_queue.u_main.entry[76]  u_dispatch.rows_completed[15]   +86.0  22 cells, 1008 ps
   func SS setup  g_lane[1].u_lane.next_first[1]               g_lane[1].u_lane.u_fetch.read_addr[5]  +87.5
   func SS setup  g_lane[3].u_lane.accept_id                   u_dispatch.tuples_outstanding[8]  +90.9
   func FF hold   scan_in[15]                                  u_reg_port.reg_rdata[24] (SI)     +2.8   capture clock 54 ps late
   func FF hold   u_ingress.g_queue[1].g_entry[1].stored[49]   ...g_entry[3].stored[187]         +7.7
   shift SS setup u_reg_port.request_addr[3]                   u_regs.command_addr[3]            +741.5

The lane walk recurrence, release 1.1's worst path, is no longer among the worst: the repair
margin of 15 ps took it past the crossbar-to-dispatcher counter paths. The worst hold path is the
scan input of the register port's last chain, whose capture flop sits 54 ps late on the
``reg_clk`` tree; the ECO stage repairs only negative slack, so it stayed at +2.8 ps. The margin
also swapped cells to faster Vts, which costs hold: the base has 1,011 more hold buffers than
release 1.1, and 1,128 of all its hold buffers lead to the memories' inputs.

Spares
------

``make spare-check-spares`` on the final DEF, netlist and chain listing:

::

   PASS plan: 24 clusters of 30 spares (register file 28) and a tie cell, reach 65 um, 4 clusters in reach of u_regs
   PASS count: 720 instances named spare_*: 696 of 696 planned spares and 24 of 24 tie cells; by region
        grid 12 clusters 360 spares, register file 12 clusters 336 spares
   PASS placement: 720 instances FIXED, at most 4.19 um from their cluster's point, bound 10 um
   PASS reach: least clusters within 65 um: 1 of 15214 registers, 4 of 947 registers of u_regs, 4 wanted
   PASS ties: 24 tie nets driven by TIELOx1_ASAP7_75t_R/L, 1680 spare inputs checked
   PASS clock: spare flops traced to their planned clock: 23 from core_clk, 1 from reg_clk, through at most 7 clock cells
   PASS outputs: 696 of 696 spare outputs open
   PASS scan: 0 spare flops among the 15214 flops of 16 chains, SI and SE of 24 spare flops checked
   PASS reference: 720 of 720 spare and tie instances with the same master, location and orientation as in 3_place.def
   PASS netlist: 696 spares and 24 tie cells of build/spare/final/r2c.v checked against the DEF

=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Region                 INV    NAND2  NOR2   AOI21  OAI21  AOI22  OAI22  AO22   XOR2   flop   tie
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
core grid, 12          48     84     72     36     24     12     24     24     24     12     12
register file, 12      48     84     72     36     24     12     24     24     0      12     12
=====================  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The spares and tie cells are 720 of 61,507 placed instances (1.17%) and 77.7 of 10,144.4 um2 of
cell area (0.77%); they raise the utilization from 53.3% to 53.5%. ``make spare-check-spares-selftest``
fails the check on the placed DEF with one spare's output joined to ``core_rst_n`` and with one spare
removed, each for its own reason.

``make spare-power`` at TT on sign-off's parasitics (default activity; the spares' inputs are tied,
so only their clock pins switch):

::

   spare_power: leakage 0.07 uW of the cells' 35.77 uW (0.20%)
   spare_power: clock 28.50 uW, the flops' internal power 23.74 uW and their clock pins' 11.4 fF switched 4.76 uW

The spares thus take 0.2% of the cells' leakage and 28.5 uW of clock power, 0.035% of the 81.5 mW
of the workload. The tree buffers that drive the 24 extra sinks are not counted apart.

Not checked: the base's fresh global route leaves two one-track edges over the reserve (run record
``spare_first``); no change has been routed or timed on the spares yet (run record ``spare_map``).

.. figure:: signoff_spare.png
   :width: 100%

   Final layout of run ``signoff_spare``, drawn from ``build/spare/final/r2c.def``.

.. figure:: signoff_spare_cells.png
   :width: 100%

   The 24 clusters of run ``signoff_spare``: each hatched square surrounds a cluster's spare and
   tie cells (two pairs share a point), drawn with the macros by ``make spare-cells-picture``. The
   wider hatched strips are the soft blockages at the macro channels' mouths.
