import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", "tests", "cases"))

import doa_float
import doa_model as fixed
import scene


def wrapped_angle(word, k):
    return fixed.wrap((word >> (16 * k)) & 0xFFFF)


def fields(word):
    return dict(angles=[wrapped_angle(word, k) for k in range(3)], count=(word >> 48) & 3,
                quality=(word >> 50) & 0xFF, group=word >> 58)


def run_groups(snapshots_by_group, spacing=16, **config):
    model = fixed.Model(keep_records=True)
    for name, value in config.items():
        model.write_config(0, name, value)
    edge = 10
    rounds = max(len(s) for s in snapshots_by_group.values())
    for k in range(rounds):
        for group, snapshots in snapshots_by_group.items():
            model.offer(edge, group, snapshots[k])
            edge += spacing
    model.run_until(edge + fixed.LATENCY)
    return model


def test_recip_against_division():
    rng = random.Random(3)
    values = [33, 255, 256, 65535, 65536, 131071, 131072, 2 ** 33 - 1]
    values += [rng.randrange(33, 2 ** 34) for _ in range(20000)]
    for x in values:
        r, n = fixed.recip(x)
        assert n == x.bit_length()
        assert abs(r * 2.0 ** (-14 - n) * x - 1) < 2 ** -13, x


def test_recip_of_zero():
    assert fixed.recip(0) == (fixed.recip(1)[0], 0) == (32767, 0)


def test_vec_against_atan2():
    rng = random.Random(4)
    for _ in range(20000):
        magnitude = rng.uniform(16000, 131071)
        phase = rng.uniform(-math.pi, math.pi)
        x, y = round(magnitude * math.cos(phase)), round(magnitude * math.sin(phase))
        expected = math.atan2(y, x) / (2 * math.pi) * 65536
        assert abs(fixed.wrap(fixed.vec(x, y) - round(expected))) <= 8, (x, y)
    assert fixed.vec(-131072, 0) == -32768
    assert fixed.vec(0, 131071) == 16384


def test_rot_against_cos_sin():
    for s in range(-32768, 32768, 5):
        x, y = fixed.rot(s)
        phase = s * 2 * math.pi / 65536
        assert abs(x - 8192 * math.cos(phase)) < 10, s
        assert abs(y - 8192 * math.sin(phase)) < 10, s


def test_seed_and_angle_tables():
    assert fixed.SEED[0] == 32514 and fixed.SEED[63] == 16448
    table, table_end = fixed.default_table()
    assert len(table) == 512 and table_end == 23040
    assert table[0] == -23040 and table[256] == 0 and table[384] == 7680
    assert fixed.lookup(-131072, table, table_end) == -23040
    assert fixed.lookup(0, table, table_end) == 0
    assert fixed.lookup(131071, table, table_end) == 23037


def test_products_order():
    snapshot = [(100, 200), (-300, 50), (7, -9), (1000, 0), (-20, 40)]
    parts = fixed.products(snapshot)
    assert len(parts) == 22
    assert parts[0] == (100 * 100 + 200 * 200) >> 4
    assert parts[3] == (1000 * 1000) >> 4
    assert parts[4] == (-300 * 100 + 50 * 200) >> 4
    assert parts[5] == (50 * 100 - -300 * 200) >> 4
    assert parts[20] == (-20 * 7 + 40 * -9) >> 4
    assert parts[21] == (40 * 7 - -20 * -9) >> 4


def test_result_word_fields():
    word = fixed.result_word(3, 200, [-1, 23040, -23040], 45)
    assert fields(word) == dict(angles=[-1, 23040, -23040], count=3, quality=200, group=45)
    assert fixed.unpack_snapshot(fixed.pack_snapshot([(1, -2), (-32768, 32767)] + [(0, 0)] * 3)) \
        == [(1, -2), (-32768, 32767)] + [(0, 0)] * 3


def test_plane_wave_fixed_and_float():
    snapshots = scene.special("plane_wave_20", 24)
    model = run_groups({5: snapshots}, spacing=100)
    group = doa_float.Group()
    for snapshot in snapshots:
        expected = group.step(snapshot)
    last = fields(model.results[-1][1])
    assert last["count"] == 1 and last["group"] == 5 and last["quality"] == 255
    assert abs(last["angles"][0] / 256 - 20) < 0.05
    assert expected["count"] == 1 and abs(expected["angles"][0] - 20) < 0.01


def test_two_arrivals_close_to_float():
    snapshots = scene.Scene([0.3, -0.5], snr_db=40, seed=7).take(40)
    model = run_groups({0: snapshots}, spacing=100)
    group = doa_float.Group()
    for (edge, word), snapshot in zip(model.results, snapshots):
        expected = group.step(snapshot)
        result = fields(word)
        assert result["count"] == expected["count"]
        for k in range(result["count"]):
            assert abs(result["angles"][k] / 256 - expected["angles"][k]) < 0.1, edge


def test_quadrature_pair_from_empty_seeds():
    # two steps from the empty seeds cannot reach the unit circle, but the
    # roots must stay apart and carry the right phases
    coef = [(8192, 0), (0, 0), (0, 0)]
    roots, clamp = fixed.root(2, coef, fixed.seeds([(0, 0, 0)] * 3, True))
    assert not clamp, roots
    phases = sorted(fixed.vec(*root) for root in roots[:2])
    assert abs(phases[0] + 16384) < 64 and abs(phases[1] - 16384) < 64, roots
    model = run_groups({0: scene.special("quadrature_pair", 8)}, spacing=100)
    first = fields(model.results[-1][1])
    assert first["count"] == 2, first
    assert sorted(round(a / 256) for a in first["angles"][:2]) == [-7, 7], first


def test_quadrature_pair_from_tracks():
    coef = [(8192, 0), (0, 0), (0, 0)]
    words = [(1, 15000, 0), (1, -17000, 0), (0, 0, 0)]
    roots, clamp = fixed.root(2, coef, fixed.seeds(words, False))
    assert not clamp
    assert abs(roots[0][0]) < 64 and abs(roots[0][1] - 8192) < 64, roots
    assert abs(roots[1][0]) < 64 and abs(roots[1][1] + 8192) < 64, roots
    model = run_groups({0: scene.special("quadrature_pair", 16)}, spacing=100)
    last = fields(model.results[-1][1])
    assert last["count"] == 2
    assert sorted(round(a / 256) for a in last["angles"][:2]) == [-7, 7]


def test_window_fill_and_latency():
    snapshots = scene.special("plane_wave_20", 10)
    model = run_groups({3: snapshots}, spacing=200)
    edges = [edge for edge, _ in model.results]
    assert edges == [10 + 200 * k + 90 for k in range(10)]
    counts = [fields(word)["count"] for _, word in model.results]
    assert counts == [0] * 7 + [1] * 3


def test_overrun_and_repeat():
    snapshots = scene.special("plane_wave_20", 8)
    model = fixed.Model()
    for k, edge in enumerate((10, 25, 26, 42, 58, 74, 90, 106)):
        model.offer(edge, 0 if edge in (10, 74, 90) else k, snapshots[k])
    model.run_until(300)
    # edge 25 is an overrun, 74 is back within four slots and 90 comes
    # after the busy flag of the snapshot at 10 cleared at edge 88
    assert model.counters == dict(accepted=7, overrun=1, repeat=1)
    assert [edge for edge, _ in model.results] == [e + 90 for e in (10, 26, 42, 58, 74, 90, 106)]


def test_repeats_ignore_unwritten_tracks():
    # the repeats at 34 and 58 read the words before the first snapshot writes them at 86
    snapshots = scene.Scene([0.3, -0.5], snr_db=40, seed=7).take(12)
    edges = [10, 34, 58] + [106 + 100 * k for k in range(9)]
    runs = []
    for start in ("zero", "random"):
        model = fixed.Model(keep_records=True)
        if start == "random":
            rng = random.Random(5)
            model.track = [(1, rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
                           for _ in range(256)]
        for edge, snapshot in zip(edges, snapshots):
            model.offer(edge, 0, snapshot)
        model.run_until(edges[-1] + fixed.LATENCY)
        runs.append(model)
    zero, scrambled = runs
    assert [snap.repeat for snap in zero.records] == [False, True, True] + [False] * 9
    assert zero.records[1].seed_words != scrambled.records[1].seed_words
    assert zero.results == scrambled.results
    assert [fields(word)["count"] for _, word in zero.results][-3:] == [2, 2, 2]
    for a, b in zip(zero.records, scrambled.records):
        assert (a.outcome["seeds"], a.outcome["roots"], a.written) \
            == (b.outcome["seeds"], b.outcome["roots"], b.written), a.edge


def test_reset_loses_two_cycles():
    snapshots = scene.special("plane_wave_20", 4)
    model = fixed.Model()
    model.offer(5, 0, snapshots[0])
    model.set_reset(40, 0)
    model.set_reset(50, 1)
    model.offer(50, 1, snapshots[1])
    model.offer(51, 2, snapshots[2])
    model.offer(52, 3, snapshots[3])
    model.run_until(200)
    assert [edge for edge, _ in model.results] == [142]
    assert model.counters["accepted"] == 1


def test_counter_clear_against_increment():
    model = fixed.Model()
    model.offer(10, 0, scene.special("zero", 1)[0])
    model.clear_counter(12, "accepted")
    model.run_until(20)
    assert model.counters["accepted"] == 1
    model.clear_counter(21, "accepted")
    model.run_until(22)
    assert model.counters["accepted"] == 0


def test_order_taken_at_solve_start():
    snapshots = scene.Scene([0.3, -0.5], snr_db=40, seed=2).take(8)
    for write_edge, expected in ((10 + 7 * 100 + 16, 1), (10 + 7 * 100 + 17, 2)):
        model = fixed.Model()
        for k, snapshot in enumerate(snapshots):
            model.offer(10 + 100 * k, 0, snapshot)
        model.write_config(write_edge, "order", 255)
        model.run_until(1000)
        assert fields(model.results[-1][1])["count"] == expected


def test_track_port_single_read():
    # Fails as specified. Snapshots 40 cycles apart put one seed read and
    # one update read on the single track port at the same edges.
    snapshots = scene.special("plane_wave_20", 3)
    model = fixed.Model()
    for k, snapshot in enumerate(snapshots):
        model.offer(10 + 20 * k, k, snapshot)
    model.run_until(200)
    assert model.port_conflicts == [], model.port_conflicts


def main():
    failed = 0
    for name, test in sorted(globals().items()):
        if not name.startswith("test_"):
            continue
        try:
            test()
            print(f"pass {name}")
        except AssertionError as error:
            failed += 1
            print(f"FAIL {name} {error}")
    print(f"{failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
