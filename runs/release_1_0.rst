Release 1.0
===========

The release run, in a fresh clone of commit ``b27d6ca`` with an empty build
folder and an empty home: ``make``, then ``make signoff``, then ``signoff run
signoff/r2c.toml --release``.

``make`` built every hand-off view in 8.2 minutes: ``build/final/r2c.gds``,
``r2c.v`` and ``r2c.def``, and in ``build/views`` the abstract, the three
timing models, the three SPEF and the six hand-off SDC files. ``make
signoff`` then took 14.3 minutes, every one of its 17 steps passed, and the
sign-off command's record check held every figure to ``runs/signoff.csv`` of
``signoff_third``:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release run of the sign-off command, with its release bars, took 11.4
minutes and ended the same way, with nothing open and every check run:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS r2c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff_third``: setup +66.2 ps at SS, hold
+11.1 ps at FF, 0.73% of static drop, 81.3 mW at TT, 10,434 um2 of cells,
2,187 hold buffers, 1,750 free M7 tracks, the hand-off SDC within 3.2 ps of
sign-off and the models within 0.9 ps of the flat block once the clock offset
is taken out.

A trial of the same sequence on commit ``0fd5724`` passed ``make signoff``
and the release run too, but its ``make`` left out the hand-off SDC files:
the views rule named them before their list was defined, so only the
hand-off check of ``make signoff`` wrote them. Commit ``4409b35`` moved the
rule, and this run's ``make`` wrote all six.

The open items of the release are those of the README: 10 gcell edges over
the global-route reserve when detailed routing starts (``route_third``),
three mutants of sign-off's draw that only unit testbenches catch, and the
memories' typical-only views, on which their timing, the power and the drop
rest as estimates.
