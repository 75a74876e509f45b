#!/usr/bin/env python3
import argparse
import random
import sys
from pathlib import Path

# keep the checkout free of bytecode caches
sys.dont_write_bytecode = True

import r2c_model as r2c
from pages import (CHAR, FLOAT8, INT2, INT4, INT8, TEXT, Compressed, External, HeapPage,
                   Long, Raw, Short, heap_tuple, maxalign)
from r2c_model import Attribute

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0x00
OP_BEAT = 0x10
OP_WRITE = 0x20
OP_READ = 0x21
OP_DISABLE = 0x30
OP_ENABLE = 0x31
EXPECT_ERROR = 1 << 40

WORKLOAD_SCHEMA = [INT4, INT8, TEXT, INT2, INT8, TEXT, INT4, FLOAT8, TEXT, INT4, TEXT, INT8]
WORKLOAD_PROJECTION = [0, 1, 2, 4, 6, 8, 9, 11]
WORKLOAD_FLOATS = {7}
WORKLOAD_TUPLES = 64
LETTERS = b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ0123456789 "


class Case:
    def __init__(self, name, summary):
        self.name = name
        self.summary = summary
        self.model = r2c.Converter()
        self.words = []
        self.units = 0

    # register ops

    def write(self, addr, value, error=False):
        got = self.model.write(addr, value)
        if got != error:
            raise r2c.ModelError(f"{self.name}: write 0x{addr:02x} gives reg_err {int(got)}")
        self.words.append((OP_WRITE, (EXPECT_ERROR if got else 0) | addr << 32 | value & r2c.WORD_MASK))

    def read(self, addr):
        result = self.model.read(addr)
        if result is None or result[1]:
            raise r2c.ModelError(f"{self.name}: read 0x{addr:02x} has no fixed value")
        self.words.append((OP_READ, addr << 32 | result[0]))

    def configure(self, schema, projection, irq_enable=None):
        self.write(r2c.NATTS, len(schema))
        for number, attribute in enumerate(schema):
            self.write(r2c.SCHEMA + number, attribute.descriptor())
        self.write(r2c.PROJ_COUNT, len(projection))
        for column, attr in enumerate(projection):
            self.write(r2c.PROJ_ATTR + column, attr)
        if irq_enable is not None:
            self.write(r2c.IRQ_ENABLE, irq_enable)

    def enable(self):
        if self.model.write(r2c.CTRL, 1):
            raise r2c.ModelError(f"{self.name}: enable refused")
        self.words.append((OP_ENABLE, 0))

    def disable(self):
        self.model.write(r2c.CTRL, 0)
        self.words.append((OP_DISABLE, 0))

    def read_results(self):
        for addr in r2c.COUNTERS:
            self.read(addr)
        self.read(r2c.IRQ_STATUS)
        self.read(r2c.STATUS)

    # page stream

    def beat(self, data, last=False, user=False):
        self.model.page_beat(data, last, user)
        op = OP_BEAT | int(user) << 1 | int(last)
        self.words.append((op, int.from_bytes(data, "little")))
        if last:
            self.units += 1

    def page(self, image, end_of_batch=False):
        for index in range(r2c.PAGE_BEATS):
            data = image[r2c.BEAT_BYTES * index:r2c.BEAT_BYTES * (index + 1)]
            last = index == r2c.PAGE_BEATS - 1
            self.beat(data, last, end_of_batch and last)

    def finish(self):
        self.disable()
        self.read_results()
        self.words.append((OP_END, 0))

    # files

    def stim_lines(self):
        return [f"{op:02x}{payload:064x}" for op, payload in self.words]

    def expect_lines(self):
        return expect_lines(self.model.beats)

    def counts(self):
        chunks = self.model.chunks
        rows = sum(len(chunk.rows) for chunk in chunks)
        figures = [(rows, "row"), (len(chunks), "chunk"), (len(self.model.beats), "beat")]
        text = ", ".join(f"{count} {noun}{'' if count == 1 else 's'}" for count, noun in figures)
        return f"{self.units} pages, {self.model.counters[r2c.PAGES]} accepted, {text}"


def expect_lines(beats):
    lines = [f"{len(beats):065x}"]
    lines += [f"{int(last):01x}{int.from_bytes(data, 'little'):064x}" for last, data in beats]
    return lines


def replay(stim_lines):
    """Run the stim.hex words through a fresh model and return the expect.hex lines and any mismatches."""
    model = r2c.Converter()
    problems = []
    for number, line in enumerate(stim_lines):
        word = int(line, 16)
        op = word >> 256
        payload = word & (1 << 256) - 1
        if op & 0xF0 == OP_BEAT and op <= 0x13:
            model.page_beat(payload.to_bytes(32, "little"), bool(op & 1), bool(op & 2))
        elif op == OP_WRITE:
            addr = payload >> 32 & 0xFF
            err = model.write(addr, payload & r2c.WORD_MASK)
            if err != bool(payload >> 40 & 1):
                problems.append(f"word {number}: write 0x{addr:02x} reg_err {int(err)}")
        elif op == OP_READ:
            addr = payload >> 32 & 0xFF
            result = model.read(addr)
            if result is None or result != (payload & r2c.WORD_MASK, False):
                problems.append(f"word {number}: read 0x{addr:02x} gives {result}")
        elif op == OP_DISABLE:
            model.write(r2c.CTRL, 0)
        elif op == OP_ENABLE:
            if model.write(r2c.CTRL, 1):
                problems.append(f"word {number}: enable refused")
        elif op == OP_END:
            break
        else:
            problems.append(f"word {number}: unknown op 0x{op:02x}")
    return expect_lines(model.beats), problems


# page contents

def text(rng, low, high):
    return bytes(rng.choice(LETTERS) for _ in range(rng.randint(low, high)))


def fixed_value(rng, descriptor):
    return rng.getrandbits(8 * descriptor.length)


def workload_tuple(rng):
    values = []
    for attr, descriptor in enumerate(WORKLOAD_SCHEMA):
        if descriptor.varlen:
            values.append(text(rng, 1, 8) if attr in WORKLOAD_PROJECTION else text(rng, 1, 12))
        elif attr in WORKLOAD_FLOATS:
            values.append(rng.uniform(-1e6, 1e6))
        else:
            values.append(fixed_value(rng, descriptor))
    return heap_tuple(WORKLOAD_SCHEMA, values, xmin=rng.randint(1000, 1 << 30))


def workload_page(rng, block):
    page = HeapPage(block, lsn=0x1_0000_0000 + block * 0x2000)
    for _ in range(WORKLOAD_TUPLES):
        page.add(workload_tuple(rng))
    return page.bytes()


# cases

def case_workload():
    case = Case("workload", "20 workload pages of 64 tuples back to back, end of batch on the last")
    case.configure(WORKLOAD_SCHEMA, WORKLOAD_PROJECTION)
    case.enable()
    rng = random.Random(20261)
    for block in range(20):
        case.page(workload_page(rng, block), end_of_batch=block == 19)
    case.finish()
    return case


def random_values(rng, schema, null_rate=0.0, short=(0, 8)):
    values = []
    for descriptor in schema:
        if rng.random() < null_rate:
            values.append(None)
        elif descriptor.varlen:
            values.append(text(rng, *short))
        else:
            values.append(fixed_value(rng, descriptor))
    return values


def fill_page(page, rng, schema, count, **options):
    for _ in range(count):
        page.add(heap_tuple(schema, random_values(rng, schema, **options), xmin=rng.randint(1000, 1 << 30)))
    return page


def projected_spans(schema, projection, page):
    spans = []
    fields = r2c.page_fields(page)
    for index in range((fields["pd_lower"] - r2c.PAGE_HEADER_BYTES) // 4):
        lp_off, lp_flags, lp_len = r2c.line_pointer(page, index)
        if lp_flags != r2c.LP_NORMAL:
            continue
        trace = []
        r2c.convert_tuple(page, lp_off, lp_len, schema, projection, index + 1, 0, trace)
        spans += [(lp_off + start, lp_off + end, kind) for attr, kind, start, end in trace
                  if attr in projection]
    return spans


def require(condition, message):
    if not condition:
        raise r2c.ModelError(message)


def case_basic():
    case = Case("basic", "fixed-width attributes of every length and alignment, nulls, "
                         "6 non-adjacent projected columns")
    combos = [(4, 4), (1, 1), (8, 8), (2, 2), (1, 2), (8, 1), (2, 4), (4, 8), (1, 8), (2, 1),
              (8, 4), (4, 1), (1, 4), (8, 2), (4, 2), (2, 8), (1, 1), (8, 8)]
    schema = [Attribute(a, n) for a, n in combos]
    projection = [2, 5, 6, 10, 13, 16]
    case.configure(schema, projection)
    case.enable()

    rng = random.Random(3101)
    for block, count in enumerate([60, 50, 30]):
        page = HeapPage(block)
        if block == 0:
            page.add(heap_tuple(schema, [None] * len(schema)))
            page.add(heap_tuple(schema, [(1 << 8 * n) - 1 for a, n in combos]))
            page.add(heap_tuple(schema, list(range(1, len(schema) + 1))))
            count -= 3
        fill_page(page, rng, schema, count, null_rate=0.2 if block != 1 else 0.0)
        case.page(page.bytes(), end_of_batch=block == 2)
    case.finish()
    return case


def case_varlen():
    case = Case("varlen", "1-byte and 4-byte headers, pad bytes, empty, 8- and 9-byte, "
                          "compressed and external values, slot overflow, values across lines")
    byte_varlen = Attribute(1, varlen=True)
    double_varlen = Attribute(8, varlen=True)
    schema = [INT4, TEXT, CHAR, TEXT, double_varlen, INT2, byte_varlen, TEXT, TEXT, INT8]
    projection = [1, 3, 4, 6, 8, 9]
    case.configure(schema, projection)
    case.enable()

    def row(a, b, c, d, e, hidden=b"x"):
        return [0x11223344, a, 0x41, b, c, 0x5566, d, hidden, e, 0x0102030405060708]

    special = [
        row(b"", b"", b"", b"", b""),
        row(b"12345678", b"abcdefgh", b"", b"", b""),
        row(b"123456789", b"abcdefgh", b"ABCDEFGH", b"q", b""),
        row(b"12345678", b"abcdefgh", b"ABCDEFGH", b"", b"z"),
        row(b"abc", b"defgh", b"ijklmnop", b"qrstuvw", b"xy"),
        row(Long(b"pad4"), Long(b"p8"), Long(b"12345678"), Long(b"1"), Long(b"")),
        row(Long(b"123456789"), Short(b"ab"), Long(b"padded"), b"c", Long(b"eight888")),
        row(Compressed(4000, bytes(range(40))), b"ok", External(5000, 16400, 16385), b"x", b"y"),
        row(External(300, 16401, 16385), Compressed(900, b"\x10" * 20), b"k", b"l", b"m"),
        row(b"a", b"b", b"c", b"d", b"e", hidden=Compressed(1234, b"\x55" * 30)),
        row(b"a", b"b", b"c", b"d", b"e", hidden=External(777, 16402, 16385)),
        row(b"a", b"b", b"c", b"d", b"e", hidden=Long(b"h" * 200)),
        row(Long(b"x" * 130), b"12", Short(b"q" * 126), b"34", b"56"),
    ]

    rng = random.Random(3202)
    pages = []
    for block in range(3):
        page = HeapPage(block)
        for offset, values in enumerate(special):
            page.add(heap_tuple(schema, values, xmin=2000 + offset))
            if block:
                page.add(heap_tuple(schema, random_values(rng, schema, short=(0, 10))))
        while page.fits(120):
            values = random_values(rng, schema, null_rate=0.1, short=(0, 10))
            record = heap_tuple(schema, values)
            if not page.fits(len(record)):
                break
            page.add(record)
        pages.append(page.bytes())

    crossing = 0
    for page in pages:
        for start, end, kind in projected_spans(schema, projection, page):
            if kind in ("short", "long") and start // 32 != (end - 1) // 32 and end - start <= 8:
                crossing += 1
    require(crossing >= 4, "varlen: too few projected values cross a line")

    for block, page in enumerate(pages):
        case.page(page, end_of_batch=block == len(pages) - 1)
    case.finish()
    return case


MALFORMED_SCHEMA = [INT4, TEXT, TEXT, INT8, CHAR, TEXT, INT4, INT8]
MALFORMED_PROJECTION = [0, 1, 2, 3, 5, 7]


def good_tuple(rng):
    values = random_values(rng, MALFORMED_SCHEMA, short=(1, 6))
    return heap_tuple(MALFORMED_SCHEMA, values, xmin=rng.randint(1000, 1 << 30))


def good_page(rng, block, count):
    page = HeapPage(block)
    for _ in range(count):
        page.add(good_tuple(rng))
    return page


def case_malformed():
    case = Case("malformed", "framing errors, each header rule, bad line pointers, bad t_hoff, "
                             "walks past lp_len, an unaligned tuple, bad 4-byte headers")
    case.configure(MALFORMED_SCHEMA, MALFORMED_PROJECTION, irq_enable=3)
    case.enable()
    rng = random.Random(3303)

    # page_tlast early, on beat 100 and on beat 1
    image = good_page(rng, 0, 20).bytes()
    for index in range(100):
        case.beat(image[32 * index:32 * index + 32], last=index == 99)
    case.page(good_page(rng, 1, 20).bytes())
    image = good_page(rng, 2, 20).bytes()
    case.beat(image[:32], last=True)

    # beat 256 without page_tlast, then discarded beats up to one with the batch mark
    image = good_page(rng, 3, 20).bytes()
    for index in range(256):
        case.beat(image[32 * index:32 * index + 32])
    image = good_page(rng, 4, 20).bytes()
    for index in range(3):
        case.beat(image[32 * index:32 * index + 32], last=index == 2, user=index == 2)
    case.page(good_page(rng, 5, 20).bytes())

    # header rules
    page = good_page(rng, 6, 25)
    bad_headers = [
        {"pagesize": 0x2005},
        {"pagesize": 0x1004},
        {"pd_lower": 20},
        {"pd_upper": page.lower() - 4},
        {"pd_special": page.upper - 8},
        {"pd_special": 8200},
        {"pd_lower": page.lower() + 2},
        {"pd_lower": 24 + 4 * 292},
    ]
    for fields in bad_headers:
        case.page(page.bytes(**fields))

    # header edges that are accepted
    page = good_page(rng, 7, 10)
    case.page(page.bytes(pd_upper=page.lower()))
    case.page(HeapPage(8).bytes())

    # line pointers, with 16 bytes of special space
    page = HeapPage(9, special=16)
    page.image[page.special:] = b"\xaa" * 16
    for _ in range(6):
        page.add(good_tuple(rng))
    top_off, _, top_len = page.pointers[0]
    page.add_pointer(top_off, r2c.LP_NORMAL, page.special - top_off)
    page.add_pointer(top_off, r2c.LP_NORMAL, page.special - top_off + 8)
    page.add_pointer(page.special + 4, r2c.LP_NORMAL, 24)
    page.add_pointer(top_off, r2c.LP_NORMAL, 23)
    page.add_pointer(top_off, r2c.LP_NORMAL, 0)
    page.add_pointer(40, r2c.LP_NORMAL, 48)
    below_upper = page.add_pointer(0, r2c.LP_NORMAL, 48)
    page.add(heap_tuple(MALFORMED_SCHEMA, [], natts=0))
    page.add_pointer(top_off, r2c.LP_UNUSED, top_len)
    page.add_dead(top_off, top_len)
    page.add_dead(8190, 100)
    page.add_redirect(300)
    for _ in range(8):
        page.add(good_tuple(rng))
    page.pointers[below_upper - 1] = (page.upper - 8, r2c.LP_NORMAL, 48)
    case.page(page.bytes())

    # tuple headers
    page = HeapPage(10)
    values = [None if attr in (2, 4) else value
              for attr, value in enumerate(random_values(rng, MALFORMED_SCHEMA, short=(1, 6)))]
    headers = [
        {"t_hoff": 28},
        {"t_hoff": 16},
        {"t_hoff": 32},
        {"natts": 20, "t_hoff": 24, "hasnull": True},
        {"natts": 100, "t_hoff": 24, "hasnull": True},
        {"natts": 100, "hasnull": True},
        {"natts": 8, "t_hoff": 24, "hasnull": True},
    ]
    for header in headers:
        page.add(heap_tuple(MALFORMED_SCHEMA, values, **header))
    page.add(heap_tuple(MALFORMED_SCHEMA, values, t_hoff=40), length=36)
    page.add(good_tuple(rng))

    # walks that pass lp_len at each step
    record = heap_tuple(MALFORMED_SCHEMA, [7, b"abc", b"defgh", 8, 0x41, b"ij", 9, 10])
    number = page.add(record)
    lp_off = page.pointers[number - 1][0]
    for cut in (24, 27, 30, 36, 40, 47, 48, 50, 53, 60, 63):
        page.add_pointer(lp_off, r2c.LP_NORMAL, cut)

    # a tuple that does not start on an 8-byte boundary
    page.add_pointer(lp_off + 4, r2c.LP_NORMAL, 40)

    # 4-byte headers after a pad byte
    broken = [
        Raw(b"\x00" + (12 << 2 | 1).to_bytes(4, "little") + b"abcdefgh"),
        Raw(b"\x00" + (12 << 2 | 3).to_bytes(4, "little") + b"abcdefgh"),
        Raw(b"\x00" + (3 << 2).to_bytes(4, "little")),
        Raw(b"\x00" + bytes(4)),
        Long(b"abcdefgh"),
    ]
    for value in broken:
        page.add(heap_tuple(MALFORMED_SCHEMA, [1, b"ab", value, 2, 3, b"x", 4, 5]))

    # an external value that passes lp_len
    record = heap_tuple(MALFORMED_SCHEMA, [1, b"ab", b"cd", 2, 3, External(100, 16500, 16385), 4, 5])
    page.add(record, length=len(record) - 12)
    for _ in range(6):
        page.add(good_tuple(rng))
    case.page(page.bytes(), end_of_batch=True)

    case.finish()
    return case


def case_empty_batch():
    case = Case("empty_batch", "empty pages, 291 mixed line pointers, rejected and empty pages "
                               "with the batch mark, header-only chunks")
    schema = [INT4, INT2, TEXT, INT8]
    projection = [0, 2, 3]
    case.configure(schema, projection)
    case.enable()
    rng = random.Random(3404)

    case.page(HeapPage(0).bytes(), end_of_batch=True)
    case.page(HeapPage(1).bytes())

    page = HeapPage(2)
    kinds = ["live"] * 140 + ["unused"] * 50 + ["dead"] * 30 + ["dead storage"] * 20 + ["redirect"] * 51
    rng.shuffle(kinds)
    for kind in kinds:
        if kind == "live":
            page.add(heap_tuple(schema, random_values(rng, schema, null_rate=0.3, short=(0, 6))))
        elif kind == "unused":
            page.add_unused()
        elif kind == "dead":
            page.add_dead()
        elif kind == "dead storage":
            page.add_dead(rng.randrange(0, 8192, 8), rng.randint(0, 300))
        else:
            page.add_redirect(rng.randint(1, 291))
    require(len(page.pointers) == r2c.MAX_POINTERS, "empty_batch: pointer count")
    case.page(page.bytes())

    case.page(good_page(rng, 3, 20).bytes(pagesize=0x2005), end_of_batch=True)
    case.page(HeapPage(4).bytes())
    junk = HeapPage(5)
    for _ in range(20):
        junk.add(heap_tuple(schema, random_values(rng, schema)))
    case.page(junk.bytes(pd_lower=24))
    none_live = HeapPage(6)
    for _ in range(4):
        none_live.add_unused()
        none_live.add_dead()
        none_live.add_redirect(1)
    case.page(none_live.bytes(), end_of_batch=True)
    case.page(good_page(rng, 7, 5).bytes(pd_lower=26), end_of_batch=True)
    case.page(HeapPage(8).bytes(), end_of_batch=True)
    case.finish()
    return case


EXACT_SCHEMA = [INT8, INT4, TEXT, INT2]


def exact_page(rng, block, count):
    page = HeapPage(block)
    return fill_page(page, rng, EXACT_SCHEMA, count, null_rate=0.05, short=(0, 8)).bytes()


def case_exact_chunk():
    case = Case("exact_chunk", "batches of exactly 128 rows across page boundaries, 130 rows, "
                               "a disable after an exact chunk")
    case.configure(EXACT_SCHEMA, [0, 1, 2, 3])
    case.enable()
    rng = random.Random(3505)
    block = 0
    for counts, mark in (([64, 64], True), ([100, 28], True), ([64, 66], True), ([64, 64], False)):
        for number, count in enumerate(counts):
            case.page(exact_page(rng, block, count), end_of_batch=mark and number == len(counts) - 1)
            block += 1
    case.finish()
    return case


def case_missing():
    case = Case("missing", "tuples with fewer attributes than the schema, MISSING set on some "
                           "projected attributes and clear on others")
    schema = [INT4, INT8, TEXT, INT2.with_missing(), INT4.with_missing(), TEXT.with_missing(), INT8,
              INT8.with_missing(), TEXT, INT4, INT2, INT4.with_missing()]
    projection = [0, 2, 4, 5, 6, 8, 9, 10]
    case.configure(schema, projection)
    case.enable()
    rng = random.Random(3606)
    natts_cycle = [12, 11, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, 14]
    wide = schema + [INT4, TEXT]
    for block in range(2):
        page = HeapPage(block)
        for index in range(48):
            natts = natts_cycle[index % len(natts_cycle)]
            null_rate = 0.25 if index % 28 >= 14 else 0.0
            values = random_values(rng, wide[:natts], null_rate=null_rate, short=(1, 5))
            page.add(heap_tuple(wide, values))
        case.page(page.bytes(), end_of_batch=block == 1)
    case.finish()
    return case


def case_reconfig():
    case = Case("reconfig", "a batch cut by a disable, configuration changes while idle, "
                            "refused writes while enabled and refused enables")
    case.configure(WORKLOAD_SCHEMA, WORKLOAD_PROJECTION, irq_enable=1)
    case.enable()
    rng = random.Random(3707)
    case.page(workload_page(rng, 0))
    case.disable()
    case.read_results()
    case.write(r2c.IRQ_STATUS, 3)
    case.read(r2c.IRQ_STATUS)

    schema = [INT8, TEXT, INT4, INT2, TEXT, CHAR]
    projection = [1, 3, 5]
    case.configure(schema, projection)

    case.write(r2c.PROJ_ATTR + 1, 1)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.PROJ_ATTR + 1, 3)
    case.write(r2c.PROJ_ATTR + 2, 6)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.PROJ_ATTR + 2, 5)
    case.write(r2c.PROJ_COUNT, 0)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.PROJ_COUNT, 9)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.PROJ_COUNT, 3)
    case.write(r2c.NATTS, 0)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.NATTS, 65)
    case.write(r2c.CTRL, 1, error=True)
    case.write(r2c.NATTS, 6)
    case.read(r2c.CTRL)
    case.enable()

    case.write(r2c.SCHEMA + 3, INT8.descriptor(), error=True)
    case.write(r2c.SCHEMA + 1, INT4.descriptor(), error=True)
    case.write(r2c.NATTS, 4, error=True)
    case.write(r2c.PROJ_COUNT, 2, error=True)
    case.write(r2c.PROJ_ATTR + 0, 0, error=True)
    case.read(r2c.SCHEMA + 3)
    case.read(r2c.PROJ_ATTR + 0)

    for block in range(1, 3):
        page = HeapPage(block)
        fill_page(page, rng, schema, 70, null_rate=0.1, short=(0, 9))
        case.page(page.bytes(), end_of_batch=block == 2)
    case.finish()
    return case


def sized_tuple(schema, values, varlen_attr, size, exact=True):
    for length in range(size):
        values[varlen_attr] = b"s" * length
        record = heap_tuple(schema, values)
        if len(record) == size or not exact and maxalign(len(record)) == size:
            return record
    raise r2c.ModelError(f"no tuple of {size} bytes")


def case_tuple104():
    case = Case("tuple104", "tuples of 104 bytes packed from the page end, 75 a page")
    schema = [INT8, INT4, INT2, INT2, INT8, TEXT, INT8, INT4, INT4, INT8, INT2, INT8]
    projection = [0, 2, 4, 5, 6, 8, 9, 11]
    case.configure(schema, projection)
    case.enable()
    rng = random.Random(3808)
    for block in range(2):
        page = HeapPage(block)
        for _ in range(75):
            values = random_values(rng, schema)
            record = sized_tuple(schema, values, 5, 104)
            page.add(record)
        require(all(p[2] == 104 for p in page.pointers), "tuple104: length")
        case.page(page.bytes(), end_of_batch=block == 1)
    case.finish()
    return case


def case_long_tuple():
    case = Case("long_tuple", "tuples with an unprojected 1,000-byte value before a projected int8 "
                              "near byte 1100, over four pages in both buffers")
    schema = [INT4, TEXT, INT8, TEXT, INT8, INT4, TEXT]
    projection = [0, 4, 5, 6]
    case.configure(schema, projection)
    case.enable()
    rng = random.Random(3909)
    for block in range(4):
        page = HeapPage(block)
        for index in range(34):
            values = random_values(rng, schema, short=(1, 8))
            if index % 8 == 3:
                values[1] = Long(bytes(rng.choice(LETTERS) for _ in range(1000)))
                values[3] = text(rng, 50, 60)
                trace = []
                record = heap_tuple(schema, values)
                r2c.convert_tuple(record + bytes(64), 0, len(record), schema, projection, 1, 0, trace)
                start = [s for a, kind, s, e in trace if a == 4][0]
                require(1080 <= start <= 1120, "long_tuple: int8 position")
            else:
                record = heap_tuple(schema, values)
            page.add(record)
        case.page(page.bytes(), end_of_batch=block == 3)
    case.finish()
    return case


def case_slot_reuse():
    case = Case("slot_reuse", "long tuples whose walk ends in their second line, "
                              "start lines of alternating parity")
    schema = [INT8, INT4, TEXT, INT8, TEXT, INT8, INT4]
    projection = [0, 1]
    case.configure(schema, projection)
    case.enable()
    rng = random.Random(4010)
    for block in range(2):
        page = HeapPage(block)
        if block:
            page.add(sized_tuple(schema, random_values(rng, schema), 4, 200, exact=False))
        while True:
            size = rng.choice([96, 160, 224])
            values = random_values(rng, schema)
            values[2] = text(rng, 1, 10)
            record = sized_tuple(schema, values, 4, size, exact=False)
            if not page.fits(size):
                break
            page.add(record)
        lines = [p[0] // 32 for p in page.pointers]
        require(all((a - b) % 2 for a, b in zip(lines, lines[1:])), "slot_reuse: parity")
        case.page(page.bytes(), end_of_batch=block == 1)
    case.finish()
    return case


CASE_BUILDERS = [
    case_workload,
    case_basic,
    case_varlen,
    case_malformed,
    case_empty_batch,
    case_exact_chunk,
    case_missing,
    case_reconfig,
    case_tuple104,
    case_long_tuple,
    case_slot_reuse,
]


def write_cases(out, quiet=False):
    index = ["# written by model/gen_cases.py; every case starts after a core reset"]
    for builder in CASE_BUILDERS:
        case = builder()
        folder = out / case.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "stim.hex").write_text("\n".join(case.stim_lines()) + "\n")
        (folder / "expect.hex").write_text("\n".join(case.expect_lines()) + "\n")
        index.append(f"{case.name}  {case.summary} ({case.counts()})")
        if not quiet:
            print(f"{case.name}: {case.counts()}")
    (out / "index.txt").write_text("\n".join(index) + "\n")


def main():
    parser = argparse.ArgumentParser(description="write the testbench vector files")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()
    write_cases(args.out)


if __name__ == "__main__":
    main()
