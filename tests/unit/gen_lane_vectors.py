#!/usr/bin/env python3
# ===========================================================================
# gen_lane_vectors.py : event vectors for the lane testbench
# ===========================================================================
"""Writes the stimulus and expected results of tvu_lane_tb as timed events.

Every line is "cycle code a b c d e", cycle in decimal and the fields in hex.
The arithmetic follows the block specification, sections 3.1, 3.2 and 3.6.
"""

import argparse
import math
import random

# ---------------------------------------------------------------------------
# Event codes
# ---------------------------------------------------------------------------
WIN = 1
TRK = 2
PNT = 3
SEG = 4
FIN = 5
MEM = 6
POSE = 7
CHK_TERM = 10
CHK_PRESENT = 11
CHK_FLAG1 = 12
CHK_FLAG2 = 13
CHK_WRITE = 14
CHK_READ = 15
IGN_TERM = 16
END = 99

# ---------------------------------------------------------------------------
# Schedule, relative to the grid point
# ---------------------------------------------------------------------------
GRID = 72
AT_READ = 0
AT_PRESENT = 2
AT_TERM1 = 14
AT_TERM2 = 122
AT_FLAG1 = 113
AT_SEG = 117
AT_FLAG2 = 293
AT_FIN = 298
AT_WRITE = 299
AT_POINT = {1: 92, 2: 212, 3: 260}
LIFE = 300
PAIRS = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (0, 3), (1, 3), (2, 3)]

BAD = ""
COVER = {}


def cover(name):
    COVER[name] = COVER.get(name, 0) + 1


# ---------------------------------------------------------------------------
# Arithmetic
# ---------------------------------------------------------------------------
def rne(value, shift):
    if shift <= 0:
        return value
    quotient, remainder = divmod(value, 1 << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and (quotient & 1 or BAD == "rows")):
        quotient += 1
    return quotient


def sat(value, width):
    top = (1 << (width - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def rows(u, v, pose):
    a = [sat(rne(u * pose[8 + j] - (pose[j] << 14), 16), 18) for j in range(4)]
    b = [sat(rne(v * pose[8 + j] - (pose[4 + j] << 14), 16), 18) for j in range(4)]
    if max(abs(x) for x in a + b) >= (1 << 16):
        cover("row above 2^16")
    return a, b


def terms(a, b):
    return [a[i] * a[l] + b[i] * b[l] for i, l in PAIRS]


def scale(point):
    magnitude = max(abs(x) for x in point)
    k = 6
    for candidate in range(7):
        if magnitude < (1 << (17 + candidate)):
            k = candidate
            break
    if any(rne(x, k) == (1 << 17) for x in point):
        cover("Xs saturated")
    return k, [sat(rne(x, k), 18) for x in point]


def gate(pose, a, b, point, ok, thresh, min_depth):
    """True when the observation is an outlier."""
    if not ok:
        cover("gate ok=0")
        return True
    k, xs = scale(point)
    cover("gate k=%d" % k)
    h = 12 - k
    depth = sum(pose[8 + j] * xs[j] for j in range(3)) + (pose[11] << h)
    ra = sum(a[j] * xs[j] for j in range(3)) + (a[3] << h)
    rb = sum(b[j] * xs[j] for j in range(3)) + (b[3] << h)
    if depth <= 0:
        cover("gate D<=0")
        return True
    if (depth << k) < (min_depth << 14):
        cover("gate D below MIN_DEPTH")
        return True
    if (depth << k) == (min_depth << 14):
        cover("gate D at MIN_DEPTH")
    n = max(0, depth.bit_length() - 16)
    product = thresh * rne(depth, n)
    worst = max(abs(ra), abs(rb)) << 18
    cover("gate residual outlier" if worst > (product << n) else "gate inlier")
    if worst == (product << n):
        cover("gate residual at THRESH")
    if n > 0 and depth % (1 << n) == 1 << (n - 1):
        cover("gate D17 tie")
    if BAD == "ge":
        return (abs(ra) << 18) >= (product << n) or (abs(rb) << 18) >= (product << n)
    return (abs(ra) << 18) > (product << n) or (abs(rb) << 18) > (product << n)


def gate_bounds(pose, a, b, point, min_depth):
    """Threshold at which the residual test flips, and the depth limit."""
    k, xs = scale(point)
    h = 12 - k
    depth = sum(pose[8 + j] * xs[j] for j in range(3)) + (pose[11] << h)
    ra = sum(a[j] * xs[j] for j in range(3)) + (a[3] << h)
    rb = sum(b[j] * xs[j] for j in range(3)) + (b[3] << h)
    if depth <= 0:
        return None, None
    n = max(0, depth.bit_length() - 16)
    d17 = rne(depth, n)
    worst = max(abs(ra), abs(rb)) << 18
    # smallest thresh with thresh * d17 << n >= worst
    flip = -(-worst // (d17 << n))
    limit = (depth << k) >> 14
    return flip, limit


# ---------------------------------------------------------------------------
# Stimulus values
# ---------------------------------------------------------------------------
def q(value, frac, width):
    return sat(int(round(value * (1 << frac))), width)


def rotation(rng):
    ax, ay, az = (rng.uniform(-math.pi, math.pi) for _ in range(3))
    cx, sx, cy, sy, cz, sz = math.cos(ax), math.sin(ax), math.cos(ay), math.sin(ay), math.cos(az), math.sin(az)
    rx = [[1, 0, 0], [0, cx, -sx], [0, sx, cx]]
    ry = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    rz = [[cz, -sz, 0], [sz, cz, 0], [0, 0, 1]]

    def mul(p, r):
        return [[sum(p[i][t] * r[t][j] for t in range(3)) for j in range(3)] for i in range(3)]

    return mul(mul(rz, ry), rx)


def camera(rng):
    r = rotation(rng)
    t = [rng.uniform(-3, 3) for _ in range(3)]
    return r, t


def pose_entries(rng, cam, mode):
    if mode == "random":
        choice = [-(1 << 17), (1 << 17) - 1, 0, 1, -1]
        return [rng.choice(choice) if rng.random() < 0.1 else rng.randrange(-(1 << 17), 1 << 17)
                for _ in range(12)]
    r, t = cam
    return [q(r[i][j] if j < 3 else t[i], 14, 18) for i in range(3) for j in range(4)]


def world_point(rng, cam, far):
    r, t = cam
    depth = rng.uniform(0.3, 2.0) if not far else 2.0 ** rng.uniform(1, 11)
    x = rng.uniform(-1.5, 1.5) * depth
    y = rng.uniform(-1.5, 1.5) * depth
    local = [x - t[0], y - t[1], depth - t[2]]
    return [sum(r[i][j] * local[i] for i in range(3)) for j in range(3)]


def observe(rng, cam, world, noise):
    r, t = cam
    local = [sum(r[i][j] * world[j] for j in range(3)) + t[i] for i in range(3)]
    if abs(local[2]) < 1e-3:
        local[2] = 1e-3
    u = local[0] / local[2] + rng.gauss(0, noise)
    v = local[1] / local[2] + rng.gauss(0, noise)
    return q(u, 14, 16), q(v, 14, 16)


def random_point(rng):
    k = rng.randrange(7)
    top = 1 << (17 + k)
    point = []
    for _ in range(3):
        pick = rng.random()
        if pick < 0.1:
            x = top - 1
        elif pick < 0.2:
            x = -top + 1
        elif pick < 0.25:
            x = -top
        else:
            x = rng.randrange(-top, top)
        point.append(sat(x, 24))
    if rng.random() < 0.02:
        point[rng.randrange(3)] = -(1 << 23)
    return point


def fixed_point(world, rng, scale_noise):
    return [sat(int(round(c * 4096 + rng.gauss(0, scale_noise))), 24) for c in world]


def word(u, v, valid, flag):
    return ((u & 0xFFFF) << 18) | ((v & 0xFFFF) << 2) | (valid << 1) | flag


# ---------------------------------------------------------------------------
# Generator
# ---------------------------------------------------------------------------
class Bench:
    def __init__(self, rng, index, lanes):
        self.rng = rng
        self.index = index
        self.lanes = lanes
        self.events = []
        self.memory = [[0] * 256, [0] * 256]
        self.pose = [[0] * 12, [0] * 12]
        self.tracks = 0
        self.outliers = [0, 0]
        self.boundary = 0

    def emit(self, cycle, code, *fields):
        fields = list(fields) + [0] * (5 - len(fields))
        self.events.append((cycle, len(self.events), code, fields))

    def window(self, start, count, mode, gap_free):
        rng = self.rng
        m = rng.randrange(self.lanes + 1)
        high = 1 if self.index >= m else 0
        slot = (self.index - m) % self.lanes
        thresh = rng.choice([0x148, rng.randrange(1 << 16), rng.randrange(64), 0xFFFF, 0])
        min_depth = rng.choice([0x100, rng.randrange(1 << 16), rng.randrange(1 << 8), 0])

        # poses of both banks
        geometric = mode != "random"
        cams = [camera(rng), camera(rng)]
        cycle = start
        for bank in range(2):
            self.pose[bank] = pose_entries(rng, cams[bank], "geometric" if geometric else "random")
            for entry in range(12):
                self.emit(cycle, POSE, bank, entry, self.pose[bank][entry] & 0x3FFFF)
        cycle += 1

        # tracks of the window
        grid = []
        track_id = rng.randrange(8)
        for g in range(count):
            live = rng.random() < 0.85 or mode == "boundary"
            if not live:
                grid.append(None)
                continue
            grid.append(self.track(track_id, mode, cams, high))
            track_id += 1 + (rng.randrange(3) if rng.random() < 0.3 else 0)
            if track_id > 255:
                track_id = rng.randrange(4)

        # An axis track (point at the origin) puts both comparisons exactly on
        # their limits with P[2][3] = 1.0, and gives a rounding tie of D17
        # with an odd P[2][3] above 2.0.
        axis = None
        target = None
        if mode == "boundary" and rng.random() < 0.6:
            target = grid[0]
            tie = rng.random() < 0.4
            pose = self.pose[high]
            pose[3] = rng.randrange(-8000, 8000)
            pose[7] = rng.randrange(-8000, 8000)
            pose[11] = (rng.randrange(1 << 15) * 2 + 1 + (1 << 16)) if tie else 1 << 14
            for entry in (3, 7, 11):
                self.emit(cycle, POSE, high, entry, pose[entry] & 0x3FFFF)
            cycle += 1
            scale_a = rng.randrange(-4095, 4096)
            scale_b = rng.randrange(-abs(scale_a), abs(scale_a) + 1)
            if tie:
                target["words"][high] = word(rng.randrange(-4000, 4000), rng.randrange(-4000, 4000), 1, 0)
            else:
                target["words"][high] = word(pose[3] + 4 * scale_a, pose[7] + 4 * scale_b, 1, 0)
                axis = target
            target["load"] = True
            target["points"] = {kind: [0, 0, 0] for kind in (1, 2, 3)}
            target["ok"] = {kind: 1 for kind in (1, 2, 3)}
            target["seg"] = rng.choice([(1, 0), (0, 1)])
        if axis is not None:
            thresh = max(0, 16 * abs(scale_a) - rng.choice([0, 0, 1]))
            min_depth = rng.choice([4096, 4096, 4097, 0x100])
            self.boundary += 1

        # bank words, written before the window
        for entry in grid:
            if entry is None or not entry["load"]:
                continue
            for bank in range(2):
                self.emit(cycle, MEM, bank, entry["id"], entry["words"][bank])
                self.memory[bank][entry["id"]] = entry["words"][bank]
                cycle += 1

        # window start and configuration
        if gap_free is not None and cycle <= gap_free:
            cycle = gap_free
        cycle += rng.choice([0, 0, 1, 5])
        win = cycle
        pose = self.pose[high]

        # boundary windows move THRESH or MIN_DEPTH onto the edge of one track
        if mode == "boundary" and axis is None:
            chosen = target or rng.choice([e for e in grid if e is not None])
            stored = self.memory[high][chosen["id"]]
            u = signed(stored >> 18, 16)
            v = signed(stored >> 2, 16)
            a, b = rows(u, v, pose)
            flip, limit = gate_bounds(pose, a, b, chosen["points"][1], min_depth)
            if flip is not None and rng.random() < 0.7 and flip < (1 << 16):
                thresh = max(0, flip - rng.choice([0, 1]))
                self.boundary += 1
            elif limit is not None and limit < (1 << 16):
                min_depth = limit + rng.choice([0, 1])
                self.boundary += 1
        self.emit(win, WIN, m, thresh, min_depth)

        idle = []
        last_live = None
        last_base = None
        for g, entry in enumerate(grid):
            base = win + 3 + GRID * g
            last_base = base
            if entry is None:
                idle.append(base)
                continue
            self.grid_point(base, entry, pose, high, slot, thresh, min_depth)
            last_live = base
        return win, idle, last_base, last_live

    def track(self, track_id, mode, cams, high):
        rng = self.rng
        entry = {"id": track_id, "load": rng.random() < 0.9}
        far = rng.random() < 0.3
        world = world_point(rng, cams[high], far)
        words = []
        for bank in range(2):
            present = rng.random() < 0.85
            flag = 1 if rng.random() < 0.2 else 0
            if mode == "random" or rng.random() < 0.15:
                u = rng.randrange(-(1 << 15), 1 << 15)
                v = rng.randrange(-(1 << 15), 1 << 15)
                if rng.random() < 0.1:
                    u = rng.choice([-(1 << 15), (1 << 15) - 1])
            else:
                noise = 10 ** rng.uniform(-5, -1)
                u, v = observe(rng, cams[bank], world, noise)
            if present:
                words.append(word(u, v, 1, flag))
            elif rng.random() < 0.7:
                words.append(0)
            else:
                words.append(word(u, v, 0, flag))
        entry["words"] = words
        points = {}
        for kind in (1, 2, 3):
            if mode == "random" or rng.random() < 0.2:
                points[kind] = random_point(rng)
            else:
                points[kind] = fixed_point(world, rng, 10 ** rng.uniform(0, 3.5))
        entry["points"] = points
        entry["ok"] = {kind: 0 if rng.random() < 0.05 else 1 for kind in (1, 2, 3)}
        pick = rng.random()
        entry["seg"] = (1, 0) if pick < 0.45 else (0, 1) if pick < 0.75 else (0, 0) if pick < 0.95 else (1, 1)
        entry["keep"] = 1 if rng.random() < 0.7 else 0
        entry["member"] = 1 if rng.random() < 0.5 else 0
        return entry

    def grid_point(self, base, entry, pose, high, slot, thresh, min_depth):
        rng = self.rng
        live = entry is not None
        points = {}
        oks = {}
        for kind in (1, 2, 3):
            points[kind] = entry["points"][kind] if live else random_point(rng)
            oks[kind] = entry["ok"][kind] if live else rng.randrange(2)
            x, y, z = (c & 0xFFFFFF for c in points[kind])
            self.emit(base + AT_POINT[kind], PNT, kind, x, y, z, oks[kind])

        if live:
            self.tracks += 1
            stored = self.memory[high][entry["id"]]
            self.emit(base - 1, TRK, entry["id"])
            self.emit(base + AT_READ, CHK_READ, entry["id"])
        else:
            stored = 0
        present = (stored >> 1) & 1
        flag = stored & 1
        u = signed(stored >> 18, 16)
        v = signed(stored >> 2, 16)
        a, b = rows(u, v, pose)
        values = terms(a, b)
        self.emit(base + AT_PRESENT, CHK_PRESENT, present, flag)

        mask_a = present & (flag ^ 1)
        for k in range(9):
            value = values[k] & ((1 << 37) - 1) if live else (1 << 40)
            self.emit(base + AT_TERM1 + 2 * k, CHK_TERM, value, k, 0, mask_a, 0)

        if present:
            flag1 = 1 if gate(pose, a, b, points[1], oks[1], thresh, min_depth) else 0
        else:
            flag1 = 1
        self.emit(base + AT_FLAG1, CHK_FLAG1, flag1)

        seg_a, seg_b = entry["seg"] if live and present else (0, 0)
        if live:
            self.emit(base + AT_SEG, SEG, seg_a, seg_b)
        for k in range(9):
            value = values[k] & ((1 << 37) - 1) if live else (1 << 40)
            self.emit(base + AT_TERM2 + 2 * k, CHK_TERM, value, k, 1, seg_a, seg_b)

        if not present:
            flag2 = 1
        elif seg_a:
            flag2 = 1 if gate(pose, a, b, points[2], oks[2], thresh, min_depth) else 0
        elif seg_b:
            flag2 = 1 if gate(pose, a, b, points[3], oks[3], thresh, min_depth) else 0
        else:
            flag2 = 1
        self.emit(base + AT_FLAG2, CHK_FLAG2, flag2)
        if live and present:
            self.outliers[0] += flag1
            self.outliers[1] += flag2

        if live:
            keep = entry["keep"]
            member = entry["member"]
            self.emit(base + AT_FIN, FIN, keep, member)
            if slot == 0:
                written = 0
            elif keep and present:
                written = (stored & ~1) | (member ^ 1)
            else:
                written = stored
            self.emit(base + AT_WRITE, CHK_WRITE, entry["id"], written)
            self.memory[high][entry["id"]] = written

    def idle(self, bases, stop):
        """Grid points without a track, checked up to the next window start."""
        rng = self.rng
        for base in bases:
            for kind in (1, 2, 3):
                cycle = base + AT_POINT[kind]
                point = [c & 0xFFFFFF for c in random_point(rng)]
                self.emit(cycle, PNT, kind, *point, rng.randrange(2))
            checks = [(AT_PRESENT, CHK_PRESENT, (0, 0)), (AT_FLAG1, CHK_FLAG1, (1,)), (AT_FLAG2, CHK_FLAG2, (1,))]
            for offset, code, fields in checks:
                if base + offset <= stop:
                    self.emit(base + offset, code, *fields)
            for k in range(9):
                for offset, pass2 in ((AT_TERM1, 0), (AT_TERM2, 1)):
                    cycle = base + offset + 2 * k
                    if cycle <= stop:
                        self.emit(cycle, CHK_TERM, 1 << 40, k, pass2, 0, 0)
                    else:
                        self.emit(cycle, IGN_TERM)

    def finish(self):
        # points that would collide with a real point are dropped, a stray
        # point anywhere else must be ignored by the lane
        points = {}
        kept = []
        for event in sorted(self.events):
            cycle, order, code, fields = event
            if code == PNT:
                if cycle in points:
                    continue
                points[cycle] = True
            kept.append(event)
        self.events = kept


def generate(seed, index, lanes, windows, path):
    rng = random.Random(seed)
    bench = Bench(rng, index, lanes)

    # both banks start clear, as after the sweep that follows reset
    start = 20
    for bank in range(2):
        for addr in range(256):
            bench.emit(start, MEM, bank, addr, 0)
            start += 1
    gap_free = None
    pending = []
    last_base = None
    for number in range(windows):
        pick = rng.random()
        if number % 5 == 3:
            mode, count = "boundary", rng.randrange(1, 3)
        elif pick < 0.3:
            mode, count = "random", rng.randrange(1, 30)
        else:
            mode, count = "geometric", rng.randrange(1, 30)
        win, idle, base, last_live = bench.window(start, count, mode, gap_free)
        if last_base is not None:
            ghosts = list(range(last_base + GRID, win + 1, GRID))
            bench.idle(pending + ghosts, win)
        pending, last_base = idle, base
        if last_live is None:
            gap_free = base + 1
            start = base + 1
        else:
            gap_free = last_live + LIFE + 1
            start = last_live + LIFE
    end = last_base + LIFE + 3 * GRID
    bench.idle(pending + list(range(last_base + GRID, end + 1, GRID)), end)
    bench.emit(end + 1, END)
    bench.events = [e for e in bench.events if e[0] <= end + 1]
    bench.finish()
    with open(path, "w") as out:
        out.write("# tvu_lane_tb events, generated by gen_lane_vectors.py seed %d index %d\n" % (seed, index))
        for cycle, _, code, fields in bench.events:
            out.write("%d %d %s\n" % (cycle, code, " ".join("%x" % (f & ((1 << 64) - 1)) for f in fields)))
    return bench


def main():
    global BAD
    parser = argparse.ArgumentParser(description="lane testbench vectors")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--index", type=int, default=3)
    parser.add_argument("--lanes", type=int, default=8)
    parser.add_argument("--windows", type=int, default=60)
    parser.add_argument("--bad", default="", help="deliberately wrong reference: rows, ge")
    parser.add_argument("--out", default="lane_events.txt")
    parser.add_argument("--cover", action="store_true", help="print how often each case occurs")
    args = parser.parse_args()
    BAD = args.bad
    bench = generate(args.seed, args.index, args.lanes, args.windows, args.out)
    print("%d tracks, outliers gate one %d gate two %d, boundary windows %d"
          % (bench.tracks, bench.outliers[0], bench.outliers[1], bench.boundary))
    if args.cover:
        for name in sorted(COVER):
            print("  %-24s %d" % (name, COVER[name]))


if __name__ == "__main__":
    main()
