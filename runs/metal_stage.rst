Metal-only ECO stage of release 1.4, trials
===========================================

The stage (``make metal-stage``) was developed on the base of run ``signoff_spare`` (final DEF
``d0ae9dd72c89``) in four trials, each judged by sign-off on the level's configuration or by the
flow's own extraction and timing (``extract_parasitics`` with the platform's rules, the slow
libraries and the functional SDC), which counts somewhat more slew violations than sign-off: 100
against 78 on the first trial. The trials ran on working trees from commit ``6608338`` up to commit
``c89b9c7``, whose stage is that of the last row, and run ``signoff_metal`` signs it off.

=======================================  ==========  ==========  =========  ============================
Trial                                    Spares      Nets        Slew over  Sign-off
                                                     changed     320 ps
=======================================  ==========  ==========  =========  ============================
1. whole cones, nearest spares           88 + 2      152         78 pins    slack and electrical fail
                                                                            (setup -933 ps at SS), the
                                                                            other 27 checks pass
2. whole cones, buffer-tree taps,        90 to 174   156 to 253  44 to 142  not run
   moves, swaps, repeater variants                               (flow)
3. cones cut at the base's logic,        39          95          0 (flow)   gatesim, equiv and rtl fail
   random-pattern match
4. cut proved on every combination,      37 + 2      95          none       29 checks pass, record not
   flops placed with the gates                                              yet written; setup +20.9 ps
5. the same, one new flop a chain        37 + 2      96          none       SIGNOFF PASS, run
                                                                            ``signoff_metal``
=======================================  ==========  ==========  =========  ============================

Whole cones
-----------

Release 1.1's method takes each changed register's cone back to registers, ports and macros: 97
gates here, mapped onto the spare functions as 88 gates and 2 flops on 7 clusters. Routed with every
other net held, the layout passed frozen, routing, equivalence, gate-level simulation, LVS, DRC and
IR, and failed on slew at SS:

::

   spare_c13_aoi21x1_0/B                   0.320000    0.511707   -0.191707 (VIOLATED)
   spare_c12_aoi21x1_1/B                   0.320000    0.511694   -0.191694 (VIOLATED)
   spare_c06_nor2x1_5/A                    0.320000    0.500033   -0.180033 (VIOLATED)
   rebuffer5388/A                          0.320000    0.495241   -0.175241 (VIOLATED)
   u_core_reset.stage2_n$_DFF_P_/QN        0.320000    0.495231   -0.175231 (VIOLATED)

The worst pins sat on the core reset synchroniser's output, joined 118.9 um from its flop, and on
x1 spare outputs whose nets ran 85 to 95 um between the grid clusters near the response register and
the register-file clusters. The cones span the counters (near y = 44 um) and the control registers
(near y = 144 um), and the read multiplexer of bit 3 needs its select lines at both.

Taking an existing net on its buffer tree, nearest to the new pins, brought the reset's connection
to 97.7 um. Moves, swaps and annealing of the spare choice, and pairs of spare inverters as
repeaters, lowered the count to between 44 and 78 pins in the variants tried, and one variant that
weighted nets by an estimated slew raised it to 142. The geometry left nets of 60 to 130 um whatever
the choice, and the inverters near the select lines' drivers were taken by the cones themselves.

Cut cones
---------

The patched netlist and the base's implement release 1.1's logic alike, so most of a cone already
exists in the base. ``scripts/eco_reuse.py`` simulates both netlists on 2,048 random register
states, shared by register name, and takes a cone's net from the base where a base net has the same
values. The cones fell from 97 gates to 18, reading 25 nets of the base, and mapped onto 29 spare
gates and 2 flops. Slew closed, but equivalence and gate-level simulation failed:

::

   fail final/test=registers,seed=9: ... ERROR registers: read of register 04: 00000007, expected 0000000f
   fail final/test=irq_overflow,seed=10: ... ERROR irq_overflow: read of register 04: 0000000c, expected 00000004

Two address decodes of the write strobe had the same values on all 2,048 patterns, and the cut took
the wrong one: a write to address 0x40 loaded ``IRQ_ENABLE[3]``. ``scripts/metal_verify.py``, which
compares the next state of the four registers between the changed netlist and the patched copy on
4,096 random states, found it in one state of 4,096. The cut now takes a candidate only when both
nets read the same registers and ports, at most 20 of them, and agree on every combination of their
values. With that, all 76 candidates that the patterns matched were proved, the next-state
comparison passed, and so did sign-off's equivalence and gate-level runs.

Trial 4 also put the new flops into the annealing, which moved the status flop from a grid cluster
to the register file's. Both flops went in front of neighbours on chain 11, which made it 1,013
flops against 1,010 to 1,011 on the others, and the floorplan check failed the balance of two
flops. In trial 5 each new flop takes a chain of its own (chains 2 and 11).

Routing
-------

The held design routes the changed nets only, on M2 to M5. An existing net that gains pins and has
wires on a frozen layer keeps them, and a branch net from one of its pins carries the new
connections. Three ways of routing such nets were tried (``tools/logs/route_metal.txt``):

* Every gaining net as a branch from its nearest pin: the router found no access point on four pins
  of crowded cells, which the held wire covered, and stopped.
* The same from a pin of a small cell: 105 violations left, 15 of them between branches and other
  nets.
* A net with frozen wires kept as a regular net, with its wires and the new pins: no violation,
  but the router rerouted all 14 such nets, their M6 and M7 wires included.

The stage routes a net whole unless it has frozen wires, and only those 15 nets as branches. The
router then leaves 30 violations, a short and a minimum-area marker at each tap pin, where the held
wire lies on its own net's pin; ``metal_route.py check`` accepts those alone, and sign-off's routing
check found the spliced layout clean.

Repeatability
-------------

The stage's review found that the plan gave three different assignments under three hash seeds,
since costs were summed over sets. Every set is now iterated in sorted order, and the stage runs
the plan a second time under another seed and compares both results byte for byte. One more
difference remains: the mapping trial's targets are means of floating-point sums, and Python 3.11
and 3.13 round some of them apart in the last printed digit (100.372 against 100.373 um), which
moves a few gates to other spares of the same clusters. The release run and CI use the machine's
``/usr/bin/python3`` (3.13); the working trees of these trials used 3.11, so their final DEF
differs from run ``signoff_metal``'s in those spares and their wires, and was not signed off after
the fixes.

Not done: no timing repair runs in the stage, so the change's added loads on existing nets are
taken as they come; the cut-cone trial's layout was not signed off after the fix, since the stage
then changed again.
