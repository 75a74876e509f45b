Sign-off of release 3.0
=======================

The area-recovery level ``r2c_compact`` was signed off in the working tree at commit ``4954e44``
(``make signoff SIGNOFF_LEVELS=compact``), with the level's four layout threads: every check but the
record, which wants the release run's ``--record``, passed, and 27 of the 28 own steps. The power
breakdown refused a cell's internal power of -2.5e-16 W; the breakdown accepts a slightly negative
internal power since commit ``ec759d7``, and then passed on the same run. The level is release
2.0's function and gating in the outline of run record ``compact_floorplan``, with the arrangement of
trial 4 of run record ``compact_trials``. Its final DEF is ``e5994839ad2b``. The release run
``release_3_0`` built the same DEF from a fresh clone and gave ``SIGNOFF PASS r2c_compact: 27
passed`` with ``--record``, whose 15 rows are in ``runs/signoff.csv``; its second run, at commit
``3381dd2``, built the same seven final DEF files, signed off all seven levels and met the level's
release bars (record ``release_3_0``).

::

   PASS  goals        4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 die_area_um2=37550
            power_mw=58.705 setup_slack_ns=0.08072 hold_slack_ns=0.005855

Against release 2.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 12

   * - Figure
     - Release 2.0
     - Release 3.0
     - Limit
   * - die
     - 258.39 x 172.26 um, 44,510 um2
     - 237.33 x 158.22 um, 37,550 um2
     - 38,000 um2
   * - utilization after placement
     - 53.6%
     - 63.8%
     -
   * - utilization of the final layout (sign-off)
     -
     - 65.4%
     -
   * - setup, func, SS
     - +111.8 ps
     - +80.7 ps
     - 0
   * - setup, func, TT and FF
     - +292.4, +356.2 ps
     - +241.5, +318.7 ps
     - 0
   * - TNS, func, SS
     - 0
     - 0
     - 0
   * - hold, func and shift, FF
     - +3.1 ps
     - +5.9 ps
     - 0
   * - hold, func, TT and SS
     - +13.3, +27.9 ps
     - +16.8, +33.9 ps
     - 0
   * - setup, shift, SS
     - +787.3 ps
     - +790.8 ps
     - 0
   * - memory gates' enables, setup at SS, hold at FF
     - +384.3, +85.0 ps
     - +354.7, +124.4 ps
     -
   * - register gates' enables, setup at SS, hold at FF
     - +122.5, +88.2 ps
     - +115.5, +99.7 ps
     -
   * - gcell edges over the reserve, stage end (first route)
     - 3 (3, M6)
     - 10 (11, M6 11)
     - none
   * - the same, fresh global route
     - 2
     - 10
     - none
   * - DRC violations
     - 0
     - 0
     - 0
   * - power, workload at TT
     - 58.2 mW
     - 58.7 mW
     - 65.0 mW
   * - static IR drop, worst rail
     - 0.42% (2.9 mV)
     - 0.49% (3.4 mV)
     - 2%
   * - hold buffers, on scan paths
     - 1,591, 36
     - 2,563, 92
     -
   * - free M7 tracks of the abstract
     - 1,569 of 4,004 (39.2%)
     - 1,363 of 3,675 (37.1%)
     - a third
   * - routed wirelength
     - 952,210 um
     - 1,033,486 um
     -
   * - spare clusters, spares
     - 23, 668
     - 26, 756
     -
   * - SLVT share of the final instances
     - 2.7%
     - 2.7%
     - 32%
   * - clock skew at the registers, SS, TT, FF
     - 41.8, 30.5, 28.6 ps
     - 42.0, 29.9, 27.8 ps
     -
   * - insertion at the registers, SS, TT, FF
     - 266.3, 200.8, 164.6 ps
     - 273.7, 207.7, 171.1 ps
     -
   * - page time, line fetch
     - 293, 3 cycles
     - 293, 3 cycles
     - 320, 3

Release 2.0's figures are those of run ``signoff_lp``. Utilization of the final layout is
sign-off's, with the tree, repair and spare cells. Skew and insertion are those of ``make
LEVEL=compact views-compare`` (``scripts/compare_models.tcl``), one corner a session on the views'
parasitics: the spread and the mean of the registers' late arrivals of ``core_clk`` from its pin.
The memories' clock pins arrive at 271.3 to 297.0 ps at SS, 206.0 to 227.2 ps at TT and 169.7 to 190.5
ps at FF.

The power is that of release 2.0 within 0.7 mW. By kind: internal 20.91, switching
7.85, leakage 1.84, clock 3.43, sequential 6.47,
combinational 6.36 and macro 42.44 mW (release 2.0: 20.9, 7.4, 1.84, 3.43,
6.48, 5.86 and 42.4 mW). The breakdown by kind and unit beside release 2.0's is
``build/power/breakdown_r2c_compact_r2c_lp/breakdown.rst`` of the release run
(``make power-breakdown``), excerpted below.

======================  ===========  ===========
Kind (mW)               Release 2.0  Release 3.0
======================  ===========  ===========
memories, clock pins    12.004       12.004
memories, other pins    2.329        2.341
clock tree              3.255        3.261
clock gates             0.175        0.173
registers               6.459        6.441
hold buffers            0.190        0.291
port buffers            0.101        0.169
logic                   5.565        5.898
spares                               0.026
memory allowance        28.100       28.100
sign-off power          58.200       58.705
======================  ===========  ===========

By unit, the release run's breakdown gives the page store 7.6 mW, the column store 8.9 mW, each lane
1.9 to 2.1 mW, the ingress 1.9 mW, the drain 1.2 mW, the crossbar 1.2 mW, the register file 1.1 mW
and the dispatcher 0.6 mW of instance power, as in release 2.0 within 0.1 mW a unit. The logic
and hold buffers take 0.43 mW more, on 9% more wire.

Global route
------------

The global route's first route leaves 11 gcell edges one track over the reserve, all on M6, the
stage ends with 10 after timing repair and power recovery, and a fresh global route of its database
has 10 (``make LEVEL=compact grt-fresh``). The record first gave 11 as the stage's end: that was the
first route's report, ``congestion.rpt``; the flow reads the last incremental route's report since
commit ``78eebf3``. The arrangement is trial 4's, whose first route left 4 and whose fresh route 6,
and three changes of the placement followed it, each for a
sign-off or project check: a ``scan_en`` net of 84 scan enables cut in two (the floorplan check
holds 64), the register file's spare clusters planned 10 um inside their reach (a register had 3
clusters in reach where 4 are wanted), and the six stream-control pins moved 8 nm onto the die
edge. Each moved the crossbar's and the drain's cells a little, and the edges moved with them
(trial 4 of run record ``compact_trials``, and this run). Seven edges at the stage's end lie on M6
over the pin strips of bank 1's high memory and of columns 4 to 6, at gcells where the grid's M6
pads leave 2 to 7 tracks; trials 17 to 23 of that record took the memories' hold buffers and the
grid's stacks over memories as causes, and none both closed the route and kept the IR limit. The
target stays open in ``signoff/pending`` with this figure. Detailed routing ends with no violation, and sign-off's
routing and DRC checks pass.

Found by sign-off and the checks
--------------------------------

Four faults were found on the way to this run and fixed at their cause:

- The first cut of the ``scan_en`` net drove its far half from a copy of the net's driver fed from
  the driver's output. The driver was an inverter, so half the scan enables were inverted: sign-off's
  equivalence and netlist simulation failed, and the floorplan check's chain trace found
  ``SE is not on scan_en``. The copy now takes the driver's input (``flow/scan_enable_split.tcl``).
- The copied driver's supply pins were left open until the finish, and CI's placed-design check
  failed on them. The hook now runs the grid's global connections.
- After the ECO's hold repair with 2 ps in hand, sign-off read 33 inputs of the ingress slice 3 ps
  short of hold at FF (``page_tdata[105]`` to ``u_ingress.u_slice.spare_data[105]``, capture clock
  38 ps after the port budgets' reference register, behind the slice's gate). The level's ECO now
  keeps 8 ps (``ECO_HOLD_MARGIN_PS``), and the worst hold is +5.9 ps at FF on the same inputs.
- The stream controls' M6 pins stood 7 and 8 nm inside the die edge, because the pin script placed
  every pin at the M4 pins' distance from the edge. The generator of the integration tables found it
  (``pin chunk_tlast touches no edge of the block``), the floorplan check now holds every pin's shape
  to the die edge and fails on the layout of commit ``1c6428f``, and the pins keep the reference
  pin's own distance:

::

   FAIL pins: on the edge: 627 of 633 signal pins end on the die edge; chunk_tlast on M6 ends 7 nm from the nearest edge

Hold buffers
------------

The layout holds 2,563 hold buffers (92 on scan paths) against release 2.0's 1,591 (36). The
census (``make LEVEL=compact hold-census``) gives 1,546 of them to memory inputs (release 2.0
1,034) and 613 to register D pins (330). Where they came in: the tree's repair added 1,041 (release
2.0 1,058), the global route's 1,450 (505) and the ECO 72 (28). At global route the setup repair
found 15 ends short of its 15 ps margin, where release 2.0's found none, and resized 5,341 cells
(3,509 up; release 2.0 3,211 and 2,775); its hold repair then found 467 ends missing hold, against
175.

The memories' share was traced to the clock (``make LEVEL=compact memory-hold-trace`` and ``make
LEVEL=lp memory-hold-trace``, commit ``ba4e07d``, on each level's final database with its views'
FF parasitics): 1,458 hold buffers stand in front of the memories' write data, against 960. The
memory with most, bank 1's high memory of the page store, has 341 (168); its clock pin's late
arrival is 182.2 ps and the early clock of its write data registers 148.7 ps, a gap of 33.6 ps,
against 156.8, 141.0 and 15.9 ps in release 2.0. Column 5 has 138 (11) at a gap of 37.6 ps (22.0),
and column 7 24 (1) at 45.0 ps (21.0). Where the gap shrank, the buffers fell too: column 3 has 18
(29) at 31.6 ps (44.9). Columns 1 and 2 gained buffers at equal gaps, with their write data drivers
14 and 10 um from the pins on average, against 43 and 52 um. The write data come from registers
behind the bank's data gate (bank 1) and from the crossbar's queue entries (columns 5 and 7). Each
memory's gate hangs on the net that feeds its nearest leaf buffer, and at bank 1 and columns 5 and
7 that branch came 15 to 25 ps later against those registers than in release 2.0. Feeding the memories' gates one or two buffer levels higher
(trials 17 and 18 of run record ``compact_trials``, on this placement) cut the global route's hold
buffers at the memories from 1,531 to 709 and 557; that was not taken into release 3.0.

::

   memory_hold_trace: u_column_store.g_column\[5\].u_sram.u_macro wd_in pins 64 hold_buffers 138 mean_distance 18.0 um FF clock 177.4 launch 139.8 gap 37.6 ps slack 36.8 ps from u_xbar.g_queue[3].u_queue.u_main.entry[24]$_DFF_P_/CLK
   memory_hold_trace: u_page_store.g_bank\[1\].u_bank.u_high.u_macro wd_in pins 128 hold_buffers 341 mean_distance 58.0 um FF clock 182.2 launch 148.7 gap 33.6 ps slack 28.6 ps from u_page_store.g_bank[1].u_bank.access_data[140]$_DFF_P_/CLK
   memory_hold_trace: 14 memories, 1458 hold buffers in front of their write data

Paths
-----

The worst setup path at SS is a lane's walk recurrence and the worst hold paths at FF are the page
stream's inputs into the ingress slice (``make LEVEL=compact paths``):

=============  =================================================  =============================================  ==========  =====================================================
Check          Start                                              End                                            Slack (ps)  Dominated by
=============  =================================================  =============================================  ==========  =====================================================
func SS setup  g_lane[1].u_lane.u_walk.offset[1]$_DFFE_PP_        g_lane[1].u_lane.u_walk.columns[2]$_DFFE_PP_   +80.7       27 cells, 1001 ps of data path, largest AO32x2 79 ps
func SS setup  g_lane[0].u_lane.u_walk.header_byte[3]$_DFFE_PP_   g_lane[0].u_lane.u_walk.offset[1]$_DFFE_PP_    +82.9       22 cells, 1024 ps of data path, largest SDFHx1 136 ps
func SS setup  g_lane[3].u_lane.u_walk.window_slot[0]$_SDFF_PP0_  g_lane[3].u_lane.u_fetch.read_addr[1]$_DFF_P_  +83.5       21 cells, 1016 ps of data path, largest SDFHx1 122 ps
func SS setup  g_lane[3].u_lane.u_walk.window_slot[0]$_SDFF_PP0_  g_lane[3].u_lane.u_fetch.read_addr[5]$_DFF_P_  +84.1       21 cells, 1016 ps of data path, largest SDFHx1 122 ps
func SS setup  g_lane[1].u_lane.u_walk.offset[1]$_DFFE_PP_        g_lane[1].u_lane.walk_id$_SDFFE_PP1P_          +86.3       26 cells, 1007 ps of data path, largest AO32x2 79 ps
func FF hold   page_tdata[227]                                    u_ingress.u_slice.out_data[227]$_DFF_P_        +5.9        capture clock 177 ps late against 47 ps of data path
func FF hold   page_tdata[62]                                     u_ingress.u_slice.out_data[62]$_DFF_P_         +6.3        capture clock 170 ps late against 40 ps of data path
func FF hold   page_tdata[246]                                    u_ingress.u_slice.out_data[246]$_DFF_P_        +6.3        capture clock 178 ps late against 46 ps of data path
func FF hold   page_tdata[53]                                     u_ingress.u_slice.out_data[53]$_DFF_P_         +6.4        capture clock 184 ps late against 51 ps of data path
func FF hold   page_tdata[11]                                     u_ingress.u_slice.out_data[11]$_DFF_P_         +6.5        capture clock 170 ps late against 39 ps of data path
shift FF hold  page_tdata[227]                                    u_ingress.u_slice.out_data[227]$_DFF_P_        +5.9        capture clock 177 ps late against 47 ps of data path
shift FF hold  page_tdata[62]                                     u_ingress.u_slice.out_data[62]$_DFF_P_         +6.3        capture clock 170 ps late against 40 ps of data path
shift FF hold  page_tdata[246]                                    u_ingress.u_slice.out_data[246]$_DFF_P_        +6.3        capture clock 178 ps late against 46 ps of data path
shift FF hold  page_tdata[53]                                     u_ingress.u_slice.out_data[53]$_DFF_P_         +6.4        capture clock 184 ps late against 51 ps of data path
shift FF hold  page_tdata[11]                                     u_ingress.u_slice.out_data[11]$_DFF_P_         +6.5        capture clock 170 ps late against 39 ps of data path
=============  =================================================  =============================================  ==========  =====================================================

==============  ====================================  ================================  ==========  ====================================================
Check           Start                                 End                               Slack (ps)  Dominated by
==============  ====================================  ================================  ==========  ====================================================
shift SS setup  u_reg_port.request_addr[4]$_DFFE_PP_  u_regs.command_addr[4]$_DFFE_PP_  +790.8      4 cells, 353 ps of data path, largest HB1xp67 114 ps
==============  ====================================  ================================  ==========  ====================================================
