Control outputs after reset
===========================

``make xcheck`` holds both resets for eight ``reg_clk`` cycles, releases them, keeps the inputs
idle and samples the six control outputs in four states for a microsecond. On the complete RTL
(working tree at ``82d8595``, sha256 of the RTL files ``f5c6f77794f2``) it fails on one output:

::

   XCHECK chunk_tlast unknown in 850 samples, first at 201.096 ns
   XCHECK FAIL

``chunk_tlast`` is a data bit of the drain's output slice (``r2c_skid`` in ``r2c_drain_buffer``,
``out_data``), and the data registers of the slice have no reset, so the bit is unknown until the
first chunk beat passes. ``chunk_tvalid`` is low over the whole run, so no receiver takes the
value, but the interface calls ``chunk_tlast`` a control output and the check holds it to a known
value. Either the last flag is carried in a register of the slice that has a reset, or it is
cleared with ``chunk_tvalid``. The change belongs to the drain and is not made here.

=================  ==================  ==================
Output             Known after reset   Note
=================  ==================  ==================
page_tready        yes
chunk_tvalid       yes
chunk_tlast        no                  unreset slice data
reg_ack            yes
reg_err            yes
reg_irq            yes
=================  ==================  ==================

``make xcheck-selftest`` leaves the drain out of the core reset in a copy of the RTL, and that run
reports ``chunk_tvalid`` and ``chunk_tlast`` unknown, as it must. The bench also builds and runs in
Verilator, where it cannot see unknown values and passes.
