Overflow interrupt ECO on release 1.0
=====================================

The first functional change after release 1.0 adds ``IRQ_STATUS.OVERFLOW``
and ``IRQ_ENABLE`` bit 2 (Interface, Register map). The release's RTL,
testbench, model, constraints and flow stay as they are. The change is the
patches in ``eco/``, applied to a copy in ``build/eco/src``, and the layout
change is the scripted stage ``make eco-layout`` on release 1.0's final
database. This run is that stage and ``signoff run signoff/r2c_eco.toml
--record`` in the working build folder, on commit ``8f2cf61``, whose release
1.0 layout equals that of run ``release_1_0``.

The patch's cone, before the run
--------------------------------

The RTL patch touches ``r2c_regs`` alone. ``make eco-cones`` reads that module
from the release and from the copy, and Yosys's ``equiv_simple`` proved 2,236
of its wires equal by name. Two stayed unproven (``irq_level`` and
``control_word[2]``), and two registers are new, which makes four changed
registers:

==================================  ====================  ==================
Register                            Change                Cone in the copy
==================================  ====================  ==================
``u_regs.irq_status[2]``            new                   set, hold, clear
``u_regs.irq_enable[2]``            new                   write decode
``u_regs.irq_level``                next state differs    three enables
``u_regs.response_rdata[2]``        next state differs    read multiplexer
==================================  ====================  ==================

Their cones in the copy's netlist hold 104 gates and 106 nets, and read 53
nets that release 1.0's layout already has (register outputs and the reset
buffer). In release 1.0's final netlist, 15 gates feed only the data pins of
``irq_level`` and ``response_rdata[2]``, and 70 nets touch those gates or the
two data pins. The goals of the ECO's configuration were set from these counts
before the layout stage ran:

==================  =====  ==========================================================
Figure              Bound  Derivation
==================  =====  ==========================================================
``cells_added``     106    104 cone gates and 2 flops
``cells_removed``   15     the gates that only the replaced cones read
``cells_moved``     0      every cell of release 1.0 is locked while the new ones are
                           legalized
``nets_rerouted``   237    106 new nets, 53 cone inputs, 70 nets of the freed gates
                           and cut data pins, and 4 for each new flop (its clock leaf,
                           scan enable and the two scan nets around it)
==================  =====  ==========================================================

The stage
---------

``flow/eco_patch.tcl`` read ``build/final/r2c.odb``, created the cones, moved
the two data pins to them, and removed the gates that lost their last load
(15, the same gates as counted above: 7 ``OA332x1``, 2 ``INVx1`` and one each
of ``AND4x1``, ``AO32x1``, ``OA211x2``, ``OA22x2``, ``OA331x1`` and
``OA33x2``). Each new cell was first put at the middle of the cells that it
connects, and ``detailed_placement`` then legalized the new cells alone with
every other cell locked. Both new flops lie on ``clknet_leaf_142_core_clk``,
the nearest leaf of the ``core_clk`` tree, and stand in front of
``u_regs.u_drain.count[8]`` on chain 2, which now holds 1,012 flops (the
others 1,010 or 1,011, ``reg_clk`` 58). The wires of the 194 nets whose pins
changed were removed and routed again, and detailed routing ended with no
violation. The router keeps out of the M7 stripes by the obstructions that the
database carries from the floorplan, and the ECO's abstract has the same 1,750
of 4,004 M7 tracks free as release 1.0's, so no new wire entered them. The stage and the stock final report took about 30 seconds.

::

   eco: 106 cells added, 15 dead cells removed
   eco: u_regs.irq_enable\[2\]$_SDFFE_PP0P_ on leaf clknet_leaf_142_core_clk, scan in front of u_regs.u_drain.count\[8\]$_SDFF_PP0_
   eco: u_regs.irq_status\[2\]$_SDFF_PP0_ on leaf clknet_leaf_142_core_clk, scan in front of u_regs.u_drain.count\[8\]$_SDFF_PP0_
   eco: 106 added, 15 removed, 0 moved, 194 nets routed

.. image:: eco_overflow_irq_cells.png
   :width: 600

The ECO's 106 cells alone among the macros (``make eco-picture``), in the
upper half of the core beside the register port's pins.

Sign-off
--------

The whole sign-off of the ECO's configuration passed, with the patched
copy's RTL and testbench (11 runs, ``test=irq_overflow`` among them), the
resynthesized netlist as ``files.synth`` (54,220 cells), and release 1.0's
final DEF as the frozen start. It took 15 minutes and wrote the ECO's rows of
``runs/signoff.csv``:

::

   PASS  equiv        6 of 6 items passed, 258 s
   PASS  frozen       10 of 10 items passed, 346 s
           note: placement: frozen.except allows 15 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  rtl          6 of 6 items passed, 360 s
   PASS  gatesim      22 of 22 items passed, 817 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS r2c_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals came out at 106 cells added, 15 removed, none moved or resized and
223 nets rerouted, within the bounds above.

The frozen check compares the ECO's DEF with release 1.0's. Ports, pins, pin
order, outline, placement, the clock tree and the wires, vias and fill on M8,
V8 and M9 hold, with two exceptions that the configuration names and explains:
the 15 removed gates (placement) and the two new flops (new sinks of the clock
tree). No cell was resized or moved.

=======================================  ==========  ===========
Figure                                   Release     ECO
                                         1.0         (this run)
=======================================  ==========  ===========
setup at SS, func                        +66.2 ps    +66.4 ps
hold at FF, both modes                   +11.1 ps    +11.1 ps
shift setup at SS                        +830.9 ps   +830.8 ps
cell area                                10,434 um2  10,442 um2
instances apart from taps, fill, decap   63,307      63,398
hold buffers                             2,187       2,187
power, workload at TT                    81.3 mW     81.3 mW
static IR drop                           0.73%       0.73%
free M7 tracks in the abstract           1,750       1,750
coverage, lines and branches             98.9, 99.2  98.9, 99.2
mutants caught                           27/30,      27/30,
                                         20/20       20/20
=======================================  ==========  ===========

The five worst setup paths at SS and the five worst hold paths at FF are the
same paths in both layouts, within 0.2 ps (a lane's walk-offset carry ripple
for setup, one-cell data hops for hold). None of them runs through the patch. At the changed registers and around the new scan cells (``make
eco-endpoints``, one corner a session on sign-off's parasitics), the slack is
as follows, with hold the same in the shift mode:

=======================================  =============  ============
Endpoint                                 Setup, SS      Hold, FF
=======================================  =============  ============
``u_regs.irq_status[2]``, D               +571.9 ps      +51.2 ps
``u_regs.irq_status[2]``, SI              +984.6 ps      +31.8 ps
``u_regs.irq_enable[2]``, D               +546.0 ps      +56.3 ps
``u_regs.irq_enable[2]``, SI              +991.6 ps      +28.8 ps
``u_regs.irq_level``, D                   +800.5 ps      +67.4 ps
``u_regs.irq_level``, SI                  +1,017.1 ps    +19.8 ps
``u_regs.response_rdata[2]``, D           +488.9 ps      +51.7 ps
``u_regs.response_rdata[2]``, SI          +953.3 ps      +43.0 ps
``u_regs.u_drain.count[8]``, SI           +988.1 ps      +30.9 ps
=======================================  =============  ============

Limits of the stage
-------------------

The register comparison reads only the module that the patch touches, and
the stage refuses a patch that changes another file or the module's ports
(``make eco-registers-selftest`` adds a port and sees it refused), because
such a change can reach registers elsewhere. The cones are copied whole, so a
gate that an old cone shares with a new one is duplicated rather than reused
(the copied reset buffer, a ``BUFx24``, drives only the new cones). No timing
repair runs in the stage. The slack at the patch was read after routing, and
a miss there would need a repair stage of its own.

Not run again for the ECO
-------------------------

The floorplan check and the self-tests of the project's checks read
release 1.0's floorplan and placement or test the checks themselves, which
the ECO does not change, so the ECO level of ``make signoff`` leaves them out.
The model and the register unit testbench of the copy run in CI.
