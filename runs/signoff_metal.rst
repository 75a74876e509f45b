Sign-off of release 1.4's metal-only ECO
=========================================

Run in the release run ``release_1_4``: a fresh clone of commit ``ba419f3`` with an empty build
folder and home, ``make`` and then ``make signoff SIGNOFF_LEVELS=metal SIGNOFF_ARGS=--record``
(19.9 minutes, 15 cores, 8 layout threads). The stage started from the base's final DEF
``d0ae9dd72c89``, which it checked against release 1.3's hash, and wrote the level's final DEF
``d2051669fcea``.

::

   PASS  frozen       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   N/A   lock         there is no ../shared/lock, so ...
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS r2c_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check needs a copy of the lock beside the clone, which the release run has not; CI runs
it on every landing. All 27 steps of the level's ``make signoff`` passed, the layout and sign-off
among them.

The change
----------

Release 1.1's method found four changed registers (``irq_enable[3]`` and ``irq_status[3]`` new,
``irq_level`` and ``response_rdata[3]`` changed) and 97 gates in their cones. Cut where the base
has the same logic, 18 gates remained, which mapped onto 29 spare gates and 2 spare flops, and
the plan added 4 pairs of spare inverters as repeaters: 37 gates and 2 flops on 39 spares of
clusters c06, c10, c12, c13 and c20. The plan's 96 changed nets are the goal's bound, and sign-off
counted 96. No cell was added, removed, moved or resized.

.. image:: signoff_metal_cells.png
   :width: 600

The used spares and the change's wires on M1 to M5 among the macros (``make metal-picture``), from
the level's final DEF: the cones sit between the register file's control registers (top) and
the counters (bottom), with the read data register in the middle.

Timing
------

=====================================  ================  ==========================================
Figure                                 Base              Release 1.4
=====================================  ================  ==========================================
worst setup at SS, func                +86.0 ps          +36.3 ps, ``read_source[0]`` to
                                                         ``response_rdata[17]``
worst hold at FF, both modes           +2.8 ps           +2.8 ps, ``scan_in[15]``, unchanged
shift setup at SS                      +741.5 ps         +741.7 ps
setup at the changed registers, SS     n/a               +87.9 ps (``response_rdata[3]``)
hold at the changed registers and      n/a               +19.8 ps at FF, +37.8 at TT, +65.8 at SS
new scan hops                                            (the hop into ``spare_c13_sdfhx1_0``)
power, workload at TT                  81.5 mW           81.5 mW
static IR drop                         0.73%             0.73% (5.1 mV)
SLVT share                             2.8%              2.8%
hold buffers                           3,198             3,198 (285 on scan paths)
free M7 tracks                         1,686 (42.1%)     1,686 (42.1%)
=====================================  ================  ==========================================

The worst path of the block is now an unchanged one. The change's taps load nets of the register
read multiplexer (``read_source[0]`` through its inverter, and the select nets that its cones
share with the base), and the whole reroute of those nets lengthened them. ``read_source[0]`` to
``response_rdata[17]`` keeps +36.3 ps, where the review of the stage measured about +287 ps on the
base (the design review, section Metal-only change, row M1). No hold miss arose, so no delay from
spares was built.

The longest new nets at SS (``make metal-connections``, wire delay from the driver's output to the
load and the load's slew):

::

   eco_metal_repeater_1_out 116.8 um spare_c20_invx2_1/Y -> spare_c12_aoi21x1_0/A1 wire 41.4 ps slew 242.9 ps
   eco_metal_repeater_0_out 96.9 um spare_c12_invx2_1/Y -> spare_c06_oai22x1_0/B2 wire 25.8 ps slew 180.9 ps
   eco_metal_n_eco_net_42 82.0 um spare_c13_sdfhx1_0/QN -> spare_c10_oai22x1_0/A1 wire 13.9 ps slew 216.9 ps
   _014353_ 79.9 um u_regs.irq_status[1]$_SDFF_PP0_/QN -> _074836_/B3 wire 9.0 ps slew 295.3 ps

The longest, 116.8 um, is over the plan's reach of 65 um, and is driven by a spare inverter pair
from the counters' cluster; its wire takes 41.4 ps, within the 100 ps that the reach allows a
connection, and its slew stays under the libraries' 320 ps. The worst slew of the change, 295 ps,
is on an existing register output that gained a load.

Layers and masks
----------------

``make metal-gds-layers`` compares the level's GDS with the base's outside the library cells,
which are the same cells in the same places:

::

   layer       base polygons  changed polygons  differing area um2  masks
   M1                 248884            248932              0.1521  new
   M2                 273640            273826              5.6498  new
   V1                3049692           3049740              0.1244  new
   V2                 415306            415579              0.2239  new
   M3                 218770            219076             10.8617  new
   V3                 214716            215046              0.2212  new
   M4                 129250            129604             20.9368  new
   V4                 107198            107575              0.2690  new
   M5                  60619             60805             18.5693  new
   V5                  70740             70740              0.0000  same
   M6 ... M9, V6 ... V8                                     0.0000  same
   gds_layers: 9 layers differ outside the library cells: M1 M2 V1 V2 M3 V3 M4 V4 M5

The M1 change is the landings of the new V1 vias.

Dead gates and spares
---------------------

The old cones left 15 gates without a load behind the two changed registers' old data nets. Their
inputs stay on 37 live nets, with 23.4 fF of pin load, and they take 13.0 uW at TT with the tool's
default activity, not the workload's (``make metal-dead``). The spare check of the used base
passed (39 spares as assigned, every other one as planned, 2 spare flops on chains 2 and 11), and
the spare list view marks 39 spares used and 657 free.

Not done: the stage ran no timing repair, so the added loads on the read multiplexer were not
isolated; the dead gates' power is not on the workload.
