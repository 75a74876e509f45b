Runs
====

Each run that decided something, or failed, has a record beside this file. A commit followed by
``+`` means that the run read RTL of the working tree on top of that commit, and the record gives
the first digits of the sha256 of ``rtl/*.sv`` concatenated in name order. Synthesis slack is
taken with ideal clocks before any buffering, and areas include the 14 macros. Slack and hold in the
layout rows are sign-off's where it ran (setup at SS, hold at FF, the worst of both modes), else the
flow's, and the DRC count gives the router's violations and then the deck's markers beyond those of
stock blocks.

===================  ========  ===================  ==========  ==========  ======  ========  =========  ==========  ======
Run                  Commit    Stage reached        WNS         TNS         Hold    Overflow  DRC count  Area        Cells
===================  ========  ===================  ==========  ==========  ======  ========  =========  ==========  ======
early_sdc            58db3e3+  synthesis, early     -140 ps     -5.9 ns     n/a     n/a       n/a        10,003 um2  19,414
                               sign-off
lanes_trial, 4       82d8595+  synthesis            -93 ps      -5.3 ns     n/a     n/a       n/a        21,288 um2  54,704
lanes_trial, 3       82d8595+  synthesis            -115 ps     -5.7 ns     n/a     n/a       n/a        19,935 um2  45,651
lanes_trial, 4       ff94228   synthesis            -152 ps     -15.6 ns    n/a     n/a       n/a        21,185 um2  53,927
lanes_trial, 3       ff94228   synthesis            -104 ps     -10.9 ns    n/a     n/a       n/a        19,825 um2  44,889
xcheck_reset         82d8595+  RTL simulation       n/a         n/a         n/a     n/a       n/a        n/a         n/a
place_density, 0.45  b67591f+  placement            +52 ps      0           n/a     383       n/a        23,524 um2  66,493
place_density, 0.60  b67591f+  placement            +87 ps      0           n/a     140       n/a        23,390 um2  64,069
place_density, 0.70  b67591f+  placement            +38 ps      0           n/a     517       n/a        23,355 um2  63,709
place_first          b67591f+  placement            +68 ps      0           n/a     160       n/a        23,367 um2  63,246
place_second         82d8595+  placement            +73 ps      0           n/a     167       n/a        23,232 um2  62,426
cts_first            73b62db   clock tree           +36 ps      0           +14 ps  n/a       n/a        n/a         n/a
route_first          73b62db   GDS, quick           +35 ps      0           +11 ps  488       0          24,377 um2  n/a
                               sign-off
route_second         73b62db   global route         +57 ps      0           +15 ps  63        n/a        n/a         n/a
signoff_first        73b62db   whole sign-off       +93 ps      0           +17 ps  63        0 / 279    24,274 um2  74,873
signoff_second       73b62db   whole sign-off,      +68 ps      0           +10 ps  37        0 / 0      24,122 um2  72,006
                               SIGNOFF PASS
signoff_clean        0203d90   whole sign-off,      +68 ps      0           +10 ps  37        0 / 0      24,122 um2  72,006
                               SIGNOFF PASS
route_third, base    7a45a32   global route         +49 ps      0           +11 ps  10        n/a        n/a         n/a
route_third, 4       7a45a32+  global route         +18 to      0           +6 to   12 to 37  n/a        n/a         n/a
attempts                                            +24 ps                  +12 ps
hold_restitch,       7a45a32+  global route         +17 ps      0           +12 ps  28        n/a        n/a         n/a
delay cells for
hold only
signoff_rehearsal    68f205e+  whole sign-off,      +66 ps      0           +11 ps  10        0 / 0      23,425 um2  63,307
                               FAIL (record,
                               views' SPEF)
signoff_third        47450aa   whole sign-off,      +66 ps      0           +11 ps  10        0 / 0      23,425 um2  63,307
                               SIGNOFF PASS
release_trial        0fd5724   make, make signoff,  +66 ps      0           +11 ps  10        0 / 0      23,425 um2  63,307
                               release run; make
                               wrote no SDC
release_1_0          b27d6ca   make, make signoff,  +66 ps      0           +11 ps  10        0 / 0      23,425 um2  63,307
                               release run,
                               SIGNOFF PASS
eco_overflow_irq     8f2cf61   ECO on release 1.0,  +66 ps      0           +11 ps  n/a       0 / 0      23,433 um2  63,398
                               whole sign-off of
                               the ECO, SIGNOFF
                               PASS
release_1_1          adc1a84   make signoff of      +66 ps      0           +11 ps  10 / n/a  0 / 0      23,433 um2  63,398
                               both releases,
                               make, release run
                               of the ECO, SIGNOFF
                               PASS
grade_trial          bbaa4cb+  synthesis and        -3.4 ps     -3.4 ps     -8 ps   174       n/a        n/a         61,523
                               placement, 1 GHz
                               grade
route_1g_first       eb7dcf7+  global route, 1 GHz  +38.1 to    0           +6 to   38 to 0   n/a        n/a         n/a
                               grade, 8 variants    +40.2 ps                +12 ps
signoff_1g           b177912   whole sign-off of    +41 ps      0           +8 ps   2 / 0     0 / 0      23,614 um2  65,116
                               the 1 GHz grade,
                               SIGNOFF PASS
release_1_2          d77bdba   make, make signoff   +66, +66,   0           +11,    10 / n/a  0 / 0      23,425,     63,307,
                               of three levels,     +41 ps                  +11,    / 0                  23,433,     63,398,
                               release run of the                           +8 ps                        23,614 um2  65,116
                               grade, SIGNOFF PASS
spare_plan           ad9361a+  synthesis and        +18.6 ps    0           n/a     n/a       n/a        n/a         61,531
                               placement, spare
                               plan's trial
spare_first, first   ad9361a+  whole sign-off,      +38.4 ps    0           +11 ps  1 / 0     0 / 0      n/a         65,221
                               spare-cell base,
                               FAIL (record only)
spare_first, second  5914c2a   quick sign-off       +78.8 ps    0           -4 ps   2 / 2     0          n/a         n/a
spare_first, 4       5914c2a+  global route         +28.9 to    0           +6 to   2 / 0 to  n/a        n/a         n/a
attempts                                            +50.6 ps                +10 ps  2 / 2
signoff_spare        e3fd1a0   whole sign-off of    +86 ps      0           +3 ps   2 / 0     0 / 0      23,633 um2  65,316
                               the spare-cell
                               base, SIGNOFF PASS
spare_map            e3fd1a0   mapping trial on     n/a         n/a         n/a     n/a       n/a        n/a         n/a
                               the base
release_1_3          31d5f55   make, make signoff   +66, +66,   0           +11,    as the    0 / 0      as the      as the
                               of four levels,      +41, +86                +11,    runs                 runs        runs
                               release run of the   ps                      +8, +3  before               before      before
                               base, SIGNOFF PASS                           ps
metal_stage, 1       6608338+  whole sign-off of    -933 ps     n/a         +3 ps   n/a       0 / 0      n/a         n/a
                               the metal-only ECO,
                               slew fails
metal_stage, 3       6608338+  whole sign-off,      +22 ps      0           +3 ps   n/a       0 / 0      n/a         n/a
                               equivalence fails
metal_stage, 4       6608338+  whole sign-off, no   +21 ps      0           +3 ps   n/a       0 / 0      n/a         n/a
                               record yet
signoff_metal        ba419f3   whole sign-off of    +36 ps      0           +3 ps   n/a       0 / 0      23,633 um2  65,316
                               the metal-only
                               ECO, SIGNOFF PASS
release_1_4          ba419f3   make, make signoff   +66, +66,   0           +11,    as the    0 / 0      as the      as the
                               of five levels,      +41, +86,               +11,    runs                 runs        runs
                               release run of       +36 ps                  +8,     before               before      before
                               ``r2c_metal``,                               +3,
                               SIGNOFF PASS                                 +3 ps
power_base           ba10417   breakdown of         n/a         n/a         n/a     n/a       n/a        n/a         n/a
                               ``signoff_spare``,
                               workload shares
lp_levers, lever 1   ba10417   global route,        +36 ps      0           +10 ps  4         n/a        n/a         64,294
                               memory clock gates
lp_levers, levers    ecc7554   global route, and    +31 ps      0           +9 ps   1         n/a        n/a         65,487
1 and 2                        register gates
lp_levers, levers    4aadd14   global route, and    +51 ps      0           +1 ps   3         n/a        n/a         63,344
1 to 3                         the hold repair
signoff_lp           73128db   whole sign-off of    +112 ps     0           +3 ps   3 / 3     0 / 0      23,614 um2  63,372
                               release 2.0,
                               SIGNOFF PASS
release_2_0          73128db   make, make signoff   as the      0           as the  as the    0 / 0      as the      as the
                               of six levels,       runs                    runs    runs                 runs        runs
                               release run of       before,                 before
                               ``r2c_lp``,          +112 ps                 and
                               SIGNOFF PASS                                 +3 ps
compact_trials, 1    80b3ff2   global route,        +41 ps      0           -3 ps   45        n/a        n/a         n/a
                               three-high stacks
compact_trials, 3    80b3ff2   global route,        +46 ps      0           +1 ps   24        n/a        n/a         n/a
                               release 2.0's
                               arrangement
compact_trials, 4    61a197c   global route, the    +44 ps      0           +0 ps   4 / 2     n/a        n/a         n/a
                               band
compact_trials, 15   5561c41   global route, pairs  +26 ps      0           +0 ps   7         n/a        n/a         n/a
                               at the east edge
compact_trials, 17   78eebf3   global route,        +39 ps      0           +1 ps   6 / 3     n/a        n/a         n/a
                               memory gates one
                               level up
compact_trials, 19   78eebf3   global route, no     +55 ps      0           +1 ps   4 / 1     n/a        n/a         n/a
                               grid stacks over
                               memories
signoff_compact      4954e44   whole sign-off of    +81 ps      0           +6 ps   11 / 10   0 / 0      23,850 um2  66,962
                               release 3.0,
                               SIGNOFF PASS
release_3_0          3381dd2   make, make signoff   as the      0           as the  as the    0 / 0      as the      as the
                               of seven levels,     runs                    runs    runs                 runs        runs
                               release run of       before
                               ``r2c_compact``,
                               SIGNOFF PASS
balance_trials, b1   cfc0e5b   global route,        +48 ps      0           +0 ps   4 / 3     n/a        n/a         n/a
                               memory gates
                               balanced
balance_trials, b3   cfc0e5b   global route, no     +51 ps      0           +0 ps   2 / 2     n/a        n/a         n/a
                               stacks on pin
                               strips
balance_trials, b8   cfc0e5b   global route, gates  +60 ps      0           +1 ps   4 / 2     n/a        n/a         n/a
                               and rule estimates
balance_trials, b10  cfc0e5b   global route, b8     +48 ps      0           +1 ps   4 / 2     n/a        n/a         n/a
                               and the strip
balance_correlation  3aad9cb   hold correlation of  n/a         n/a         n/a     n/a       n/a        n/a         n/a
                               the ECO and the
                               views
signoff_balance      3aad9cb   whole sign-off of    +72 ps      0           +3 ps   4 / 2     0 / 0      23,646 um2  64,626
                               release 3.1,
                               SIGNOFF PASS
release_3_1          2201aed   make, make signoff   as the      0           as the  as the    0 / 0      as the      as the
                               of eight levels,     runs                    runs    runs                 runs        runs
                               release run of       before
                               ``r2c_balance``,
                               SIGNOFF PASS
signoff_balance_2    b2391ef   whole sign-off of    +75 ps      0           +3 ps   17 / 15   0 / 0      23,708 um2  65,227
                               release 3.1's
                               second layout,
                               SIGNOFF PASS
signoff_balance_2,   b2391ef   timing group of the  in the      0           in the  n/a       n/a        n/a         n/a
earlier levels                 seven earlier        record                  record
                               levels, shift mode
                               signed off again
===================  ========  ===================  ==========  ==========  ======  ========  =========  ==========  ======

The layout runs from ``cts_first`` on read the RTL of ``73b62db`` unchanged. From ``route_third`` on
the cells column counts the instances apart from taps, fill and decap (``make hold-census``). ``signoff.csv`` is generated by ``signoff
run signoff/r2c.toml --record`` (``make signoff SIGNOFF_ARGS=--record``) and holds the figures of
``signoff_third``, to which later sign-off runs are held. Its rows named ``r2c_eco`` come from
``signoff run signoff/r2c_eco.toml --record`` in run ``eco_overflow_irq``. The ECO's global route
is incremental and reports no overflow of its own, so its overflow column reads n/a, and in
``release_1_1`` the column gives release 1.0's global route and then the ECO's. The rows named
``r2c_1g`` come from ``signoff run signoff/r2c_1g.toml --record`` on the layout of run
``signoff_1g``; in the grade's rows the overflow column gives the first global route and the end of
the global-route stage, and from ``route_1g_first`` on the setup column of a variant range is the
router's estimate.
The rows named ``r2c_spare`` come from ``signoff run signoff/r2c_spare.toml --record`` on the layout
of run ``signoff_spare``. In the base's rows the overflow column gives the first global route and the
end of the global-route stage, as for the grade; a fresh global route of ``signoff_spare``'s
global-route database finds 2 edges (run record ``spare_first``). ``spare_first, second`` was
stopped after the quick sign-off of the ECO stage, and its hold is that sign-off's, before repair.
The rows named ``r2c_metal`` come from ``make signoff SIGNOFF_LEVELS=metal SIGNOFF_ARGS=--record`` in
release run ``release_1_4``, whose layout is run ``signoff_metal``'s. The metal-only ECO routes its
changed nets alone, with every other net held, so its overflow column reads n/a; that route ends
with one gcell edge one track over its reserve, and detailed routing with only the markers at the
branches' taps (run record ``metal_stage``). Trial 2 of ``metal_stage`` was judged by the flow's extraction alone
and has no row; trial 5 is run ``signoff_metal``.
The rows named ``r2c_lp`` come from ``make signoff SIGNOFF_LEVELS=lp SIGNOFF_ARGS=--record`` in
release run ``release_2_0``, whose layout is run ``signoff_lp``'s. In the power-recovery level's rows
the overflow column gives the end of the global-route stage (and, for ``signoff_lp``, the first
route then the end); a fresh global route of ``signoff_lp``'s database finds 2 edges. The cells
column of the ``lp_levers`` trials counts the instances after global routing.
The rows named ``r2c_compact`` come from ``make signoff SIGNOFF_LEVELS=compact SIGNOFF_ARGS=--record``
in release run ``release_3_0`` (its first run, at ``4954e44``; the second, at ``3381dd2``, wrote the
same figures), whose layout is run ``signoff_compact``'s. In the area-recovery level's rows the
overflow column gives the first global route, and where a second figure follows, the end of the
global-route stage (trial 4's from its repetition at ``5561c41``); a fresh global route of
``signoff_compact``'s database finds 10 edges. Its trials ran to global route alone, with the flow's
slacks, and run record ``compact_trials`` gives all twenty-three.
The rows named ``r2c_balance`` come from ``make signoff SIGNOFF_LEVELS=balance SIGNOFF_ARGS=--record``
in run ``signoff_balance``, and release run ``release_3_1`` wrote the same figures. In the balanced
level's rows the overflow column gives the first global route and the end of the global-route
stage; a fresh global route of ``signoff_balance``'s database finds 5 edges. Its trials ran to
global route alone, with the flow's slacks, and run record ``balance_trials`` gives all eleven.
Run ``signoff_balance_2`` laid release 3.1 out again from its own netlist and renewed the level's
rows with ``make signoff SIGNOFF_LEVELS=balance SIGNOFF_ARGS=--record``; a fresh global route of its
database finds 25 edges. It also renewed the timing figures of the seven earlier levels with
``signoff run signoff/LEVEL.toml --only timing --record`` after the shift constraints changed.
