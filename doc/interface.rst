Interface
=========

The converter ``r2c`` has two 256-bit AXI4-Stream ports on ``core_clk``, a
32-bit request/acknowledge register port on ``reg_clk``, and scan ports. This
document gives what is seen at the ports and registers. The behaviour behind
them is in the specification (Row-to-column page converter specification).

Ports
-----

=================  =====  =====  ==========  ==============================================
Port               Dir    Width  Clock       Function
=================  =====  =====  ==========  ==============================================
``core_clk``       in     1                  datapath clock, 850 MHz
``core_rst_n``     in     1      async       core reset, active low; ARESETn of both streams
``reg_clk``        in     1                  register port clock, 100 MHz
``reg_rst_n``      in     1      async       register port reset, active low
``page_tdata``     in     256    core_clk    page bytes, byte 0 in bits 7:0
``page_tvalid``    in     1      core_clk    page beat valid
``page_tlast``     in     1      core_clk    last beat of a page
``page_tuser``     in     1      core_clk    on the last beat: last page of a batch
``page_tready``    out    1      core_clk    page beat accepted
``chunk_tdata``    out    256    core_clk    chunk bytes, byte 0 in bits 7:0
``chunk_tvalid``   out    1      core_clk    chunk beat valid
``chunk_tlast``    out    1      core_clk    last beat of a chunk
``chunk_tready``   in     1      core_clk    chunk beat accepted
``reg_req``        in     1      reg_clk     register request
``reg_write``      in     1      reg_clk     1 write, 0 read
``reg_addr``       in     8      reg_clk     register word address
``reg_wdata``      in     32     reg_clk     write data
``reg_rdata``      out    32     reg_clk     read data, valid with ``reg_ack``
``reg_ack``        out    1      reg_clk     one-cycle acknowledge
``reg_err``        out    1      reg_clk     error response, valid with ``reg_ack``
``reg_irq``        out    1      reg_clk     interrupt level
``scan_en``        in     1      both        scan shift enable, 0 in functional mode
``scan_in``        in     16     both        scan chain inputs (chain 15 on reg_clk)
``scan_out``       out    16     both        scan chain outputs
=================  =====  =====  ==========  ==============================================

Every output is driven from a register, and ``page_tready`` and
``chunk_tvalid`` then pass a gate with the synchronised core reset. Each reset
passes a two-stage synchroniser. ``page_tready`` and ``chunk_tvalid`` are low
from the third ``core_clk`` edge after ``core_rst_n`` falls, the edge at which
the logic behind them enters reset, and ``reg_ack`` from the fourth
``reg_clk`` edge after ``reg_rst_n`` or ``core_rst_n`` falls, until the reset
ends. A stream beat can transfer only at the first two edges. After reset,
``page_tready``, ``chunk_tvalid``, ``chunk_tlast``, ``reg_ack`` and
``reg_irq`` are 0. A register reset clears ``reg_err``, and a core reset alone
leaves it at the last transfer's value until the next ``reg_ack``.

Page stream
-----------

A page is exactly 256 beats of 32 bytes, byte ``8192 - 1`` last, with
``page_tlast`` on beat 256. A beat transfers when ``page_tvalid`` and
``page_tready`` are both high at a rising edge of ``core_clk``. ``page_tuser``
is read on the beat that carries ``page_tlast`` and ignored on other beats.

Framing is checked on every page:

* ``page_tlast`` before beat 256 ends the page at that beat, and the page is
  rejected.
* Beat 256 without ``page_tlast`` rejects the page. Beats are then discarded
  up to and including the next beat with ``page_tlast``, and that beat's
  ``page_tuser`` belongs to the rejected page.
* The next page starts on the beat after ``page_tlast``.

A page that is framed correctly is then checked by its header (specification,
Page ingress). Each framed or rejected page produces exactly one page-done
token, and a page with ``page_tuser`` set ends a batch whether it is accepted
or rejected.

``page_tready`` falls only between pages. After the beat with ``page_tlast``
it stays low while no page buffer is free, while ``CTRL.ENABLE`` is 0, and
after a fall of ``ENABLE`` until the flush token has been sent. No beat of a
page that cannot start is accepted. A full line queue does not lower
``page_tready``, because its write is taken ahead of the reads in the same
cycle.

Chunk stream
------------

A chunk is one packet. A beat transfers when ``chunk_tvalid`` and
``chunk_tready`` are both high. ``chunk_tready`` may be held low for any
number of cycles, and ``chunk_tdata`` and ``chunk_tlast`` stay stable while
``chunk_tvalid`` is high and ``chunk_tready`` is low. Chunks leave in the
order of their row numbers, and the layout of a chunk is in the specification
(Chunk layout).

Register port
-------------

A transfer starts at a rising edge of ``reg_clk`` at which ``reg_req`` is
high and the port is free. The requester holds ``reg_req``, ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable until it samples ``reg_ack`` high. The
port raises ``reg_ack`` for exactly one cycle, with ``reg_rdata`` and
``reg_err`` valid in that cycle, and is free again once the acknowledge flag
has returned to zero, three to five ``reg_clk`` cycles later. A requester
that drops ``reg_req`` in the cycle after ``reg_ack`` starts no second
transfer. ``reg_rdata`` is zero on writes and on errors.

A transfer takes about eight ``reg_clk`` cycles, because the request and the
acknowledge each cross through a two-stage synchroniser (four-phase
handshake).

``reg_err`` is set for:

* an address that is not in the register map (reads return 0, writes change
  nothing);
* a write to a read-only register (nothing changes);
* a write to ``NATTS``, ``PROJ_COUNT``, ``PROJ_ATTR`` or ``SCHEMA`` while
  ``STATUS.IDLE`` is 0 (nothing changes);
* a write of ``CTRL.ENABLE`` = 1 while the configuration is invalid (the
  converter stays disabled).

The configuration is valid when ``1 <= NATTS <= 64``, ``1 <= PROJ_COUNT <=
8``, and ``PROJ_ATTR[0] < PROJ_ATTR[1] < ... < PROJ_ATTR[PROJ_COUNT-1] <
NATTS``.

Register map
------------

Addresses are word addresses on ``reg_addr``. Unused bits read as 0 and are
ignored on writes. Counters are 32 bits, wrap, and are cleared by the core
reset and by any write to ``PERF_CLEAR``.

The table gives the map of release 1.0. Releases 1.1 and 1.4 add only the
fields marked with them, and every other address, field and port is the same
in all three releases.

=========  ====================  ======  =====================================================
Address    Name                  Access  Contents
=========  ====================  ======  =====================================================
0x00       ``ID``                RO      0x52324301
0x01       ``CTRL``              RW      bit 0 ``ENABLE``
0x02       ``STATUS``            RO      bit 0 ``IDLE``, bit 1 ``ACTIVE``
0x03       ``IRQ_STATUS``        RW1C    bit 0 ``BATCH_END``, bit 1 ``ERROR``
                                         (release 1.1: bit 2 ``OVERFLOW``)
                                         (release 1.4: bit 3 ``REJECTED``)
0x04       ``IRQ_ENABLE``        RW      bits 1:0, as ``IRQ_STATUS``
                                         (release 1.1: bits 2:0)
                                         (release 1.4: bits 3:0)
0x05       ``NATTS``             RW      bits 6:0, attributes in the schema
0x06       ``PROJ_COUNT``        RW      bits 3:0, projected columns
0x08-0x0F  ``PROJ_ATTR[c]``      RW      bits 5:0, attribute number of column ``c``
0x10       ``PAGES``             RO      pages accepted
0x11       ``PAGES_REJECTED``    RO      pages rejected by framing or header
0x12       ``POINTERS_BAD``      RO      line pointers dropped as malformed
0x13       ``TUPLES_BAD``        RO      rows marked malformed
0x14       ``ROWS_OVERFLOW``     RO      rows written with the overflow bit
0x15       ``CHUNKS``            RO      chunks sent, each counted at its last beat,
                                         header-only chunks included
0x18       ``PERF_PAGE_CYCLES``  RO      cycles between the last two page buffer releases
0x19       ``PERF_FETCH_MAX``    RO      longest line fetch, address register to window
0x1A       ``PERF_BANK0_BUSY``   RO      cycles in which the even bank was accessed
0x1B       ``PERF_BANK1_BUSY``   RO      cycles in which the odd bank was accessed
0x1C       ``PERF_LANE_STALL``   RO      lane cycles stalled on the crossbar, summed over lanes
0x1D       ``PERF_DRAIN_STALL``  RO      cycles in which the drain waited for a buffer macro
0x1E       ``PERF_CLEAR``        WO      any write clears 0x10 to 0x1D; reads as 0
0x40-0x7F  ``SCHEMA[a]``         RW      descriptor of attribute ``a``
=========  ====================  ======  =====================================================

``STATUS.IDLE`` is 1 when ``CTRL.ENABLE`` is 0 and no page, tuple, row, chunk
half or chunk beat is held anywhere in the converter. ``STATUS.ACTIVE`` is 1
when any of them is held, whatever ``ENABLE`` is. A page is held from its
first accepted beat.

``PERF_PAGE_CYCLES`` counts the ``core_clk`` cycles between the last two page
buffer releases, both buffers released in one cycle counting as one. It reads
0 until two releases have been seen since the core reset. ``PERF_CLEAR``
clears it, and the next release reports the time since the previous one.
``PERF_CLEAR`` changes neither the chunk number nor the page sequence
number.

``IRQ_STATUS.BATCH_END`` is set when the last beat of a chunk with the
end-of-batch flag is sent, a chunk closed by a disable included. The bit is
set, and ``CHUNKS`` counts the chunk, two ``core_clk`` cycles after the
handshake of the chunk's last beat. ``IRQ_STATUS.ERROR`` is set when a page is
rejected, a line pointer is dropped or a row is marked malformed. Writing 1 to
a bit clears it; a set and a clear in the same cycle leave it set.
``reg_irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set, three
to four ``reg_clk`` cycles after the bit changes.

In release 1.1, ``IRQ_STATUS.OVERFLOW`` is set in every cycle in which
``ROWS_OVERFLOW`` counts a row, malformed rows included, and ``IRQ_ENABLE``
bit 2 enables it onto ``reg_irq``. The bit follows the counter's step, so a row
in the cycle of a ``PERF_CLEAR`` write sets it although the write keeps
``ROWS_OVERFLOW`` from counting that row. ``OVERFLOW`` is cleared by writing
1, like the other bits, and ``reg_irq`` follows it with the same latency.

In release 1.4, ``IRQ_STATUS.REJECTED`` is set in every cycle in which
``PAGES_REJECTED`` counts a page, and ``IRQ_ENABLE`` bit 3 enables it onto
``reg_irq``. A rejected page still sets ``ERROR`` as well, while a dropped line
pointer or a malformed row sets only ``ERROR``. The bit follows the counter's
step in the same way as ``OVERFLOW``, so a page rejected in the cycle of a
``PERF_CLEAR`` write sets it although the write keeps ``PAGES_REJECTED`` from
counting that page. ``PERF_CLEAR`` clears the counter and leaves ``REJECTED``
as it is. The bit is cleared by writing 1, and ``reg_irq`` follows it with the
same latency.

Schema descriptor
~~~~~~~~~~~~~~~~~

=====  ===========  =========================================================
Bits   Field        Meaning
=====  ===========  =========================================================
1:0    ``ALIGN``    alignment: 0 byte, 1 two bytes, 2 four bytes, 3 eight bytes
3:2    ``LENGTH``   fixed width: 0 one byte, 1 two, 2 four, 3 eight
4      ``VARLEN``   variable-length attribute; ``LENGTH`` is then ignored
5      ``MISSING``  the attribute has a default for tuples that lack it
=====  ===========  =========================================================

Where requests meet
-------------------

======================================  ========================================================
Case                                    Outcome
======================================  ========================================================
Ingress write and line reads on one     Reads go first, in round-robin order among the lanes
page-store bank in one cycle            and the dispatcher. A write goes first when its line
                                        queue is full. No access is lost, and the order between
                                        a write and reads of other lines is free.
Ingress write to a buffer that is       Never happens: a buffer is written only after it has
being read                              been released.
Two lanes on one buffer macro           Round-robin order; both writes land, each in its own
                                        row's address.
Crossbar write and drain read on a      The drain goes first; the write waits.
column macro
Crossbar write and drain read on the    The crossbar goes first; the read waits.
variable-length or validity macro
Register write to ``SCHEMA``,           ``reg_err``, no change, unless ``STATUS.IDLE`` is 1.
``NATTS``, ``PROJ_*`` while converting
``CTRL.ENABLE`` written 0 mid-page      The page is received to its end, then ``page_tready``
                                        stays low, accepted pages are converted, and a non-empty
                                        open chunk half is closed with the end-of-batch flag.
Register request during a core reset    Not acknowledged until the core reset has ended; it is
                                        then carried out.
Core reset during a register transfer   The request is carried out at the earliest 32
                                        ``core_clk`` cycles after the reset ends, unless its
                                        acknowledge had already reached the ``reg_clk``
                                        synchroniser; it then completes with the result from
                                        before the reset. A write carried out before the reset
                                        may be carried out a second time, or undone by it.
Register reset during a transfer        ``reg_ack`` stays low and the transfer is dropped. The
                                        core side may or may not have carried out a write; the
                                        outcome is free. A ``reg_ack`` sampled at one of the
                                        first three ``reg_clk`` edges after ``reg_rst_n`` falls
                                        completes the transfer. A new transfer starts once the
                                        acknowledge flag has returned to zero.
Core reset during a page transfer       ``page_tready`` is low from the third ``core_clk`` edge
                                        after ``core_rst_n`` falls, and the page in flight is
                                        lost. After the reset the rest of the page is rejected
                                        by framing, and the next page is converted.
Core reset during a chunk transfer      ``chunk_tvalid`` is low from the third ``core_clk``
                                        edge after ``core_rst_n`` falls, and the chunk is cut
                                        without ``chunk_tlast``. Stream partners share
                                        ``core_rst_n`` as ARESETn, or software disables the
                                        converter and waits for ``STATUS.IDLE`` first.
Register reset alone                    The core side keeps converting. Sampled at each
                                        ``reg_clk`` edge, ``reg_irq`` is low from the fourth
                                        edge after ``reg_rst_n`` falls, and follows
                                        ``IRQ_STATUS & IRQ_ENABLE`` again from the sixth edge
                                        after it rises.
Core reset alone                        Configuration, counters and ``IRQ_STATUS`` return to
                                        their reset values; ``reg_irq`` falls. In release 1.1
                                        this also clears ``IRQ_STATUS.OVERFLOW`` and
                                        ``IRQ_ENABLE`` bit 2, and in release 1.4
                                        ``IRQ_STATUS.REJECTED`` and ``IRQ_ENABLE`` bit 3.
======================================  ========================================================

Resets
------

Both resets are asserted and released asynchronously, in any order and with
any overlap. ``core_rst_n`` must be held low for at least 4 ``core_clk``
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with both clocks
running (specification, Resets). At power-up ``reg_rst_n`` must be asserted
before ``core_rst_n`` is released, because a register port that has not been
reset can hold a request. The register port may be used in the first
``reg_clk`` cycle after ``reg_rst_n`` rises, and the page stream in the first
``core_clk`` cycle after ``page_tready`` rises.

Reset values: ``CTRL`` 0, ``IRQ_STATUS`` 0, ``IRQ_ENABLE`` 0, ``NATTS`` 0,
``PROJ_COUNT`` 0, ``PROJ_ATTR`` 0, ``SCHEMA`` 0, counters 0.
