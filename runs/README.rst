Runs
====

Each run that decided something, or failed, has a record beside this file. A commit followed by
``+`` means that the run read RTL of the working tree on top of that commit, and the record gives
the first digits of the sha256 of ``rtl/*.sv`` concatenated in name order. Synthesis slack is
taken with ideal clocks before any buffering, and areas include the 14 macros.

===================  ========  ===================  ==========  ==========  ====  ========  =========  ==========  ======
Run                  Commit    Stage reached        WNS         TNS         Hold  Overflow  DRC count  Area        Cells
===================  ========  ===================  ==========  ==========  ====  ========  =========  ==========  ======
early_sdc            58db3e3+  synthesis, early     -140 ps     -5.9 ns     n/a   n/a       n/a        10,003 um2  19,414
                               sign-off
lanes_trial, 4       82d8595+  synthesis            -93 ps      -5.3 ns     n/a   n/a       n/a        21,288 um2  54,704
lanes_trial, 3       82d8595+  synthesis            -115 ps     -5.7 ns     n/a   n/a       n/a        19,935 um2  45,651
lanes_trial, 4       ff94228   synthesis            -152 ps     -15.6 ns    n/a   n/a       n/a        21,185 um2  53,927
lanes_trial, 3       ff94228   synthesis            -104 ps     -10.9 ns    n/a   n/a       n/a        19,825 um2  44,889
xcheck_reset         82d8595+  RTL simulation       n/a         n/a         n/a   n/a       n/a        n/a         n/a
place_density, 0.45  b67591f+  placement            +52 ps      0           n/a   383       n/a        23,524 um2  66,493
place_density, 0.60  b67591f+  placement            +87 ps      0           n/a   140       n/a        23,390 um2  64,069
place_density, 0.70  b67591f+  placement            +38 ps      0           n/a   517       n/a        23,355 um2  63,709
place_first          b67591f+  placement            +68 ps      0           n/a   160       n/a        23,367 um2  63,246
place_second         82d8595+  placement            +73 ps      0           n/a   167       n/a        23,232 um2  62,426
===================  ========  ===================  ==========  ==========  ====  ========  =========  ==========  ======
