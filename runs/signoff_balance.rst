Sign-off of release 3.1
=======================

The balanced level ``r2c_balance`` was signed off at commit ``3aad9cb`` with ``make signoff
SIGNOFF_LEVELS=balance SIGNOFF_ARGS=--record`` and the level's four layout threads: sign-off gave
``SIGNOFF PASS r2c_balance: 28 passed`` and wrote its 15 figures to ``runs/signoff.csv``, and all 30
own steps passed (20.7 minutes). The level is release 3.0's netlist, outline, pins and macro
arrangement with the memories' clock gates balanced against their registers, the grid's stacks
kept off the memories' pin strips, the rule estimates from the tree on and the ECO's port budgets
from sign-off's own registers (trial b10 of run record ``balance_trials``, record
``balance_correlation``). Its final DEF is ``bbb9da0081df``.

::

   PASS  slack        36 of 36 items passed, 239 s
   PASS  power        4 of 4 items passed, 511 s
   PASS  drc          3 of 3 items passed, 566 s
   PASS  ir           2 of 2 items passed, 609 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 die_area_um2=37550
            power_mw=58.599 setup_slack_ns=0.071696 hold_slack_ns=0.002625
   SIGNOFF PASS r2c_balance: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against release 3.0
-------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 12

   * - Figure
     - Release 3.0
     - Release 3.1
     - Limit
   * - die
     - 237.33 x 158.22 um, 37,550 um2
     - the same
     - 38,000 um2
   * - utilization after placement, of the final layout
     - 63.8%, 65.4%
     - 63.8%, 64.8%
     -
   * - setup, func, SS
     - +80.7 ps
     - +71.7 ps
     - 0
   * - setup, func, TT and FF
     - +241.5, +318.7 ps
     - +257.0, +326.7 ps
     - 0
   * - TNS, func, SS
     - 0
     - 0
     - 0
   * - hold, func and shift, FF
     - +5.9 ps
     - +2.6 ps
     - 0
   * - hold, func, TT and SS
     - +16.8, +33.9 ps
     - +10.9, +18.9 ps
     - 0
   * - setup, shift, SS
     - +790.8 ps
     - +812.7 ps
     - 0
   * - memory gates' enables, setup at SS, hold at FF
     - +354.7, +124.4 ps
     - +274.5, +128.2 ps
     -
   * - register gates' enables, setup at SS, hold at FF
     - +115.5, +99.7 ps
     - +127.5, +107.7 ps
     -
   * - gcell edges over the reserve, first route, stage end
     - 11, 10 (M6)
     - 4, 2 (M6)
     - none
   * - the same, fresh global route
     - 10
     - 5
     - none
   * - DRC violations
     - 0
     - 0
     - 0
   * - power, workload at TT
     - 58.7 mW
     - 58.6 mW
     - 65.0 mW
   * - static IR drop, worst rail (flow's estimate after placement)
     - 0.49%, 3.4 mV (1.71%)
     - 0.64%, 4.5 mV (2.08%)
     - 2%
   * - hold buffers: tree, global route, ECO
     - 2,563: 1,041, 1,450, 72
     - 1,051: 588, 381, 82
     - release 2.0's 1,591
   * - hold buffers in front of memory write data, on scan paths
     - 1,458, 92
     - 691, 30
     - release 2.0's 960
   * - worst memory clock gap at FF (memory hold trace)
     - 47.4 ps (column 1)
     - 34.4 ps (column 1)
     - release 2.0's 47.4 ps
   * - clock skew at the registers, SS, TT, FF
     - 42.0, 29.9, 27.8 ps
     - 52.7, 50.6, 52.4 ps
     -
   * - insertion at the registers, SS, TT, FF
     - 273.7, 207.7, 171.1 ps
     - 286.0, 218.1, 180.4 ps
     -
   * - free M7 tracks of the abstract
     - 1,363 of 3,675 (37.1%)
     - 1,372 of 3,675 (37.3%)
     - a third
   * - routed wirelength
     - 1,033,486 um
     - 1,025,859 um
     -
   * - spare clusters, spares
     - 26, 756
     - 27, 786
     -
   * - SLVT share of the final instances
     - 2.7%
     - 3.0%
     - 32%
   * - page time, line fetch
     - 293, 3 cycles
     - 293, 3 cycles
     - 320, 3

Release 3.0's figures are those of run ``signoff_compact``. Skew and insertion come from ``make
LEVEL=balance views-compare``, one corner a session on the views' parasitics (the spread and mean
of the registers' late arrivals of ``core_clk``). The memories' clock pins arrive at 244.7 to 279.3
ps at SS, 187.8 to 218.8 ps at TT and 155.0 to 186.9 ps at FF, and their mean is 10 to 24 ps
ahead of the registers'. The hold census (``make LEVEL=balance hold-census``) gives 697 of the 1,051 hold buffers to
memory inputs and 197 to register D pins. The page store's four memories keep most of those at the
memories (147 to 184 each, against 171 to 341), and the column store 32 in all (against 515).

Setup and the tree
------------------

The worst setup path at SS is again a lane's walk recurrence, now lane 2's ``offset[0]`` to
``word_large`` (26 cells, 1,042 ps of data path), whose capture clock arrives 49.7 ps before its
launch clock, where release 3.0's worst (lane 1's ``offset[1]`` to ``columns[2]``, 1,001 ps) had
39.5 ps. The skew at the registers rose by 11 to 25 ps at every corner at the final views.
``make LEVEL=balance clock-spread`` (``flow/clock_spread.tcl``, SS, commit ``e91a07c``, on the
databases of release run ``release_3_1``) traces where. On the placement estimate, which the tree
builder and every later repair use, the registers of ``core_clk`` arrive exactly alike at the tree,
the global route, the detailed route and the final layout: no stage after the tree changed the clock
network. Their spread there is 40.3 ps (31.4 ps over the middle 98%), against release 3.0's 41.0
(31.7) by ``make LEVEL=compact clock-spread``, with a mean 12.6 ps later. On the final layout's SPEF
the spread is 52.7 ps (44.3) against release 3.0's 42.0 (31.2). So the skew grew between the
estimate and the routed clock wires, not at a stage. The comparison of the two
(``scripts/clock_spread_compare.py``) puts the largest part at one net, ``clknet_leaf_14_core_clk``:
261 um with fanout 9 (five tree buffers, lane 1's slot gate and three of the moved memory gates,
column 5's and bank 1's high and low memory's). Its 76 registers through
``clknet_4_2__f_core_clk`` arrive 25.2 ps later than estimated and its 177 through
``clknet_4_3__f_core_clk`` 15.0 ps earlier, a split of 40.2 ps; the next nets part by 12.9 ps and
less, and no net of release 3.0 by more than 9.6 ps. The worst setup path's two registers lie under
the same net's branch ``clknet_4_1__f_core_clk`` and arrive 8.5 and 9.0 ps earlier than estimated.
Whether the moved gates made that net long, or the placement that moved with the grid strip did
(trial b10 against b8), was not separated.
Sign-off's clock checks pass, with the port registers at most 29.3 ps from the mean at SS against
the 58.8 ps allowed.

::

   func SS setup  g_lane[2].u_lane.u_walk.offset[0]$_DFFE_PP_  g_lane[2].u_lane.u_walk.word_large$_DFFE_PP_  +71.7  26 cells, 1042 ps of data path, largest AO22x1 76 ps
   func FF hold   page_tdata[22]  u_ingress.u_slice.spare_data[22]$_DFF_P_  +2.6  capture clock 189 ps late against 49 ps of data path

``make LEVEL=balance clock-spread``, excerpt (``core_clk`` lines; the global route and the detailed
route read as the tree):

::

   clock_spread: 4_cts SS placement core_clk registers 15184 earliest 271.1 latest 311.3 mean 286.3 spread 40.3 middle98 31.4 ps
   clock_spread: final SS placement core_clk registers 15184 earliest 271.1 latest 311.3 mean 286.3 spread 40.3 middle98 31.4 ps
   clock_spread: final SS spef core_clk registers 15184 earliest 269.0 latest 321.7 mean 286.0 spread 52.7 middle98 44.3 ps
   clock_spread_compare: core_clk 15184 registers, spread 40.3 ps before and 52.7 ps after, change -18.1 to +26.7 ps, mean -0.3 ps
   clock_spread_compare: net clknet_leaf_14_core_clk 261.2 um fanout 9 registers 968 split 40.2 ps: clknet_4_2__f_core_clk +25.2 ps (76), clknet_4_3__f_core_clk -15.0 ps (177)
   clock_spread_compare: net clknet_0__016529_ 267.7 um fanout 11 registers 256 split 12.9 ps: clknet_leaf_5__016529_ +11.1 ps (19), clknet_leaf_4__016529_ -1.8 ps (27)

``make LEVEL=compact clock-spread``, the same lines for release 3.0:

::

   clock_spread: 4_cts SS placement core_clk registers 15183 earliest 255.3 latest 296.3 mean 273.7 spread 41.0 middle98 31.7 ps
   clock_spread: final SS spef core_clk registers 15183 earliest 253.1 latest 295.1 mean 273.7 spread 42.0 middle98 31.2 ps
   clock_spread_compare: net clknet_leaf_13_core_clk 123.3 um fanout 15 registers 390 split 9.6 ps: clknet_leaf_26_core_clk +2.4 ps (44), clknet_leaf_22_core_clk -7.2 ps (41)

Memory hold trace
-----------------

``make LEVEL=balance memory-hold-trace`` on the final database with the views' FF parasitics, beside
release 2.0 and 3.0 (runs ``signoff_lp`` and ``signoff_compact``): the late clock arrival at each
memory's clock pin less the early clock of the register that launches its worst write-data hold
path, and the hold buffers in front of its write data.

=====================  ===========  ===========  ===========  =====  =====  =====
Memory                 Gap, 2.0     Gap, 3.0     Gap, 3.1     2.0    3.0    3.1
=====================  ===========  ===========  ===========  =====  =====  =====
column 0               44.8         33.1         13.1         68     94     0
column 1               45.3         47.4         34.4         83     94     15
column 2               47.4         44.5         34.0         36     70     15
column 3               44.9         31.6         14.3         29     18     0
column 4               26.0         26.3         8.6          2      8      0
column 5               22.0         37.6         6.8          11     138    0
column 6               26.1         27.9         8.7          1      8      0
column 7               21.0         45.0         25.4         1      24     0
validity               35.9         26.0         4.2          0      0      0
variable length        30.2         21.6         15.0         25     61     2
bank 0, high           35.4         29.3         16.5         207    183    147
bank 0, low            34.9         32.5         18.2         228    171    157
bank 1, high           15.9         33.6         32.0         168    341    171
bank 1, low            24.5         31.1         32.0         101    248    184
all                                                           960    1,458  691
=====================  ===========  ===========  ===========  =====  =====  =====

Gaps in ps. Every gap is below release 2.0's worst (47.4 ps). The page store's memories keep 147
to 184 hold buffers each at gaps of 16.5 to 32.0 ps; the clocks of their write-data registers were
not traced further.

Power
-----

``make power-breakdown`` beside release 3.0 (``build/power/breakdown_r2c_balance_r2c_compact``):

======================  ===========  ===========
Kind (mW)               Release 3.0  Release 3.1
======================  ===========  ===========
memories, clock pins    12.004       12.004
memories, other pins    2.341        2.337
clock tree              3.261        3.394
clock gates             0.173        0.175
registers               6.441        6.451
hold buffers            0.291        0.133
port buffers            0.169        0.169
logic                   5.898        5.810
spares                  0.026        0.027
memory allowance        28.100       28.100
sign-off power          58.705       58.599
======================  ===========  ===========

The hold buffers take 0.16 mW less and the logic 0.09 mW less on 0.7% less wire, and the tree
0.13 mW more.

IR drop
-------

Sign-off reads 0.64% (4.5 mV) on VDD and 0.60% on VSS, both at column 3's memory, which keeps one
strap pair of stacks, against 0.49% at a clock buffer in release 3.0. The floorplan document's
power-grid section estimates 0.3% inside a memory with the fewest stacks on top of the mesh's
0.49%, which covers the 0.15% that the worst point rose. The flow's estimate after placement reads
2.08% against 1.71% for release 3.0, with its worst point among the ingress slice's clock gates in
both, so it stays about three times sign-off's.

Global route
------------

The global route's first route leaves 4 gcell edges one track over the reserve, the stage ends with
2 and a fresh route of its database has 5, all on M6 (``make LEVEL=balance grt`` and ``grt-fresh``;
trial b10). None lies over a memory's pin strip: two lie over columns 4 and 5 at their second strap
pair and the others beside the pin edges of columns 0, 2 and 6, on logic nets that cross a column
stack. The target stays open in ``signoff/pending`` under the record's three attempts. Detailed
routing ends with no violation, and sign-off's routing and DRC checks pass.

.. figure:: signoff_balance.png

   Release 3.1, final layout at the scale of ``runs/signoff_compact.png``.

Not checked
-----------

- The split on ``clknet_leaf_14_core_clk`` was not traced further than the net: whether the moved
  memory gates or the moved placement made it long, and how the router's topology there differs
  from the estimate's, were not separated.
- The ECO's correlation was measured in the layout tool's timer, not in sign-off's (record
  ``balance_correlation``).
