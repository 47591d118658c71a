# ==============================================================================
# toadfish_model.py             Bit-exact reference model of toadfish_gemv
# ==============================================================================

from dataclasses import dataclass
from itertools import islice

# ==============================================================================
# Constants
# ==============================================================================

MASK32            = 0xFFFFFFFF
BEAT_BYTES        = 64
LINE_BYTES        = 64
WORD_BYTES        = 16
GROUP_ROWS        = 64
ACTIVATION_LINES  = 256
PARTIAL_ENTRIES   = 1024
FLIT_RESULTS      = 16
MAX_ROWS          = 0xFFFF
MAX_WIDTH         = 256

REQ_JOB           = 0
REQ_ACTIVATION    = 1
REQ_REG_WRITE     = 2
REQ_REG_READ      = 3

RSP_RESULT        = 0
RSP_REGISTER      = 1
RSP_STATUS        = 2

PASS_SINGLE       = 0
PASS_FIRST        = 1
PASS_MIDDLE       = 2
PASS_LAST         = 3

STATUS_OK         = 0
STATUS_INVALID    = 1
STATUS_ABORTED    = 2

REG_ID            = 0x0000
REG_CONTROL       = 0x0001
REG_STATUS        = 0x0002
REG_JOBS_DONE     = 0x0003
REG_ERROR         = 0x0004
REG_BEATS         = 0x0005
REG_SCRATCH       = 0x0006

READ_ONLY_REGISTERS = (REG_ID, REG_STATUS, REG_JOBS_DONE, REG_BEATS)

MAC_COLUMNS       = 64
REVISION          = 0x02
ID_VALUE          = 0x5447 << 16 | REVISION << 8 | MAC_COLUMNS
CONTROL_PAUSE     = 0x1
ERROR_INVALID     = 0x1
ERROR_ABORTED     = 0x2
ERROR_UNMAPPED    = 0x4
ERROR_READ_ONLY   = 0x8

FP32_NAN          = 0x7FC00000
FP32_INF          = 0x7F800000

# ==============================================================================
# Integer helpers
# ==============================================================================


def wrap32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def int8(byte):
    return byte - 256 if byte & 0x80 else byte


def signed_bytes(data):
    return [int8(byte) for byte in data]


def pack_bytes(values):
    return bytes(value & 0xFF for value in values)


def bytes_to_int(data):
    return int.from_bytes(data, "little")


def int_to_bytes(value, count):
    return value.to_bytes(count, "little")


# ==============================================================================
# Host requests
# ==============================================================================


def pack_request(kind, addr, data):
    return (kind & 0x3) << 528 | (addr & 0xFFFF) << 512 | data & ((1 << 512) - 1)


def unpack_request(value):
    return (value >> 528) & 0x3, (value >> 512) & 0xFFFF, value & ((1 << 512) - 1)


# ==============================================================================
# Job descriptor
# ==============================================================================


@dataclass(frozen=True)
class Descriptor:
    addr: int
    rows: int
    width: int
    act_line: int
    pass_type: int
    tag: int

    def pack(self):
        assert 0 <= self.addr <= MASK32
        assert 0 <= self.rows <= MAX_ROWS
        assert 1 <= self.width <= MAX_WIDTH
        assert 0 <= self.act_line < ACTIVATION_LINES
        assert 0 <= self.pass_type <= 3
        assert 0 <= self.tag <= 0xFF
        return (self.addr
                | self.rows << 32
                | (self.width - 1) << 48
                | self.act_line << 56
                | self.pass_type << 64
                | self.tag << 66)

    @classmethod
    def unpack(cls, data):
        return cls(addr=data & MASK32,
                   rows=(data >> 32) & 0xFFFF,
                   width=((data >> 48) & 0xFF) + 1,
                   act_line=(data >> 56) & 0xFF,
                   pass_type=(data >> 64) & 0x3,
                   tag=(data >> 66) & 0xFF)

    @property
    def valid(self):
        if self.rows == 0:
            return False
        return self.pass_type == PASS_SINGLE or self.rows <= PARTIAL_ENTRIES

    @property
    def groups(self):
        return -(-self.rows // GROUP_ROWS)

    @property
    def stream_beats(self):
        return stream_length(self.rows, self.width)

    @property
    def pairs(self):
        return -(-self.stream_beats // 2)


def stream_length(rows, width):
    return 2 * -(-rows // GROUP_ROWS) + rows * width


# ==============================================================================
# Weight stream
# ==============================================================================


class Matrix:
    """Weights, scales and pad beat of one job's stream.

    Scale slots run over whole groups, so slots at or beyond rows carry the
    ignored filler that the stream holds there.
    """

    def __init__(self, rows, width, weights, scales, pad=bytes(BEAT_BYTES)):
        assert len(weights) == rows
        assert all(len(row) == width * BEAT_BYTES for row in weights)
        assert len(scales) == GROUP_ROWS * -(-rows // GROUP_ROWS)
        assert len(pad) == BEAT_BYTES
        self.rows = rows
        self.width = width
        self.weights = [pack_bytes(row) for row in weights]
        self.scales = list(scales)
        self.pad = bytes(pad)

    def scale(self, slot):
        return self.scales[slot]

    def weight_beat(self, row, beat):
        return self.weights[row][beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]


def scale_beat(scales):
    assert len(scales) == 32
    return b"".join(int_to_bytes(scale & 0xFFFF, 2) for scale in scales)


def stream(source):
    rows = source.rows
    width = source.width
    groups = -(-rows // GROUP_ROWS)

    for group in range(groups):
        base = group * GROUP_ROWS
        yield scale_beat([source.scale(base + i) for i in range(32)])
        yield scale_beat([source.scale(base + 32 + i) for i in range(32)])
        for row in range(base, min(base + GROUP_ROWS, rows)):
            for beat in range(width):
                yield source.weight_beat(row, beat)

    if stream_length(rows, width) % 2:
        yield source.pad


# ==============================================================================
# Memory layout and read path
# ==============================================================================


def pair_address(addr, pair):
    return (addr + pair) & MASK32


def pair_lines(beat0, beat1):
    line0 = beat0[:32] + beat1[:32]
    line1 = beat0[32:] + beat1[32:]
    return line0, line1


def lane_words(line, subchannel):
    return {2 * subchannel:     (line[0:16], line[32:48]),
            2 * subchannel + 1: (line[16:32], line[48:64])}


def beat_from_words(words):
    return b"".join(words[lane] for lane in range(4))


def pair_beats(line0, line1):
    lanes = lane_words(line0, 0)
    lanes.update(lane_words(line1, 1))
    return tuple(beat_from_words({lane: lanes[lane][half] for lane in range(4)})
                 for half in (0, 1))


class MissingLine(Exception):
    pass


class LineMemory:
    """Line images of both subchannels, keyed by 32-bit line address."""

    def __init__(self):
        self.lines = ({}, {})

    def store(self, addr, source, pairs=None):
        beats = stream(source)
        if pairs is not None:
            beats = islice(beats, 2 * pairs)
        beats = list(beats)
        for pair in range(len(beats) // 2):
            address = pair_address(addr, pair)
            line0, line1 = pair_lines(beats[2 * pair], beats[2 * pair + 1])
            self.lines[0][address] = line0
            self.lines[1][address] = line1

    def read(self, subchannel, address):
        try:
            return self.lines[subchannel][address]
        except KeyError:
            raise MissingLine(f"subchannel {subchannel} line {address:08x}")


class SequentialMemory:
    """Returns the given lines in read order, whatever the address."""

    def __init__(self, lines0, lines1):
        self.queues = (list(lines0), list(lines1))
        self.taken = [0, 0]

    def read(self, subchannel, address):
        index = self.taken[subchannel]
        if index >= len(self.queues[subchannel]):
            raise MissingLine(f"subchannel {subchannel} read {index}")
        self.taken[subchannel] += 1
        return self.queues[subchannel][index]


# ==============================================================================
# Scaling to FP32
# ==============================================================================


def scale_result(total, scale):
    scale_sign = (scale >> 15) & 1
    scale_exp = (scale >> 7) & 0xFF
    scale_frac = scale & 0x7F
    sign = scale_sign ^ (1 if total < 0 else 0)

    # Special operands
    if scale_exp == 0xFF:
        if scale_frac or total == 0:
            return FP32_NAN
        return sign << 31 | FP32_INF
    if scale_exp == 0:
        return sign << 31
    if total == 0:
        return scale_sign << 31

    # Exact product is magnitude * 2^(scale_exp - 134)
    magnitude = abs(total) * (0x80 | scale_frac)
    excess = magnitude.bit_length() - 24
    if excess > 0:
        kept = magnitude >> excess
        rest = magnitude & ((1 << excess) - 1)
        half = 1 << (excess - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                excess += 1
    else:
        kept = magnitude << -excess

    exponent = scale_exp + excess + 16
    if exponent >= 0xFF:
        return sign << 31 | FP32_INF
    assert exponent >= 1
    return sign << 31 | exponent << 23 | (kept & 0x7FFFFF)


# ==============================================================================
# Host responses
# ==============================================================================


@dataclass(frozen=True)
class Response:
    kind: int
    tag: int
    last: int
    data: object

    @property
    def defined(self):
        return self.data is not None

    def pack(self):
        assert self.defined
        return self.kind << 521 | self.tag << 513 | self.last << 512 | self.data


def result_flits(tag, results):
    flits = []
    count = -(-len(results) // FLIT_RESULTS)
    for flit in range(count):
        chunk = results[flit * FLIT_RESULTS:(flit + 1) * FLIT_RESULTS]
        if any(result is None for result in chunk):
            data = None
        else:
            data = 0
            for i, result in enumerate(chunk):
                data |= result << (32 * i)
        flits.append(Response(RSP_RESULT, tag, int(flit == count - 1), data))
    return flits


def status_response(tag, code):
    return Response(RSP_STATUS, tag, 1, code)


# ==============================================================================
# Engine
# ==============================================================================


class Engine:
    """Request-level behaviour of toadfish_gemv.

    None stands for a value that the specification leaves undefined: an
    unwritten activation line or partial-sum entry, and register fields whose
    value depends on timing.
    """

    def __init__(self, memory):
        self.memory = memory
        self.activation = [None] * ACTIVATION_LINES
        self.partial = [None] * PARTIAL_ENTRIES
        self.control = 0
        self.scratch = 0
        self.error = 0
        self.error_unknown = 0
        self.jobs_accepted = 0
        self.reads = ([], [])

    # Request dispatch
    def request(self, kind, addr, data):
        if kind == REQ_JOB:
            return self.run_job(Descriptor.unpack(data))
        if kind == REQ_ACTIVATION:
            line = int_to_bytes(data, BEAT_BYTES)
            self.activation[addr & 0xFF] = signed_bytes(line)
            return []
        if kind == REQ_REG_WRITE:
            self.write_register(addr, data & MASK32)
            return []
        return [Response(RSP_REGISTER, addr & 0xFF, 0, self.read_register(addr))]

    # Registers
    def read_register(self, addr):
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_CONTROL:
            return self.control
        if addr in (REG_STATUS, REG_JOBS_DONE, REG_BEATS):
            return 0 if self.jobs_accepted == 0 else None
        if addr == REG_ERROR:
            return None if self.error_unknown else self.error
        if addr == REG_SCRATCH:
            return self.scratch
        self.error |= ERROR_UNMAPPED
        return 0

    def write_register(self, addr, value):
        if addr == REG_CONTROL:
            self.control = value & CONTROL_PAUSE
        elif addr == REG_ERROR:
            self.error &= ~value
        elif addr == REG_SCRATCH:
            self.scratch = value
        elif addr in READ_ONLY_REGISTERS:
            self.error |= ERROR_READ_ONLY
        else:
            self.error |= ERROR_UNMAPPED

    # Read path
    def fetch(self, desc):
        for pair in range(desc.pairs):
            address = pair_address(desc.addr, pair)
            lines = []
            for subchannel in (0, 1):
                line = self.memory.read(subchannel, address)
                self.reads[subchannel].append((address, line))
                lines.append(line)
            yield from pair_beats(*lines)

    def row_sum(self, beats, act_line):
        total = 0
        for j, beat in enumerate(beats):
            activation = self.activation[(act_line + j) % ACTIVATION_LINES]
            if activation is None:
                return None
            total += sum(w * a for w, a in zip(signed_bytes(beat), activation))
        return wrap32(total)

    # Jobs
    def run_job(self, desc):
        self.jobs_accepted += 1
        if not desc.valid:
            self.error_unknown |= ERROR_INVALID
            return [status_response(desc.tag, STATUS_INVALID)]

        # Stream, consumed lazily so a missing line stops the job here
        beats = self.fetch(desc)
        sums = []
        scales = []
        for group in range(desc.groups):
            slots = next(beats) + next(beats)
            base = group * GROUP_ROWS
            for row in range(base, min(base + GROUP_ROWS, desc.rows)):
                sums.append(self.row_sum([next(beats) for _ in range(desc.width)],
                                         desc.act_line))
                scales.append(bytes_to_int(slots[2 * (row - base):2 * (row - base) + 2]))
        for _ in beats:
            pass

        # Passes
        if desc.pass_type == PASS_SINGLE:
            totals = sums
        elif desc.pass_type == PASS_FIRST:
            self.partial = sums + [None] * (PARTIAL_ENTRIES - desc.rows)
            return [status_response(desc.tag, STATUS_OK)]
        elif desc.pass_type == PASS_MIDDLE:
            for row, value in enumerate(sums):
                self.partial[row] = add_defined(self.partial[row], value)
            return [status_response(desc.tag, STATUS_OK)]
        else:
            totals = [add_defined(self.partial[row], value) for row, value in enumerate(sums)]
            self.partial = [None] * PARTIAL_ENTRIES

        results = [None if total is None else scale_result(total, scale)
                   for total, scale in zip(totals, scales)]
        return result_flits(desc.tag, results)


def add_defined(left, right):
    if left is None or right is None:
        return None
    return wrap32(left + right)
