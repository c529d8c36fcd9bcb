#!/usr/bin/env python3
"""Write fit_geom test clusters and their expected results from the reference model."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import qx_model  # noqa: E402


def frame_size(rng):
    W = 16 * rng.randint(2, 40)
    H = 4 * rng.randint(2, 120)
    return W, H


def clip(points, W, H):
    out = []
    for X, Y in points:
        if 0 <= X <= 2 * W - 2 and 0 <= Y <= 2 * H - 2:
            out.append((X, Y))
    return out


def polygon(rng, W, H, n, noise, sides=4):
    """Points along a quadrilateral outline in half-pixel units."""
    size = rng.uniform(6, min(W, H) * 1.1)
    cxf = rng.uniform(0, 2 * W - 2)
    cyf = rng.uniform(0, 2 * H - 2)
    angle = rng.uniform(0, 2 * math.pi)
    verts = []
    for k in range(sides):
        a = angle + 2 * math.pi * k / sides + rng.uniform(-0.3, 0.3) * (noise > 0)
        r = size * rng.uniform(0.7, 1.3) if noise > 0 else size
        verts.append((cxf + r * math.cos(a), cyf + r * math.sin(a)))
    pts = []
    for i in range(n):
        k = rng.randrange(sides)
        f = rng.random()
        x0, y0 = verts[k]
        x1, y1 = verts[(k + 1) % sides]
        x = x0 + f * (x1 - x0) + rng.gauss(0, noise)
        y = y0 + f * (y1 - y0) + rng.gauss(0, noise)
        pts.append((int(round(x)), int(round(y))))
    return pts


def cloud(rng, W, H, n):
    x0 = rng.randint(0, 2 * W - 2)
    y0 = rng.randint(0, 2 * H - 2)
    spread = rng.choice([0, 1, 2, 5, 40, 2000])
    return [(x0 + rng.randint(-spread, spread), y0 + rng.randint(-spread, spread))
            for _ in range(n)]


def segment(rng, W, H, n):
    x0 = rng.randint(0, 2 * W - 2)
    y0 = rng.randint(0, 2 * H - 2)
    x1 = rng.randint(0, 2 * W - 2)
    y1 = rng.randint(0, 2 * H - 2)
    return [(x0 + (x1 - x0) * i // max(1, n - 1), y0 + (y1 - y0) * i // max(1, n - 1))
            for i in range(n)]


def noisy_line(rng, W, H, n):
    """Nearly collinear points, so that adjacent lines meet far away."""
    x0 = rng.uniform(0, 2 * W - 2)
    y0 = rng.uniform(0, 2 * H - 2)
    x1 = rng.uniform(0, 2 * W - 2)
    y1 = rng.uniform(0, 2 * H - 2)
    noise = rng.choice([0.3, 0.6, 1.0])
    pts = []
    for _ in range(n):
        f = rng.random()
        pts.append((int(round(x0 + f * (x1 - x0) + rng.gauss(0, noise))),
                    int(round(y0 + f * (y1 - y0) + rng.gauss(0, noise)))))
    return pts


def extreme(rng, W, H, n):
    """Points in the far corners of the largest frame, to reach the widths."""
    pts = []
    for _ in range(n):
        X = rng.choice([0, 1, 2, 2 * W - 3, 2 * W - 2])
        Y = rng.choice([0, 1, 2, 2 * H - 3, 2 * H - 2])
        pts.append((X, Y))
    return pts


def make_case(rng):
    kind = rng.random()
    if kind < 0.08:
        W, H = 640, 480
    else:
        W, H = frame_size(rng)
    n = rng.choice([rng.randint(1, 30), rng.randint(24, 300), rng.randint(24, 1024),
                    rng.randint(900, 1024), 200])
    kind = rng.random()
    for _ in range(50):
        if kind < 0.35:
            pts = polygon(rng, W, H, n * 2, 0.0)
        elif kind < 0.75:
            pts = polygon(rng, W, H, n * 2, rng.choice([0.5, 1.0, 3.0, 8.0]))
        elif kind < 0.82:
            pts = polygon(rng, W, H, n * 2, 1.0, sides=rng.choice([3, 5, 8]))
        elif kind < 0.90:
            pts = cloud(rng, W, H, n * 2)
        elif kind < 0.92:
            pts = segment(rng, W, H, n * 2)
        elif kind < 0.96:
            pts = noisy_line(rng, W, H, n * 2)
        else:
            pts = extreme(rng, W, H, n * 2)
        pts = clip(pts, W, H)[:n]
        if pts:
            return pts, W, H
    return [(0, 0)], W, H


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--count", type=int, default=300)
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--out", required=True)
    args = ap.parse_args()
    rng = random.Random(args.seed)

    words = []
    accepted = 0
    for _ in range(args.count):
        pts, W, H = make_case(rng)
        t = qx_model.fit_trace(pts, W, H)
        n = t["n"]
        corners = t["corners"]
        accept = 1 if corners is not None else 0
        accepted += accept
        words.append((n << 21) | (t["cx"] << 10) | t["cy"])
        words.append((W << 10) | (H << 1) | accept)
        for k in range(4):
            if corners is None:
                words.append(0)
            else:
                x, y = corners[k]
                words.append(((y & 0xFFFF) << 16) | (x & 0xFFFF))
        words.extend(t["records"])
        if n & 1:
            words.append(0)

    with open(args.out, "w") as f:
        f.write("// fit_geom test clusters, written by tests/unit/fit_geom_vectors.py\n")
        f.write("%08x\n" % args.count)
        for w in words:
            f.write("%08x\n" % w)
    print("cases %d accepted %d words %d" % (args.count, accepted, len(words) + 1))


if __name__ == "__main__":
    main()
