#!/usr/bin/env python3
import hashlib
import random
import struct
import sys
import tempfile
from pathlib import Path

# keep the checkout free of bytecode caches
sys.dont_write_bytecode = True

import gen_cases
import r2c_model as r2c
from r2c_model import Attribute, Converter, convert_tuple

CHAR = Attribute(1, 1)
INT2 = Attribute(2, 2)
INT4 = Attribute(4, 4)
INT8 = Attribute(8, 8)
TEXT = Attribute(4, varlen=True)
BYTE_TEXT = Attribute(1, varlen=True)

failures = []
cases_dir = gen_cases.CASES_DIR


def expect(condition, message):
    if not condition:
        failures.append(message)
        print(f"FAIL {message}")


def equal(got, wanted, message):
    expect(got == wanted, f"{message}: got {got!r}, wanted {wanted!r}")


def raw_tuple(length, natts, body, infomask=0, t_hoff=24, bitmap=b""):
    data = bytearray(length)
    struct.pack_into("<HHB", data, 18, natts, infomask, t_hoff)
    data[23:23 + len(bitmap)] = bitmap
    for offset, value in body.items():
        data[offset:offset + len(value)] = value
    return bytes(data)


def raw_page(lower=24, upper=8192, special=8192, pagesize=0x2004):
    image = bytearray(8192)
    struct.pack_into("<HHHH", image, 12, lower, upper, special, pagesize)
    return image


def walk(record, schema, projection, lp_len=None, slot=1, seq=0):
    return convert_tuple(record + bytes(64), 0, len(record) if lp_len is None else lp_len, schema, projection,
                         slot, seq)


def little(value, size):
    return value.to_bytes(size, "little")


# descriptors

def test_descriptor():
    equal(INT8.descriptor(), 0b001111, "int8 descriptor")
    equal(INT2.descriptor(), 0b000101, "int2 descriptor")
    equal(CHAR.descriptor(), 0, "char descriptor")
    equal(TEXT.descriptor(), 0b010010, "text descriptor")
    equal(INT4.with_missing().descriptor(), 0b101010, "int4 with MISSING")
    for word in range(64):
        decoded = Attribute.decode(word)
        if not decoded.varlen:
            equal(decoded.descriptor(), word, f"descriptor round trip {word}")


# page header and line pointers

def test_header_rules():
    cases = [
        ({}, True, "new empty page"),
        ({"pagesize": 0x2005}, False, "layout version 5"),
        ({"pagesize": 0x1004}, False, "4 KB page"),
        ({"lower": 20}, False, "pd_lower below 24"),
        ({"lower": 200, "upper": 196}, False, "pd_lower above pd_upper"),
        ({"upper": 8100, "special": 8000}, False, "pd_upper above pd_special"),
        ({"special": 8200, "upper": 8200}, False, "pd_special above 8192"),
        ({"lower": 26}, False, "pd_lower not a multiple of 4"),
        ({"lower": 24 + 4 * 291}, True, "291 pointers"),
        ({"lower": 24 + 4 * 292}, False, "292 pointers"),
        ({"lower": 1188, "upper": 1188}, True, "no free space"),
        ({"upper": 8176, "special": 8176}, True, "special space"),
    ]
    for fields, wanted, name in cases:
        equal(r2c.header_ok(raw_page(**fields)), wanted, f"header {name}")


def test_line_pointer():
    image = raw_page(lower=28)
    struct.pack_into("<I", image, 24, 8000 | 1 << 15 | 100 << 17)
    equal(r2c.line_pointer(image, 0), (8000, 1, 100), "pointer fields")
    equal(r2c.pointer_ok(8000, 23, 8000, 8192), False, "lp_len 23")
    equal(r2c.pointer_ok(8000, 24, 8000, 8192), True, "lp_len 24 at pd_upper")
    equal(r2c.pointer_ok(7992, 24, 8000, 8192), False, "lp_off below pd_upper")
    equal(r2c.pointer_ok(8100, 76, 8000, 8176), True, "tuple ends at pd_special")
    equal(r2c.pointer_ok(8100, 77, 8000, 8176), False, "tuple passes pd_special")


# walk

FIXED = [INT2, INT8, CHAR, INT4]
FIXED_BODY = {24: little(0x1234, 2), 32: little(0x0102030405060708, 8), 40: b"\x7f", 44: little(0xDEADBEEF, 4)}


def test_fixed_width():
    record = raw_tuple(48, 4, FIXED_BODY)
    row = walk(record, FIXED, [0, 1, 3], slot=5, seq=9)
    equal(row.words, [0x1234, 0x0102030405060708, 0xDEADBEEF], "fixed words")
    equal(row.valid, 0b111 | 5 << 9 | 9 << 18, "fixed validity")
    equal(row.slot, bytes(16), "fixed slot")
    row = walk(record, FIXED, [2])
    equal(row.words, [0x7F], "char word")

    # a tuple at an offset that is not 8-byte aligned is malformed
    image = bytes(4) + record + bytes(64)
    row = convert_tuple(image, 4, 48, FIXED, [0, 1, 3], 5, 9)
    equal(row.words, [0, 0, 0], "unaligned tuple words")
    equal(row.valid, 1 << 8 | 5 << 9 | 9 << 18, "unaligned tuple validity")


def test_nulls():
    body = {24: little(0x1234, 2), 26: b"\x7f", 28: little(0xDEADBEEF, 4)}
    record = raw_tuple(32, 4, body, infomask=1, bitmap=bytes([0b1101]))
    row = walk(record, FIXED, [0, 1, 2, 3])
    equal(row.words, [0x1234, 0, 0x7F, 0xDEADBEEF], "null words")
    equal(row.valid & 0x1FF, 0b1101, "null validity")

    # without HASNULL the bitmap byte is ignored
    record = raw_tuple(48, 4, FIXED_BODY, bitmap=b"\x00")
    equal(walk(record, FIXED, [1]).words, [0x0102030405060708], "bitmap ignored without HASNULL")


def test_missing():
    schema = [INT4, INT2, INT8, INT4.with_missing(), INT2]
    record = raw_tuple(32, 2, {24: little(7, 4), 28: little(8, 2)})
    row = walk(record, schema, [0, 2, 3, 4])
    equal(row.words, [7, 0, 0, 0], "missing words")
    equal(row.valid & 0x1FF, 0b1 | 1 << 8, "MISSING sets overflow")
    row = walk(record, schema, [0, 2, 4])
    equal(row.valid & 0x1FF, 0b1, "MISSING on an unprojected attribute")
    row = walk(record, schema, [1])
    equal(row.valid & 0x1FF, 0b1, "present attribute before the missing ones")
    record = raw_tuple(24, 0, {})
    row = walk(record, schema, [0, 1])
    equal((row.words, row.valid & 0x1FF, row.malformed), ([0, 0], 0, False), "natts 0")

    # missing wins over the null bitmap
    record = raw_tuple(32, 1, {24: little(7, 4)}, infomask=1, bitmap=b"\x01")
    row = walk(record, [INT4, INT4.with_missing()], [0, 1])
    equal(row.valid & 0x1FF, 0b1 | 1 << 8, "missing with HASNULL")


def test_short_headers():
    schema = [CHAR, TEXT, TEXT, BYTE_TEXT]
    body = {24: b"c", 25: b"\x0babcd", 30: b"\x03", 31: b"\x01\x12" + bytes(16)}
    record = raw_tuple(56, 4, {**body, 49: little(5, 4)})
    row = walk(record, schema, [1, 2, 3])
    equal(row.words, [0x10400, 0x10004, 0], "1-byte, empty and external words")
    equal(row.slot, b"abcd" + bytes(12), "1-byte slot")
    equal(row.valid & 0x1FF, 0b111 | 1 << 8, "external sets overflow")

    # the walk continues 18 bytes after an external pointer
    schema = [CHAR, TEXT, TEXT, BYTE_TEXT, CHAR]
    record = raw_tuple(56, 5, {**body, 49: little(5, 4)})
    row = walk(record, schema, [4], lp_len=50)
    equal(row.words, [0x05], "offset after external")


def test_long_headers():
    schema = [CHAR, TEXT, TEXT, BYTE_TEXT]
    body = {24: b"c", 28: little(9 << 2, 4) + b"hello", 40: little(12 << 2 | 2, 4) + bytes(8), 52: b"\x09xyz"}
    record = raw_tuple(56, 4, body)
    row = walk(record, schema, [1, 2, 3])
    equal(row.words, [0x10500, 0, 0x10305], "4-byte after pad, compressed, 1-byte")
    equal(row.slot, b"helloxyz" + bytes(8), "4-byte slot")
    equal(row.valid & 0x1FF, 0b111 | 1 << 8, "compressed sets overflow")

    # a 4-byte header at an offset that is already aligned
    body = {24: little(6 << 2, 4) + b"hi"}
    row = walk(raw_tuple(32, 1, body), [TEXT], [0])
    equal((row.words, row.slot[:2]), ([0x10200], b"hi"), "aligned 4-byte header")


def test_value_lengths():
    schema = [TEXT, TEXT]
    body = {24: b"\x1312345678", 33: b"\x15123456789"}
    row = walk(raw_tuple(48, 2, body), schema, [0, 1])
    equal(row.words, [0x10800, 0], "8 bytes copied, 9 not")
    equal(row.valid & 0x1FF, 0b11 | 1 << 8, "9 bytes set overflow")


def test_slot_first_fit():
    schema = [TEXT, TEXT, TEXT, TEXT]
    body = {24: b"\x13AAAAAAAA", 33: b"\x11BBBBBBB", 41: b"\x09CCC", 45: b"\x05D"}
    row = walk(raw_tuple(48, 4, body), schema, [0, 1, 2, 3])
    equal(row.words, [0x10800, 0x10708, 0, 0x1010F], "first fit in column order")
    equal(row.slot, b"AAAAAAAABBBBBBBD", "packed slot")
    equal(row.valid & 0x1FF, 0b1111 | 1 << 8, "slot overflow")


def test_malformed_headers():
    record = raw_tuple(48, 4, FIXED_BODY)
    for t_hoff, name in ((28, "t_hoff 28"), (16, "t_hoff 16"), (56, "t_hoff above lp_len")):
        bad = bytearray(record)
        bad[22] = t_hoff
        row = walk(bytes(bad), FIXED, [0, 1])
        equal((row.words, row.valid & 0x1FF, row.malformed), ([0, 0], 1 << 8, True), name)
    row = walk(raw_tuple(48, 9, {}, infomask=1, bitmap=b"\xff\x01"), FIXED, [0])
    equal(row.malformed, True, "HASNULL with 9 attributes and t_hoff 24")
    row = walk(raw_tuple(48, 8, FIXED_BODY, infomask=1, bitmap=b"\xff"), FIXED, [0])
    equal(row.malformed, False, "HASNULL with 8 attributes and t_hoff 24")
    row = walk(raw_tuple(48, 100, {40: little(3, 2)}, infomask=1, t_hoff=40, bitmap=b"\xff" * 8), FIXED, [0])
    equal((row.malformed, row.words), (False, [3]), "100 attributes, 8 bitmap bytes read")


def test_malformed_walks():
    record = raw_tuple(48, 4, FIXED_BODY)
    row = walk(record, FIXED, [0, 1, 2, 3], lp_len=40, slot=3)
    equal(row.words, [0x1234, 0x0102030405060708, 0, 0], "words before the bad step are kept")
    equal(row.valid, 1 << 8 | 3 << 9, "malformed validity")
    row = walk(record, FIXED, [0, 1], lp_len=40)
    equal(row.malformed, False, "walk ends at lp_len")

    schema = [CHAR, TEXT, TEXT]
    for word, name in ((12 << 2 | 1, "low bits 01"), (12 << 2 | 3, "low bits 11"), (3 << 2, "total 3")):
        body = {24: b"c", 25: b"\x0babcd", 32: little(word, 4) + bytes(8)}
        row = walk(raw_tuple(48, 3, body), schema, [1, 2])
        equal((row.words, row.slot[:4], row.malformed), ([0x10400, 0], b"abcd", True), name)
    body = {24: b"c", 25: b"\x01\x12" + bytes(16)}
    row = walk(raw_tuple(48, 3, body), schema, [1], lp_len=42)
    equal(row.malformed, True, "external passes lp_len")
    body = {24: b"c", 25: b"\x13abcdefgh"}
    row = walk(raw_tuple(48, 3, body), schema, [1], lp_len=33)
    equal(row.malformed, True, "1-byte value passes lp_len")


# chunks

def test_chunk_layout():
    rows = [r2c.Row([0x1000 + r, 0x2000 + r], bytes([r]) * 16, 0x300 + r) for r in range(5)]
    beats = r2c.chunk_beats(rows, 7, 2, 0b10, True)
    equal(len(beats), 1 + 2 * 2 + 3 + 1, "beat count")
    equal([last for last, _ in beats], [False] * 8 + [True], "tlast")
    header = bytes.fromhex("52324331" "07000000" "0500" "02" "02" "01") + bytes(19)
    equal(beats[0][1], header, "header beat")
    equal(beats[1][1], b"".join(little(0x1000 + r, 8) for r in range(4)), "column 0 beat 0")
    equal(beats[2][1], little(0x1004, 8) + bytes(24), "column 0 beat 1")
    equal(beats[4][1], little(0x2004, 8) + bytes(24), "column 1 beat 1")
    equal(beats[5][1], bytes([0]) * 16 + bytes([1]) * 16, "slots beat 0")
    equal(beats[7][1], bytes([4]) * 16 + bytes(16), "slots beat 2")
    equal(beats[8][1], b"".join(little(0x300 + r, 4) for r in range(5)) + bytes(12), "validity beat")

    beats = r2c.chunk_beats([], 0xFFFFFFFF, 8, 0xFF, True)
    equal(beats, [(True, bytes.fromhex("52324331ffffffff000008ff01") + bytes(19))], "header-only chunk")


def layout_problems(beats):
    """Structure checks that do not use the model's chunk builder."""
    problems = []
    header = beats[0][1]
    marker, number, rows, count, mask, flags = struct.unpack_from("<IIHBBB", header)
    if marker != r2c.MARKER:
        problems.append("marker")
    if any(header[13:]):
        problems.append("header padding")

    # rows per beat and bytes per row of each section
    sections = [(4, 8)] * count + [(2, 16), (8, 4)]
    size = 1 + sum(-(-rows // per_beat) for per_beat, _ in sections)
    if len(beats) != size:
        return problems + [f"{len(beats)} beats, {size} expected"]
    if [last for last, _ in beats] != [False] * (size - 1) + [True]:
        problems.append("tlast")
    position = 0
    for per_beat, width in sections:
        length = -(-rows // per_beat)
        position += length
        if length and any(beats[position][1][(rows - (length - 1) * per_beat) * width:]):
            problems.append(f"padding in beat {position}")
    return problems


def test_layout_check():
    rows = [r2c.Row([r + 1, r + 2, r + 3], bytes([0x40 + r]) * 16, 0x1FF + r) for r in range(13)]
    good = r2c.chunk_beats(rows, 3, 3, 0b100, False)
    equal(layout_problems(good), [], "layout check passes a good chunk")

    # deliberately wrong chunks must be caught
    extra = good[:-1] + [(False, good[-1][1]), (True, bytes(32))]
    moved = [(index == 5, beat) for index, (_, beat) in enumerate(good)]
    dirty = list(good)
    dirty[4] = (False, dirty[4][1][:24] + b"\x01" + dirty[4][1][25:])
    header = [(good[0][0], good[0][1][:20] + b"\x01" + good[0][1][21:])] + good[1:]
    for name, bad in (("an extra beat", extra), ("tlast moved", moved), ("a padding byte set", dirty),
                      ("header padding set", header)):
        found = layout_problems(bad)
        expect(found, f"layout check misses a chunk with {name}")
        if found:
            print(f"layout check rejects a chunk with {name}: {found[0]}")

    for case in gen_cases.CASE_BUILDERS:
        model = case().model
        for chunk in model.chunks:
            equal(layout_problems(chunk.beats), [], f"layout of chunk {chunk.number} in {case.__name__}")


def small_page(count):
    page = raw_page()
    upper = 8192
    for index in range(count):
        upper -= 32
        page[upper:upper + 32] = raw_tuple(32, 1, {24: little(index, 4)})
        struct.pack_into("<I", page, 24 + 4 * index, upper | 1 << 15 | 28 << 17)
    struct.pack_into("<HH", page, 12, 24 + 4 * count, upper)
    return bytes(page)


def converter(projection=(0,)):
    model = Converter()
    model.write(r2c.NATTS, 1)
    model.write(r2c.SCHEMA, INT4.descriptor())
    model.write(r2c.PROJ_COUNT, len(projection))
    for column, attr in enumerate(projection):
        model.write(r2c.PROJ_ATTR + column, attr)
    equal(model.write(r2c.CTRL, 1), False, "enable")
    return model


def summary(model):
    return [(chunk.number, len(chunk.rows), chunk.end_of_batch) for chunk in model.chunks]


def test_chunk_halves():
    model = converter()
    model.page(small_page(100))
    model.page(small_page(28))
    equal(summary(model), [(0, 128, False)], "128th row closes without flag")
    model.page(small_page(0), end_of_batch=True)
    equal(summary(model)[1:], [(1, 0, True)], "end of batch on an empty half")
    model.page(small_page(5), end_of_batch=True)
    equal(summary(model)[2:], [(2, 5, True)], "end of batch closes with flag")
    model.page(small_page(3))
    model.write(r2c.CTRL, 0)
    equal(summary(model)[3:], [(3, 3, True)], "flush closes a non-empty half")
    model.write(r2c.CTRL, 1)
    model.write(r2c.CTRL, 0)
    equal(len(model.chunks), 4, "flush of an empty half")
    equal(model.counters[r2c.CHUNKS], 4, "CHUNKS")
    equal(model.irq_status, r2c.IRQ_BATCH_END, "BATCH_END")
    rows = model.chunks[0].rows
    equal([rows[0].valid >> 9 & 0x1FF, rows[127].valid >> 9 & 0x1FF, rows[127].valid >> 18], [1, 28, 1],
          "source slot and page sequence")
    equal(model.chunks[0].rows[100].words, [0], "rows in pointer order")


def test_framing():
    model = converter()
    page = small_page(4)
    for index in range(10):
        model.page_beat(page[32 * index:32 * index + 32], last=index == 9)
    model.page(page)
    for index in range(256 + 3):
        model.page_beat(page[32 * (index % 256):32 * (index % 256) + 32], last=index == 258,
                        user=index == 258)
    equal(model.counters[r2c.PAGES_REJECTED], 2, "framing rejects")
    equal(model.counters[r2c.PAGES], 1, "framed page accepted")
    equal(summary(model), [(0, 4, True)], "end of batch on a discarded beat")
    equal(model.chunks[0].rows[0].valid >> 18, 1, "rejected units count in the sequence")
    model.page(page, end_of_batch=True)
    equal(model.chunks[1].rows[0].valid >> 18, 3, "sequence after a discard")
    equal(model.irq_status, r2c.IRQ_BATCH_END | r2c.IRQ_ERROR, "ERROR on reject")

    model = converter()
    model.page_seq = r2c.SEQ_MASK
    model.page(small_page(1))
    model.page(small_page(1), end_of_batch=True)
    equal([row.valid >> 18 for row in model.chunks[0].rows], [0x3FFF, 0], "sequence wraps at 14 bits")

    model = converter()
    page = bytearray(small_page(2))
    struct.pack_into("<H", page, 18, 0x2005)
    model.page(bytes(page), end_of_batch=True)
    equal((model.counters[r2c.PAGES_REJECTED], summary(model)), (1, [(0, 0, True)]),
          "rejected page with the batch mark")


def test_counters():
    model = converter(projection=(0,))
    page = bytearray(small_page(3))
    struct.pack_into("<I", page, 24, (8192 - 32) | 1 << 15 | 20 << 17)
    page[8192 - 64 + 22] = 28
    model.page(bytes(page), end_of_batch=True)
    counts = {name: model.counters[addr] for addr, name in r2c.COUNTER_NAMES.items()}
    equal(counts, {"PAGES": 1, "PAGES_REJECTED": 0, "POINTERS_BAD": 1, "TUPLES_BAD": 1,
                   "ROWS_OVERFLOW": 1, "CHUNKS": 1}, "counters")
    equal(model.write(r2c.PERF_CLEAR, 0), False, "PERF_CLEAR")
    equal(model.counters[r2c.CHUNKS], 0, "counters cleared")


def test_registers():
    model = Converter()
    equal(model.write(r2c.CTRL, 1), True, "enable with an empty configuration")
    model.write(r2c.NATTS, 3)
    model.write(r2c.PROJ_COUNT, 2)
    model.write(r2c.PROJ_ATTR, 2)
    model.write(r2c.PROJ_ATTR + 1, 1)
    equal(model.write(r2c.CTRL, 1), True, "enable with a decreasing projection")
    model.write(r2c.PROJ_ATTR, 0)
    model.write(r2c.PROJ_ATTR + 1, 3)
    equal(model.write(r2c.CTRL, 1), True, "enable with an attribute past NATTS")
    model.write(r2c.PROJ_ATTR + 1, 2)
    equal(model.write(r2c.CTRL, 1), False, "enable with a valid configuration")
    equal(model.write(r2c.SCHEMA + 1, 5), True, "SCHEMA write while enabled")
    equal(model.read(r2c.SCHEMA + 1), (0, False), "refused write changes nothing")
    equal(model.read(r2c.STATUS), None, "STATUS while enabled has no fixed value")
    model.write(r2c.CTRL, 0)
    equal(model.read(r2c.STATUS), (1, False), "STATUS idle")
    equal(model.write(r2c.ID, 0), True, "write to ID")
    equal(model.write(r2c.CHUNKS, 0), True, "write to a counter")
    equal(model.write(0x07, 0), True, "write to an unmapped address")
    equal(model.read(0x80), (0, True), "read of an unmapped address")
    equal(model.read(r2c.ID), (0x52324301, False), "ID")
    model.irq_status = 3
    model.write(r2c.IRQ_STATUS, 2)
    equal(model.irq_status, 1, "IRQ_STATUS write 1 to clear")


# workload and case files

def test_workload_values():
    rng = random.Random(5)
    page = gen_cases.workload_page(rng, 3)
    rng = random.Random(5)
    model = Converter()
    schema = gen_cases.WORKLOAD_SCHEMA
    projection = gen_cases.WORKLOAD_PROJECTION
    model.natts = len(schema)
    model.schema[:len(schema)] = [attribute.descriptor() for attribute in schema]
    model.proj_count = len(projection)
    model.proj_attr = list(projection)
    model.enabled = True
    model.page(page, end_of_batch=True)
    rows = model.chunks[0].rows
    equal(len(rows), 64, "workload rows")
    for index, row in enumerate(rows):
        values = []
        for attr, descriptor in enumerate(schema):
            if descriptor.varlen:
                values.append(gen_cases.text(rng, 1, 8) if attr in projection else gen_cases.text(rng, 1, 12))
            elif attr == 7:
                values.append(struct.unpack("<Q", struct.pack("<d", rng.uniform(-1e6, 1e6)))[0])
            else:
                values.append(rng.getrandbits(8 * descriptor.length))
        rng.randint(1000, 1 << 30)
        slot = b""
        words = []
        for attr in projection:
            if schema[attr].varlen:
                words.append(len(slot) | len(values[attr]) << 8 | 1 << 16)
                slot += values[attr]
            else:
                words.append(values[attr])
        equal(row.words, words, f"workload row {index} words")
        equal(row.slot, slot.ljust(16, b"\0"), f"workload row {index} slot")
        equal(row.valid, 0xFF | (index + 1) << 9, f"workload row {index} validity")


def test_case_files():
    folder = cases_dir
    index = folder / "index.txt"
    expect(index.exists(), f"{index} is missing; run model/gen_cases.py")
    if not index.exists():
        return
    names = [line.split()[0] for line in index.read_text().splitlines() if not line.startswith("#")]
    for builder in gen_cases.CASE_BUILDERS:
        expect(builder.__name__[len("case_"):] in names, f"{builder.__name__} not in index.txt")
    total = 0
    for name in names:
        stim = (folder / name / "stim.hex").read_text().split()
        wanted = (folder / name / "expect.hex").read_text().split()
        total += sum((folder / name / f).stat().st_size for f in ("stim.hex", "expect.hex"))
        expect(all(len(line) == 66 for line in stim), f"{name}: stim.hex word width")
        expect(all(len(line) == 65 for line in wanted), f"{name}: expect.hex word width")
        expect(int(stim[-1], 16) >> 256 == 0, f"{name}: stim.hex ends with op 0x00")
        got, problems = gen_cases.replay(stim)
        equal(problems, [], f"{name}: replay of stim.hex")
        equal(got == wanted, True, f"{name}: replay matches expect.hex")
    expect(total < 5_000_000, f"tests/cases holds {total} bytes")

    with tempfile.TemporaryDirectory() as scratch:
        gen_cases.write_cases(Path(scratch), quiet=True)
        for path in sorted(Path(scratch).rglob("*")):
            if path.is_file():
                committed = folder / path.relative_to(scratch)
                same = committed.exists() and digest(committed) == digest(path)
                expect(same, f"{committed} differs from a fresh run of gen_cases.py")


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def main():
    global cases_dir
    if len(sys.argv) > 1:
        cases_dir = Path(sys.argv[1])
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    for test in tests:
        before = len(failures)
        test()
        print(f"{'ok  ' if len(failures) == before else 'FAIL'} {test.__name__}")
    print(f"{len(tests)} tests, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
