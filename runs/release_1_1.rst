Release 1.1
===========

The release run, in a fresh clone of commit ``adc1a84`` with an empty build
folder and an empty home: ``make signoff``, then ``make``, then ``signoff run
signoff/r2c_eco.toml --release``. Release 1.1 is release 1.0 with the overflow
interrupt ECO (record ``eco_overflow_irq``).

``make signoff`` rebuilt release 1.0 from its netlist to GDS and its views, ran
the sign-off command and the project's 17 steps on it, then built the ECO's
patched copy, its synthesis, cones and layout stage and its views, and ran the
sign-off command and 15 steps on the ECO. It took 48.9 minutes on a
machine of 15 cores and 48 GB, with the layout stages on 8 threads:

::

   == make signoff, 8 layout threads, 15 cores
   layout PASS 571 s
   signoff PASS 934 s
   check-handoff-sdc PASS 39 s
   views-compare PASS 23 s
   scan-shift PASS 7 s
   xcheck PASS 0 s
   check-floorplan PASS 4 s
   final-chains PASS 8 s
   check-macros PASS 2 s
   check-macros-gds PASS 6 s
   check-lef-m7 PASS 11 s
   check-abstract PASS 9 s
   check-handoff-sdc-selftest PASS 16 s
   views-compare-selftest PASS 7 s
   final-slvt PASS 6 s
   hold-census PASS 3 s
   paths PASS 0 s
   eco-layout PASS 197 s
   eco-signoff PASS 994 s
   eco-check-handoff-sdc PASS 27 s
   eco-views-compare PASS 16 s
   eco-scan-shift PASS 3 s
   eco-xcheck PASS 0 s
   eco-final-chains PASS 6 s
   eco-check-macros PASS 0 s
   eco-check-macros-gds PASS 4 s
   eco-check-lef-m7 PASS 10 s
   eco-check-abstract PASS 7 s
   eco-final-slvt PASS 8 s
   eco-hold-census PASS 1 s
   eco-paths PASS 0 s
   eco-endpoints PASS 15 s

Release 1.0's level
-------------------

Release 1.0's level took 27.4 minutes, 9.5 of them for the layout from the
netlist to GDS and the views and 15.6 for the sign-off command, which held
every figure to the release 1.0 rows of ``runs/signoff.csv``:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

A CI run of the same commit shared the machine for the first 14 minutes (29
steps passed in 853 s), which slowed the layout against run
``signoff_third``.

Release 1.0's final DEF, ``build/final/r2c.def``, came out byte for byte equal
to that of run ``release_1_0`` (sha256 ``f78d59dcd1446c14``), and its GDS equals that of
``release_1_0`` in every one of its 13,406,486 records apart from the dates of
277 library and cell headers (``scripts/compare_gds.py``, which fails on
release 1.0's GDS against the ECO's at record 79,996). The ECO therefore
starts from the released layout.

The ECO's level
---------------

The ECO's level took 21.5 minutes: 3.3 for the patched copy, its synthesis,
the register comparison, the cones, the layout stage and its views, and 16.6
for the sign-off command. The stage found the same four registers, 104 cone
gates and 15 freed gates as run ``eco_overflow_irq``, and its final DEF is
byte for byte that run's (sha256 ``28c7547608dfc2b5``), so the figures of that
record hold for this run:

::

   PASS  frozen       10 of 10 items passed, 338 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Setup +66.4 ps at SS, hold +11.1 ps at FF in both modes, 0.73% of static drop,
81.3 mW at TT, 10,442 um2 of cells, 2,187 hold buffers, 1,750 free M7 tracks.
The hand-off SDC of the ECO read back within 2.5 ps of sign-off, the ECO's
models agree with its flat layout within 0.9 ps once the clock offset (up to
238.4 ps) is taken out, and the scan shift passed through all 16 chains of
the ECO's netlist, chain 2 now with 1,012 flops.

``make`` afterwards found every view of both releases current and rebuilt
nothing (it only renewed the ECO views' content stamp). The release run of the sign-off command on the ECO's
configuration took 14.0 minutes:

::

   PASS  frozen       10 of 10 items passed, 319 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Nothing is on the pending list, every check ran, and the three surviving
mutants of the draw are those of release 1.0 (a page-store bank's priority
bit, bit 27 of ``CHUNKS`` and column macro 5's write enable), which unit
testbenches catch.
