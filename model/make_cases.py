#!/usr/bin/env python3
# Vector files for the testbenches, written into tests/cases/.
#
# Every file is read with $readmemh into logic [127:0] mem [0:DEPTH-1]. Lines
# that start with // are comments. Word 0 holds the number of records N in
# bits 15:0 and the records follow from word 1.
#
# Slot files (cg_random, gs_random, counts, edge, frames, workload): a record
# is 80 words.
#   word 0       bits 11:0 gram_tuser of the first beat, bits 27:16 beat count B
#                (68 for a good frame), gram_tlast on beat B-1 only
#   words 1-68   gram_tdata of beats 0 to 67; beats past B are zero, and beats
#                68 to B-1 of a long frame are the bench's own choice
#   words 69-72  expected sol_tdata of beats 0 to 3
#   word 73      expected sol_tuser in bits 9:0
#   words 74-79  zero
#
# Scalar unit files: a record is one word.
#   scalar_recip     bits 17:0 m, bits 49:32 recip(m)
#   scalar_quotient  bits 39:0 num, bits 79:40 den, bits 97:80 quotient,
#                    bit 100 set when the quotient was clamped
#   scalar_diag      bits 39:0 a (sign-extended), bits 57:40 diag_recip,
#                    bits 68:64 diag_shift, bit 72 diag_skip; recip and shift
#                    are zero and unchecked when skip is set
#   scalar_ops       bits 2:0 op_code, bits 47:8 op_value, bits 81:64 expected
#                    step, bit 96 expected halt, bit 100 expected saturated,
#                    bit 104 set when step is checked (PAP and RSNEW); the
#                    expectations hold once the op's latency has passed

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import mmse_model as model

COMMAND = "python3 model/make_cases.py"
RECORD_WORDS = 80
SEED = 20240611

OP_START = 0
OP_RS = 1
OP_PAP = 2
OP_RSNEW = 3
OP_DIAG = 4


def write_file(directory, name, description, words):
    lines = ["// made by: " + COMMAND]
    lines += ["// " + line for line in description]
    lines.append("%032x" % len(words))
    lines += ["%032x" % (w & ((1 << 128) - 1)) for w in words]
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_records(directory, name, description, records):
    words = []
    for record in records:
        assert len(record) == RECORD_WORDS
        words.extend(record)
    lines = ["// made by: " + COMMAND]
    lines += ["// " + line for line in description]
    lines.append("%032x" % len(records))
    lines += ["%032x" % w for w in words]
    with open(os.path.join(directory, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


SLOT_FORMAT = [
    "word 0: record count N; then N records of 80 words",
    "record word 0: bits 11:0 first gram_tuser, bits 27:16 beat count B (tlast on beat B-1)",
    "record words 1-68: gram_tdata of beats 0-67 (zero past B; beats 68..B-1 of a long frame are free)",
    "record words 69-72: expected sol_tdata beats 0-3; word 73: expected sol_tuser bits 9:0",
]


# scalar unit vectors

def recip_cases(rng):
    values = [1 << 17, (1 << 18) - 1]
    for k in range(64):
        low = (1 << 17) + (k << 11)
        values += [low, low + 1, low + (1 << 10), low + (1 << 11) - 1]
        values += [low + rng.randrange(1 << 11) for _ in range(4)]
    values += [rng.randrange(1 << 17, 1 << 18) for _ in range(256)]
    return [m | (model.recip(m) << 32) for m in values]


def random_width(rng, low_bits, high_bits):
    bits = rng.randint(low_bits, high_bits)
    return rng.randrange(1 << (bits - 1), 1 << bits)


def rounding_up(rng, bits):
    # the 19 top bits all ones, so the mantissa rounds up to 2^18
    value = ((1 << 19) - 1) << (bits - 19)
    return value | rng.randrange(1 << (bits - 19)) if bits > 19 else value


def quotient_cases(rng):
    top = (1 << 39) - 1
    pairs = [(0, 1), (0, top), (1, 1), (top, top), (top, 1), (1, top)]
    pairs += [(0, random_width(rng, 1, 39)) for _ in range(8)]
    for _ in range(16):
        value = random_width(rng, 1, 39)
        pairs.append((value, value))

    # every format shift from -17 to 40
    for delta in range(-18, 39):
        for _ in range(6):
            den_bits = rng.randint(max(1, 1 - delta), min(39, 39 - delta))
            num_bits = den_bits + delta
            num = rng.randrange(1 << (num_bits - 1), 1 << num_bits)
            den = rng.randrange(1 << (den_bits - 1), 1 << den_bits)
            pairs.append((num, den))

    # normalization rounding up to 2^18
    for bits in (19, 20, 24, 30, 39):
        pairs.append((rounding_up(rng, bits), random_width(rng, 1, 39)))
        pairs.append((random_width(rng, 1, 39), rounding_up(rng, bits)))
        pairs.append((rounding_up(rng, bits), rounding_up(rng, bits)))

    # clamp boundary near 32
    found = {value: 0 for value in (model.STEP_MAX, model.STEP_MAX + 1)}
    while min(found.values()) < 6:
        den = random_width(rng, 8, 34)
        num = 32 * den + rng.randint(-den // 64, den // 64)
        if num <= 0 or num > top:
            continue
        c = model.quotient_unclamped(num, den)
        if c in found and found[c] < 6:
            found[c] += 1
            pairs.append((num, den))
    pairs += [(random_width(rng, 20, 39), random_width(rng, 1, 16)) for _ in range(16)]

    # typical step sizes
    for _ in range(300):
        den = random_width(rng, 20, 39)
        ratio = math.exp(rng.uniform(math.log(1e-4), math.log(40.0)))
        num = min(top, max(0, int(den * ratio)))
        pairs.append((num, den))
    pairs += [(rng.randrange(top + 1), rng.randrange(1, top + 1)) for _ in range(100)]

    words = []
    for num, den in pairs:
        status = model.Status()
        q = model.quotient(num, den, status)
        words.append(num | (den << 40) | (q << 80) | (int(status.saturated) << 100))
    return words


def diag_word(a):
    d, n, skip = model.diagonal_reciprocal(a)
    shift = 0 if skip else 42 - n
    return (a & ((1 << 40) - 1)) | (d << 40) | (shift << 64) | (int(skip) << 72)


def diag_cases(rng):
    values = [0, -1, -2, -32768, -16384, 32767, 1, 2, 3]
    for bits in range(1, 16):
        values += [(1 << bits) - 1, 1 << (bits - 1), (1 << (bits - 1)) + 1]
        values += [rng.randrange(1 << (bits - 1), 1 << bits) for _ in range(4)]
    values += [rng.randrange(4000, 20000) for _ in range(120)]
    values += [rng.randrange(-32768, 32768) for _ in range(60)]
    values = [v for v in values if -32768 <= v <= 32767]
    return [diag_word(a) for a in values]


def op_word(code, value, step=None, halt=False, saturated=False):
    word = code | ((value & ((1 << 40) - 1)) << 8)
    word |= (int(halt) << 96) | (int(saturated) << 100)
    if step is not None:
        word |= (step << 64) | (1 << 104)
    return word


class ScalarReference:
    """Op-level view of the scalar unit, built on the model's quotient."""

    def __init__(self):
        self.words = []
        self.rs = 0
        self.halt = False
        self.status = model.Status()

    def start(self):
        self.rs = 0
        self.halt = False
        self.status = model.Status()
        self.words.append(op_word(OP_START, 0))

    def residual(self, rs):
        self.rs = rs
        self.words.append(op_word(OP_RS, rs, None, self.halt, self.status.saturated))

    def pap(self, pap):
        if pap <= 0 or self.rs == 0:
            self.halt = True
        alpha = 0 if self.halt else model.quotient(self.rs, pap, self.status)
        self.words.append(op_word(OP_PAP, pap, alpha, self.halt, self.status.saturated))
        return alpha

    def residual_new(self, rs_new):
        beta = 0 if self.halt else model.quotient(rs_new, self.rs, self.status)
        self.rs = rs_new
        self.words.append(op_word(OP_RSNEW, rs_new, beta, self.halt, self.status.saturated))
        return beta


def replay_trace(scalar, trace, initial_rs):
    scalar.start()
    scalar.residual(initial_rs)
    for record in trace:
        alpha = scalar.pap(record["pAp"])
        assert alpha == record["alpha"]
        if "rs_new" in record:
            beta = scalar.residual_new(record["rs_new"])
            assert beta == record["beta"]


def scalar_op_cases(rng, problems):
    scalar = ScalarReference()
    for A, b, count in problems:
        status = model.Status()
        initial_rs = model.energy(model.Status(), model.widen_rhs(b))
        _, _, trace = model.cg_solve(A, b, count, status)
        replay_trace(scalar, trace, initial_rs)

    top = (1 << 39) - 1
    scripted = [
        (1 << 30, [-5, 1 << 20], [1 << 29]),
        (0, [1 << 30], [0]),
        (1 << 30, [0], [1 << 28]),
        (1 << 36, [1 << 20, 1 << 30], [1 << 35]),
        (top, [top, 1], [top]),
        (1 << 30, [-(1 << 39), 1 << 30], [1 << 30]),
        (12345, [12345 * 8, 99], [5000]),
    ]
    for rs, paps, rs_news in scripted:
        scalar.start()
        scalar.residual(rs)
        for index, pap in enumerate(paps):
            scalar.pap(pap)
            if index < len(rs_news):
                scalar.residual_new(rs_news[index])

    for _ in range(20):
        scalar.start()
        scalar.residual(random_width(rng, 10, 39))
        for _ in range(rng.randint(1, 8)):
            scalar.pap(rng.choice([random_width(rng, 10, 39), random_width(rng, 1, 20),
                                   -random_width(rng, 1, 39)]))
            scalar.residual_new(rng.choice([0, random_width(rng, 1, 39)]))
    return scalar.words


# problems

def complex_gaussian(rng, deviation):
    return complex(rng.gauss(0.0, deviation), rng.gauss(0.0, deviation)) / math.sqrt(2.0)


def quantize(value, low=-32768, high=32767):
    result = int(math.floor(value + 0.5))
    return min(high, max(low, result))


def random_problem(rng, antennas=64, users=16, noise_range=(0.01, 0.3), gain_range=(0.3, 1.0),
                   amplitude=6000.0):
    gain = rng.uniform(*gain_range)
    noise = rng.uniform(*noise_range)
    deviation = math.sqrt(gain / antennas)
    H = [[complex_gaussian(rng, deviation) for _ in range(users)] for _ in range(antennas)]
    levels = (-3, -1, 1, 3)
    symbols = [complex(rng.choice(levels), rng.choice(levels)) * amplitude / 3.0 for _ in range(users)]
    y = []
    for row in H:
        value = sum(h * s for h, s in zip(row, symbols))
        y.append(value + complex_gaussian(rng, math.sqrt(noise) * amplitude / 3.0))

    A = [[None] * users for _ in range(users)]
    for i in range(users):
        for j in range(i, users):
            total = sum(H[k][i].conjugate() * H[k][j] for k in range(antennas))
            if i == j:
                total += noise
                A[i][i] = (quantize(total.real * (1 << 14)), 0)
            else:
                entry = (quantize(total.real * (1 << 14)), quantize(total.imag * (1 << 14)))
                A[i][j] = entry
                A[j][i] = (entry[0], quantize(-total.imag * (1 << 14)))
    b = []
    for j in range(users):
        total = sum(H[k][j].conjugate() * y[k] for k in range(antennas))
        b.append((quantize(total.real), quantize(total.imag)))
    return A, b


def diagonal_matrix(value):
    return [[(value, 0) if i == j else (0, 0) for j in range(16)] for i in range(16)]


def good_record(A, b, tag, method, count):
    beats = model.pack_problem(A, b)
    tuser = model.make_tuser(tag, method, count)
    out_beats, out_tuser = model.solve_frame(beats, tuser)
    return [tuser | (len(beats) << 16)] + beats + out_beats + [out_tuser] + [0] * 6


def framing_record(rng, length, tag, method, count):
    tuser = model.make_tuser(tag, method, count)
    beats = [rng.getrandbits(128) for _ in range(length)]
    out_beats, out_tuser = model.solve_frame(beats, tuser)
    sent = beats[:model.FRAME_BEATS] + [0] * max(0, model.FRAME_BEATS - length)
    return [tuser | (length << 16)] + sent + out_beats + [out_tuser] + [0] * 6


def skipped_rows_saturate(A, b, count):
    # a row with a <= 0 is never computed; make sure the vectors do not depend on that
    status = model.Status()
    x = [(0, 0)] * model.USERS
    rhs = model.widen_rhs(b)
    _, _, diagonal = model.gs_solve(A, b, count)
    scratch = model.Status()
    for _ in range(count):
        for i in range(model.USERS):
            d, n, skip = diagonal[i]
            if skip:
                g = model.narrow_complex(scratch, model.row_sum(A[i], x), 14, 18)
                scratch.narrow(model.sat(rhs[i][0] - g[0], 18))
                scratch.narrow(model.sat(rhs[i][1] - g[1], 18))
            else:
                model.gs_row(status, A, rhs, x, i, d, n)
    return scratch.saturated


def halted_passes_saturate(A, b, count):
    # the matrix pass still runs after halt; keep the vectors free of that question
    _, _, trace = model.cg_solve(A, b, count)
    return any(record["halt_before"] and record["matrix_saturations"] for record in trace)


def converged_halt_rhs(rng, A):
    while True:
        b = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(16)]
        _, _, trace = model.cg_solve(A, b, 4)
        first, second = trace[0], trace[1]
        if not first["halt"] and second["halt"] and second["pAp"] == 0 and second["rs"] > 0:
            return b


def output_saturation_cg():
    for a in range(16383, 16000, -1):
        A = diagonal_matrix(a)
        for value in range(32767, 32000, -1):
            b = [(value, -value)] + [(value, value)] * 15
            status = model.Status()
            x, _, _ = model.cg_solve(A, b, 1, status)
            if status.saturated:
                continue
            model.output_round(status, x)
            if status.saturated:
                return A, b
    raise RuntimeError("no output-only saturation case found")


def with_diagonal(A, row, value):
    A = [list(r) for r in A]
    A[row][row] = (value, A[row][row][1])
    return A


def non_hermitian(rng, A):
    A = [list(r) for r in A]
    for i in range(16):
        A[i][i] = (A[i][i][0], rng.randrange(-800, 800))
        for j in range(16):
            if i != j:
                A[i][j] = (A[i][j][0] + rng.randrange(-300, 300), A[i][j][1] + rng.randrange(-300, 300))
    return A


def edge_problems(rng):
    cases = []
    halt_matrix = diagonal_matrix(6554)
    cases.append(("CG halt in iteration 2 (pAp rounds to 0, rs > 0)",
                  halt_matrix, converged_halt_rhs(rng, halt_matrix), model.METHOD_CG, 4))
    zero = [(0, 0)] * 16
    random_a, random_b = random_problem(rng)
    cases.append(("CG with b = 0 (rs = 0)", random_a, zero, model.METHOD_CG, 3))
    cases.append(("GS with b = 0", random_a, zero, model.METHOD_GS, 2))

    tiny = diagonal_matrix(164)
    huge = [(30000, -30000), (-32768, 32767), (32767, 32767), (-30000, -30000)] * 4
    cases.append(("CG tiny A, huge b (alpha clamps, x saturates)", tiny, huge, model.METHOD_CG, 2))
    cases.append(("GS tiny A, huge b (delta saturates)", tiny, huge, model.METHOD_GS, 2))
    cases.append(("CG rs and pAp saturate at 40 bits", diagonal_matrix(16384),
                  [(-32768, -32768)] * 16, model.METHOD_CG, 1))

    extreme = [[(32767, -32768)] * 16 for _ in range(16)]
    cases.append(("CG all entries extreme (Ap saturates)", extreme, [(32767, -32768)] * 16,
                  model.METHOD_CG, 2))
    cases.append(("GS all entries extreme (g saturates)", extreme, [(32767, -32768)] * 16,
                  model.METHOD_GS, 2))

    skipped = with_diagonal(with_diagonal(random_a, 3, 0), 9, -100)
    cases.append(("GS rows 3 and 9 with a <= 0", skipped, random_b, model.METHOD_GS, 4))
    cases.append(("CG on the same indefinite matrix", skipped, random_b, model.METHOD_CG, 4))
    negative = diagonal_matrix(-8192)
    cases.append(("CG negative definite (pAp < 0 halts at once)", negative, random_b, model.METHOD_CG, 2))
    cases.append(("GS every diagonal negative (no row updated)", negative, random_b, model.METHOD_GS, 2))

    gs_matrix = diagonal_matrix(16383)
    gs_rhs = [(32766, -32766)] + [(1000, -1000)] * 15
    cases.append(("GS output rounding saturates alone", gs_matrix, gs_rhs, model.METHOD_GS, 1))
    cg_matrix, cg_rhs = output_saturation_cg()
    cases.append(("CG output rounding saturates alone", cg_matrix, cg_rhs, model.METHOD_CG, 1))

    asymmetric = non_hermitian(rng, random_a)
    cases.append(("CG non-Hermitian A with imaginary diagonal", asymmetric, random_b, model.METHOD_CG, 3))
    cases.append(("GS non-Hermitian A with imaginary diagonal", asymmetric, random_b, model.METHOD_GS, 3))

    small = [(rng.randrange(-3, 4), rng.randrange(-3, 4)) for _ in range(16)]
    cases.append(("CG small b near the rounding floor", random_a, small, model.METHOD_CG, 8))
    cases.append(("GS small b near the rounding floor", random_a, small, model.METHOD_GS, 8))
    big_a, big_b = random_problem(rng, noise_range=(0.01, 0.02), gain_range=(0.2, 0.25), amplitude=50000.0)
    cases.append(("CG large symbols, x saturates", big_a, big_b, model.METHOD_CG, 6))
    cases.append(("GS large symbols, x saturates", big_a, big_b, model.METHOD_GS, 6))
    return cases


# exact rounding ties and lone saturations

def lane_signs(element):
    # lane k holds elements k, k+4, k+8 and k+12, so each lane gets both signs in I and in Q
    return (1, -1) if (element // 4) % 2 == 0 else (-1, 1)


def diagonal_of(values):
    return [[(values[i], 0) if i == j else (0, 0) for j in range(16)] for i in range(16)]


SCALE_KINDS = ("alpha p", "alpha Ap", "beta p")
SCALE_SITES = [(backward, lane, half, negative) for backward in (False, True) for lane in range(4)
               for half in (0, 1) for negative in (False, True)]


class ScaleProbe:
    """Stands in for model.add_scaled during a CG solve.

    It notes every exact tie of round(gamma * v, 12) and can round the ties of one
    site (x and p updates or r update, lane, half, sign) toward zero instead of
    away from it. The model calls add_scaled for elements 0 to 15 of x, then r,
    then p, so the call count gives the element and the kind.
    """

    def __init__(self, wrong=None):
        self.wrong = wrong
        self.calls = 0
        self.ties = set()

    def __call__(self, status, base, gamma, v, sign):
        element = self.calls % model.USERS
        kind = SCALE_KINDS[(self.calls // model.USERS) % 3]
        self.calls += 1
        result = []
        for half in (0, 1):
            product = gamma * v[half]
            offset = model.rnd(product, model.STEP_FRACTION)
            if product % (1 << model.STEP_FRACTION) == 1 << (model.STEP_FRACTION - 1):
                self.ties.add((kind, element % 4, half, product < 0))
                if self.wrong == (sign < 0, element % 4, half, product < 0):
                    offset += 1 if product < 0 else -1
            result.append(status.narrow(model.sat(base[half] + sign * offset, model.VECTOR_BITS)))
        return tuple(result)


def probed_cg(A, b, count, wrong=None):
    probe = ScaleProbe(wrong)
    original = model.add_scaled
    model.add_scaled = probe
    try:
        status = model.Status()
        x, _, trace = model.cg_solve(A, b, count, status)
        solution = model.output_round(status, x)
    finally:
        model.add_scaled = original
    return (solution, status.saturated), probe.ties, trace


def plain_cg(A, b, count):
    status = model.Status()
    x, _, _ = model.cg_solve(A, b, count, status)
    return model.output_round(status, x), status.saturated


def scale_sites_shown(A, b, count):
    """Sites whose wrong tie rounding changes the solution or its saturation bit."""
    reference, ties, _ = probed_cg(A, b, count)
    assert reference == plain_cg(A, b, count)
    return {site for site in SCALE_SITES if probed_cg(A, b, count, site)[0] != reference}, ties


def cg_forward_ties():
    # A = 0.75 I gives alpha = 5461, which is odd, so alpha * 4b is a tie for every b that is an
    # odd multiple of 512, and b / 512 = 7 mod 8 leaves x = 2 mod 4, where the output shows the tie
    A = diagonal_matrix(12288)
    magnitudes = [512 * m for m in (7, 15, 23, 31)]
    b = []
    for i in range(16):
        sign_i, sign_q = lane_signs(i)
        b.append((sign_i * magnitudes[(i // 4) % 4], sign_q * magnitudes[(i // 4 + 1) % 4]))
    shown, ties = scale_sites_shown(A, b, 1)
    _, _, trace = probed_cg(A, b, 1)
    assert trace[0]["alpha"] == 5461
    assert shown == {site for site in SCALE_SITES if not site[0]}
    assert not plain_cg(A, b, 1)[1]
    return A, b


def cg_mixed_ties():
    # eigenvalues 1/4 and 1 keep beta away from 0; with b an odd multiple of 512 and alpha and beta
    # odd, alpha p and beta p are ties on every element and alpha Ap is one where A = 1
    rng = random.Random(SEED)
    wanted = {(kind, lane, half, negative) for kind in SCALE_KINDS for lane in range(4)
              for half in (0, 1) for negative in (False, True)}
    for _ in range(2000):
        diagonal = [rng.choice((4096, 16384)) for _ in range(16)]
        b = []
        for i in range(16):
            sign_i, sign_q = lane_signs(i)
            b.append((sign_i * 512 * rng.choice((1, 3, 5, 7, 9)), sign_q * 512 * rng.choice((1, 3, 5, 7, 9))))
        A = diagonal_of(diagonal)
        (_, saturated), ties, _ = probed_cg(A, b, 2)
        if saturated or ties != wanted:
            continue
        shown, _ = scale_sites_shown(A, b, 2)
        if shown == set(SCALE_SITES):
            return A, b
    raise RuntimeError("no CG problem shows every tie site")


def delta_tie_magnitudes(a):
    """b > 0 for which round(4b * d, 42 - n) is a tie that the output rounding shows."""
    d, n, _ = model.diagonal_reciprocal(a)
    shift = 42 - n
    found = []
    for b in range(1, 32768):
        product = 4 * b * d
        if product % (1 << shift) != 1 << (shift - 1):
            continue
        delta = model.rnd(product, shift)
        if delta >= model.STEP_MAX - 4:
            break
        if model.rnd(delta, 2) != model.rnd(delta - 1, 2):
            found.append(b)
    return found


def gs_delta_sites(A, b):
    """Tie sites of a one-sweep GS problem on a diagonal A, where x_i is the first delta."""
    shown = set()
    for i in range(16):
        d, n, skip = model.diagonal_reciprocal(A[i][i][0])
        shift = 42 - n
        for half in (0, 1):
            product = 4 * b[i][half] * d
            if skip or product % (1 << shift) != 1 << (shift - 1):
                continue
            delta = model.rnd(product, shift)
            wrong = delta + (1 if product < 0 else -1)
            if abs(delta) < model.STEP_MAX and model.rnd(delta, 2) != model.rnd(wrong, 2):
                shown.add((i % 4, half, product < 0))
    return shown


def gs_lone_overflow(lane, half):
    # one sweep on a diagonal A, so x is the delta itself. Every lane sees rounding ties of both
    # signs in I and Q, and row 12 + lane has A = 1/8 and 4b = -32768 in one half, whose delta
    # saturates at -2^17. That is the only saturation, because x = -2^17 still fits the output.
    tables = {a: delta_tie_magnitudes(a) for a in (14000, 9000, 2048)}
    diagonal = [(14000, 9000)[(i // 4) % 2] for i in range(16)]
    row = 12 + lane
    diagonal[row] = 2048
    b = []
    for i in range(16):
        table = tables[diagonal[i]]
        signs = lane_signs(i)
        b.append(tuple(signs[h] * table[(i // 4 + h + lane) % len(table)] for h in (0, 1)))
    entry = list(b[row])
    entry[half] = -8192
    b[row] = tuple(entry)
    A = diagonal_of(diagonal)

    d, n, _ = model.diagonal_reciprocal(2048)
    assert model.rnd(4 * -8192 * d, 42 - n) < -(1 << 17)
    status = model.Status()
    x, _, _ = model.gs_solve(A, b, 1, status)
    model.output_round(status, x)
    assert status.events == 1
    assert gs_delta_sites(A, b) == {(k, h, negative) for k in range(4) for h in (0, 1) for negative in (False, True)}
    return A, b


def format_window(num, den):
    # P >> (sh - 1), the 18 bits whose rounding gives the step size, and sh
    mantissa_num, shift_num = model.norm(num)
    mantissa_den, shift_den = model.norm(den)
    shift = 22 + shift_num - shift_den
    product = mantissa_num * model.recip(mantissa_den)
    return (product >> (shift - 1) if shift >= 1 else None), shift


def step_clamp_only(A, b, count, kind):
    status = model.Status()
    x, _, trace = model.cg_solve(A, b, count, status)
    model.output_round(status, x)
    clamps = [record[kind] == model.STEP_MAX for record in trace if kind in record]
    return status.events == 1 and any(clamps), trace


def step_clamp_problems():
    pattern = [lane_signs(i) for i in range(16)]
    cases = []

    # P >> (sh - 1) = 2^18 - 1 rounds up to 2^17
    for magnitude in range(600, 1024):
        b = [(s[0] * magnitude, s[1] * magnitude) for s in pattern]
        A = diagonal_matrix(510)
        alone, trace = step_clamp_only(A, b, 1, "alpha")
        if alone and format_window(trace[0]["rs"], trace[0]["pAp"])[0] == (1 << 18) - 1:
            cases.append(("CG alpha rounds up to 2^17 and clamps, the only saturation", A, b, model.METHOD_CG, 1))
            break

    b = [(s[0] * 1000, s[1] * 1000) for s in pattern]
    A = diagonal_matrix(256)
    alone, trace = step_clamp_only(A, b, 1, "alpha")
    assert alone and format_window(trace[0]["rs"], trace[0]["pAp"])[0] >= 1 << 18
    cases.append(("CG alpha near 64 clamps, the only saturation", A, b, model.METHOD_CG, 1))

    # pAp = 32 against rs near 2^29 puts the format shift below 1
    A = diagonal_of([32767] + [1] * 15)
    b = [(1, 0)] + [(s[0] * 1023, s[1] * 1023) for s in pattern[1:]]
    alone, trace = step_clamp_only(A, b, 1, "alpha")
    assert alone and format_window(trace[0]["rs"], trace[0]["pAp"])[1] <= 0
    cases.append(("CG alpha far above 32 (format shift below 1) clamps, the only saturation", A, b, model.METHOD_CG, 1))

    # a stiff A = 2 part with small b makes the first step overshoot, so rs grows more than 32 times
    A = diagonal_of([128 if i % 4 == 0 else 32767 for i in range(16)])
    for magnitude in range(1, 200):
        b = [(s[0] * (100 if i % 4 == 0 else magnitude), s[1] * (100 if i % 4 == 0 else magnitude))
             for i, s in enumerate(pattern)]
        alone, trace = step_clamp_only(A, b, 2, "beta")
        if alone and trace[0]["alpha"] < model.STEP_MAX:
            cases.append(("CG beta clamps, the only saturation", A, b, model.METHOD_CG, 2))
            break
    assert len(cases) == 4
    return cases


def exact_problems():
    cases = [("CG alpha p ties in every lane, I and Q, both signs", *cg_forward_ties(), model.METHOD_CG, 1),
             ("CG alpha p, alpha Ap and beta p ties in every lane, I and Q, both signs",
              *cg_mixed_ties(), model.METHOD_CG, 2)]
    for lane in range(4):
        for half in (0, 1):
            cases.append(("GS delta ties, lone delta saturation in row %d %s" % (12 + lane, "IQ"[half]),
                          *gs_lone_overflow(lane, half), model.METHOD_GS, 1))
    return cases + step_clamp_problems()


def problem_records(problems, first_tag):
    records = []
    for index, (A, b, method, count) in enumerate(problems):
        assert not (method == model.METHOD_GS and skipped_rows_saturate(A, b, count))
        assert not (method == model.METHOD_CG and halted_passes_saturate(A, b, count))
        records.append(good_record(A, b, (first_tag + index) & 0xFF, method, count))
    return records


def frame_records(rng):
    problems = [random_problem(rng) for _ in range(5)]
    plan = [
        ("good", 0), ("short", 1), ("good", 1), ("short", 67), ("short", 40), ("long", 69),
        ("good", 2), ("long", 100), ("short", 2), ("long", 300), ("good", 3), ("long", 4095),
        ("short", 66), ("good", 4),
    ]
    records = []
    for index, (kind, value) in enumerate(plan):
        tag = (0xC0 + index) & 0xFF
        if kind == "good":
            A, b = problems[value]
            method = value % 2
            records.append(good_record(A, b, tag, method, 2))
        else:
            records.append(framing_record(rng, value, tag, rng.randrange(2), rng.randint(1, 8)))
    return records


def saturated_count(records):
    return sum((record[73] >> 8) & 1 for record in records)


def main():
    directory = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    os.makedirs(directory, exist_ok=True)
    rng = random.Random(SEED)

    write_file(directory, "scalar_recip.hex", [
        "recip(m) for every table row and at random",
        "word 0: record count N; each record bits 17:0 m, bits 49:32 recip(m)",
    ], recip_cases(rng))

    write_file(directory, "scalar_quotient.hex", [
        "quotient(num, den) over every format shift, clamping, num = 0 and rounding up",
        "word 0: record count N; each record bits 39:0 num, bits 79:40 den,",
        "bits 97:80 quotient, bit 100 clamped",
    ], quotient_cases(rng))

    write_file(directory, "scalar_diag.hex", [
        "DIAG op: a = Re(A_ii) gives diag_recip = recip(m), diag_shift = 42 - n, diag_skip = (a <= 0)",
        "word 0: record count N; each record bits 39:0 a, bits 57:40 diag_recip,",
        "bits 68:64 diag_shift, bit 72 diag_skip (recip and shift unchecked when skip is set)",
    ], diag_cases(rng))

    op_problems = [random_problem(rng) + (rng.randint(1, 8),) for _ in range(12)]
    op_problems.append((diagonal_matrix(6554), [(1001, -733)] * 16, 3))
    op_problems.append((diagonal_matrix(164), [(30000, -30000)] * 16, 2))
    write_file(directory, "scalar_ops.hex", [
        "op sequences of CG problems and scripted halts and clamps, each opened by START",
        "word 0: record count N; each record bits 2:0 op_code, bits 47:8 op_value,",
        "bits 81:64 expected step, bit 96 expected halt, bit 100 expected saturated,",
        "bit 104 step checked (PAP and RSNEW); expectations hold after the op's latency",
    ], scalar_op_cases(rng, op_problems))

    cg = [random_problem(rng) + (model.METHOD_CG, rng.randint(1, 8)) for _ in range(20)]
    records = problem_records(cg, 0x00)
    write_records(directory, "cg_random.hex", ["random Gram problems solved by CG, counts 1 to 8"]
                  + SLOT_FORMAT, records)

    gs = [random_problem(rng) + (model.METHOD_GS, rng.randint(1, 8)) for _ in range(16)]
    records = problem_records(gs, 0x20)
    write_records(directory, "gs_random.hex", ["random Gram problems solved by GS, counts 1 to 8"]
                  + SLOT_FORMAT, records)

    A, b = random_problem(rng)
    counts = [(A, b, method, count) for method in (model.METHOD_CG, model.METHOD_GS) for count in range(1, 9)]
    records = problem_records(counts, 0x40)
    write_records(directory, "counts.hex", ["one problem by CG, then by GS, with counts 1 to 8"]
                  + SLOT_FORMAT, records)

    edges = edge_problems(rng) + exact_problems()
    records = problem_records([case[1:] for case in edges], 0x80)
    listing = ["record %d (tag 0x%02x): %s" % (k, 0x80 + k, case[0]) for k, case in enumerate(edges)]
    write_records(directory, "edge.hex", ["edge cases"] + listing + SLOT_FORMAT, records)

    records = frame_records(rng)
    write_records(directory, "frames.hex",
                  ["good frames between short (tlast before beat 67) and long (no tlast on beat 67) ones"]
                  + SLOT_FORMAT, records)

    workload = [random_problem(rng) + (model.METHOD_CG, 4) for _ in range(16)]
    records = problem_records(workload, 0xE0)
    write_records(directory, "workload.hex", ["back-to-back four-iteration CG problems"]
                  + SLOT_FORMAT, records)


if __name__ == "__main__":
    main()
