First clock tree
================

The first run of ``make cts`` on the placed design of the netlist
``build/synth/r2c.v`` of the working tree at ``73b62db`` (RTL sha256
``308faf3bff99``, netlist sha256 ``e4fec387e7ee``, 53,927 cells). The
floorplan and placement were made again first, because the netlist had
changed since ``place_second``.

The tree itself came out as planned: 858 buffers for the 15,154 sinks of
``core_clk``, a latency of 249 to 275 ps and 26 ps of skew by the builder's
estimate, and 42 ps of slew at the worst register. The repair after the tree
then started from a setup slack of -4.4 ns on 15,338 ends, the worst a scan
enable in a lane's fetch unit (the log lines are in
``tools/logs/cts_first.txt``).

Every failing end was a scan enable. The hook lifts the case analysis on
``scan_en`` so that the shift paths get their hold repair, and that put the
``scan_en`` input delay on ``reg_clk`` (4,000 ps, 40% of the shift period)
under the 1,176 ps bound of the crossing from ``reg_clk`` to ``core_clk``. In
sign-off ``scan_en`` is a constant in both modes, so its own paths mean
nothing. The hook now sets them false in the flow only, after lifting the
case analysis.

=====================================  ===========  ==================
Figure after the repair                First run    ``scan_en`` false
=====================================  ===========  ==================
setup WNS, slow corner                 -3,275 ps    +36.4 ps
setup TNS                              -49,033 ns   0
hold WNS, fast corner                  +11.7 ps     +14.3 ps
hold buffers                           n/a          9,328
=====================================  ===========  ==================

Most of the hold buffers go on scan inputs (``SI``) fed straight from the
``QN`` of the flop before, which is what lifting the case analysis is for: in
the final layout of ``signoff_second``, 8,353 of the 10,142 hold buffers lie
on paths into scan inputs.
