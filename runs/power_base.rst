Power of the spare-cell base
============================

The base ``r2c_spare`` takes 81.5 mW on the workload at the typical corner (run ``signoff_spare``).
This record breaks that figure down by sign-off's own terms, by kind and by unit, and measures the
workload's memory accesses and held registers, to rank the power levers of release 2.0. It read the
base's sign-off run in ``build/signoff/r2c_spare`` (commit ``262bdc7``, the figures of
``signoff_spare``) and its final netlist, with ``make power-breakdown``, and ran ``make
power-shares`` on release 1.4's RTL (the base's function and one interrupt bit), at commit
``ba10417``.

Sign-off's figures
------------------

=====================================  =========
Figure                                 mW
=====================================  =========
power_mw                                  81.531
internal_power_mw                         42.822
switching_power_mw                         8.766
leakage_power_mw                           1.843
clock_power_mw                             3.882
sequential_power_mw                        8.255
combinational_power_mw                     6.622
macro_power_mw                            62.771
=====================================  =========

The macro figure holds 28.1 mW of fixed allowance, 2.5, 1.8 and 1.2 mW for each 256x128, 256x64
and 256x32 memory, which sign-off adds and no design change moves. The rest of the total is the
instances' own 53.4 mW.

By kind
-------

=====================  ======  ======  =====
Kind                   Cells   mW      %
=====================  ======  ======  =====
memories, clock pins       14  32.024   39.3
memories, other pins       14   2.647    3.2
memory allowance           14  28.100   34.5
clock tree                897   3.809    4.7
clock gates               132   0.073    0.1
registers              15,214   8.232   10.1
hold buffers            3,198   0.472    0.6
port buffers              601   0.108    0.1
logic                  44,540   6.042    7.4
spares                    720   0.024    0.0
=====================  ======  ======  =====

Each memory's internal power is 2.293 mW, of which 2.287 mW (99.8%) is its clock pin: the views
charge 1.345 pJ at each rising and each falling edge whatever ``ce_in`` does, so at 850 MHz every
memory pays 2.29 mW whether it is accessed or not. The clock tree plus the gates equal sign-off's
clock figure, the registers its sequential figure, and the hold buffers, port buffers, logic and
spare gates its combinational figure.

By unit, the column store takes 25.4 mW of instance power (22.9 of it clock pins), the page store
12.8 mW (9.2), each lane 2.2 to 2.3 mW, the ingress 1.9 mW and the crossbar, drain, dispatcher and
register file 1.0 to 1.1 mW each. Logic cells carry no unit in their names and are shared equally
among the units whose registers, gates or memories their output cone reaches first (86% of the
logic power reaches a single unit).

Accesses and held registers
---------------------------

The workload runs 8,751 ``core_clk`` cycles from the end of reset to the end of the bench, 4,385 of
them in the bench's page-time window (pages 4 to 19). The simulator counted each memory's cycles with
``ce_in`` high and each register group's cycles in which no bit changed:

==========================================  ========  ==========  ============
Memories                                    Accessed  In window   Recoverable
==========================================  ========  ==========  ============
column store: 8 columns, varlen, valid      29.3%     42 to 45%   1.62 mW each
page store, bank 0 (low, high)              57.6%     86.0%       0.97 mW each
page store, bank 1 (low, high)              57.3%     85.4%       0.98 mW each
==========================================  ========  ==========  ============

The window figures are the throughput table's 40% and 86%. Sign-off's power averages the whole run,
so the whole-run shares decide. Of the 15,214 registers, 9,890 in 116 groups sit behind the 132
clock gates, and 5,324 in 501 groups are on the free clock. The largest held groups on the free
clock, with their clock pins' power (about 0.93 uW a flop, the least internal power of a free flop
of the same cell in the base's run):

=================================================  =====  ======  =============
Group                                              Flops  Held    Recoverable
=================================================  =====  ======  =============
``u_dispatch.pointer_line``                          256  97.9%   0.234 mW
``u_page_store.g_bank[0|1].u_bank.access_data``      256  64.8%   0.155 mW each
``u_page_store.g_bank[0|1].u_bank.line_data``        256  46%     0.110 mW each
``g_lane[*].u_lane.u_row.slot_bytes``                128  89.0%   0.107 mW each
``u_ingress.token_entry``                            110  99.8%   0.103 mW
``g_lane[*].u_lane.u_walk.null_bitmap``               64  96.3%   0.058 mW each
=================================================  =====  ======  =============

Levers
------

=======================================  ==================  =================
Lever                                    Upper bound         In the window
=======================================  ==================  =================
memory clock gating                      20.1 mW             14.4 mW
register clock gating of held groups     3.9 mW              3.4 mW
hold buffers and the clock tree          0.5 and 3.8 mW      n/a
=======================================  ==================  =================

The bounds leave out the new gates' own power and the buffers that a gated branch needs. Memory
gating alone would bring the base to about 61.4 mW, and the plan expects 58 to 60 mW once the
largest held groups are gated, against the limit of 65.0 mW. The hold buffers are ranked last for
their power, but the base's 3,198 against release 1.1's 2,187 are a lever of their own: they are
area, and each one is a place where the repair padded a path.

Not measured
------------

The recoverable figures of the registers count their clock pins alone, not the data toggles that
a gate also stops, and the dead-gate and spare cells were not ranked. The workload is sign-off's
and the requirements', and the shares hold for that workload only.
