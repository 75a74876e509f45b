Release 3.0
===========

Release 3.0 is release 2.0 with the area-recovery level ``r2c_compact`` (records
``compact_floorplan``, ``compact_trials`` and ``signoff_compact``). It was judged by two release
runs, each in a fresh clone with an empty build folder and an empty home, on a machine of 15 cores
and 48 GB. The clones have no copy of the locked specification beside them, so sign-off's lock
check did not apply there; CI runs it.

Second run, commit ``3381dd2``
------------------------------

The second run is the release's: ``make``, then ``make signoff SIGNOFF_LEVELS=compact
SIGNOFF_ARGS=--record``, ``signoff run signoff/r2c_compact.toml --release`` and each earlier
level's ``make signoff``, one after another, in a fresh clone of commit ``3381dd2``. Its code is that
of the first run's commit ``4954e44`` with the power breakdown's fix (``ec759d7``), the memory hold
trace (``0c3447b``, ``ba4e07d``), two trial options that no level sets (``24a61c0``) and the global
route's stage-end report (``78eebf3``); the rest is records and documents. The path put the
machine's ``/usr/bin/python3`` (3.13) first, through a folder that holds only that link, and the
other tools as on the machine's default path, Verilator 5.046 among them. An earlier start of the
same run on the user's Python 3.11 built release 1.4's final DEF as ``3e3a27a94688``, not
``d2051669fcea``: its metal-only stage chooses spares by floating-point sums whose last digit
differs between those versions (release notes, section Open items of earlier releases). That start
was stopped after ``make`` and the run started again. The whole run took 3.2 hours (11,487 s).

``make`` built every hand-off view of the seven levels from the RTL in 45.1 minutes (2,703 s), with
the spare lists and the RTL of releases 2.0 and 3.0 in their views (``release RTL: 28 files in
build/compact/views/rtl, listed in build/compact/views/r2c.f``). Every final DEF came out byte for
byte that of its run:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
release 1.4             ``d2051669fcea``    run ``signoff_metal``
release 2.0             ``304798d81769``    run ``signoff_lp``
release 3.0             ``e5994839ad2b``    run ``signoff_compact`` and the first release run
======================  ==================  ===========================================

Sign-off, one level after another:

==================================================  ========  ===========================================
Command                                             Time      Result
==================================================  ========  ===========================================
``make signoff SIGNOFF_LEVELS=compact``, recorded   28.6 min  SIGNOFF PASS, 27 passed; 28 of 28 own steps
``signoff run signoff/r2c_compact.toml --release``  13.8 min  SIGNOFF PASS, 28 passed
``make signoff SIGNOFF_LEVELS=lp``                  22.6 min  SIGNOFF PASS, 28 passed; 29 of 29 own steps
``make signoff SIGNOFF_LEVELS=release``             13.0 min  SIGNOFF PASS, 28 passed; 17 of 17 own steps
``make signoff SIGNOFF_LEVELS=eco``                 13.8 min  SIGNOFF PASS, 29 passed; 15 of 15 own steps
``make signoff SIGNOFF_LEVELS=grade``               14.1 min  SIGNOFF PASS, 28 passed; 19 of 19 own steps
``make signoff SIGNOFF_LEVELS=spare``               15.4 min  SIGNOFF PASS, 28 passed; 24 of 24 own steps
``make signoff SIGNOFF_LEVELS=metal``               25.3 min  SIGNOFF PASS, 29 passed; 27 of 27 own steps
==================================================  ========  ===========================================

The recorded run wrote the level's rows of ``runs/signoff.csv`` with the figures that the first run
had recorded, so the file did not change. The release bars on release 3.0:

::

   PASS  routing      6 of 6 items passed, 574 s
   PASS  drc          3 of 3 items passed, 592 s
   PASS  gatesim      24 of 24 items passed, 603 s
   PASS  ir           2 of 2 items passed, 613 s
   PASS  mutants      2 of 2 items passed, 638 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 die_area_um2=37550 core_area_um2=36701
            cell_area_um2=10859 wire_length_um=1.0335e+06 power_mw=58.705 period_ns=1.176
   SIGNOFF PASS r2c_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own pending row, ``r2c_compact_global_route`` (the global route's 10 gcell edges over
the reserve), is not a sign-off check, and sign-off's routing check, which judges the detailed
route, passed. The mutants that survive the top-level testbench are the three of every level
(release notes, section Open items of earlier releases), which unit testbenches catch.

First run, commit ``4954e44``
-----------------------------

The first run built every view of the seven levels in 45.6 minutes with the same seven final DEF
files, and ``make signoff SIGNOFF_LEVELS=compact SIGNOFF_ARGS=--record`` gave ``SIGNOFF PASS
r2c_compact: 27 passed`` and wrote the level's 15 rows of ``runs/signoff.csv``; 27 of the 28 own
steps passed, and the power breakdown refused a cell's internal power of -2.5e-16 W, which it
accepts since commit ``ec759d7``. It took three starts: the first put ``/usr/bin`` ahead on the
path, whose Verilator 5.032 writes a coverage file that sign-off's coverage reader could not read
(``KeyError('t')``); the second ran beside the earlier levels' sign-off and CI, and the kernel
killed sign-off's Python for lack of memory (load 55); the third ran alone. The release bars and
the six earlier levels' sign-off did not finish in that session; the second run above ran them.
