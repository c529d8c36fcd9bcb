#!/usr/bin/env python3
"""Pair streams, root maps and expected results for the boundary unit bench.

Writes one hex script for boundary_tb.v, with every expectation taken from
the reference model's append and rekey functions.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import qx_model  # noqa: E402

PAIR = 0x02
FRAME = 0x01
ROOT = 0x03
COUNTERS = 0x04
CLUSTER = 0x05
POINT = 0x06
FRAME_END = 0x07
RESET = 0x08
SCRIPT_END = 0x0F


def line(code, value):
    return "%016x" % ((code << 56) | value)


def flat_roots(rng, labels, join):
    """Root of every label, smaller than or equal to it, with some labels joined."""
    roots = list(range(2048))
    for i in labels:
        if i > 0 and rng.random() < join:
            j = rng.choice([k for k in labels if k < i] or [0])
            roots[i] = roots[j]
    for i in range(2048):
        roots[i] = roots[roots[i]]
    return roots


def same_hash_keys(h, count, rng, avoid=()):
    keys = []
    while len(keys) < count:
        kb = rng.randrange(2048)
        kw = rng.randrange(2048)
        if qx_model.key_hash(kb, kw) == h and (kb, kw) not in keys and (kb, kw) not in avoid:
            keys.append((kb, kw))
    return keys


def point(rng, kb, kw):
    return (kb, kw, rng.randrange(2047), rng.randrange(1024))


def case_random_small(rng):
    labels = list(range(1, 13))
    keys = [(rng.choice(labels[:6]), rng.choice(labels[6:])) for _ in range(9)]
    pairs = [point(rng, *rng.choice(keys)) for _ in range(700)]
    return "random keys", pairs, flat_roots(rng, labels, 0.5), 30, 50


def case_long_runs(rng):
    labels = list(range(1, 40))
    pairs = []
    while len(pairs) < 1800:
        key = (rng.choice(labels), rng.choice(labels))
        pairs += [point(rng, *key) for _ in range(rng.randrange(20, 200))]
    return "long runs", pairs[:1800], flat_roots(rng, labels, 0.3), 0, 100


def case_alternating(rng):
    pairs = []
    used = set()
    for _ in range(12):
        while True:
            a = (rng.randrange(1, 300), rng.randrange(1, 300))
            b = (a[0], rng.randrange(1, 300))
            c = (a[0], rng.randrange(1, 300))
            hashes = [qx_model.key_hash(*k) for k in (a, b, c)]
            if len(set(hashes)) == 3 and len({h & 1 for h in hashes}) == 1:
                break
        used |= {a[0], a[1], b[1], c[1]}
        for i in range(40):
            pairs.append(point(rng, *(a if i % 2 == 0 else b)))
        for i in range(30):
            pairs.append(point(rng, *(a, b, c)[i % 3]))
    return "alternating keys", pairs, flat_roots(rng, sorted(used), 0.4), 0, 70


def case_four_per_pixel(rng):
    labels = list(range(100, 140))
    pairs = []
    for _ in range(400):
        black = rng.choice(labels)
        whites = [rng.choice(labels) for _ in range(2)]
        for n in range(4):
            pairs.append(point(rng, black, whites[(n >> rng.randrange(1, 3)) & 1]))
    return "four pairs a pixel", pairs, flat_roots(rng, labels, 0.4), 0, 60


def case_same_slot(rng):
    pairs = []
    used = set()
    for _ in range(40):
        h = rng.randrange(1024)
        a, b, c = same_hash_keys(h, 3, rng)
        used |= {a[0], a[1], b[0], b[1], c[0], c[1]}
        pattern = rng.choice([[a, b], [a, b, a, b], [a, a, b, b, a], [a, b, c, a, c, b], [a, b, b, c]])
        pairs += [point(rng, *k) for k in pattern]
    return "one slot, new keys back to back", pairs, flat_roots(rng, sorted(used), 0.3), 0, 80


def case_probe_limit(rng):
    pairs = []
    used = set()
    for h in (5, 1023, 512, 77):
        keys = same_hash_keys(h, 11, rng)
        for kb, kw in keys:
            used |= {kb, kw}
        for _ in range(6):
            pairs += [point(rng, *k) for k in keys]
    extra = [(rng.randrange(2048), rng.randrange(2048)) for _ in range(1150)]
    for kb, kw in extra:
        used |= {kb, kw}
    pairs += [point(rng, *k) for k in extra]
    return "table overflow", pairs, flat_roots(rng, sorted(used), 0.2), 10, 90


def case_point_limit(rng):
    labels = list(range(1, 30))
    keys = [(rng.choice(labels), rng.choice(labels)) for _ in range(40)]
    pairs = [point(rng, *rng.choice(keys)) for _ in range(2300)]
    return "point store overflow", pairs, flat_roots(rng, labels, 0.6), 5, 30


def case_distinct(rng):
    keys = set()
    while len(keys) < 500:
        keys.add((rng.randrange(2048), rng.randrange(2048)))
    pairs = [point(rng, *k) for k in sorted(keys, key=lambda k: rng.random())]
    return "new key every pair", pairs, flat_roots(rng, [], 0.0), 0, 100


def case_workload(rng):
    """Pairs and final roots of the bench's workload frame, as the model labels it."""
    path = os.path.join(os.path.dirname(__file__), "..", "cases", "workload", "beats.hex")
    words = [int(t, 16) for t in open(path).read().splitlines() if t and not t.startswith("//")]
    W, H = 160, 120
    pixels = [(w >> (8 * i)) & 0xFF for w in words[:W * H // 4] for i in range(4)]
    img = [pixels[y * W:(y + 1) * W] for y in range(H)]
    lab = qx_model.label(qx_model.classify(img, W, H, 20), W, H)
    roots = list(lab.parent) + list(range(len(lab.parent), 2048))
    return "workload frame", lab.pairs, roots, 0, 100


def frame_lines(name, pairs, roots, gap, ready):
    out = [line(FRAME, (ready << 16) | gap)]
    out += [line(ROOT, r) for r in roots]
    for kb, kw, x, y in pairs:
        out.append(line(PAIR, (kb << 32) | (kw << 21) | (x << 10) | y))
    table, points, counters = qx_model.append(pairs)
    new_table = qx_model.rekey(table, points, roots)
    out.append(line(COUNTERS, counters["clusters_used"] | (counters["points_used"] << 11)
                    | (counters["slot_drops"] << 23) | (counters["point_drops"] << 39)))
    clusters = [s for s in new_table if s is not None]
    for s in clusters:
        out.append(line(CLUSTER, s["head"] | (s["count"] << 11)))
    out += [line(POINT, points.word(n)) for n in range(len(points))]
    out.append(line(FRAME_END, 0))
    splices = sum(1 for s in table if s is not None) - len(clusters)
    print("%-32s pairs %5d  clusters %4d  splices %3d  points %4d  slot drops %4d  point drops %4d"
          % (name, len(pairs), len(clusters), splices, counters["points_used"],
             counters["slot_drops"], counters["point_drops"]))
    return out


def main():
    out_path = sys.argv[1]
    rng = random.Random(int(sys.argv[2]) if len(sys.argv) > 2 else 1)
    lines = []
    cases = [case_random_small, case_long_runs, case_alternating, case_four_per_pixel,
             case_same_slot, case_probe_limit, case_point_limit, case_distinct, case_workload]
    for case in cases:
        lines += frame_lines(*case(rng))

    # a frame cut by a reset, then a full one on the swept table
    name, pairs, roots, gap, ready = case_random_small(rng)
    lines.append(line(FRAME, (ready << 16) | gap))
    lines += [line(ROOT, r) for r in roots]
    for kb, kw, x, y in pairs[:300]:
        lines.append(line(PAIR, (kb << 32) | (kw << 21) | (x << 10) | y))
    lines.append(line(RESET, 0))
    lines += frame_lines("after reset", *case_four_per_pixel(rng)[1:])

    # a frame cut by a reset during re-keying or hand-out
    name, pairs, roots, gap, ready = case_point_limit(rng)
    lines.append(line(FRAME, (ready << 16) | gap))
    lines += [line(ROOT, r) for r in roots]
    for kb, kw, x, y in pairs:
        lines.append(line(PAIR, (kb << 32) | (kw << 21) | (x << 10) | y))
    lines.append(line(RESET, 1 + rng.randrange(1500)))
    lines += frame_lines("after reset at frame end", *case_random_small(rng)[1:])
    lines.append(line(SCRIPT_END, 0))

    with open(out_path, "w") as f:
        f.write("// generated by tests/unit/boundary_cases.py\n")
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
