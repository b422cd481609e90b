import cmath
import math

TURN = 2 * math.pi / 65536

PIVOT_FLOOR = 2.0 ** -12
SEED_SEPARATION = 2048 * TURN
SEED_OFFSET = 21845 * TURN
EMPTY_SEEDS = tuple(s * TURN for s in (5461, 27307, -16384))

CROSS_PAIRS = ((2, 1), (3, 1), (4, 1), (3, 2), (4, 2), (4, 3), (5, 1), (5, 2), (5, 3))


def wrap(phase):
    return (phase + math.pi) % (2 * math.pi) - math.pi


def products(snapshot):
    x = [complex(i, q) for i, q in snapshot]
    parts = [abs(x[r]) ** 2 for r in range(4)]
    parts += [x[row - 1] * x[col - 1].conjugate() for row, col in CROSS_PAIRS]
    return parts


def normalize(sums):
    p1, p2, p3, p4, c21, c31, c41, c32, c42, c43, c51, c52, c53 = sums
    scale = max(p1 + p4, p2 + p3)
    if scale <= 0:
        scale = 1.0
    fb = dict(a=(p1 + p4) / scale, b=(p2 + p3) / scale, c=(c21 + c43) / scale,
              d=2 * c32 / scale, e=(c31 + c42) / scale, f=2 * c41 / scale)
    return fb, (c51, c52, c53)


def solve(fb, order_fraction):
    d1 = fb["a"]
    m21, m31, m41 = fb["c"], fb["e"], fb["f"]
    m32, m42, m43 = fb["d"], fb["e"], fb["c"]
    m22 = m33 = fb["b"]
    coef = [0j, 0j, 0j]

    def small(pivot):
        return pivot <= PIVOT_FLOOR or 256 * pivot < order_fraction * d1

    if d1 <= PIVOT_FLOOR:
        return dict(order=0, coef=coef, quality=0.0, pivots=[d1, 0.0, 0.0])

    # pivot 1
    l21, l31, l41 = m21 / d1, m31 / d1, m41 / d1
    m22 -= (l21 * m21.conjugate()).real
    m32 -= l31 * m21.conjugate()
    m42 -= l41 * m21.conjugate()
    m33 -= (l31 * m31.conjugate()).real
    m43 -= l41 * m31.conjugate()
    d2 = m22

    if small(d2):
        order, pivots = 1, [d1, d2, 0.0]
        coef[0] = -l21
    else:
        # pivot 2
        l32, l42 = m32 / d2, m42 / d2
        m33 -= (l32 * m32.conjugate()).real
        m43 -= l42 * m32.conjugate()
        d3 = m33
        pivots = [d1, d2, d3]
        h0 = l32 * l21 - l31
        if small(d3):
            order = 2
            coef[1] = -l32
            coef[0] = h0
        else:
            # pivot 3
            l43 = m43 / d3
            order = 3
            coef[2] = -l43
            coef[1] = l43 * l32 - l42
            coef[0] = (l42 * l21 - l41) - l43 * h0

    quality = min(255.0, 256 * pivots[order - 1] / d1)
    return dict(order=order, coef=coef, quality=quality, pivots=pivots)


def seeds(words, first):
    predicted = []
    for k, (valid, psi, rate) in enumerate(words):
        predicted.append(wrap(psi + rate) if valid and not first else EMPTY_SEEDS[k])
    phases = [predicted[0]]
    for k in (1, 2):
        c = predicted[k]
        if any(abs(wrap(c - phases[j])) < SEED_SEPARATION for j in range(k)):
            c = wrap(phases[k - 1] + SEED_OFFSET)
        phases.append(c)
    return [cmath.exp(1j * s) for s in phases]


def polynomial(order, coef, z):
    value = 1
    for k in reversed(range(order)):
        value = value * z + coef[k]
    return value


def root(order, coef, seeds):
    roots = [0j, 0j, 0j]
    if order == 0:
        return roots
    if order == 1:
        roots[0] = -coef[0]
        return roots
    z = list(seeds[:order])
    for step in range(2):
        updated = []
        for k in range(order):
            den = 1
            for j in range(order):
                if j != k:
                    den *= z[k] - z[j]
            updated.append(z[k] - polynomial(order, coef, z[k]) / den if den else z[k])
        z = updated
    roots[:order] = z
    return roots


def short_phase(order, k, roots, r5):
    r51, r52, r53 = r5
    others = [roots[j] for j in range(order) if j != k]
    if order == 1:
        g = r51
    elif order == 2:
        g = r52 - others[0].conjugate() * r51
    else:
        u = (others[0] + others[1]).conjugate()
        v = (others[0] * others[1]).conjugate()
        g = r53 - u * r52 + v * r51
    phase = cmath.phase(g)
    for z in others:
        phase += cmath.phase(roots[k] - z)
    return wrap(phase)


def unwrap(psi, phis):
    best = None
    for w in (range(-2, 2) if psi >= 0 else range(-1, 3)):
        phi = psi + 2 * math.pi * w
        distance = abs(wrap(phi / 4 - phis))
        if best is None or distance < best[0]:
            best = (distance, phi)
    return best[1]


def angle(order, roots, r5):
    angles = [0.0, 0.0, 0.0]
    psi = [0.0, 0.0, 0.0]
    for k in range(order):
        psi[k] = cmath.phase(roots[k])
        phi = unwrap(psi[k], short_phase(order, k, roots, r5))
        angles[k] = math.degrees(math.asin(max(-1.0, min(1.0, phi / (4 * math.pi)))))
    return angles, psi


def track_update(words, first, count, psi, alpha, beta):
    updated = []
    for k in range(3):
        valid, old_psi, rate = words[k]
        if k >= count:
            updated.append((0, 0.0, 0.0))
        elif valid and not first:
            predicted = wrap(old_psi + rate)
            error = wrap(psi[k] - predicted)
            updated.append((1, wrap(predicted + alpha / 256 * error), rate + beta / 256 * error))
        else:
            updated.append((1, psi[k], 0.0))
    return updated


class Group:
    """One group's window and tracks, taking its snapshots in turn."""

    def __init__(self, order_fraction=16, alpha=128, beta=32):
        self.order_fraction = order_fraction
        self.alpha = alpha
        self.beta = beta
        self.window = []
        self.words = [(0, 0.0, 0.0)] * 3
        self.first = True

    def step(self, snapshot):
        self.window = (self.window + [products(snapshot)])[-8:]
        sums = [sum(column) for column in zip(*self.window)]
        fb, r5 = normalize(sums)
        solved = solve(fb, self.order_fraction)
        order = solved["order"]
        roots = root(order, solved["coef"], seeds(self.words, self.first))
        angles, psi = angle(order, roots, r5)
        count = order if len(self.window) == 8 else 0
        self.words = track_update(self.words, self.first, count, psi, self.alpha, self.beta)
        self.first = False
        return dict(count=count, angles=angles[:count], solve=solved, roots=roots, psi=psi)
