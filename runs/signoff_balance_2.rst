Second layout of release 3.1
============================

Release 3.1 was laid out again at commit ``b2391ef`` from its own source copy, which mends the two
stream ports in a core reset, and signed off with the shift constraints that now time every register
behind a clock gate. ``make signoff SIGNOFF_LEVELS=balance SIGNOFF_ARGS=--record``, on the level's
four layout threads, gave ``SIGNOFF PASS r2c_balance: 28 passed`` and renewed the level's figures in
``runs/signoff.csv``; 29 of its 30 own steps passed at once and the drop-in check passed when run
again (below). The whole command took 48.6 minutes. ``signoff run signoff/r2c_balance.toml
--release`` then gave ``SIGNOFF PASS r2c_balance: 29 passed``, the record check included (19.4
minutes). The first layout is run ``signoff_balance``. The final DEF, ``7d596984aa9d``, came out the
same when the level was built again after comment changes to its settings and sign-off
configuration (commit ``99ac857``).

::

   PASS  slack        36 of 36 items passed, 430 s
   PASS  power        4 of 4 items passed, 875 s
   PASS  drc          3 of 3 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1059 s
   PASS  mutants      2 of 2 items passed, 1068 s
   SIGNOFF PASS r2c_balance: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stream ports in a core reset
----------------------------

``page_tready`` was the ingress flop ``port_ready`` and ``chunk_tvalid`` the output slice's
``out_valid``, both cleared by the synchronised core reset like the logic behind them. They
therefore fell one edge after that logic: with ``page_tvalid`` and ``chunk_tready`` held high, a
page beat was taken and a chunk beat sent at the third ``core_clk`` edge after ``core_rst_n`` fell,
the edge at which the slice and the drain are cleared. Release 3.1's patch ``eco/balance/rtl.patch``
gates both outputs with the synchronised reset (``port_ready & ~rst``, ``out_valid & ~rst``), and
the ingress takes beats and the drain counts chunks on the gated signals. Delaying the reset of the
logic behind the ports by a cycle was not taken: it needs a second reset net, a reset of its own for
the shared skid buffer's valid flop, and a cycle more of every block's reset.

Test ``reset_transfers`` (``eco/balance/bench.patch``) runs after ``core_reset`` in the same bench
run, because sign-off takes at most twelve runs. It makes 12 core resets of 4 to 6 cycles, six
mid-page and six mid-chunk, with ``page_tvalid`` and ``chunk_tready`` held high, and fails on any
beat from the third edge after the fall to the second edge after the rise, or when no reset met a
moving stream. ``make balance-bench-selftest`` runs it on release 3.0's RTL:

::

   ERROR reset_transfers: page beat taken at core_clk edge 3 after core_rst_n fell
   ERROR reset_transfers: chunk beat sent at core_clk edge 3 after core_rst_n fell
   balance-bench-selftest: PASS, test=reset_transfers fails on release 3.0's RTL

Release 3.0's RTL took a page beat at the third edge in all 12 resets and sent a chunk beat in all
6 mid-chunk resets. Release 3.1's RTL took none, and ``page_tready`` and ``chunk_tvalid`` read 0
from the third edge until after the reset. ``chunk_tlast`` is cleared at the third edge and reads 0
from the fourth. On ``build/balance/src`` the bench's 12 runs, the unit testbenches (registers,
store 20 of 20, drain 7 of 7, lane), the model's 23 tests and the four-state run passed, and
sign-off's function checks gave lines 98.9%, branches 99.0%, mutants 27 of 30 and 20 of 20
in control logic (the three survivors are those the release notes list for every level).

The register port was read for the same cause. Its request side closes at the third edge, because
the reset clears ``request_flag``. ``reg_ack`` also falls one edge after the register side enters
reset, so an acknowledge raised at the second edge is still seen at the third. That acknowledge
completes a transfer that the core side has already carried out, with its data, and the interface
gives it so (Interface, section Where requests meet); it was left as it is. The unit testbenches
accept the old port behaviour and would not catch the fault. Only the bench test does.

Shift mode through the clock gates
----------------------------------

The shift constraints held ``scan_en`` at 1 on the port. The port also drives the test enable of
every ``ICGx1`` clock gate, and OpenSTA passes no clock edge through a gate whose test enable is a
constant 1, so every register behind a gate and every scan hop into or out of one was unclocked in
shift mode. The placed-design check ran ``check_setup`` for the functional constraints alone. With
the constant on the scan flops' ``SE`` pins instead (the spare flops whose ``SE`` a tie cell drives
left out), the gates' test enables are free and timed. ``scan_en`` then reaches the 155 gates of
``core_clk`` also through its budget against ``reg_clk``, which the functional crossing bound of
1176 ps held to -4.7 ns at SS in the first trial. Those paths take the shift period as their bound,
with a written reason, named by the gates' pins: sign-off found that a bound written by port and
clock matched no path. The hand-off shift SDC is written the same way, and ``make check-placed``
runs ``check_setup`` in both modes again. Its self-test also runs the port form
(``tests/cases/check_placed_shift_port.sdc``) and must fail on the endpoints that it leaves
unconstrained.

``check_setup`` on each level's final layout (``scripts/check_placed.tcl``), with the release's
shift constraints before the change (commit ``0b935ac``) and after it:

==============================  ================================  =========
Level                           Before                            After
==============================  ================================  =========
release 1.0 ``r2c``             12,203 unconstrained endpoints    none
release 1.1 ``r2c_eco``         12,203 unconstrained endpoints    none
grade ``r2c_1g``                12,203 unconstrained endpoints    none
base ``r2c_spare``              12,203 unconstrained endpoints    none
release 1.4 ``r2c_metal``       12,203 unconstrained endpoints    none
release 2.0 ``r2c_lp``          15,037 unconstrained endpoints    none
release 3.0 ``r2c_compact``     15,037 unconstrained endpoints    none
release 3.1, second layout      15,037 unconstrained endpoints    none
==============================  ================================  =========

Sign-off's shift mode on each level, before (the figures that each level's release recorded) and
after (``signoff run signoff/LEVEL.toml --only timing --record``, on layouts byte for byte those of
the levels' runs; timing group, both modes at SS, TT and FF):

===========================  ======================  ======  =====================  ====================  =======================  ======
Level                        Shift setup SS, before  after   Shift hold FF, before  after (TT, SS)        Timed endpoints, before  after
===========================  ======================  ======  =====================  ====================  =======================  ======
release 1.0 ``r2c``          +830.9                  +830.9  +11.1                  +11.1 (+21.7, +35.6)  64,378                   64,510
release 1.1 ``r2c_eco``      +830.8                  +830.8  +11.1                  +11.1 (+21.7, +35.5)  64,386                   64,518
grade ``r2c_1g``             +580.8                  +580.8  +8.2                   +8.2 (+13.1, +25.3)   64,386                   64,518
base ``r2c_spare``           +741.5                  +741.5  +2.8                   +2.8 (+12.8, +26.2)   64,386                   64,518
release 1.4 ``r2c_metal``    +741.7                  +741.7  +2.8                   +2.8 (+12.8, +26.2)   64,394                   64,526
release 2.0 ``r2c_lp``       +787.3                  +787.3  +3.1                   +3.1 (+13.3, +27.9)   64,440                   64,595
release 3.0 ``r2c_compact``  +790.8                  +790.8  +5.9                   +5.9 (+16.8, +33.9)   64,440                   64,595
===========================  ======================  ======  =====================  ====================  =======================  ======

Setup and hold are in ps. Sign-off's own sessions had clocked the registers behind the gates before:
its shift figures are unchanged, and its timed endpoints grow by the clock gates' test enables alone
(132 gates up to release 1.4, 155 from release 2.0). What missed them were the flow's placed-design
check, which had switched ``check_setup`` off for shift mode, and the hand-off shift SDC, so that a
chip's shift-mode timing would have seen those registers as unclocked. The worst shift setup path of
every level is a path under a 1176 ps bound (a crossing, or the register reset's input in releases
1.0 and 1.1), and its worst shift hold equals its functional one.

The first layout of release 3.1 was not measured, because the second replaces it. The check on the
grade ran with the release's shift constraints, which the grade's own shift constraints source.

New layout
----------

Synthesis of release 3.1's copy gave 53,806 cells, 15,216 registers and 155 clock gates (release
3.0's netlist 53,882 cells by sign-off's count, 53,792 now). Its latest path starts at the reset
synchroniser and ends at ``chunk_tvalid``, met by 3 ps on synthesis's own estimate. In the routed
layout ``chunk_tvalid`` and ``page_tready`` meet their budgets by 118.6 and 165.8 ps at SS (an own
session on sign-off's parasitics), the path to ``chunk_tvalid`` running from the synchroniser
through four inverters and the gate, and the worst setup path is again a lane's walk recurrence.

.. list-table::
   :header-rows: 1
   :widths: 31 19 19 19 12

   * - Figure
     - Release 3.0
     - First layout
     - Second layout
     - Limit
   * - setup, func, SS
     - +80.7 ps
     - +71.7 ps
     - +75.2 ps
     - 0
   * - setup, func, TT and FF
     - +241.5, +318.7 ps
     - +257.0, +326.7 ps
     - +261.5, +324.9 ps
     - 0
   * - hold, func and shift, FF
     - +5.9 ps
     - +2.6 ps
     - +2.7 ps
     - 0
   * - hold, func and shift, TT and SS
     - +16.8, +33.9 ps
     - +10.9, +18.9 ps
     - +12.6, +29.2 ps
     - 0
   * - setup, shift, SS
     - +790.8 ps (old constraints)
     - +812.7 ps (old constraints)
     - +879.2 ps
     - 0
   * - memory gates' enables, setup at SS, hold at FF
     - +354.7, +124.4 ps
     - +274.5, +128.2 ps
     - +318.3, +144.7 ps
     -
   * - register gates' enables, setup at SS, hold at FF
     - +115.5, +99.7 ps
     - +127.5, +107.7 ps
     - +113.2, +123.5 ps
     -
   * - gcell edges over the reserve, first route, stage end
     - 11, 10
     - 4, 2
     - 17, 15
     - none
   * - the same, fresh global route
     - 10
     - 5
     - 25
     - none
   * - DRC violations
     - 0
     - 0
     - 0
     - 0
   * - power, workload at TT
     - 58.7 mW
     - 58.6 mW
     - 58.8 mW
     - 65.0 mW
   * - static IR drop, worst rail
     - 0.49%, 3.4 mV
     - 0.64%, 4.5 mV
     - 0.65%, 4.5 mV
     - 2%
   * - hold buffers: tree, global route, ECO
     - 2,563: 1,041, 1,450, 72
     - 1,051: 588, 381, 82
     - 1,051: 750, 242, 59
     - release 2.0's 1,591
   * - hold buffers in front of memory write data, on scan paths
     - 1,458, 92
     - 691, 30
     - 599, 38
     - release 2.0's 960
   * - worst memory clock gap at FF
     - 47.4 ps (column 1)
     - 34.4 ps (column 1)
     - 32.0 ps (bank 0, high)
     - release 2.0's 47.4 ps
   * - clock skew at the registers, SS, TT, FF
     - 42.0, 29.9, 27.8 ps
     - 52.7, 50.6, 52.4 ps
     - 74.5, 57.9, 49.8 ps
     -
   * - insertion at the registers, SS, TT, FF
     - 273.7, 207.7, 171.1 ps
     - 286.0, 218.1, 180.4 ps
     - 285.2, 216.0, 177.8 ps
     -
   * - free M7 tracks of the abstract
     - 1,363 of 3,675 (37.1%)
     - 1,372 of 3,675 (37.3%)
     - 1,381 of 3,675 (37.6%)
     - a third
   * - routed wirelength
     - 1,033,486 um
     - 1,025,859 um
     - 1,052,957 um
     -
   * - spare clusters, spares
     - 26, 756
     - 27, 786
     - 29, 842
     -
   * - SLVT share of the final instances
     - 2.7%
     - 3.0%
     - 3.2%
     - 32%
   * - page time, line fetch
     - 293, 3 cycles
     - 293, 3 cycles
     - 293, 3 cycles
     - 320, 3
   * - final DEF sha256
     - ``e5994839ad2b``
     - ``bbb9da0081df``
     - ``7d596984aa9d``
     -

Release 3.1's first layout is run ``signoff_balance``. Skew and insertion come from ``make
LEVEL=balance views-compare`` as before (spread and mean of the registers' late arrivals of
``core_clk``). The memories' clock pins arrive at 236.6 to 281.8 ps at SS, and their mean is 11.5 to
22.5 ps ahead of the registers'. The pins, layers and M7 stripes equal release 3.0's
(``make balance-check-dropin``), and the scan chains shift (16 chains, 15,216 flops).

What failed or went unchecked
-----------------------------

* The global route ends with 15 gcell edges one track over the reserve (17 after the first route),
  and a fresh route of the same database finds 25, against 2 and 5 in the first layout. At the
  stage's end 8 are horizontal at the pin edges of bank 1's low memory and of columns 0, 2 and 6,
  and 7 vertical among the cells west of bank 1's high memory (``make LEVEL=balance
  congestion-nets``). The two gates changed the netlist, and the placement moved with it. No attempt
  was made on the overflow in this change; the target stays in ``signoff/pending`` with these
  figures, and the detailed route is clean.
* The skew at the registers rose again, to 74.5 ps at SS (first layout 52.7, release 3.0 42.0),
  while setup at SS improved by 3.5 ps. ``make LEVEL=balance clock-spread`` reads 56.5 ps of spread
  on the placement estimate at every stage from the tree on (first layout 40.3) and 74.5 ps on the
  final SPEF, with no net that dominates (the largest split is 12.5 ps, on
  ``clknet_leaf_0_core_clk``). So the tree itself came out wider on this placement; why was not
  traced.
* ``balance-check-dropin`` failed in the first pass of ``make signoff``, because release 3.0's
  abstract, its reference, was being built beside it in the same build folder. Run again once it was
  built: ``check_dropin: PASS``.
* Release 1.4's layout built with the user's Python 3.11 first on the path came out as
  ``3e3a27a94688``, the known dependence of its metal-only stage; it was built again with
  ``/usr/bin/python3`` (3.13) to ``d2051669fcea`` before its shift sign-off.
* A CI run of ``99ac857`` failed the early sign-off of the grade, the base, release 1.4 and release
  3.0, whose synthesized netlists have no scan flop: the empty case analysis matched no path in
  sign-off's exception check. Commit ``b7bef65`` sets it only where scan flops exist, and CI then
  passed, 74 of 74 steps in 25.9 minutes, and again on ``62aff61`` in 29.6 minutes.
* Release 1.4's first shift sign-off with the new constraints failed setup at SS by 3.6 ns on
  ``scan_en`` to ``spare_c12_sdfhx1_0/SE``: its metal change put that spare flop on chain 2, and
  leaving every spare flop out of the constant by name had freed its ``SE``. Commit ``62aff61``
  leaves out only the spare flops whose ``SE`` a tie cell drives. Releases 2.0 and 3.0 were signed
  off again in shift mode with the constraints of ``b2391ef``, which hold the same pins; releases
  1.0, 1.1 and 1.4, the grade and the base with those of ``62aff61``. Release 3.1's timing group
  ran again with the constraints of ``b7bef65`` (``signoff run --only timing``) and gave the same
  figures, and its layout built again with them came out as ``7d596984aa9d``, with the hand-off
  SDC read back within 2.6 ps.
* No fresh clone was built for this change, and the earlier levels were signed off again in the
  timing group only. Their other checks are unchanged by the change and were not run.
