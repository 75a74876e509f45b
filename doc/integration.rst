Integration notes
=================

The storage offload controller places ``r2c`` four times, once per flash
channel group. Each placement uses the same hand-off views, and every
instance is clocked, reset and configured on its own.

Views
-----

=====================  ===============================================  ==================================
View                   File (after ``make views``)                      Notes
=====================  ===============================================  ==================================
layout                 ``build/final/r2c.gds``                          kit cells merged, macros as shapes
abstract               ``build/views/r2c.lef``                          M7 stripes left free, see below
timing model           ``build/views/r2c_SS.lib``, ``r2c_FF.lib``,      one corner per file, each written
                       ``r2c_TT.lib``                                   alone
netlist                ``build/final/r2c.v``                            with scan chains
parasitics             ``build/final/r2c_SS.spef`` and the other        from the routed layout
                       corners
constraints            ``constraints/r2c_func.sdc``,                    one file per mode
                       ``constraints/r2c_shift.sdc``
=====================  ===============================================  ==================================

The timing views are written from constraints without the driving-cell lines,
so that the clock port's driver is not counted into every arc, and each corner
is written in a session of its own, so that the fast view does not take the
slow clock-to-output.

Streams and resets
------------------

``core_rst_n`` is the ARESETn of both streams. A core reset cuts a chunk in
flight without ``chunk_tlast`` and rejects the rest of a page in flight, so the
stream partners must share ``core_rst_n``, or software must clear
``CTRL.ENABLE`` and wait for ``STATUS.IDLE`` before a core reset. A receiver
that sees a cut chunk finds the next chunk by its marker word (0x31433252 in
the first four bytes of a header beat).

``reg_rst_n`` resets only the register port. The converter keeps running
through it, and a register transfer cut by it is dropped.

Both resets are asynchronous inputs, held low for at least 4 cycles of their
own clock with the clocks running.

Page-store banking
------------------

The page store was planned on two 256x256 macros, which the current memory
release withdrew. It now uses four 256x128 macros, as two line banks:

* Line ``l`` of page buffer ``b`` is in bank ``l[0]`` (even or odd) at address
  ``{b, l[7:1]}``.
* Each bank is a pair of 256x128 macros holding the low and the high 16 bytes
  of a line. One address register drives both, and both halves are captured
  in one 256-bit line register placed in the channel between the pair, in the
  same cycle.
* A line fetch takes exactly three cycles from the bank's address register to
  the lane's window (macro access, line register, window write), as in the
  original plan.
* Ingress writes even and odd lines through separate queues, so that each bank
  takes its writes in its own free cycles. Reads go first; a full queue's write
  goes first.

The build copies the kit without the withdrawn shape, and a build-time check
fails when a netlist or GDS holds any macro but ``fakeram_256x128``,
``fakeram_256x64`` and ``fakeram7_256x32``.

Top-level routing and power
---------------------------

Signals of the block route on M2 to M7. A third of the M7 tracks over the
block, in evenly spaced vertical stripes, is free for the chip's long routes
between the host interface and the flash channels, and the abstract shows
those stripes free. M8 and M9 carry the supply mesh, and the block's supply
pins are on its M9 straps. The static IR drop limit of 2% per rail is the
whole chip's, so the block's own share must be agreed with the top level,
because drops in the two levels add.
