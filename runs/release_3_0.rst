Release 3.0
===========

The release run, in a fresh clone of commit ``4954e44`` with an empty build folder and an empty
home, on a machine of 15 cores and 48 GB with the machine's ``/usr/bin/python3``: ``make``, then
the levels' ``make signoff``. Release 3.0 is release 2.0 with the area-recovery level
``r2c_compact`` (records ``compact_floorplan``, ``compact_trials`` and ``signoff_compact``). The clone
has no copy of the locked specification beside it, so sign-off's lock check did not apply in this
run; CI runs it.

``make`` built every hand-off view of the seven levels from the RTL in 45.6 minutes (2,735 s), with
the spare lists of the base and releases 1.4, 2.0 and 3.0, and the RTL of releases 2.0 and 3.0 in
their views (``release RTL: 28 files in build/lp/views/rtl, listed in build/lp/views/r2c.f``, and
the same for ``build/compact``). The six final DEF files of the earlier releases came out byte for
byte equal to those of their runs, although the ECO, the hand-off SDC and the spare planner that
release 3.0 changed ran again for every level:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
release 1.4             ``d2051669fcea``    run ``signoff_metal``
release 2.0             ``304798d81769``    run ``signoff_lp``
release 3.0             ``e5994839ad2b``    new (run ``signoff_compact``), equal to the
                                            working tree's run of the same commit
======================  ==================  ===========================================

``make signoff SIGNOFF_LEVELS=compact SIGNOFF_ARGS=--record`` rebuilt nothing and ran the level's
sign-off with every check passing, and wrote the level's 15 rows of ``runs/signoff.csv`` (run
``signoff_compact``):

::

   SIGNOFF PASS r2c_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 die_area_um2=37550
            power_mw=58.705 setup_slack_ns=0.08072 hold_slack_ns=0.005855

It took three starts. The first put ``/usr/bin`` ahead on the path, whose Verilator 5.032 writes a
coverage file that sign-off's coverage reader could not read (``KeyError('t')``, a traceback in
``build/signoff/r2c_compact/coverage.traceback``); with the machine's default path (Verilator 5.046)
coverage passed. The second ran beside the sign-off of the earlier levels and CI, and the kernel
killed sign-off's Python for lack of memory (load 55). The third ran alone.

The six earlier levels' ``make signoff`` was started in two groups beside it on the second start
and stopped when memory ran out; it was not started again, for lack of time, and stays open. Their
layouts are byte for byte those of their signed-off runs, and the one view that release 3.0 changed
for them, the hand-off SDC, was rebuilt and read back within tolerance for every level in the
working tree before the release (``check-handoff-sdc`` of each level, against a fresh timing-only
sign-off for releases 1.4 and 2.0). Of the level's own 28 steps, 27 passed in 28.7 minutes; the power breakdown refused a cell's
internal power of -2.5e-16 W, and accepts it since commit ``ec759d7``. The release bars
(``signoff run signoff/r2c_compact.toml --release``) were started after it and had not finished when
this record was written, so they stay open.
