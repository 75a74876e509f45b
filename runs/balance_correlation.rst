Parasitics and constraints correlation
======================================

Release 3.0 repaired hold in its ECO with 8 ps in hand (``ECO_HOLD_MARGIN_PS``), because with 2 ps
sign-off read 33 inputs of the ingress slice (``page_tdata[*]`` into ``u_ingress.u_slice``) 3 ps
short at FF. The ECO times the pre-ECO sign-off run's SPEF for the nets that it leaves alone and the
flow's global-route estimate for the nets that it changes, with the flow's constraints of the routed
layout. Two offsets were found between that view and sign-off's, one in the estimate and one in the
constraints, and both are fixed in release 3.1, whose ECO keeps 2 ps.

All timing below ran in the layout tool's timer, at FF with the platform's libraries and
propagated clocks, in session scripts that were not kept in the repository. A hold difference is
the flow's slack less sign-off's at the same end, so a positive figure means the flow reads more
slack than sign-off. The session reads sign-off's own worst hold within 0.7 ps (sign-off uses its
own copy of the sequential libraries).

Estimate
--------

On release 3.0's final layout (run ``signoff_compact``) the flow's estimate after global routing,
with the platform's layer table, read the slice's input nets 9% heavier in capacitance and 9% in
resistance than sign-off's extraction, and the clock nets heavier as well:

==================================  ===========  =========  ==================
Slice hold, flow less sign-off      Mean (256)   Most       Mean, 33 lowest
==================================  ===========  =========  ==================
platform's table, ECO's view        +2.19        +18.41     +3.36
rules' wire resistance only         +1.86        +14.70     +3.19
per-layer capacitance fitted        +4.11        +24.88     +4.65
extraction rules, ECO's view        +0.28        +8.64      +1.07
flow's own extraction               +0.73        +3.60      +0.99
platform's table, clock nets too    -4.56        +11.08     -2.94
extraction rules, clock nets too    -0.01        +8.06      +0.87
==================================  ===========  =========  ==================

Differences in ps over the 256 ``out_data`` ends. "ECO's view" takes sign-off's SPEF for every net
but the slice's 1,037, which come from the estimate. The 33 lowest are the ends with least sign-off
slack, standing in for the 33 that failed, whose layout no longer exists.

Via resistance is no term: the platform's cut resistances (17.2, 11.8 and 8.2 ohm) are sign-off's,
and a per-layer fit of sign-off's extraction over the 57,590 routed nets gives 17.6, 12.2 and 8.6.
The extraction corner is no term either: sign-off's SS, TT and FF files are one file, from the
kit's one set of rules. No per-um layer term carries the difference. The platform's M2 to M4
resistances lie 56%, 16% and 13% over the rules', yet the rules' values gain 0.3 ps, and a
capacitance table fitted to sign-off reads worse, because one value per layer hides how the
capacitance changes with the neighbours. Pricing the global routes from the extraction rules
(``set_extraction_rules_file``, ``flow/layer_rc_estimate.tcl``) brings the mean onto sign-off's,
and the spread per end (-15 to +9 ps) stays, because the global route's layers and lengths are
not the detailed router's.

The clock nets are the larger part at global routing: with the table the flow read hold 4.6 ps
worse than sign-off on average, so the global route's repair padded ends that sign-off finds met.
With the rules from the tree on, release 3.1's global route inserted 381 hold buffers where release
3.0's inserted 1,450 (run record ``balance_trials``). Read at every stage, the rules also moved the
placement, which then routed worse, so the level reads them from the tree on
(``ESTIMATE_RULES_FROM_CTS``).

Constraints
-----------

The port budgets count from the register at the mean clock arrival (``at_mean_arrival`` in the
functional SDC). The flow's constraints of the routed layout keep the register that was chosen when
the tree was built, on placement parasitics, while sign-off sources the SDC again in each corner's
session. On release 3.0 the flow's register (``g_lane[0].u_lane.u_window.g_slot[1].data[209]``)
and sign-off's FF register (``u_ingress.g_queue[1].g_entry[2].stored[102]``) differ by 3.1 ps at
FF, which put every page input 3.1 ps optimistic in the ECO's view (design review, row B1):

::

   u_ingress.u_slice.out_data[227]$_DFF_P_/D  193.64  199.49    5.85 (MET)   sign-off's reference
   u_ingress.u_slice.out_data[227]$_DFF_P_/D  193.64  202.63    8.99 (MET)   the flow's reference

The level's ECO takes the registers of the pre-ECO sign-off run's sessions, the fast corner's for
the hold budgets and the slow corner's for the setup budgets (``ECO_REFERENCES = signoff``,
``scripts/eco_references.py``):

::

   eco_references: core_clk -min from u_ingress.g_queue[0].g_entry[2].stored[204]$_DFF_P_/CLK
   eco_references: reg_clk -min from u_reg_port.request_wdata[1]$_DFFE_PP_/CLK
   eco_references: core_clk -max from g_lane[0].u_lane.u_row.slot_bytes[59]$_SDFF_PP0_/CLK
   eco_references: reg_clk -max from u_reg_port.request_addr[6]$_DFFE_PP_/CLK

After the ECO the final FF session chose another register (``g_lane[3].u_lane.u_window.g_slot[3].data[70]``),
whose clock arrives 0.40 ps later, so the ECO's view of the page inputs is 0.40 ps pessimistic. The
slow corner's register stayed the same.

Release 3.1
-----------

On run ``signoff_balance`` the ECO's view after its repair (the pre-ECO SPEF for the unchanged
nets, the rules estimate for the 161 changed nets, 82 of them driven by new hold buffers, and the
ECO's constraints) against sign-off's final figures:

==============================  =====  ======  ======  ===============  =====================
Ends                            Count  Mean    Most    Mean, 33 lowest  Least sign-off slack
==============================  =====  ======  ======  ===============  =====================
``out_data[*]``                 256    -0.30   +5.18   -0.38            2.66
``spare_data[*]``               256    -0.38   +5.30   -0.33            2.64
touched by the ECO              94     +1.53   +8.38   +0.69            4.19
==============================  =====  ======  ======  ===============  =====================

The touched ends (37 in the slice, 47 memory write-data pins and 10 other registers) are those whose
worst hold path passes a changed net, with the memories' 15 ps of extra flow margin taken out. The
paths that cross no changed net agree within -0.31 to +0.18 ps. Through the changed nets the
estimate reads the data path about 1 ps slower on average and up to 5.6 ps on single ends, and the
largest optimism (+5.3 ps, ``page_tdata[175]``) falls on ends with more than 12 ps of sign-off
slack. The mean over the 33 ends with least slack is within 0.7 ps, so the ECO keeps the 2 ps of
the other levels, and sign-off's worst hold is +2.6 ps at FF (``page_tdata[22]`` into
``spare_data[22]``, +2.2 ps in the ECO's view).

Views' SPEF
-----------

The views' SPEF is the layout tool's own extraction (``flow/view_timing.tcl``, the same rules). At
SS on release 3.0 it read the worst setup 10.6 ps under sign-off's SPEF and 8.4 ps under on average
over the ends of the 200 worst paths. On release 3.1 it reads the worst setup 4.3 ps under
(+66.4 against +70.7 ps on ``g_lane[2].u_lane.u_walk.word_large``) and 9.2 ps under on average over
340 ends (-21.9 to +5.2 ps). The cause is capacitance: the layout tool's extraction gives 4.6 to
7.5% more total capacitance than sign-off's on the same wires, 20% more on M2, with more to ground
and less coupling, while its resistance is 1.0 to 1.5% under and its vias match.

Not checked
-----------

- Timing ran in the layout tool's timer, not in sign-off's.
- The spread per end was not split between the global route's layers, its lengths and the
  neighbours' capacitance.
- The views' capacitance gap was not traced inside the layout tool's extraction.
- Crosstalk and the TT corner were not looked at.
