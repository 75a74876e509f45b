Release 1.4
===========

The release run, in a fresh clone of commit ``ba419f3`` with an empty build folder and an empty
home, on a machine of 15 cores and 48 GB with the layout stages on 8 threads and the machine's
``/usr/bin/python3`` (3.13): ``make``, then ``make signoff SIGNOFF_LEVELS=metal
SIGNOFF_ARGS=--record``, then ``make signoff SIGNOFF_LEVELS="release eco grade spare"``, then
``signoff run signoff/r2c_metal.toml --release``. Release 1.4 is release 1.3 with the metal-only
ECO ``r2c_metal`` (records ``metal_stage`` and ``signoff_metal``). The clone has no copy of the
locked specification beside it, so sign-off's lock check did not apply in this run; CI runs it.

``make`` built every hand-off view of the five levels from the RTL in 24.7 minutes (a CI run of the
same commit shared the machine for 16 of them), with the spare lists of the base and of release
1.4. The four final DEF files of the earlier releases came out byte for byte equal
to those of their runs, and the stage checked the base's against release 1.3's hash before it
started:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
release 1.4             ``d2051669fcea``    new (run ``signoff_metal``)
======================  ==================  ===========================================

``make signoff SIGNOFF_LEVELS=metal SIGNOFF_ARGS=--record`` rebuilt nothing and ran the level's 27
steps in 19.9 minutes, every one passing, and wrote the level's rows of ``runs/signoff.csv``
(run ``signoff_metal``):

::

   SIGNOFF PASS r2c_metal: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   metal-signoff PASS 666 s
   metal-scan-shift PASS 2 s
   metal-check-dropin PASS 4 s
   metal-check-spares PASS 5 s
   metal-check-spares-selftest PASS 20 s
   metal-verify-selftest PASS 6 s
   metal-route-check-selftest PASS 0 s
   metal-bench-selftest PASS 140 s
   metal-endpoints PASS 11 s
   metal-connections PASS 1 s
   metal-dead PASS 8 s
   metal-gds-layers PASS 120 s
   metal-gds-layers-selftest PASS 126 s

The other four levels then ran in 55.5 minutes, all 75 steps passing, with the sign-off command
holding each configuration's figures to its rows of ``runs/signoff.csv``: 14.0 minutes for release
1.0, 13.5 for the ECO, 14.7 for the grade and 13.4 for the base. A CI run of commit ``31f2653``
shared the machine for 20 minutes of them.

::

   SIGNOFF PASS r2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``signoff run signoff/r2c_metal.toml --release`` then gave SIGNOFF PASS under the release bars in
12.3 minutes, with nothing pending (there is no ``signoff/pending``) and the figures held to the rows
that the same run had recorded:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The README's figures for release 1.4 are those of this run and commit.
