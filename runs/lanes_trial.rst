Lane count trial
================

``LANES`` in ``r2c_pkg`` may be 3 or 4, and the plan takes the value whose synthesized cell count
is nearest 50,000. Both values are synthesized with the functional SDC from the same RTL by
``make lanes-trial``. The 3-lane run reads a copy of the package in ``build/synth_lanes3`` and
leaves ``rtl/`` as it is.

The trial was run twice. The first run read the RTL of the working tree on top of ``82d8595``
(sha256 of the RTL files ``f5c6f77794f2``), before the units were integrated. The second, which
decides, read the integrated RTL of ``ff94228`` (``308faf3bff99``), in which the stream register
slices load through their clock gates alone and no longer need a hold multiplexer on every data
bit.

=============================  ===========  ===========  ===========  ===========
Figure                         4, first     3, first     4, ff94228   3, ff94228
=============================  ===========  ===========  ===========  ===========
cells, macros included         54,704       45,651       53,927       44,889
distance from 50,000           4,704        4,349        3,927        5,111
flops                          15,212       13,077       15,212       13,077
clock gates                    132          122          132          122
area, macros included, um2     21,288       19,935       21,185       19,825
SLVT share of instances        2.6%         2.1%         2.5%         2.3%
setup slack, layout estimate   +17 ps       +4 ps        +8 ps        +2 ps
worst slack, ideal clocks      -93 ps       -115 ps      -152 ps      -104 ps
=============================  ===========  ===========  ===========  ===========

``LANES`` stays at 4: at ``ff94228`` the 4-lane count is 1,184 cells nearer 50,000 than the 3-lane
count. The page-time target is therefore 320 cycles, as the specification's limits give it.

The first run pointed to 3 lanes by 355 cells, which is less than the change between two RTL
snapshots taken 25 minutes apart (56,640 and then 55,944 cells at 4 lanes). The integration removed
about 780 cells from each count, so the two runs differ by more than the margin of the first one.

One lane costs about 9,040 cells and 2,135 flops, against the plan's 7,900 cells. The ideal-clock
slack leaves nets of high fan-out unbuffered, so it is lower than the estimate with buffers. The
latest estimated paths of both runs are inside a lane, from the walk's attribute register to its
offset. The synthesis notes are in ``tools/logs/lanes_trial.txt``.
