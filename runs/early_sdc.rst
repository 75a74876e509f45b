Constraints against the sign-off limits
=======================================

The first early sign-off run on a synthesized netlist (``signoff run signoff/r2c.toml --early``)
read the constraints in both modes at every corner. The RTL was incomplete at the time (working
tree at ``58db3e3``, sha256 of the RTL files ``8a6f8818b387``, 19,025 cells), which does not
matter to the constraint checks.

::

   FAIL  sdc          19 of 21 items passed, 39 s
           fail derate/func: u_column_store.g_column[0].u_sram.u_macro, ... and 7 more: derated 5%, with a typical view only (at least 10% each way)
           fail derate/shift: (the same)

The memory views of the kit are single Liberty files characterised at typical, so sign-off asks
for 10% of derate on those instances, where the common 5% was given. ``r2c_common.sdc`` now sets
``set_timing_derate`` of 0.90 and 1.10 on the cell delays of the ``fakeram*`` library cells. Slack
figures that run through a memory therefore rest on a typical-only model and are estimates.

=======================  ==============  ==============
Item                     Before          After
=======================  ==============  ==============
sdc                      19 of 21        21 of 21
constrained              19 of 19        19 of 19
exceptions               3 of 3          3 of 3
=======================  ==============  ==============

The same check later passed on the complete synthesized netlist and on the placed DEF of the RTL
of ``lanes_trial`` (``SIGNOFF PARTIAL``, the best verdict of an early run). It notes that ``core_rst_n`` and
``reg_rst_n`` are timed by their ``set_max_delay`` alone, with no port budget, as intended.
Slack, clocks and hold are not judged by an early run.
