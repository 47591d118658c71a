#!/usr/bin/env python3
# ==============================================================================
# gen_cases.py                  Testbench case files from the model
# ==============================================================================

import argparse
import random
import sys
from pathlib import Path

import toadfish_model as tm

REPOSITORY = Path(__file__).resolve().parent.parent
CASES_DIR = REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/gen_cases.py"

# ==============================================================================
# Case builder
# ==============================================================================


class Case:
    def __init__(self, name, seed, summary, noise=False):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.noise = noise
        self.memory = tm.LineMemory()
        self.engine = tm.Engine(self.memory)
        self.requests = []
        self.responses = []
        self.answers = []
        self.beats = 0
        self.next_tag = 0
        self.next_addr = 0x00100000
        self.truncated = None

    # Requests
    def send(self, kind, addr, data):
        assert self.truncated is None, f"{self.name}: request after a stopped job"
        self.requests.append(tm.pack_request(kind, addr, data))
        for response in self.engine.request(kind, addr, data):
            assert response.defined, f"{self.name}: undefined {response}"
            if response.kind == tm.RSP_REGISTER:
                self.answers.append(response)
            else:
                self.responses.append(response)

    def junk(self, low, high):
        if not self.noise:
            return 0
        return self.rng.getrandbits(high - low + 1) << low

    def activation(self, line, values=None):
        if values is None:
            values = self.int8s(tm.BEAT_BYTES)
        data = tm.bytes_to_int(tm.pack_bytes(values))
        self.send(tm.REQ_ACTIVATION, line | self.junk(8, 15), data)

    def write(self, address, value):
        self.send(tm.REQ_REG_WRITE, address, value | self.junk(32, 511))

    def read(self, address):
        self.send(tm.REQ_REG_READ, address, self.junk(0, 511))

    # Stream content
    def int8s(self, count):
        return [self.rng.randint(-128, 127) for _ in range(count)]

    def ordinary_scale(self):
        return self.rng.getrandbits(1) << 15 | self.rng.randint(100, 150) << 7 | self.rng.getrandbits(7)

    def matrix(self, rows, width, weights=None, scales=None, used=True):
        groups = -(-rows // tm.GROUP_ROWS)
        if weights is None:
            weights = [self.int8s(width * tm.BEAT_BYTES) for _ in range(rows)]
        slots = [self.rng.getrandbits(16) for _ in range(groups * tm.GROUP_ROWS)]
        if scales is not None:
            slots[:rows] = scales
        elif used:
            slots[:rows] = [self.ordinary_scale() for _ in range(rows)]
        pad = self.rng.randbytes(tm.BEAT_BYTES)
        return tm.Matrix(rows, width, weights, slots, pad)

    def allocate(self, pairs):
        addr = self.next_addr
        self.next_addr += pairs + self.rng.randint(0, 15)
        return addr

    # Jobs
    def job(self, rows, width, act_line=0, pass_type=tm.PASS_SINGLE, matrix=None,
            addr=None, tag=None, pairs=None, ignored=None):
        if tag is None:
            tag = self.next_tag
            self.next_tag = (self.next_tag + 1) & 0xFF
        probe = tm.Descriptor(0, rows, width, act_line, pass_type, tag)
        if addr is None:
            addr = self.allocate(probe.pairs) if probe.valid else self.rng.getrandbits(32)
        desc = tm.Descriptor(addr, rows, width, act_line, pass_type, tag)

        if desc.valid:
            if matrix is None:
                used = pass_type in (tm.PASS_SINGLE, tm.PASS_LAST)
                matrix = self.matrix(rows, width, used=used)
            self.memory.store(desc.addr, matrix, pairs)
            self.beats += 2 * (desc.pairs if pairs is None else min(pairs, desc.pairs))

        if ignored is None:
            ignored = self.junk(74, 511)
        try:
            self.send(tm.REQ_JOB, self.junk(0, 15), desc.pack() | ignored)
        except tm.MissingLine:
            assert pairs is not None, f"{self.name}: job {tag} read past its lines"
            self.truncated = desc
        return desc

    # Output files
    def counts(self):
        return [len(self.requests), len(self.engine.reads[0]), len(self.engine.reads[1]),
                len(self.responses), len(self.answers)]

    def files(self):
        def text(values, digits):
            return "".join(f"{value:0{digits}x}\n" for value in values)

        reads = self.engine.reads
        return {
            "requests.hex":   text(self.requests, 133),
            "lines0.hex":     text((tm.bytes_to_int(line) for _, line in reads[0]), 128),
            "lines1.hex":     text((tm.bytes_to_int(line) for _, line in reads[1]), 128),
            "addresses0.hex": text((address for address, _ in reads[0]), 8),
            "addresses1.hex": text((address for address, _ in reads[1]), 8),
            "responses.hex":  text((response.pack() for response in self.responses), 131),
            "registers.hex":  text((answer.tag << 32 | answer.data for answer in self.answers), 10),
            "counts.hex":     text(self.counts(), 8),
        }


class LazyMatrix:
    """Stream content made on demand, for jobs too large to hold."""

    def __init__(self, seed, rows, width):
        self.seed = seed
        self.rows = rows
        self.width = width
        self.pad = random.Random(seed).randbytes(tm.BEAT_BYTES)
        self.cached = {}

    def block(self, key, count):
        if key not in self.cached:
            self.cached = {key: random.Random(self.seed * 1000003 + key).randbytes(count)}
        return self.cached[key]

    def scale(self, slot):
        scales = self.block(-1 - slot // tm.GROUP_ROWS, 2 * tm.GROUP_ROWS)
        offset = 2 * (slot % tm.GROUP_ROWS)
        return tm.bytes_to_int(scales[offset:offset + 2])

    def weight_beat(self, row, beat):
        weights = self.block(row, self.width * tm.BEAT_BYTES)
        return weights[beat * tm.BEAT_BYTES:(beat + 1) * tm.BEAT_BYTES]


# ==============================================================================
# Exact row sums and scale search
# ==============================================================================

# Activation line that lets a 1-beat row reach any sum from -926,720 to 919,480
SOLVER_LINE = [127] * 56 + [64, 32, 16, 8, 4, 2, 1, 1]

# Activation line for the largest exact sums, about 2^20 a beat
WIDE_LINE = [-128] * 62 + [1, 1]


def solve_row(target, activation):
    order = sorted(range(len(activation)), key=lambda k: -abs(activation[k]))
    weights = [0] * len(activation)
    rest = target
    for k in order:
        if activation[k] == 0:
            continue
        step = abs(rest) // abs(activation[k])
        step = step if (rest >= 0) == (activation[k] > 0) else -step
        weights[k] = max(-128, min(127, step))
        rest -= weights[k] * activation[k]
    assert rest == 0, f"sum {target} out of reach"
    return weights


def solve_wide(target, width, lines):
    """Weights of one row whose sum over width beats is target, spread evenly."""
    weights = []
    rest = target
    for beat in range(width):
        share = rest // (width - beat) if rest >= 0 else -(-rest // (width - beat))
        weights += solve_row(share, lines[beat])
        rest -= share
    return weights


def binade_sum(rng, bit, limit=1 << 31):
    """A sum whose magnitude has its leading one at the given bit, at most limit."""
    return (1 << bit) + rng.randrange(min(1 << bit, limit - (1 << bit) + 1))


def bf16(sign, exponent, fraction):
    return sign << 15 | exponent << 7 | fraction


def rounding_edges(limit):
    """Sum and scale significand pairs whose 24 kept product bits are all ones.

    A carry pair rounds up to 2^bits, a below pair rounds down.
    """
    carry, below = [], []
    for bits in range(25, 40):
        top = 1 << bits
        half = 1 << (bits - 25)
        for significand in range(128, 256):
            for low, high, found in ((top - half, top, carry), (top - 2 * half, top - half, below)):
                total = -(-low // significand)
                if total <= limit and total * significand < high:
                    found.append((total, significand, bits))
    return carry, below


def find_ties(rng, limit, count):
    """Sum and significand pairs whose product lies halfway, by parity of the kept bits."""
    ties = {0: [], 1: []}
    while min(len(found) for found in ties.values()) < count:
        total = rng.randint(1 << 17, limit)
        significand = rng.randint(128, 255)
        product = total * significand
        excess = product.bit_length() - 24
        if excess < 1 or product & ((1 << excess) - 1) != 1 << (excess - 1):
            continue
        found = ties[(product >> excess) & 1]
        if len(found) < count:
            found.append((total, significand))
    return ties


def near_ties(rng, low, high):
    """Sum and scale pairs whose product is one unit off a rounding tie.

    Both sides of the tie, both signs and both odd residues of the sum modulo
    4 are taken, so that a small error in the low product bits changes the
    rounding whichever way it goes. The kept bits are even above the tie.
    """
    items = []
    for below in (False, True):
        for sign in (1, -1):
            for residue in (1, 3):
                product_residue = 3 if below else 1
                significand = rng.randrange(128 + product_residue * residue % 4, 256, 4)
                total = rng.randint(low, high) // 4 * 4 + residue
                while True:
                    product = total * significand
                    excess = product.bit_length() - 24
                    half = 1 << (excess - 1)
                    dropped = product % (1 << excess)
                    kept_even = not (product >> excess) & 1
                    if dropped == (half - 1 if below else half + 1) and (below or kept_even):
                        break
                    total += 4
                scale = bf16(rng.getrandbits(1), rng.randint(100, 150), significand - 128)
                items.append((sign * total, scale))
    return items


# ==============================================================================
# Cases
# ==============================================================================


def case_basic(case):
    # Reset values
    for address in (tm.REG_ID, tm.REG_CONTROL, tm.REG_STATUS, tm.REG_JOBS_DONE,
                    tm.REG_ERROR, tm.REG_BEATS, tm.REG_SCRATCH):
        case.read(address)
    case.write(tm.REG_SCRATCH, 0xA5A55A5A)
    case.read(tm.REG_SCRATCH)

    for line in range(tm.ACTIVATION_LINES):
        case.activation(line)

    # Mixed sizes
    case.job(1, 1, act_line=0)
    case.job(5, 3, act_line=7)
    case.read(tm.REG_ID)
    case.job(64, 1, act_line=200)
    case.job(65, 2, act_line=31)

    # Same job before and after its activation lines change
    matrix = case.matrix(17, 16)
    first = case.job(17, 16, act_line=250, matrix=matrix)
    for line in list(range(250, 256)) + list(range(0, 10)):
        case.activation(line)
    case.job(17, 16, act_line=250, matrix=matrix, addr=first.addr)
    case.write(tm.REG_SCRATCH, 0x0000FFFF)
    case.read(tm.REG_SCRATCH)

    # Pair addresses wrap past 2^32
    case.job(100, 4, act_line=128, addr=0xFFFFFFA0)
    case.job(2, 256, act_line=3)

    # Later write to one line wins
    case.activation(5)
    case.activation(5)
    case.job(200, 1, act_line=5)
    case.read(tm.REG_CONTROL)


def case_workload(case):
    case.read(tm.REG_ID)
    for line in range(tm.ACTIVATION_LINES):
        case.activation(line)
    case.job(512, 16, act_line=0)
    case.job(256, 24, act_line=96)
    case.job(128, 8, act_line=240)


def case_passes(case):
    case.read(tm.REG_ID)
    for line in range(tm.ACTIVATION_LINES):
        case.activation(line)

    # 1,024 rows of one beat, a single job between the passes
    case.job(1024, 1, act_line=0, pass_type=tm.PASS_FIRST)
    case.job(10, 2, act_line=40)
    case.read(tm.REG_SCRATCH)
    case.job(1024, 1, act_line=1, pass_type=tm.PASS_MIDDLE)
    case.activation(2)
    case.job(1024, 1, act_line=2, pass_type=tm.PASS_LAST)

    # 40 rows of five beats, new activation segment before every pass
    for pass_type in (tm.PASS_FIRST, tm.PASS_MIDDLE, tm.PASS_MIDDLE, tm.PASS_LAST):
        for line in range(64, 69):
            case.activation(line)
        case.job(40, 5, act_line=64, pass_type=pass_type)

    # Partial sum wraps: eight passes of +2^28 reach -2^31, the last adds -127 * 2^21
    for line in range(tm.ACTIVATION_LINES):
        case.activation(line, [-128] * tm.BEAT_BYTES)
    width = tm.MAX_WIDTH
    high = [[-128] * (width * tm.BEAT_BYTES)]
    low = [[127] * (width * tm.BEAT_BYTES)]
    case.job(1, width, pass_type=tm.PASS_FIRST, matrix=case.matrix(1, width, high, used=False))
    for _ in range(7):
        case.job(1, width, pass_type=tm.PASS_MIDDLE, matrix=case.matrix(1, width, high, used=False))
    assert case.engine.partial[0] == -(1 << 31)
    case.job(1, width, pass_type=tm.PASS_LAST, matrix=case.matrix(1, width, low, scales=[0x3F99]))
    case.read(tm.REG_ID)


def case_scales(case):
    case.read(tm.REG_ID)
    case.activation(0, SOLVER_LINE)
    for line in range(1, tm.ACTIVATION_LINES):
        case.activation(line)

    rng = case.rng
    limit = 900000
    items = []

    # NaN and infinite scales
    for scale in (0x7FC0, 0x7F81, 0xFFC1, 0xFFFF):
        items += [(rng.randint(-limit, limit), scale), (0, scale)]
    for scale in (0x7F80, 0xFF80):
        items += [(0, scale), (5, scale), (-5, scale), (limit, scale)]

    # Zero and subnormal scales
    for scale in (0x0000, 0x8000, 0x0001, 0x007F, 0x8001, 0x8040):
        items += [(0, scale), (7, scale), (-7, scale), (-limit, scale)]

    # Zero sums with finite scales
    for scale in (0x3F80, 0xBF80, 0x0080, 0x7F7F, 0xFF7F):
        items.append((0, scale))

    # Smallest and largest results
    items += [(1, 0x0080), (-1, 0x0080), (1, 0x8080), (1, 0x7F7F), (-1, 0xFF7F),
              (2, 0x7F7F), (-3, 0x7F7F), (1, 0x7F00), (-1, 0x7F00)]
    for _ in range(4):
        items.append((rng.choice((1, -1)), case.ordinary_scale()))

    # Rounding at the top of the range and across a binade
    carry, below = rounding_edges(limit)
    assert carry and below
    for total, significand, bits in (carry[0], below[0]):
        top = 262 - bits
        items += [(total, bf16(0, top, significand - 128)),
                  (-total, bf16(0, top, significand - 128)),
                  (total, bf16(1, top - 40, significand - 128))]

    # Ties to even, kept bit even and odd, both signs
    ties = find_ties(rng, limit, 2)
    for parity in (0, 1):
        for total, significand in ties[parity]:
            exponent = rng.randint(100, 150)
            items += [(total, bf16(0, exponent, significand - 128)),
                      (-total, bf16(1, exponent, significand - 128))]

    # Largest sums of the line
    items += [(919480, case.ordinary_scale()), (-926720, case.ordinary_scale())]

    weights = [solve_row(total, SOLVER_LINE) for total, _ in items]
    scales = [scale for _, scale in items]
    case.job(len(items), 1, act_line=0, matrix=case.matrix(len(items), 1, weights, scales))

    # Large sums from 32-beat rows
    rows, width, base = 16, 32, 32
    weights = []
    for row in range(rows):
        sign = 1 if row % 2 else -1
        row_weights = []
        for beat in range(width):
            activation = case.engine.activation[base + beat]
            row_weights += [sign * (1 if a >= 0 else -1) * rng.randint(64, 127) for a in activation]
        weights.append(row_weights)
    case.job(rows, width, act_line=base, matrix=case.matrix(rows, width, weights))

    # One- and two-beat rows over several groups, every scale distinct
    pool = [bf16(sign, exponent, fraction)
            for sign in (0, 1) for exponent in range(110, 141) for fraction in range(128)]
    for rows, width, act_line in ((260, 1, 100), (130, 2, 101)):
        scales = rng.sample(pool, rows)
        case.job(rows, width, act_line=act_line, matrix=case.matrix(rows, width, scales=scales))

    # Every scale exponent, and every binade of a one-beat sum
    items = []
    for exponent in range(1, 255):
        total = rng.choice((1, -1)) * binade_sum(rng, rng.randint(0, 19), 900000)
        items.append((total, bf16(rng.getrandbits(1), exponent, rng.getrandbits(7))))
    for bit in range(20):
        for sign in (1, -1):
            items.append((sign * binade_sum(rng, bit, 900000), case.ordinary_scale()))
    weights = [solve_row(total, SOLVER_LINE) for total, _ in items]
    scales = [scale for _, scale in items]
    case.job(len(items), 1, act_line=0, matrix=case.matrix(len(items), 1, weights, scales))

    # Sums up to 2^28 from full-width rows, then up to 2^31 over nine passes
    for line in range(tm.ACTIVATION_LINES):
        case.activation(line, WIDE_LINE)
    lines = [WIDE_LINE] * tm.MAX_WIDTH
    totals = [sign * binade_sum(rng, bit) for bit in range(20, 28) for sign in (1, -1)]
    weights = [solve_wide(total, tm.MAX_WIDTH, lines) for total in totals]
    scales = [bf16(rng.getrandbits(1), rng.randint(90, 200), rng.getrandbits(7)) for _ in totals]
    case.job(len(totals), tm.MAX_WIDTH, matrix=case.matrix(len(totals), tm.MAX_WIDTH, weights, scales))

    totals = [sign * binade_sum(rng, bit) for bit in range(28, 31) for sign in (1, -1)]
    totals += [-(1 << 31), (1 << 31) - 1]
    scales = [bf16(rng.getrandbits(1), rng.randint(60, 220), rng.getrandbits(7)) for _ in totals]
    scales[-2:] = [bf16(0, 223, 0x7F), bf16(1, 97, 0)]
    wide_passes(case, totals, scales, 9, lines)

    # Products of sums above 2^29 one unit off a rounding tie, so that an
    # error in the low product bits carries into the rounding. Three passes
    # keep every share below the 2.6e8 that a full-width row reaches.
    items = near_ties(rng, 1 << 29, 3 * 250_000_000)
    wide_passes(case, [total for total, _ in items], [scale for _, scale in items], 3, lines)
    case.read(tm.REG_SCRATCH)


def wide_passes(case, totals, scales, passes, lines):
    """Full-width rows whose sums are split evenly over a first pass, middle passes and a last pass."""
    shares = [[total // passes if total >= 0 else -(-total // passes) for total in totals]
              for _ in range(passes - 1)]
    shares.append([total - sum(share[row] for share in shares) for row, total in enumerate(totals)])
    for index, share in enumerate(shares):
        pass_type = (tm.PASS_FIRST if index == 0 else
                     tm.PASS_LAST if index == passes - 1 else tm.PASS_MIDDLE)
        weights = [solve_wide(total, tm.MAX_WIDTH, lines) for total in share]
        used = scales if pass_type == tm.PASS_LAST else None
        case.job(len(totals), tm.MAX_WIDTH, pass_type=pass_type,
                 matrix=case.matrix(len(totals), tm.MAX_WIDTH, weights, used, used=used is not None))


WIDEST_PAIRS = 256


def case_widest(case):
    case.read(tm.REG_ID)
    case.activation(0)
    case.job(1, 1, act_line=0, tag=0x01)

    # Stopped by a reset long before its end, so only the first reads are listed
    matrix = LazyMatrix(5, tm.MAX_ROWS, tm.MAX_WIDTH)
    ignored = ((1 << 512) - 1) ^ ((1 << 74) - 1)
    case.job(tm.MAX_ROWS, tm.MAX_WIDTH, act_line=0xFF, pass_type=tm.PASS_SINGLE,
             matrix=matrix, addr=0xFFFFFF80, tag=0xFF, pairs=WIDEST_PAIRS, ignored=ignored)
    assert case.truncated is not None


def case_short_jobs(case):
    rng = case.rng
    lines = 32
    case.read(tm.REG_ID)
    for line in range(lines):
        case.activation(line)
    registers = (tm.REG_ID, tm.REG_SCRATCH, tm.REG_CONTROL)

    # One-row jobs among register traffic
    for index in range(120):
        width = rng.choice((2, 3, 4)) if index % 8 == 7 else 1
        case.job(1, width, act_line=rng.randrange(lines - width + 1))
        for _ in range(rng.choice((0, 0, 1, 2, 3, 5, 6))):
            case.read(rng.choice(registers))
        if index % 16 == 5:
            case.write(tm.REG_SCRATCH, rng.getrandbits(32))

    # Back to back, more than the queue holds
    for _ in range(80):
        case.job(1, 1, act_line=rng.randrange(lines))
    for _ in range(6):
        case.read(rng.choice(registers))

    # Unmapped accesses
    case.read(0x0007)
    case.read(0x0106)
    case.write(0x8006, 0x12345678)
    case.read(tm.REG_SCRATCH)
    case.read(tm.REG_ERROR)
    case.write(tm.REG_ERROR, tm.ERROR_UNMAPPED)
    case.read(tm.REG_ERROR)

    # Read-only writes among running jobs
    for address in tm.READ_ONLY_REGISTERS:
        case.job(1, 1, act_line=rng.randrange(lines))
        case.write(address, rng.getrandbits(32))
    case.read(tm.REG_ID)
    case.read(tm.REG_ERROR)
    case.write(tm.REG_ERROR, tm.ERROR_READ_ONLY)
    case.read(tm.REG_ERROR)

    # Jobs held by PAUSE
    case.activation(0)
    case.write(tm.REG_CONTROL, tm.CONTROL_PAUSE)
    case.read(tm.REG_CONTROL)
    for _ in range(12):
        case.job(1, 1, act_line=rng.randrange(lines))
    case.read(tm.REG_SCRATCH)
    case.write(tm.REG_CONTROL, 0)
    case.read(tm.REG_CONTROL)
    for _ in range(20):
        case.job(1, 1, act_line=rng.randrange(lines))
        case.read(tm.REG_ID)

    # One-row passes back to back. A two-beat first pass has no pad beat, so
    # the next pass reads row 0 three beats after it was written, while the
    # write may still be buffered when the lanes have a backlog.
    for _ in range(24):
        case.job(1, 2, act_line=rng.randrange(lines - 1), pass_type=tm.PASS_FIRST)
        if rng.getrandbits(1):
            case.job(1, 1, act_line=rng.randrange(lines), pass_type=tm.PASS_MIDDLE)
        case.job(1, 1, act_line=rng.randrange(lines), pass_type=tm.PASS_LAST)

    # Six flits fill the response room, so with the response port held the
    # first pass stops at the last beat of its last row (row 512) until its
    # status is booked. The next pass then runs from buffered beats and reads
    # row 0, which shares a word with row 512, while that write is buffered.
    case.job(96, 1, act_line=rng.randrange(lines))
    for pass_type, width in ((tm.PASS_FIRST, 2), (tm.PASS_MIDDLE, 1), (tm.PASS_LAST, 1)):
        case.job(513, width, act_line=rng.randrange(lines - width + 1), pass_type=pass_type)


def case_invalid(case):
    case.read(tm.REG_ID)
    for line in range(16):
        case.activation(line)

    case.job(20, 2, act_line=0)
    case.job(0, 1)
    case.job(3, 1, act_line=4)
    case.job(1025, 1, pass_type=tm.PASS_FIRST)
    case.job(0, tm.MAX_WIDTH, act_line=0xFF, pass_type=tm.PASS_LAST, addr=0xFFFFFFFF, tag=0xFF)

    # Invalid passes inside a valid matrix leave its partial sums alone
    case.job(12, 3, act_line=8, pass_type=tm.PASS_FIRST)
    case.job(1025, 2, pass_type=tm.PASS_MIDDLE)
    case.job(12, 3, act_line=9, pass_type=tm.PASS_MIDDLE)
    case.job(tm.MAX_ROWS, 1, pass_type=tm.PASS_LAST)
    case.job(1025, 1, pass_type=tm.PASS_LAST)
    case.job(12, 3, act_line=10, pass_type=tm.PASS_LAST)

    # Single passes have no row limit below 65,535
    case.job(0, 1, pass_type=tm.PASS_FIRST)
    case.job(1025, 1, act_line=11)
    case.job(65, 1, act_line=15)
    case.read(tm.REG_SCRATCH)


FULL_QUEUE_LINES = 16
FULL_QUEUE_ONE_ROW = 80
FULL_QUEUE_SHORT = 40


def case_full_queue(case):
    rng = case.rng
    case.read(tm.REG_ID)
    for line in range(FULL_QUEUE_LINES):
        case.activation(line)

    # A paused job ahead of a write to its own activation line, then the same
    # job again and one more on the new line
    matrix = case.matrix(4, 1)
    case.write(tm.REG_CONTROL, tm.CONTROL_PAUSE)
    first = case.job(4, 1, act_line=10, matrix=matrix)
    case.activation(10)
    case.write(tm.REG_CONTROL, 0)
    case.job(4, 1, act_line=10, matrix=matrix, addr=first.addr)
    case.job(3, 1, act_line=10)
    case.read(tm.REG_CONTROL)

    # One-row jobs, more than the queue holds
    for _ in range(FULL_QUEUE_ONE_ROW):
        case.job(1, 1, act_line=rng.randrange(FULL_QUEUE_LINES))

    # Jobs of one to three one-beat rows
    for _ in range(FULL_QUEUE_SHORT):
        case.job(rng.randint(1, 3), 1, act_line=rng.randrange(FULL_QUEUE_LINES))


CASES = [
    ("basic", 1, case_basic, True,
     "Single-pass jobs of 1 to 200 rows and 1 to 256 beats, activation writes "
     "between them, an address wrap past 2^32 and register reset values."),
    ("workload", 2, case_workload, False,
     "Three large single-pass jobs back to back, for the sustained throughput figure."),
    ("passes", 3, case_passes, False,
     "First, middle and last passes over 1,024 one-beat rows and 40 five-beat rows, "
     "and a one-row matrix whose partial sum wraps in both directions."),
    ("scales", 4, case_scales, False,
     "Special scales, overflow, ties and near ties, every scale exponent, and sums "
     "of both signs in every binade up to 2^31, the largest over nine passes."),
    ("widest", 5, case_widest, True,
     "A descriptor with every field at its widest, stopped by a reset after the "
     f"first {WIDEST_PAIRS} read pairs."),
    ("short_jobs", 6, case_short_jobs, True,
     "One-row jobs interleaved with register reads and writes, unmapped and read-only accesses, "
     "jobs held by PAUSE and one-row partial-sum passes back to back."),
    ("invalid", 7, case_invalid, True,
     "Invalid descriptors (0 rows, partial passes above 1,024 rows) between valid "
     "jobs and inside a valid matrix."),
    ("full_queue", 8, case_full_queue, True,
     "A paused job ahead of a write to its activation line, "
     f"{FULL_QUEUE_ONE_ROW} one-row jobs for a full queue and {FULL_QUEUE_SHORT} jobs of one to three rows."),
]


# ==============================================================================
# Output
# ==============================================================================


def build_cases():
    built = []
    for name, seed, fill, noise, summary in CASES:
        case = Case(name, seed, summary, noise)
        fill(case)
        built.append(case)
    return built


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def readme(cases):
    formats = [
        ("requests.hex", "133", "host requests in order: [529:528] kind, [527:512] address, [511:0] data"),
        ("lines0.hex", "128", "line returned for each read on subchannel 0, byte 0 in bits 7:0"),
        ("lines1.hex", "128", "line returned for each read on subchannel 1"),
        ("addresses0.hex", "8", "expected line address of each read on subchannel 0"),
        ("addresses1.hex", "8", "expected line address of each read on subchannel 1"),
        ("responses.hex", "131", "result flits and job status in order: [522:521] kind, [520:513] tag, "
                                 "[512] last, [511:0] data"),
        ("registers.hex", "10", "register answers in order: [39:32] tag, [31:0] value"),
        ("counts.hex", "8", "requests, reads on subchannel 0 and 1, responses, register answers"),
    ]
    sizes = []
    for case in cases:
        counts = case.counts()
        sizes.append((case.name, str(counts[0]), str(counts[1]), str(case.beats),
                      str(counts[3]), str(counts[4])))
    summaries = [(case.name, case.summary) for case in cases]
    widest = next(case for case in cases if case.name == "widest")
    small = widest.counts()[1] - WIDEST_PAIRS

    return f"""\
==========
Test cases
==========

Every case folder here is generated by the reference model and is not
edited by hand. The folders floorplan_check, check_final, latency,
scan_shift, eco_patch, spares and shift_select instead hold hand-written
inputs for the project's own checks, each of which must fail on them, except the spare_flop
cases, on which the scan checks must pass. The files are rebuilt from the
repository root with the command below, and every case has a fixed seed, so the output is identical
on every run. The model self-test fails when the committed files differ from
a fresh run.

.. code-block:: sh

   {COMMAND}

1. Files
========

Each case folder holds the files below. They are read with ``$readmemh``
and carry one value per line, most significant digit first.

{table(("File", "Digits", "Content"), formats)}
Reads are listed per subchannel in issue order. The testbench memory returns
the n-th line of a subchannel for its n-th read and checks its address.

2. Cases
========

The cases are listed below.

{table(("Case", "Content"), summaries)}
Their sizes are given below. Reads are counted on each subchannel, and beats
include scale and pad beats.

{table(("Case", "Requests", "Reads", "Beats", "Responses", "Registers"), sizes)}
3. Notes
========

In basic, widest, short_jobs, invalid and full_queue, the request bits
that the interface ignores carry random values. The widest descriptor has
all of them set.

The widest case reads {small} line pairs for a small job, then lists only
the first {WIDEST_PAIRS} pairs of the large job (tag 0xff). No result flit of
the large job can complete within those reads, so the expected responses
end with the small job. A memory reset alone then ends the large job with an
ABORTED status, and a core reset ends it without a response.
"""


def write_cases(out):
    cases = build_cases()
    for case in cases:
        folder = out / case.name
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case.files().items():
            (folder / name).write_text(text)
    (out / "README.rst").write_text(readme(cases))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="output folder")
    args = parser.parse_args(argv)
    for case in write_cases(args.out):
        counts = case.counts()
        print(f"{case.name:12s} requests {counts[0]:5d}  reads {counts[1]:5d}  "
              f"beats {case.beats:6d}  responses {counts[3]:4d}  registers {counts[4]:4d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
