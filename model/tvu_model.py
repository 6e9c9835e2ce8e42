# ===========================================================================
# tvu_model.py : bit-exact reference model of the track verifier
# ===========================================================================

LANES = 6
TRACKS = 256

# ---------------------------------------------------------------------------
# Integer helpers
# ---------------------------------------------------------------------------

def rne(n, s):
    if s <= 0:
        return n << -s
    quotient = n >> s
    remainder = n - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, x))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ---------------------------------------------------------------------------
# Solver float
# ---------------------------------------------------------------------------

ZERO = (0, 0, 0)


def round24(n, e):
    if n == 0:
        return ZERO
    sign = 1 if n < 0 else 0
    magnitude = -n if sign else n
    bits = magnitude.bit_length()
    if bits <= 24:
        return (sign, magnitude << (24 - bits), e - (24 - bits))
    mantissa = rne(magnitude, bits - 24)
    exponent = e + (bits - 24)
    if mantissa == 1 << 24:
        mantissa = 1 << 23
        exponent += 1
    return (sign, mantissa, exponent)


def fvalue(x):
    sign, mantissa, exponent = x
    return (-mantissa if sign else mantissa), exponent


def ffloat(s):
    return round24(s, 0)


def fneg(x):
    sign, mantissa, exponent = x
    if mantissa == 0:
        return ZERO
    return (1 - sign, mantissa, exponent)


def fmul(x, y):
    nx, ex = fvalue(x)
    ny, ey = fvalue(y)
    return round24(nx * ny, ex + ey)


def fadd(x, y):
    nx, ex = fvalue(x)
    ny, ey = fvalue(y)
    if nx == 0:
        return round24(ny, ey)
    if ny == 0:
        return round24(nx, ex)
    base = min(ex, ey)
    return round24((nx << (ex - base)) + (ny << (ey - base)), base)


def fsub(x, y):
    return fadd(x, fneg(y))


def recip_seed(index):
    # 2^22 / (256 + index + 0.5) rounded half up, in integers
    divisor = 2 * (256 + index) + 1
    return (2 ** 24 + divisor) // (2 * divisor)


RECIP_TABLE = [recip_seed(index) for index in range(256)]


def frecip(d):
    sign, mantissa, exponent = d
    if mantissa == 0 or sign:
        # only positive pivots reach the reciprocal; the solve is singular otherwise
        return ZERO
    seed = RECIP_TABLE[(mantissa >> 15) - 256]
    product = mantissa * seed
    correction = (1 << 38) - product
    return round24(seed * correction, -74 - exponent)


def fpositive(x):
    return x[1] != 0 and x[0] == 0


def to_fixed(x):
    n, e = fvalue(x)
    return sat(rne(n, -(e + 12)), 24)


def to_real(x):
    n, e = fvalue(x)
    return n * 2.0 ** e


# ---------------------------------------------------------------------------
# Solve
# ---------------------------------------------------------------------------

def solve(sums):
    m00, m10, m11, m20, m21, m22, r0, r1, r2 = [ffloat(s) for s in sums]

    # factor
    q10 = fmul(m10, m10)
    q20 = fmul(m20, m20)
    p21 = fmul(m20, m10)
    i1 = frecip(m00)
    d2 = fsub(m11, fmul(q10, i1))
    t21 = fsub(m21, fmul(p21, i1))
    e3 = fsub(m22, fmul(q20, i1))
    l10 = fmul(m10, i1)
    l20 = fmul(m20, i1)
    i2 = frecip(d2)
    s2 = fmul(t21, t21)
    d3 = fsub(e3, fmul(s2, i2))
    l21 = fmul(t21, i2)
    i3 = frecip(d3)

    if not (fpositive(m00) and fpositive(d2) and fpositive(d3)):
        return (0, 0, 0, 0)

    # substitute
    y1 = fsub(fmul(l10, r0), r1)
    y2 = fsub(fsub(fmul(l20, r0), r2), fmul(l21, y1))
    z0 = fmul(fneg(r0), i1)
    z1 = fmul(y1, i2)
    w1 = fmul(l21, y2)
    x2 = fmul(y2, i3)
    x1 = fsub(z1, fmul(w1, i3))
    x0 = fsub(fsub(z0, fmul(l20, x2)), fmul(l10, x1))

    return (1, to_fixed(x0), to_fixed(x1), to_fixed(x2))


# ---------------------------------------------------------------------------
# Lane arithmetic
# ---------------------------------------------------------------------------

TERM_PAIRS = [(0, 0), (1, 0), (1, 1), (2, 0), (2, 1), (2, 2), (0, 3), (1, 3), (2, 3)]


def rows(u, v, pose):
    a = []
    b = []
    for j in range(4):
        a.append(sat(rne(u * pose[8 + j] - (pose[j] << 14), 16), 18))
        b.append(sat(rne(v * pose[8 + j] - (pose[4 + j] << 14), 16), 18))
    return a, b


def terms(a, b):
    return [a[i] * a[l] + b[i] * b[l] for i, l in TERM_PAIRS]


def scale_point(point):
    # X = -2^23 fits no k up to 6, so k stops at 6 and the clamp takes it
    k = 0
    while k < 6 and not all(abs(c) < (1 << (17 + k)) for c in point):
        k += 1
    return k, [sat(rne(c, k), 18) for c in point]


def gate(point, ok, a, b, pose, thresh, min_depth):
    if not ok:
        return True
    k, scaled = scale_point(point)
    h = 12 - k

    depth = sum(pose[8 + j] * scaled[j] for j in range(3)) + (pose[11] << h)
    residual_a = sum(a[j] * scaled[j] for j in range(3)) + (a[3] << h)
    residual_b = sum(b[j] * scaled[j] for j in range(3)) + (b[3] << h)

    if depth <= 0:
        return True
    if (depth << k) < (min_depth << 14):
        return True
    shift = max(0, depth.bit_length() - 16)
    limit = (thresh * rne(depth, shift)) << shift
    if abs(residual_a) << 18 > limit:
        return True
    if abs(residual_b) << 18 > limit:
        return True
    return False


# ---------------------------------------------------------------------------
# Bank words and records
# ---------------------------------------------------------------------------

def bank_word(u, v, valid=1, flag=0):
    return ((u & 0xFFFF) << 18) | ((v & 0xFFFF) << 2) | (valid << 1) | flag


def word_fields(word):
    return signed(word >> 18, 16), signed(word >> 2, 16), (word >> 1) & 1, word & 1


def lane_bank(lane, m):
    return lane if lane < m else lane + 1


def slot_bank(slot, m, lanes=LANES):
    return lane_bank((m + slot) % lanes, m)


def pack_record(record):
    value = record['x'] & 0xFFFFFF
    value |= (record['y'] & 0xFFFFFF) << 24
    value |= (record['z'] & 0xFFFFFF) << 48
    value |= (record['mask'] & 0x1FF) << 72
    value |= (record['tag'] & 0xF) << 81
    value |= (record['track'] & 0xFF) << 85
    value |= (record['segment'] & 1) << 93
    value |= (record['count'] & 0xF) << 94
    return value


def unpack_record(value):
    return {
        'x': signed(value, 24),
        'y': signed(value >> 24, 24),
        'z': signed(value >> 48, 24),
        'mask': (value >> 72) & 0x1FF,
        'tag': (value >> 81) & 0xF,
        'track': (value >> 85) & 0xFF,
        'segment': (value >> 93) & 1,
        'count': (value >> 94) & 0xF,
    }


# ---------------------------------------------------------------------------
# Track rules
# ---------------------------------------------------------------------------

def split_segments(order, outlier, split):
    inliers = [s for s in order if not outlier[s]]
    if not inliers:
        return [], []
    kept = [s for s in order if inliers[0] <= s <= inliers[-1]]

    # outlier runs between two inliers
    runs = []
    start = None
    for index, s in enumerate(kept):
        if outlier[s]:
            if start is None:
                start = index
        elif start is not None:
            runs.append((start, index))
            start = None
    qualifying = [(low, high) for low, high in runs if split and high - low >= split]

    if not qualifying:
        return inliers, []
    first = qualifying[0][0]
    last = qualifying[-1][1]
    segment_a = [s for s in kept[:first] if not outlier[s]]
    segment_b = [s for s in kept[last:] if not outlier[s]]
    return segment_a, segment_b


def read_lanes(words, poses, m, lanes=LANES):
    lanes_read = {}
    for slot in range(lanes):
        bank = slot_bank(slot, m, lanes)
        u, v, valid, flag = word_fields(words[bank])
        if valid:
            a, b = rows(u, v, poses[bank])
            lanes_read[slot] = {'flag': flag, 'pose': poses[bank], 'a': a, 'b': b, 'terms': terms(a, b)}
    return lanes_read


def solve_mask(lanes_read, members):
    return solve([sum(lanes_read[s]['terms'][k] for s in members) for k in range(9)])


def gate_lanes(lanes_read, members, result, cfg):
    ok, x, y, z = result
    return {s: gate((x, y, z), ok, lanes_read[s]['a'], lanes_read[s]['b'], lanes_read[s]['pose'], cfg[0], cfg[1])
            for s in members}


def pass_one(words, poses, m, cfg, lanes=LANES):
    lanes_read = read_lanes(words, poses, m, lanes)
    present = sorted(lanes_read)
    result = solve_mask(lanes_read, [s for s in present if not lanes_read[s]['flag']])
    return lanes_read, present, result, gate_lanes(lanes_read, present, result, cfg)


def verify_track(words, poses, m, cfg, lanes=LANES, track=0, tag=0, stats=None, counters=None):
    thresh, min_depth, split = cfg
    lanes_read, present, result, outlier = pass_one(words, poses, m, cfg, lanes)

    # truncation, split and drop
    segment_a, segment_b = split_segments(present, outlier, split)
    if counters is not None:
        # segment B holds inliers exactly when some run qualifies
        counters.count('tracks_split', 1 if segment_b else 0)
        counters.count('segments_dropped', sum(1 for segment in (segment_a, segment_b) if 0 < len(segment) < 3))
    if stats is not None:
        if present and not result[0]:
            stats['singular'] = stats.get('singular', 0) + 1
        if any(abs(c) >= (1 << 23) - 1 for c in result[1:]):
            stats['saturated'] = stats.get('saturated', 0) + 1
        if segment_b:
            stats['split'] = stats.get('split', 0) + 1
    segments = []
    for segment in (segment_a, segment_b):
        if len(segment) < 3:
            if segment and stats is not None:
                stats['drop1'] = stats.get('drop1', 0) + 1
            segment = []
        segments.append(segment)

    # pass two
    kept = []
    for kind, segment in enumerate(segments):
        ok, x, y, z = solve_mask(lanes_read, segment)
        flags = gate_lanes(lanes_read, segment, (ok, x, y, z), cfg)
        members = [s for s in segment if not flags[s]]
        if stats is not None and len(members) < len(segment):
            key = 'gate2_%d_%d' % (len(segment), len(members))
            stats[key] = stats.get(key, 0) + 1
        if len(members) >= 3:
            kept.append((kind, members, x, y, z))
        elif segment:
            if stats is not None:
                stats['drop2'] = stats.get('drop2', 0) + 1
            if counters is not None:
                counters.count('segments_dropped', 1)

    # records
    records = []
    for kind, members, x, y, z in kept:
        records.append({
            'x': x, 'y': y, 'z': z,
            'mask': sum(1 << s for s in members),
            'tag': tag, 'track': track, 'segment': kind,
            'count': len(members),
        })

    # flag write-back
    member_slots = set()
    for kind, members, x, y, z in kept:
        member_slots.update(members)
    new_words = list(words)
    for slot in range(lanes):
        bank = slot_bank(slot, m, lanes)
        if slot == 0:
            new_words[bank] = 0
        elif kept and slot in lanes_read:
            flag = 0 if slot in member_slots else 1
            new_words[bank] = (words[bank] & ~1) | flag
    return records, new_words


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

GRID = 72
GRID_OFFSET = 4
TRACK_CYCLES = 300
RECORD_CYCLE = 297
SWEEP_CYCLES = 256

# The next window starts in the cycle after the last write-back, which is
# cycle 300 of the last track. Any extra cycle of the sequencer goes here.
WINDOW_GAP = 0
WINDOW_CYCLES = GRID_OFFSET + (TRACKS - 1) * GRID + TRACK_CYCLES + WINDOW_GAP


def record_cycle(window_start, track, segment):
    # record written to the FIFO at cycle 297 (A) or 298 (B), trk_valid one cycle later
    return window_start + GRID_OFFSET + GRID * track + RECORD_CYCLE + segment + 1


def first_window_start(release, frame_beats, pose_beats=4):
    # release is the first cycle after the synchronized reset; the sweep then
    # opens both links, and the window starts in the cycle after the later of
    # the frame end and the last pose beat
    return release + SWEEP_CYCLES + max(frame_beats, pose_beats) + 1


# ---------------------------------------------------------------------------
# Core counters and registers
# ---------------------------------------------------------------------------

REVISION = 2
ID_VALUE = (0x5456 << 16) | (LANES << 8) | REVISION

ADDR_ID = 0x000
ADDR_THRESH = 0x004
ADDR_MIN_DEPTH = 0x008
ADDR_SPLIT = 0x00C
ADDR_STATUS = 0x010
ADDR_COUNTS = 0x014
ADDR_SEGMENTS = 0x018


class Counters:

    WIDTH = 16

    def __init__(self):
        self.values = {'windows': 0, 'records': 0, 'tracks_split': 0, 'segments_dropped': 0}

    def count(self, name, amount):
        self.values[name] = (self.values[name] + amount) & ((1 << self.WIDTH) - 1)

    def __getitem__(self, name):
        return self.values[name]

    def counts(self):
        return (self['records'] << 16) | self['windows']

    def segments(self):
        return (self['segments_dropped'] << 16) | self['tracks_split']


# ---------------------------------------------------------------------------
# Window and sequence
# ---------------------------------------------------------------------------

class Verifier:

    def __init__(self, cfg, lanes=LANES, track_ids=None):
        self.cfg = tuple(cfg)
        self.track_ids = list(range(TRACKS)) if track_ids is None else list(track_ids)
        self.lanes = lanes
        self.banks = [[0] * TRACKS for _ in range(lanes + 1)]
        self.poses = [[0] * 12 for _ in range(lanes + 1)]
        self.m = 0
        self.frames_dropped = 0
        self.poses_dropped = 0
        self.windows = []
        self.stats = {}
        self.counters = Counters()
        self.segments_after = []
        self.frame_waiting = False
        self.pose_waiting = False

    def receive(self, observations):
        bank = self.banks[self.m]
        for track, u, v in observations:
            bank[track] = bank_word(u, v)

    def run_window(self, tag):
        self.m = (self.m + 1) % (self.lanes + 1)
        records = []
        for track in self.track_ids:
            words = [bank[track] for bank in self.banks]
            track_records, new_words = verify_track(
                words, self.poses, self.m, self.cfg, self.lanes,
                track=track, tag=tag, stats=self.stats, counters=self.counters)
            records.extend(track_records)
            for index, word in enumerate(new_words):
                if index != self.m:
                    self.banks[index][track] = word
        self.counters.count('records', len(records))
        self.counters.count('windows', 1)
        self.segments_after.append(self.counters.segments())
        return records

    # Register values once the core is idle and the handshake has carried its status
    def read(self, address):
        word = (address >> 2) & 0x3FF
        thresh, min_depth, split = self.cfg
        status = 1 | (self.frame_waiting << 2) | (self.pose_waiting << 3)
        status |= ((self.frames_dropped & 0xFF) << 8) | ((self.poses_dropped & 0xFF) << 16)
        values = {
            ADDR_ID >> 2: ID_VALUE,
            ADDR_THRESH >> 2: thresh & 0xFFFF,
            ADDR_MIN_DEPTH >> 2: min_depth & 0xFFFF,
            ADDR_SPLIT >> 2: split & 0x7,
            ADDR_STATUS >> 2: status,
            ADDR_COUNTS >> 2: self.counters.counts(),
            ADDR_SEGMENTS >> 2: self.counters.segments(),
        }
        # None stands for an access that completes with apb_pslverr
        return values.get(word)

    def run(self, frames, poses):
        # frames: (observations, tag) with observations (track, u, v); poses: (entries, tag)
        records = []
        events = []
        frame_index = 0
        pose_index = 0
        if frames:
            self.receive(frames[0][0])
        while frame_index < len(frames) and pose_index < len(poses):
            frame_tag = frames[frame_index][1] & 0xF
            entries, pose_tag = poses[pose_index]
            pose_tag &= 0xF
            if frame_tag == pose_tag:
                self.poses[self.m] = list(entries)
                window_records = self.run_window(frame_tag)
                self.windows.append((frame_tag, self.m, len(window_records)))
                events.append(('window', frame_index, pose_index, len(window_records)))
                records.extend(window_records)
                frame_index += 1
                pose_index += 1
            elif 1 <= (pose_tag - frame_tag) % 16 <= 7:
                self.banks[self.m] = [0] * TRACKS
                self.frames_dropped += 1
                events.append(('drop_frame', frame_index, pose_index, 0))
                frame_index += 1
            else:
                self.poses_dropped += 1
                events.append(('drop_pose', frame_index, pose_index, 0))
                pose_index += 1
                continue
            if frame_index < len(frames):
                self.receive(frames[frame_index][0])
        self.events = events
        self.frame_waiting = frame_index < len(frames)
        self.pose_waiting = pose_index < len(poses)
        return records
