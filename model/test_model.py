#!/usr/bin/env python3
import os
import random
import sys
from fractions import Fraction

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases
import mmse_model as model


def exact_round(v, s):
    value = Fraction(v, 1 << s)
    magnitude = int(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def to_numpy(A, b):
    matrix = numpy.array([[complex(a[0], a[1]) for a in row] for row in A]) / (1 << 14)
    rhs = numpy.array([complex(e[0], e[1]) for e in b])
    return matrix, rhs


def output_error(x, exact):
    status = model.Status()
    solution = model.output_round(status, x)
    return max(max(abs(s[0] - e.real), abs(s[1] - e.imag)) for s, e in zip(solution, exact))


def dominant_problem(rng, spread):
    A = [[(0, 0)] * 16 for _ in range(16)]
    for i in range(16):
        A[i][i] = (rng.randrange(12000, 16000), 0)
        for j in range(i + 1, 16):
            entry = (rng.randrange(-spread, spread + 1), rng.randrange(-spread, spread + 1))
            A[i][j] = entry
            A[j][i] = (entry[0], -entry[1])
    b = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)) for _ in range(16)]
    return A, b


def test_rounding_ties_away_from_zero():
    assert model.rnd(1, 1) == 1
    assert model.rnd(-1, 1) == -1
    assert model.rnd(3, 1) == 2
    assert model.rnd(-3, 1) == -2
    assert model.rnd(6, 2) == 2
    assert model.rnd(-6, 2) == -2
    assert model.rnd(5, 2) == 1
    assert model.rnd(-5, 2) == -1
    rng = random.Random(1)
    for _ in range(20000):
        s = rng.randint(1, 20)
        v = rng.randint(-(1 << 40), 1 << 40)
        assert model.rnd(v, s) == exact_round(v, s), (v, s)


def test_saturation():
    assert model.sat(131071, 18) == (131071, False)
    assert model.sat(131072, 18) == (131071, True)
    assert model.sat(-131072, 18) == (-131072, False)
    assert model.sat(-131073, 18) == (-131072, True)
    assert model.sat(1 << 39, 40) == ((1 << 39) - 1, True)


def test_norm():
    assert model.norm(0) == (0, 0)
    assert model.norm((1 << 39) - 1) == (1 << 17, 0)
    rng = random.Random(2)
    for _ in range(5000):
        v = rng.randrange(1, 1 << 39)
        m, n = model.norm(v)
        assert (1 << 17) <= m < (1 << 18)
        assert abs(Fraction(m) * Fraction(2) ** (22 - n) / v - 1) <= Fraction(1, 1 << 18)


def test_seed_table():
    assert model.SEED[0] == 508
    assert model.SEED[63] == 257
    assert all(0 < s < 512 for s in model.SEED)
    for k, s in enumerate(model.SEED):
        assert abs(s - Fraction(65536, 129 + 2 * k)) <= Fraction(1, 2)


def test_recip_error():
    for m in range(1 << 17, 1 << 18):
        q = model.recip(m)
        assert q <= 1 << 17
        assert abs(q * m - (1 << 34)) < (1 << 34) >> 13, m


def test_quotient():
    rng = random.Random(3)
    assert model.quotient(0, 12345) == 0
    for _ in range(5000):
        den = rng.randrange(1, 1 << 39)
        num = rng.randrange(0, min(1 << 39, 32 * den))
        status = model.Status()
        c = model.quotient(num, den, status)
        exact = Fraction(num * 4096, den)
        assert abs(c - exact) <= exact / 4096 + 1, (num, den, c)
        assert c <= model.STEP_MAX
    status = model.Status()
    assert model.quotient(1 << 30, 1 << 20, status) == model.STEP_MAX
    assert status.saturated


def test_cg_converges():
    rng = random.Random(4)
    for _ in range(20):
        A, b = dominant_problem(rng, 400)
        status = model.Status()
        x, _, _ = model.cg_solve(A, b, 8, status)
        matrix, rhs = to_numpy(A, b)
        assert output_error(x, numpy.linalg.solve(matrix, rhs)) <= 3
        assert not status.saturated


def test_gs_converges():
    rng = random.Random(5)
    for _ in range(20):
        A, b = dominant_problem(rng, 300)
        status = model.Status()
        x, _, _ = model.gs_solve(A, b, 8, status)
        matrix, rhs = to_numpy(A, b)
        assert output_error(x, numpy.linalg.solve(matrix, rhs)) <= 3
        assert not status.saturated


def test_halt_keeps_x():
    A = [[(6554, 0) if i == j else (0, 0) for j in range(16)] for i in range(16)]
    rng = random.Random(6)
    halted = 0
    for _ in range(200):
        b = [(rng.randrange(-3000, 3000), rng.randrange(-3000, 3000)) for _ in range(16)]
        history = []
        _, _, trace = model.cg_solve(A, b, 4, history=history)
        if trace[1]["halt"] and not trace[0]["halt"]:
            halted += 1
            assert trace[1]["alpha"] == 0
            assert history[1] == history[0] == history[3]
    assert halted > 10


def test_zero_rhs():
    rng = random.Random(7)
    A, _ = dominant_problem(rng, 400)
    for solve in (model.cg_solve, model.gs_solve):
        status = model.Status()
        x, _, _ = solve(A, [(0, 0)] * 16, 3, status)
        assert x == [(0, 0)] * 16
        assert not status.saturated


def test_frames():
    rng = random.Random(8)
    A, b = dominant_problem(rng, 400)
    beats = model.pack_problem(A, b)
    assert model.unpack_problem(beats) == (A, b)
    tuser = model.make_tuser(0x5A, model.METHOD_CG, 4)
    good_beats, good_tuser = model.solve_frame(beats, tuser)
    assert good_tuser == 0x5A and any(good_beats)
    assert model.solve_frame(beats[:40], tuser) == ([0] * 4, 0x5A | 1 << 9)
    assert model.solve_frame(beats + [7, 8], tuser) == ([0] * 4, 0x5A | 1 << 9)
    stream = [(w, k == 9, tuser) for k, w in enumerate(beats[:10])]
    stream += [(w, k == 67, tuser + k) for k, w in enumerate(beats)]
    frames = model.split_frames(stream)
    assert [len(f[0]) for f in frames] == [10, 68]
    assert frames[1][1] == tuser



def test_tie_checks():
    A, b = make_cases.cg_forward_ties()
    shown, ties = make_cases.scale_sites_shown(A, b, 1)
    assert len(shown) == 16 and len(ties) == 16
    moved = [(e[0] + 4, e[1] + 4) for e in b]
    assert make_cases.scale_sites_shown(A, moved, 1) == (set(), set())

    A, b = make_cases.gs_lone_overflow(3, 0)
    assert len(make_cases.gs_delta_sites(A, b)) == 16
    assert not make_cases.gs_delta_sites(A, [(e[0] + 1, e[1] + 1) for e in b])


def test_lone_clamp_check():
    for _, A, b, _, count in make_cases.step_clamp_problems():
        kind = "alpha" if count == 1 else "beta"
        assert make_cases.step_clamp_only(A, b, count, kind)[0]
    # alpha clamps here too, but x saturates beside it
    huge = [(30000, -30000), (-32768, 32767), (32767, 32767), (-30000, -30000)] * 4
    assert not make_cases.step_clamp_only(make_cases.diagonal_matrix(164), huge, 1, "alpha")[0]

if __name__ == "__main__":
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("pass", name)
        except AssertionError as error:
            failures += 1
            print("FAIL", name, error)
    sys.exit(1 if failures else 0)
