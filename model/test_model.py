# ===========================================================================
# test_model.py : self-checks of the track verifier model
# ===========================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tvu_model as model

results = {'passed': 0, 'failed': 0}


def check(name, condition, detail=''):
    if condition:
        results['passed'] += 1
    else:
        results['failed'] += 1
        print('FAIL %s %s' % (name, detail))


# ---------------------------------------------------------------------------
# Rounding
# ---------------------------------------------------------------------------

def test_rounding():
    check('rne ties', [model.rne(n, 1) for n in (5, 7, -3, -5, 4)] == [2, 4, -2, -2, 2])
    check('rne no tie', [model.rne(n, 2) for n in (5, 7, -5, -7)] == [1, 2, -1, -2])
    check('sat', [model.sat(x, 18) for x in (1 << 17, -(1 << 17) - 1, 5)] == [(1 << 17) - 1, -(1 << 17), 5])

    top = 1 << 23
    check('round24 exact', model.round24(3, 0) == (0, 3 << 22, -22))
    check('round24 tie down', model.round24((1 << 24) + 1, 0) == (0, top, 1))
    check('round24 tie up', model.round24((1 << 24) + 3, 0) == (0, top + 2, 1))
    check('round24 carry', model.round24((1 << 25) - 1, 4) == (0, top, 6))
    check('round24 negative', model.round24(-((1 << 24) + 3), 0) == (1, top + 2, 1))
    check('round24 zero', model.round24(0, 9)[1] == 0)
    check('fadd cancel', model.fsub(model.ffloat(12345), model.ffloat(12345))[1] == 0)


# ---------------------------------------------------------------------------
# Reciprocal and solve
# ---------------------------------------------------------------------------

def test_reciprocal():
    worst = 0.0
    for mantissa in range(1 << 23, 1 << 24, 251):
        n, e = model.fvalue(model.frecip((0, mantissa, -23)))
        worst = max(worst, abs(n * 2.0 ** e * mantissa * 2.0 ** -23 - 1.0))
    check('recip accuracy', worst < 2.0 ** -17, 'worst %.3g' % worst)

    n, e = model.fvalue(model.frecip(model.ffloat(3 << 40)))
    check('recip exponent', abs(n * 2.0 ** e * (3 << 40) - 1.0) < 2.0 ** -17)


def float_solve(sums):
    m00, m10, m11, m20, m21, m22, r0, r1, r2 = [s / 2.0 ** 24 for s in sums]
    matrix = [[m00, m10, m20, -r0], [m10, m11, m21, -r1], [m20, m21, m22, -r2]]
    for pivot in range(3):
        for row in range(pivot + 1, 3):
            factor = matrix[row][pivot] / matrix[pivot][pivot]
            matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[pivot])]
    solution = [0.0] * 3
    for row in (2, 1, 0):
        rest = sum(matrix[row][j] * solution[j] for j in range(row + 1, 3))
        solution[row] = (matrix[row][3] - rest) / matrix[row][row]
    return solution


def test_solve():
    rng = random.Random(7)
    worst = 0.0
    for _ in range(300):
        sums = [0] * 9
        for _ in range(8):
            a = [rng.randrange(-40000, 40000) for _ in range(4)]
            b = [rng.randrange(-40000, 40000) for _ in range(4)]
            sums = [s + t for s, t in zip(sums, model.terms(a, b))]
        ok, x, y, z = model.solve(sums)
        reference = float_solve(sums)
        if max(abs(c) for c in reference) > 1000:
            continue
        error = max(abs(c / 4096.0 - r) for c, r in zip((x, y, z), reference))
        worst = max(worst, error / max(1.0, max(abs(r) for r in reference)))
        check('solve ok', ok == 1)
    check('solve accuracy', worst < 2.0 ** -10, 'worst %.3g' % worst)

    # One ray is singular in exact arithmetic, but the reciprocal is always a
    # little low, so d3 stays slightly positive and the solve reports ok.
    single = model.terms([16384, 0, 4096, 0], [0, 16384, 4096, 0])
    check('solve one ray', model.solve(single)[0] == 1)
    check('solve singular', model.solve(model.terms([0, 16384, 0, 0], [0, 0, 16384, 0]))[0] == 0)
    check('solve zero', model.solve([0] * 9) == (0, 0, 0, 0))


# ---------------------------------------------------------------------------
# Gate
# ---------------------------------------------------------------------------

def test_gate():
    # affine camera at depth 1.0: outlier when |16 rne(u, 2) - X| > THRESH
    pose = [1024, 0, 0, 0, 0, 1024, 0, 0, 0, 0, 0, 1 << 14]
    point = (40000, 0, 0)
    for u, expected in ((10000, False), (10000 + 82, False), (10000 + 83, True), (10000 - 82, False)):
        a, b = model.rows(u, 0, pose)
        residual = 16 * model.rne(u, 2) - point[0]
        outlier = model.gate(point, 1, a, b, pose, 328, 0x100)
        check('gate threshold %d' % residual, outlier == expected)
    a, b = model.rows(10000, 0, pose)
    check('gate residual at threshold', model.gate((40000 - 328, 0, 0), 1, a, b, pose, 328, 0x100) is False)
    check('gate residual over threshold', model.gate((40000 - 329, 0, 0), 1, a, b, pose, 328, 0x100) is True)
    check('gate not ok', model.gate(point, 0, a, b, pose, 328, 0x100) is True)

    for depth, expected in ((0x400, False), (0x3FF, True), (0, True), (-0x400, True)):
        pose = [64, 0, 0, 0, 0, 64, 0, 0, 0, 0, 0, depth]
        a, b = model.rows(0, 0, pose)
        check('gate depth %x' % depth, model.gate((0, 0, 0), 1, a, b, pose, 328, 0x100) == expected)

    check('scale limit', model.scale_point((-(1 << 23), 0, 0)) == (6, [-(1 << 17), 0, 0]))
    check('scale round', model.scale_point(((1 << 23) - 1, 0, 0)) == (6, [(1 << 17) - 1, 0, 0]))


# ---------------------------------------------------------------------------
# Track rules
# ---------------------------------------------------------------------------

def segments(pattern, split):
    order = [s for s, letter in enumerate(pattern) if letter != '.']
    outlier = {s: pattern[s] == 'o' for s in order}
    return model.split_segments(order, outlier, split)


def test_segments():
    cases = [
        ('iiiiiiii', 2, [0, 1, 2, 3, 4, 5, 6, 7], []),
        ('ooiiiioo', 2, [2, 3, 4, 5], []),
        ('iiioiiii', 2, [0, 1, 2, 4, 5, 6, 7], []),
        ('iiioiiii', 1, [0, 1, 2], [4, 5, 6, 7]),
        ('iiiooiii', 2, [0, 1, 2], [5, 6, 7]),
        ('iiio.oii', 2, [0, 1, 2], [6, 7]),
        ('iiooiooi', 2, [0, 1], [7]),
        ('iooioooi', 3, [0, 3], [7]),
        ('iiiooiii', 0, [0, 1, 2, 5, 6, 7], []),
        ('oooooooo', 1, [], []),
        ('..i..i..', 1, [2, 5], []),
    ]
    for pattern, split, expected_a, expected_b in cases:
        result = segments(pattern, split)
        check('segments %s/%d' % (pattern, split), result == (expected_a, expected_b), str(result))


# The hand-made tracks below are drawn for a window of eight frames.
SIZE = 8


def track_words(observations, m):
    words = [0] * (SIZE + 1)
    poses = [[0] * 12 for _ in range(SIZE + 1)]
    for slot, (pose, u, v, flag) in observations.items():
        bank = model.slot_bank(slot, m, SIZE)
        words[bank] = model.bank_word(u, v, 1, flag)
        poses[bank] = pose
    return words, poses


def test_track():
    # cameras on a line across a point at (0.5, 0.25, 4)
    point = (0.5, 0.25, 4.0)
    observations = {}
    for slot in range(SIZE):
        shift = 0.2 * slot
        pose = [1 << 14, 0, 0, int(-shift * 16384), 0, 1 << 14, 0, 0, 0, 0, 1 << 14, 0]
        u = round((point[0] - shift) / point[2] * 16384)
        v = round(point[1] / point[2] * 16384)
        observations[slot] = (pose, u, v, 0)
    pose, u, v, flag = observations[3]
    observations[3] = (pose, u + 300, v, 0)

    m = 4
    words, poses = track_words(observations, m)
    records, new_words = model.verify_track(words, poses, m, (0x148, 0x100, 1), lanes=SIZE, track=9, tag=5)
    check('track records', [(r['segment'], r['mask'], r['count']) for r in records] == [(0, 0x07, 3), (1, 0xF0, 4)],
          str(records))
    check('track point', all(abs(r['x'] - 2048) < 8 and abs(r['z'] - 16384) < 64 for r in records))
    check('track slot 0 cleared', new_words[model.slot_bank(0, m, SIZE)] == 0)
    check('track outlier flagged', new_words[model.slot_bank(3, m, SIZE)] & 1 == 1)
    check('track member clear', new_words[model.slot_bank(5, m, SIZE)] & 1 == 0)
    check('track incoming untouched', new_words[m] == words[m])

    # one segment of three dropped: flags stay as stored
    short = {slot: observations[slot] for slot in (1, 2)}
    short[6] = (observations[6][0], observations[6][1], observations[6][2], 1)
    words, poses = track_words(short, m)
    records, new_words = model.verify_track(words, poses, m, (0x148, 0x100, 1), lanes=SIZE)
    check('track stored flag member', [r['mask'] for r in records] == [0x46] and new_words[model.slot_bank(6, m, SIZE)] & 1 == 0)

    # two observations: no segment, stored flags kept
    del short[1]
    short[2] = (short[2][0], short[2][1], short[2][2], 1)
    words, poses = track_words(short, m)
    records, new_words = model.verify_track(words, poses, m, (0x148, 0x100, 1), lanes=SIZE)
    check('track short', records == [] and new_words[model.slot_bank(2, m, SIZE)] == words[model.slot_bank(2, m, SIZE)])

    record = {'x': -5, 'y': 123456, 'z': -(1 << 23), 'mask': 0xA5, 'tag': 13, 'track': 201, 'segment': 1, 'count': 4}
    check('record pack', model.unpack_record(model.pack_record(record)) == record)
    check('record top zero', model.pack_record(record) >> 98 == 0)


# ---------------------------------------------------------------------------
# Segment counters
# ---------------------------------------------------------------------------

def line_track(pattern):
    # Outliers carry a stored flag, so that pass one solves on the inliers alone.
    point = (0.5, 0.25, 4.0)
    observations = {}
    for slot, letter in enumerate(pattern):
        if letter == '.':
            continue
        shift = 0.2 * slot
        pose = [1 << 14, 0, 0, int(-shift * 16384), 0, 1 << 14, 0, 0, 0, 0, 1 << 14, 0]
        u = round((point[0] - shift) / point[2] * 16384)
        v = round(point[1] / point[2] * 16384)
        if letter == 'o':
            observations[slot] = (pose, u + 300, v, 1)
        else:
            observations[slot] = (pose, u, v, 0)
    return observations


def count_track(pattern, split, start=(0, 0)):
    counters = model.Counters()
    counters.count('tracks_split', start[0])
    counters.count('segments_dropped', start[1])
    words, poses = track_words(line_track(pattern), 4)
    records, new_words = model.verify_track(words, poses, 4, (0x148, 0x100, split), lanes=SIZE, counters=counters)
    return counters['tracks_split'], counters['segments_dropped'], len(records)


def test_counters():
    cases = [
        ('iiooii..', 2, (1, 2, 0)),      # both segments dropped in pass one
        ('iiooii..', 0, (0, 0, 1)),
        ('iiooii..', 3, (0, 0, 1)),
        ('iiioiiii', 1, (1, 0, 2)),
        ('iiioiiii', 2, (0, 0, 1)),
        ('ioooiiii', 2, (1, 1, 1)),      # segment A of one inlier dropped
        ('iiiooioo', 2, (1, 1, 1)),      # segment B of one inlier dropped
        ('iio.oiii', 2, (1, 1, 1)),      # absent slot inside the run
        ('ii......', 2, (0, 1, 0)),
        ('ii....oo', 0, (0, 1, 0)),      # SPLIT = 0 drops segment A alone
        ('oooo....', 1, (0, 0, 0)),      # no inlier, no segment
        ('........', 1, (0, 0, 0)),
    ]
    for pattern, split, expected in cases:
        result = count_track(pattern, split)
        check('counters %s/%d' % (pattern, split), result == expected, str(result))

    check('counters wrap', count_track('iiooii..', 2, (0xFFFF, 0xFFFF)) == (0, 1, 0))

    # Segment A passes gate one against the point of all inliers, and its own
    # point in pass two moves one member out of the gate.
    observations = line_track('iiiooiii')
    for slot, offset in ((1, 100), (2, -60)):
        pose, u, v, flag = observations[slot]
        observations[slot] = (pose, u + offset, v, flag)
    words, poses = track_words(observations, 4)
    counters = model.Counters()
    stats = {}
    records, new_words = model.verify_track(words, poses, 4, (0x148, 0x100, 2), lanes=SIZE, stats=stats,
                                            counters=counters)
    check('counters pass two', (counters['tracks_split'], counters['segments_dropped'], len(records)) == (1, 1, 1)
          and stats.get('drop2') == 1 and 'drop1' not in stats, str((counters.values, stats)))

    # Every segment with an inlier after the first gate gives a record or is dropped.
    rng = random.Random(17)
    for _ in range(200):
        pattern = ''.join(rng.choice('iiio.') for _ in range(SIZE))
        split = rng.randrange(4)
        observations = line_track(pattern)
        for slot in observations:
            pose, u, v, flag = observations[slot]
            observations[slot] = (pose, u + rng.randrange(-40, 41), v, flag)
        words, poses = track_words(observations, 4)
        cfg = (0x148, 0x100, split)
        lanes_read, present, result, outlier = model.pass_one(words, poses, 4, cfg, SIZE)
        segment_a, segment_b = model.split_segments(present, outlier, split)
        counters = model.Counters()
        records, new_words = model.verify_track(words, poses, 4, cfg, lanes=SIZE, counters=counters)
        entered = (1 if segment_a else 0) + (1 if segment_b else 0)
        check('counters balance %s/%d' % (pattern, split), entered == len(records) + counters['segments_dropped'])


# ---------------------------------------------------------------------------
# Banks and pairing
# ---------------------------------------------------------------------------

def test_window():
    check('bank map', [model.slot_bank(s, 1, SIZE) for s in range(8)] == [2, 3, 4, 5, 6, 7, 8, 0])
    check('bank map wrap', [model.slot_bank(s, 8, SIZE) for s in range(8)] == [0, 1, 2, 3, 4, 5, 6, 7])

    pose = [1 << 14, 0, 0, 0, 0, 1 << 14, 0, 0, 0, 0, 1 << 14, 0]
    frames = [([], 3), ([], 4), ([], 9), ([], 10)]
    poses = [(pose, 2), (pose, 3), (pose, 5), (pose, 10)]
    verifier = model.Verifier((0x148, 0x100, 2), track_ids=[0])
    verifier.run(frames, poses)
    kinds = [event[0] for event in verifier.events]
    check('pairing', kinds == ['drop_pose', 'window', 'drop_frame', 'drop_pose', 'drop_frame', 'window'], str(kinds))
    check('pairing tags', [window[0] for window in verifier.windows] == [3, 10])
    check('pairing status', verifier.read(model.ADDR_STATUS) == 0x00020201, '%08x' % verifier.read(model.ADDR_STATUS))
    check('counts', verifier.read(model.ADDR_COUNTS) == 0x00000002)
    check('segments empty', verifier.read(model.ADDR_SEGMENTS) == 0 and verifier.segments_after == [0, 0])
    check('id', verifier.read(model.ADDR_ID) == 0x54560602 and verifier.read(model.ADDR_ID | 3) == 0x54560602)
    check('unmapped', verifier.read(0x01C) is None and verifier.read(0xFFC) is None)
    check('window cycles', model.WINDOW_CYCLES == 18664)
    check('record cycle', model.record_cycle(100, 2, 1) == 100 + 4 + 144 + 297 + 2)


def main():
    if '--corrupt' in sys.argv:
        # deliberately wrong seed, to show that the reciprocal check catches it
        model.RECIP_TABLE[37] += 40
    test_rounding()
    test_reciprocal()
    test_solve()
    test_gate()
    test_segments()
    test_track()
    test_counters()
    test_window()
    print('%d passed, %d failed' % (results['passed'], results['failed']))
    return 1 if results['failed'] else 0


if __name__ == '__main__':
    sys.exit(main())
