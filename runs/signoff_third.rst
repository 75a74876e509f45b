Third whole sign-off, from a clean checkout
===========================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit
``47450aa`` with an empty build folder and an empty home, on the netlist of
the RTL freeze (``d1fc696``, 53,913 cells). The flow holds the restitch of
the chains after the tree and the memory-only hold margin (record
``hold_restitch``), and the global route of record ``route_third``. The
whole target took 21.5 minutes on eight threads.

::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS r2c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every one of the 17 steps of ``make signoff`` passed: the sign-off command,
the hand-off SDC check, the model comparison at SS, TT and FF, the scan shift
through all 16 chains of the restitch, the four-state run, the floorplan
check, the chain check on the final DEF, the macro checks of netlist and GDS,
the M7 count of the abstract (1,750 of 4,004 tracks free, 43.7%), the
abstract check, the self-tests of the hand-off SDC check and of the model
comparison, the SLVT share of the final DEF (3.6%), the hold buffer count and
the worst-path table. The outline goal holds: ``die_area_um2`` 44,510 against
at most 44,511. The ECO's quick sign-off found nothing to repair, and read
+65.3 ps of setup and +11.1 ps of hold on sign-off's parasitics. The run wrote
``runs/signoff.csv``, against which later runs are compared.

The same target had run before in the working build folder (``make
signoff`` without ``--record``). There the sign-off command failed its record
check alone, because the cell area had fallen from 11,131 to 10,434 um2,
beyond the tolerance of 223 um2 around the recorded figure, and the hand-off
SDC check and the model comparison could not run: the ECO empties
``build/final``, which removed the views' SPEF while the views' content stamp
kept the views current. The SPEF now stand beside the views (commit
``be66a62``), and the record was renewed by this run.

Worst paths
-----------

The five worst setup paths at SS in ``func``, the five worst hold paths at FF
in each mode and the worst ``shift`` path, from sign-off's reports
(``make paths``, ``scripts/path_summary.py``). Skew is the capture clock's
arrival less the launch clock's, after the reconvergence credit.

=============  ===================================================  ===================================================  ==========  ===============================================================
Check          Start                                                End                                                  Slack (ps)  Dominated by
=============  ===================================================  ===================================================  ==========  ===============================================================
func SS setup  g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_          g_lane[2].u_lane.u_walk.offset[7]$_DFFE_PP_          +66.2       24 cells, 1024 ps of data path, largest SDFHx1 105 ps
func SS setup  g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_          g_lane[2].u_lane.u_walk.offset[6]$_DFFE_PP_          +79.4       24 cells, 1024 ps of data path, largest SDFHx1 105 ps
func SS setup  g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_          g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_          +82.7       24 cells, 1041 ps of data path, largest SDFHx1 105 ps
func SS setup  g_lane[1].u_lane.u_walk.window_low[3]$_DFF_P_        g_lane[1].u_lane.u_fetch.read_addr[6]$_DFF_P_        +82.9       22 cells, 1025 ps of data path, largest SDFHx1 126 ps
func SS setup  g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_          g_lane[2].u_lane.u_walk.word_large$_DFFE_PP_         +84.0       23 cells, 1024 ps of data path, largest SDFHx1 109 ps
func FF hold   u_regs.bank_step[0]$_SDFF_PP0_                       u_dispatch.pointer_valid$_SDFFE_PP0P_                +11.1       short data path (1 cell, 30 ps), 8 ps hold time, +0 ps of skew
func FF hold   u_ingress.g_queue[1].g_entry[3].stored[220]$_DFF_P_  u_ingress.g_queue[1].g_entry[1].stored[93]$_DFF_P_   +11.4       short data path (1 cell, 40 ps), 7 ps hold time, +12 ps of skew
func FF hold   u_xbar.g_queue[1].u_queue.u_main.entry[188]$_DFF_P_  u_xbar.g_queue[2].u_queue.u_main.entry[159]$_DFF_P_  +11.5       short data path (1 cell, 39 ps), 6 ps hold time, +12 ps of skew
func FF hold   g_lane[3].u_lane.u_row.entry[0][14]$_DFFE_PP_        u_dispatch.pointer_word[21]$_DFFE_PP_                +12.0       short data path (1 cell, 30 ps), 8 ps hold time, +0 ps of skew
func FF hold   g_lane[0].u_lane.u_row.out_addr[4]$_DFFE_PP_         u_xbar.g_queue[0].u_queue.u_main.entry[183]$_DFF_P_  +13.2       short data path (1 cell, 43 ps), 5 ps hold time, +14 ps of skew
shift FF hold  u_regs.bank_step[0]$_SDFF_PP0_                       u_dispatch.pointer_valid$_SDFFE_PP0P_                +11.1       short data path (1 cell, 30 ps), 8 ps hold time, +0 ps of skew
shift FF hold  u_ingress.g_queue[1].g_entry[3].stored[220]$_DFF_P_  u_ingress.g_queue[1].g_entry[1].stored[93]$_DFF_P_   +11.4       short data path (1 cell, 40 ps), 7 ps hold time, +12 ps of skew
shift FF hold  u_xbar.g_queue[1].u_queue.u_main.entry[188]$_DFF_P_  u_xbar.g_queue[2].u_queue.u_main.entry[159]$_DFF_P_  +11.5       short data path (1 cell, 39 ps), 6 ps hold time, +12 ps of skew
shift FF hold  g_lane[3].u_lane.u_row.entry[0][14]$_DFFE_PP_        u_dispatch.pointer_word[21]$_DFFE_PP_                +12.0       short data path (1 cell, 30 ps), 8 ps hold time, +0 ps of skew
shift FF hold  g_lane[0].u_lane.u_row.out_addr[4]$_DFFE_PP_         u_xbar.g_queue[0].u_queue.u_main.entry[183]$_DFF_P_  +13.2       short data path (1 cell, 43 ps), 5 ps hold time, +14 ps of skew
=============  ===================================================  ===================================================  ==========  ===============================================================

==============  =========  ============================  ==========  ==================================================
Check           Start      End                           Slack (ps)  Dominated by
==============  =========  ============================  ==========  ==================================================
shift SS setup  reg_rst_n  u_reg_reset.stage1_n$_DFF_P_  +830.9      4 cells, 281 ps of data path, largest INVx2 112 ps
==============  =========  ============================  ==========  ==================================================

Setup is bound by the lanes' walk logic. The worst path runs from bit 1 of a
lane's walk offset through a full adder and a ripple of five ``MAJx2`` carry
stages, then the offset's select logic, to bit 7 of the same register:

::

   0.2856 ^ g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.3904 v g_lane[2].u_lane.u_walk.offset[1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   0.6542 ^ _076220_/SN (FAx1_ASAP7_75t_L)
   0.9121 v _080434_/Y (MAJx2_ASAP7_75t_R)
   1.3094 v g_lane[2].u_lane.u_walk.offset[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   1.4201 ^ g_lane[2].u_lane.u_walk.offset[7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0350    clock uncertainty
   0.0107    clock reconvergence pessimism
  -0.0203    library setup time
   0.0662    slack (MET)

Hold at FF is bound by scan hops inside one leaf, where the scan flop's
30 ps of clock-to-output faces 8 ps of SI hold time and the 10 ps of
uncertainty. The worst hold paths are the same in both modes, because the
functional mode also times the SI pins. The worst ``shift`` path is the
register reset's bound of 1176 ps to its first synchroniser stage, which
shift mode keeps at the functional period.

Figures
-------

=============================================  ==================  ==================
Figure                                         ``signoff_second``  ``signoff_third``
=============================================  ==================  ==================
setup WNS, func SS / TT / FF                   +68.1 / +259.5 /    +66.2 / +252.3 /
                                               +334.1 ps           +327.6 ps
setup WNS, shift SS                            +954.8 ps           +830.9 ps
hold WNS, SS / TT / FF (both modes)            +37.8 / +24.0 /     +35.6 / +21.7 /
                                               +10.4 ps            +11.1 ps
TNS, setup and hold                            0                   0
port register skew, worst at SS                24.7 ps             26.6 ps
clock slew, worst at TT                        33.2 ps             32.4 ps
global route overflow after repair, edges      37                  10
router violations                              0                   0
DRC markers beyond stock                       0                   0
IR drop, worst rail                            0.73% (5.1 mV)      0.73% (5.1 mV)
power at TT, workload                          81.7 mW             81.3 mW
cell area                                      11,131 um2          10,434 um2
wire length                                    927,031 um          921,549 um
hold buffers                                   10,142              2,187
instances apart from taps, fill and decap      72,020              63,307
SLVT share of the final instances              2.3%                3.6%
M7 tracks free in the abstract                 1,754 of 4,004      1,750 of 4,004
=============================================  ==================  ==================

The worst shift setup moved from a register-port path to the reset bound,
whose own slack is the lower of the two now. The picture
``runs/signoff_third.png`` is drawn by ``make picture RUN=signoff_third``
from ``build/final/r2c.def`` of this run.

The memories are fakeram models with typical timing only, so paths at their
pins, their power and the drop are estimates. Detailed routing started with
10 gcell edges one track over the global-route reserve (``route_third``).
