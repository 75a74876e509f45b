Hold repair at its cause
========================

The final layout of ``signoff_second`` held 10,142 hold buffers, 8,353 of
which reach a scan input, against 53,913 synthesized cells. Its hold report
shows the pattern. The worst scan hop at FF runs from a lane's fetch register
to a window register of another lane, both scan flops and neighbours in the
chain:

::

   0.1424 ^ g_lane[2].u_lane.u_fetch.tag_keep[2]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   0.1830 v g_lane[0].u_lane.u_window.g_slot[3].data[253]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   0.1658 ^ g_lane[0].u_lane.u_window.g_slot[3].data[253]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0100    clock uncertainty
   0.0060    library hold time
   0.0113    slack (MET)

The launching flop hangs on a leaf of the free tree, the capturing one behind
its slot's clock gate and three more buffer levels, 23 ps later, or 13 ps
after the reconvergence credit. The hop
itself is 41 ps of clock-to-output and wire, and the SI hold time of
``SDFHx1`` at FF is 6 ps. Sign-off sees 11 ps of slack, but the repair worked
to 15 ps more than the 10 ps of hold uncertainty on every endpoint, so such a
hop took one to three buffers. The chains had been stitched by location
before the tree existed, and 12,762 of their 15,196 hops joined flops on
different clock nets. The 15 ps had been set for the memories, whose input
hold of 50 ps comes from a typical-only view, and applied everywhere.

The fix, in commit ``7a45a32``:

* After the tree, ``flow/scan_stitch.tcl`` stitches the chains again. The
  leaf nets are ordered in serpentine order of their centres over strips of
  30 rows, the flops of each leaf follow one another in serpentine order
  inside it, and the sequence is cut into 15 core_clk chains of equal length,
  with the reg_clk chain apart and each synchroniser as one unit that never
  ends a chain. Scan ports keep their buffers, and buffers left without loads
  are removed. The listing is ``4_cts_scan_chains.txt``. Now 751 of the 15,196
  hops change clock net.
* The repair margin is 0 on every endpoint, and the clock pins of the 14
  memories get a hold uncertainty of 25 ps in the flow, the 10 ps of sign-off
  and the 15 ps for their typical-only view.
* The kit's ``HB`` delay cells, which the platform bars with every ``*xp*``
  cell, are free for hold repair after the tree, at global route and in the
  ECO.

=============================================  ==================  ==================
Figure                                         ``signoff_second``  ``signoff_third``
=============================================  ==================  ==================
hold buffers                                   10,142              2,187
  of them on scan paths only                   8,322               185
  of them on functional paths                  1,820               2,002
  of them reaching a memory input              346                 905
hold buffer area                               815.6 um2           159.8 um2
instances apart from taps, fill and decap      72,020              63,307
cell area (sign-off)                           11,131 um2          10,434 um2
power at TT, workload                          81.7 mW             81.3 mW
global route overflow after repair, edges      37                  10
hold WNS at FF, func and shift                 +10.4, +10.4 ps     +11.1, +11.1 ps
setup WNS at SS, func                          +68.1 ps            +66.2 ps
=============================================  ==================  ==================

The counts come from ``make hold-census`` (``flow/hold_census.tcl``), which
follows each buffer's chain of hold buffers to the pins it reaches. A buffer
counts for scan when every pin it reaches is a scan input or a scan output.
The counts before were taken on a copy of ``signoff_second``'s final database
by the same script.

More buffers now reach memory inputs (905 against 346) and flop data inputs
(721 against 134), where the requirement did not change. Of the 2,187 hold
buffers 1,318 are delay cells (``HB1xp67`` to ``HB4xp67``) and 869 are
``BUFx2`` and ``BUFx4``. Why the functional count rose was not traced.

Once free, the delay cells are taken by every resizing step, not by hold
repair alone: in the final layout 259 input and 217 output port buffers and
381 repair buffers are delay cells too. A variant that freed them only
around the hold repair after the tree, and kept them barred at global route,
was tried at global route and dropped: it ended with 28 edges over the
reserve after repair and +17.2 ps of setup, against 10 edges and +48.5 ps.
All of those cells meet the slew and capacitance limits at sign-off. The
worst hold path at FF is now a scan hop inside one leaf
(``u_regs.bank_step[0]`` to ``u_dispatch.pointer_valid``, +11.1 ps): no skew
after the reconvergence credit, 30 ps of clock-to-output against 8 ps of SI
hold time and the 10 ps of uncertainty, so hold at FF is now set by the scan
flop itself. Setup lost 1.9 ps at SS, inside the record
tolerance.
