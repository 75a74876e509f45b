Row-to-column page converter specification
==========================================

The converter ``r2c`` takes 8 KB slotted heap pages of the host database on a
256-bit AXI4-Stream and emits 128-row columnar chunks on a second 256-bit
AXI4-Stream. It is one flat ASAP7 block at 850 MHz with 14 SRAM macros of the
current memory release, and the storage offload controller places it four
times, once per flash channel group. Ports, registers and the handshakes are
in the interface document (Interface). This document gives the function, the
pipeline, the memories, the clocks and resets, test, the floorplan and the
budgets that the layout is held to.

Data flow
---------

Page ingress registers the page stream, checks the framing and the page
header, and writes the page into one of two page buffers. The tuple
dispatcher reads the page's line-pointer array and hands each live tuple to
one of four walker lanes with a row number. A lane fetches the tuple's lines
into its window, decodes the tuple header and null bitmap, walks the
attributes and extracts the projected values. The scatter crossbar writes the
values into eight column macros, one variable-length macro and one validity
macro. When a chunk half is complete, the drain reads it out as one chunk
packet.

==================  ====================  ==================================================
Unit                Module                Function
==================  ====================  ==================================================
page ingress        ``r2c_ingress``       stream register slice, framing and header checks,
                                          even and odd line queues, page-done tokens
page store          ``r2c_page_store``    four 256x128 macros as two line banks, the bank
                                          arbiters and one line register per bank
tuple dispatcher    ``r2c_dispatch``      line-pointer reads and checks, row assignment,
                                          page-buffer release, chunk-half control
walker lane (x4)    ``r2c_lane``          128-byte window, header and null-bitmap decode,
                                          offset recurrence, value extraction
scatter crossbar    ``r2c_xbar``          per-lane write queues, per-macro arbiters
column buffers      ``r2c_column_store``  eight 256x64, one 256x128 and one 256x32 macro
drain               ``r2c_drain``         chunk sections, output register slice
register file       ``r2c_regs``          control, status, counters, schema and projection
register port       ``r2c_reg_port``      ``reg_clk`` front end and the crossing
==================  ====================  ==================================================

The number of lanes is ``LANES`` in the package ``r2c_pkg``. It is 4; the
function does not depend on it.

Page format
-----------

Pages use the heap page layout of the host database, little-endian. The
converter reads these fields:

===================  ==============  ==================================================
Field                Bytes           Use
===================  ==============  ==================================================
``pd_lower``         12-13           end of the line-pointer array
``pd_upper``         14-15           start of tuple space
``pd_special``       16-17           end of tuple space
``pd_pagesize``      18-19           page size and layout version, must be 0x2004
line pointer ``i``   24+4i to 27+4i  ``lp_off`` bits 14:0, ``lp_flags`` 16:15,
                                     ``lp_len`` 31:17
===================  ==============  ==================================================

A tuple starts at ``lp_off`` with the heap tuple header:

===============  =====  ==============================================
Field            Bytes  Use
===============  =====  ==============================================
``t_infomask2``  18-19  bits 10:0 are ``natts``, the tuple's attributes
``t_infomask``   20-21  bit 0 is ``HASNULL``
``t_hoff``       22     offset of the first attribute from the tuple start
``t_bits``       23...  null bitmap, bit ``a`` set when attribute ``a`` is present
===============  =====  ==============================================

Page ingress
------------

Ingress takes beats through a register slice, so ``page_tready`` comes from a
register. Framing is as the interface gives it. Beat 1 of a correctly framed
page carries the header, which is accepted when all of these hold:

* ``pd_pagesize`` = 0x2004;
* ``24 <= pd_lower <= pd_upper <= pd_special <= 8192``;
* ``pd_lower`` is a multiple of 4;
* the line-pointer count ``(pd_lower - 24) / 4`` is at most 291.

A page that fails a check is rejected: no tuple of it is converted,
``PAGES_REJECTED`` counts it and ``IRQ_STATUS.ERROR`` is set. A page with ``pd_lower`` = 24 is accepted and empty.

Ingress writes line ``l`` of the page (bytes ``32l`` to ``32l+31``) into the
free page buffer ``b``, in bank ``l[0]`` at address ``{b, l[7:1]}``. The even
and odd lines go through separate queues of four lines each, so that each bank
takes its writes in its own free cycles. A queue that is full raises its write
above the reads on its bank.

Each framed unit (accepted, rejected or empty page) produces one page-done
token, in page order, once every write of that page has left the queues. The
token carries the buffer, the kind (page or rejected), the line-pointer count,
``pd_upper``, ``pd_special``, the end-of-batch mark from ``page_tuser`` and the
page sequence number. The sequence number counts framed units, rejected ones
included, from 0 after a core reset and wraps at 14 bits. Flush tokens do not
advance it.

A buffer is free after a core reset and after the dispatcher releases it.
Ingress starts a page only into a free buffer, taking buffer 0 when both are
free, and holds ``page_tready`` low at a page start while neither is.

When ``CTRL.ENABLE`` falls, ingress completes the page in progress, then
sends a flush token and accepts nothing more until ``ENABLE`` is set again.
The flush token is sent once for each fall of ``ENABLE``, even if ``ENABLE``
has been set again in the meantime. Falls that come before the flush token of
an earlier fall has been sent share that token, since no page can arrive
between them. A flush token carries no buffer.

Every framed unit, rejected ones included, takes a page buffer at its first
beat, and its beats up to beat 256 are written. Beats discarded after beat 256
are not written.

Page store and line fetch
-------------------------

A page buffer is 256 lines of 32 bytes. Line ``l`` of buffer ``b`` is in bank
``l[0]`` at address ``{b, l[7:1]}``. Each bank is two 256x128 macros holding
the low and the high 16 bytes of the line, with one address register that
drives both, and one 256-bit line register between them that takes both
halves in the same cycle. The two halves therefore meet at one register under
the fixed latency.

==========  ================================================================
Cycle       Line fetch
==========  ================================================================
0           the bank arbiter grants a request and loads the address register
1           the address register drives both macros of the bank
2           the read data is captured in the bank's line register
3           the line is written into the requesting lane's window slot
==========  ================================================================

A line fetch therefore takes exactly three cycles from the address register to
the window. The line register is broadcast with the reader's number and a tag;
only the requester takes it. The cycle stamp of the grant travels with the
request, and the lane reports the difference at the window write, which
``PERF_FETCH_MAX`` keeps.

Each macro is single-port, so the ingress write and the reads share one access
per bank per cycle. Each bank has its own arbiter. Reads go first, in
round-robin order among the lanes and the dispatcher, unless the bank's write
queue is full; the write then goes first.

Tuple dispatcher
----------------

The dispatcher takes page-done tokens in order.

For an accepted page it reads the line pointers, eight to a line after the
first line, which holds pointers 0 and 1. Pointers with ``lp_flags`` other
than 1 (unused, redirect, dead) are skipped. A pointer with ``lp_flags`` = 1 is
dropped as malformed, counted in ``POINTERS_BAD`` and flagged in
``IRQ_STATUS.ERROR`` unless:

* ``lp_len >= 24``;
* ``lp_off >= pd_upper``;
* ``lp_off + lp_len <= pd_special``.

Every other pointer is a live tuple. It gets the next row number of the open
chunk half and goes to a lane with a free tuple slot, in round-robin order.
The tuple carries its buffer, ``lp_off``, ``lp_len``, its line-pointer number
(1 for the first pointer), the half, the row and the page sequence number.
Tuples are assigned in pointer order.

A rejected page has no tuples, and an empty page has no pointers. The token of
either still passes, and its end-of-batch mark acts as below.

A token has passed the dispatcher when all of its pointers have been read and
all of its live tuples assigned. A page buffer is released when its token has
passed and every lane has reported each of its tuples done. A lane reports a
tuple done only when its walk and extraction have finished and no line fetch
for it is outstanding, so a late line fetch of a finished walk never reads a
buffer that ingress has begun to refill.

Chunk halves
~~~~~~~~~~~~

The dispatcher assigns rows 0 to 127 of the open half in order.

* When the 128th row is assigned, the half is closed without the end-of-batch
  flag, and the other half opens once it has been drained.
* When a token with the end-of-batch mark passes, the open half is closed with
  the flag if it has rows. If it has none, it is closed with the flag and no
  rows, which gives a header-only chunk.
* When a flush token passes, the open half is closed with the flag if it has
  rows, and nothing happens if it has none.

A closed half goes to the drain when every row assigned to it has completed,
that is, every write of the row has reached its buffer macro. The output is
therefore fixed by the pages, their ``page_tuser`` marks and the disable
points, and not by the timing of the lanes. A batch of exactly 128 rows gives
one full chunk without the flag and then one header-only chunk with it.

Walker lane
-----------

Window
~~~~~~

The window has four 32-byte slots used as a ring. Each tuple gets a 2-bit slot
base, and page line ``l`` of the tuple is held in slot ``(l + base) mod 4``.
The byte at page offset ``o`` is in slot ``(o[6:5] + base) mod 4``, so a value
that crosses a slot boundary wraps without a shifter. The next tuple's base is
chosen so that its first line lands in the first slot released. A slot is
released when the walk and the extraction stage have both passed it and no
fetch into it is outstanding. A released slot is refilled at once with the
current tuple's next line, or else the next tuple's first lines, so that the
next header decode can start in the cycle after the current walk ends. A lane
fetches only the lines from the one holding byte ``lp_off + 16`` to the one
holding byte ``lp_off + lp_len - 1``: first the lines that queued extractions
need, then the lines from the walk position up to three ahead, then the next
tuple's first four lines. A walk that skips a long unprojected value therefore
fetches only the lines that the walk and the extraction read.

Header decode
~~~~~~~~~~~~~

The lane decodes ``natts``, ``HASNULL``, ``t_hoff`` and up to 8 bytes of null
bitmap. The tuple is malformed when ``lp_off`` is not a multiple of 8 (the host
database aligns every tuple), or when ``t_hoff`` is not a multiple of 8, is
below 24, is above ``lp_len``, or, with ``HASNULL``, is below
``23 + ceil(min(natts, 64) / 8)``.

Attribute ``a`` is:

* missing when ``a >= natts``;
* null when ``HASNULL`` is set and bit ``a`` of the bitmap is 0;
* present otherwise.

Walk
~~~~

The walk starts at offset ``t_hoff`` from the tuple start and visits
attributes 0 to the last projected one, one step each. ``align(o, n)`` rounds
``o`` up to a multiple of ``n``. Offsets count from the tuple start.

=======================  ========  =====================================================
Attribute                Cycles    Step
=======================  ========  =====================================================
missing or null          1         offset unchanged
fixed width ``L``        1         ``o = align(o, A)``; the value is bytes ``o`` to
                                   ``o+L-1``; ``o = o + L``
variable length          2         see below
=======================  ========  =====================================================

For a variable-length attribute the first cycle registers the byte ``h`` at
``o`` and the 4-byte word ``w`` at ``align(o, A)``. The second decides:

=====================  ====================================================================
Header                 Step
=====================  ====================================================================
``h`` = 0x01           external pointer: 18 bytes, not copied, ``o = o + 18``
``h`` odd              1-byte header: total ``h >> 1`` bytes, payload from ``o+1``,
                       ``o = o + (h >> 1)``
``h`` even             4-byte header at ``p = align(o, A)``, ``h`` = 0 being pad:
                       ``w[1:0]`` = 0 uncompressed, payload from ``p+4``;
                       ``w[1:0]`` = 2 compressed, not copied; total ``w >> 2`` bytes,
                       ``o = p + (w >> 2)``; ``w[1:0]`` odd, or a total below 4, is
                       malformed
=====================  ====================================================================

The payload length is the total less the header. A step that ends with ``o``
above ``lp_len`` is malformed. The walk stops at the first malformed step.

Values
~~~~~~

The extraction stage runs one or more cycles behind the walk and selects up to
8 bytes from the window with a byte-select mux.

==============================  ==============================================================
Projected attribute             Column word (64 bits)
==============================  ==============================================================
null or missing                 0
fixed width, present            the ``L`` value bytes, little-endian, zero-extended
variable length, copied         bits 7:0 slot offset, 15:8 payload length, 16 set
variable length, not copied     0
==============================  ==============================================================

A projected variable-length value is copied into the row's 16-byte
variable-length slot, packed in column order from byte 0, when it is
uncompressed, inline, at most 8 bytes long and fits in the bytes left. A value
of length 0 is always copied, and its offset field is the number of slot bytes
already used, which can be 16. Bytes of the slot past the packed values are 0.
A value that is not copied has column word 0, its validity bit set and the
overflow bit set; the host then re-reads the tuple through the source slot.

A missing attribute is null. A projected missing attribute whose descriptor
has ``MISSING`` set (a column added with a default) also sets the overflow
bit. ``MISSING`` has no effect on attributes that are not projected.

When a tuple is malformed, the values produced before the malformed step keep
their column words and slot bytes, later ones are 0, every validity bit is 0,
the overflow bit is set, ``TUPLES_BAD`` and ``ROWS_OVERFLOW`` both count the
row and ``IRQ_STATUS.ERROR`` is set.

Each row writes its projected column words, then its variable-length slot,
then its validity word. A column past ``PROJ_COUNT`` is not written.

Column storage
--------------

A chunk half holds 128 rows. Each buffer macro holds both halves, with address
bit 7 selecting the half.

=========================  ======================  ==============
Content                    Macro                   Address
=========================  ======================  ==============
column ``c``, row ``r``    column ``(c+r) % 8``    ``{half, r}``
variable-length slot       256x128                 ``{half, r}``
validity word              256x32                  ``{half, r}``
=========================  ======================  ==============

The skew puts the four values of one column in rows ``4k`` to ``4k+3`` into
four different macros, so the drain reads one 32-byte beat of a column section
per cycle and leaves four column macros free for the crossbar.

Validity word:

=====  ============================================================
Bits   Field
=====  ============================================================
7:0    bit ``c`` set when column ``c`` is present (not null, not missing)
8      overflow
17:9   source slot: the line-pointer number, from 1
31:18  page sequence number
=====  ============================================================

The crossbar keeps a write queue per lane and one arbiter per macro. The
drain goes first on the column macros, and the crossbar on the
variable-length and validity macros, so that lanes never wait for those two
sections of the drain. A row has completed when its validity word, its last
write, has been written.

Chunk layout
------------

A chunk with ``R`` rows and ``P`` projected columns is one packet of
``1 + P * ceil(R/4) + ceil(R/2) + ceil(R/8)`` beats. Bytes are little-endian
within each field.

=========================  ===============================================================
Section                    Contents
=========================  ===============================================================
header, 1 beat             bytes 0-3 marker 0x31433252, 4-7 chunk number, 8-9 ``R``,
                           10 ``P``, 11 variable-length column mask, 12 flags (bit 0
                           end of batch), 13-31 zero
column ``c``, for c < P    beat ``k``: bytes ``8j`` to ``8j+7`` hold the column word of row
                           ``4k+j``
variable length            beat ``k``: bytes ``16j`` to ``16j+15`` hold the slot of row
                           ``2k+j``
validity                   beat ``k``: bytes ``4j`` to ``4j+3`` hold the validity word of
                           row ``8k+j``
=========================  ===============================================================

Entries past row ``R-1`` in the last beat of a section are 0. The chunk number
counts chunks from 0 after a core reset and wraps at 32 bits. Bit ``c`` of the
variable-length column mask, for ``c < P``, is set when column ``c`` is a
variable-length attribute, and bits ``P`` to 7 are 0. Every chunk, header-only and flush-closed ones included, carries the
current ``PROJ_COUNT`` and mask. ``chunk_tlast`` marks the last beat; a header-only chunk has it on
the header.

Disable and idle
----------------

Clearing ``CTRL.ENABLE`` stops the converter at a page boundary. The page in
progress is received, every accepted page is converted, and the flush token
closes the open half with the end-of-batch flag if it has rows.
``STATUS.IDLE`` is set once both chunk halves are empty and the last chunk
beat has left. The schema and projection registers can then be written.
Setting ``ENABLE`` again resumes with the next page.

Interrupts
----------

The register file sets ``IRQ_STATUS.BATCH_END`` when the drain sends the last
beat of a chunk with the end-of-batch flag, and ``IRQ_STATUS.ERROR`` for a
rejected page, a dropped line pointer or a malformed row. Release 1.1 adds
``IRQ_STATUS.OVERFLOW`` and its enable, ``IRQ_ENABLE`` bit 2, and changes no
other register, port or address (Interface, Register map).

``OVERFLOW`` is set from the registered step of the ``ROWS_OVERFLOW`` counter,
in every cycle in which the counter counts rows written with the overflow bit,
malformed rows included. A ``PERF_CLEAR`` write in that cycle clears the
counter and loses the step, but the step still sets ``OVERFLOW``. A set and a
clear of the bit in the same cycle leave it set, and a core reset clears it.

Release 1.4, a change in metal and vias alone on release 1.1, adds
``IRQ_STATUS.REJECTED`` and its enable, ``IRQ_ENABLE`` bit 3, and changes no
other register, port or address. ``REJECTED`` is set from the registered step
of the ``PAGES_REJECTED`` counter, in every cycle in which the counter counts a
page rejected by framing or by its header. ``ERROR`` keeps its meaning, so a
rejected page sets both bits, and a dropped line pointer or a malformed row
sets ``ERROR`` alone. As with ``OVERFLOW``, a ``PERF_CLEAR`` write in the
counting cycle clears the counter and loses the step, but the step still sets
``REJECTED``. ``PERF_CLEAR`` never clears the bit. A set and a clear of the bit
in the same cycle leave it set, and a core reset clears it and its enable.

Clocks
------

============  ========  ==========================================
Clock         Period    Domain
============  ========  ==========================================
``core_clk``  1.176 ns  datapath, register file, both streams
``reg_clk``   10 ns     register port front end
============  ========  ==========================================

The clocks are asynchronous. In the scan shift mode both run at 10 ns.

Crossings
~~~~~~~~~

The register request flag crosses to ``core_clk`` and the acknowledge flag
returns, each through a two-stage ``r2c_sync``, as a four-phase handshake.
Address, write flag and write data are held in ``reg_clk`` registers, and read
data and the error flag in ``core_clk`` registers, while the flag is in flight
(scheme qualified). The holding registers have no reset, so that a reset of
one side cannot change data that the other side is sampling. After a core
reset the register file takes no request for 32 ``core_clk`` cycles, because
an acknowledge cut short by the reset can still be captured on ``reg_clk`` up
to three of its cycles later, and the response registers must not change
before then. Paths between the two clock domains, and from ``core_rst_n`` and
``reg_rst_n``, are bounded at 1176 ps in both modes and have no hold check. The interrupt
level crosses into ``reg_clk`` through a third synchroniser, and ``reg_irq``
comes from a ``reg_clk`` register after it.

Resets
~~~~~~

Each reset input enters a two-stage ``r2c_reset_sync`` in its own domain, and
every register has a synchronous reset or none, because the kit's scan flops
have no asynchronous reset. Every clock gate in front of registers with a
reset is held open while its domain's reset is applied, so that the
synchronous reset reaches them. In release 2.0 the gates of the memories, of
the page-store banks' write data and line registers and of the dispatcher's
pointer line are not, since nothing behind them has a reset: those registers
keep their values through a reset, and stay unknown after power-up until their
first load, and their readers take them only under flags that the reset
clears.

The minimum length of each reset follows from the synchronisers:

* A reset input must be sampled low by the first stage for the internal
  reset to last at least one cycle. With the input asynchronous, two edges
  must fall inside the low time, plus a third for a metastable first sample.
  Every pipeline register, queue and window tag is cleared by one cycle of
  synchronous reset. ``core_rst_n`` must therefore be low for at least 4
  ``core_clk`` cycles (4.7 ns).
* ``reg_rst_n`` needs the same 4 cycles of ``reg_clk`` (40 ns).
* Both clocks must run during either reset, because each side clears its
  half of the handshake on its own clock.

A core reset alone returns the configuration, counters and status to their
reset values, empties every queue, buffer and half, and cuts the chunk in
flight. A register reset alone drops the transfer in flight and leaves the
core side converting.

Test and clock gating
---------------------

The design has full scan with 16 chains, stitched by placement after the
first global placement and again by clock leaf once the clock tree is built:
chains 0 to 14 on ``core_clk`` and chain 15 on ``reg_clk``. Synchroniser stages are stitched in order and never end a chain.
Scan flops are the kit's mux-scan flops, which have only an inverted output,
so a chain inverts at each such flop. With ``scan_en`` high and both clocks at
10 ns, a bit entering ``scan_in[i]`` appears at ``scan_out[i]`` after exactly
the chain's length in shifts, inverted once per scan flop and per inverter on
the path.

Clock gates are ``r2c_clock_gate`` instances of the kit's ICG cell with the
test enable tied to ``scan_en``. They gate the lane windows, the schema
registers (one gate per descriptor word), the ingress and drain stream
registers and the crossbar queues. In the functional mode the constraints hold
``scan_en`` at 0, and in the shift mode at 1.

In release 2.0 each memory also has a gate of its own, whose enable is the
memory's ``ce_in``, and the page-store banks' write data and line registers,
the dispatcher's pointer line and each lane's slot bytes are gated by their
load conditions. In shift the gates are open, so every memory sees each shift
clock with the ``ce_in``, ``we_in``, address and data that the shifting
registers present, and its contents are not kept. In capture (``scan_en``
low) a memory is clocked only in a cycle in which its ``ce_in`` is high, as in
function. Reset does not open a memory's gate, nor those of the write data,
line and pointer-line registers (section Resets).

Throughput
----------

The workload page has 64 tuples of 12 attributes, four of them variable
length, with eight projected columns of which two are variable length and at
most 8 bytes long. With four lanes a page converts within 320 cycles in steady
state (8192 bytes at 850 MHz, about 22 GB/s), and with three in 427. The page
time is the mean interval between page starts in a steady run of workload
pages.

====================  ==========================================  ============  ===========
Resource              Demand per page                             Per 320       Use
====================  ==========================================  ============  ===========
ingress beats         256                                         320           80%
each page-store bank  128 writes, about 148 reads                 320           about 86%
each lane             16 tuples of at most 20 cycles              320           100%
each buffer macro     64 writes and 64 drain reads                320           40%
drain                 half of 577 cycles a chunk                  320           90%
output beats          half of 337 beats a chunk                   320           53%
====================  ==========================================  ============  ===========

A lane's tuple budget is 16 walk cycles (eight fixed-width attributes at one
cycle and four variable-length at two) and at most four for the header decode,
the window refill and stalls. The drain's figure is 1 header cycle, 256
column cycles and two sections of 128 reads that each yield to row writes in
20% of cycles (160 cycles each). The bank, lane-stall and drain-stall counters
measure each row of the table in the workload run.

Memories
--------

======================  =====  ===========================================
Macro                   Count  Use
======================  =====  ===========================================
``fakeram_256x128``     4      page store: even low, even high, odd low,
                               odd high
``fakeram_256x64``      8      column buffers
``fakeram_256x128``     1      variable-length slots
``fakeram7_256x32``     1      validity words
======================  =====  ===========================================

The release withdrew the 256x256 macro on which the page store was first
planned. The technology set-up removes that shape from the kit's copy at build
time, and a build-time check fails when a netlist or GDS holds any macro but
the three above.

Each macro sits behind ``r2c_sram_256x128``, ``r2c_sram_256x64`` or
``r2c_sram_256x32``. Reads return data in the cycle after the access, and the
read data stays on the macro's output until its next access. In release 2.0
each wrapper also holds the macro's own clock gate (section Test and clock
gating).

Floorplan
---------

The outline is a 3:2 rectangle (the die, with the core 1.08 um inside it on
every side), sized from the synthesized cell area, with each flop counted at
the area of its scan twin, and the macro area at 52% utilization. The macros
take 12,992 um2 (five 256x128 at 1,404 um2, eight 256x64 at 702 um2, one
256x32 at 351 um2). Facing macros stand 20 um apart, so that the rows inside
the 2 um row halos keep at least 14 um for a tap.

======================  ===============================================================
Region                  Contents
======================  ===============================================================
south-west              page store, one row of four macros: even low, channel, even
                        high, odd low, channel, odd high; each bank's pair faces a
                        channel that holds its address and line registers
north-west, centre      page ingress at the west pins, then the four lanes, fed from
                        the channel heads below them
centre                  scatter crossbar
south-centre            dispatcher and register file, beside the register, test,
                        clock and reset pins
north-east              column macros 0 to 3 in a row, as two facing pairs
south-east              column macros 4 to 7 as a facing pair of two-high stacks, the
                        variable-length macro facing the validity macro
east band               drain and output register slice, beside the east pins
======================  ===============================================================

Page pins are on the west edge north of the page store, chunk pins on the
east edge in the band between the east macros, and the register, test, clock
and reset pins on the south edge. Signals route on M2 to M7. M8 and M9 carry
the supply mesh, with the block's supply pins on the M9 straps. A third of the
M7 tracks over the block is kept for the chip's long routes: M7 routing
blockages in evenly spaced vertical stripes cover one third of the core width,
and the abstract shows those stripes free.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit ``d1fc696``. Its synthesized netlist has 53,913
cells with 8,194 um2 of standard cells and 12,991 um2 of macros, and with each
flop counted at its scan twin the floorplan script sizes the outline at 52%
utilization to a die of 258.39 x 172.26 um (44,510 um2) with a core of
256.23 x 170.10 um (43,585 um2). The outline is fixed from then on.

Timing targets
--------------

Timing holds at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

==================  =======================================================
Item                Target
==================  =======================================================
``core_clk``        1.176 ns, setup uncertainty 35 ps, hold 10 ps
page stream         530 ps input delay, ``page_tready`` 470 ps output delay
chunk stream        645 ps output delay, ``chunk_tready`` 590 ps input delay
register port       5 ns input and output delay on ``reg_clk``
utilization         52% at the start
SLVT                at most 32% of instances
static IR drop      at most 2% per rail
==================  =======================================================

The 1 GHz grade
~~~~~~~~~~~~~~~

The grade ``r2c_1g`` implements release 1.1's function with ``core_clk`` at
1.000 ns, in the same outline, with the same pins on the same edges and
layers, the same 14 macros, M7 reserve, supply layers, scan chains and modes,
so that it drops into the same place on the chip. Its stream budgets keep the
share of the period that they have at 1.176 ns, rounded to the tighter
picosecond; the register port, the shift mode and the crossing and reset
bounds are as in the release, the bounds at the grade's period. The grade's
limits are the specification's limit set ``signoff/r2c_1g.limits.toml``, and
its constraints are ``constraints/r2c_1g``.

==================  ==============  ==============  ==========================
Item                Release         Grade           Share of the period
==================  ==============  ==============  ==========================
``core_clk``        1.176 ns        1.000 ns        setup uncertainty 35 ps,
                                                    hold 10 ps in both
page inputs         530 ps          451 ps          45.07%, 45.1%
``page_tready``     470 ps          400 ps          39.97%, 40.0%
chunk outputs       645 ps          550 ps          54.85%, 55.0%
``chunk_tready``    590 ps          502 ps          50.17%, 50.2%
register port       5 ns            5 ns            on ``reg_clk``, 10 ns
shift, every port   40% of 10 ns    40% of 10 ns
crossing and reset  1176 ps         1000 ps         the ``core_clk`` period
bounds
macro power for IR  2.5, 1.8,       2.95, 2.12,     scaled by 1000/850,
                    1.2 mW          1.42 mW         rounded up
page time           320 cycles      320 cycles      goal, workload at 4 lanes
line fetch          3 cycles        3 cycles        goal
die area            44,511 um2      44,511 um2      goal
==================  ==============  ==============  ==========================

The chunk output budget of the grade's limits, 550 ps, is 1.5 ps over the
share rounded to the tighter picosecond (645 x 1000 / 1176 = 548.5 ps, so
549 ps); it is the tighter of the two, so a layout that meets it meets the
share.

Vt plan of the grade: synthesis maps for the grade's period with the RVT,
LVT and SLVT cells mixed, RVT read first; the flow's timing repair after the
clock tree and after global routing aims 25 ps past the clock and may swap
any cell to a faster Vt. SLVT is allowed up to 32% of the instances and is
reported at each stage; the floorplan document gives the shares reached.

The spare-cell base
~~~~~~~~~~~~~~~~~~~

The spare-cell base ``r2c_spare`` implements release 1.1's function at
1.176 ns, in the same outline with the same pins, macros, M7 reserve, supply
layers, scan chains and modes, and carries clusters of spare cells for changes
made in metal and vias alone (the floorplan document, section Spare cells).
The spares carry no function until a change connects them: their inputs are
tied low, their outputs are open, and the spare flops, clocked from the tree,
are on no scan chain. The base's limits are those of release 1.0 and 1.1,
``signoff/r2c.limits.toml``, and its constraints are the release's.

Verification
------------

The reference model (``model/r2c_model.py``) converts page streams, register
writes and disable points into chunk beats and counter values with no timing.
``model/gen_cases.py`` writes its cases into ``tests/cases``, and the
self-checking testbench ``tb/r2c_tb.sv`` streams them through the converter
and compares every chunk beat.

===========================  ============================================================
Run                          Content
===========================  ============================================================
``test=workload``            20 workload pages; prints ``FIGURE page_cycles`` (steady-state
                             page time at the ports) and ``FIGURE fetch_cycles``
                             (``PERF_FETCH_MAX``)
``test=formats``             fixed widths, alignments, nulls, every variable-length header,
                             slot overflow, missing attributes
``test=errors``              framing, header, line-pointer and tuple errors, empty pages,
                             291 line pointers, rejected end-of-batch page
``test=batches``             exact chunks, end of batch on a full chunk, disable mid-batch
                             and reconfiguration
``test=lanes``               104-byte tuples, a long skipped value, early last projection
``test=stall``               long ``chunk_tready`` stalls and page gaps
``test=core_reset``          core reset alone mid-page and mid-chunk, with full queues
``test=reset_transfers``     release 3.1, in the run of ``test=core_reset``: 12 core resets
                             of 4 to 6 cycles mid-page and mid-chunk with ``page_tvalid``
                             and ``chunk_tready`` held high, and no beat from the third
                             ``core_clk`` edge after the fall to the second after the rise
``test=reg_reset``           register reset alone mid-transfer; interrupt raise and clear
``test=reset_length``        both resets at minimum length, alone and together, from a
                             random state and in every cycle of a register transfer
``test=registers``           reset values, access rules and errors of the register map
``test=irq_overflow``        release 1.1: ``OVERFLOW`` from overflow and malformed rows but
                             not from clean rows or a rejected page, its enable, write 1
                             to clear, a core reset mid-batch, and a clear and a
                             ``PERF_CLEAR`` swept across the cycle of one overflow row
``test=irq_rejected``        release 1.4: ``REJECTED`` from pages cut short, run past beat
                             256 or with a bad header, but not from accepted pages with
                             malformed rows or a dropped line pointer, its enable, write 1
                             to clear, ``PERF_CLEAR`` and a core reset, and a clear and a
                             ``PERF_CLEAR`` swept across the cycle of one rejected page
===========================  ============================================================

In release 1.1 the case files keep the ``IRQ_STATUS`` bits of release 1.0, and
the testbench expects ``OVERFLOW`` once it has received a validity word with the
overflow bit. A write can be placed on a chosen ``core_clk`` cycle only to
within the phase of the two clocks, so ``test=irq_overflow`` measures the
distance from each register request to the last beat of a page with one
overflow row. ``ROWS_OVERFLOW`` after a ``PERF_CLEAR`` reads 0 up to the
distance at which the write meets the row's cycle, and ``OVERFLOW`` must survive
its clear at that distance and be cleared one cycle below it.

Release 1.4 keeps the same case files. The testbench expects ``REJECTED`` once
it has sent a unit that fails the framing or header checks (Page ingress), and
no longer after a write of 1 to the bit or a core reset. ``test=irq_rejected``
sweeps its two writes in the same way across a page of one beat, which framing
rejects a fixed number of cycles after that beat.

Each unit also has a testbench of its own under ``tb/unit``. The lane's
testbench checks the per-tuple cycle count (17 cycles for the workload and
for 104-byte tuples). The project's own scripts check what the sign-off
command does not measure: a scan shift simulation of the final netlist through
all 16 chains, a four-state simulation in which no control output is unknown
after reset, the placed design against the floorplan and scan targets, the
released macro shapes in the netlist and GDS, and the free M7 tracks in the
abstract. Each was seen to fail on a bad input in ``tests/cases``.

Some faults cannot be seen at the ports in the runs above. No run counts far
enough to reach the upper bits of a 32-bit counter, so the register file's
testbench loads every counter one step below the carry into each of its bits
and steps it once. The order in which a bank arbiter serves its readers
changes only the timing, which the output does not depend on, and
``PERF_FETCH_MAX`` counts from the grant, so it leaves out the wait. The page
store's testbench therefore checks that a waiting reader is passed over by
fewer than five grants on its bank. A column macro written during a drain
read changes only the entry being read, which the drain reads once per chunk
and which is written again before its next read, so the drain path's
testbench checks that a column macro is written only in a cycle in which the
column store granted a crossbar write.
