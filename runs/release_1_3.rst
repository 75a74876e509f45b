Release 1.3
===========

The release run, in a fresh clone of commit ``31d5f55`` with an empty build folder and an empty
home, on a machine of 15 cores and 48 GB with the layout stages on 8 threads: ``make``, then ``make
signoff``, then ``signoff run signoff/r2c_spare.toml --release``. Release 1.3 is release 1.2 with the
spare-cell base ``r2c_spare`` (records ``spare_plan``, ``spare_first``, ``signoff_spare`` and
``spare_map``). The clone has no copy of the locked specification beside it, so sign-off's lock
check did not apply in this run; CI runs it.

``make`` built every hand-off view of the four levels from the RTL in 21.9 minutes (a CI run of the
same commit shared the machine for 14 of them), the base's spare list included. The four final DEF
files came out byte for byte equal to those of the runs before:

======================  ==================  ===========================================
Level                   Final DEF sha256    Equal to
======================  ==================  ===========================================
release 1.0             ``f78d59dcd144``    run ``release_1_0``
release 1.1 (the ECO)   ``28c7547608df``    run ``release_1_1``
grade ``r2c_1g``        ``ad3f9ba352cb``    run ``signoff_1g``
base ``r2c_spare``      ``d0ae9dd72c89``    run ``signoff_spare``
======================  ==================  ===========================================

``make signoff`` then rebuilt nothing and ran the four levels in 53.4 minutes, every one of the 75
steps passing, with the sign-off command holding each configuration's figures to its rows of
``runs/signoff.csv``:

::

   SIGNOFF PASS r2c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_1g: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS r2c_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   == make signoff, levels release eco grade spare, 8 layout threads, 15 cores
   spare-layout PASS 6 s
   spare-signoff PASS 675 s
   spare-check-handoff-sdc PASS 22 s
   spare-views-compare PASS 15 s
   spare-scan-shift PASS 4 s
   spare-xcheck PASS 0 s
   spare-check-floorplan PASS 4 s
   spare-check-placed PASS 36 s
   spare-final-chains PASS 5 s
   spare-check-macros PASS 0 s
   spare-check-macros-gds PASS 4 s
   spare-check-lef-m7 PASS 11 s
   spare-check-abstract PASS 8 s
   spare-check-dropin PASS 4 s
   spare-check-spares PASS 6 s
   spare-check-spares-selftest PASS 4 s
   spare-map-trial PASS 8 s
   spare-map-selftest PASS 8 s
   spare-power PASS 4 s
   spare-check-handoff-sdc-selftest PASS 14 s
   spare-views-compare-selftest PASS 6 s
   spare-final-slvt PASS 5 s
   spare-hold-census PASS 3 s
   spare-paths PASS 0 s

The other 51 steps, those of release 1.0 (17), the ECO (15) and the grade (19), passed as in run
``release_1_2``. By level, ``make signoff`` took 13.3 minutes for release 1.0, 12.3 for the ECO,
13.6 for the grade and 14.2 for the base, most of each in the sign-off command.

``signoff run signoff/r2c_spare.toml --release`` then gave SIGNOFF PASS under the release bars in
12.5 minutes, with nothing pending (there is no ``signoff/pending``):

::

   SIGNOFF PASS r2c_spare: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

CI of the same commit (``.ci/run`` in a fresh clone with an empty home and a copy of the locked
specification) passed 45 steps with none failed in 13.7 minutes, while the release run shared the
machine.
