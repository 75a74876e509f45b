import struct

from r2c_model import (Attribute, LP_DEAD, LP_NORMAL, LP_REDIRECT, LP_UNUSED, PAGE_HEADER_BYTES,
                       PAGE_SIZE, PAGE_VERSION_WORD, TUPLE_HEADER_BYTES, align)

HEAP_HASNULL = 0x0001
HEAP_HASVARWIDTH = 0x0002
HEAP_XMIN_COMMITTED = 0x0100
HEAP_XMAX_INVALID = 0x0800
VARTAG_ONDISK = 18
SHORT_PAYLOAD_MAX = 126

# attribute types of the host database
CHAR = Attribute(1, 1)
INT2 = Attribute(2, 2)
INT4 = Attribute(4, 4)
INT8 = Attribute(8, 8)
FLOAT8 = Attribute(8, 8)
TEXT = Attribute(4, varlen=True)


def maxalign(n):
    return align(n, 8)


class Short:
    def __init__(self, payload):
        if len(payload) > SHORT_PAYLOAD_MAX:
            raise ValueError("a 1-byte header holds at most 126 payload bytes")
        self.payload = bytes(payload)

    aligned = False

    def encode(self):
        return bytes([(len(self.payload) + 1) << 1 | 1]) + self.payload


class Long:
    def __init__(self, payload):
        self.payload = bytes(payload)

    aligned = True

    def encode(self):
        return ((len(self.payload) + 4) << 2).to_bytes(4, "little") + self.payload


class Compressed:
    def __init__(self, raw_size, data, method=0):
        self.raw_size = raw_size
        self.data = bytes(data)
        self.method = method

    aligned = True

    def encode(self):
        header = ((len(self.data) + 8) << 2 | 2).to_bytes(4, "little")
        info = (self.raw_size | self.method << 30).to_bytes(4, "little")
        return header + info + self.data


class External:
    def __init__(self, raw_size, value_id, relation_id, ext_size=None):
        self.fields = (raw_size, ext_size if ext_size is not None else raw_size, value_id, relation_id)

    aligned = False

    def encode(self):
        return bytes([0x01, VARTAG_ONDISK]) + struct.pack("<IIII", *self.fields)


class Raw:
    def __init__(self, data, aligned=False):
        self.data = bytes(data)
        self.aligned = aligned

    def encode(self):
        return self.data


def varlena(value):
    if isinstance(value, str):
        value = value.encode()
    if isinstance(value, (bytes, bytearray)):
        return Short(value) if len(value) <= SHORT_PAYLOAD_MAX else Long(value)
    return value


def fixed_bytes(attr, value):
    if isinstance(value, float):
        return struct.pack("<d" if attr.length == 8 else "<f", value)
    if isinstance(value, (bytes, bytearray)):
        return bytes(value)
    return (value & (1 << 8 * attr.length) - 1).to_bytes(attr.length, "little")


def heap_tuple(schema, values, natts=None, hasnull=None, t_hoff=None, xmin=1000, infomask=0):
    """Heap tuple bytes as the host database writes them.

    values holds one entry per attribute of the tuple (None for null); natts,
    hasnull and t_hoff override the header fields for malformed tuples.
    """
    if natts is None:
        natts = len(values)
    nulls = [value is None for value in values]
    if hasnull is None:
        hasnull = any(nulls)
    bitmap_bytes = (natts + 7) // 8 if hasnull else 0
    if t_hoff is None:
        t_hoff = maxalign(TUPLE_HEADER_BYTES + bitmap_bytes)

    mask = HEAP_XMIN_COMMITTED | HEAP_XMAX_INVALID | infomask
    if hasnull:
        mask |= HEAP_HASNULL
    if any(schema[a].varlen for a, value in enumerate(values) if value is not None):
        mask |= HEAP_HASVARWIDTH

    # a header field that is too small for the bitmap is kept for malformed tuples
    data = bytearray(max(t_hoff, TUPLE_HEADER_BYTES + bitmap_bytes))
    struct.pack_into("<IIIHHHHHB", data, 0, xmin, 0, 0, 0, 0, 0, natts & 0xFFFF, mask, t_hoff)
    for attr, null in enumerate(nulls):
        if hasnull and not null:
            data[TUPLE_HEADER_BYTES + attr // 8] |= 1 << attr % 8

    for attr, value in enumerate(values):
        if value is None:
            continue
        descriptor = schema[attr]
        if descriptor.varlen:
            value = varlena(value)
            if value.aligned:
                data += bytes(align(len(data), descriptor.align) - len(data))
            data += value.encode()
        else:
            data += bytes(align(len(data), descriptor.align) - len(data))
            data += fixed_bytes(descriptor, value)
    return bytes(data)


class HeapPage:
    def __init__(self, block=0, special=0, lsn=0):
        self.block = block
        self.special = PAGE_SIZE - special
        self.upper = self.special
        self.lsn = lsn
        self.pointers = []
        self.image = bytearray(PAGE_SIZE)

    def lower(self):
        return PAGE_HEADER_BYTES + 4 * len(self.pointers)

    def fits(self, size):
        return self.upper - maxalign(size) >= self.lower() + 4

    def add(self, tuple_bytes, length=None):
        """Place a tuple below the last one and return its pointer number."""
        size = len(tuple_bytes)
        if not self.fits(size):
            raise ValueError("tuple does not fit the page")
        self.upper -= maxalign(size)
        record = bytearray(tuple_bytes)
        struct.pack_into("<HHH", record, 12, self.block >> 16, self.block & 0xFFFF, len(self.pointers) + 1)
        self.image[self.upper:self.upper + size] = record
        self.pointers.append((self.upper, LP_NORMAL, size if length is None else length))
        return len(self.pointers)

    def add_pointer(self, lp_off, lp_flags, lp_len):
        self.pointers.append((lp_off, lp_flags, lp_len))
        return len(self.pointers)

    def add_unused(self):
        return self.add_pointer(0, LP_UNUSED, 0)

    def add_dead(self, lp_off=0, lp_len=0):
        return self.add_pointer(lp_off, LP_DEAD, lp_len)

    def add_redirect(self, target):
        return self.add_pointer(target, LP_REDIRECT, 0)

    def bytes(self, pd_lower=None, pd_upper=None, pd_special=None, pagesize=PAGE_VERSION_WORD):
        image = bytearray(self.image)
        for index, (lp_off, lp_flags, lp_len) in enumerate(self.pointers):
            word = lp_off & 0x7FFF | (lp_flags & 3) << 15 | (lp_len & 0x7FFF) << 17
            struct.pack_into("<I", image, PAGE_HEADER_BYTES + 4 * index, word)
        lower = self.lower() if pd_lower is None else pd_lower
        upper = self.upper if pd_upper is None else pd_upper
        special = self.special if pd_special is None else pd_special
        struct.pack_into("<IIHHHHHHI", image, 0, self.lsn >> 32, self.lsn & 0xFFFFFFFF, 0, 0,
                         lower, upper, special, pagesize, 0)
        return bytes(image)


def empty_page(block=0):
    return HeapPage(block).bytes()
