Power levers of release 2.0
===========================

Each lever of the power-recovery level was laid out to global route in a folder of its own and
judged there with the flow's power estimate (``make power-estimate POWER_STAGE=5_1_grt``: the
stage's netlist runs the workload in the simulator, and the layout tool prices it at the typical
corner on global-route parasitics). On the base's global-route database the estimate gives 81.52 mW against
sign-off's 81.53 mW. Every trial started from the same placement settings as the base, with eight
layout threads, at commits ``ba10417`` to ``4aadd14``, with the memory gates fed beside the nearest
leaf; the estimate's figures include the memories' 28.1 mW allowance.

==========================================  ========  ========  ========  =======  =====
Trial                                       Power,    Setup,    Hold,     Hold     Edges
                                            estimate  SS        FF        buffers  at end
==========================================  ========  ========  ========  =======  =====
base (``r2c_spare``)                        81.52 mW  +50.6 ps  +6.2 ps   3,198    0
lever 1: memory clock gates                 60.95 mW  +36.0 ps  +10.4 ps  2,090    4
levers 1 and 2: and register clock gates    58.68 mW  +30.5 ps  +9.2 ps   3,164    1
levers 1 to 3: and the hold repair          58.71 mW  +50.9 ps  +0.6 ps   1,563    3
==========================================  ========  ========  ========  =======  =====

Setup and hold are the flow's at the end of global routing. Hold buffers are counted after global
routing (``flow/hold_census.tcl``), and "edges" are the gcell edges over the reserve at the end of
the global-route stage.

Lever 1, memory clock gates
---------------------------

With the kit's smallest gate (``ICGx1``) at each memory's clock pin, the memories' clocks arrived
395 to 445 ps after the clock port at the slow corner, against 295 to 330 ps through the base's
buffers: the gate drives the memory's 25 fF pin in about 160 ps. ``ICGx8DC`` (37 ps into 30 fF)
brought them back to 285 to 340 ps. The gates' enables met setup with at least 97 ps to spare at
the slow corner, and hold with 79 ps, so no earlier superset of the access was needed.

The first layouts put the gate at the memory's pin. Its input then hung a branch of up to 60 um on
the tree net, and the memories' inputs took about 300 more hold buffers than with the gate beside
the feeding leaf, which the level keeps. Two other feeds were tried and dropped:

=================================================================  ============  =============
Feed of each memory's gate                                         Hold buffers  Memory inputs
=================================================================  ============  =============
nearest leaf, gate at the memory (levers 1 and 2)                  3,200         1,879
nearest leaf, gate beside it (levers 1 and 2)                      3,164         1,575
the leaf within 80 um whose output arrival matched the mean of     3,427         1,825
the registers that launch into the memory
the tree net within 60 um that put the memory 20 ps ahead of       4,392         2,404
those registers, counting 45 ps for the gate
=================================================================  ============  =============

The matched feeds drew wires of 40 to 80 um to the gate, and the gate's delay at the fast corner
(52 ps through such a wire) left the memory later than the registers there, which hold repair
paid for.

Lever 2, register clock gates
-----------------------------

The page-store banks' write data and line registers, the dispatcher's pointer line and each lane's
slot bytes got gates of their own (9 gates over some 1,800 flops). The estimate fell by 2.3 mW: the
clock pins' share, and the write data no longer following the queue head in every cycle. Every
gate's enable met setup at the slow corner with at least 48.6 ps to spare (lane 3's slot gate).
The hold buffers rose by 1,074, most of them at the page store's write data into its memories,
whose flops now sit on gated branches.

Lever 3, hold buffers
---------------------

The repair after global routing in the trial of levers 1 and 2 found 20 ends that missed hold and
mended them with 294 buffers. It then went on adding buffers at ends that already met hold, to
keep slack in hand, for 1,417 in all:

::

   Iteration | Resized | Buffers |   WNS   |   TNS    | Endpoint
           0 |       0 |       0 | -20.355 | -126.469 | u_page_store.g_bank\[1\].u_bank.u_high.u_macro/wd_in[93]
           4 |       9 |     294 |   4.191 |    0.000 | g_lane\[2\].u_lane.u_walk.missed$_SDFF_PP0_/SI
          18 |     285 |    1415 |   8.230 |    0.000 | u_regs.u_chunks.count\[14\]$_SDFF_PP0_/SI
       final |     285 |    1417 |   9.047 |    0.000 | g_lane\[0\].u_lane.walk_offset\[1\]$_DFFE_PP_/SI

Every level's repair does the same. After global routing the base's mended its 85 misses with 650
buffers and added 1,248 more, and release 1.0's mended 10 misses with 40 buffers and added 813. On the final layout of levers
1 and 2 the memories' inputs met hold with 20 to 100 ps at the fast corner and 120 ps or more at
the slow one. Three settings were tried from the same placement:

=================================================  =========  ========  ============  ==============
Setting                                            Setup      Hold      Hold buffers  At the memories
=================================================  =========  ========  ============  ==============
none (levers 1 and 2, the base's repair)           +30.5 ps   +9.2 ps   3,164         1,575
setup margin 0 in place of 15 ps                   +19.0 ps   +7.7 ps   n/a           1,613
no threshold-voltage swaps in setup repair         +43.1 ps   +9.0 ps   3,093         1,503
no swaps, and hold repair mends the misses alone   +50.9 ps   +0.6 ps   1,563         1,020
(``-hold_missed_only``)
=================================================  =========  ========  ============  ==============

The setup margin does not drive the hold buffers, and the level keeps the base's 15 ps. Setup repair
swapped 15,446 cells to other threshold voltages after the tree and 5,195 after global routing in the
base, for 65 and 248 failing ends; without the swaps it met setup by more. The level's hold repair
after the tree, after global routing and in the ECO on the routed layout mends the misses alone
(``flow/hold_repair.tcl``, ``flow/eco.tcl``): in the ECO the padding had added 918 buffers where
211 mended every miss, and it now adds 28.

Global routing
--------------

The last trial ends global routing with three gcell edges one track over the reserve, at (94.6,
74.1), (73.5, 110.6) and (91.8, 117.4) um, and a fresh global route of its database leaves two at
the variable-length memory's pin edge (x 226.3 um, y 53.6 and 59.3 um), where the base's spare
trials also moved theirs (run record ``spare_first``). Sixty congestion rounds in place of thirty
gave the same three and two. They stay open.

Sign-off of a trial
-------------------

A whole sign-off of levers 1 and 2, with the gates at the memories' pins and the base's repair
(run ``try_lp1``), gave 60.43 mW: 32.33 mW of instances, 14.33 of them the memories, plus the
allowance. It read that layout alone, and its power is no figure of the level. Lever 1 alone and
the matched feeds were judged at global route only, and the level with all three levers was signed
off as run ``signoff_lp`` (58.2 mW).
