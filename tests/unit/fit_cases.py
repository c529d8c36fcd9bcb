#!/usr/bin/env python3
"""Point stores, cluster hand-outs and expected sorted records for the fit unit bench.

Writes one hex script for fit_tb.v. Centroids and sorted records come from
the reference model's centroid and sorted_records functions.
"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import qx_model  # noqa: E402

FRAME = 0x01
POINT = 0x02
CLUSTER = 0x03
RECORD = 0x04
FRAME_END = 0x05
QUAD = 0x06
SCRIPT_END = 0x0F

SMALL = 0
BIG = 1
FITTED = 2

X_MAX = 1278
Y_MAX = 958


def line(code, value):
    return "%016x" % ((code << 56) | value)


def loop_points(rng, count):
    """Noisy outline of a rotated quadrilateral, the usual shape of a cluster."""
    cx = rng.randint(100, X_MAX - 100)
    cy = rng.randint(100, Y_MAX - 100)
    size = rng.randint(4, 90)
    corners = [(cx - size, cy - size), (cx + size, cy - size), (cx + size, cy + size), (cx - size, cy + size)]
    points = []
    for i in range(count):
        side = i * 4 // count
        t = rng.random()
        (x0, y0), (x1, y1) = corners[side], corners[(side + 1) % 4]
        x = int(x0 + (x1 - x0) * t) + rng.randint(-2, 2)
        y = int(y0 + (y1 - y0) * t) + rng.randint(-2, 2)
        points.append((min(max(x, 0), X_MAX), min(max(y, 0), Y_MAX)))
    return points


def corner_points(rng, count):
    """Few distinct values: duplicates, the centroid itself, axes and diagonals."""
    cx = rng.randint(20, 600)
    cy = rng.randint(20, 400)
    offsets = [(0, 0), (5, 0), (-5, 0), (0, 5), (0, -5), (5, 5), (-5, 5), (-5, -5), (5, -5),
               (7, 3), (-3, 7), (3, -7), (-7, -3), (1, 0), (0, 1)]
    points = []
    for _ in range(count):
        dx, dy = rng.choice(offsets)
        points.append((cx + dx, cy + dy))
    return points


def spread_points(rng, count):
    return [(rng.randint(0, X_MAX), rng.randint(0, Y_MAX)) for _ in range(count)]


def cluster_sizes(rng, frame):
    if frame == 0:
        return [200, 1, 3, 8, 9, 16, 17, 24, 31, 33]
    if frame == 1:
        return [1024, 1023, 1025]
    if frame == 2:
        return [513, 4095, 511, 200, 64, 65, 127]
    sizes = []
    total = 0
    while True:
        size = rng.choice([rng.randint(1, 40), rng.randint(1, 300), rng.randint(1, 1024)])
        if total + size > 2048:
            break
        sizes.append(size)
        total += size
    if rng.random() < 0.3:
        sizes.insert(rng.randrange(len(sizes) + 1), rng.randint(1025, 4095))
    return sizes


def frame_lines(rng, frame):
    sizes = cluster_sizes(rng, frame)
    min_points = rng.choice([0, 1, 4, 24, 100]) if frame >= 3 else 4
    out = [line(FRAME, min_points)]

    stored = [s for s in sizes if s <= 1024]
    order = list(range(2048))
    rng.shuffle(order)
    words = {}
    clusters = []
    used = 0
    for size in sizes:
        if size > 1024:
            clusters.append((rng.randrange(2048), size, None))
            continue
        indices = order[used:used + size]
        used += size
        shape = rng.choice([loop_points, loop_points, corner_points, spread_points])
        points = shape(rng, size)
        for k, index in enumerate(indices):
            following = indices[k + 1] if k + 1 < size else index
            X, Y = points[k]
            words[index] = (following << 21) | (X << 10) | Y
        clusters.append((indices[0], size, points))
    assert used <= 2048 and len(stored) == len([c for c in clusters if c[2] is not None])

    for index in sorted(words):
        out.append(line(POINT, (index << 32) | words[index]))
    # stale words everywhere else, so a wrong hop shows
    for index in range(2048):
        if index not in words:
            out.append(line(POINT, (index << 32) | rng.getrandbits(32)))

    for head, size, points in clusters:
        if size > 1024:
            kind = BIG
        elif size < min_points:
            kind = SMALL
        else:
            kind = FITTED
        cx, cy = (0, 0)
        if kind == FITTED:
            cx, cy = qx_model.centroid(points)
        out.append(line(CLUSTER, head | (size << 12) | (kind << 24) | (cx << 26) | (cy << 37)))
        if kind == FITTED:
            for rec in qx_model.sorted_records(points, cx, cy):
                out.append(line(RECORD, rec))
            corners, _ = qx_model.fit(points, 640, 480)
            for index in range(4):
                pair = 0
                if corners is not None:
                    x, y = corners[index]
                    pair = qx_model.s16(x) | (qx_model.s16(y) << 16)
                out.append(line(QUAD, ((corners is not None) << 40) | (index << 32) | pair))
    out.append(line(FRAME_END, 0))
    return out


def main():
    path = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    frames = int(sys.argv[3]) if len(sys.argv) > 3 else 6
    rng = random.Random(seed)
    lines = []
    for frame in range(frames):
        lines += frame_lines(rng, frame)
    lines.append(line(SCRIPT_END, 0))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
