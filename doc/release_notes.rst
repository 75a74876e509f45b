Release notes
=============

The converter ``r2c`` is built as levels from one source tree, and each release so far has added
one level. Release 1.0 is the block. Release 1.1 changes its function by an ECO on release 1.0's
routed database. The 1 GHz grade of release 1.2 and the spare-cell base of release 1.3 are layouts
of their own with release 1.1's function, in release 1.1's outline and with its pins. Release 1.4
changes the base's function in metal alone, and release 2.0 is a full-layer revision with release
1.4's function and its power cut. Release 3.0 puts release 2.0 into a smaller outline, and release
3.1 is release 3.0 with its memory clocks balanced and its hold repair correlated. A release
leaves the levels before it as they were, so ``make`` and ``make signoff`` still build them and
their final DEF files stay byte for byte those of the runs that released them.

Each release was judged by a release run in a fresh clone of its commit, with an empty build folder
and an empty home. The run's record in the Runs document gives the commands and the log lines, and
the README (section Targets) gives the current levels against their targets. The memories are fakeram
models with a typical timing view only, so in every release the timing at their pins, the timing
models' memory paths, the power and the IR drop are estimates.

Release 3.1
-----------

Release 3.1 adds an eighth level, ``r2c_balance``: release 3.0's die, pins and M7 stripes, so its
abstract drops into release 3.0's place, with the memory clocks balanced against their registers,
the grid kept off the memories' pin strips and the ECO's hold repair correlated to sign-off. Its
stream ports close at the edge at which a core reset reaches the logic behind them, and there alone
its RTL differs from release 3.0's. Its limits (``signoff/r2c_balance.limits.toml``) are release
3.0's. Releases 1.0 to 3.0 are unchanged, and their final DEF files are byte for byte those of their
runs.

The current layout of release 3.1 is its second, from commit ``b2391ef`` (run
``signoff_balance_2``). The first, from commit ``3aad9cb`` and released by release run
``release_3_1`` at commit ``2201aed``, had release 3.0's netlist, with stream ports that closed one
edge after the logic behind them entered a core reset, and was signed off with shift constraints
that left every register behind a clock gate unclocked.

Changes
~~~~~~~

* Each memory's clock gate is moved up the tree to the latest buffer net whose arrival plus the
  gate's delay is not later than the mean clock arrival of the registers that launch into the
  memory and capture from it (``MEMORY_GATE_BALANCE``, ``flow/cts_repair.tcl``); in the current
  layout 11 of the 14 gates moved one level.
* No M5-to-M8 stack of the grid stands within 5.5 um of a memory's pin edge
  (``flow/pdn_over_macros.tcl`` after the grid stage, ``PDN_PIN_EDGE_UM``), and the grid stage stops
  if a memory would keep no stack of a supply (the floorplan document, section Power grid, derives
  the width and the stacks).
* From the tree on, the flow estimates wires from the kit's extraction rules
  (``ESTIMATE_RULES_FROM_CTS``, ``flow/layer_rc_estimate.tcl``), and the ECO's constraints count the
  port budgets from the registers of the pre-ECO sign-off run's own sessions
  (``ECO_REFERENCES = signoff``, ``scripts/eco_references.py``); the ECO repairs with 2 ps in hand.
* ``page_tready`` and ``chunk_tvalid`` pass a gate with the synchronised core reset
  (``eco/balance/rtl.patch`` on release 2.0's patched copy, ``make balance-src``), so that neither
  stream transfers from the third ``core_clk`` edge after ``core_rst_n`` falls. Test
  ``reset_transfers`` checks it and fails on release 3.0's RTL (``make balance-bench-selftest``).
  The level has its own source copy and netlist (``build/balance/src``, ``make balance-synth``).
* The shift constraints of every level hold the scan flops' ``SE`` pins at 1 in place of the
  ``scan_en`` port, so that the clock reaches every register behind a clock gate, and bound
  ``scan_en``'s path from its ``reg_clk`` budget to the gates' test enables by the shift period. The
  placed-design check runs ``check_setup`` in shift mode again, and the hand-off shift SDC is
  written the same way. Sign-off's own sessions had clocked those registers before, and each
  earlier level's shift mode, signed off again with the new constraints, reads the slack that its
  release gives below (record ``signoff_balance_2``).
* Release 3.0's settings file describes its band arrangement of the macros.
* CI places release 3.1 in place of release 3.0, which it checks early on its netlist, and runs the
  self-tests of the ECO's references and of the grid strip.
* After the release run's commit, with no effect on any layout: ``make LEVEL=... clock-spread``
  (``flow/clock_spread.tcl``, ``scripts/clock_spread_compare.py``) gives the registers' clock arrival
  at each stage and the clock nets where the final layout's estimate and SPEF part; CI runs its
  self-test.

======================  ===============================================================
Item                    Release 3.1 ``r2c_balance``
======================  ===============================================================
build folder            ``build/balance``
settings                ``flow/config_balance.mk``, which includes release 3.0's
sign-off configuration  ``signoff/r2c_balance.toml``, which takes the specification's
                        ``signoff/r2c_balance.limits.toml``
own checks              release 3.0's, the drop-in check against release 3.0's abstract
                        (``make balance-check-dropin``), the memory hold trace, and the
                        self-tests ``eco-references-selftest``,
                        ``LEVEL=balance pdn-strip-selftest`` and
                        ``balance-bench-selftest``
======================  ===============================================================

Closed
~~~~~~

* Stream ports in a core reset: ``page_tready`` and ``chunk_tvalid`` are low from the third
  ``core_clk`` edge after ``core_rst_n`` falls, the edge at which the logic behind them enters
  reset. In 12 resets with both streams moving, release 3.0's RTL took a page beat at that edge
  in every one and sent a chunk beat in all six mid-chunk resets, and release 3.1's none.
* Shift mode times every scan hop, those into and out of the registers behind clock gates
  included, at every level; ``check_setup`` finds no unconstrained endpoint in either mode
  (15,037 in shift mode on release 3.1's layout with the old constraints).
* Hold buffers: 1,051 in the final layout against at most 1,591 (release 3.0 2,563), 599 of them in
  front of memory write data (release 2.0 960, release 3.0 1,458): the tree inserted 750, the
  global route 242 and the ECO 59.
* Memory clocks: every memory's gap at FF is under release 2.0's worst (47.4 ps), the largest 32.0
  ps (bank 0, high); the memories' enables meet setup by 318.3 ps at SS and hold by 144.7 ps at FF.
* Hold margin: on the first layout the ECO's view of hold lay within 0.4 ps of sign-off's on average
  on the ingress slice and within 0.7 ps over the 33 ends with least slack, so the ECO keeps the 2
  ps of the other levels (record ``balance_correlation``); the second layout's hand-off SDC reads
  back within 2.6 ps of sign-off.
* Setup at SS +75.2 ps, hold at FF +2.7 ps (TT +12.6, SS +29.2), in both modes; shift setup
  +879.2 ps; power 58.8 mW; static IR 0.65% against 2%; DRC with no violation; 1,381 of 3,675 M7
  tracks free; 842 spares in 29 clusters; SLVT 3.2%.
* The pins, layers and M7 stripes equal release 3.0's (``make balance-check-dropin``); the supply
  pins are the same 22 M9 straps.
* Design review rows B1, B2, B4 and B5 are closed; B3 is closed in part, with the skew's rise open
  (below).

Open
~~~~

* Global routing ends with 15 gcell edges one track over the reserve (17 after the first route)
  and a fresh route with 25, against 2 and 5 on the first layout and 10 and 10 on release 3.0. The
  two gates at the stream ports changed the netlist, and the placement moved with it. The three
  attempts on the first layout's overflow are in run record ``balance_trials``; no attempt was made
  on the second's. The target stands in ``signoff/pending`` with these figures, and the detailed
  route is clean.
* The skew at the registers is 74.5 ps at SS (first layout 52.7, release 3.0 42.0), while setup at
  SS is 5.5 ps under release 3.0's. On the placement estimate the registers spread over 56.5 ps at
  every stage from the tree on, so the tree itself came out wider on this placement
  (``make LEVEL=balance clock-spread``); why was not traced. On the first layout the spread grew
  on the routed wires of one clock net instead (record ``signoff_balance``).
* ``reg_ack`` falls one edge after the register side enters a register reset, like the stream
  ports did, so an acknowledge raised at the second edge is still seen at the third. It completes a
  transfer that the core side has already carried out, as the interface gives it, and was left so.
* The power saving of the clock gates on silicon depends on the memories' standby clock power, as
  for release 2.0 (design review, row P1).

Figures
~~~~~~~

From run ``signoff_balance_2`` (commit ``b2391ef``), against release 3.0:

=====================================  ==========================================================
Figure                                 Release 3.1
=====================================  ==========================================================
die                                    237.33 x 158.22 um, 37,550 um2, as release 3.0
power, workload at TT                  58.8 mW (release 3.0 58.7 mW)
setup at SS, hold at FF                +75.2 ps, +2.7 ps (release 3.0 +80.7, +5.9)
gates' enables at SS and FF            memories +318.3 and +144.7 ps, registers +113.2 and +123.5 ps
static IR drop                         0.65% (release 3.0 0.49%)
hold buffers, at memory write data     1,051 and 599 (release 3.0 2,563 and 1,458)
gcell edges over the reserve           15 at the stage's end, 25 fresh (release 3.0 10 and 10)
=====================================  ==========================================================

Release runs
~~~~~~~~~~~~

Run ``release_3_1``, a fresh clone of commit ``2201aed`` with an empty build folder and home, with
``/usr/bin/python3`` (3.13) first on the path and Verilator 5.046, released the first layout:
``make`` built every view of the eight levels in 67.4 minutes, with all eight final DEF files byte
for byte those of their runs; ``make signoff`` of release 3.1, recorded, gave SIGNOFF PASS with 30 of
30 own steps, and its release bars (``signoff run --release``) SIGNOFF PASS, 28 checks; ``make
signoff`` of each earlier level, one after another, gave SIGNOFF PASS with all 159 of their own
steps. The run's record gives the times and the levels' results.

The second layout was built and signed off in the working tree, not in a fresh clone: ``make``
built every view of the eight levels with the seven earlier final DEF files byte for byte those of
their runs (release 1.4's with ``/usr/bin/python3`` first on the path), ``make signoff`` of release
3.1, recorded, gave SIGNOFF PASS, its release bars SIGNOFF PASS with 29 checks, and each earlier
level was signed off again in
the timing group (record ``signoff_balance_2``).

Release 3.0
-----------

Release 3.0 (commit ``3381dd2``, with the layout of commit ``4954e44``) adds a seventh level, ``r2c_compact``: release 2.0's
function, clock gates and targets in a die 15.6% smaller, 237.33 x 158.22 um (37,550 um2), for a
cost-reduced controller floorplan. It is a new abstract, with the pins of release 1.1 in their
order on new positions, so it does not drop into the place of releases 1.x and 2.0. Its limits
(``signoff/r2c_compact.limits.toml``) are release 2.0's with the outline goal replaced by a die area
of at most 38,000 um2. Releases 1.0 to 2.0 are unchanged, and their final DEF files are byte for
byte those of their runs.

Changes
~~~~~~~

* The outline comes from the floorplan document's formula at 62% on release 2.0's measured cell
  area, with the spare clusters counted (``flow/floorplan_compact.tcl``; run record
  ``compact_floorplan``).
* The macros stand in a new arrangement (``flow/macro_place_compact.tcl``): the page store in the
  south-west, a south-east group of two stacks with the validity memory on top and the
  variable-length memory at the east edge, and a north-east row with a channel at the east edge,
  around one band of rows. It was chosen from sixteen trials at global route (run record
  ``compact_trials``) after a design review of the first plan (design review, section Area
  recovery, rows C1 to C3).
* The pins keep release 1.1's names, layers and order on each edge, spread over the new free
  ranges (``flow/pins_compact.tcl``), and the floorplan and abstract checks hold them to that
  order (``scripts/check_floorplan_compact.py``).
* A scan_en net that placement repair leaves with more than 64 scan enables is cut in two
  (``flow/scan_enable_split.tcl``), the spare plan places clusters within the reach less 10 um
  (``SPARE_PLAN_MARGIN_UM``), and the level's ECO repairs hold with 8 ps in hand
  (``ECO_HOLD_MARGIN_PS``; 2 ps for the other levels, as before).
* The hand-off SDC of every level takes the reference register's late arrival for an output
  delay's ``-max`` and its early arrival for ``-min``, as sign-off does (``flow/handoff_sdc.tcl``).
  Release 2.0's TT and FF files read setup 23.0 and 22.6 ps below sign-off on ``chunk_tvalid``
  before, and +1.5 ps after; the other levels' files changed in their output budgets and read back
  within their tolerance as before.
* ``make`` writes the RTL of releases 2.0 and 3.0 as files into their views (``build/lp/views/rtl``
  and ``r2c.f``, the same under ``build/compact``), and the integration notes (section Release
  RTL) say where it comes from.
* CI places release 1.0 and the releases on offer, 2.0 and 3.0, with their placed-design,
  floorplan and spare checks and early sign-off, and checks the grade and the spare-cell base early
  on their netlists.

======================  ===============================================================
Item                    Release 3.0 ``r2c_compact``
======================  ===============================================================
build folder            ``build/compact``
settings                ``flow/config_compact.mk``, which includes release 2.0's
sign-off configuration  ``signoff/r2c_compact.toml``, which takes the specification's
                        ``signoff/r2c_compact.limits.toml``
own checks              ``make compact-check-floorplan`` and ``LEVEL=compact
                        check-abstract`` (``scripts/check_floorplan_compact.py``), and
                        release 2.0's memory-gate, spare and power checks on the level
======================  ===============================================================

Closed
~~~~~~

* The outline goal: 37,550 um2 against at most 38,000 um2, 15.6% below release 2.0.
* Setup at SS +80.7 ps, hold at FF +5.9 ps (TT +16.8, SS +33.9), shift setup +790.8 ps, and the
  clock gates' enables meet setup and hold at every corner (run ``signoff_compact``).
* Power 58.7 mW on the workload at TT against 65.0 mW, static IR drop 0.49% against 2%.
* Detailed routing and sign-off's DRC with no violation; 1,363 of 3,675 M7 tracks (37.1%) free.
* The 16 chains shift, the spare plan and its checks pass (26 clusters, 756 spares), every memory
  clock pin is on its own gate, and the pins keep release 1.1's names, layers and order.
* Release 2.0's hand-off SDC now reads back within 1.5 ps of sign-off at TT and FF.
* The release run (``release_3_0``): ``make`` of the seven levels with every final DEF byte for byte
  that of its run, ``make signoff`` of each level with SIGNOFF PASS and all its own steps, and
  release 3.0's release bars (``signoff run --release``, SIGNOFF PASS, 28 checks).

Open
~~~~

* Global routing ends with 10 gcell edges one track over the reserve, all on M6 (11 after its first
  route), and a fresh global route of its database with 10; the best of sixteen arrangements (trial
  4) ended the stage with 2 and its fresh route with 6. Seven of the ten lie over memories' pin
  strips at the grid's M6 pads. Of seven later trials on the clock tree and the grid, the one with a
  single edge needs the grid's stacks off the memories and reads 35.1% of static drop, and the best
  within the IR limit leaves 3 and 5. The target stands in ``signoff/pending`` with these figures,
  and the release goes on from the routed database, whose detailed route is clean (run records
  ``compact_trials`` and ``signoff_compact``).
* The layout holds 2,563 hold buffers against release 2.0's 1,591. Most of the difference stands in
  front of memories' write data (1,458 against 960), whose clocks arrive 30 to 38 ps after their
  write data registers' at bank 1 and columns 5 and 7 (``make LEVEL=compact memory-hold-trace``);
  feeding the memories' gates higher in the tree halved them in trials 17 and 18, not taken into
  the release.
* The power saving of the clock gates on silicon depends on the memories' standby clock power, as
  for release 2.0 (design review, row P1).

Figures
~~~~~~~

From run ``signoff_compact`` (commit ``4954e44``, in release run ``release_3_0``), against release
2.0:

=====================================  ==========================================================
Figure                                 Release 3.0
=====================================  ==========================================================
die                                    237.33 x 158.22 um, 37,550 um2 (release 2.0 44,510 um2)
power, workload at TT                  58.7 mW (release 2.0 58.2 mW)
setup at SS, hold at FF                +80.7 ps, +5.9 ps (release 2.0 +111.8, +3.1)
gates' enables at SS and FF            memories +354.7 and +124.4 ps, registers +115.5 and +99.7 ps
static IR drop                         0.49% (release 2.0 0.42%)
hold buffers                           2,563 (release 2.0 1,591)
gcell edges over the reserve           10 at the stage's end, 10 fresh (release 2.0 3 and 2)
=====================================  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_3_0``, a fresh clone of commit ``3381dd2`` with an empty build folder and home, with
``/usr/bin/python3`` (3.13) first on the path and Verilator 5.046:

==================================================  ========  ===========================================
Command                                             Time      Result
==================================================  ========  ===========================================
``make``                                            45.1 min  every view of seven levels
``make signoff SIGNOFF_LEVELS=compact``, recorded   28.6 min  SIGNOFF PASS, 27 passed; 28 of 28 own steps
``signoff run signoff/r2c_compact.toml --release``  13.8 min  SIGNOFF PASS, 28 passed
``make signoff`` of the six earlier levels          104 min   SIGNOFF PASS each; 131 of 131 own steps
==================================================  ========  ===========================================

All seven final DEF files came out byte for byte those of their runs: ``release_1_0``
(``f78d59dcd144``), ``release_1_1`` (``28c7547608df``), ``signoff_1g`` (``ad3f9ba352cb``),
``signoff_spare`` (``d0ae9dd72c89``), ``signoff_metal`` (``d2051669fcea``), ``signoff_lp``
(``304798d81769``) and ``signoff_compact`` (``e5994839ad2b``). The code of ``3381dd2`` is that of the
layout's commit ``4954e44`` with the power breakdown's fix, the memory hold trace, two trial options
that no level sets and the global route's stage-end report. A first release run of ``4954e44`` built
the same seven files and signed off release 3.0 with ``--record``, and did not finish the rest; an
earlier start of the second, on Python 3.11, built release 1.4 as ``3e3a27a94688`` and was started
again (record ``release_3_0``).

Release 2.0
-----------

Release 2.0 (commit ``73128db``) adds a sixth level, ``r2c_lp``: a full-layer revision with release
1.4's function, laid out in full on the spare-cell base's outline, pins, macro placement, M7
stripes, grid, scan chains and spare plan, with the power changes of the floorplan document's
section Power recovery. It replaces the base as the 850 MHz layout offered for tape-out. Its limits
(``signoff/r2c_lp.limits.toml``) are the base's with a workload power of at most 65.0 mW. Releases
1.0 to 1.4 are unchanged, and their final DEF files are byte for byte those of their runs.

Changes
~~~~~~~

The breakdown of the base's power (run record ``power_base``) ranked three levers, each a commit of
its own and a trial of its own at global route (run record ``lp_levers``):

#. Each memory gets a clock gate of its own, enabled by its ``ce_in`` and opened by ``scan_en``
   (``eco/lp/1_memory_clock_gates.patch``). In the tree the gate takes the place of the memory's
   buffer, sized to ``ICGx8DC`` and placed by the leaf that feeds it.
#. The page-store banks' write data and line registers, the dispatcher's pointer line and each
   lane's slot bytes get gates of their own (``eco/lp/2_register_clock_gates.patch``).
#. Hold repair after the tree, after global routing and in the ECO mends the ends that miss hold
   and pads none that meet it, and setup repair swaps no threshold voltages (``flow/hold_repair.tcl``).

The level's sources are release 1.4's patched copy with the patches of ``eco/lp`` after it, so the
earlier levels read the same files. The specification gives what the memories see in shift and
capture and which gates reset leaves shut. The plan was reviewed with failing cases, whose rows P1
to P9 stand in the design review (section Power recovery), and each case is a testbench of
``tb/power``.

======================  ===============================================================
Item                    Release 2.0 ``r2c_lp``
======================  ===============================================================
build folder            ``build/lp``
settings                ``flow/config_lp.mk``, which includes the base's
sign-off configuration  ``signoff/r2c_lp.toml``, which takes the specification's
                        ``signoff/r2c_lp.limits.toml``
own checks              ``make lp-check-memory-gates`` (``tests/cases/memory_gate*.v``),
                        ``make lp-gates-bench``, ``make lp-power-estimate``,
                        ``make power-breakdown``, ``make lp-gate-slack``
======================  ===============================================================

Closed
~~~~~~

* The power goal: 58.2 mW on the workload at TT against 65.0 mW (run ``signoff_lp``), 23.3 mW
  below the base, 20.0 mW of it at the memories' clock pins.
* Setup at SS +111.8 ps, hold at FF +3.1 ps (TT +13.3, SS +27.9), shift setup +787.3 ps, and the
  clock gates' enables meet setup and hold at every corner.
* Most of the base's 3,198 hold buffers were the repair's padding at ends that already met hold
  (run record ``lp_levers``). Release 2.0's repair pads none, and the layout has 1,591.
* The drop-in check against release 1.1's abstract is equal, the spare check and its failing inputs
  pass, the 16 chains shift, and 1,569 M7 tracks (39.2%) stay free.
* ``make`` builds the six levels' views and ``make signoff`` signs them off. CI runs release 2.0's
  model, unit testbenches, top-level bench, gate testbenches, the memory-gate check's self-test
  and the level's early sign-off.
* The README keeps release 2.0 beside the base and release 1.4; the open items of the earlier
  releases moved to these notes (section Open items of earlier releases).

Open
~~~~

* Global routing ends with 3 gcell edges one track over the reserve, and a fresh global route of
  its database with 2 at the variable-length memory's pin edge, where the drain's read multiplexers
  gather the column memories' read data. Sixty congestion rounds gave the same. All five lie on M6,
  the only horizontal signal layer over the memories, 2.4 to 4.3 um inside a memory's pin edge,
  and 38 of the 39 nets there cross that memory whole: read data of column memories bound for the
  capture multiplexers across the variable-length memory, its write data, the crossbar queues'
  entries, and page-store and register nets between the channels (``make lp-congestion-nets``,
  record ``signoff_lp``).
* The saving on silicon depends on the memories' clock power with ``ce_in`` low, which the views do
  not model (design review, row P1; integration notes, section Release 2.0).
* The hand-off SDC reads setup at TT 23.0 ps below sign-off's, within the record tolerance of
  23.5 ps, on the ``chunk_tvalid`` output. The file resolves its port budgets on the views'
  parasitics from the register nearest the mean clock arrival, here one behind the ingress queue's
  gate, and where its budget parts from sign-off's was not traced further.

Figures
~~~~~~~

From run ``signoff_lp`` (commit ``73128db``, in release run ``release_2_0``), against the base:

=====================================  ==========================================================
Figure                                 Release 2.0
=====================================  ==========================================================
power, workload at TT                  58.2 mW (base 81.5 mW)
setup at SS, hold at FF                +111.8 ps, +3.1 ps (base +86.0, +2.8)
gates' enables at SS and FF            memories +384.3 and +85.0 ps, registers +122.5 and +88.2 ps
static IR drop                         0.42% (base 0.73%)
hold buffers                           1,591 (base 3,198)
memories' gated share                  70.6% (column store), 42.3 and 42.6% (page store)
=====================================  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_2_0``, a fresh clone of commit ``73128db`` with an empty build folder and home:

====================================================  ===========  ==========================
Command                                               Time         Result
====================================================  ===========  ==========================
``make``                                              32.4 min     every view of six levels
``make signoff SIGNOFF_LEVELS=lp``, recorded          22.1 min     29 of 29 steps pass
``signoff run signoff/r2c_lp.toml --release``         11.5 min     SIGNOFF PASS, 28 checks
``make signoff`` of the five earlier levels           80.1 min     102 of 102 steps pass
====================================================  ===========  ==========================

The final DEF files of releases 1.0 to 1.4 came out byte for byte those of runs ``release_1_0``
(``f78d59dcd144``), ``release_1_1`` (``28c7547608df``), ``signoff_1g`` (``ad3f9ba352cb``),
``signoff_spare`` (``d0ae9dd72c89``) and ``signoff_metal`` (``d2051669fcea``); release 2.0's is
``304798d81769``. The clone has no copy of the locked specification beside it, so the lock check
did not apply there; CI runs it.

Release 1.4
-----------

Release 1.4 (commit ``ba419f3``) adds a fifth level, ``r2c_metal``: the spare-cell base with the
``IRQ_STATUS.REJECTED`` interrupt wired from its spares. ``IRQ_STATUS`` bit 3 is set in every cycle
in which ``PAGES_REJECTED`` counts a page and cleared by a write of 1, and ``IRQ_ENABLE`` bit 3 lets
it raise ``reg_irq`` (the interface document, section Register map). The change is metal-only: no
cell is added, removed, moved or resized, and V5 to M9 keep their shapes, so a respin from the base
needs new masks for M1 to M5 and V1 to V4 alone (the integration notes, section Release 1.4).
Releases 1.0 to 1.3 are unchanged, and their final DEF files are byte for byte those of their runs.

Changes
~~~~~~~

The function change is written as patches in ``eco/metal``, which ``make metal-src`` applies after
release 1.1's to a copy: RTL, model, register unit testbench and top-level testbench, with the new
run ``test=irq_rejected``. That run fails on release 1.1's RTL (``make metal-bench-selftest``). The
stage (the floorplan document, section Metal-only change) takes the changed registers' cones from
the patched copy's netlist, cuts them where the base already has the same logic, maps them onto
the spare functions, places them on spares by annealing with spare inverter pairs as repeaters,
joins the two new flops to chains 2 and 11, and routes only the changed nets with every other net
held. The stage's plan was reviewed with failing cases before its release, and the review's rows
stand in the design review (section Metal-only change).

======================  ===============================================================
Item                    Release 1.4 ``r2c_metal``
======================  ===============================================================
build folder            ``build/metal``
settings                ``flow/config_metal.mk``, which includes the base's
stage                   ``tools/metal.mk``; the assignment ``build/metal/eco/assignment.tsv``
sign-off configuration  ``signoff/r2c_metal.toml``, which takes the specification's
                        ``signoff/r2c.limits.toml`` with a ``[frozen]`` table on the base's
                        final DEF and goals of no cell changed and at most 96 nets rerouted
spare list view         ``build/metal/views/r2c_spares.txt``, each spare used or free
======================  ===============================================================

Closed
~~~~~~

* The change is signed off in ``func`` and ``shift`` at SS, TT and FF, with sign-off's frozen
  check holding ports, pins, their order, the outline, the base layers, the clock tree and V5 to
  M9 to the base, and its goals met: 0 cells added, removed, moved or resized and 96 nets rerouted
  (run ``signoff_metal``).
* The design review's rows S1, S4, S6 and S7 of the spare plan are closed by this level's runs.
* The base's spare check runs in a form for a used base, which fails on a free spare joined to the
  change, on an assigned output left open and on a free output on a net of its own.
* ``make`` builds the level's views, and ``make signoff`` runs the five levels. CI runs release
  1.4's model, register unit testbench and top-level bench with the new test, the new test's
  failure on release 1.1's RTL, and the level's early sign-off.
* The README keeps the design, the targets and what is open; the history of releases moved to
  these notes.

Figures
~~~~~~~

From run ``signoff_metal`` (commit ``ba419f3``, in release run ``release_1_4``):

=====================================  ==========================================================
Figure                                 Release 1.4
=====================================  ==========================================================
setup at SS, hold at FF                +36.3 ps, +2.8 ps (base +86.0, +2.8)
at the changed registers, new hops     setup +87.9 ps at SS, hold +19.8 ps at FF
power, workload at TT                  81.5 mW (base 81.5 mW)
spares used                            39 of 696 (37 gates, 2 flops) on 5 clusters
longest new net at SS                  116.8 um from a spare inverter pair, 41.4 ps, slew 242.9 ps
masks of a respin                      M1 to M5, V1 to V4
dead gates of the old cones            15, on 37 live nets, 13.0 uW at TT (default activity)
=====================================  ==========================================================

Release run
~~~~~~~~~~~

Run ``release_1_4``, a fresh clone of commit ``ba419f3`` with an empty build folder and home:

====================================================  ===========  ==========================
Command                                               Time         Result
====================================================  ===========  ==========================
``make``                                              24.7 min     every view of five levels
``make signoff SIGNOFF_LEVELS=metal``, recorded       19.9 min     27 of 27 steps pass
``make signoff`` of the four earlier levels           55.5 min     75 of 75 steps pass
``signoff run signoff/r2c_metal.toml --release``      12.3 min     SIGNOFF PASS, 29 checks
====================================================  ===========  ==========================

The final DEF files of releases 1.0 to 1.3 came out byte for byte those of runs ``release_1_0``
(``f78d59dcd144``), ``release_1_1`` (``28c7547608df``), ``signoff_1g`` (``ad3f9ba352cb``) and
``signoff_spare`` (``d0ae9dd72c89``); release 1.4's is ``d2051669fcea``. The clone has no copy of
the locked specification beside it, so the lock check did not apply there; CI runs it. The run used
the machine's ``/usr/bin/python3`` (3.13), as CI does.

Release 1.3
-----------

Release 1.3 (commit ``31d5f55``) is release 1.2 with a fourth level, the spare-cell base
``r2c_spare``. The base carries release 1.1's function at 850 MHz with clusters of spare cells, so
that a fix after tape-out can be made in metal alone. From this release on, the base is the
850 MHz layout offered for tape-out. Releases 1.0, 1.1 and 1.2 are unchanged. ``make`` and ``make
signoff`` still build them, and their final DEF files are byte for byte those of runs
``release_1_0``, ``release_1_1`` and ``signoff_1g``.

Changes
~~~~~~~

The base is release 1.1's RTL synthesized at 1.176 ns, and its netlist is byte for byte the ECO's
reference netlist (sha256 ``f64f18e15998``). It is laid out on its own in the release's outline,
with the same pins in the same order on the same edges and layers, and with the same 14 macros, M7
reserve, supply layers, scan chains and modes. Its 24 clusters of spare cells (696 spares and 24
tie cells) are placed by the plan of the floorplan document (section Spare cells). The spares
carry no function until a change connects them. The spare list view names each of them, and the
integration notes (section Metal-only changes) give the layers that a metal-only change may touch.

======================  ===============================================================
Item                    Base ``r2c_spare``
======================  ===============================================================
build folder            ``build/spare``
settings                ``flow/config_spare.mk``
sign-off configuration  ``signoff/r2c_spare.toml``, which takes the specification's
                        ``signoff/r2c.limits.toml`` with release 1.1's macros, modes,
                        crossings and allowances
spare list view         ``build/spare/views/r2c_spares.txt``
======================  ===============================================================

Closed
~~~~~~

* The base is signed off in ``func`` and ``shift`` at SS, TT and FF with nothing pending, in
  release 1.1's outline and pins. Its spare plan (the floorplan document, section Spare cells)
  derives the mix from release 1.1's change mapped onto the spare functions (91 gates and 2
  flops). A cluster holds a quarter of that change, with two XOR gates for control fixes. The
  reach of 65 um follows from the slack that the change had, the clusters stand on a grid over the
  core, and the register file has enough clusters for a whole change within reach of each of its
  registers (record ``spare_plan``). The plan was reviewed on its own, and its 16 rows stand in
  the design review (section Spare-cell plan) with the test or run that covers each.
* The spares are created after global placement with one tie cell a cluster and their outputs
  open. They are set dont-touch (the flops only once the clock tree is built, which they join as
  sinks), fixed after legalization and kept off the chains. ``spare-check-spares`` holds the final
  DEF and netlist to the plan. It fails on a DEF with the output of one spare connected and on one
  with a spare missing (``spare-check-spares-selftest``).
* The first layouts set the base's repair margin at 15 ps, which ends global routing with no edge
  over the reserve and gives +86.0 ps of setup. The grade's 25 ps left two edges (record
  ``spare_first``). The router's log excerpts of these routes are kept in tools/ (the Tools
  document, section Spare-cell base).
* The mapping trial, the first stage of a flow for metal-only changes, puts release 1.1's change on
  the base's spares with no function short (record ``spare_map``). The spare list view is generated
  from the final DEF.
* ``make signoff`` runs the four levels, and ``make`` builds the views of every level. CI runs the
  base's synthesis, placement, placed-design, floorplan and spare checks, with the two failing
  inputs of the spare check, and its early sign-off.

Figures
~~~~~~~

The base's main figures, from run ``signoff_spare`` (commit ``e3fd1a0``):

=============================================  =================================================
Figure                                         Base ``r2c_spare``
=============================================  =================================================
sign-off                                       SIGNOFF PASS, 28 checks, recorded
``core_clk`` setup at SS                       +86.0 ps
hold at FF, both modes                         +2.8 ps
shift mode setup at SS                         +741.5 ps
static IR drop per rail                        0.73% (5.1 mV)
power, workload at TT                          81.5 mW
spares' power at TT                            leakage 0.07 uW (0.20% of the cells'), clock 28.5 uW
hold buffers in the final layout               3,198, 285 on scan paths
spare share                                    720 of 61,507 placed instances (1.17%)
=============================================  =================================================

.. figure:: ../runs/signoff_spare_cells.png
   :width: 70%

   The base's 24 spare clusters in run ``signoff_spare``: hatched squares around each cluster's
   cells, drawn with the macros. Two pairs of clusters share a point.

Release run
~~~~~~~~~~~

Run ``release_1_3`` took a fresh clone of commit ``31d5f55`` on a machine of 15 cores and 48 GB,
with the layout stages on 8 threads (``LAYOUT_CORES``, the default) and the sign-off command on its
own default threads.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Step
     - Time
     - Result
   * - ``make``
     - 21.9 min
     - every hand-off view of the four levels, the base's spare list included (a CI run of the
       same commit shared the machine for 14 of the minutes)
   * - ``make signoff``
     - 53.4 min
     - nothing rebuilt, SIGNOFF PASS on ``signoff/r2c.toml``, ``signoff/r2c_eco.toml``,
       ``signoff/r2c_1g.toml`` and ``signoff/r2c_spare.toml``, all 75 of the project's own steps
       passed (17 on release 1.0, 15 on the ECO, 19 on the grade, 24 on the base) and each record
       held
   * - ``make signoff`` by level
     - 13.3, 12.3, 13.6 and 14.2 min
     - release 1.0, the ECO, the grade and the base, most of each in the sign-off command
   * - final DEF files
     -
     - byte for byte those of runs ``release_1_0``, ``release_1_1``, ``signoff_1g`` and
       ``signoff_spare``
   * - ``signoff run signoff/r2c_spare.toml --release``
     - 12.5 min
     - SIGNOFF PASS under the release bars, with nothing pending
   * - CI of the same commit
     - 13.7 min
     - 45 steps passed, the lock check among them

No copy of the locked specification lay beside the clone, so sign-off's lock check did not apply
in the release run. CI of the same commit ran it and passed.

Release 1.2
-----------

Release 1.2 (commit ``d77bdba``) is release 1.1 (commit ``adc1a84``) with a second implementation,
the 1 GHz grade ``r2c_1g``. Releases 1.0 and 1.1 are unchanged. ``make`` and ``make signoff`` still
build them as before, and release 1.0's final DEF is byte for byte that of run ``release_1_0``.

Changes
~~~~~~~

The grade is release 1.1's RTL, cycle latencies and page rate with ``core_clk`` at 1.000 ns. It
takes its RTL from the ECO's patched copy and is laid out on its own in the same outline, with the
same pins in the same order on the same edges and layers, and with the same 14 macros, M7 reserve,
supply layers, scan chains and modes.

======================  ===============================================================
Item                    Grade ``r2c_1g``
======================  ===============================================================
build folder            ``build/1g``
limits                  the specification's ``signoff/r2c_1g.limits.toml``
constraints             ``constraints/r2c_1g``
settings                ``flow/config_1g.mk``
sign-off configuration  ``signoff/r2c_1g.toml``
======================  ===============================================================

Closed
~~~~~~

* The grade is signed off in ``func`` and ``shift`` at SS, TT and FF with nothing pending, in
  release 1.1's outline and pins. A trial of synthesis and placement at 1 GHz read the worst 50
  paths and wrote the plan (record ``grade_trial``). One path failed by 3.4 ps at placement, and
  47 of the 50 lay in the lanes' walk recurrence. The grade therefore keeps the release's RTL and
  macro placement and is synthesized at its own period, with a repair margin of 25 ps after the
  tree and after global routing.
* The grade's first global route left 38 gcell edges one track over the reserve, where only M6
  crosses the macros. Routability-driven placement at 80% of capacity and global routing by
  congestion alone took that to none before detailed routing (record ``route_1g_first``). No macro
  moved, so the floorplan needed no new review.
* The grade takes the release's outline and pins from its placed DEF. A new check,
  ``grade-check-dropin``, holds its abstract to release 1.1's in size, pin names, order, sides,
  layers and positions. It fails on a pin moved by one track (``check-dropin-selftest``, in CI).
* Every own step of release 1.0's sign-off runs on the grade too, with the drop-in check. ``make
  signoff`` runs the three levels, and ``SIGNOFF_LEVELS`` picks one. CI runs the grade's lock and
  bench check, its synthesis, placement, placed-design and floorplan checks and its early
  sign-off.

Figures
~~~~~~~

The grade's main figures, from run ``signoff_1g`` (commit ``b177912``):

=============================================  =================================================
Figure                                         Grade ``r2c_1g``
=============================================  =================================================
sign-off                                       SIGNOFF PASS, 29 checks, record held
``core_clk`` period                            1.000 ns
``core_clk`` setup at SS                       +40.9 ps
hold at FF, both modes                         +8.2 ps
shift mode setup at SS                         +580.8 ps
static IR drop per rail                        0.85% (6.0 mV)
power, workload at TT                          95.0 mW
hold buffers in the final layout               2,938, 313 on scan paths
drop-in against release 1.1's abstract         equal, 635 pins (``grade-check-dropin``)
=============================================  =================================================

.. figure:: ../runs/signoff_1g.png
   :width: 70%

   The grade's final layout in run ``signoff_1g``, drawn from its hand-off DEF, with the same
   outline, macros, pins and stripes as release 1.1.

Release run
~~~~~~~~~~~

Run ``release_1_2`` took a fresh clone of commit ``d77bdba`` on a machine of 15 cores and 48 GB,
with the layout stages on 8 threads (``LAYOUT_CORES``, the default) and the sign-off command on its
own default threads.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Step
     - Time
     - Result
   * - ``make``
     - 18.7 min
     - every hand-off view of the three levels (a CI run of the same commit shared the machine for
       17 of the minutes)
   * - ``make signoff``
     - 49.0 min
     - nothing rebuilt, SIGNOFF PASS on ``signoff/r2c.toml`` (29 checks), ``signoff/r2c_eco.toml``
       (30) and ``signoff/r2c_1g.toml`` (29), every one of the project's own steps passed (17 on
       release 1.0, 15 on the ECO, 19 on the grade) and each record held
   * - ``make signoff`` by level
     - 14.5, 14.8 and 19.7 min
     - release 1.0, the ECO and the grade, most of each in the sign-off command
   * - final DEF files
     -
     - byte for byte those of runs ``release_1_0``, ``release_1_1`` and ``signoff_1g``
   * - ``signoff run signoff/r2c_1g.toml --release``
     - 16.8 min
     - SIGNOFF PASS under the release bars, with nothing pending
   * - CI of the same commit
     - 16.9 min
     - 37 steps passed, none failed

Release 1.1
-----------

Release 1.1 (commit ``adc1a84``) is release 1.0 (commit ``b27d6ca``) with one functional ECO, the
overflow interrupt. ``IRQ_STATUS`` bit 2 (``OVERFLOW``) is set in every cycle in which
``ROWS_OVERFLOW`` counts a row, and ``IRQ_ENABLE`` bit 2 lets it raise ``reg_irq`` (the interface,
section Register map). Release 1.0 is unchanged, so ``make`` still builds its layout in
``build/final``.

Changes
~~~~~~~

The ECO is the patches in ``eco/``, applied to a copy under ``build/eco/src``, and a scripted stage
on release 1.0's final database (``flow/eco_patch.tcl``). The stage writes release 1.1's layout to
``build/eco/final`` and its hand-off views to ``build/eco/views``. The later levels take their RTL
from the same copy.

Closed
~~~~~~

* The overflow interrupt is made as an ECO on the routed database (record ``eco_overflow_irq``).
  The registers that the patch changes are found by comparing the patched module with release
  1.0's (two new, ``irq_level`` and ``response_rdata[2]``). Their cones, 104 gates, are taken from
  the patched copy's netlist into release 1.0's final database by register name. The 15 gates that
  only the old cones read are removed, and the new cells are placed with every other cell locked.
  The two new flops join the nearest leaf of the ``core_clk`` tree and stand in front of the
  nearest flop of chain 2, and the changed nets are routed again. The scan shift passes through
  all 16 chains of the ECO's netlist, and no wire enters the M7 stripes.
* The ECO has its own sign-off configuration, ``signoff/r2c_eco.toml``, with the same limits, the
  patched copy's RTL and testbench, the resynthesized netlist as the reference of the equivalence
  check and a frozen table against release 1.0's final layout. Its goals on the cells and nets that
  it changes were bounded from its cones before the layout stage ran.
* The new top-level run ``test=irq_overflow`` covers the new bit, and it fails on release 1.0's
  RTL. The specification and the interface give release 1.1's register map beside release 1.0's.

Figures
~~~~~~~

The ECO's main figures, from run ``release_1_1`` (commit ``adc1a84``):

=============================================  =================================================
Figure                                         Release 1.1 ``r2c_eco``
=============================================  =================================================
sign-off                                       SIGNOFF PASS, 30 checks, release bars met
cells added, removed, moved                    106, 15, 0 (none resized), goal at most 106, 15, 0
nets rerouted                                  223, goal at most 237
slack at the ECO's registers and scan hops     setup +488.9 ps, hold +19.8 ps
``core_clk`` setup at SS                       +66.4 ps
hold at FF, both modes                         +11.1 ps
shift mode setup at SS                         +830.8 ps
static IR drop per rail                        0.73% (5.1 mV)
power, workload at TT                          81.3 mW
=============================================  =================================================

Release run
~~~~~~~~~~~

Run ``release_1_1`` took a fresh clone of commit ``adc1a84`` on a machine of 15 cores and 48 GB,
with the layout stages on 8 threads, and ran ``make signoff`` before ``make`` (record
``release_1_1``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Step
     - Time
     - Result
   * - ``make signoff``
     - 48.9 min
     - release 1.0 rebuilt from its netlist to GDS and its views, then the ECO, SIGNOFF PASS on
       ``signoff/r2c.toml`` (29 checks) and ``signoff/r2c_eco.toml`` (30 checks), every one of
       the project's own steps passed (17 on release 1.0, 15 on the ECO)
   * - ``make signoff`` by level
     - 27.4 and 21.5 min
     - release 1.0 and the ECO (a CI run shared the machine for the first 14 minutes)
   * - release 1.0's final DEF
     -
     - byte for byte that of run ``release_1_0``, and its GDS equal apart from the dates in its
       headers
   * - ``make``
     -
     - every view of both releases found current, nothing rebuilt
   * - ``signoff run signoff/r2c_eco.toml --release``
     - 14.0 min
     - SIGNOFF PASS under the release bars, with nothing pending

The global route of release 1.1 is that of release 1.0, whose open item below holds for both
releases. The ECO's incremental route reports no overflow of its own.

Release 1.0
-----------

Release 1.0 (commit ``b27d6ca``) is the block. Its RTL was frozen at commit ``d1fc696``, and the
specification (section RTL freeze) gives the outline that the freeze fixed. Its figures equal
those of run ``signoff_third`` (commit ``47450aa``), which wrote the recorded figures that later
sign-off runs are held to.

Closed
~~~~~~

* Hold is repaired at its cause. The scan chains are stitched again by clock leaf after the tree,
  and the extra repair margin is kept to the memories. This took the hold buffers from 10,142 to
  2,187 and the cells apart from taps, fill and decap from 72,020 to 63,307 (record
  ``hold_restitch``).
* The run records name the worst setup and hold paths and what dominates them (record
  ``signoff_third``).
* The hand-off views pass from a clean build. They are plain SDC for each mode and corner, read
  back against sign-off, a timing model for each corner, compared with the flat block, an abstract
  that reads over the kit's technology LEF with every port on its edge and layer and the M7
  stripes free, and GDS and netlist with released memory shapes only. The integration notes give
  pins, M7, supplies and IR budget, clock latency, resets, scan chains, banking and the estimates.

Figures
~~~~~~~

The release's main figures, from run ``signoff_third`` (commit ``47450aa``), which run
``release_1_0`` held:

=============================================  =================================================
Figure                                         Release 1.0 ``r2c``
=============================================  =================================================
sign-off                                       SIGNOFF PASS, 29 checks, release bars met
                                               (``release_1_0``)
``core_clk`` setup at SS                       +66.2 ps
hold at FF, both modes                         +11.1 ps
shift mode setup at SS                         +830.9 ps
static IR drop per rail                        0.73% (5.1 mV)
power, workload at TT                          81.3 mW
cell area                                      10,434 um2
hold buffers in the final layout               2,187
free M7 tracks over the block                  1,750 of 4,004 (43.7%)
hand-off SDC read back against sign-off        within 3.2 ps, every mode and corner
timing models against the flat block           within 0.9 ps at every port
=============================================  =================================================

Release run
~~~~~~~~~~~

Run ``release_1_0`` took a fresh clone of commit ``b27d6ca`` (record ``release_1_0``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Step
     - Time
     - Result
   * - ``make``
     - 8.2 min
     - every hand-off view
   * - ``make signoff``
     - 14.3 min
     - SIGNOFF PASS (29 checks), all 17 of the project's own steps passed, every figure held to
       those of ``signoff_third``
   * - ``signoff run signoff/r2c.toml --release``
     - 11.4 min
     - SIGNOFF PASS under the release bars, with nothing pending and every check run

Open items
~~~~~~~~~~

Global routing of release 1.0, and so of release 1.1, whose ECO starts from it, ends with 8 gcell
edges one track over the routing reserve, and with 10 after the repair that follows it. Detailed
routing therefore starts against the rule of no overflow. Each edge still has free tracks, and
detailed routing ends with no violation. The edges lie at the top of the gap between the page
store and the south-east columns, on the lanes' walk and window logic that timing-driven placement
puts there. Five attempts each did worse (record ``route_third``): a density limit in the gap, the
gap's mouth open, the gap's mouth at 30%, router effort and cell padding.

The other open items of release 1.0 hold for every later level and are listed in section Open
items of earlier releases. They are the three mutants that only unit testbenches catch, the views'
parasitics, the delay cells taken as port and repair buffers and the memories' typical-only views.

Open items of earlier releases
------------------------------

These items of releases 1.0 to 1.4 still hold. Release 2.0's own are in its section.

- Releases 1.0 and 1.1 start detailed routing with 10 gcell edges one track
  over the global-route reserve (section Release 1.0).
- The grade's global route is judged by the router's own messages. Its first
  route ends with 2 gcell edges one track over the reserve, both at the
  variable-length macro's pin edge, and the route after the repair of slew and
  capacitance with the same 2. The last incremental route, after timing
  repair and power recovery, stores no congestion marker (router log excerpts
  in ``tools/logs``, record ``route_1g_first``). A fresh global route of the final
  global-route database, in a session of its own and without timing, found 11
  edges over the reserve. The figure of none therefore holds for the routes
  that detailed routing took, not for every route of that placement. Detailed
  routing ended with no violation.
- The grade's chunk output budget in its limits is 550 ps, 1.5 ps over the
  share of the period rounded to the tighter picosecond (549 ps). The budget
  is the tighter of the two, so the grade meets the share too.
- Three mutants of sign-off's draw survive the top-level testbench in every
  level (release 1.0, release 1.1, the grade, the base and release 1.4),
  because no port shows them. They are a round-robin priority bit of a page-store bank (only
  the order of grants changes), bit 27 of the ``CHUNKS`` counter (2^27 chunks
  are out of reach of a run), and column macro 5's write enable stuck at 1
  (it rewrites only the entry being read). Each is caught by a unit
  testbench, which sign-off's mutant check does not run: the page-store
  testbench's bound on grants to others, the register file's carry into every
  counter bit, and the drain path's check that every column macro write was
  granted by the crossbar.
- The base's global-route stage ends with no edge over the reserve, but a
  fresh global route of the database that detailed routing starts from finds
  2 gcell edges one track over it. They lie over the low macro of the odd
  page-store bank and in its channel, where the via stacks of an M8 stripe
  leave two tracks on M6, the only horizontal layer over the macro. More
  congestion rounds and a density limit under the stripe moved the edges but
  did not remove them (record ``spare_first``). Detailed routing ended with no
  violation.
- The base's hold slack at FF is +2.8 ps, on ``scan_in[15]`` into the register
  port's last chain, against +11.1 ps in release 1.1. The base has 3,198 hold
  buffers against 2,187, most of the difference padding at ends that already
  met hold (release 2.0's record ``lp_levers``).
- The spare plan has limits that its review accepted (design review rows S2,
  S3, S5, S10, S14 and S16):

  - only one cluster, a quarter of release 1.1's change, is in reach of some
    registers outside the register file,
  - the lane walk recurrence cannot take a spare in series,
  - there is one flop a cluster and one ``reg_clk`` spare flop in all,
  - spares are not tested by scan.

  Release 1.4, the first change on the spares, closed rows S1, S4, S6 and S7
  (record ``signoff_metal``).
- Release 1.4's taps load nets of the register read multiplexer, so the
  block's worst setup at SS falls from +86.0 ps in the base to +36.3 ps, on
  the unchanged path from ``read_source[0]`` to ``response_rdata[17]``. The stage
  runs no timing repair and does not isolate such taps (design review, row M1;
  record ``signoff_metal``).
- The metal-only stage bounds nets by span, not by the reach: its longest new
  net runs 116.8 um from a spare inverter pair, and the ``irq_level`` cone sits
  on clusters beyond 65 um of that register (rows M3, M4). It routes every
  changed net without frozen wires whole, which can lengthen existing nets
  (row M15), and refuses a net that loses a pin and has wires on a frozen
  layer (row M7).
- The stage's cut of its cones rests on registers holding the same value under
  their names in both netlists, and its next-state comparison on 65,536 random
  states; sign-off's equivalence check is the proof (rows M12, M13). The
  router checks every changed net in full, while sign-off's DRC deck ran on a
  sample of windows (row M14). Held clock nets lose their non-default rule in
  the routing session, with no new shape near them (row M18).
- The old cones leave 15 dead gates on 37 live nets (23.4 fF, 13.0 uW at TT with
  the tool's default activity, not the workload's).
- The stage's spare choice rests on floating-point sums whose last digit
  differs between Python 3.11 and 3.13, which moves a few gates to other spares
  (record ``metal_stage``). The release run and CI use ``/usr/bin/python3``
  (3.13); a build with another Python gives another layout, which would need
  its own sign-off.
- The views' parasitics come from the layout tool's extraction and read about
  12 ps less setup at SS than sign-off's own (``signoff_third``).
- Delay cells freed for hold repair are also taken as port buffers (476) and
  repair buffers (381). Keeping them to hold repair alone made global routing
  and setup worse (record ``hold_restitch``).
- The sweep of ``test=irq_overflow`` searches a fixed window of distances
  between the register write and the page's last beat (-26 to -12) for the
  overflow row's cycle, which lies at -19. A change of the row latency by
  more than about six cycles makes the test fail rather than follow it. The
  testbench's own ``OVERFLOW`` expectation is exact only for reads taken while
  the block is idle, as every case does.
