Floorplan
=========

The block is one flat ASAP7 layout with 14 macros in three groups: the page
store in the south-west, four column macros in the north-east and the other
six buffer macros in the south-east. Logic fills the L-shaped area between
them. Page beats enter on the west edge, chunk beats leave on the east edge,
and the register port, test, clock and reset pins are on the south edge. The
figures of the outline, regions and macros are those of run
``place_second`` (``runs/place_second.rst``), made with ``make place`` on the
synthesized netlist of that run. Those of the clock tree builder are of run
``signoff_second`` (``runs/signoff_second.rst``), on the netlist of the RTL
freeze, whose die is 258.39 x 172.26 um. Those of the scan chains, routing and
sign-off are of run ``signoff_third`` (``runs/signoff_third.rst``), on the
same netlist.

.. figure:: ../runs/place_second.png
   :width: 100%

   Placement of run ``place_second``, drawn by ``flow/save_image.tcl`` from
   ``build/layout/results/3_place.def``. The dark vertical stripes are the M7
   routing blockages kept for the chip.

Outline
-------

The outline is sized by ``flow/floorplan.tcl`` from the netlist that enters
the floorplan. The cell area counts each plain flop at the area of its scan
twin, because the flops are swapped for scan flops right after the floorplan
is made. With the cell area ``C``, the macro area ``M`` and the utilization
``u`` of 52%, the core area is ``A = (C + M) / u``. The die is a 3:2
rectangle whose core lies ``m`` = 1.08 um (four rows) inside it on every side,
so its height is

.. math::

   H = \frac{5m + \sqrt{m^2 + 6A}}{3}

rounded up to a pair of rows (0.54 um). The width ``1.5 H`` is then a whole
number of 0.054 um sites. Tap cells are not counted, and they add 0.4 points.

===================================  ===============  ====================
Figure                               Plan             ``place_second``
===================================  ===============  ====================
cell area, flops as scan flops       8,500 um2        9,773.1 um2
macro area                           12,992 um2       12,991.4 um2
core                                 41,300 um2       257.04 x 170.64 um
die                                  249 x 166 um     259.20 x 172.80 um
utilization at the floorplan         52%              51.90%
utilization after placement                           52.97%
===================================  ===============  ====================

The outline is fixed at RTL freeze from the measured cell area.

Regions
-------

Only the macros are placed by hand. The logic goes where timing-driven global
placement puts it, drawn by the pins and the macro channels. The table gives
the plan's region of each unit and the box that holds the middle 80% of its
registers in ``place_second``, in micrometres from the lower-left die corner.

==================  =================================  ============  ============
Unit                Planned region                     x             y
==================  =================================  ============  ============
page ingress        north-west, at the west pins       9 to 46       46 to 119
page store          south-west, bank channels          21 to 91      39 to 115
lanes 0 to 3        north-west and north-centre        72 to 157     57 to 142
dispatcher          south-centre                       54 to 125     80 to 137
register file       south-centre                       119 to 181    38 to 160
register port       south-centre, at the south pins    131 to 174    34 to 53
crossbar            centre                             176 to 208    35 to 116
drain               east band, at the east pins        233 to 255    58 to 102
==================  =================================  ============  ============

The dispatcher moves north of its planned strip, next to the page store
channels and the lanes that it talks to, and the register file spreads from
the south strip up between the lanes, whose schema reads it serves. The
crossbar fills the channel between the south-east stacks. The other units sit
where the plan puts them.

Macros
------

``flow/macro_place.tcl`` finds the macros by master and by their place in the
hierarchy (``u_page_store`` or ``u_column_store``). It takes the bank and half
of each page-store macro from its instance path (``g_bank[0]`` or ``even``,
``u_low`` or ``low``) and the index of each column macro from the last index in
its path, and it stops with an error for a macro that fits no group. Every
macro has its signal pins on one long edge on M4, the west edge in R0. A macro
turned MY therefore has its pins on the east edge. Macros are placed with
``place_macro``, which puts the pins on M4 tracks, and are then fixed.

====================================  ================  ================  ===========  ==================
Instance                              Master            Lower left        Orientation  Pins face
====================================  ================  ================  ===========  ==================
``u_page_store`` bank 0 (even), low   fakeram_256x128   1.08, 1.10        MY           east, channel 1
bank 0, high                          fakeram_256x128   37.80, 1.10       R0           west, channel 1
bank 1 (odd), low                     fakeram_256x128   58.54, 1.10       MY           east, channel 2
bank 1, high                          fakeram_256x128   95.26, 1.10       R0           west, channel 2
``u_column_store`` column 0           fakeram_256x64    147.26, 129.60    MY           east
column 1                              fakeram_256x64    183.98, 129.60    R0           west
column 2                              fakeram_256x64    204.66, 129.60    MY           east
column 3                              fakeram_256x64    241.38, 129.60    R0           west
column 4                              fakeram_256x64    155.57, 1.10      MY           east
column 5, on column 4                 fakeram_256x64    155.57, 43.20     MY           east
column 6                              fakeram_256x64    192.29, 1.10      R0           west
column 7, on column 6                 fakeram_256x64    192.29, 43.20     R0           west
variable-length                       fakeram_256x128   213.03, 1.10      MY           east
validity                              fakeram7_256x32   249.75, 1.10      R0           west
====================================  ================  ================  ===========  ==================

Each pair of facing macros has a channel of 20 um between them, which holds
that pair's address and data registers (for the page store, the bank's
address register and 256-bit line register). The plan asks for at least
15 um. The channel is 20 um because rows keep 2 um from each macro
(``MACRO_ROWS_HALO_X`` and ``_Y``), and a row piece under 14 um beside a macro
gets no tap cell. The 16 um rows left in a channel each take a tap. Macros that
turn their backs to each other stand 4 um apart, so that no row is left
between them, and the groups sit flush with the core edges for the same
reason. The validity macro is half as tall as the variable-length macro that it
faces, so above it the channel opens to the east edge.

Global placement keeps an area 8 um deep in front of each channel mouth free
(a soft placement blockage), where the macro wires leave the channel. The
43 um gap between the page store and the south-east group has one too,
because the global route overflowed at its mouth while it was open. The
blockages are soft because tap cells already stand there, and the detailed
placer may still use them.

Pins
----

``flow/pins.tcl`` reads the placed macros and constrains the pin placer to
these ranges, 2 um clear of the macro groups. Buses are kept in bit order.

=========================================  ======  =============================  ==========
Ports                                      Edge    Range                          Layers
=========================================  ======  =============================  ==========
``page_*``                                 west    above the page store           M4, M6
``chunk_*``                                east    between the east macro groups  M4, M6
``reg_*``, ``scan_*``, clocks and resets   south   between the page store and     M5
                                                   the south-east group
=========================================  ======  =============================  ==========

Power grid
----------

``flow/pdn.tcl`` builds the grid. The main mesh is on M8 and M9, and the
block's supply pins are its M9 straps. Below the mesh, M5 straps carry the
rail current up, and they stand in the gaps between the M7 stripes, so that
no via stack of the grid lands in a stripe. The same M5 straps cross the
macros and take their M4 supply pins.

=========  =============  ===========================  ==============================================
Layer      Width          Pitch                        Use
=========  =============  ===========================  ==============================================
M1, M2     0.018 um       0.54 um                      rails along the rows
M5         0.216 um       stripe pitch (about 6.1 um)  one VDD and one VSS strap in each stripe gap
M8         1.6 um         10.8 um                      horizontal mesh
M9         1.6 um         21.6 um                      vertical mesh, block supply pins
=========  =============  ===========================  ==============================================

The stacks from M5 to M8 use a cut pitch of 0.078 um, and the vias from M8 to
M9 one of 0.114 um, because the kit's default arrays break the V6 and V8
spacing rules. The stacks from M5 to M8 also keep to six rows of cuts. A
stack as tall as the 1.6 um M8 strap leaves an M6 pad 1.54 um high, and
horizontal M6 may be at most 640 nm high (rule M6.W.2), while the six-row
stack leaves 0.44 um. A macro grid on each macro (2 um halo) connects its M4 pins to
the M5 straps. The platform gives M8 and M9 no resistance, so
``flow/layer_rc.tcl`` sets 8.4e-3 and 8.9e-3 before any drop analysis.

The static drop is judged at sign-off, at most 2% per rail. An early estimate
after placement (``flow/place_ir.tcl``: one toggle in five cycles, the macros
at 2.5, 1.8 and 1.2 mW, fed over the M9 straps) gives 55.7 mW and a worst drop
of 1.43% on VDD and 1.52% on VSS.

Pin strips over the memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Where an M8 strap crosses an M5 strap, the stack's M6 pad (six rows of cuts, 0.44 um high) closes
five of a gcell's seven M6 tracks. Over a memory's pin strip those tracks carry the pins' wires, and
in release 3.0 seven of the ten gcell edges left over the reserve lay there. From release 3.1 no
stack stands within 5.5 um of a memory's pin edge (``flow/pdn_over_macros.tcl`` after the grid,
``PDN_PIN_EDGE_UM``); the M5 straps and the memory's M4 pins below them stay.

The strap pairs stand 6.19 um apart. The pair nearest a pin edge ends at most 5.06 um inside it
(column 3), and the next one starts at least 5.98 um inside it (bank 1's low memory), so any strip
from 5.06 to 5.98 um takes exactly the nearest pair's stacks and keeps all the others. The
narrowest memory (the validity memory, 8.36 um) keeps one pair, every other memory two or three
(run ``signoff_balance``: 4 to 16 stacks a supply). The grid stage stops if a memory would keep no
stack of a supply outside its strip (``make pdn-strip-selftest`` fails it on 6.5 um).

The stacks a memory needs follow from its current. The largest memory draws 1.53 mW on the
workload at TT (2.2 mA at 0.7 V) and the smallest about 0.8 mW (1.2 mA). A stack of three via
layers with 18 cuts each (11.8, 8.2 and 8.2 ohm a cut) has 1.57 ohm. One M5 strap (0.216 um at
0.463 ohm a square, 2.1 ohm/um) carries the current between stacks 10.8 um apart, and each M4 pin
rail (0.096 um, 5.1 ohm/um, one every 0.768 um a supply) carries it across the memory to the
nearest kept strap, at most 11 um. With the fewest stacks kept, 4 for a 42 um memory and 8 for an
84 um one, a stack carries 0.3 mA, and the drop from the M8 strap to the farthest point of the
memory is about 0.5 mV in the stack, 0.9 mV along the strap and 0.7 mV along the rail and its
via, 2.1 mV or 0.3% of the supply in all. The mesh above added at most 3.4 mV (0.49%) in release
3.0, so the 2% allowance holds with one stack of each supply every 10.8 um along one strap; a
memory keeps at least that.

M7 reservation
--------------

``flow/m7_reserve.tcl`` keeps a third of the M7 tracks free for the chip. It
counts the M7 tracks over the core (4,016 in ``place_second``), chooses about
one stripe per 96 tracks (42 stripes) and gives each stripe the whole number
of tracks that makes the total at least a third (32 tracks, 1,344 in all,
33.5%). The stripes are evenly spaced, 6.08 to 6.14 um apart because they start
on whole tracks, and each is an M7 routing obstruction over the full die
height. An obstruction spans its tracks' wire width exactly (2.016 um), so
that the tracks beside it stay usable. The router honours the obstructions,
and the abstract must leave them out.

Scan chains
-----------

``flow/scan_swap.tcl`` replaces every ``DFFHQNx1`` to ``x3`` after the
floorplan with the ``SDFHx1`` to ``x3`` of the same threshold voltage and
ties its scan enable to ``scan_en``. It stops with an error when a register
without a scan twin is left. After the first global placement,
``flow/scan_stitch.tcl`` traces each scan flop's clock through buffers and
clock gates to its port and stitches 16 chains:

=========  ==========  ============  ===============================================
Chains     Clock       Flops         Order
=========  ==========  ============  ===============================================
0 to 14    core_clk    1,010 or      the core_clk flops in one serpentine over strips
                       1,011 each    of ten rows, cut into 15 equal runs
15         reg_clk     58            serpentine over the reg_clk flops
=========  ==========  ============  ===============================================

The two stages of each synchroniser (the ``stage1`` and ``stage2`` registers
of ``r2c_sync`` and ``r2c_reset_sync``) go into a chain together, first stage
first, and never last in a chain. ``scan_in[i]`` drives the first flop's
``SI``, each ``QN`` drives the next ``SI``, and the last ``QN`` drives
``scan_out[i]``, whose tie-low driver is removed. The scan flops have only the
inverted output, so the data inverts at every flop of a chain. The stitching
step writes ``build/layout/results/scan_chains.txt`` with one line per flop:
chain, clock, position from ``scan_in`` and instance name. The placement
repair builds a buffer tree on ``scan_en`` (at most 46 scan enables on one net
in ``place_second``).

That order only keeps the chain wires short for placement. Once the clock
tree stands, the post-tree hook runs the same script again with
``::scan_by_leaf`` set, and the chains are stitched anew so that flops on one
leaf buffer follow one another: the leaf nets are taken in serpentine order
of their centres over strips of 30 rows, about the size of a leaf cluster,
the flops of each leaf in serpentine order inside it, and the sequence is
cut into the same 15 runs, with the same synchroniser rule. A hop between
two leaves sees their skew at FF, and every such hop had needed hold
buffers. The ports keep the buffers and inverter pairs that placement put
on them, buffers left without loads are removed, and the listing of the
final chains is ``build/layout/results/4_cts_scan_chains.txt``. In
``signoff_third`` 751 of the 15,196 hops change clock net, against 12,762 in
the order of placement.

Placement
---------

Global placement is timing-driven and routability-driven, at a target density
of 0.60, with the functional constraints (5% derates, 35 ps setup
uncertainty) and both corners loaded. Clock gates and scan flops are in the
netlist from the floorplan on. The worst setup slack at the slow corner is
reported after global and after detailed placement, and the target after
global placement is no worse than -59 ps (5% of the period).
``runs/place_density.rst`` compares densities of 0.45, 0.60 and 0.70.

Clock tree
----------

The two clocks each get one buffered tree from their south-edge pins. The
tree is built from LVT buffers (``BUFx8``, ``BUFx12f`` and ``BUFx16f``, with
``BUFx24`` at the root) for sharp edges, because sign-off allows at most 60 ps
of slew on any register clock pin at the typical corner. The builder aims at
40 ps at the slow corner and keeps the skew within 40 ps, so that the
registers on port paths stay within 5% of the period (58.8 ps) of the mean
arrival, from which the port budgets count. The tree's wires are estimated
with the resistance and capacitance of M5, where most of the tree runs, in
place of the platform's mean of all layers (``flow/cts_setup.tcl``).

The memories are taken off the clock before the tree is built, because the
builder would otherwise put them on a tree of their own, clocked well ahead
of the registers around them. Afterwards ``flow/cts_repair.tcl`` gives each
memory a buffer of its own at its clock pin, of the size of the nearest leaf
buffer and fed from the net that drives it. A memory is therefore clocked at
the depth of its registers, and its 25 fF pin and its wire stay off the leaf
nets. Only leaves whose path from the clock port holds buffers alone are
used, so that no clock gate can stop a memory clock.

Once the tree stands, the hook sets ``::clock_tree_built`` and reads the
functional SDC again (``R2C_FLOW_SDC``), so that the port budgets count from
the mean arrival. The case analysis on ``scan_en`` is then lifted and its own
paths are set false in the flow, so that the scan paths from ``QN`` to ``SI``
get their hold repair in the same pass as the functional ones. Sign-off times
shift mode on its own SDC. The buffer tree of ``scan_en`` stays, and in the
final layout of ``signoff_second`` it reached its 15,344 enables over 847
buffers, at most 45 on one net. Setup and hold are repaired with no margin
beyond the constraints' uncertainty, except at the memories: their input hold
of 50 ps comes from a typical-only view, so their clock pins take a hold
uncertainty of 25 ps in the flow, 15 ps more than sign-off's. The kit's
``HB`` delay cells, which the platform bars with every ``*xp*`` cell, are
freed for the repair after the tree, at global route and in the ECO. A port
that the repair leaves on a gate gets a buffer again
(``flow/port_buffers.tcl``), and the cells are then legalized.

The figures are those of run ``signoff_second`` (``runs/signoff_second.rst``),
whose tree ``signoff_third`` kept.
The builder's figures are its own estimates at the slow corner, and the mean
arrivals are sign-off's, on the extracted layout.

=====================================  ===================  =================
Figure                                 ``core_clk``         ``reg_clk``
=====================================  ===================  =================
registers, clock gates, memories       15,154 and 14        58
tree buffers                           919                  15
latency, builder                       255 to 280 ps        145 to 147 ps
skew, builder                          25 ps                2 ps
mean arrival at SS, TT and FF          263, 193, 155 ps     154, 123, 104 ps
=====================================  ===================  =================

In ``signoff_third`` the registers on port paths lie at most 26.6 ps from
the mean at SS, and the worst register clock pin has 32.4 ps of slew at the
typical corner. The final layout holds 2,187 hold buffers, 185 of them on
scan paths alone (``runs/hold_restitch.rst``), where ``signoff_second`` held
10,142 with 8,322 on scan paths.

Memory clocks of release 3.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.0 on, a memory's own clock gate hangs on the net that drives its nearest leaf
buffer, so the memory is clocked one gate delay after that net, where the leaf's registers are
clocked one buffer delay and one leaf net after it. In release 3.0 that put the memories' clocks 30
to 45 ps after their write-data registers at FF and 1,458 hold buffers in front of their write
data. In the balanced level (``MEMORY_GATE_BALANCE``) the hook measures, on placement parasitics at
the slow corner, each memory's clock arrival and the mean clock arrival of the registers that launch
into its inputs and capture from its outputs (267 to 1,095 registers). It then moves the gate's
clock pin up the chain of tree buffers above its leaf, at most four levels and only through
buffers, to the latest net whose arrival plus the gate's measured delay is not later than that
mean. The gate stays beside its leaf. A buffer level is 40 to 70 ps at SS by the estimate, so a memory lands up to
one level ahead of its registers, which costs its write-data setup and helps its read-data setup
and its write-data hold, where the memories' typical-only 50 ps hold times make the buffers. In
the level's current layout 11 of the 14 gates moved one level and three stayed (columns 3, 4 and
6), and the memories arrive 1 to 48 ps before their registers' mean at SS by the tree's estimate
(tree log of run ``signoff_balance_2``). The first layout moved every gate one level, with 2 to 36
ps (run ``signoff_balance``).

Routing
-------

Signals are routed on M2 to M7 and the clocks on M4 to M7, and no net goes
above M7. The M7 stripes are routing obstructions and are honoured by both
routers. ``flow/grt_setup.tcl`` keeps the stock reserve of 25% of the tracks
on M2 and M3, where the pins are reached, and 15% on M4 to M7, because the
M5 straps and the M7 stripes already enter global routing as obstructions and
the upper layers carry about 30% of their tracks. The channel between the
page store and the south-east group has a soft blockage at its mouth like the
pin channels, because its mouth held the worst overflow while it was open.

Global routing is followed by the stock repair on its parasitics, and
``flow/grt_report.tcl`` writes the slack, the skew, the limit checks and the
worst paths to ``5_1_grt_timing.rpt``. That report and the congestion report
decide whether detailed routing starts. In ``signoff_third`` the worst
setup slack on the global routes is +48.5 ps, and 10 gcell edges remain one
track over the reserve after the repair, each with free tracks left, at the
top of the gap between the page store and the south-east group
(``runs/route_third.rst``). Detailed routing runs up to 64 iterations and closes with no
violation after seven. ASAP7 has no antenna rules, so ``check_antennas``
finds nothing by construction. The rows are then filled with the platform's
filler and decap cells of all three threshold voltages.

Finish and ECO
--------------

The stock final report writes the database, the DEF and the netlist before
any extraction, and the GDS is merged with the cells' layouts by KLayout in
the results folder, where the technology file finds its LEF files. The M7
obstructions are left out of the final DEF, and the memories have no layout,
so they stand in the GDS as empty cells (``GDS_ALLOW_EMPTY``).

The ECO (``make eco``) times the finished layout with sign-off's own
extraction. The layout is copied to ``build/final``, sign-off's slack and
electrical checks run on it, and ``flow/eco.tcl`` reads the SS and FF SPEF
that they write. When a setup, hold, slew or capacitance limit is missed, or a
port has no buffer, the fillers are removed, the repair runs with no setup
margin and 2 ps of hold margin, only new and resized cells are legalized, the
wires of every net whose pins changed or moved are destroyed and routed again,
and the rows are filled again. The stock final report and GDS merge then run
on the result in ``build/layout/eco``, which becomes the hand-off layout in
``build/final``. With nothing to repair, the ECO passes the layout through
unchanged.

Hand-off views
--------------

``make views`` writes the views of ``build/final/r2c.odb``. The abstract
``build/views/r2c.lef`` is written without bloat after the M7 obstructions are
deleted, so the stripes show free and the block's own M7 wires obstruct only
their own tracks. Each timing model is written in a session of its own with
one corner's libraries loaded, from a copy of the SDC without its
``set_driving_cell`` lines (``build/views/model_sdc``), and with the SPEF
extracted in that session (``build/views/r2c_SS.spef`` and so on). ASAP7 has
one set of extraction rules, so the three SPEF files hold the same
parasitics. ``flow/handoff_sdc.tcl`` then writes a plain SDC for each mode
and corner (``build/views/sdc``), one corner a session, with the port
budgets' mean clock arrival resolved into numbers on the final layout.

===================================  ==============================================
View                                 Use
===================================  ==============================================
``build/final/r2c.gds``              layout with the kit's cells
``build/final/r2c.def``              layout for sign-off and placement at the top
``build/final/r2c.v``                final netlist with the scan chains
``build/views/r2c.lef``              abstract, M7 stripes free
``build/views/r2c_SS.lib``           timing model, slow corner (also TT and FF)
``build/views/r2c_SS.spef``          parasitics (also TT and FF)
``build/views/sdc/r2c_func_SS.sdc``  constraints, functional mode at SS (also TT,
                                     FF and the shift mode)
===================================  ==============================================

Sign-off
--------

``make signoff`` rebuilds every stage from the synthesized netlist to the GDS,
the ECO and the views, then runs ``signoff run signoff/r2c.toml`` and the
project's own checks: the hand-off SDC check, the model comparison, the scan
shift on ``build/final/r2c.v``, the four-state run, the floorplan, chain,
macro and abstract checks, the self-tests of the two view checks, the SLVT
share of the final DEF, the hold buffer count and the worst-path table. Every
step runs whatever the result of the one before, the statuses are written to
``build/signoff/make_signoff.txt``, and the target fails if any step failed.
The runs and their figures are recorded in ``runs/``, and ``signoff_third``
gave SIGNOFF PASS from a clean checkout with every step passing:

===================================  ==========================================
Figure                               ``signoff_third``
===================================  ==========================================
setup slack, func, SS / TT / FF      +66.2 / +252.3 / +327.6 ps
setup slack, shift, SS               +830.9 ps
hold slack, SS / TT / FF             +35.6 / +21.7 / +11.1 ps (both modes)
static IR drop, worst rail           0.73% (5.1 mV)
power, workload at TT                81.3 mW
cells, cell area                     63,307 apart from taps, fill and decap,
                                     10,434 um2
hold buffers                         2,187, 185 of them on scan paths alone
SLVT share of instances              3.6%
wire length                          921,549 um
===================================  ==========================================

.. figure:: ../runs/signoff_third.png
   :width: 100%

   Final layout of run ``signoff_third``, drawn by ``make picture`` from
   ``build/final/r2c.def``: cells, macros and the M7 wires, which keep out of
   the reserved stripes.

The 1 GHz grade
---------------

The grade ``r2c_1g`` (Row-to-column page converter specification, Timing
targets) is laid out on its own in ``build/1g`` from release 1.1's RTL,
synthesized at 1.000 ns, with the grade's constraints and its settings file
``flow/config_1g.mk``, which takes every setting of ``flow/config.mk`` and
adds what differs. Its figures are those of run ``signoff_1g``
(``runs/signoff_1g.rst``).

Outline, pins, macros, stripes and grid. The floorplan, macro placement, M7
reservation and grid scripts are the release's. ``flow/floorplan.tcl`` and
``flow/pins.tcl`` take the outline and every signal pin of the release's
placed DEF when ``R2C_RELEASE_DEF`` names it, as the grade's settings do, so
the grade's die (258.39 x 172.26 um) and its 633 signal pins, with their
layers, rectangles and order, are the release's, and its abstract equals
release 1.1's (``make grade-check-dropin``). Without the setting the scripts
do what they did, and release 1.0's final DEF is unchanged byte for byte. The
macros stand where the release's stand: the gap between the page store and
columns 4 and 5 shows no gcell edge over the reserve in the grade, so the
arrangement is not changed (record ``route_1g_first``).

Placement and global route. The grade's first global route left 38 gcell
edges one track over the reserve, where only M6 runs across the macros: over
the odd page-store bank's channel mouth and the lanes above it, at the back of
the bank's east macro, and at the pin edges of the variable-length macro and
column 1. Routability-driven placement aims at 80% of the routing capacity in
place of 100%, and global routing takes every net by congestion alone; the
grade's global route then ends with no edge over the reserve before detailed
routing.

Vt plan. Synthesis maps for 1.000 ns with the RVT, LVT and SLVT cells mixed.
Timing repair after the clock tree and after global routing aims 25 ps past
the clock (``SETUP_SLACK_MARGIN``), sizing and swapping cells to a faster Vt
where a path needs it; the power recovery of the global-route stage swaps
them back where slack allows. No cell is forced to a Vt.

=====================================  ================  ================
Figure                                 Grade,            Release 1.1,
                                       ``signoff_1g``    ``release_1_1``
=====================================  ================  ================
SLVT share after synthesis             5.8%              3.8%
SLVT share after placement             5.1%              n/a
SLVT share of the final instances      2.7% (1,737)      3.7%
setup slack, func, SS / TT / FF        +40.9 / +186.1 /  +66.4 ps at SS
                                       +252.5 ps
setup slack, shift, SS                 +580.8 ps         +830.8 ps
hold slack, FF / TT / SS, both modes   +8.2 / +13.1 /    +11.1 ps at FF
                                       +25.3 ps
clock latency at SS, skew              262 ps, 44 ps     262 ps, 40 ps
static IR drop, worst rail             0.85% (6.0 mV)    0.73% (5.1 mV)
power, workload at TT                  95.0 mW           81.3 mW
cells after synthesis                  54,832            54,220
placed instances (sign-off's count)    65,102            63,384
cell area                              10,623 um2        10,442 um2
=====================================  ================  ================

The shift mode's worst path is the reg_clk request flag into its
synchroniser, held by the crossing bound, which is the functional
``core_clk`` period: 1000 ps in the grade against 1176 ps in the release.

Spare cells
-----------

The spare-cell base (``r2c_spare``) is release 1.1's function at 850 MHz,
laid out with clusters of unconnected cells, so that a later fix can be made by
changing metal and vias alone. It keeps the release's outline, pins, macros,
M7 reserve, grid, chains and modes, and takes them as the 1 GHz grade does,
from the release's placed DEF. The spares carry no function until a change
connects them.

Mix
~~~

The mix comes from the one late change the block has had. Release 1.1's ECO
added 104 gates and 2 flops to the register file. Synthesis of its cones onto
the spare functions alone (``scripts/spare_cone.py`` and the mapping trial)
takes 91 gates, against 104 in the patch, because the patch copied its reset
fan-out buffers whole.

========  ============================  ==========  ==============  ===============
Function  Spare cell                    Release     One cluster     Area, um2
                                        1.1 change  (a quarter)
========  ============================  ==========  ==============  ===============
INV       ``INVx2_ASAP7_75t_R``         16          4               0.058
NAND2     ``NAND2x1_ASAP7_75t_R``       25          7               0.087
NOR2      ``NOR2x1_ASAP7_75t_R``        21          6               0.087
AOI21     ``AOI21x1_ASAP7_75t_R``       11          3               0.117
OAI21     ``OAI21x1_ASAP7_75t_R``       6           2               0.117
AOI22     ``AOI22x1_ASAP7_75t_R``       1           1               0.146
OAI22     ``OAI22x1_ASAP7_75t_R``       6           2               0.146
MUX       ``AO22x1_ASAP7_75t_R``        5           2               0.131
XOR2      ``XOR2x1_ASAP7_75t_R``        0           2               0.175
flop      ``SDFHx1_ASAP7_75t_R``        2           1               0.365
tie       ``TIELOx1_ASAP7_75t_R``                   1               0.044
total                                   93          31              3.41
========  ============================  ==========  ==============  ===============

A cluster holds a quarter of that change, each count rounded up, and, in the
core grid, two XOR gates. The kit has no multiplexer cell, so an AO22 with an inverted select
serves as one. The XOR gates are for control fixes in the dispatcher, ingress
and drain, whose counters, bounds and compares take an XOR per bit where the
register file's change took none. A hold or select fix there takes an AO22 and
an inverter, and a state bit takes the flop. Four clusters hold the whole
change of release 1.1 with some to spare in every function but the inverter,
which a NAND2 or NOR2 with joined inputs replaces.

All spares are RVT. A metal-only change cannot change a cell's Vt, and RVT
leaks less than LVT while serving the register file's paths, which have
hundreds of picoseconds of slack.

Reach
~~~~~

The reach is the distance over which a spare can serve a register. Release
1.1's change met the clock with at least 488.9 ps of setup slack at SS, at
``u_regs.response_rdata[2]`` (the ECO's endpoint list). Mapped onto spares its
deepest cone has 12 gates instead of 10, which costs about 80 ps at 40 ps per
gate, and leaves about 409 ps. A change built in a cluster away from its
registers adds two long connections to that path, one into the cluster and one
back. Half of the remainder is kept for a change deeper than release 1.1's, so
each connection may take 100 ps.

The weakest spare output is an x1 gate or the flop's QN, at about 6.4 to
6.9 kOhm at SS (the Liberty tables). Into the platform's average signal wire
(32.3 ohm/um and 0.173 fF/um) and one input of 1 fF, the Elmore delay

.. math::

   t = R_d (c L + C_{in}) + r L (c L / 2 + C_{in})

reaches 100 ps at ``L`` = 65 um, with a slew of about 216 ps against the
libraries' limit of 320 ps. The reach is therefore 65 um, Manhattan, from a
register's origin to a cluster's centre (``SPARE_REACH_UM``). A change on a
path with less slack than release 1.1's must use spares nearer than that, and
the lane walk recurrence, the block's worst path, cannot take a spare in
series at all.

Clusters and regions
~~~~~~~~~~~~~~~~~~~~

``scripts/spare_plan.py`` places the clusters on the globally placed design:

* Core. The core is cut into 4 by 3 rectangles of 64.1 x 56.7 um, below the
  reach in pitch, with a cluster at the centre of each. Where the centre falls
  on a macro, the cluster goes to the nearest row inside its rectangle. Every
  point of a rectangle lies within 60.4 um of its centre, so every register
  has a quarter of release 1.1's change, one flop included, within reach. A
  register that a moved cluster leaves out of reach gets a cluster of its own.
  These clusters hold two XOR gates each (``SPARE_CLUSTER``).
* Register file. Its registers spread from the lanes down to the south strip.
  Clusters are added at its registers, each where it brings the most of them
  into reach, until every register of ``u_regs`` has four clusters within
  reach, which is the whole change. These clusters hold no XOR gate
  (``SPARE_CLUSTER_FULL``), because the register file's change had none.
* Register port. The flop of the cluster nearest the register port's
  registers is clocked by ``reg_clk``, so that a fix there has a flop on its
  own clock. All other spare flops are on ``core_clk``.

Detailed placement then legalizes the spares with the rest, and they are fixed
where they stand (``flow/spares_fix.tcl``).

=====================================  =================  ===================
Figure                                 Trial placement,   Sign-off layout,
                                       ``spare_plan``     ``signoff_spare``
=====================================  =================  ===================
clusters, core grid and register file  12 and 12          12 and 12
spares, of which flops (one on         720, 24            696, 24
``reg_clk``)
tie cells                              24                 24
share of placed instances              1.21% (744 of      1.17% (720 of
                                       61,531)            61,507)
share of cell area                     0.81% (81.9 um2)   0.77% (77.7 um2)
utilization after spares               53.5% (53.3%       53.5% (53.3%
                                       without)           without)
density, core grid                     30 spares a        30 spares a
                                       3,634 um2          3,634 um2
                                       rectangle          rectangle
density, register file                 12 more clusters   12 more clusters,
                                                          28 spares each,
                                                          at 8 points
least clusters in reach                1 of any           1 of any register,
                                       register, 4 of     4 of ``u_regs``
                                       ``u_regs``
=====================================  =================  ===================

In the trial every cluster held two XOR gates; the register file's clusters
lost them after the review (the design review, row S13).

Connections
~~~~~~~~~~~

* Inputs. Every input of a cluster's spares is on the net of one TIELO cell
  for that cluster. A shared tie cell is enough, because each input joins the
  tie net through its own via and stub, which a metal-only change removes to
  free that input while the others stay tied. A constant 1 comes from a spare
  NAND2 whose inputs stay tied.
* Outputs. Outputs are left open, so the spares add no load and no timing arc
  to the base. A change wires them itself.
* Flops. The clock pin of each spare flop is on its clock's root net before
  the tree is built, so the tree builder balances it as a sink. A metal-only
  change cannot rebuild the tree, and a flop hung on a leaf later would load
  that leaf and skew its flops. D, SE and SI are tied low.
* Scan. No spare is on a chain. The stitcher passes over instances named
  ``spare_*``, and the flop's SE and SI stay on the tie. A change that puts a
  spare flop to use can join it to a chain in metal by moving SE and SI to
  ``scan_en`` and a neighbour's QN.
* Repair. Spare gates, tie cells and tie nets are set dont-touch when they are
  created, so that timing repair, power recovery and buffer removal neither
  size, swap, remove nor buffer them. Buffer removal of the flow runs before
  the spares exist, at the start of global placement. The tree
  builder stops at a dont-touch sink, so the flops are set dont-touch only once
  the tree is built, ahead of timing repair (``flow/spare_cts.tcl``). All
  spares are fixed after detailed placement, and the later legalization steps
  and the routed ECO stage leave them in place.
* Names. Every spare instance and tie cell is named ``spare_c<cluster>_...``
  (for example ``spare_c03_nand2x1_5``, ``spare_c03_tie`` on net
  ``spare_c03_tie0``), so that scripts and sign-off can match ``spare_*``.


Metal-only change
-----------------

Release 1.4 (``r2c_metal``) wires the ``IRQ_STATUS.REJECTED`` change of the
Row-to-column page converter specification into the spare-cell base's final
layout. No cell is added, removed, moved or resized, and the shapes of V5, M6,
V6, M7, V7, M8, V8 and M9 stay as they are, so a respin needs new masks for M1
to M5 and V1 to V4 only. ``tools/metal.mk`` holds the stage, which runs in
``build/metal`` from the base's final database, DEF and netlist.

Cones
~~~~~

The registers whose next state the patch changes are found on the RTL of
``r2c_regs``, and their fan-in cones are taken from the patched copy's
synthesized netlist, as in release 1.1's ECO. A cone is then cut at every net
whose logic the base's netlist already has. Both netlists are simulated on
2,048 random register states, shared by register name. A net of a cone whose
values equal those of a base net is a candidate, and it is taken only when both
nets read the same registers and ports, at most 20 of them, and agree on every
combination of their values (``scripts/eco_reuse.py``). Random patterns alone
matched two address decodes that differ in one state in 4,096, which the
exhaustive comparison refuses. The release 1.4 cones shrink from 97 gates to 18
and read 25 nets of the base. The sign-off equivalence check proves the whole
result.

Mapping and spares
~~~~~~~~~~~~~~~~~~

The cut assumes that a register holds the same value under its name in both
netlists, which synthesis with the same polarity of every register gives, and
sign-off's equivalence check proves the result without that assumption. The cut
cones are mapped onto the spare functions by synthesis restricted to the spare
cells, and each gate is first put on the nearest free spare of its kind, as in
the mapping trial. The choice is then improved by annealing and by moves and
swaps between spares of one kind (``scripts/metal_plan.py``). The cost of a net
is its half-perimeter, plus a penalty where it spans more than its driver
allows: 55 um for an x1 output into two pins, 95 um for the x2 inverter, 3 um
less for each further load, and 20 um of growth for an existing net. These
spans come from the routed trials (run record ``metal_stage``), where the
reach's Elmore estimate proved optimistic for nets of several loads. They steer
the choice and are not bounds: the stage goes on with nets over them, and sign-
off's slew check decides. An existing net that the change reads can be joined
on any net of its buffer tree (buffers, and inverters in pairs) without wires
on a frozen layer, wherever that is nearest to the new pins. A net still too
wide gets a pair of free spare inverters within 20 um of its driver, whose x2
output drives the far loads. The two new registers go on spare flops of the
``core_clk`` tree.

Scan
~~~~

Each new flop joins a ``core_clk`` chain in front of the nearest chained flop
whose scan-in net has no wire on a frozen layer. The flop's SI takes that scan-
in net, its SE the neighbour's scan-enable net, and the neighbour's SI moves to
the new flop's QN. The renewed chain listing goes with the final layout, and
the scan shift simulation runs through all 16 chains at their new lengths.

Connections
~~~~~~~~~~~

The assignment (``build/metal/eco/assignment.tsv``) lists every pin that the
change connects, with the net it joins and the net it leaves: spare inputs
leave their cluster's tie net, spare outputs drive new nets named
``eco_metal_*``, and the data pins of ``u_regs.irq_level`` and
``u_regs.response_rdata[3]`` move to their new cones. The database step and the
spare check both read it. The gates of the old cones stay placed. Their outputs
no longer reach the changed registers, and their inputs stay on the nets that
they read. The record gives their load on those nets and their power. Before
routing, ``scripts/metal_verify.py`` compares the next state of the four
registers in the changed netlist with the patched copy's on 65,536 random
states. The plan iterates in a fixed order, and the stage runs it a second time
under another hash seed and compares the assignments, so the same base and
patch give the same layout. The stage refuses a base whose final DEF is not
release 1.3's (its sha256 stands in ``flow/config_metal.mk``).

Routing
~~~~~~~

The changed nets are routed in a scratch design built from the patched DEF, in
which every other net becomes a special net with its wires and vias as special
shapes, so the router leaves it alone. A new net, or one that loses a pin, is
routed whole on M2 to M5 and must have no wire on a frozen layer. The stage
refuses a net that loses a pin and has such a wire, since it cannot cut it
below the frozen layers, and release 1.4's cut and rerouted nets have none. An
existing net that only gains pins is routed whole too, unless it has wires on a
frozen layer. Such a net keeps all its wires, and a branch net from one of its
pins (preferably on a small cell) to the new pins is routed. The router reports
a short and a minimum-area violation at each branch's tap, because the held
wire covers that pin, and the stage fails on any other violation. The new wires
are then spliced into the patched DEF, a branch's onto its own net. No
placement, timing repair, power recovery or fill runs. A hold miss would be
fixed from spares alone (inverter pairs, or a NAND2 or NOR2 with joined
inputs). The stock final report and GDS merge then run in the level's folder,
on a database read from the spliced DEF, with the base's port order and the
dont-touch flags of the spares, tie cells and tie nets set again, since a DEF
carries neither.

Goals
~~~~~

The level's configuration bounds the change before the database is edited and
routed: no cell added, removed, moved or resized, and at most as many rerouted
nets as the stage's plan lists (new nets, existing nets joined, tie nets, the
changed registers' old data nets and the moved scan-in nets). The count follows
the plan's choices of taps, repeaters and scan neighbours, so a change of the
plan's rules changes the bound with it.
Power recovery
--------------

Release 2.0 (``r2c_lp``) is a full-layer revision with release 1.4's function and the power
changes below, laid out in ``build/lp`` on the spare-cell base's outline, pins, macro placement,
M7 stripes, grid, scan chains and spare plan. Its limits add a workload power of at most 65.0 mW
at the typical corner to those of release 1.0.

Sources
~~~~~~~

The level's sources are release 1.4's patched copy with the patches of ``eco/lp`` applied after
it, one patch a lever, into ``build/lp/src``. The RTL of release 1.0 and the patches of releases
1.1 and 1.4 stay as they are, so every earlier level reads the same files, synthesizes the same
netlist and rebuilds its final DEF byte for byte. A parameter whose default keeps the released
logic would have changed the files that release 1.0's synthesis reads.

Breakdown
~~~~~~~~~

The base's 81.5 mW (run record ``power_base``) is 28.1 mW of the memories' fixed allowance,
which no design change moves, 32.0 mW of the memories' clock pins, and 21.4 mW for everything
else: registers 8.2 mW, logic 6.0 mW, the clock tree 3.8 mW, the memories' other pins 2.6 mW and
the hold buffers 0.5 mW. The memories' views charge 1.345 pJ at each clock edge whatever
``ce_in`` does, so a memory that is accessed in 29% of the workload's cycles pays for all of
them. The workload accesses each column-store memory in 29.3% of its cycles and each page-store
memory in 57%, over the whole run that sign-off's power averages (42% and 86% in the steady
window of the throughput table). Of the 15,214 registers, 5,324 in 501 groups are on the free
clock, and they hold their value in most cycles.

=====================================  ===============================
Lever, in order                        Upper bound from the workload
=====================================  ===============================
memory clock gating                    20.1 mW
register clock gating of held groups   3.9 mW (their clock pins alone)
hold buffers and the clock tree        0.5 and 3.8 mW in all
=====================================  ===============================

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each memory has an ``r2c_clock_gate`` of its own inside its wrapper (``GATED``), whose enable is
the memory's own ``ce_in``: the column store's access (a read or a write request of that memory)
and the page-store bank's registered ``access_valid``. On the final layout the memories' enables
meet the gates' setup with at least 384 ps at SS and their hold with 85 ps at FF (run
``signoff_lp``), so no earlier superset is needed.
The gate's test enable is ``scan_en``, as for the design's other gates, and it is not forced open
in reset, since a memory holds no state that reset sets. The page store and the dispatcher take
their gates through a parameter (``GATE_CLOCKS``) that the top sets, because their own unit
testbenches build them without the clock gate's files. Those testbenches therefore run them with
free clocks, and the top-level testbench runs them gated.

A memory's read data stays on ``rd_out`` from one access to the next, whether its clock runs or
not, and both halves of a page-store line are still read in the same cycle into one line register
(the gates of the low and high memory share one enable). The line fetch stays three cycles.

In the clock tree the gate takes the place of the memory's own buffer: the hook that feeds each
memory from the register tree (``flow/cts_repair.tcl``) connects the gate's clock pin to the net
that drives the nearest leaf buffer, sizes the gate up to ``ICGx8DC`` (``MEMORY_GATE_CELL``) and
places it beside that leaf. The smallest gate, driving the memory's 25 fF pin, delayed the memory
clock by about 100 ps more than the buffer did at the slow corner. At SS the memories' clock pins
now arrive 271 to 304 ps after the clock port (late arrival), and the registers 257 ps on average.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The largest held groups on the free clock get gates of their own: the page-store banks' write
data (loaded on a write grant) and line registers (loaded on a fetch), the dispatcher's pointer
line (loaded on a line's arrival) and each lane's slot bytes (loaded at a row's end or a
variable-length column). These 9 gates hold some 1,800 flops, and their enables meet setup with at
least 122 ps at SS and hold with 88 ps at FF. The pointer line and the slot bytes keep their load
conditions, so they hold release 1.4's values in every cycle. The write data and line registers of release 1.4 loaded
in every cycle, and their readers take them only in the cycle after a write grant or while
``line_valid`` is set, which are the cycles after a load behind the new gates.

Hold repair
~~~~~~~~~~~

The repair after the tree, after global routing and in the ECO on the routed layout mends the ends
that miss hold and pads none that meet it (``HOLD_MISSED_ONLY``, ``flow/hold_repair.tcl`` and
``flow/eco.tcl``), and setup repair swaps no threshold voltages. After global routing the base's
repair mended its 85 misses with 650 buffers and then added 1,248 more at ends that already met
hold, and release 1.0's mended 10 misses with 40 buffers and added 813 (run record ``lp_levers``).
That padding is most of the base's 3,198 hold buffers, and much of it sits at the memories' inputs,
whose 50 ps hold time comes from their typical-only views. The memories' inputs keep their extra
15 ps of hold margin in the flow.

Global routing
~~~~~~~~~~~~~~

The level's global route ends with three gcell edges one track over the reserve, and a fresh
global route of its database with two, at the variable-length memory's pin edge. Sixty
congestion rounds gave the same edges (run record ``lp_levers``), and they are listed as open.

Area recovery
-------------

Release 3.0 (level ``r2c_compact``, ``LEVEL=compact``) is release 2.0's function, gating and
targets in a die about 15% smaller, for a cost-reduced controller floorplan. It is a new abstract,
not a drop-in for the earlier releases. Its function is release 2.0's patched source exactly, so
it takes release 2.0's synthesized netlist, and its settings are release 2.0's
(``flow/config_compact.mk`` includes ``flow/config_lp.mk``) except for the outline, the macros and
the pins, which have scripts of their own (``flow/floorplan_compact.tcl``,
``flow/macro_place_compact.tcl`` and ``flow/pins_compact.tcl``). The earlier levels read none of
these files, so their layouts rebuild byte for byte.

Outline
~~~~~~~

The outline follows the formula of section Outline at a utilization of 62%, on the cell area
measured on release 2.0's netlist with flops counted as their scan twins. The spare clusters are
placed after global placement, so the formula counts them by number beforehand, at release 2.0's
plan of 12 grid clusters and 11 register-file clusters (``SPARE_COUNTED``, 3.41 and 3.06 um2
each with the tie cell). The figures are those of the floorplan of run record
``compact_floorplan``.

===================================  ====================
Figure                               ``compact_floorplan``
===================================  ====================
cell area, flops as scan flops       9,578.1 um2
spare clusters                       74.6 um2
macro area                           12,991.4 um2
core area wanted, ``A``              36,522.9 um2
die height ``H``, to a pair of rows  158.22 um
die                                  237.33 x 158.22 um
die area                             37,550.4 um2 (at most 38,000)
core                                 235.17 x 156.06 um
utilization at the floorplan         61.50% (spares not yet placed)
===================================  ====================

Against release 2.0's 258.39 x 172.26 um (44,510 um2) the die is 15.6% smaller.

Macro arrangement
~~~~~~~~~~~~~~~~~

The routing residue of release 2.0 lay where horizontal traffic crossed memories. All five gcell
edges over the reserve were on M6 over memories, the only horizontal signal layer there (the
memories block M1 to M4), on nets from the column memories to the drain's capture multiplexers in
the rows east of the variable-length memory, on that memory's write data from the crossbar west of
it, on crossbar queue entries and on page-store and register nets. The arrangement of the
derivative keeps every memory's pin edge towards a channel that opens onto one band of rows, where
the crossbar and the drain sit, leaves no pocket of rows that only a path over a memory reaches,
and gives the chunk stream the east edge above the variable-length memory.

==============  ===================================  ===========  ====================  ==================
Group           Macros, from the west                Orientation  Pins face             Lower left x (um)
==============  ===================================  ===========  ====================  ==================
page store      bank 0 low, bank 0 high              MY, R0       channel 1             1.08, 37.80
                bank 1 low, bank 1 high              MY, R0       channel 2             58.54, 95.26
south-east      columns 4 and 5, a stack             MY           channel 3             133.70
                columns 6 and 7, a stack             R0           channel 3             170.42
                validity, on top                     MY           channel 4             191.16
                variable-length, at the east edge    R0           channel 4             219.51
north-east      column 0                             R0           the north-west rows   121.39
                column 1, column 2                   MY, R0       channel 5             142.07, 178.79
                column 3                             MY           channel 6, east edge  199.53
==============  ===================================  ===========  ====================  ==================

The south row stands on the core's south edge, its stacks' upper memories and the validity memory at
y 43.20, and the north-east row under the core's north edge at y 115.06. Along the south edge, seven
macro widths of 16.72 um, the validity memory's 8.36 um, four channels of 20 um, two backs of 4 um
between memories that turn their backs to each other and the gap of the south pins fill the core
width:

.. math::

   g = 235.17 - 7 \times 16.72 - 8.36 - 4 \times 20 - 2 \times 4 = 21.77 \text{ um}

A channel of 20 um keeps rows of 15.9 um inside the row halos and the gap rows of 17.7 um, both over
the 14 um that takes a tap (section Macros). The north-east row is four widths, channel 5, two backs
and channel 6 of 20 um at the east edge, 114.88 um from the core's east edge, so column 0 faces the
rows of the north-west area. The rows are 84 and 42 um tall, so the band between them is 29.86 um
(y 85.20 to 115.06, 25.9 um of rows), and it runs from the north-west area to the east edge.

Every channel opens onto the band:

=========  ==================================================  ====  ================
Channel    Memories                                            Pins  Opens
=========  ==================================================  ====  ================
1, 2       one page-store bank each, with its address and      534   north, y 85.1
           256-bit line register
3          columns 4 to 7                                      556   north, y 85.2
4          validity and variable-length                        342   north, y 85.2
5          columns 1 and 2                                     278   south, y 115.1
6          column 3, by the east edge                          139   south and east
=========  ==================================================  ====  ================

The validity memory stands on top, with its back to the stack of columns 6 and 7, so that channel 4
widens to 28.4 um below it and the east edge below the band is the variable-length memory's back.
Channel 6 and the east edge above the variable-length memory (y 85.1 to 158.2) take the drain next
to the chunk pins.

Trials
~~~~~~

The arrangement was chosen at global route (run record ``compact_trials``). The first plan put the
column store in one east block of three-high stacks, with the drain above the variable-length
memory: the column memories' read data then crossed the stacks on M6 towards the drain, and the
global route ended with 45 and 50 gcell edges over the reserve (trials 1 and 2). Release 2.0's own
arrangement in the new outline ended with 25, over the north-east row's west end and over the
south-east stacks, on read data bound for the drain in the rows east of the variable-length memory
(trial 3). The arrangement above ended with 4 (trial 4). Variants of it that face column 0 east,
widen channel 3 or keep parts of the gap or channel 4 free in global placement moved the drain or the
crossbar into the south-east channels and ended with 8 to 120 (trials 5 to 16). These counts are
of the first route; trial 4 ends the stage with 2 after repair and 6 in a fresh route, and the
signed-off layout, whose placement three later fixes moved, with 10 and 10.

Seven of those 10 lie on M6 over the pin strips of the page store's bank 1 and of columns 4 to 6,
where an M5 strap of the grid crosses an M8 strap: each M5-to-M8 stack leaves an M6 pad that
closes five of the seven M6 tracks of its gcell, and the hold buffers in front of those memories'
write data crowd the same strips (1,458 in all, against 960 in release 2.0, with the memories'
clocks 30 to 38 ps behind their write data registers, record ``signoff_compact``). Feeding the
memories' clock gates one or two buffer levels higher in the tree halved those buffers on the same
placement and left 3 and 4 edges at the stage's end; taking the stacks off the memories left one,
at 35.1% of static drop by the flow's estimate against the 2% allowed (trials 17 to 23). Neither
is in release 3.0, and the target stays open (``signoff/pending``).

Pins
~~~~

Each edge keeps release 1.1's pins in the order and on the layers of its abstract, and
``flow/pins_compact.tcl`` spreads them evenly over the range that the macros leave free, 2 um
clear of them and of the die corners, each on a track of its layer. The chunk pins take the
longest stretch of the east edge that no macro stands at. The south pins take evenly spaced M5
tracks among those that no M5 strap of the grid covers, with a track's spacing to the strap,
because a south pin leaves on M5 into the core.

=======================================  ======  =====================  =====  ==========================
Ports                                    Edge    Range (um)             Pins   Spacing
=======================================  ======  =====================  =====  ==========================
``page_*``                               west    y 87.10 to 156.22      260    0.267 um (5.6 M4 tracks)
``chunk_*``                              east    y 87.10 to 156.22      259    0.268 um (5.6 M4 tracks)
``reg_*``, ``scan_*``, clocks, resets    south   x 113.98 to 131.70     114    0.157 um on average, at
                                                                               least 2 M5 tracks
=======================================  ======  =====================  =====  ==========================

The west and east pins are on M4 except the three stream controls on M6, and the south pins on M5.
The project's floorplan and abstract checks hold each edge to the order and layers of release 1.0's
placed DEF and of release 1.1's abstract (``scripts/check_floorplan_compact.py``, option
``--pin-order``).

M7 stripes and grid
~~~~~~~~~~~~~~~~~~~

``flow/m7_reserve.tcl`` derives the stripes from the new core: 3,675 M7 tracks, 38 stripes of 33
tracks, 1,254 reserved (34.1%), 6.19 um apart. ``flow/pdn.tcl`` then puts the M5 straps in the
stripe gaps at the same pitch, and the M8 and M9 mesh keeps its pitches of 10.8 and 21.6 um, so the
die holds 29 M8 and 22 M9 straps against 32 and 24 in release 2.0. The block draws about the same
power through one fewer M9 pair, and release 2.0's static drop was 0.42% against 2% allowed.

Spares and scan
~~~~~~~~~~~~~~~

The spare plan's rules apply unchanged (section Spare cells): a grid of 65 um over the core gives
4 x 3 clusters, and the register file takes clusters until each of its registers has a whole
change within reach. The level plans them within the reach less 10 um (``SPARE_PLAN_MARGIN_UM``),
because between the plan after global placement and the placed design registers moved by up to
10.7 um, and in trial 4 a register of the register file ended with 3 clusters within 65 um where 4
are wanted. Run ``signoff_compact`` has 26 clusters and 756 spares. The 16 scan chains are
stitched after the first global placement as in every level, and a net of the ``scan_en`` tree
that placement repair leaves with more than 64 scan enables is cut in two before detailed
placement (``flow/scan_enable_split.tcl``): the far half along x gets a copy of the net's driver,
fed from that driver's input so that an inverter of the tree keeps its polarity. Trial 4 had one
such net, of 84 scan enables.

ECO
~~~

The level's ECO on the routed database repairs hold with 8 ps in hand (``ECO_HOLD_MARGIN_PS``)
where the other levels keep 2 ps. With 2 ps, sign-off's extraction read 33 inputs of the ingress
slice 3 ps short of hold at FF. Their capture clock arrives 38 ps after the port budgets'
reference register, behind the slice's clock gate, so the page stream's hold budget is smallest
there.

Balanced level
--------------

Release 3.1 (``r2c_balance``, ``flow/config_balance.mk``) keeps release 3.0's outline, pins, M7
stripes and macro arrangement, so its abstract drops in for 3.0's (``make balance-check-dropin``).
Its netlist is its own, with the stream ports' reset gates as the one difference from release
3.0's. It changes the memory clocks (section Clock tree), the grid over the memories' pin strips
(section Power grid), the flow's estimates and the ECO's constraints.

Estimates
~~~~~~~~~

From the tree on, the flow prices wires from the kit's extraction rules
(``ESTIMATE_RULES_FROM_CTS``, ``flow/layer_rc_estimate.tcl``) in place of the platform's per-layer
table, which read nets about 9% heavier than sign-off's extraction and put the global route's view
of hold 4.6 ps under sign-off's on average (record ``balance_correlation``). The global route's hold
repair then inserted 381 buffers where release 3.0's inserted 1,450. Placement keeps the table,
because with the rules it moved and routed worse (trials b5 to b7 of run record
``balance_trials``).

ECO
~~~

The ECO's constraints count the port budgets from the registers that the pre-ECO sign-off run's
own sessions chose, the fast corner's for the hold budgets and the slow corner's for the setup
budgets (``ECO_REFERENCES = signoff``, ``scripts/eco_references.py``), where release 3.0's kept the
register chosen when the tree was built, 3.1 ps off at FF. With the rule estimates for the changed
nets, the ECO's view of the ingress slice's hold lies within 0.4 ps of sign-off's on average and
within 0.7 ps over the 33 ends with least slack, so the level repairs with the 2 ps of the other
levels, and sign-off's worst hold is +2.6 ps at FF.

Global routing
~~~~~~~~~~~~~~

The level's global route ends with 2 gcell edges over the reserve (4 after the first route) and a
fresh route of its database with 5, all on M6, against 10 and 10 in release 3.0. None lies over a
pin strip. They lie over columns 4 and 5 at their second strap pair and beside the pin edges of
columns 0, 2 and 6, on logic nets that cross a column stack, and stay open in ``signoff/pending``.

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on the floorplan
and placed DEF, the chain listing and ``flow/config.mk``:

==============  ===============================================================
Check           Passes when
==============  ===============================================================
outline         the die is 3:2 and the core lies inside it
utilization     cells and macros fill the core at the floorplan to within 1.5
                points of ``CORE_UTILIZATION``
macros          5, 8 and 1 macros of the three shapes, inside the core, not
                overlapping, each with at least 15 um free before its pin edge
keepout         no cell lies within the row halo of a macro
rows            every row piece under 14 um holds a tap
pins            each port is on its edge and range, on a layer of the right
                direction
layers          signals route on M2 to M7 (settings and pins), and the pin
                layers run the right way
m7              the M7 stripes keep at least a third of the M7 tracks over the
                core, span the die height, are evenly spaced and cover the core
vt              SLVT cells are at most 32% of the placed instances
chains          16 chains, 0 to 14 on core_clk and balanced to two flops, 15 on
                reg_clk, no synchroniser stage last or split, every scan flop
                but the spares on one chain, wired from ``scan_in`` to ``scan_out`` through
                buffers only, and no ``scan_en`` net with more than 64 scan
                enables
settings        at most 4 threads, corners slow and fast, timing-driven
                placement
==============  ===============================================================

``make check-floorplan-selftest`` shows the check failing on the inputs in
``tests/cases``: a DEF with ``chunk_tdata[7]`` moved to the south edge (its
unmoved twin passes), settings with ``MAX_ROUTING_LAYER`` at M9, and a chain
listing whose last chain ends on a synchroniser stage.
