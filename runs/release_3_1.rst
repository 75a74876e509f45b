Release 3.1
===========

Release 3.1 is release 3.0 with the balanced level ``r2c_balance`` (records ``balance_trials``,
``balance_correlation`` and ``signoff_balance``). It was judged by a release run in a fresh clone of
commit ``2201aed`` with an empty build folder and an empty home, on a machine of 15 cores and 48 GB.
Its code is that of run ``signoff_balance``'s commit ``3aad9cb``; the commits between are records,
documents and CI. The path put the machine's ``/usr/bin/python3`` (3.13) first, through a folder
that holds only that link, and the other tools as on the machine's default path, Verilator 5.046
among them. The clone has no copy of the locked specification beside it, so sign-off's lock check
did not apply there; CI runs it.

A first start of the release run, on commit ``6e6b33f`` with the same code, was cut off when the
machine shut down during release 1.4's sign-off; its folder went with the machine, so none of its
figures stand here. In that start, release 1.0's sign-off, run beside release 3.1's, had been
stopped by the kernel for lack of memory, so this run signed the levels off one after another.

``make`` built every hand-off view of the eight levels from the RTL in 67.4 minutes (4,044 s), from
its 11th to its 33rd minute beside a CI run of the same commit (70 of 70 steps passed, 22.6
minutes), with the spare lists and the RTL of releases 2.0, 3.0 and 3.1 in their views (``release
RTL: 28 files in build/balance/views/rtl, listed in build/balance/views/r2c.f``). Every final DEF
came out byte for byte that of its run:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
release 1.4             ``d2051669fcea``    run ``signoff_metal``
release 2.0             ``304798d81769``    run ``signoff_lp``
release 3.0             ``e5994839ad2b``    run ``signoff_compact``
release 3.1             ``bbb9da0081df``    run ``signoff_balance``
======================  ==================  ===========================================

Sign-off then ran one command after another:

====================================================  ========  ==============================================
Command                                               Time      Result
====================================================  ========  ==============================================
``make signoff SIGNOFF_LEVELS=balance``, recorded     34.7 min  SIGNOFF PASS, 27 passed; 30 of 30 own steps
``signoff run signoff/r2c_balance.toml --release``    22.6 min  SIGNOFF PASS, 28 passed
``make signoff SIGNOFF_LEVELS=compact``               40.7 min  SIGNOFF PASS, 28 passed; 28 of 28 own steps
``make signoff SIGNOFF_LEVELS=lp``                    37.3 min  SIGNOFF PASS, 28 passed; 29 of 29 own steps
``make signoff SIGNOFF_LEVELS=eco``                   23.3 min  SIGNOFF PASS, 29 passed; 15 of 15 own steps
``make signoff SIGNOFF_LEVELS=release``               19.9 min  SIGNOFF PASS, 28 passed; 17 of 17 own steps
``make signoff SIGNOFF_LEVELS=grade``                 25.7 min  SIGNOFF PASS, 28 passed; 19 of 19 own steps
``make signoff SIGNOFF_LEVELS=spare``                 26.6 min  SIGNOFF PASS, 28 passed; 24 of 24 own steps
``make signoff SIGNOFF_LEVELS=metal``                 35.5 min  SIGNOFF PASS, 29 passed; 27 of 27 own steps
====================================================  ========  ==============================================

The release bars and release 3.0's sign-off ran beside two CI runs of later commits: one of
``e91a07c``, stopped after its check of the test cases had failed on the clock-spread comparison's
new cases, and the passing one of ``1afa705`` (71 of 71 steps, 25.6 minutes); both took cores from
them. The sign-off of every level began with its layout step, which found every stage up to date,
and after the last sign-off the eight final DEF files hashed as after ``make``. The whole run took
5.6 hours (20,054 s); the seven earlier levels passed all 159 of their own steps.

The recorded run wrote release 3.1's rows of ``runs/signoff.csv`` with the figures of run
``signoff_balance``, so the file did not change. The release bars on release 3.1:

::

   PASS  routing      6 of 6 items passed, 816 s
   PASS  gatesim      24 of 24 items passed, 1013 s
   PASS  drc          3 of 3 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1066 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 die_area_um2=37550 core_area_um2=36701
            cell_area_um2=10655 wire_length_um=1.0259e+06 power_mw=58.599 period_ns=1.176
   SIGNOFF PASS r2c_balance: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The project's own pending row, ``r2c_balance_global_route`` (the global route's 2 gcell edges over
the reserve at the stage's end and 5 fresh), is not a sign-off check, and sign-off's routing check,
which judges the detailed route, passed. The mutants that survive the top-level testbench are the
three of every level (release notes, section Open items of earlier releases), which unit testbenches
catch.
