#!/usr/bin/env python3
# ===========================================================================
# gen_solver_vectors.py : solver testbench vectors from the reference model
# ===========================================================================
"""Writes tests/cases/solver/<case>.txt for tvu_solver_tb.sv.

Each line is one grid point of the track stream, in hexadecimal:
gap, check, the nine pass-one sums, the nine segment A sums, the nine
segment B sums, then ok, X, Y, Z for pass one, segment A and segment B.
The gap counts cycles from the previous grid point. A gap other than 72
starts a new window at gap - 4 after the previous grid point, and the
testbench drops the older stream from there. Points of grid points with
check 0 are not compared.
"""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tvu_model as model  # noqa: E402

SUM_MAX = (1 << 39) - 1
SUM_MIN = -(1 << 39)


def clamp_sum(value):
    return max(SUM_MIN, min(SUM_MAX, value))


def quantize(value, fraction, width):
    return model.sat(int(round(value * (1 << fraction))), width)


# ---------------------------------------------------------------------------
# Sum sources
# ---------------------------------------------------------------------------

def rotation(rng, spread):
    ax, ay, az = (rng.uniform(-spread, spread) for _ in range(3))
    cx, sx, cy, sy, cz, sz = math.cos(ax), math.sin(ax), math.cos(ay), math.sin(ay), math.cos(az), math.sin(az)
    rx = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    ry = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    rz = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]

    def mul(p, q):
        return [[sum(p[i][k] * q[k][j] for k in range(3)) for j in range(3)] for i in range(3)]
    return mul(rz, mul(ry, rx))


def lane_terms(rng, point, noise, spread=0.4):
    # one observation of the point from a random camera
    while True:
        rot = rotation(rng, spread)
        depth = rng.uniform(1.5, 6.0)
        cam = [rng.uniform(-1.2, 1.2) * depth, rng.uniform(-1.2, 1.2) * depth, depth]
        rx = [sum(rot[i][j] * point[j] for j in range(3)) for i in range(3)]
        trans = [cam[i] - rx[i] for i in range(3)]
        if all(abs(t) < 7.5 for t in trans):
            break
    pose = []
    for r in range(3):
        for c in range(3):
            pose.append(quantize(rot[r][c], 14, 18))
        pose.append(quantize(trans[r], 14, 18))
    u = quantize(cam[0] / cam[2] + rng.gauss(0, noise), 14, 16)
    v = quantize(cam[1] / cam[2] + rng.gauss(0, noise), 14, 16)
    a, b = model.rows(u, v, pose)
    return model.terms(a, b)


def add_terms(lanes):
    return [sum(t[k] for t in lanes) for k in range(9)]


def real_sums(rng):
    point = [rng.uniform(-3, 3) for _ in range(3)]
    noise = rng.choice([0.0, 1e-4, 1e-3, 1e-2])
    lanes = [lane_terms(rng, point, noise) for _ in range(8)]
    count = rng.randint(3, 8)
    first = rng.sample(range(8), count)
    split = rng.randint(0, count)
    seg_a = first[:split] if split >= 3 else first
    seg_b = first[split:] if count - split >= 3 else []
    return add_terms([lanes[i] for i in first]), add_terms([lanes[i] for i in seg_a]), add_terms([lanes[i] for i in seg_b])


def random_sum(rng):
    bits = rng.randint(0, 40)
    value = rng.getrandbits(bits) if bits else 0
    if rng.random() < 0.5:
        value = -value
    return clamp_sum(value)


def extreme_sums(rng):
    sums = []
    for k in range(9):
        choice = rng.random()
        if choice < 0.15:
            sums.append(rng.choice([SUM_MAX, SUM_MIN, SUM_MAX - 1, SUM_MIN + 1, 1, -1, 0]))
        else:
            sums.append(random_sum(rng))
    if rng.random() < 0.7:
        for k in (0, 2, 5):
            sums[k] = abs(sums[k]) if sums[k] != SUM_MIN else SUM_MAX
    return sums


def singular_sums(rng):
    kind = rng.randint(0, 4)
    point = [rng.uniform(-3, 3) for _ in range(3)]
    if kind == 0:
        return [0] * 9
    if kind == 1:
        # one row
        a = [rng.randint(-(1 << 17), (1 << 17) - 1) for _ in range(4)]
        return [a[i] * a[l] for i, l in model.TERM_PAIRS]
    if kind == 2:
        # one observation, rank two
        return add_terms([lane_terms(rng, point, 0.0)])
    if kind == 3:
        # near-parallel rays
        base = lane_terms(rng, point, 0.0, spread=0.0)
        other = lane_terms(random.Random(rng.random()), point, 1e-5, spread=0.0)
        return add_terms([base, base, other])
    # negative pivot
    sums = real_sums(rng)[0]
    pick = rng.choice([0, 2, 5])
    sums[pick] = clamp_sum(-abs(sums[pick]) - rng.randint(0, 1 << 20))
    return sums


def saturating_sums(rng):
    sums = real_sums(rng)[0]
    scale = rng.randint(4, 30)
    for k in (6, 7, 8):
        sums[k] = clamp_sum(sums[k] << scale)
    return sums


def tie_sums(rng):
    # few set bits give exact halves in the conversion and the operations
    sums = []
    for k in range(9):
        top = rng.randint(25, 38)
        value = (1 << top) | (rng.getrandbits(4) << (top - 24)) | (1 << (top - 25))
        if rng.random() < 0.5:
            value |= 1 << rng.randint(0, top - 26) if top > 26 else 0
        if rng.random() < 0.3:
            value = 1 << rng.randint(0, 39)
        sums.append(clamp_sum(value if rng.random() < 0.7 else -value))
    for k in (0, 2, 5):
        sums[k] = clamp_sum(abs(sums[k]))
    return sums


SOURCES = {
    "real": lambda rng: real_sums(rng),
    "extreme": lambda rng: (extreme_sums(rng), extreme_sums(rng), extreme_sums(rng)),
    "singular": lambda rng: (singular_sums(rng), singular_sums(rng), singular_sums(rng)),
    "saturate": lambda rng: (saturating_sums(rng), saturating_sums(rng), saturating_sums(rng)),
    "ties": lambda rng: (tie_sums(rng), tie_sums(rng), tie_sums(rng)),
}


# ---------------------------------------------------------------------------
# Stream
# ---------------------------------------------------------------------------

def hex_sum(value):
    return "%010x" % (value & ((1 << 40) - 1))


def hex_point(value):
    return "%06x" % (value & ((1 << 24) - 1))


def line(gap, check, sums):
    fields = ["%x" % gap, "%x" % check]
    for group in sums:
        assert all(SUM_MIN <= s <= SUM_MAX for s in group)
    for group in sums:
        fields.extend(hex_sum(s) for s in group)
    for group in sums:
        ok, x, y, z = model.solve(group)
        fields.extend(["%x" % ok, hex_point(x), hex_point(y), hex_point(z)])
    return " ".join(fields)


def write_case(path, rng, mix, tracks, windows):
    lines = []
    names = sorted(mix)
    weights = [mix[n] for n in names]
    per_window = max(1, tracks // windows)
    gap = 20
    for index in range(tracks):
        name = rng.choices(names, weights)[0]
        lines.append(line(gap, 1, SOURCES[name](rng)))
        gap = 72
        if (index + 1) % per_window == 0 and index + 1 < tracks:
            # idle grid points, then a new window off the old grid
            for _ in range(4):
                lines.append(line(72, 0, ([0] * 9, [0] * 9, [0] * 9)))
            gap = 72 + rng.randint(17, 100)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--tracks", type=int, default=150, help="tracks per case")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "solver"))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    cases = {
        "real": ({"real": 1}, 4),
        "extreme": ({"extreme": 1}, 2),
        "mixed": ({"real": 3, "extreme": 2, "singular": 2, "saturate": 1, "ties": 2}, 6),
        "ties": ({"ties": 1}, 1),
    }
    for number, (name, (mix, windows)) in enumerate(sorted(cases.items())):
        rng = random.Random(args.seed * 1000 + number)
        count = write_case(os.path.join(args.out, name + ".txt"), rng, mix, args.tracks, windows)
        print("%s: %d grid points" % (name, count))


if __name__ == "__main__":
    main()
