Integration notes
=================

The storage offload controller places ``r2c`` four times, once per flash
channel group. Each placement uses the same hand-off views, and every
instance is clocked, reset and configured on its own. The block is one flat
ASAP7 layout with 14 memory macros, and its die in release 3.1, the current
release, is 237.33 x 158.22 um. Its signals route on M2 to M7, and its supply
pins are on M9.

These notes describe release 1.1, which is release 1.0 with one functional
ECO in the register file (Interface, Register map). The ECO leaves the ports,
pins, outline, placement, clock tree and supply layers of release 1.0 as they
were, so the abstract is the same and only the timing models, parasitics,
netlist and GDS are new. Release 1.1's views are built in ``build/eco/final``
and ``build/eco/views``, under the same file names as release 1.0's in
``build/final`` and ``build/views``.

The figures are those of run ``release_1_1``, which passed sign-off on both
releases from a clean checkout of commit ``adc1a84``. Most tables are
generated from the ECO's abstract, final netlist, scan chain listing, model
comparisons and sign-off report in that run, and their captions name the run.

Views
-----

=====================  ==========================================  ==================================
View                   Files                                       Notes
=====================  ==========================================  ==================================
layout                 ``r2c.gds``                                 kit cells merged
abstract               ``r2c.lef``                                 M7 stripes left free
timing model           ``r2c_SS.lib``, ``r2c_TT.lib``,             one corner per file
                       ``r2c_FF.lib``
netlist                ``r2c.v``                                   with the scan chains
parasitics             ``r2c_SS.spef``, ``r2c_TT.spef``,           from the routed layout
                       ``r2c_FF.spef``
constraints            ``r2c_func_SS.sdc`` to                      one file per mode and corner,
                       ``r2c_shift_FF.sdc``                        plain SDC
=====================  ==========================================  ==================================

Each timing model is written in a session of its own with one corner's
libraries, so that the fast model does not take the slow clock-to-output.
The models are written from constraints without the driving-cell lines, so
that the clock port's driver is not counted into every arc. ASAP7 has one set
of extraction rules, so the three SPEF files hold the same parasitics.

The constraints are generated for each mode (``func`` and ``shift``) and each
corner from the project's constraints on the final layout, and hold standard
SDC commands only: clocks, uncertainty, derates, drivers and loads, case
analysis, the port delays, and the crossing and reset bounds with their
reasons. The port budgets of the design count from the mean clock arrival at
the port registers, which changes with the corner, so each file gives the
budgets with that corner's arrival added as a number, and names the
reference register and its arrival in a comment. A file is meant for the
corner it names, with propagated clocks. Sign-off's OpenSTA times a reference
pin on the path's own side and gives it no reconvergence credit, so every
-max delay takes the register's late arrival and every -min delay its early
one, outputs as well as inputs. Each file was read back on the final netlist,
sign-off's extraction and the kit's Liberty, matched every object, and gave
the worst setup and hold slack of sign-off to within 2.5 ps in run
``release_1_1``.

Timing models
~~~~~~~~~~~~~

Each model was compared with the flat block at every port group, both
timed at the model's corner with the same constraints. The model counts its
port arcs from the clock pin, while the block's budgets count from the mean
arrival at the port registers, so the two differ by that arrival, up to
238.4 ps for setup at the page inputs at SS. Taken out, the model agrees with
the flat block to within 0.9 ps at every port and corner. A chip that
budgets against the models must therefore shift the block's port budgets by
the clock latency given below. At the resets the model's check already holds
the latency of the first synchroniser stage, so it reads optimistic by that
latency against the bound of 1176 ps. The memories' timing in every model
rests on the typical-only view of the fakeram macros and is an estimate.

Pins
----

Every signal pin is one rectangle on the die edge. Positions are given in the
block's own orientation (R0), in micrometres from its lower-left corner,
along y on the west and east edges and along x on the south and north edges.
The span of a group runs from the outer side of its first shape to the outer
side of its last, and the shape is the pin's width along the edge by its
depth into the block. On the south edge the register, scan, clock and reset
pins share one range, and the register data and scan buses are interleaved,
so their bit positions must be taken from the abstract.

.. include:: generated/pins.rst

Clocks
------

``core_clk`` runs at 1.176 ns and ``reg_clk`` at 10 ns. The two clocks are
asynchronous, and both run at 10 ns in scan shift. Each has one buffered tree
from its pin on the south edge. The 14 memories are on ``core_clk``, each
behind a buffer of its own at the depth of the registers around it, and
``reg_clk`` drives no memory.

The port budgets of the constraints (Row-to-column page converter
specification, Timing targets) are counted from the clock edge at the block's
clock pin, delayed by the mean clock arrival at the registers on port paths.
That arrival is given below, with the spread of those registers around it.

.. include:: generated/port_arrival.rst

Clock latency for balancing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip balances each clock against its other sinks with the insertion
delay from the block's clock pin to the clock pins of its registers and
memories. The table gives it at every corner with propagated clocks on the
extracted layout, measured one corner a session, with the early and late
arrivals of the 5% derate. The memory rows rest on the pin load of the
memories' typical-only view and are estimates.

.. include:: generated/clock_latency.rst

Resets
------

Both resets are active low, and they are asserted and released
asynchronously, in any order and with any overlap. Each enters a two-stage
synchroniser in its own clock domain. The lengths follow from those
synchronisers (Row-to-column page converter specification, Resets), and the
order and the port behaviour are given in the interface (Interface, Ports and
Resets).

=========================================  ====================================================
Item                                       Requirement or behaviour
=========================================  ====================================================
``core_rst_n`` low                         at least 4 ``core_clk`` cycles (4.7 ns), with
                                           both clocks running
``reg_rst_n`` low                          at least 4 ``reg_clk`` cycles (40 ns), with
                                           both clocks running
order at power-up                          ``reg_rst_n`` asserted before ``core_rst_n`` is
                                           released
outputs in reset                           ``page_tready`` and ``chunk_tvalid`` low from the
                                           third ``core_clk`` edge after ``core_rst_n`` falls,
                                           ``reg_ack`` low from the fourth ``reg_clk`` edge after
                                           either reset falls
register port after ``reg_rst_n``          usable in the first ``reg_clk`` cycle after the rise
register requests after ``core_rst_n``     taken no earlier than 32 ``core_clk`` cycles after
                                           the rise
page stream after ``core_rst_n``           usable in the first ``core_clk`` cycle after
                                           ``page_tready`` rises
=========================================  ====================================================

The register file holds requests off after a core reset because an
acknowledge cut short by the reset can still be captured on ``reg_clk`` up to
three of its cycles later (Row-to-column page converter specification, Crossings). A
request made in that time is not lost. It is acknowledged once the hold-off
has ended.

``core_rst_n`` is the ARESETn of both streams. A core reset cuts a chunk in
flight without ``chunk_tlast`` and rejects the rest of a page in flight, so
the stream partners must share ``core_rst_n``, or software must clear
``CTRL.ENABLE`` and wait for ``STATUS.IDLE`` before a core reset.
``reg_rst_n`` resets only the register port. The converter keeps running
through it, and a register transfer cut by it is dropped.

Scan test
---------

The block has full scan in 16 chains of the kit's mux-scan flops, with chains
0 to 14 on ``core_clk`` and chain 15 on ``reg_clk`` (Row-to-column page
converter specification, Test and clock gating). The memories are not on the
chains. A shift is run as follows:

* ``scan_en`` is held high. It selects the scan input of every flop and opens
  every clock gate, whose test enable it drives.
* Both clocks run at 10 ns.
* The shift constraints give each scan port 40% of the period outside the
  block, counted from the mean clock arrival at the registers.
* The shift constraints hold the scan flops' ``SE`` pins at 1 and leave the
  clock gates' test enables free, because a timer passes no clock edge
  through a gate whose test enable is a constant 1. ``scan_en`` reaches the
  gates as a timed input, and every register behind a gate is clocked.
* A bit driven on ``scan_in[i]`` appears on ``scan_out[i]`` after exactly as
  many rising edges of the chain's clock as the chain has flops. A full load
  takes as many shifts as the longest chain.

The scan flops have only an inverted output, so the data inverts at every
flop. The flop at position ``p`` from ``scan_in`` (counted from 0) therefore
holds the bit shifted in, inverted ``p`` times and once more for every
inverter before it, and a bit leaves the chain inverted when the chain's
flops and inverters together are odd in number. The polarity in the table is
traced through the final netlist.

.. include:: generated/scan_chains.rst

In run ``release_1_1`` the shift was simulated on the ECO's final netlist through
all 16 chains, with both resets high, ``scan_in`` changed and ``scan_out`` sampled at the
falling edge of each chain's clock, and every chain passed. Capture cycles
and test patterns were not simulated.

M7 over the block
-----------------

M7 tracks over the core are kept for the chip's long routes between the host interface and the flash channels (Floorplan, M7
reservation). The floorplan sets M7 routing obstructions in evenly spaced
vertical stripes over the full height of the die, each a whole number of
tracks. The block's own M7 wires keep out of them, and the abstract is
written without the obstructions, so the stripes show free and each of the
block's M7 wires obstructs only its own tracks.

The chip's routes cross the block on M7 in the stripes, from the north edge
to the south edge. Free tracks outside the stripes may be used as well, but
their number and place change with every layout, whereas the stripes stay
where the fixed outline puts them. The abstract must keep at least a third of
the tracks over the core free, and a build-time check counts them in every
abstract.

.. include:: generated/m7_tracks.rst

The counts hold when the block's M7 grid lines up with the chip's, which is
the case for an instance in R0 whose origin lies a whole number of M7 pitches
from the chip's track origin. The block is not a whole number of pitches
wide, so a mirrored instance needs another offset. The block was extracted
and timed without the chip's wires in the stripes, so their coupling to the
block's own wires is in neither its views nor its sign-off.

Supply and IR drop
------------------

The block has one supply net, ``VDD``, and one ground, ``VSS``. Their pins are
the vertical M9 straps of the block's mesh. Below them lie horizontal M8
straps, which the abstract shows as obstructions, and M5 straps between the
M7 stripes, so that no via stack of the grid lands in a stripe (Floorplan,
Power grid). Sign-off took every M9 strap as an ideal supply, so the chip's
grid must reach all of them for the block's drop below to hold.

.. include:: generated/supply_pins.rst

The specification limits the static IR drop to 2% per rail (Row-to-column
page converter specification, Timing targets). The limit holds for the whole
chip, because the drop in the chip's grid up to the block's M9 straps adds to
the drop inside the block. Sign-off measures the block's own share from its
straps down to the cells, on the power of the workload run at the typical
corner. What is left of the limit is the chip's budget up to the straps of
each instance. The worst drop on both rails lies at the validity memory in the
south-east corner.

.. include:: generated/ir_drop.rst

The drop and the power are estimates, because the memories' power is a fixed
figure per macro (2.5 mW for ``fakeram_256x128``, 1.8 mW for
``fakeram_256x64`` and 1.2 mW for ``fakeram7_256x32``) and not a
characterised view.

Page-store banking
------------------

The page store was planned on two 256x256 macros, which the current memory
release withdrew. It now uses four ``fakeram_256x128`` macros as two line
banks. Line ``l`` of page buffer ``b`` is in bank ``l[0]`` at address
``{b, l[7:1]}``, and each bank is a pair of macros for the low and the high 16
bytes of a line. One address register drives both macros of a bank, and both
halves are captured in one 256-bit line register in the channel between
them, so a line fetch still takes three cycles from the address register to
the lane's window. Ingress writes even and odd lines through separate
queues, so that each bank takes its writes in its own free cycles.

The build copies the kit without the withdrawn shape, and a build-time check
fails when a netlist or GDS holds any macro but ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``. The memories stand in the GDS as
empty cells of these three names, which the chip's merge must fill.

The 1 GHz grade
---------------

The grade ``r2c_1g`` (Row-to-column page converter specification, Timing
targets) is a second implementation of release 1.1 with ``core_clk`` at
1.000 ns, for the controller's faster channel groups. It drops into the same
place as release 1.1: ``make grade-check-dropin`` reads both abstracts and
finds the same size (258.39 x 172.26 um) and the same 635 pins in the same
order, each on the same edge and layer at the same position, with the same
use and direction. The supply pins, M7 stripes, scan chains and modes are the
release's, so the sections above hold for the grade with the figures below in
place of release 1.1's. The figures are those of run ``signoff_1g``.

Its views are built in ``build/1g/final`` and ``build/1g/views`` under the
same file names as release 1.1's: GDS, netlist with the scan chains,
abstract, timing models and SPEF at SS, TT and FF, and plain SDC for ``func``
and ``shift`` at each corner, with the grade's period and stream budgets.
Each timing model was written in a session of its own, from constraints
without the driving-cell lines, and compared with the flat block at every
port group and corner: the two differ by the clock arrival at the reference register, up to 271.8 ps at the page inputs at SS, and with that taken out they agree to within 0.6 ps at every port and corner. The hand-off SDC files were read back on
the grade's final netlist, sign-off's extraction and the kit's Liberty, and
gave sign-off's worst setup and hold slack to within 2.8 ps in every mode and
corner.

=====================================  ================  ================
Figure                                 Release 1.1       Grade
=====================================  ================  ================
``core_clk`` period                    1.176 ns          1.000 ns
page inputs, ``page_tready``           530, 470 ps       451, 400 ps
chunk outputs, ``chunk_tready``        645, 590 ps       550, 502 ps
clock latency at SS (mean arrival at   262 ps            262 ps
the registers)
worst setup slack at SS, hold at FF    +66.4, +11.1 ps   +40.9, +8.2 ps
in the block
power, workload at TT                  81.3 mW           95.0 mW
static IR drop inside the block        0.73% (5.1 mV)    0.85% (6.0 mV)
memory power for the drop              2.5, 1.8, 1.2 mW  2.95, 2.12,
                                                         1.42 mW
=====================================  ================  ================

The workload power is sign-off's, at the typical corner on the workload
run's activity at each grade's clock. 73.6 mW of the grade's figure is the
memories', from their typical view, and the power per memory that the drop
analysis takes is scaled by 1000/850 in the grade's limits. The chip's grid
must keep
its share of the 2% drop limit with the grade's higher power. Hold inside the
block has 8.2 ps at FF, so a chip timed flat must keep its own hold margin
at the grade's ports and registers.

The spare-cell base
-------------------

The base ``r2c_spare`` is a third implementation of release 1.1, at
1.176 ns, which carries clusters of spare cells so that a fix after tape-out
can be made in metal and vias alone (the floorplan document, section Spare
cells). It is the 850 MHz layout for the controller's tape-out from release
1.3 on. Like the grade, it drops into release 1.1's place: ``make
spare-check-dropin`` finds the same size and the same 635 pins in the same
order, each on the same edge and layer at the same position. The supply pins,
M7 stripes, scan chains and modes are the release's, so the sections above
hold for the base with the figures below. The figures are those of run
``signoff_spare``.

Its views are built in ``build/spare/final`` and ``build/spare/views`` under
the same file names as release 1.1's, and were checked as the grade's: each
timing model against the flat block at every corner, and each hand-off SDC
file read back against sign-off, within 2.0 ps.

=====================================  ================  ================
Figure                                 Release 1.1       Base
=====================================  ================  ================
worst setup slack at SS, hold at FF    +66.4, +11.1 ps   +86.0, +2.8 ps
in the block
power, workload at TT                  81.3 mW           81.5 mW
static IR drop inside the block        0.73% (5.1 mV)    0.73% (5.1 mV)
spare and tie cells                    none              720
=====================================  ================  ================

Hold inside the base has 2.8 ps at FF, on the scan input of the register
port's read data, so a chip timed flat must keep its own hold margin at
``scan_in`` and at the register port.

Spare list
~~~~~~~~~~

``build/spare/views/r2c_spares.txt`` lists every spare and tie cell of the
final layout, one line each, generated by ``scripts/spare_list.py`` from the
final DEF:

============  ===========================================================
Column        Content
============  ===========================================================
instance      the instance name, ``spare_c<cluster>_<cell>_<index>`` or
              ``spare_c<cluster>_tie``
cell          the cell
x_um, y_um    the instance's origin in the block, in um
orientation   the DEF orientation
cluster       the cluster, whose tie net is ``spare_c<cluster>_tie0``
============  ===========================================================

Metal-only changes
~~~~~~~~~~~~~~~~~~

A metal-only change connects spares by the signal layers alone: wires on M2
to M7 and vias V1 to V6. It may cut a spare input off its tie net and wire it
anew, and wire a spare output, which is open in the base. It keeps the base
layers, the cells with their own M1, the supply rails and straps (M1, M2, M5,
M8, M9 and the vias between them), and keeps M7 out of the stripes
reserved for the chip, so that the abstract stays as it is. The spares, tie
cells and fill cells stay where the base places them, fixed and dont-touch. A
change that uses a spare flop takes its clock from the tree as it is: each
spare flop is already a balanced sink of ``core_clk``, and one, in the
cluster nearest the register port, of ``reg_clk``.

Release 1.4
-----------

Release 1.4 (``r2c_metal``) is the spare-cell base with the ``IRQ_STATUS.REJECTED`` change of the
Row-to-column page converter specification wired from its spares in metal alone (the floorplan
document, section Metal-only change). The register map of release 1.4 is in the interface
document, section Register map. It drops into release 1.1's place as the base does: ``make
metal-check-dropin`` finds the same size and the same 635 pins in the same order, each on the same
edge and layer at the same position. Its views are built in ``build/metal/final`` and
``build/metal/views`` under the same file names, and were checked as the base's: each timing model
against the flat block at every corner within 0.9 ps, and each hand-off SDC file read back against
sign-off within 2.3 ps. The figures are those of run ``signoff_metal``.

=====================================  ================  ================
Figure                                 Base              Release 1.4
=====================================  ================  ================
worst setup slack at SS, hold at FF    +86.0, +2.8 ps    +36.3, +2.8 ps
in the block
power, workload at TT                  81.5 mW           81.5 mW
static IR drop inside the block        0.73% (5.1 mV)    0.73% (5.1 mV)
spare cells used                       none              39 of 696
=====================================  ================  ================

Masks
~~~~~

A respin from the base to release 1.4 keeps every cell, supply and base layer. ``make
metal-gds-layers`` compares both GDS files layer by layer outside the library cells, which are the
same cells in the same places:

==================================  =========================================================
Masks                               Layers
==================================  =========================================================
new                                 M1, V1, M2, V2, M3, V3, M4, V4, M5
the base's                          V5, M6, V6, M7, V7, M8, V8, M9, and every cell layer
==================================  =========================================================

M1 changes only by the landings of new V1 vias. The M7 stripes reserved for the chip and the free
M7 tracks of the abstract (1,686 of 4,004) are the base's.

Scan
~~~~

The two new flops sit on chains 2 and 11, each in front of a register-file flop. Chain 2 has 1,011
flops and chain 11 has 1,012, one more each than in the base, and the output of each of the two
chains has the opposite polarity from the base's (the table in section Scan test gives release
1.1's chains). The longest chain, and so a full load, is 1,012 shifts. The shift simulation passed
through all 16 chains of the final netlist.

The spare list of release 1.4 (``build/metal/views/r2c_spares.txt``) has a last column ``use``:
``used`` with the change's gate or register, ``free``, or ``tie``.

Release 2.0
-----------

Release 2.0 (``r2c_lp``) is a full-layer revision with release 1.4's function, each memory's clock
gated by its own access and the largest held register groups gated by their loads (the floorplan
document, section Power recovery). It drops into release 1.1's place as the base does: ``make
lp-check-dropin`` finds the same size and the same 635 pins in the same order. Its views are built
in ``build/lp/final`` and ``build/lp/views`` under the same file names. The figures are those of run
``signoff_lp``.

=====================================  ================  ================
Figure                                 Base              Release 2.0
=====================================  ================  ================
worst setup slack at SS, hold at FF    +86.0, +2.8 ps    +111.8, +3.1 ps
in the block
power, workload at TT                  81.5 mW           58.2 mW
static IR drop inside the block        0.73% (5.1 mV)    0.42% (2.9 mV)
free M7 tracks of the abstract         1,686 of 4,004    1,569 of 4,004
=====================================  ================  ================

Power
~~~~~

The chip's power budget takes this level's figure, 58.2 mW on the workload at TT, of which 28.1 mW
is the memories' fixed allowance, in place of the base's 81.5 mW. The memories' views charge 1.345
pJ at every edge of their clock pin whatever ``ce_in`` does, and the gates stop that pin in the
cycles without an access (70.6% of the workload's cycles for each column-store memory, 42.3% and
42.6% for the two page-store banks). Of the 23.3 mW that release 2.0 saves against the base, 20.0 mW
(86%) is that idle clock-pin energy, so the saving on silicon depends on the memory's own power with
its clock running and ``ce_in`` low. A memory that already stops its array's clock internally would
give the base about 61.5 mW on the same workload, and release 2.0 then saves 3.3 mW. The memories'
views are typical-only, and every power figure is an estimate.

The memories are clocked through their gates at the depth of the register tree:

======  =========================  =========================  ===================
Corner  Memory clock pins, early   Memory clock pins, late    Registers, mean
======  =========================  =========================  ===================
SS      234.5 to 257.9 ps          271.2 to 304.3 ps          257.0 ps
TT      174.7 to 202.0 ps          202.0 to 234.1 ps          193.7 ps
FF      141.7 to 171.4 ps          163.6 to 198.0 ps          158.7 ps
======  =========================  =========================  ===================

The figures are from the clock pin on sign-off's parasitics, a corner a session (``make
lp-gate-slack``), with the early and late arrivals of the 5% derate. In shift the gates are open in
every cycle, and the memories see every shift clock; their contents are not kept through a shift.

Release 3.0
-----------

Release 3.0 (``r2c_compact``) is release 2.0's function, clock gates and targets in a die of
237.33 x 158.22 um, 15.6% smaller than release 2.0's 258.39 x 172.26 um, for a cost-reduced
controller floorplan (the floorplan document, section Area recovery). It is a new abstract: the
pins keep release 1.1's names, layers and order along each edge, on new positions, so it does not
drop into the place of releases 1.x and 2.0. The modes, clocks, resets, scan chains, register map
and hand-off files are release 2.0's. Its views are built in ``build/compact/final`` and
``build/compact/views`` under the same file names, with its RTL in ``build/compact/views/rtl``
(section Release RTL). The figures are those of run ``signoff_compact``, and the tables are
generated from its abstract, final netlist, chain listing, model comparisons and sign-off report.

=====================================  ================  ================
Figure                                 Release 2.0       Release 3.0
=====================================  ================  ================
die                                    258.39 x 172.26   237.33 x 158.22
                                       um, 44,510 um2    um, 37,550 um2
worst setup slack at SS, hold at FF    +111.8, +3.1 ps   +80.7, +5.9 ps
in the block
power, workload at TT                  58.2 mW           58.7 mW
static IR drop inside the block        0.42% (2.9 mV)    0.49% (3.4 mV)
free M7 tracks of the abstract         1,569 of 4,004    1,363 of 3,675
hold buffers                           1,591             2,563
=====================================  ================  ================

Outline and pins
~~~~~~~~~~~~~~~~

The page stream enters on the west edge north of the page store, the chunk stream leaves on the east
edge north of the variable-length memory, and the register port, scan, clock and reset pins stand on
the south edge in the gap between the page store and the south-east memories. Every signal pin is
one rectangle on the die edge, given in the block's own orientation (R0) from its lower-left corner.

.. include:: generated/compact/pins.rst

M7 stripes
~~~~~~~~~~

The stripes are derived for the new width as for the other levels: 38 stripes of 33 tracks over the
3,675 M7 tracks of the core. The counts hold for an instance in R0 whose origin lies a whole number
of M7 pitches from the chip's track origin.

.. include:: generated/compact/m7_tracks.rst

Supplies and IR drop
~~~~~~~~~~~~~~~~~~~~

The supply pins are the vertical M9 straps of the block's mesh, 22 of them over the new width, with
M8 and M5 below as in the other levels. Sign-off took every M9 strap as an ideal supply.

.. include:: generated/compact/supply_pins.rst

.. include:: generated/compact/ir_drop.rst

Clocks
~~~~~~

``core_clk`` runs at 1.176 ns and ``reg_clk`` at 10 ns, as in release 2.0, with the memories behind
their own clock gates. The port budgets count from the mean clock arrival at the port registers,
and the chip balances each clock with the insertion delay below, measured one corner a session.

.. include:: generated/compact/port_arrival.rst

.. include:: generated/compact/clock_latency.rst

Power
~~~~~

The chip's power budget takes 58.7 mW for each instance on the workload at TT, of which 28.1 mW is
the memories' fixed allowance, against release 2.0's 58.2 mW. The memories' clock gates and the
register gates are release 2.0's, so the saving over the ungated base and its dependence on the
memories' own standby clock power (section Release 2.0) hold here too. Every power figure is an
estimate on the memories' typical-only views.

Release 3.1
-----------

Release 3.1 (``r2c_balance``) is release 3.0 with its memories' clocks balanced against their
registers, the grid's stacks kept off the memories' pin strips and the ECO's hold margin set from a
measured correlation (the floorplan document, section Balanced level). Nothing changes for
integration at the signal pins: the abstract has release 3.0's outline, pins, layers and M7
stripes (``make balance-check-dropin`` against release 3.0's), and the supply pins are the same 22
M9 straps. The modes, clocks, register map and hand-off files are release 3.0's. In a core reset
``page_tready`` and ``chunk_tvalid`` are low from the third ``core_clk`` edge after ``core_rst_n``
falls, one edge earlier than in release 3.0 (section Resets), and that is the one difference of its
RTL. The scan chains have release 3.0's ports and lengths, with the flops stitched by the new
placement. Its views are built in ``build/balance/final`` and ``build/balance/views`` under the
same file names. The figures are those of run ``signoff_balance_2``, the level's second layout, and
the tables are generated from its abstract, final netlist, chain listing, model comparisons and
sign-off report.

=====================================  ================  ================
Figure                                 Release 3.0       Release 3.1
=====================================  ================  ================
worst setup slack at SS, hold at FF    +80.7, +5.9 ps    +75.2, +2.7 ps
in the block
power, workload at TT                  58.7 mW           58.8 mW
static IR drop inside the block        0.49% (3.4 mV)    0.65% (4.5 mV)
free M7 tracks of the abstract         1,363 of 3,675    1,381 of 3,675
hold buffers                           2,563             1,051
clock insertion at the registers, SS   273.7 ps          285.2 ps
=====================================  ================  ================

The chip balances ``core_clk`` for release 3.1 with its own insertion delay below, 11.5 ps later
at SS than release 3.0's, so a chip that takes 3.1 in 3.0's place must use these figures. The
memories' clocks arrive 11.5 to 22.5 ps ahead of the registers' mean, which the block's own timing
covers.

.. include:: generated/balance/port_arrival.rst

.. include:: generated/balance/clock_latency.rst

.. include:: generated/balance/m7_tracks.rst

.. include:: generated/balance/ir_drop.rst

Release RTL
-----------

The RTL of releases 2.0 and 3.0 exists in the repository as patches on release 1.0's source in
``rtl/``: the functional ECO of release 1.1 (``eco/rtl.patch``), the register change of release
1.4 (``eco/metal/rtl.patch``) and the power changes of release 2.0
(``eco/lp/1_memory_clock_gates.patch`` and ``eco/lp/2_register_clock_gates.patch``), applied in
that order (``make lp-src``). Release 3.1 adds the stream ports' reset gates
(``eco/balance/rtl.patch``) in a copy of its own (``make balance-src``). ``make`` writes each
patched tree with its file list into the release's views, so that integration receives the RTL as
files:

==========  ==============================  ============================
Release     Tree                            File list, in compile order
==========  ==============================  ============================
2.0         ``build/lp/views/rtl/``         ``build/lp/views/r2c.f``
3.0         ``build/compact/views/rtl/``    ``build/compact/views/r2c.f``
3.1         ``build/balance/views/rtl/``    ``build/balance/views/r2c.f``
==========  ==============================  ============================

The list names 28 files relative to the views folder, the package ``r2c_pkg.sv`` first, and the
top module is ``r2c``. ``r2c_clock_gate.sv`` instantiates the kit's ``ICGx1_ASAP7_75t_L``, whose
model comes from the kit's cell library. The memories are the kit's ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``, whose models also come from the kit.

Estimates
---------

The memories have a typical view only, which is used at every corner, and
the constraints derate their delays by 10% each way. Every figure that rests
on that view is an estimate:

=====================================  =====================================================
Figure                                 Resting on the typical view
=====================================  =====================================================
memory timing at SS, TT and FF         setup, hold and clock-to-output at the macro pins
clock latency at memory clock pins     the memories' clock pin load
power                                  the fixed power figure of each macro
static IR drop                         that power
=====================================  =====================================================

The parasitics of the views come from the layout tool's extraction, not
from sign-off's. With them the worst setup slack at SS reads 12.4 ps lower
than sign-off's (+53.8 against +66.2 ps for release 1.0 in run ``signoff_third``), and hold
2.3 ps lower, so they err on the safe side.

The coupling between the chip's wires in the M7 stripes and the block, the
free M7 tracks of a mirrored instance and scan capture have not been
checked.
