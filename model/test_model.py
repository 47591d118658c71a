# ==============================================================================
# test_model.py                 Self-test of the reference model
# ==============================================================================

import random

import numpy as np
import pytest

import gen_cases
import toadfish_model as tm

# ==============================================================================
# Helpers
# ==============================================================================


def numpy_scale(totals, scales):
    """FP32 results from numpy, which rounds the exact float64 product once."""
    scales = np.asarray(scales, dtype=np.uint32)
    subnormal = ((scales >> 7) & 0xFF) == 0
    with np.errstate(over="ignore", invalid="ignore"):
        factor = (scales << 16).view(np.float32).astype(np.float64)
        factor = np.where(subnormal, np.copysign(0.0, factor), factor)
        product = np.asarray(totals, dtype=np.int64).astype(np.float64) * factor
        results = product.astype(np.float32).view(np.uint32)
    return np.where(np.isnan(product), tm.FP32_NAN, results)


def check_against_numpy(totals, scales):
    expected = numpy_scale(totals, scales)
    mismatches = [(total, scale, tm.scale_result(total, scale), int(want))
                  for total, scale, want in zip(totals, scales, expected)
                  if tm.scale_result(total, scale) != want]
    assert not mismatches, f"{len(mismatches)} mismatches, first {mismatches[:4]}"


def rounding_kind(total, scale):
    magnitude = abs(total) * (0x80 | scale & 0x7F)
    excess = magnitude.bit_length() - 24
    if excess < 1:
        return "exact"
    rest = magnitude & ((1 << excess) - 1)
    if rest == 1 << (excess - 1):
        return f"tie{(magnitude >> excess) & 1}"
    return "inexact"


def random_total(rng):
    if rng.random() < 0.02:
        return -(1 << 31)
    bits = rng.randint(0, 31)
    return rng.choice((1, -1)) * rng.getrandbits(bits) if bits else 0


def tie_total(rng):
    """Sum that lies exactly halfway between two FP32 values."""
    excess = rng.randint(1, 7)
    kept = rng.getrandbits(23) | 1 << 23
    return rng.choice((1, -1)) * (kept << excess | 1 << (excess - 1))


def random_bf16(rng):
    return rng.getrandbits(16)


def random_matrix(rng, rows, width):
    groups = -(-rows // tm.GROUP_ROWS)
    weights = [[rng.randint(-128, 127) for _ in range(width * tm.BEAT_BYTES)] for _ in range(rows)]
    scales = [rng.getrandbits(16) for _ in range(groups * tm.GROUP_ROWS)]
    return tm.Matrix(rows, width, weights, scales, rng.randbytes(tm.BEAT_BYTES))


def engine_with_activation(rng):
    engine = tm.Engine(tm.LineMemory())
    for line in range(tm.ACTIVATION_LINES):
        engine.request(tm.REQ_ACTIVATION, line, rng.getrandbits(512))
    return engine


def submit(engine, desc, matrix):
    engine.memory.store(desc.addr, matrix)
    return engine.request(tm.REQ_JOB, 0, desc.pack())


def flit_results(responses):
    results = []
    for response in responses:
        assert response.kind == tm.RSP_RESULT
        results += [None if response.data is None else (response.data >> (32 * i)) & tm.MASK32
                    for i in range(tm.FLIT_RESULTS)]
    return results


# ==============================================================================
# Scaling
# ==============================================================================

TABLE = [
    (1,                  0x3F80, 0x3F800000),
    (-1,                 0x3F80, 0xBF800000),
    ((1 << 24) + 1,      0x3F80, 0x4B800000),
    ((1 << 24) + 3,      0x3F80, 0x4B800002),
    (-((1 << 24) + 3),   0x3F80, 0xCB800002),
    ((1 << 24) + 5,      0x3F80, 0x4B800002),
    ((1 << 25) - 1,      0x3F80, 0x4C000000),
    (-(1 << 31),         0x3F80, 0xCF000000),
    ((1 << 31) - 1,      0x3F80, 0x4F000000),
    (3,                  0x3FC0, 0x40900000),
    ((1 << 24) - 1,      0x7380, 0x7F7FFFFF),
    ((1 << 25) - 1,      0x7300, 0x7F800000),
    (-((1 << 25) - 1),   0x7300, 0xFF800000),
    (1,                  0x7F7F, 0x7F7F0000),
    (2,                  0x7F7F, 0x7F800000),
    (1,                  0x0080, 0x00800000),
    (-1,                 0x0080, 0x80800000),
    (7,                  0x7FC0, 0x7FC00000),
    (0,                  0xFF81, 0x7FC00000),
    (0,                  0x7F80, 0x7FC00000),
    (-1,                 0x7F80, 0xFF800000),
    (-1,                 0xFF80, 0x7F800000),
    (5,                  0x0000, 0x00000000),
    (-5,                 0x0000, 0x80000000),
    (-5,                 0x8000, 0x00000000),
    (5,                  0x8001, 0x80000000),
    (-(1 << 31),         0x007F, 0x80000000),
    (0,                  0x3F80, 0x00000000),
    (0,                  0xBF80, 0x80000000),
    (0,                  0x8000, 0x80000000),
]


@pytest.mark.parametrize("total, scale, expected", TABLE)
def test_scale_table(total, scale, expected):
    assert tm.scale_result(total, scale) == expected


def test_scale_random_against_numpy():
    rng = random.Random(11)
    totals, scales = [], []
    for _ in range(100000):
        totals.append(random_total(rng))
        scales.append(random_bf16(rng))
    for _ in range(20000):
        totals.append(tie_total(rng))
        scales.append(rng.getrandbits(1) << 15 | rng.randint(1, 254) << 7)
    check_against_numpy(totals, scales)

    # The set must hold ties of both parities and overflows
    finite = [(t, s) for t, s in zip(totals, scales) if 0 < (s >> 7) & 0xFF < 0xFF and t]
    kinds = {rounding_kind(t, s) for t, s in finite}
    assert {"tie0", "tie1", "inexact", "exact"} <= kinds
    overflows = sum(tm.scale_result(t, s) & 0x7FFFFFFF == tm.FP32_INF for t, s in finite)
    assert overflows > 100


@pytest.mark.parametrize("total", [0, 1, -1, 3, 1 << 24, (1 << 24) + 1, -((1 << 25) - 1),
                                   775825, -123456789, (1 << 31) - 1, -(1 << 31)])
def test_scale_every_bf16(total):
    scales = list(range(1 << 16))
    check_against_numpy([total] * len(scales), scales)


def test_rounding_edges_of_generator():
    carry, below = gen_cases.rounding_edges(900000)
    for total, significand, bits in carry:
        assert tm.scale_result(total, (262 - bits) << 7 | significand - 128) == tm.FP32_INF
    for total, significand, bits in below:
        assert tm.scale_result(total, (262 - bits) << 7 | significand - 128) == 0x7F7FFFFF


# ==============================================================================
# Descriptor
# ==============================================================================


def test_descriptor_fields():
    desc = tm.Descriptor(0x89ABCDEF, 0x1234, 0x57, 0x78, tm.PASS_MIDDLE, 0xA5)
    packed = 0xA5 << 66 | 2 << 64 | 0x78 << 56 | 0x56 << 48 | 0x1234 << 32 | 0x89ABCDEF
    assert desc.pack() == packed
    assert tm.Descriptor.unpack(packed | ((1 << 512) - 1) ^ ((1 << 74) - 1)) == desc


def test_descriptor_round_trip():
    rng = random.Random(12)
    for _ in range(1000):
        desc = tm.Descriptor(rng.getrandbits(32), rng.getrandbits(16), rng.randint(1, 256),
                             rng.getrandbits(8), rng.getrandbits(2), rng.getrandbits(8))
        assert tm.Descriptor.unpack(desc.pack()) == desc


@pytest.mark.parametrize("rows, pass_type, valid", [
    (0, tm.PASS_SINGLE, False),
    (0, tm.PASS_FIRST, False),
    (1, tm.PASS_SINGLE, True),
    (65535, tm.PASS_SINGLE, True),
    (1024, tm.PASS_FIRST, True),
    (1024, tm.PASS_LAST, True),
    (1025, tm.PASS_SINGLE, True),
    (1025, tm.PASS_FIRST, False),
    (1025, tm.PASS_MIDDLE, False),
    (65535, tm.PASS_LAST, False),
])
def test_descriptor_validity(rows, pass_type, valid):
    assert tm.Descriptor(0, rows, 1, 0, pass_type, 0).valid == valid


def test_invalid_job_reads_nothing():
    engine = tm.Engine(tm.LineMemory())
    responses = engine.request(tm.REQ_JOB, 0, tm.Descriptor(0, 1025, 1, 0, tm.PASS_FIRST, 9).pack())
    assert responses == [tm.Response(tm.RSP_STATUS, 9, 1, tm.STATUS_INVALID)]
    assert engine.reads == ([], [])


# ==============================================================================
# Stream and memory layout
# ==============================================================================


@pytest.mark.parametrize("rows, width, beats", [
    (1, 1, 4), (1, 2, 4), (64, 1, 66), (65, 1, 70), (65, 2, 134), (1024, 1, 1056),
    (65535, 256, 2 * 1024 + 65535 * 256),
])
def test_stream_length(rows, width, beats):
    desc = tm.Descriptor(0, rows, width, 0, 0, 0)
    assert 2 * desc.pairs == beats


def test_stream_order():
    rng = random.Random(13)
    matrix = random_matrix(rng, 70, 2)
    beats = list(tm.stream(matrix))
    assert len(beats) == 2 * 2 + 70 * 2

    position = 0
    for group, count in ((0, 64), (1, 6)):
        for half in (0, 1):
            for i in range(32):
                slot = 64 * group + 32 * half + i
                assert tm.bytes_to_int(beats[position][2 * i:2 * i + 2]) == matrix.scale(slot)
            position += 1
        for row in range(64 * group, 64 * group + count):
            for beat in range(2):
                assert beats[position] == matrix.weights[row][64 * beat:64 * beat + 64]
                position += 1

    odd = random_matrix(rng, 3, 1)
    assert list(tm.stream(odd))[-1] == odd.pad


def test_layout_round_trip():
    rng = random.Random(14)
    matrix = random_matrix(rng, 70, 3)
    desc = tm.Descriptor(0xFFFFFFF0, 70, 3, 0, tm.PASS_SINGLE, 0)
    beats = list(tm.stream(matrix))
    memory = tm.LineMemory()
    memory.store(desc.addr, matrix)

    # Memory image
    for pair in range(desc.pairs):
        address = tm.pair_address(desc.addr, pair)
        assert address == (0xFFFFFFF0 + pair) % (1 << 32)
        for half in (0, 1):
            beat = beats[2 * pair + half]
            assert memory.read(0, address)[32 * half:32 * half + 32] == beat[:32]
            assert memory.read(1, address)[32 * half:32 * half + 32] == beat[32:]

    # Lane words back to beats
    for pair in range(desc.pairs):
        address = tm.pair_address(desc.addr, pair)
        words = {}
        for subchannel in (0, 1):
            words.update(tm.lane_words(memory.read(subchannel, address), subchannel))
        for half in (0, 1):
            beat = beats[2 * pair + half]
            for k in range(64):
                assert words[k // 16][half][k % 16] == beat[k]

    # Engine read path
    engine = tm.Engine(memory)
    assert list(engine.fetch(desc)) == beats
    for subchannel in (0, 1):
        assert [address for address, _ in engine.reads[subchannel]] == \
               [tm.pair_address(desc.addr, pair) for pair in range(desc.pairs)]


def test_lane_words_table():
    line = bytes(range(64))
    words = tm.lane_words(line, 1)
    assert words[2] == (bytes(range(0, 16)), bytes(range(32, 48)))
    assert words[3] == (bytes(range(16, 32)), bytes(range(48, 64)))


# ==============================================================================
# Row sums, passes and results
# ==============================================================================


def test_single_pass_against_numpy():
    rng = random.Random(15)
    engine = engine_with_activation(rng)
    activation = np.array(engine.activation, dtype=np.int64)
    for rows, width, act_line in ((1, 1, 0), (37, 5, 254), (70, 16, 200), (3, 256, 17)):
        matrix = random_matrix(rng, rows, width)
        desc = tm.Descriptor(rng.getrandbits(32), rows, width, act_line, tm.PASS_SINGLE, 3)
        results = flit_results(submit(engine, desc, matrix))
        lines = [(act_line + j) % 256 for j in range(width)]
        for row in range(rows):
            weights = np.array(tm.signed_bytes(matrix.weights[row]), dtype=np.int64)
            total = int(weights @ activation[lines].reshape(-1))
            assert results[row] == tm.scale_result(tm.wrap32(total), matrix.scale(row))
        assert all(result == 0 for result in results[rows:])


def test_passes_and_partial_sums():
    rng = random.Random(16)
    engine = engine_with_activation(rng)

    def run(rows, act_line, pass_type):
        matrix = random_matrix(rng, rows, 2)
        matrix.scales[:rows] = [0x3F80] * rows
        desc = tm.Descriptor(rng.getrandbits(32), rows, 2, act_line, pass_type, 7)
        sums = [engine.row_sum([matrix.weight_beat(row, j) for j in range(2)], act_line)
                for row in range(rows)]
        return submit(engine, desc, matrix), sums

    ok = [tm.status_response(7, tm.STATUS_OK)]
    first, part0 = run(20, 0, tm.PASS_FIRST)
    middle, part1 = run(20, 9, tm.PASS_MIDDLE)
    assert first == ok and middle == ok

    # Single and invalid jobs in between leave the entries alone
    run(5, 3, tm.PASS_SINGLE)
    engine.request(tm.REQ_JOB, 0, tm.Descriptor(0, 1025, 1, 0, tm.PASS_MIDDLE, 1).pack())
    last, part2 = run(20, 40, tm.PASS_LAST)
    expected = [tm.scale_result(tm.wrap32(a + b + c), 0x3F80) for a, b, c in zip(part0, part1, part2)]
    assert flit_results(last)[:20] == expected
    assert [response.last for response in last] == [0, 1]

    # Entries beyond the first pass, and every entry after a last pass, are unwritten
    run(4, 0, tm.PASS_FIRST)
    assert not run(6, 0, tm.PASS_LAST)[0][0].defined
    assert all(entry is None for entry in engine.partial)
    assert not run(1, 0, tm.PASS_LAST)[0][0].defined
    run(4, 0, tm.PASS_FIRST)
    assert run(4, 0, tm.PASS_LAST)[0][0].defined


def test_partial_sum_wraps():
    engine = tm.Engine(tm.LineMemory())
    engine.partial[0] = (1 << 31) - 5
    assert tm.add_defined(engine.partial[0], 10) == -(1 << 31) + 5
    assert tm.add_defined(-(1 << 31), -1) == (1 << 31) - 1


def test_undefined_activation():
    rng = random.Random(17)
    engine = tm.Engine(tm.LineMemory())
    engine.request(tm.REQ_ACTIVATION, 0x0300, rng.getrandbits(512))
    ok = submit(engine, tm.Descriptor(0, 1, 1, 0, tm.PASS_SINGLE, 1), random_matrix(rng, 1, 1))
    bad = submit(engine, tm.Descriptor(10, 1, 2, 0, tm.PASS_SINGLE, 2), random_matrix(rng, 1, 2))
    assert ok[0].defined and not bad[0].defined


def test_result_flits():
    flits = tm.result_flits(0x42, list(range(1, 18)))
    assert [(flit.kind, flit.tag, flit.last) for flit in flits] == [(0, 0x42, 0), (0, 0x42, 1)]
    assert flits[0].data == sum(value << (32 * (value - 1)) for value in range(1, 17))
    assert flits[1].data == 17
    assert flits[1].pack() == 0x42 << 513 | 1 << 512 | 17


# ==============================================================================
# Registers
# ==============================================================================


def test_registers():
    engine = tm.Engine(tm.LineMemory())

    def read(address):
        (answer,) = engine.request(tm.REQ_REG_READ, address, (1 << 512) - 1)
        assert answer.kind == tm.RSP_REGISTER and answer.tag == address & 0xFF
        return answer.data

    assert [read(address) for address in range(7)] == [tm.ID_VALUE, 0, 0, 0, 0, 0, 0]
    engine.request(tm.REQ_REG_WRITE, tm.REG_SCRATCH, 1 << 40 | 0xDEADBEEF)
    engine.request(tm.REQ_REG_WRITE, tm.REG_ID, 0)
    engine.request(tm.REQ_REG_WRITE, tm.REG_CONTROL, 1)
    assert (read(tm.REG_SCRATCH), read(tm.REG_ID), read(tm.REG_CONTROL)) == (0xDEADBEEF, tm.ID_VALUE, 1)
    assert read(tm.REG_ERROR) == tm.ERROR_READ_ONLY
    engine.request(tm.REQ_REG_WRITE, tm.REG_ERROR, tm.ERROR_READ_ONLY)
    assert read(tm.REG_ERROR) == 0

    assert read(0x0106) == 0
    assert read(tm.REG_SCRATCH) == 0xDEADBEEF
    assert read(tm.REG_ERROR) == tm.ERROR_UNMAPPED
    engine.request(tm.REQ_REG_WRITE, tm.REG_ERROR, tm.ERROR_UNMAPPED)
    assert read(tm.REG_ERROR) == 0

    engine.request(tm.REQ_JOB, 0, tm.Descriptor(0, 0, 1, 0, 0, 0).pack())
    assert read(tm.REG_JOBS_DONE) is None
    assert read(tm.REG_ERROR) is None


def test_id_revision():
    engine = tm.Engine(tm.LineMemory())
    (answer,) = engine.request(tm.REQ_REG_READ, tm.REG_ID, 0)
    assert answer.data == 0x54470240
    assert (answer.data >> 8) & 0xFF == tm.REVISION == 0x02
    assert answer.data & 0xFF == tm.MAC_COLUMNS


def test_read_only_writes():
    engine = tm.Engine(tm.LineMemory())

    def read(address):
        (answer,) = engine.request(tm.REQ_REG_READ, address, 0)
        return answer.data

    def write(address, value):
        assert engine.request(tm.REQ_REG_WRITE, address, value) == []

    # Each read-only register flags the write and keeps its value
    for address in (tm.REG_ID, tm.REG_STATUS, tm.REG_JOBS_DONE, tm.REG_BEATS):
        before = read(address)
        write(address, 0xFFFFFFFF)
        assert read(address) == before
        assert read(tm.REG_ERROR) == tm.ERROR_READ_ONLY
        write(tm.REG_ERROR, tm.ERROR_READ_ONLY)
        assert read(tm.REG_ERROR) == 0

    # Writes to ERROR, CONTROL, SCRATCH and unmapped addresses never set it
    write(tm.REG_ERROR, 0)
    write(tm.REG_ERROR, 0xFFFFFFFF)
    write(tm.REG_CONTROL, 0)
    write(tm.REG_SCRATCH, 0x12345678)
    assert read(tm.REG_ERROR) == 0
    for address in (0x0007, 0x0100, 0x0102, 0x8003, 0xFFFF):
        write(address, 0xFFFFFFFF)
        assert read(tm.REG_ERROR) == tm.ERROR_UNMAPPED
        write(tm.REG_ERROR, tm.ERROR_UNMAPPED)

    # W1C of READ_ONLY alone and with UNMAPPED
    write(tm.REG_BEATS, 1)
    write(0x0107, 1)
    assert read(tm.REG_ERROR) == tm.ERROR_READ_ONLY | tm.ERROR_UNMAPPED
    write(tm.REG_ERROR, tm.ERROR_INVALID | tm.ERROR_ABORTED | tm.ERROR_UNMAPPED)
    assert read(tm.REG_ERROR) == tm.ERROR_READ_ONLY
    write(tm.REG_ID, 0)
    write(0x0107, 1)
    write(tm.REG_ERROR, tm.ERROR_READ_ONLY)
    assert read(tm.REG_ERROR) == tm.ERROR_UNMAPPED
    write(tm.REG_STATUS, 0)
    write(tm.REG_ERROR, tm.ERROR_READ_ONLY | tm.ERROR_UNMAPPED)
    assert read(tm.REG_ERROR) == 0


# ==============================================================================
# Committed case files
# ==============================================================================


def test_cases_regenerate_exactly(tmp_path):
    gen_cases.write_cases(tmp_path)
    fresh = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    generated = [gen_cases.CASES_DIR / name for name, *_ in gen_cases.CASES] + [gen_cases.CASES_DIR / "README.rst"]
    committed = sorted(path.relative_to(gen_cases.CASES_DIR)
                       for folder in generated
                       for path in ([folder] if folder.is_file() else folder.rglob("*")) if path.is_file())
    assert fresh == committed
    for name in fresh:
        assert (tmp_path / name).read_bytes() == (gen_cases.CASES_DIR / name).read_bytes(), name


def read_hex(path, digits):
    values = []
    for line in path.read_text().splitlines():
        assert len(line) == digits and line == line.lower(), f"{path.name}: {line[:20]}"
        values.append(int(line, 16))
    return values


@pytest.mark.parametrize("name", [case[0] for case in gen_cases.CASES])
def test_case_files_replay(name):
    folder = gen_cases.CASES_DIR / name
    requests = read_hex(folder / "requests.hex", 133)
    lines = [[tm.int_to_bytes(value, 64) for value in read_hex(folder / f"lines{s}.hex", 128)]
             for s in (0, 1)]
    addresses = [read_hex(folder / f"addresses{s}.hex", 8) for s in (0, 1)]
    responses = read_hex(folder / "responses.hex", 131)
    registers = read_hex(folder / "registers.hex", 10)
    counts = read_hex(folder / "counts.hex", 8)
    assert counts == [len(requests), len(lines[0]), len(lines[1]), len(responses), len(registers)]

    # Run the requests against the listed lines only
    engine = tm.Engine(tm.SequentialMemory(*lines))
    outputs = []
    for index, value in enumerate(requests):
        try:
            outputs += engine.request(*tm.unpack_request(value))
        except tm.MissingLine:
            assert index == len(requests) - 1 and name == "widest"
    assert [[address for address, _ in engine.reads[s]] for s in (0, 1)] == addresses
    assert [r.pack() for r in outputs if r.kind != tm.RSP_REGISTER] == responses
    assert [r.tag << 32 | r.data for r in outputs if r.kind == tm.RSP_REGISTER] == registers
