#!/usr/bin/env python3
"""Bit-exact reference model of the mmse_slot solver.

Every value is a Python int. Complex values are (I, Q) pairs. The saturation
flag of a problem is kept in a Status object that every narrowing reports to.
"""

FRAME_BEATS = 68
USERS = 16
MATRIX_BEATS = 64

VECTOR_BITS = 18
DOT_BITS = 40
OUTPUT_BITS = 16
STEP_MAX = (1 << 17) - 1
MATRIX_FRACTION = 14
STEP_FRACTION = 12

METHOD_CG = 0
METHOD_GS = 1


class Status:
    def __init__(self):
        self.saturated = False
        self.events = 0

    def flag(self):
        self.saturated = True
        self.events += 1

    def narrow(self, result):
        value, saturated = result
        if saturated:
            self.flag()
        return value


# rounding and saturation

def rnd(v, s):
    if s <= 0:
        return v << -s
    half = 1 << (s - 1)
    if v >= 0:
        return (v + half) >> s
    return -((-v + half) >> s)


def sat(v, n):
    high = (1 << (n - 1)) - 1
    low = -(1 << (n - 1))
    if v > high:
        return high, True
    if v < low:
        return low, True
    return v, False


def narrow(status, v, s, n):
    return status.narrow(sat(rnd(v, s), n))


def narrow_complex(status, v, s, n):
    return (narrow(status, v[0], s, n), narrow(status, v[1], s, n))


def signed(v, bits):
    v &= (1 << bits) - 1
    if v >> (bits - 1):
        v -= 1 << bits
    return v


# normalization and reciprocal

def norm(v):
    if v == 0:
        return 0, 0
    assert 0 < v < (1 << 39)
    n = 40 - v.bit_length()
    wide = v << n
    m = (wide + (1 << 21)) >> 22
    if m == 1 << 18:
        m = 1 << 17
        n -= 1
    return m, n


SEED = [(131072 + 129 + 2 * k) // (258 + 4 * k) for k in range(64)]


def recip(m):
    assert (1 << 17) <= m < (1 << 18)
    k = (m >> 11) & 0x3F
    s = SEED[k]
    t = m * s
    c = (1 << 27) - t
    y = s * c
    return (y + (1 << 17)) >> 18


def quotient_unclamped(num, den):
    assert num >= 0 and den > 0
    mantissa_num, shift_num = norm(num)
    mantissa_den, shift_den = norm(den)
    product = mantissa_num * recip(mantissa_den)
    shift = 22 + shift_num - shift_den
    if shift >= 1:
        return (product + (1 << (shift - 1))) >> shift
    return product << -shift


def quotient(num, den, status=None):
    c = quotient_unclamped(num, den)
    if c > STEP_MAX:
        if status is not None:
            status.flag()
        return STEP_MAX
    return c


# vector primitives

def scale(gamma, v):
    return (rnd(gamma * v[0], STEP_FRACTION), rnd(gamma * v[1], STEP_FRACTION))


def complex_multiply(a, v):
    return (a[0] * v[0] - a[1] * v[1], a[0] * v[1] + a[1] * v[0])


def row_sum(row, v):
    total_i = 0
    total_q = 0
    for a, element in zip(row, v):
        product = complex_multiply(a, element)
        total_i += product[0]
        total_q += product[1]
    return (total_i, total_q)


def matrix_vector(status, A, v):
    return [narrow_complex(status, row_sum(row, v), MATRIX_FRACTION, VECTOR_BITS) for row in A]


def energy(status, v):
    total = sum(e[0] * e[0] + e[1] * e[1] for e in v)
    return status.narrow(sat(total, DOT_BITS))


def real_dot(status, u, v):
    total = sum(a[0] * b[0] + a[1] * b[1] for a, b in zip(u, v))
    return status.narrow(sat(total, DOT_BITS))


def add_scaled(status, base, gamma, v, sign):
    offset = scale(gamma, v)
    return (status.narrow(sat(base[0] + sign * offset[0], VECTOR_BITS)),
            status.narrow(sat(base[1] + sign * offset[1], VECTOR_BITS)))


def widen_rhs(b):
    return [(4 * e[0], 4 * e[1]) for e in b]


# conjugate gradient

class ConjugateGradient:
    def __init__(self, A, b, status):
        self.A = A
        self.status = status
        self.x = [(0, 0)] * USERS
        self.r = widen_rhs(b)
        self.p = list(self.r)
        self.rs = energy(status, self.r)
        self.halt = False
        self.trace = []

    def matrix_pass(self):
        self.Ap = matrix_vector(self.status, self.A, self.p)
        self.pAp = real_dot(self.status, self.p, self.Ap)

    def check_halt(self):
        if self.pAp <= 0 or self.rs == 0:
            self.halt = True

    def step_alpha(self):
        self.alpha = 0 if self.halt else quotient(self.rs, self.pAp, self.status)

    def update_solution(self):
        self.x = [add_scaled(self.status, x, self.alpha, p, 1) for x, p in zip(self.x, self.p)]
        self.r = [add_scaled(self.status, r, self.alpha, ap, -1) for r, ap in zip(self.r, self.Ap)]

    def residual_energy(self):
        self.rs_new = energy(self.status, self.r)

    def step_beta(self):
        self.beta = 0 if self.halt else quotient(self.rs_new, self.rs, self.status)

    def update_direction(self):
        self.p = [add_scaled(self.status, r, self.beta, p, 1) for r, p in zip(self.r, self.p)]
        self.rs = self.rs_new

    def iterate(self, last):
        record = {"rs": self.rs, "halt_before": self.halt}
        events = self.status.events
        self.matrix_pass()
        record["matrix_saturations"] = self.status.events - events
        self.check_halt()
        self.step_alpha()
        self.update_solution()
        record.update(pAp=self.pAp, alpha=self.alpha, halt=self.halt)
        if not last:
            self.residual_energy()
            self.step_beta()
            self.update_direction()
            record.update(rs_new=self.rs_new, beta=self.beta)
        self.trace.append(record)


def cg_solve(A, b, count, status=None, history=None):
    status = status if status is not None else Status()
    solver = ConjugateGradient(A, b, status)
    for k in range(count):
        solver.iterate(last=(k == count - 1))
        if history is not None:
            history.append(list(solver.x))
    return solver.x, status, solver.trace


# gauss-seidel

def diagonal_reciprocal(a):
    """Return (d, n, skip) for a diagonal entry a = Re(A_ii)."""
    if a <= 0:
        return 0, 0, True
    m, n = norm(a)
    return recip(m), n, False


def gs_row(status, A, rhs, x, i, d, n):
    g = narrow_complex(status, row_sum(A[i], x), MATRIX_FRACTION, VECTOR_BITS)
    e = (status.narrow(sat(rhs[i][0] - g[0], VECTOR_BITS)),
         status.narrow(sat(rhs[i][1] - g[1], VECTOR_BITS)))
    delta = (narrow(status, e[0] * d, 42 - n, VECTOR_BITS),
             narrow(status, e[1] * d, 42 - n, VECTOR_BITS))
    x[i] = (status.narrow(sat(x[i][0] + delta[0], VECTOR_BITS)),
            status.narrow(sat(x[i][1] + delta[1], VECTOR_BITS)))


def gs_solve(A, b, count, status=None, history=None):
    status = status if status is not None else Status()
    x = [(0, 0)] * USERS
    rhs = widen_rhs(b)
    diagonal = [diagonal_reciprocal(A[i][i][0]) for i in range(USERS)]
    for _ in range(count):
        for i in range(USERS):
            d, n, skip = diagonal[i]
            if skip:
                continue
            gs_row(status, A, rhs, x, i, d, n)
        if history is not None:
            history.append(list(x))
    return x, status, diagonal


# output and framing

def output_round(status, x):
    return [narrow_complex(status, e, 2, OUTPUT_BITS) for e in x]


def unpack_entry(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_entry(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_beat(tdata):
    return [unpack_entry(tdata >> (32 * e)) for e in range(4)]


def pack_beat(values):
    word = 0
    for e, value in enumerate(values):
        word |= pack_entry(value) << (32 * e)
    return word


def unpack_problem(beats):
    A = [[None] * USERS for _ in range(USERS)]
    for t in range(MATRIX_BEATS):
        row = t // 4
        column = 4 * (t % 4)
        for e, value in enumerate(unpack_beat(beats[t])):
            A[row][column + e] = value
    b = []
    for t in range(MATRIX_BEATS, FRAME_BEATS):
        b.extend(unpack_beat(beats[t]))
    return A, b


def pack_problem(A, b):
    beats = []
    for row in range(USERS):
        for quarter in range(4):
            beats.append(pack_beat(A[row][4 * quarter:4 * quarter + 4]))
    for quarter in range(4):
        beats.append(pack_beat(b[4 * quarter:4 * quarter + 4]))
    return beats


def make_tuser(tag, method, count):
    return (tag & 0xFF) | ((method & 1) << 8) | (((count - 1) & 7) << 9)


def decode_tuser(tuser):
    return tuser & 0xFF, (tuser >> 8) & 1, ((tuser >> 9) & 7) + 1


def solve_frame(beats, tuser):
    """Solve one frame. beats holds its tdata words, gram_tlast on the last one."""
    tag, method, count = decode_tuser(tuser)
    if len(beats) != FRAME_BEATS:
        return [0, 0, 0, 0], tag | (1 << 9)
    A, b = unpack_problem(beats)
    status = Status()
    if method == METHOD_CG:
        x, _, _ = cg_solve(A, b, count, status)
    else:
        x, _, _ = gs_solve(A, b, count, status)
    solution = output_round(status, x)
    out_beats = [pack_beat(solution[4 * k:4 * k + 4]) for k in range(4)]
    return out_beats, tag | (int(status.saturated) << 8)


def split_frames(stream):
    """Cut a beat stream of (tdata, tlast, tuser) into frames of (beats, tuser)."""
    frames = []
    beats = []
    first_tuser = None
    for tdata, tlast, tuser in stream:
        if not beats:
            first_tuser = tuser
        beats.append(tdata)
        if tlast:
            frames.append((beats, first_tuser))
            beats = []
    return frames
