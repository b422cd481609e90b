import math

Q_W = 18
R5_W = 16
SUM_W = 32

PIVOT_FLOOR = 32
STEP_FLOOR = 1 << 17
SEED_SEPARATION = 2048
SEED_OFFSET = 21845
EMPTY_SEEDS = (3641, 25486, -20025)

ORDER_DEFAULT = 16
ALPHA_DEFAULT = 128
BETA_DEFAULT = 32
TABLE_END_DEFAULT = 0x5A00

EDGE_ACCEPT = 1
EDGE_COUNTER = 2
EDGE_SOLVE = 16
EDGE_SEED_READ = 24
EDGE_ROOT = 40
EDGE_ANGLE = 62
EDGE_UPDATE_READ = 64
EDGE_TRACK_WRITE = 76
LATENCY = 90

ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
SEED = tuple((2**31 + (65536 + 1024 * k + 512) // 2) // (65536 + 1024 * k + 512)
             for k in range(64))

ZERO = (0, 0)

# window sum order
PART_NAMES = ("P1", "P2", "P3", "P4",
              "C21", "C31", "C41", "C32", "C42", "C43",
              "C51", "C52", "C53")
CROSS_PAIRS = ((2, 1), (3, 1), (4, 1), (3, 2), (4, 2), (4, 3),
               (5, 1), (5, 2), (5, 3))


def lanes(slot_cycles):
    return -(-(EDGE_ROOT - EDGE_SOLVE) // slot_cycles)


def collect_cycles(slot_cycles):
    return 1 if lanes(slot_cycles) > 1 else 0


class Flag:
    def __init__(self):
        self.set = False


def sat(x, width, flag=None):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    if x > high:
        x = high
    elif x < low:
        x = low
    else:
        return x
    if flag is not None:
        flag.set = True
    return x


def wrap(x, width=16):
    half = 1 << (width - 1)
    return ((x + half) & ((1 << width) - 1)) - half


def bitlen(x):
    return x.bit_length()


def shift(v, s):
    return v >> s if s >= 0 else v << -s


def csat(a, flag=None):
    return (sat(a[0], Q_W, flag), sat(a[1], Q_W, flag))


def cadd(a, b, flag=None):
    return (sat(a[0] + b[0], Q_W, flag), sat(a[1] + b[1], Q_W, flag))


def csub(a, b, flag=None):
    return (sat(a[0] - b[0], Q_W, flag), sat(a[1] - b[1], Q_W, flag))


def cneg(a, flag=None):
    return (sat(-a[0], Q_W, flag), sat(-a[1], Q_W, flag))


def conj(a, flag=None):
    return (a[0], sat(-a[1], Q_W, flag))


def cmul(a, b, flag=None):
    re = (a[0] * b[0] - a[1] * b[1]) >> 13
    im = (a[0] * b[1] + a[1] * b[0]) >> 13
    return (sat(re, Q_W, flag), sat(im, Q_W, flag))


def recip(x):
    n = bitlen(x)
    if n == 0:
        m = 1 << 16
    elif n <= 17:
        m = x << (17 - n)
    else:
        m = x >> (n - 17)
    r0 = SEED[(m >> 10) & 63]
    t = (m * r0) >> 16
    r = 2 * r0 - ((t * r0) >> 15)
    return r, n


def vec(x, y):
    if x < 0:
        big_x, big_y, z = -x, -y, -32768
    else:
        big_x, big_y, z = x, y, 0
    for i in range(16):
        if big_y >= 0:
            big_x, big_y, z = big_x + (big_y >> i), big_y - (big_x >> i), z + ATAN[i]
        else:
            big_x, big_y, z = big_x - (big_y >> i), big_y + (big_x >> i), z - ATAN[i]
    return wrap(z)


def rot(s):
    t = s
    flip = False
    if t > 16384:
        t -= 32768
        flip = True
    if t < -16384:
        t += 32768
        flip = True
    x, y, z = 4975, 0, t
    for i in range(16):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
    return (-x, -y) if flip else (x, y)


def products(snapshot):
    """Return the 22 parts of one snapshot in window sum order.

    The order is P1 to P4, then re and im of C21, C31, C41, C32, C42,
    C43, C51, C52 and C53. snapshot lists the five (i, q) pairs, row 1
    first.
    """
    parts = []
    for r in range(4):
        i, q = snapshot[r]
        parts.append((i * i + q * q) >> 4)
    for row, col in CROSS_PAIRS:
        i_a, q_a = snapshot[row - 1]
        i_b, q_b = snapshot[col - 1]
        parts.append((i_a * i_b + q_a * q_b) >> 4)
        parts.append((q_a * i_b - i_a * q_b) >> 4)
    return parts


def update_sums(sums, new, old):
    return [wrap(s + n - o, SUM_W) for s, n, o in zip(sums, new, old)]


def normalize(sums):
    p1, p2, p3, p4 = sums[0:4]
    cross = {}
    for index, name in enumerate(PART_NAMES[4:]):
        cross[name] = (sums[4 + 2 * index], sums[5 + 2 * index])

    # forward-backward average
    a = p1 + p4
    b = p2 + p3
    c = (cross["C21"][0] + cross["C43"][0], cross["C21"][1] + cross["C43"][1])
    d = (2 * cross["C32"][0], 2 * cross["C32"][1])
    e = (cross["C31"][0] + cross["C42"][0], cross["C31"][1] + cross["C42"][1])
    f = (2 * cross["C41"][0], 2 * cross["C41"][1])

    # block scale to 17 bits
    s = bitlen(max(a, b)) - 17

    def scale(v):
        return sat(shift(v, s), Q_W)

    fb = {"a": scale(a), "b": scale(b)}
    for name, value in (("c", c), ("d", d), ("e", e), ("f", f)):
        fb[name] = (scale(value[0]), scale(value[1]))

    # row 5 to 15 bits
    row5 = sums[16:22]
    s5 = bitlen(max(abs(v) for v in row5)) - 15
    scaled = [wrap(shift(v, s5), R5_W) for v in row5]
    r5 = ((scaled[0], scaled[1]), (scaled[2], scaled[3]), (scaled[4], scaled[5]))
    return fb, r5


def _l_entry(m, r, n, flag):
    return (sat((m[0] * r) >> (1 + n), Q_W, flag), sat((m[1] * r) >> (1 + n), Q_W, flag))


def _update(m_ij, l_ip, m_jp):
    re = (l_ip[0] * m_jp[0] + l_ip[1] * m_jp[1]) >> 13
    im = (l_ip[1] * m_jp[0] - l_ip[0] * m_jp[1]) >> 13
    return (sat(m_ij[0] - re, Q_W), sat(m_ij[1] - im, Q_W))


def _update_diagonal(m_ii, l_ip, m_ip):
    re = (l_ip[0] * m_ip[0] + l_ip[1] * m_ip[1]) >> 13
    return sat(m_ii - re, Q_W)


def solve(fb, order_fraction):
    """LDL^H of the averaged matrix, order test and polynomial.

    pivots holds D1 to D3 as far as they were formed and 0 beyond; D2 is
    formed only after pivot 1 is accepted, and D3 only after pivot 2.
    """
    flag = Flag()
    d1 = fb["a"]
    m22 = fb["b"]
    m33 = fb["b"]
    m21 = fb["c"]
    m31 = fb["e"]
    m41 = fb["f"]
    m32 = fb["d"]
    m42 = fb["e"]
    m43 = fb["c"]

    def small(pivot):
        return pivot <= PIVOT_FLOOR or 256 * pivot < order_fraction * d1

    coef = [ZERO, ZERO, ZERO]
    if d1 <= PIVOT_FLOOR:
        return dict(order=0, coef=coef, clamp=False, quality=0, pivots=[d1, 0, 0])

    # pivot 1
    r1, n1 = recip(d1)
    l21 = _l_entry(m21, r1, n1, flag)
    l31 = _l_entry(m31, r1, n1, flag)
    l41 = _l_entry(m41, r1, n1, flag)
    m22 = _update_diagonal(m22, l21, m21)
    m32 = _update(m32, l31, m21)
    m42 = _update(m42, l41, m21)
    m33 = _update_diagonal(m33, l31, m31)
    m43 = _update(m43, l41, m31)
    d2 = m22

    if small(d2):
        order = 1
        pivots = [d1, d2, 0]
        coef[0] = cneg(l21, flag)
    else:
        # pivot 2
        r2, n2 = recip(d2)
        l32 = _l_entry(m32, r2, n2, flag)
        l42 = _l_entry(m42, r2, n2, flag)
        m33 = _update_diagonal(m33, l32, m32)
        m43 = _update(m43, l42, m32)
        d3 = m33
        pivots = [d1, d2, d3]
        h0 = csub(cmul(l32, l21, flag), l31, flag)

        if small(d3):
            order = 2
            coef[1] = cneg(l32, flag)
            coef[0] = h0
        else:
            # pivot 3
            r3, n3 = recip(d3)
            l43 = _l_entry(m43, r3, n3, flag)
            order = 3
            coef[2] = cneg(l43, flag)
            coef[1] = csub(cmul(l43, l32, flag), l42, flag)
            inner = csub(cmul(l42, l21, flag), l41, flag)
            coef[0] = csub(inner, cmul(l43, h0, flag), flag)

    quality = min(255, (pivots[order - 1] * r1) >> (6 + n1))
    return dict(order=order, coef=coef, clamp=flag.set, quality=quality, pivots=pivots)


def seeds(words, empty):
    predicted = []
    for k, (valid, psi, rate) in enumerate(words):
        if valid and not empty:
            predicted.append(wrap(psi + rate))
        else:
            predicted.append(EMPTY_SEEDS[k])

    # separate close seeds
    phases = [predicted[0]]
    for k in (1, 2):
        c = predicted[k]
        if any(abs(wrap(c - phases[j])) < SEED_SEPARATION for j in range(k)):
            c = wrap(phases[k - 1] + SEED_OFFSET)
        phases.append(c)
    return [rot(s) for s in phases]


def _polynomial(order, coef, z, flag):
    if order == 3:
        t = cadd(z, coef[2], flag)
        t = cadd(cmul(t, z, flag), coef[1], flag)
    else:
        t = cadd(z, coef[1], flag)
    return cadd(cmul(t, z, flag), coef[0], flag)


def root(order, coef, seeds):
    flag = Flag()
    roots = [ZERO, ZERO, ZERO]
    if order == 0:
        return roots, False
    if order == 1:
        roots[0] = cneg(coef[0], flag)
        return roots, flag.set

    z = list(seeds[:order])
    for step in range(2):
        updated = []
        for k in range(order):
            others = [j for j in range(order) if j != k]
            p = _polynomial(order, coef, z[k], flag)
            if order == 2:
                den = csub(z[k], z[others[0]], flag)
            else:
                den = cmul(csub(z[k], z[others[0]], flag), csub(z[k], z[others[1]], flag), flag)
            energy = den[0] * den[0] + den[1] * den[1]
            if energy < STEP_FLOOR:
                w = ZERO
                flag.set = True
            else:
                r, n = recip(energy)
                num_re = p[0] * den[0] + p[1] * den[1]
                num_im = p[1] * den[0] - p[0] * den[1]
                w = tuple(sat((sat(part >> (n - 16), Q_W, flag) * r) >> 17, Q_W, flag)
                          for part in (num_re, num_im))
            updated.append(csub(z[k], w, flag))
        z = updated

    roots[:order] = z
    return roots, flag.set


def _short_phase(order, k, roots, r5):
    r51, r52, r53 = r5
    if order == 1:
        return vec(*r51)
    others = [j for j in range(order) if j != k]
    z_k = roots[k]
    if order == 2:
        z_j = roots[others[0]]
        g = csub(r52, cmul(conj(z_j), r51))
        return wrap(vec(*g) + vec(*csub(z_k, z_j)))
    z_i, z_j = roots[others[0]], roots[others[1]]
    u = conj(cadd(z_i, z_j))
    v = conj(cmul(z_i, z_j))
    g = cadd(csub(r53, cmul(u, r52)), cmul(v, r51))
    return wrap(vec(*g) + vec(*csub(z_k, z_i)) + vec(*csub(z_k, z_j)))


def unwrap(psi, phis):
    best = None
    for w in (range(-2, 2) if psi >= 0 else range(-1, 3)):
        phi = psi + 65536 * w
        distance = abs(wrap((phi >> 2) - phis))
        if best is None or distance < best[0]:
            best = (distance, phi)
    return best[1]


def lookup(phi, table, table_end):
    p = phi + 131072
    k = p >> 9
    f = p & 511
    t0 = table[k]
    t1 = table[k + 1] if k < 511 else table_end
    return sat(t0 + (((t1 - t0) * f) >> 9), 16)


def angle(order, roots, r5, table, table_end):
    table = [wrap(v) for v in table]
    table_end = wrap(table_end)
    angles = [0, 0, 0]
    psi = [0, 0, 0]
    for k in range(order):
        psi[k] = vec(*roots[k])
        phis = _short_phase(order, k, roots, r5)
        angles[k] = lookup(unwrap(psi[k], phis), table, table_end)
    return angles, psi


def track_update(words, first, count, psi, alpha, beta):
    updated = []
    for k in range(3):
        valid, old_psi, rate = words[k]
        if k >= count:
            updated.append((0, 0, 0))
        elif valid and not first:
            predicted = wrap(old_psi + rate)
            error = wrap(psi[k] - predicted)
            new_psi = wrap(predicted + ((alpha * error) >> 8))
            new_rate = sat(rate + ((beta * error) >> 8), 16)
            updated.append((1, new_psi, new_rate))
        else:
            updated.append((1, psi[k], 0))
    return updated


def result_word(count, quality, angles, group):
    word = 0
    for k in range(3):
        word |= (angles[k] & 0xFFFF) << (16 * k)
    word |= (count & 3) << 48
    word |= (quality & 0xFF) << 50
    word |= (group & 0x3F) << 58
    return word


def default_table():
    table = [round(math.degrees(math.asin((k - 256) / 256)) * 256) for k in range(512)]
    return table, 23040


def pack_snapshot(snapshot):
    data = 0
    for r, (i, q) in enumerate(snapshot):
        data |= ((q & 0xFFFF) << 16 | (i & 0xFFFF)) << (32 * r)
    return data


def unpack_snapshot(data):
    snapshot = []
    for r in range(5):
        word = (data >> (32 * r)) & 0xFFFFFFFF
        snapshot.append((wrap(word & 0xFFFF), wrap(word >> 16)))
    return snapshot


def process(snapshot_state, order_fraction, seed_words, table, table_end):
    """Run one snapshot from its normalised sums to its result fields."""
    fb, r5, first, full, repeat, group = snapshot_state
    solved = solve(fb, order_fraction)
    seed_values = seeds(seed_words, first or repeat)
    roots, root_clamp = root(solved["order"], solved["coef"], seed_values)
    angles, psi = angle(solved["order"], roots, r5, table, table_end)
    count = solved["order"] if full and not repeat else 0
    clamp = solved["clamp"] or root_clamp
    quality = solved["quality"] if count and not clamp else 0
    angles = [a if k < count else 0 for k, a in enumerate(angles)]
    return dict(solve=solved, seeds=seed_values, roots=roots, root_clamp=root_clamp,
                psi=psi, count=count, quality=quality, angles=angles,
                word=result_word(count, quality, angles, group))


class Snapshot:
    def __init__(self, edge, group, data, first, full, repeat, fb, r5):
        self.edge = edge
        self.group = group
        self.data = data
        self.first = first
        self.full = full
        self.repeat = repeat
        self.fb = fb
        self.r5 = r5
        self.order_fraction = None
        self.seed_words = [None, None, None]
        self.update_words = [None, None, None]
        self.table_end = None
        self.alpha = None
        self.beta = None
        self.outcome = None
        self.written = None
        self.lane = 0


class Model:
    """The block at its ports, edge by edge.

    Edge E is the edge that samples snap_valid: offer(E, ...) presents a
    snapshot in the cycle before edge E and its result is sampled at
    E + 90. set_reset(edge, level) drives rst_n from the cycle before
    that edge on. write_config and clear_counter land in the clk domain
    at the given edge, and a unit that starts at that edge or later uses
    the new value.
    """

    CONFIG_NAMES = ("order", "alpha", "beta", "table_end")
    COUNTER_NAMES = ("accepted", "overrun", "repeat")

    def __init__(self, slot_cycles=16, table=None, keep_records=False):
        if not 12 <= slot_cycles <= 24:
            raise ValueError("slot_cycles must lie in 12 to 24")
        self.slot_cycles = slot_cycles

        # With two lanes the root unit holds each result a cycle before its collect register, so the angle
        # unit and the track update start an edge later.
        self.lanes = lanes(slot_cycles)
        collect = collect_cycles(slot_cycles)
        self.edge_angle = EDGE_ANGLE + collect
        self.edge_update_read = EDGE_UPDATE_READ + collect
        self.edge_track_write = EDGE_TRACK_WRITE + collect

        if table is None:
            table = default_table()[0]
        self.table = [wrap(v) for v in table]
        self.keep_records = keep_records
        self.records = []
        self.results = []
        self.port_conflicts = []

        # The hardware holds arbitrary values in track words that were
        # never written. A group's first snapshot and every repeat take
        # all tracks as empty, so no result depends on them, and the
        # model starts them at zero.
        self.track = [(0, 0, 0)] * 256

        self.snapshots = [[None] * 8 for _ in range(64)]
        self.sums = [[0] * 22 for _ in range(64)]

        self.edge = -1
        self.levels = [1, 1]
        self.offers = {}
        self.reset_events = {}
        self.config_events = {}
        self.table_events = {}
        self.clear_events = {}
        self._clear()

    def _clear(self):
        self.last_accept = None
        self.turn = 0
        self.group_valid = [False] * 64
        self.write_slot = [0] * 64
        self.fill = [0] * 64
        self.busy = [False] * 64
        self.inflight = []
        self.write_queue = []
        self.increments = {}
        self.counters = dict.fromkeys(self.COUNTER_NAMES, 0)
        self.config = dict(order=ORDER_DEFAULT, alpha=ALPHA_DEFAULT, beta=BETA_DEFAULT,
                           table_end=TABLE_END_DEFAULT)

    # stimulus

    def _future(self, edge):
        if edge <= self.edge:
            raise ValueError(f"edge {edge} is already past (at {self.edge})")

    def offer(self, edge, group, snapshot):
        self._future(edge)
        if isinstance(snapshot, int):
            snapshot = unpack_snapshot(snapshot)
        self.offers[edge] = (group & 63, [(wrap(i), wrap(q)) for i, q in snapshot])

    def set_reset(self, edge, level):
        self._future(edge)
        self.reset_events[edge] = 1 if level else 0

    def write_config(self, edge, name, value):
        self._future(edge)
        if name == "gain":
            self.config_events.setdefault(edge, []).append(("alpha", value & 0xFF))
            self.config_events.setdefault(edge, []).append(("beta", (value >> 8) & 0xFF))
            return
        if name not in self.CONFIG_NAMES:
            raise ValueError(f"unknown configuration {name}")
        width = 0xFFFF if name == "table_end" else 0xFF
        self.config_events.setdefault(edge, []).append((name, value & width))

    def clear_counter(self, edge, name):
        self._future(edge)
        if name not in self.COUNTER_NAMES:
            raise ValueError(f"unknown counter {name}")
        self.clear_events.setdefault(edge, []).append(name)

    def write_table(self, index, value, edge=None):
        if edge is None:
            self.table[index] = wrap(value)
            return
        self._future(edge)
        self.table_events.setdefault(edge, []).append((index, wrap(value)))

    def run_until(self, edge):
        while self.edge < edge:
            self._step(self.edge + 1)
        return self.results

    # one edge

    def _step(self, t):
        self.edge = t
        level = self.reset_events.pop(t, self.levels[-1])
        history = self.levels
        self.levels = [history[-1], level]
        offer = self.offers.pop(t, None)
        configs = self.config_events.pop(t, [])
        table_writes = self.table_events.pop(t, [])
        clears = self.clear_events.pop(t, [])

        # the synchronized reset releases two edges after rst_n rises
        if level == 0 or history[-1] == 0 or history[-2] == 0:
            self._clear()
            return

        for name, value in configs:
            self.config[name] = value
        for index, value in table_writes:
            self.table[index] = value
        for name in clears:
            self.counters[name] = 0
        for name in self.increments.pop(t, []):
            self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

        for snap in self.inflight:
            self._stage(snap, t)
        self._track_port(t)

        for snap in [s for s in self.inflight if s.edge + LATENCY == t]:
            self.results.append((t, snap.outcome["word"]))
            self.inflight.remove(snap)
            if self.keep_records:
                self.records.append(snap)

        if offer is not None:
            self._offer(t, *offer)

    def _stage(self, snap, t):
        age = t - snap.edge
        if age == EDGE_SOLVE:
            snap.order_fraction = self.config["order"]
        elif age == self.edge_angle:
            snap.table_end = self.config["table_end"]
            state = (snap.fb, snap.r5, snap.first, snap.full, snap.repeat, snap.group)
            snap.outcome = process(state, snap.order_fraction, snap.seed_words,
                                   self.table, snap.table_end)
        elif age == self.edge_update_read:
            snap.alpha = self.config["alpha"]
            snap.beta = self.config["beta"]
        elif age == self.edge_track_write and not snap.repeat:
            words = track_update(snap.seed_words, snap.first, snap.outcome["count"],
                                 snap.outcome["psi"], snap.alpha, snap.beta)
            snap.written = words
            for k, word in enumerate(words):
                self.write_queue.append((snap.group, k, word))

    def _track_port(self, t):
        reads = []
        for snap in self.inflight:
            age = t - snap.edge
            if EDGE_SEED_READ <= age < EDGE_SEED_READ + 3:
                reads.append((snap, snap.seed_words, age - EDGE_SEED_READ))

        # reads of snapshots 12 or more edges apart never meet
        if len(reads) > 1:
            self.port_conflicts.append((t, [(s.edge, s.group) for s, _, _ in reads]))
        for snap, target, k in reads:
            target[k] = self.track[4 * snap.group + k]

        # words queued at the write edge may already go out at that edge
        if not reads and self.write_queue:
            group, k, word = self.write_queue.pop(0)
            self.track[4 * group + k] = word
            if k == 2:
                self.busy[group] = False

    def _offer(self, t, group, data):
        if self.last_accept is not None and t - self.last_accept < self.slot_cycles:
            self._count(t, "overrun")
            return
        self.last_accept = t
        self._count(t, "accepted")
        repeat = self.busy[group]
        if repeat:
            self._count(t, "repeat")
        else:
            self.busy[group] = True

        # window state and sums
        first = not self.group_valid[group]
        if first:
            self.group_valid[group] = True
            self.write_slot[group] = 0
            self.fill[group] = 0
            self.sums[group] = [0] * 22
        slot = self.write_slot[group]
        if self.fill[group] == 8:
            old = products(self.snapshots[group][slot])
        else:
            old = [0] * 22
        self.sums[group] = update_sums(self.sums[group], products(data), old)
        self.snapshots[group][slot] = data
        self.write_slot[group] = (slot + 1) % 8
        self.fill[group] = min(8, self.fill[group] + 1)
        full = self.fill[group] == 8

        fb, r5 = normalize(self.sums[group])
        snap = Snapshot(t, group, data, first, full, repeat, fb, r5)
        snap.lane = self.turn
        self.turn = (self.turn + 1) % self.lanes
        self.inflight.append(snap)

    def _count(self, t, name):
        self.increments.setdefault(t + EDGE_COUNTER, []).append(name)
