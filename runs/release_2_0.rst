Release 2.0
===========

The release run, in a fresh clone of commit ``73128db`` with an empty build folder and an empty
home, on a machine of 15 cores and 48 GB with the layout stages on 8 threads and the machine's
``/usr/bin/python3`` (3.13): ``make``, then ``make signoff SIGNOFF_LEVELS=lp
SIGNOFF_ARGS=--record``, then ``signoff run signoff/r2c_lp.toml --release``, then ``make signoff
SIGNOFF_LEVELS="release eco grade spare metal"``. Release 2.0 is release 1.4 with the
power-recovery level ``r2c_lp`` (records ``power_base``, ``lp_levers`` and ``signoff_lp``). The
clone has no copy of the locked specification beside it, so sign-off's lock check did not apply in
this run; CI runs it.

``make`` built every hand-off view of the six levels from the RTL in 32.4 minutes (a CI run of the
same commit shared the machine for 18 of them), with the spare lists of the base, of release 1.4
and of release 2.0. The five final DEF files of the earlier releases came out byte for byte equal
to those of their runs, although the clock-tree, global-route and ECO hooks that release 2.0
extends run again for every level:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
release 1.4             ``d2051669fcea``    run ``signoff_metal``
release 2.0             ``304798d81769``    new (run ``signoff_lp``), equal to the
                                            working tree's run ``try_lp3``
======================  ==================  ===========================================

``make signoff SIGNOFF_LEVELS=lp SIGNOFF_ARGS=--record`` rebuilt nothing and ran the level's 29
steps in 22.1 minutes, every one passing, and wrote the level's 15 rows of ``runs/signoff.csv``
(run ``signoff_lp``):

::

   SIGNOFF PASS r2c_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   lp-signoff PASS 670 s
   lp-check-handoff-sdc PASS 22 s
   lp-views-compare PASS 16 s
   lp-scan-shift PASS 5 s
   lp-check-dropin PASS 4 s
   lp-check-spares PASS 6 s
   lp-check-spares-selftest PASS 4 s
   lp-gates-bench PASS 171 s
   lp-gates-bench-selftest PASS 171 s
   lp-check-memory-gates PASS 3 s
   lp-check-memory-gates-selftest PASS 0 s
   lp-power-estimate PASS 116 s
   lp-power-estimate-selftest PASS 28 s
   lp-power-breakdown PASS 3 s
   power-breakdown-selftest PASS 0 s

The other 14 steps (layout, four-state run, floorplan, placed design, chains, macros in netlist and
GDS, M7, abstract, the hand-off SDC's and models' self-tests, SLVT, hold census and paths) passed
too. The release bars then held:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c_lp: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/r2c_lp.toml --release`` took 11.5 minutes with nothing pending.

``make signoff SIGNOFF_LEVELS="release eco grade spare metal"`` then ran the five earlier levels
in 80.1 minutes (a CI run of the commit after the release's records shared the machine for 20 of
them), every one of their 102 steps passing, with the sign-off command holding each configuration's
figures to its rows of ``runs/signoff.csv``:

::

   SIGNOFF PASS r2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   == make signoff, levels release eco grade spare metal, 8 layout threads, 15 cores

Release 1.0 ran 17 steps, the ECO 15, the grade 19, the base 24 and release 1.4 27, as in run
``release_1_4``. The whole run took 2 hours 26 minutes.

CI (``.ci/run`` on a clean checkout with an empty home and a copy of the locked specification)
passed 61 of 61 steps on commit ``73128db`` in 17.8 minutes, while the release run's ``make``
shared the machine, and on commit ``ecdee22`` in 20.0 minutes beside the earlier levels' sign-off.
On commit ``5d7d154``, which records this run, it passed 61 of 61 in 18.9 minutes with the machine
to itself; the build folder then held 5.8 GB. An earlier CI run of that commit failed 27 steps
after 11 minutes, placement first (after 5 s) and then the other levels' synthesis and every step
after them, while this release run's clone held 42 GB and the disk had 2.3 GB free; the same commit
passed once the clone's build was removed. The part of that run's log that was read does not show
the failing write itself.
