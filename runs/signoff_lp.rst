Sign-off of release 2.0
=======================

The power-recovery level ``r2c_lp`` was signed off inside the release run ``release_2_0``, in a
fresh clone of commit ``73128db`` (``make``, then ``make signoff SIGNOFF_LEVELS=lp
SIGNOFF_ARGS=--record``), with eight layout threads. A run of the same layout in the working
tree (``try_lp3``) gave the same figures before it. The level carries the three levers of the
floorplan document's section Power recovery: a clock gate for each memory, gates on the largest
held register groups, and a hold repair that pads no end that meets hold.

::

   PASS  goals        4 of 4 items passed
   PASS  power        4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_page_cycles=293 bench_fetch_cycles=3 synth_cells=53882 power_mw=58.2
            setup_slack_ns=0.11177 hold_slack_ns=0.00308

Against the base
----------------

=================================  ==================  =================  ============
Figure                             Base ``r2c_spare``  Release 2.0        Limit
=================================  ==================  =================  ============
power, workload at TT              81.5 mW             58.2 mW            65.0 mW
setup, func, SS                    +86.0 ps            +111.8 ps          0
setup, func, TT and FF             +245.2, +320.1 ps   +292.4, +356.2 ps  0
hold, func and shift, FF           +2.8 ps             +3.1 ps            0
hold, TT and SS                                        +13.3, +27.9 ps    0
setup, shift, SS                   +741.5 ps           +787.3 ps          0
memory gates' enables, SS setup    n/a                 +384.3 ps
memory gates' enables, FF hold     n/a                 +85.0 ps
register gates' enables, SS setup  n/a                 +122.5 ps
register gates' enables, FF hold   n/a                 +88.2 ps
static IR drop, worst rail         0.73% (5.1 mV)      0.42% (2.9 mV)     2%
SLVT share of the final instances  2.8% (1,812)        2.7% (1,714)       32%
hold buffers, on scan paths        3,198, 285          1,591, 36
placed instances                   65,316              63,372
synthesized cells                  54,220              53,882             about 50,000
edges over the reserve, stage end  none                3                  none
the same, fresh global route       2                   2                  none
free M7 tracks                     1,686 (42.1%)       1,569 (39.2%)      a third
drop-in against release 1.1        equal, 635 pins     equal, 635 pins
spare clusters, spares             24, 696             23, 668
page time, line fetch              293, 3 cycles       293, 3 cycles      320, 3
coverage, lines and branches       98.9%, 99.2%        98.9%, 99.0%       90%
mutants caught                     90%, 100%           90%, 100%          85%, 70%
=================================  ==================  =================  ============

Placed instances leave out taps, fill and decap cells.

The worst setup path at SS is the lane walk recurrence (``g_lane[0].u_lane.u_walk.offset[1]`` to
``offset[4]``, 27 cells), and the worst hold path at FF a page-store bank's fetch tag into its line
register, whose capture clock sits 25 ps late behind the bank's line gate:

::

   func SS setup  g_lane[0].u_lane.u_walk.offset[1]       g_lane[0].u_lane.u_walk.offset[4]       +111.8  27 cells, 996 ps
   func FF hold   u_page_store.g_bank[1].u_bank.fetch_tag[1]  ...g_bank[1].u_bank.line_tag[1]      +3.1   capture clock 25 ps late
   func FF hold   page_tdata[109]                         u_ingress.u_slice.out_data[109]         +3.7
   shift SS setup u_reg_port.request_wdata[0]             u_regs.command_wdata[0]                 +787.3

The spare plan's rules are the base's, but it placed 23 clusters on this level's placement, 11 in
the register file against the base's 12, and every spare check passes (four clusters in reach of
``u_regs``). The workload's page time and line fetch are those of the specification.

Power
-----

Sign-off's figures and the breakdown by kind (``make power-breakdown``):

====================  =========  ======  =======
Kind (mW)             Base       2.0     Change
====================  =========  ======  =======
memories, clock pins     32.024  12.004  -20.020
memories, other pins      2.647   2.329   -0.319
clock tree                3.809   3.255   -0.554
clock gates               0.073   0.175   +0.102
registers                 8.232   6.459   -1.773
hold buffers              0.472   0.190   -0.282
port buffers              0.108   0.101   -0.007
logic                     6.042   5.565   -0.477
memory allowance         28.100  28.100    0.000
sign-off power           81.531  58.200  -23.331
====================  =========  ======  =======

Internal power fell from 42.8 to 20.9 mW, switching from 8.8 to 7.4 mW and sequential from 8.3 to
6.5 mW; leakage stayed at 1.84 mW. By unit, the column store fell from 25.4 to 8.8 mW, the page
store from 12.8 to 7.6 mW, each lane by 0.25 to 0.29 mW and the dispatcher from 1.0 to 0.6 mW.
Each memory's clock pin now runs in its accessed cycles alone:

==========================================  =========  ============  ============
Memories                                    Gated      Clock pin,    Clock pin,
                                            share      base          2.0
==========================================  =========  ============  ============
column store (8 columns, varlen, valid)     70.6%      2.287 mW      0.673 mW each
page store, bank 0 (low, high)              42.3%      2.287 mW      1.321 mW each
page store, bank 1 (low, high)              42.6%      2.287 mW      1.314 mW each
==========================================  =========  ============  ============

Behind a gate are 11,700 of the 15,216 registers (76.9%), against 9,890 of 15,214 (65.0%) in the
base. The flow's power estimate on the final database with sign-off's typical parasitics reads
58.24 mW. Of the saving, 20.0 mW is the memories' idle clock-pin energy that their views charge;
the integration notes say what that means on silicon.

Own steps
---------

All the level's own steps of ``make signoff`` passed (the record ``release_2_0`` lists them): the
structural check finds each of the 14 memory clock pins driven by its own ``ICGx8DC`` gate whose
enable traces to the memory's ``ce_in`` and whose clock traces to ``core_clk`` through buffers
alone; the 17 gate testbench runs and their self-test; the power estimate with its self-test; the
drop-in, spare, scan-shift, four-state, floorplan, placed-design, macro, M7 and abstract checks; the
hand-off SDC files read back within 23.0 ps of sign-off (at func TT; within 8.0 ps at SS), against
a tolerance of 23.5 ps; and the timing models within 0.5 ps of the flat block.

Picture
-------

.. image:: signoff_lp_gates.png
   :width: 600

The macros of the final layout (``make lp-gates-picture RUN=signoff_lp``) with each memory's own
clock gate marked by a square, beside the leaf of the register tree that feeds it. The hatched
areas are the placement keep-outs in front of the channel mouths.

Not closed
----------

Global routing ends with three gcell edges one track over the reserve, and a fresh route with two
at the variable-length memory's pin edge (run record ``lp_levers``). ``make lp-congestion-nets``,
run on this layout's global-route database (in the working build whose final DEF is this run's,
304798d81769), places all five over memories, on the horizontal layer M6 (the stage's and the fresh
route's congestion tables give M6 alone), 2.4 to 4.3 um inside their pin edges, and 38 of the 39
nets named there cross the memory whole:

::

   edge stage 1: horizontal, capacity 6, usage 7, gcell (195.51, 58.71) to (196.08, 59.28); over u_column_store.g_column\[7\].u_sram.u_macro, 4.3 um inside its west pin edge; 7 nets, 7 of them cross it
   edge stage 2: horizontal, capacity 7, usage 8, gcell (97.47, 69.54) to (98.04, 70.11); over u_page_store.g_bank\[1\].u_bank.u_high.u_macro, 2.5 um inside its west pin edge; 8 nets, 8 of them cross it
   edge stage 3: horizontal, capacity 7, usage 8, gcell (98.04, 69.54) to (98.61, 70.11); over u_page_store.g_bank\[1\].u_bank.u_high.u_macro, 3.1 um inside its west pin edge; 8 nets, 8 of them cross it
   edge fresh 1: horizontal, capacity 7, usage 8, gcell (226.29, 53.58) to (226.86, 54.15); over u_column_store.u_varlen_sram.u_macro, 2.4 um inside its east pin edge; 8 nets, 7 of them cross it
   edge fresh 2: horizontal, capacity 7, usage 8, gcell (226.29, 59.28) to (226.86, 59.85); over u_column_store.u_varlen_sram.u_macro, 2.4 um inside its east pin edge; 8 nets, 8 of them cross it

The memories take M1 to M4, and the signal layers end at M7, so M6 is the only horizontal layer
over them. Over the column memories the nets are of three kinds: read data of columns 1, 5 and 7
(pins at x 183.2, 171.5 and 191.5 um) bound for the drain's capture multiplexers east of the
variable-length memory (x 235 to 242 um); the variable-length memory's write data from cells west
of it (x 188 to 200 um); and entries of the crossbar queues, whose repair buffers above the
memories (y 87 to 106 um) feed cells in both channels. The capture multiplexer ORs a word of every
column memory and of the variable-length and valid memories into each output bit (the drain's beat
data), and those memories face four channels, so each of its cells takes inputs from both sides of
the column memories. Over
the page-store bank the nets run between the channels on either side of it, from the page store's
line registers, the register file and the core reset among them, and none ends on a memory pin.
The edges are the residue of that traffic where the pins at both ends lie at one height. A cure
would move memories, which this level keeps. A capture multiplexer split by channel was not tried,
since it would send as many nets across: four words' partial results of 64 bits each in place of
four columns' 64 bits of read data.

The hand-off SDC's setup at
TT reads 23.0 ps below sign-off's, close to the record tolerance, on the ``chunk_tvalid`` output.
The file resolves its port budgets on the views' parasitics from the register nearest the mean
clock arrival, here ``u_ingress.g_queue[1].g_entry[0].stored[94]`` behind the ingress queue's gate
(176.5 to 208.3 ps at TT), and where its budget parts from sign-off's was not traced further.
Release 3.0 traced it: sign-off times an output delay's reference pin on the path's own side, its
late arrival for ``-max`` and its early arrival for ``-min``, and the hand-off file took the early
arrival for an output's ``-max``, about one clock spread (32 ps at TT) too tight for every output.
With the file's rule changed (commit ``13e0d6a``), the level's files read back within 1.5 ps of
sign-off at TT and FF on this run's layout and report, and the other levels' files within their
tolerance as before; their final DEF files did not change.
