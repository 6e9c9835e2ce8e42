# ===========================================================================
# gen_cases.py : synthetic scenes and expected records for the testbench
# ===========================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import tvu_model as model

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
CASES = os.path.join(ROOT, 'tests', 'cases')

DEFAULT_CFG = (0x148, 0x100, 2)
ONE = 1 << 14
NOISE = 0.0004


# ---------------------------------------------------------------------------
# Scene
# ---------------------------------------------------------------------------

def rotation(yaw, pitch, roll):
    cy, sy = math.cos(yaw), math.sin(yaw)
    cp, sp = math.cos(pitch), math.sin(pitch)
    cr, sr = math.cos(roll), math.sin(roll)
    yaw_matrix = [[cy, 0, sy], [0, 1, 0], [-sy, 0, cy]]
    pitch_matrix = [[1, 0, 0], [0, cp, -sp], [0, sp, cp]]
    roll_matrix = [[cr, -sr, 0], [sr, cr, 0], [0, 0, 1]]
    return multiply(roll_matrix, multiply(pitch_matrix, yaw_matrix))


def multiply(left, right):
    return [[sum(left[i][k] * right[k][j] for k in range(3)) for j in range(3)] for i in range(3)]


def quantize(value, scale, width):
    return model.sat(int(round(value * scale)), width)


def trajectory_pose(t, speed=1.0):
    # world to camera: x_cam = R (X - c)
    r = rotation(0.02 * t + 0.04 * math.sin(0.5 * t), 0.02 * math.sin(0.3 * t), 0.01 * math.cos(0.4 * t))
    centre = [0.3 * t * speed, 0.05 * math.sin(0.7 * t), 0.15 * t * speed]
    translation = [-sum(r[i][j] * centre[j] for j in range(3)) for i in range(3)]
    entries = []
    for i in range(3):
        entries.extend(quantize(r[i][j], ONE, 18) for j in range(3))
        entries.append(quantize(translation[i], ONE, 18))
    return entries


def camera(entries, point):
    return [sum(entries[4 * i + j] * point[j] for j in range(3)) / ONE + entries[4 * i + 3] / ONE
            for i in range(3)]


def project(entries, point, rng, noise=NOISE, offset=0.0):
    x, y, z = camera(entries, point)
    u = x / z + rng.gauss(0, noise)
    v = y / z + rng.gauss(0, noise)
    if offset:
        angle = rng.uniform(0, 2 * math.pi)
        u += offset * math.cos(angle)
        v += offset * math.sin(angle)
    return quantize(u, ONE, 16), quantize(v, ONE, 16)


def visible(entries, point):
    x, y, z = camera(entries, point)
    return z > 1.0 and abs(x / z) < 1.5 and abs(y / z) < 1.5


def random_point(rng, poses):
    while True:
        depth = rng.uniform(3.0, 15.0)
        point = [depth * rng.uniform(-0.7, 0.7) + 1.5, depth * rng.uniform(-0.5, 0.5), depth + 1.0]
        if all(visible(entries, point) for entries in poses):
            return point


# ---------------------------------------------------------------------------
# Case streams
# ---------------------------------------------------------------------------

class Case:

    def __init__(self, name, cfg=DEFAULT_CFG, note='', release=False):
        self.name = name
        self.cfg = cfg
        self.note = note
        self.release = release
        self.frames = []
        self.poses = []
        self.obs_reserved = []
        self.pose_reserved = []

    def add_frame(self, observations, tag, reserved=0):
        self.frames.append((observations, tag))
        self.obs_reserved.append(reserved)

    def add_pose(self, entries, tag, reserved=0):
        self.poses.append((entries, tag))
        self.pose_reserved.append(reserved)


def obs_beats(case):
    beats = []
    for (observations, tag), reserved in zip(case.frames, case.obs_reserved):
        for index, (track, u, v) in enumerate(observations):
            filler = ((reserved * (index + 1)) & 0x7F) << 40
            beats.append(filler | (track << 32) | ((u & 0xFFFF) << 16) | (v & 0xFFFF))
        filler = 0
        if reserved:
            filler = ((reserved & 0x7F) << 40) | (0xA5 << 32) | (0x5A5A << 16) | (0x1230 & 0xFFF0)
        beats.append((1 << 47) | filler | (tag & 0xF))
    return beats


def pose_beats(case):
    beats = []
    for (entries, tag), reserved in zip(case.poses, case.pose_reserved):
        for beat in range(4):
            word = (reserved & 0xF) << 60
            word |= beat << 58
            word |= (tag & 0xF) << 54
            for index in range(3):
                word |= (entries[3 * beat + index] & 0x3FFFF) << (18 * index)
            beats.append(word)
    return beats


# ---------------------------------------------------------------------------
# Window start prediction
# ---------------------------------------------------------------------------

def window_starts(case, events):
    # Window starts counted from the first one, assuming beats without gaps.
    # Returns None when a frame or pose could still be arriving when the
    # previous window ends, because the start then depends on the testbench.
    starts = []
    frame_cost = 0
    pose_cost = 0
    for kind, frame_index, pose_index, count in events:
        if kind == 'drop_frame':
            frame_cost += len(case.frames[frame_index][0]) + 1 + model.SWEEP_CYCLES + 2
            continue
        if kind == 'drop_pose':
            pose_cost += 4 + 2
            continue
        frame_cost += len(case.frames[frame_index][0]) + 1 + 2
        pose_cost += 4 + 2
        if not starts:
            starts.append(0)
        else:
            ready = max(frame_cost, pose_cost) + 16
            if ready >= model.WINDOW_CYCLES:
                return None
            starts.append(starts[-1] + model.WINDOW_CYCLES)
        frame_cost = 0
        pose_cost = 0
    return starts


# ---------------------------------------------------------------------------
# Writer
# ---------------------------------------------------------------------------

def write_lines(path, values, digits, header=None):
    with open(path, 'w') as handle:
        if header:
            handle.write('// %s\n' % header)
        for value in values:
            handle.write('%0*x\n' % (digits, value))


# Files of the SEGMENTS cases say where they come from, in a comment line
# that $readmemh skips. The other cases carry no banner.
GENERATED = 'generated by model/gen_cases.py'
SEGMENTS = os.path.join(CASES, 'segments_windows')


def build(case):
    verifier = model.Verifier(case.cfg)
    records = verifier.run(case.frames, case.poses)
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    header = GENERATED if case.release else None

    observations = obs_beats(case)
    poses = pose_beats(case)
    packed = [model.pack_record(record) for record in records]
    write_lines(os.path.join(folder, 'cfg.hex'), case.cfg, 8, header)
    write_lines(os.path.join(folder, 'obs.hex'), observations, 12, header)
    write_lines(os.path.join(folder, 'pose.hex'), poses, 16, header)
    write_lines(os.path.join(folder, 'rec.hex'), packed, 32, header)
    write_lines(os.path.join(folder, 'count.hex'), [len(observations), len(poses), len(packed)], 8, header)

    # SEGMENTS after each window, which the bench compares as the windows end
    os.makedirs(SEGMENTS, exist_ok=True)
    write_lines(os.path.join(SEGMENTS, case.name + '.hex'), verifier.segments_after, 8,
                GENERATED + ', SEGMENTS after each window of ' + case.name)

    # predicted trk_valid transfer cycles
    starts = window_starts(case, verifier.events)
    cycle_path = os.path.join(folder, 'cycle.hex')
    if starts is not None:
        window_of = []
        for index, event in enumerate(e for e in verifier.events if e[0] == 'window'):
            window_of.extend([index] * event[3])
        cycles = [model.record_cycle(starts[window], record['track'], record['segment'])
                  for window, record in zip(window_of, records)]
        write_lines(cycle_path, cycles, 8, header)
    elif os.path.exists(cycle_path):
        os.remove(cycle_path)

    windows = len(verifier.windows)
    span = windows * model.WINDOW_CYCLES
    stats = ' '.join('%s=%d' % item for item in sorted(verifier.stats.items()))
    print('%-15s frames %2d  windows %2d  records %5d  dropped %d/%d  beats %5d/%3d  cycles ~%d  SEGMENTS %08x  %s'
          % (case.name, len(case.frames), windows, len(records), verifier.frames_dropped,
             verifier.poses_dropped, len(observations), len(poses), span,
             verifier.read(model.ADDR_SEGMENTS), stats))
    return {'name': case.name, 'frames': len(case.frames), 'windows': windows,
            'records': len(records), 'obs': len(observations), 'poses': len(poses),
            'cycles': span, 'timed': starts is not None, 'note': case.note}


# ---------------------------------------------------------------------------
# Track scenarios
# ---------------------------------------------------------------------------

def scene_observations(rng, poses, pattern, point=None, offset_range=(0.008, 0.02), noise=NOISE):
    # pattern: one letter a frame, i inlier, o outlier, m marginal, . absent
    if point is None:
        point = random_point(rng, poses)
    observations = []
    for entries, letter in zip(poses, pattern):
        if letter == '.':
            observations.append(None)
        elif letter == 'o':
            observations.append(project(entries, point, rng, noise, rng.uniform(*offset_range)))
        elif letter == 'm':
            observations.append(project(entries, point, rng, noise, rng.uniform(0.003, 0.007)))
        else:
            observations.append(project(entries, point, rng, noise))
    return observations


def track_stats(cfg, poses, observations):
    frames = [([(0, uv[0], uv[1])] if uv else [], index & 0xF) for index, uv in enumerate(observations)]
    pose_list = [(entries, index & 0xF) for index, entries in enumerate(poses)]
    verifier = model.Verifier(cfg, track_ids=[0])
    records = verifier.run(frames, pose_list)
    return verifier.stats, records


def fill_case(case, poses, tracks, tags=None, shuffle_seed=None):
    # tracks: track ID to one observation (or None) a frame
    tags = tags or [index & 0xF for index in range(len(poses))]
    rng = random.Random(shuffle_seed)
    for index, (entries, tag) in enumerate(zip(poses, tags)):
        frame = [(track, uv[0], uv[1]) for track, observations in sorted(tracks.items())
                 for uv in [observations[index]] if uv]
        if shuffle_seed is not None:
            rng.shuffle(frame)
        case.add_frame(frame, tag)
        case.add_pose(entries, tag)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_workload():
    rng = random.Random(101)
    poses = [trajectory_pose(t) for t in range(11)]
    tracks = {}
    for track in range(model.TRACKS):
        pattern = ''.join('o' if rng.random() < 0.01 else 'i' for _ in poses)
        tracks[track] = scene_observations(rng, poses, pattern)
    case = Case('workload', (DEFAULT_CFG[0], DEFAULT_CFG[1], 0),
                note='11 frames of 256 long tracks, sparse single outliers, SPLIT = 0')
    fill_case(case, poses, tracks, shuffle_seed=102)
    return case


def split_patterns(frames):
    patterns = []
    for length in range(1, 5):
        for start in range(1, frames - length):
            patterns.append('i' * start + 'o' * length + 'i' * (frames - start - length))
    return patterns


def case_splits(split, seed):
    rng = random.Random(seed)
    frames = 10
    poses = [trajectory_pose(t) for t in range(frames)]
    cfg = (DEFAULT_CFG[0], DEFAULT_CFG[1], split)
    tracks = {}
    patterns = split_patterns(frames)

    # two runs, absent slots inside and around runs
    for _ in range(40):
        first = rng.randrange(1, 4)
        second = rng.randrange(1, 4)
        gap = rng.randrange(1, 3)
        head = rng.randrange(1, 3)
        body = 'i' * head + 'o' * first + 'i' * gap + 'o' * second
        patterns.append((body + 'i' * frames)[:frames])
    for _ in range(30):
        pattern = list(rng.choice(patterns))
        for _ in range(rng.randrange(1, 3)):
            pattern[rng.randrange(frames)] = '.'
        patterns.append(''.join(pattern))

    track = 0
    for pattern in patterns:
        tracks[track] = scene_observations(rng, poses, pattern)
        track += 1

    # marginal observations after a run, kept when gate two bites a short segment
    wanted = {'gate2_4_3': 6, 'gate2_3_2': 6}
    found = dict.fromkeys(wanted, 0)
    attempts = 0
    while track < 200 and attempts < 3000 and any(found[key] < wanted[key] for key in wanted):
        attempts += 1
        suffix = ''.join(rng.choice('iimm') for _ in range(frames))
        pattern = ('i' * rng.randrange(2, 4) + 'o' * max(split, 1) + suffix)[:frames]
        observations = scene_observations(rng, poses, pattern, noise=3 * NOISE)
        stats, records = track_stats(cfg, poses, observations)
        hits = [key for key in wanted if stats.get(key) and found[key] < wanted[key]]
        if hits:
            for key in hits:
                found[key] += 1
            tracks[track] = observations
            track += 1

    # random patterns for the rest
    while track < model.TRACKS:
        letters = [rng.choice('iiiiioo.') for _ in range(frames)]
        tracks[track] = scene_observations(rng, poses, ''.join(letters))
        track += 1

    case = Case('splits%d' % split, cfg, 'SPLIT = %d, outlier runs of 1 to 4 in every window position' % split)
    fill_case(case, poses, tracks, shuffle_seed=seed + 1)
    return case


def case_small():
    rng = random.Random(301)
    poses = [trajectory_pose(t) for t in range(4)]
    tracks = {}
    patterns = ['iiii', 'iiio', 'iioi', 'oiii', '.iii', 'ii.i', 'iii.', 'ioii']
    for index in range(16):
        track = 3 + 13 * index
        tracks[track] = scene_observations(rng, poses, patterns[index % len(patterns)])
    case = Case('small', note='4 frames, 16 tracks')
    fill_case(case, poses, tracks)
    return case


def case_reuse():
    rng = random.Random(401)
    frames = 12
    poses = [trajectory_pose(t) for t in range(frames)]
    tracks = {}
    # A gap of LANES frames is the shortest reuse that the interface allows.
    gaps = (0, 1, 2, 3, model.LANES)
    for index in range(64):
        track = index * 4
        gap = gaps[index % len(gaps)]
        before = 2 + (index // len(gaps)) % 3
        old = scene_observations(rng, poses, 'i' * frames)
        new = scene_observations(rng, poses, 'i' * frames)
        observations = []
        for frame in range(frames):
            if frame < before:
                observations.append(old[frame])
            elif frame < before + gap:
                observations.append(None)
            else:
                observations.append(new[frame])
        tracks[track] = observations
    case = Case('reuse', note='track IDs reused for a new feature after a gap of 0 to 3 frames and of LANES frames')
    fill_case(case, poses, tracks)
    return case


def case_tags():
    rng = random.Random(501)
    frames = 9
    poses = [trajectory_pose(t, 0.8) for t in range(frames)]
    tracks = {}
    for index in range(48):
        pattern = ''.join('o' if rng.random() < 0.05 else 'i' for _ in range(frames))
        tracks[index * 5 + 1] = scene_observations(rng, poses, pattern)

    def frame_of(index):
        return [(track, uv[0], uv[1]) for track, observations in sorted(tracks.items())
                for uv in [observations[index]] if uv]

    spare = scene_observations(rng, poses, 'i' * frames)
    case = Case('tags', note='pose and frame drops, repeated pose, tag wrap, empty frame, reserved bits set')

    # window tags 13, 14, 15, 0, 1, 2, 3, 4 with drops between them
    case.add_frame(frame_of(0), 13, reserved=0x35)
    case.add_pose(poses[0], 12, reserved=0x9)        # older pose, dropped (d = 15)
    case.add_pose(poses[0], 13)

    case.add_frame(frame_of(1), 14)
    case.add_pose(poses[1], 14, reserved=0x6)
    case.add_pose(poses[1], 14)                      # repeated pose, dropped against frame 15 (d = 15)

    case.add_frame(frame_of(2), 15, reserved=0x51)
    case.add_pose(poses[2], 15)

    case.add_frame([(2, spare[3][0], spare[3][1])] + frame_of(3), 15)   # stale frame, dropped (d = 1)
    case.add_frame(frame_of(3), 0)
    case.add_pose(poses[3], 0)

    case.add_frame([], 1)                            # empty frame
    case.add_pose(poses[4], 1)

    case.add_frame(frame_of(5) + [(4, spare[5][0], spare[5][1])], 6)   # d = 7 against pose 13: frame dropped
    case.add_pose(poses[5], 13)                      # d = 8 against frame 5 below: pose dropped
    case.add_frame(frame_of(5), 5)
    case.add_pose(poses[5], 5)

    duplicate = frame_of(6)
    duplicate = duplicate[:10] + [(track, model.sat(u + 3000, 16), model.sat(v - 3000, 16)) for track, u, v in duplicate[:5]] + duplicate[10:]
    duplicate += [(track, u, v) for track, u, v in frame_of(6)[:5]]   # later beat of a track ID wins
    case.add_frame(duplicate, 6)
    case.add_pose(poses[6], 6)

    case.add_frame(frame_of(7), 7)
    case.add_pose(poses[7], 7)
    return case


def identity_pose(centre):
    entries = [ONE, 0, 0, 0, 0, ONE, 0, 0, 0, 0, ONE, 0]
    for row in range(3):
        entries[4 * row + 3] = quantize(-centre[row], ONE, 18)
    return entries


def affine_pose(scale, depth):
    return [scale, 0, 0, 0, 0, scale, 0, 0, 0, 0, 0, depth]


def limits_poses():
    turned = rotation(0.06, 0.02, 0.01)
    centre = [0.5, 0.1, 0.8]
    translation = [-sum(turned[i][j] * centre[j] for j in range(3)) for i in range(3)]
    oblique = []
    for i in range(3):
        oblique.extend(quantize(turned[i][j], ONE, 18) for j in range(3))
        oblique.append(quantize(translation[i], ONE, 18))
    return [
        identity_pose([0, 0, 0]),
        identity_pose([0, 0, 0.3]),
        identity_pose([0, 0, 0.6]),
        oblique,
        list(oblique),                 # identical camera, identical rays
        affine_pose(1024, ONE),        # depth exactly 1.0, residual in steps of one LSB of X
        affine_pose(64, 0x400),        # depth exactly MIN_DEPTH
        affine_pose(64, 0x3FF),        # one LSB below MIN_DEPTH
        [1024, 0, 0, 0, 0, 1024, 0, 0, 0, 0, 0, 0],   # zero depth row
        [-(1 << 17)] * 12,             # most negative entries, largest rows
    ]


def limits_observation(rng, entries, point, noise=NOISE):
    x, y, z = camera(entries, point)
    if entries[8:11] == [0, 0, 0] and entries[11] == 0:
        z = 1.0
    u = x / z + rng.gauss(0, noise)
    v = y / z + rng.gauss(0, noise)
    return quantize(u, ONE, 16), quantize(v, ONE, 16)


def limits_point(rng):
    depth = rng.uniform(3.0, 12.0)
    return [depth * rng.uniform(-0.5, 0.5), depth * rng.uniform(-0.4, 0.4), depth]


def boundary_search(cfg, poses, observations, target):
    # Find f5 observations that put the pass-one residual of frame 5 at exactly
    # target LSB of X in window 6; rne(u, 2) is all the rows see of u.
    frames = [([(0, uv[0], uv[1])] if uv else [], index) for index, uv in enumerate(observations[:5])]
    verifier = model.Verifier(cfg, track_ids=[0])
    verifier.run(frames, [(poses[index], index) for index in range(5)])
    base_u, base_v = observations[5]
    store = [list(entries) for entries in verifier.poses]
    store[verifier.m] = poses[5]
    words = [bank[0] for bank in verifier.banks]
    m = (verifier.m + 1) % (model.LANES + 1)
    for dv in sorted(range(-60, 61), key=abs):
        for du in range(-24, 25):
            u = base_u + 4 * du
            v = base_v + 4 * dv
            words[verifier.m] = model.bank_word(u, v)
            lanes_read, present, result, outlier = model.pass_one(words, store, m, cfg)
            ok, x, y, z = result
            if ok and 16 * model.rne(u, 2) - x == target and abs(16 * model.rne(v, 2) - y) < cfg[0] // 2:
                return u, v
    return None


def case_limits():
    rng = random.Random(601)
    cfg = DEFAULT_CFG
    poses = limits_poses()
    frames = len(poses)
    tracks = {}

    def observe(point, pattern, noise=NOISE):
        result = []
        for entries, letter in zip(poses, pattern):
            if letter == '.':
                result.append(None)
            elif letter == 'o':
                u, v = limits_observation(rng, entries, point, noise)
                result.append((model.sat(u + rng.choice([-1, 1]) * 700, 16), v))
            else:
                result.append(limits_observation(rng, entries, point, noise))
        return result

    # general tracks through every special frame
    for track in range(0, 96):
        letters = ''.join('o' if rng.random() < 0.08 else 'i' for _ in range(frames - 1)) + '.'
        tracks[track] = observe(limits_point(rng), letters)

    # residual threshold boundary, both signs, at and one LSB over
    track = 96
    for target in (cfg[0], -cfg[0], cfg[0] + 1, -cfg[0] - 1) * 3:
        for _ in range(20):
            observations = observe(limits_point(rng), 'iiiiii....')
            hit = boundary_search(cfg, poses, observations, target)
            if hit:
                observations[5] = hit
                tracks[track] = observations
                track += 1
                break

    # negative depth
    for track in range(120, 124):
        point = limits_point(rng)
        point[2] = -point[2]
        tracks[track] = observe(point, 'iiiii.....')

    # one observation
    for track, frame in zip(range(124, 128), (0, 3, 5, 6)):
        tracks[track] = [None] * frames
        tracks[track][frame] = limits_observation(rng, poses[frame], limits_point(rng))

    # two identical rays
    for track in range(128, 132):
        uv = limits_observation(rng, poses[3], limits_point(rng))
        tracks[track] = [None, None, None, uv, uv] + [None] * (frames - 5)

    # collinear cameras: point on the axis of travel, exact and a few LSB off
    for track, offset in zip(range(132, 140), (0, 0, 0, 0, 1, 2, 3, -2)):
        tracks[track] = [(offset, offset // 2), (offset, 0), (offset, -offset)] + [None] * (frames - 3)

    # far points near the Q11.12 limit
    for track in range(140, 160):
        depth = rng.uniform(1200.0, 3000.0)
        side = rng.choice([-1, 1])
        point = [side * rng.uniform(1600.0, 2400.0), rng.uniform(-300.0, 300.0), depth]
        tracks[track] = observe(point, 'iiiii.....', noise=0.0)

    # extreme rows in the last frame
    corners = [(-32768, -32768), (32767, 32767), (-32768, 32767), (32767, -32768)]
    for index, track in enumerate(range(160, 168)):
        observations = observe(limits_point(rng), 'iiiiiiiii.')
        observations[9] = corners[index % 4]
        tracks[track] = observations

    # the rest: outlier runs across the special frames
    for track in range(168, model.TRACKS):
        letters = ''.join(rng.choice('iiio.') for _ in range(frames - 1)) + '.'
        tracks[track] = observe(limits_point(rng), letters)

    case = Case('limits', cfg, 'depth, threshold and MIN_DEPTH boundaries, singular systems, far points, largest rows')
    fill_case(case, poses, tracks)
    return case


def cases_pose_reset():
    # One scene cut into the parts between two rst_n pulses, each pulse after a
    # frame end is accepted and before its pose is sent. After the first pulse
    # the source goes on with the next frame, so the late pose is dropped
    # against it (d = 15). After the second it sends the lost frame again, so
    # the pose pairs with it. Every part starts from clear banks.
    rng = random.Random(701)
    poses = [trajectory_pose(t, 0.9) for t in range(10)]
    tracks = {}
    for index in range(64):
        pattern = ''.join(rng.choice('iiiiiio.') for _ in poses)
        tracks[index * 4 + 1] = scene_observations(rng, poses, pattern)
    frames = [[(track, uv[0], uv[1]) for track, observations in sorted(tracks.items())
               for uv in [observations[index]] if uv] for index in range(len(poses))]

    parts = [
        ((0, 1, 2, 3), (0, 1, 2), 'frames 0 to 3 and poses 0 to 2, frame 3 waits at rst_n'),
        ((4, 5, 6, 7), (3, 4, 5, 6), 'pose 3 dropped against frame 4, frame 7 waits at rst_n'),
        ((7, 8, 9), (7, 8, 9), 'frame 7 sent again and paired with pose 7, then frames 8 and 9'),
    ]
    cases = []
    for number, (frame_list, pose_list, note) in enumerate(parts, 1):
        case = Case('pose_reset%d' % number, note=note)
        for index in frame_list:
            case.add_frame(frames[index], index)
        for index in pose_list:
            case.add_pose(poses[index], index)
        cases.append(case)
    return cases


def window_stats(cfg, poses, observations):
    # the rule events of the last window alone, as the difference of two runs
    last, records = track_stats(cfg, poses, observations)
    before, records = track_stats(cfg, poses[:-1], observations[:-1])
    return {key: last.get(key, 0) - before.get(key, 0) for key in last if last.get(key, 0) != before.get(key, 0)}


def cases_segments():
    # Tracks of six frames chosen by the rule events of the last window, where
    # the whole pattern is in the window. The same streams run with SPLIT = 2
    # and SPLIT = 0.
    rng = random.Random(801)
    frames = model.LANES
    poses = [trajectory_pose(t, 1.1) for t in range(frames)]
    cfg = (DEFAULT_CFG[0], DEFAULT_CFG[1], 2)
    wanted = [
        ('both dropped in pass one', ['iiooii', 'io.oii', 'ii.ooi'], 12,
         lambda events: events.get('split') == 1 and events.get('drop1') == 2),
        ('split, A dropped in pass one', ['iooiii', 'iooiim'], 6,
         lambda events: events.get('split') == 1 and events.get('drop1') == 1 and not events.get('drop2')),
        ('split, B dropped in pass one', ['iiiooi', 'miiooi'], 6,
         lambda events: events.get('split') == 1 and events.get('drop1') == 1 and not events.get('drop2')),
        ('split, B dropped in pass two', ['iooimm', 'ioomim', 'ioommi'], 6,
         lambda events: events.get('split') == 1 and events.get('drop2') == 1),
        # an outlier that pass one solves with moves the point that gate one uses
        ('no split, dropped in pass two', ['oimim.', 'imimo.', 'iomim.', 'miimo.'], 6,
         lambda events: not events.get('split') and events.get('drop2') == 1),
    ]

    tracks = {}
    track = 0
    for name, patterns, count, accept in wanted:
        found = 0
        attempts = 0
        while found < count and attempts < 4000:
            attempts += 1
            pattern = patterns[attempts % len(patterns)]
            observations = scene_observations(rng, poses, pattern, noise=3 * NOISE if 'm' in pattern else NOISE)
            if accept(window_stats(cfg, poses, observations)):
                tracks[track] = observations
                track += 1
                found += 1
        if found < count:
            raise RuntimeError('segments case: %d of %d tracks found for %s' % (found, count, name))

    # the rest: runs of every length, absent slots
    while track < model.TRACKS:
        letters = [rng.choice('iiiioo.') for _ in range(frames)]
        tracks[track] = scene_observations(rng, poses, ''.join(letters))
        track += 1

    cases = []
    for split, note in ((2, 'SPLIT = 2, both segments dropped at once, drops in pass one and two'),
                        (0, 'the streams of segments_split2 with SPLIT = 0')):
        case = Case('segments_split%d' % split, (cfg[0], cfg[1], split), note, release=True)
        fill_case(case, poses, tracks, shuffle_seed=802)
        cases.append(case)
    return cases


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    builders = [
        case_small,
        case_workload,
        lambda: case_splits(1, 211),
        lambda: case_splits(2, 221),
        lambda: case_splits(3, 231),
        case_limits,
        case_tags,
        case_reuse,
    ]
    summaries = [build(builder()) for builder in builders]
    summaries += [build(case) for case in cases_pose_reset()]
    summaries += [build(case) for case in cases_segments()]

    with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cases.txt'), 'w') as handle:
        handle.write('# ' + '=' * 75 + '\n')
        handle.write('# cases.txt : test cases written by gen_cases.py\n')
        handle.write('# ' + '=' * 75 + '\n')
        handle.write('# The hex files under tests/cases are generated by model/gen_cases.py.\n')
        handle.write('# Regenerate them with python3 model/gen_cases.py. Only the files of the\n')
        handle.write('# segments_* folders carry a banner, a comment line that names the\n')
        handle.write('# generator; segments_windows holds SEGMENTS after each window of every case.\n')
        handle.write('#\n')
        handle.write('# %-13s %6s %7s %7s %6s %5s %7s %5s  %s\n'
                     % ('case', 'frames', 'windows', 'records', 'obs', 'pose', 'cycles', 'timed', 'content'))
        for summary in summaries:
            handle.write('%-15s %6d %7d %7d %6d %5d %7d %5s  %s\n'
                         % (summary['name'], summary['frames'], summary['windows'], summary['records'],
                            summary['obs'], summary['poses'], summary['cycles'],
                            'yes' if summary['timed'] else 'no', summary['note']))


if __name__ == '__main__':
    main()
