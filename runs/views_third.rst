Hand-off views of the third sign-off
====================================

The views that ``make signoff`` built in run ``signoff_third`` (commit
``47450aa``, fresh clone, empty build folder), read back by the project's
view checks in the same run. Every check passed.

Constraints
-----------

``flow/handoff_sdc.tcl`` wrote a plain SDC for each mode and corner
(``build/views/sdc``). ``make check-handoff-sdc`` read each in a fresh timer
session with the final netlist, sign-off's extraction of the corner and the
kit's Liberty: no object was unmatched and no warning came from the read, and
the worst slacks came out as follows against sign-off's (ps, tolerance 23.5):

=====  ======  ===============  ===============
Mode   Corner  Setup, off by    Hold, off by
=====  ======  ===============  ===============
func   SS      +65.3, -0.9      +32.5, -3.1
func   TT      +255.1, +2.8     +21.7, 0.0
func   FF      +330.6, +3.0     +11.1, 0.0
shift  SS      +830.9, 0.0      +32.5, -3.1
shift  TT      +948.7, +0.1     +21.7, 0.0
shift  FF      +1013.9, 0.0     +11.1, 0.0
=====  ======  ===============  ===============

The hold gap at SS lies on an input path (``scan_in[6]`` to its first flop,
+32.5 ps in the hand-off session), whose budget holds the reference
register's arrival as measured on the views' own extraction, a few ps off
sign-off's. With the views'
own SPEF in place of sign-off's, func SS setup reads +53.8 ps, 12.4 ps under
sign-off's, because the layout tool's extraction differs. The self-test
failed as it must on each case in ``tests/cases`` (a misspelled port, a port
delay 1000 ps later, a Tcl variable, no generator line, a foreign DEF, a mode
with no sign-off figures).

Timing models
-------------

``make views-compare`` timed each model and the flat block in sessions of
their own at its corner. The difference at a port is the model's slack or
clock-to-output less the flat block's. It is the clock arrival at the
reference register that the flat block's budgets count from and the model
counts into its arcs, less the reconvergence credit against that register
at the outputs. What is left (the residual) is held to 10 ps. At SS (ps):

================  =======  =====  ========  ========  ==========  ========
Group             Check    Ports  Flat      Model     Difference  Residual
================  =======  =====  ========  ========  ==========  ========
page_inputs       max      259    221.3     460.5     239.2       -0.0
page_inputs       min      259    57.7      -143.0    -200.7      0.0
page_ready        max      1      413.8     206.8     -207.0      -0.3
page_ready        min      1      145.7     378.7     233.0       -0.2
page_ready        c2o_max  1      463.9     464.2     0.3         0.3
page_ready        c2o_min  1      388.9     388.7     -0.2        -0.2
chunk_outputs     max      258    169.3     -37.8     -207.0      -0.7
chunk_outputs     min      258    92.4      325.4     233.1       -0.5
chunk_outputs     c2o_max  258    533.4     533.8     0.3         0.7
chunk_outputs     c2o_min  258    335.6     335.4     -0.1        -0.5
chunk_ready       max      1      115.6     354.8     239.2       0.0
chunk_ready       min      1      110.3     -90.3     -200.7      0.0
register_inputs   max      17     4410.5    4559.4    148.9       -0.1
register_inputs   min      17     112.7     -17.7     -130.4      -0.0
register_outputs  max      35     4472.8    4332.7    -140.1      -0.6
register_outputs  min      35     141.1     280.6     139.5       -0.4
register_outputs  c2o_max  35     632.1     632.3     0.2         0.6
register_outputs  c2o_min  35     290.6     290.6     -0.0        -0.4
scan_inputs       max      16     377.6     616.8     239.2       -0.0
scan_inputs       min      16     7.6       -193.1    -200.7      0.0
scan_outputs      max      16     206.6     -7.4      -214.0      -0.9
scan_outputs      min      16     143.1     344.6     201.4       -0.5
scan_outputs      c2o_max  16     677.5     678.0     0.6         0.9
scan_outputs      c2o_min  16     354.6     354.6     -0.0        -0.5
resets            max      2      845.1     974.3     129.2       -0.0
================  =======  =====  ========  ========  ==========  ========

The largest difference is at the page inputs in every corner: 239.2 ps at
SS, 182.1 ps at TT and 150.1 ps at FF, all of it the clock arrival. The
largest residual is 0.9 ps (SS), 0.6 ps (TT) and 0.5 ps (FF), at the scan
outputs. At the resets the model's check arc holds the latency of the first
synchroniser stage, so the model reads 129.2 ps (SS) more slack there than
the flat block against the bound of 1176 ps. The memories' timing in every
model rests on the typical-only view of the fakeram macros. The self-test
failed as it must on a model with the register outputs' arcs deleted and on
one with ``chunk_tvalid`` 5% slower. Internal paths and the shift mode are
not in the models and were not compared.

Abstract, GDS and netlist
-------------------------

``make check-abstract`` read the abstract over the kit's technology LEF with
no error or warning (macro ``r2c``, 258.39 x 172.26 um, 635 pins), found its
size equal to the die and its 633 signal pins equal to the DEF's, and every
one of them on its edge, in its range and on a layer of the right direction.
``make check-lef-m7`` found 1,750 of the 4,004 M7 tracks over the core free in
the abstract (43.7%, at least 1,335 wanted). ``make check-macros`` and ``make
check-macros-gds`` found only released memory shapes in the netlist and the
GDS. Each of these checks fails on its cases in ``tests/cases`` in CI.
