import struct
from dataclasses import dataclass, field

PAGE_SIZE = 8192
PAGE_VERSION_WORD = 0x2004
BEAT_BYTES = 32
PAGE_BEATS = PAGE_SIZE // BEAT_BYTES
PAGE_HEADER_BYTES = 24
TUPLE_HEADER_BYTES = 23
MAX_POINTERS = 291
CHUNK_ROWS = 128
COLUMNS = 8
ATTRS = 64
SLOT_BYTES = 16
VALUE_BYTES = 8
EXTERNAL_BYTES = 18
SEQ_MASK = 0x3FFF
WORD_MASK = 0xFFFFFFFF

MARKER = 0x31433252
BLOCK_ID = 0x52324301

LP_UNUSED = 0
LP_NORMAL = 1
LP_REDIRECT = 2
LP_DEAD = 3

HEAP_HASNULL = 0x0001
HEAP_NATTS_MASK = 0x07FF

# register map
ID = 0x00
CTRL = 0x01
STATUS = 0x02
IRQ_STATUS = 0x03
IRQ_ENABLE = 0x04
NATTS = 0x05
PROJ_COUNT = 0x06
PROJ_ATTR = 0x08
PAGES = 0x10
PAGES_REJECTED = 0x11
POINTERS_BAD = 0x12
TUPLES_BAD = 0x13
ROWS_OVERFLOW = 0x14
CHUNKS = 0x15
PERF_PAGE_CYCLES = 0x18
PERF_DRAIN_STALL = 0x1D
PERF_CLEAR = 0x1E
SCHEMA = 0x40

COUNTERS = (PAGES, PAGES_REJECTED, POINTERS_BAD, TUPLES_BAD, ROWS_OVERFLOW, CHUNKS)
COUNTER_NAMES = {
    PAGES: "PAGES",
    PAGES_REJECTED: "PAGES_REJECTED",
    POINTERS_BAD: "POINTERS_BAD",
    TUPLES_BAD: "TUPLES_BAD",
    ROWS_OVERFLOW: "ROWS_OVERFLOW",
    CHUNKS: "CHUNKS",
}

IRQ_BATCH_END = 0x1
IRQ_ERROR = 0x2
STATUS_IDLE = 0x1

ALIGN_CODES = {1: 0, 2: 1, 4: 2, 8: 3}
LENGTH_CODES = {1: 0, 2: 1, 4: 2, 8: 3}


class ModelError(Exception):
    pass


def align(offset, alignment):
    return (offset + alignment - 1) // alignment * alignment


def ceil_div(a, b):
    return -(-a // b)


@dataclass(frozen=True)
class Attribute:
    align: int = 1
    length: int = 0
    varlen: bool = False
    missing: bool = False

    def descriptor(self):
        word = ALIGN_CODES[self.align]
        if not self.varlen:
            word |= LENGTH_CODES[self.length] << 2
        if self.varlen:
            word |= 1 << 4
        if self.missing:
            word |= 1 << 5
        return word

    def with_missing(self, missing=True):
        return Attribute(self.align, self.length, self.varlen, missing)

    @staticmethod
    def decode(word):
        varlen = bool(word >> 4 & 1)
        return Attribute(
            align=1 << (word & 3),
            length=0 if varlen else 1 << (word >> 2 & 3),
            varlen=varlen,
            missing=bool(word >> 5 & 1),
        )


@dataclass
class Row:
    words: list
    slot: bytes
    valid: int
    malformed: bool = False

    @property
    def overflow(self):
        return bool(self.valid >> 8 & 1)


@dataclass
class Chunk:
    number: int
    rows: list
    end_of_batch: bool
    beats: list = field(default_factory=list)


def u16(data, offset):
    return data[offset] | data[offset + 1] << 8


def u32(data, offset):
    return int.from_bytes(data[offset:offset + 4], "little")


def page_fields(page):
    return {
        "pd_lower": u16(page, 12),
        "pd_upper": u16(page, 14),
        "pd_special": u16(page, 16),
        "pd_pagesize": u16(page, 18),
    }


def header_ok(page):
    f = page_fields(page)
    lower = f["pd_lower"]
    if f["pd_pagesize"] != PAGE_VERSION_WORD:
        return False
    if not PAGE_HEADER_BYTES <= lower <= f["pd_upper"] <= f["pd_special"] <= PAGE_SIZE:
        return False
    if lower % 4:
        return False
    return (lower - PAGE_HEADER_BYTES) // 4 <= MAX_POINTERS


def line_pointer(page, index):
    word = u32(page, PAGE_HEADER_BYTES + 4 * index)
    return word & 0x7FFF, word >> 15 & 3, word >> 17 & 0x7FFF


def pointer_ok(lp_off, lp_len, pd_upper, pd_special):
    return lp_len >= 24 and lp_off >= pd_upper and lp_off + lp_len <= pd_special


def validity_word(present, overflow, slot, page_seq):
    return present & 0xFF | int(overflow) << 8 | (slot & 0x1FF) << 9 | (page_seq & SEQ_MASK) << 18


def convert_tuple(page, lp_off, lp_len, schema, projection, slot, page_seq, trace=None):
    data = bytes(page[lp_off:lp_off + lp_len + 2 * BEAT_BYTES])
    data += bytes(lp_len + 2 * BEAT_BYTES - len(data))
    count = len(projection)
    words = [0] * count
    slot_bytes = bytearray(SLOT_BYTES)
    used = 0
    present = 0
    overflow = False

    def bad_row():
        return Row(words, bytes(slot_bytes), validity_word(0, True, slot, page_seq), True)

    # header decode
    natts = u16(data, 18) & HEAP_NATTS_MASK
    hasnull = bool(u16(data, 20) & HEAP_HASNULL)
    t_hoff = data[22]
    bitmap = int.from_bytes(data[23:31], "little")
    if lp_off % 8 or t_hoff % 8 or t_hoff < 24 or t_hoff > lp_len:
        return bad_row()
    if hasnull and t_hoff < TUPLE_HEADER_BYTES + ceil_div(min(natts, 64), 8):
        return bad_row()

    # walk
    column_of = {attr: column for column, attr in enumerate(projection)}
    offset = t_hoff
    for attr in range(projection[-1] + 1):
        descriptor = schema[attr]
        column = column_of.get(attr)
        if attr >= natts:
            if column is not None and descriptor.missing:
                overflow = True
            continue
        if hasnull and not bitmap >> attr & 1:
            continue

        if not descriptor.varlen:
            start = align(offset, descriptor.align)
            end = start + descriptor.length
            if end > lp_len:
                return bad_row()
            if column is not None:
                words[column] = int.from_bytes(data[start:end], "little")
                present |= 1 << column
            if trace is not None:
                trace.append((attr, "fixed", start, end))
            offset = end
            continue

        head = data[offset]
        aligned = align(offset, descriptor.align)
        word = u32(data, aligned)
        copyable = False
        kind = "short"
        start = offset + 1
        if head == 0x01:
            end = offset + EXTERNAL_BYTES
            kind = "external"
        elif head & 1:
            end = offset + (head >> 1)
            copyable = True
        else:
            if word & 1:
                return bad_row()
            total = word >> 2
            if total < 4:
                return bad_row()
            end = aligned + total
            start = aligned + 4
            copyable = word & 3 == 0
            kind = "long" if copyable else "compressed"
        if end > lp_len:
            return bad_row()
        if trace is not None:
            trace.append((attr, kind, start, end))
        if column is not None:
            present |= 1 << column
            length = end - start if copyable else 0
            if copyable and length <= VALUE_BYTES and used + length <= SLOT_BYTES:
                slot_bytes[used:used + length] = data[start:end]
                words[column] = used | length << 8 | 1 << 16
                used += length
            else:
                overflow = True
        offset = end

    return Row(words, bytes(slot_bytes), validity_word(present, overflow, slot, page_seq))


def chunk_beats(rows, number, proj_count, varlen_mask, end_of_batch):
    count = len(rows)
    header = struct.pack("<IIHBBB", MARKER, number & WORD_MASK, count, proj_count, varlen_mask,
                         int(end_of_batch))
    beats = [header + bytes(BEAT_BYTES - len(header))]

    # column sections
    for column in range(proj_count):
        for k in range(ceil_div(count, 4)):
            beat = bytearray(BEAT_BYTES)
            for j in range(4):
                if 4 * k + j < count:
                    beat[8 * j:8 * j + 8] = rows[4 * k + j].words[column].to_bytes(8, "little")
            beats.append(bytes(beat))

    # variable-length section
    for k in range(ceil_div(count, 2)):
        beat = bytearray(BEAT_BYTES)
        for j in range(2):
            if 2 * k + j < count:
                beat[16 * j:16 * j + 16] = rows[2 * k + j].slot
        beats.append(bytes(beat))

    # validity section
    for k in range(ceil_div(count, 8)):
        beat = bytearray(BEAT_BYTES)
        for j in range(8):
            if 8 * k + j < count:
                beat[4 * j:4 * j + 4] = rows[8 * k + j].valid.to_bytes(4, "little")
        beats.append(bytes(beat))

    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]


class Converter:
    def __init__(self):
        self.enabled = False
        self.natts = 0
        self.proj_count = 0
        self.proj_attr = [0] * COLUMNS
        self.schema = [0] * ATTRS
        self.irq_status = 0
        self.irq_enable = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.page_seq = 0
        self.chunk_number = 0
        self.frame = bytearray()
        self.discarding = False
        self.pending_flushes = 0
        self.rows = []
        self.chunks = []
        self.beats = []

    # configuration

    def config_valid(self):
        count = self.proj_count
        if not 1 <= self.natts <= ATTRS or not 1 <= count <= COLUMNS:
            return False
        attrs = self.proj_attr[:count]
        increasing = all(a < b for a, b in zip(attrs, attrs[1:]))
        return increasing and attrs[-1] < self.natts

    def projection(self):
        return self.proj_attr[:self.proj_count]

    def attributes(self):
        return [Attribute.decode(word) for word in self.schema]

    def varlen_mask(self):
        mask = 0
        for column, attr in enumerate(self.projection()):
            if self.schema[attr] >> 4 & 1:
                mask |= 1 << column
        return mask

    def idle(self):
        return not self.enabled and not self.in_frame()

    def in_frame(self):
        return bool(self.frame) or self.discarding

    # register port

    def write(self, addr, value):
        """Apply a register write and return reg_err."""
        value &= WORD_MASK
        config = addr in (NATTS, PROJ_COUNT) or PROJ_ATTR <= addr < PROJ_ATTR + COLUMNS \
            or SCHEMA <= addr < SCHEMA + ATTRS
        if config and not self.idle():
            return True
        if addr == CTRL:
            if value & 1:
                if not self.enabled and not self.config_valid():
                    return True
                self.enabled = True
            elif self.enabled:
                self.enabled = False
                self.pending_flushes += 1
                if not self.in_frame():
                    self._flush()
        elif addr == IRQ_STATUS:
            self.irq_status &= ~value
        elif addr == IRQ_ENABLE:
            self.irq_enable = value & 3
        elif addr == NATTS:
            self.natts = value & 0x7F
        elif addr == PROJ_COUNT:
            self.proj_count = value & 0xF
        elif PROJ_ATTR <= addr < PROJ_ATTR + COLUMNS:
            self.proj_attr[addr - PROJ_ATTR] = value & 0x3F
        elif SCHEMA <= addr < SCHEMA + ATTRS:
            self.schema[addr - SCHEMA] = value & 0x3F
        elif addr == PERF_CLEAR:
            self.counters = dict.fromkeys(COUNTERS, 0)
        else:
            return True
        return False

    def read(self, addr):
        """Return (reg_rdata, reg_err), or None where the value depends on timing."""
        if addr == ID:
            return BLOCK_ID, False
        if addr == CTRL:
            return int(self.enabled), False
        if addr == STATUS:
            return (STATUS_IDLE, False) if self.idle() else None
        if addr == IRQ_STATUS:
            return self.irq_status, False
        if addr == IRQ_ENABLE:
            return self.irq_enable, False
        if addr == NATTS:
            return self.natts, False
        if addr == PROJ_COUNT:
            return self.proj_count, False
        if PROJ_ATTR <= addr < PROJ_ATTR + COLUMNS:
            return self.proj_attr[addr - PROJ_ATTR], False
        if SCHEMA <= addr < SCHEMA + ATTRS:
            return self.schema[addr - SCHEMA], False
        if addr in self.counters:
            return self.counters[addr], False
        if PERF_PAGE_CYCLES <= addr <= PERF_DRAIN_STALL or addr == PERF_CLEAR:
            return None
        return 0, True

    # page stream

    def page_beat(self, data, last=False, user=False):
        if len(data) != BEAT_BYTES:
            raise ModelError("a page beat has 32 bytes")
        if not self.enabled and not self.in_frame():
            raise ModelError("page beat while disabled between pages; the stream would stall")

        if self.discarding:
            if last:
                self.discarding = False
                self._unit(None, user)
            return

        self.frame += data
        beats = len(self.frame) // BEAT_BYTES
        if last:
            page = bytes(self.frame) if beats == PAGE_BEATS else None
            self.frame = bytearray()
            self._unit(page, user)
        elif beats == PAGE_BEATS:
            self.frame = bytearray()
            self.discarding = True

    def page(self, image, end_of_batch=False):
        if len(image) != PAGE_SIZE:
            raise ModelError("a page has 8192 bytes")
        for beat in range(PAGE_BEATS):
            last = beat == PAGE_BEATS - 1
            data = image[BEAT_BYTES * beat:BEAT_BYTES * (beat + 1)]
            self.page_beat(data, last, end_of_batch and last)

    # page-done tokens

    def _unit(self, page, end_of_batch):
        seq = self.page_seq
        self.page_seq = (seq + 1) & SEQ_MASK
        if page is not None and header_ok(page):
            self._count(PAGES)
            self._dispatch(page, seq)
        else:
            self._count(PAGES_REJECTED)
            self.irq_status |= IRQ_ERROR
        if end_of_batch:
            self._close(True)
        while self.pending_flushes:
            self._flush()

    def _flush(self):
        self.pending_flushes -= 1
        if self.rows:
            self._close(True)

    def _dispatch(self, page, seq):
        f = page_fields(page)
        schema = self.attributes()
        projection = self.projection()
        for index in range((f["pd_lower"] - PAGE_HEADER_BYTES) // 4):
            lp_off, lp_flags, lp_len = line_pointer(page, index)
            if lp_flags != LP_NORMAL:
                continue
            if not pointer_ok(lp_off, lp_len, f["pd_upper"], f["pd_special"]):
                self._count(POINTERS_BAD)
                self.irq_status |= IRQ_ERROR
                continue
            row = convert_tuple(page, lp_off, lp_len, schema, projection, index + 1, seq)
            if row.malformed:
                self._count(TUPLES_BAD)
                self.irq_status |= IRQ_ERROR
            if row.overflow:
                self._count(ROWS_OVERFLOW)
            self.rows.append(row)
            if len(self.rows) == CHUNK_ROWS:
                self._close(False)

    def _close(self, end_of_batch):
        number = self.chunk_number
        beats = chunk_beats(self.rows, number, self.proj_count, self.varlen_mask(), end_of_batch)
        self.chunks.append(Chunk(number, self.rows, end_of_batch, beats))
        self.beats.extend(beats)
        self.rows = []
        self.chunk_number = (number + 1) & WORD_MASK
        self._count(CHUNKS)
        if end_of_batch:
            self.irq_status |= IRQ_BATCH_END

    def _count(self, addr):
        self.counters[addr] = (self.counters[addr] + 1) & WORD_MASK
