#!/usr/bin/env python3
import argparse
import itertools
import math
import multiprocessing
import os
import random
import sys
import time

sys.dont_write_bytecode = True
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import qx_model as qx
import make_cases as cases

SLOTS = qx.TABLE_SLOTS
LIMIT = qx.PROBE_LIMIT
STORE = qx.MAX_POINTS
MIN_CONTRAST = 20
IDEAL_SEEDS = 8
CONSTANT_SEEDS = 8


# HASHES

KEY_BITS = ["kb%d" % i for i in range(11)] + ["kw%d" % i for i in range(11)]


class Hash:
    """h = M * (kb, kw) ^ c over GF(2), given as the key bits of each h bit."""

    def __init__(self, name, terms, family="", constants=None):
        self.name = name
        self.terms = tuple(tuple(t) for t in terms)
        self.family = family
        self.constants = constants or CONSTANTS
        black = [0] * 11
        white = [0] * 11
        for bit, inputs in enumerate(self.terms):
            for term in inputs:
                column = black if term.startswith("kb") else white
                column[int(term[2:])] ^= 1 << bit
        self.black = table_of(black)
        self.white = table_of(white)

    def added(self):
        return sum(len(t) for t in self.terms) - 22

    def slots(self, keys, constant=0):
        black = self.black
        white = self.white
        return [black[kb] ^ white[kw] ^ constant for kb, kw in keys]

    def equations(self):
        return ["h[%d] = %s" % (bit, " ^ ".join(
            "%s[%s]" % (t[:2], t[2:]) for t in inputs))
            for bit, inputs in enumerate(self.terms)]


def table_of(columns):
    table = [0] * 2048
    for value in range(1, 2048):
        low = (value & -value).bit_length() - 1
        table[value] = table[value & (value - 1)] ^ columns[low]
    return table


def rank(h):
    rows = []
    for term in KEY_BITS:
        rows.append(sum(1 << bit for bit, inputs in enumerate(h.terms)
                        if term in inputs))
    found = 0
    for bit in range(10):
        pivot = next((r for r in rows if r >> bit & 1), None)
        if pivot is None:
            continue
        found += 1
        rows = [r ^ pivot if r >> bit & 1 else r for r in rows if r != pivot]
    return found


def shape_ok(h):
    """Two terms or more on bits 0 to 7, three or more on bits 8 and 9,
    every key bit used, M of full rank; or the 1.1 bits in another order."""
    if sorted(h.terms) == sorted(RELEASE.terms):
        return True
    counts = [len(set(t)) for t in h.terms]
    if counts != [len(t) for t in h.terms]:
        return False
    if min(counts[:8]) < 2 or min(counts[8:]) < 3:
        return False
    if set(term for t in h.terms for term in t) != set(KEY_BITS):
        return False
    return rank(h) == 10


def parse(text):
    return [part.split() for part in text.split(",")]


def from_places(name, black, white, family):
    """Hash from the h bit that each kb bit and each kw bit feeds."""
    terms = [[] for _ in range(10)]
    for j, bit in enumerate(black):
        terms[bit].append("kb%d" % j)
    for j, bit in enumerate(white):
        terms[bit].append("kw%d" % j)
    return Hash(name, terms, family)


def ordered(black_top, white_top, step):
    """kb[j] on h[black_top + step * j] and kw[j] on h[white_top + step * j],
    modulo 10, with kb[10] on h[9] and kw[10] on h[8] as in 1.1."""
    prefix = "rev" if step < 0 else "rot"
    name = "%s_b%d_w%d" % (prefix, black_top, white_top)
    black = [(black_top + step * j) % 10 for j in range(10)] + [9]
    white = [(white_top + step * j) % 10 for j in range(10)] + [8]
    return from_places(name, black, white, "ordered")


def random_constants(count):
    rnd = random.Random(5)
    return tuple(rnd.randrange(1, SLOTS) for _ in range(count))


CONSTANTS = (0,) + random_constants(CONSTANT_SEEDS)

# Bits 0 to 7 are one xor2 or xnor2 at each site, bits 8 and 9 two gates in
# series. The 1.1 hash is used with c = 0, as the model has it.
RELEASE = Hash("v1.1", parse(
    "kb0 kw5, kb1 kw6, kb2 kw7, kb3 kw8, kb4 kw9, kb5 kw0, kb6 kw1, "
    "kb7 kw2, kb8 kw3 kw10, kb9 kw4 kb10"), "release", (0,))

CANDIDATES = [
    Hash("rev_b9_w8", parse(
        "kb9 kw8, kb8 kw7, kb7 kw6, kb6 kw5, kb5 kw4, kb4 kw3, kb3 kw2, "
        "kb2 kw1, kb1 kw0 kw10, kb0 kw9 kb10"), "ordered"),
    Hash("rev_b9_w6", parse(
        "kb9 kw6, kb8 kw5, kb7 kw4, kb6 kw3, kb5 kw2, kb4 kw1, kb3 kw0, "
        "kb2 kw9, kb1 kw8 kw10, kb0 kw7 kb10"), "ordered"),
    Hash("rev_b0_w9", parse(
        "kb0 kw9, kb9 kw8, kb8 kw7, kb7 kw6, kb6 kw5, kb5 kw4, kb4 kw3, "
        "kb3 kw2, kb2 kw1 kw10, kb1 kw0 kb10"), "ordered"),
    Hash("rev_b9_w4", parse(
        "kb9 kw4, kb8 kw3, kb7 kw2, kb6 kw1, kb5 kw0, kb4 kw9, kb3 kw8, "
        "kb2 kw7, kb1 kw6 kw10, kb0 kw5 kb10"), "ordered"),
    Hash("rot_b2_w5", parse(
        "kb8 kw5, kb9 kw6, kb0 kw7, kb1 kw8, kb2 kw9, kb3 kw0, kb4 kw1, "
        "kb5 kw2, kb6 kw3 kw10, kb7 kw4 kb10"), "ordered"),
]
# The 1.1 fold with its bits in another order: slot bit j is fold bit
# ORDER[j]. Only the two-pin nets from the fold's gates to the slot logic
# move, and fold bits 0, 5 and 8 keep their place, so the XNOR outputs at
# both sites keep their sense and c is 0.
ORDER = (0, 7, 9, 2, 3, 5, 1, 6, 8, 4)
CANDIDATES.append(Hash("order_" + "".join(str(b) for b in ORDER),
                       [RELEASE.terms[b] for b in ORDER], "slot order", (0,)))
CHOSEN = "order_0792351684"


# CORPUS

def stamp(img, patch, x0, y0):
    height = len(img)
    width = len(img[0])
    for j, row in enumerate(patch):
        y = y0 + j
        if not 0 <= y < height:
            continue
        line = img[y]
        for i, value in enumerate(row):
            x = x0 + i
            if 0 <= x < width and value != cases.BACKGROUND:
                line[x] = value


def square_patch(half, angle, hole):
    reach = int(math.ceil(half * 1.5)) + 2
    patch = cases.blank(2 * reach + 1, 2 * reach + 1)
    cases.draw_square(patch, reach, reach, half, angle, hole=hole)
    return patch, reach


def tag_grid(W, H, seed, half, pitch, tilt):
    """Squares with holes on a jittered grid, a few drawn shapes reused."""
    rnd = random.Random(seed)
    img = cases.blank(W, H)
    shapes = [square_patch(half, rnd.uniform(-tilt, tilt), half * 0.5)
              for _ in range(6)]
    for y in range(pitch // 2, H - pitch // 2 + 1, pitch):
        for x in range(pitch // 2, W - pitch // 2 + 1, pitch):
            patch, reach = rnd.choice(shapes)
            stamp(img, patch, x - reach + rnd.randint(-1, 1),
                  y - reach + rnd.randint(-1, 1))
    cases.add_noise(img, 2, rnd)
    return img


def bit_tags(W, H, seed, cell, pitch):
    """Black border, white ring and a random 4 x 4 code, cell pixels a bit."""
    rnd = random.Random(seed)
    img = cases.blank(W, H)
    side = 8 * cell
    for y0 in range((pitch - side) // 2, H - side + 1, pitch):
        for x0 in range((pitch - side) // 2, W - side + 1, pitch):
            cases.fill(img, x0, y0, side, side)
            cases.fill(img, x0 + cell, y0 + cell, 6 * cell, 6 * cell,
                       cases.BACKGROUND)
            for j in range(4):
                for i in range(4):
                    if rnd.random() < 0.5:
                        cases.fill(img, x0 + (2 + i) * cell,
                                   y0 + (2 + j) * cell, cell, cell)
    cases.add_noise(img, 2, rnd)
    return img


def shifted(W, H, rnd):
    """Blank frame with a few dots on row 1 to move the later labels."""
    img = cases.blank(W, H)
    for d in range(rnd.randrange(48)):
        img[1][2 + 2 * d] = cases.INK
    return img


def dot_grid(W, H, seed, size, pitch):
    rnd = random.Random(seed)
    img = shifted(W, H, rnd)
    x0 = 1 + rnd.randrange(pitch)
    for y in range(4 + rnd.randrange(pitch), H - size, pitch):
        for x in range(x0, W - size, pitch):
            cases.fill(img, x, y, size, size)
    cases.add_noise(img, 2, rnd)
    return img


def random_dots(W, H, seed, count, largest):
    rnd = random.Random(seed)
    img = cases.blank(W, H)
    for _ in range(count):
        size = rnd.randint(1, largest)
        cases.fill(img, rnd.randrange(W - size), rnd.randrange(H - size),
                   size, size)
    cases.add_noise(img, 2, rnd)
    return img


def checker(W, H, seed, size):
    rnd = random.Random(seed)
    img = shifted(W, H, rnd)
    x0 = rnd.randrange(2 * size)
    y0 = rnd.randrange(2 * size)
    for y in range(4, H, size):
        for x in range(0, W, size):
            if ((x + x0) // size + (y + y0) // size) % 2:
                cases.fill(img, x, y, min(size, W - x), min(size, H - y))
    cases.add_noise(img, 2, rnd)
    return img


def two_rows(W, H, seed, upper, lower):
    """The overflow case's layout, its dot counts moved by the seed, with
    the first label shift, in a seeded order, that makes 1.1 drop points."""
    rnd = random.Random(seed)
    upper += rnd.randrange(-16, 17)
    lower += rnd.randrange(-8, 9)
    shifts = list(range(64))
    rnd.shuffle(shifts)
    for shift in shifts:
        img = cases.slot_overflow_image(W, H, upper, lower, shift)
        pairs = cases.pair_list(img, W, H)
        if qx.append(pairs)[2]["slot_drops"]:
            return img
    raise SystemExit("two_rows %d %d seed %d: no layout drops under 1.1"
                     % (upper, lower, seed))


def edge_noise(W, H, seed):
    """The appends case's layout: noise at both edges and dots in one row,
    the row and dot count searched until two new keys in a row share a
    slot under 1.1. Only rows 24 to 59 can hold labels, so the search
    labels that band alone to save time."""
    for row in range(34, 46, 2):
        for dots in range(40):
            img = cases.appends_collision(W, H, seed, row, dots)
            band = img[24:60]
            pairs = qx.label(qx.classify(band, W, 36, MIN_CONTRAST),
                             W, 36).pairs
            if cases.first_keys_adjacent(pairs):
                return img
    raise SystemExit("edge_noise seed %d: no adjacent colliding keys" % seed)


SMALL = (160, 120)
LARGE = (640, 480)

# Kind, size and parameters. Each kind is drawn with two seeds: candidates
# are searched on the first seed's frames, and the second seed's are held
# out.
PLAN = [
    ("tags_h3p9", SMALL, tag_grid, (3, 9, 0.0)),
    ("tags_h4p12", SMALL, tag_grid, (4, 12, 0.0)),
    ("tags_h6p16", SMALL, tag_grid, (6, 16, 0.5)),
    ("bittags_c2", SMALL, bit_tags, (2, 20)),
    ("dots_1p2", SMALL, dot_grid, (1, 2)),
    ("dots_1p3", SMALL, dot_grid, (1, 3)),
    ("dots_2p4", SMALL, dot_grid, (2, 4)),
    ("randdots_300", SMALL, random_dots, (300, 2)),
    ("randdots_1200", SMALL, random_dots, (1200, 3)),
    ("checker_2", SMALL, checker, (2,)),
    ("checker_4", SMALL, checker, (4,)),
    ("tworows_128_24", SMALL, two_rows, (128, 24)),
    ("tworows_96_96", SMALL, two_rows, (96, 96)),
    ("edgenoise", SMALL, edge_noise, ()),
    ("tags_h5p14", LARGE, tag_grid, (5, 14, 0.0)),
    ("tags_h8p24", LARGE, tag_grid, (8, 24, 0.3)),
    ("tags_h12p34", LARGE, tag_grid, (12, 34, 0.6)),
    ("bittags_c3", LARGE, bit_tags, (3, 30)),
    ("dots_1p3", LARGE, dot_grid, (1, 3)),
    ("dots_2p5", LARGE, dot_grid, (2, 5)),
    ("randdots_5000", LARGE, random_dots, (5000, 3)),
    ("checker_6", LARGE, checker, (6,)),
    ("tworows_300_100", LARGE, two_rows, (300, 100)),
]
SEEDS = (1, 2)

# Few noise seeds give the appends layout a fold, so edgenoise frames take
# theirs from this list of the noise seeds 0 to 38 that do (8 is the appends
# case's own), and are named by it.
FOLD_NOISE = (37, 8, 14, 24, 30, 34, 38)


def corpus_plan(seeds=SEEDS):
    for kind, (W, H), draw, args in PLAN:
        for role, seed in zip(("search", "held"), seeds):
            if draw is edge_noise:
                seed = FOLD_NOISE[(seed - 1) % len(FOLD_NOISE)]
            name = "%s_%dx%d_s%d" % (kind, W, H, seed)
            yield name, W, H, seed, role, draw, args


class Frame:
    """Pairs of one frame as key ids in first-seen order, with runs."""

    def __init__(self, name, W, H, seed, role, img):
        self.name = name
        self.W = W
        self.H = H
        self.seed = seed
        self.role = role
        self.img = img
        result = qx.label(qx.classify(img, W, H, MIN_CONTRAST), W, H)
        self.pairs = result.pairs
        self.parent = result.parent
        self.labels = result.next_label
        self.label_drops = result.label_drops
        ids = {}
        runs = []
        last = -1
        for kb, kw, _, _ in self.pairs:
            key = (kb, kw)
            i = ids.get(key)
            if i is None:
                i = len(ids)
                ids[key] = i
            if i == last:
                runs[-1][1] += 1
            else:
                runs.append([i, 1])
                last = i
        self.keys = list(ids)
        self.runs = [tuple(r) for r in runs]
        self.total = [0] * len(ids)
        for i, n in self.runs:
            self.total[i] += n


def build_corpus(seeds=SEEDS):
    frames = []
    for name, W, H, seed, role, draw, args in corpus_plan(seeds):
        frames.append(Frame(name, W, H, seed, role, draw(W, H, seed, *args)))
    return frames


# APPEND

def simulate(frame, slot_of):
    """Counters and probe figures of qx.append, given each key's home slot.

    A key's fate is settled by its first append: it takes a slot, or finds
    eight taken slots, which stay taken. Once the point store is full the
    table is frozen, so the rest of the frame is counted per key. Every
    append reads the table from the home slot to its key's slot again.
    """
    table = [-1] * SLOTS
    status = [-1] * len(frame.keys)     # -1 unseen, -2 dropped, -3 no room
    reads = [LIMIT] * len(frame.keys)
    used = [0] * len(frame.keys)
    points = 0
    slot_drops = lost = point_drops = clusters = deepest = 0
    total_reads = 0
    full = False
    for i, n in frame.runs:
        s = status[i]
        if s == -1:
            home = slot_of[i]
            for k in range(LIMIT):
                t = (home + k) % SLOTS
                if table[t] < 0:
                    table[t] = i
                    status[i] = s = t
                    reads[i] = k + 1
                    clusters += 1
                    deepest = max(deepest, k)
                    break
            else:
                status[i] = s = -2
        used[i] += n
        total_reads += n * reads[i]
        if s == -2:
            slot_drops += n
            lost += n
            continue
        points += n
        if points >= STORE:
            point_drops += points - STORE
            points = STORE
            full = True
            break

    if full:
        for i, total in enumerate(frame.total):
            rest = total - used[i]
            if rest <= 0:
                continue
            s = status[i]
            if s == -1:
                home = slot_of[i]
                s = -2
                for k in range(LIMIT):
                    if table[(home + k) % SLOTS] < 0:
                        s = -3
                        reads[i] = k + 1
                        deepest = max(deepest, k)
                        break
                status[i] = s
            total_reads += rest * reads[i]
            if s == -2:
                slot_drops += rest
            else:
                point_drops += rest

    # longest circular run of taken slots
    longest = 0
    if min(table) >= 0:
        longest = SLOTS
    else:
        start = table.index(-1)
        run = 0
        for j in range(1, SLOTS + 1):
            if table[(start + j) % SLOTS] >= 0:
                run += 1
                longest = max(longest, run)
            else:
                run = 0
    return {"clusters": clusters, "points": points, "slot_drops": slot_drops,
            "lost": lost, "point_drops": point_drops, "deepest": deepest,
            "longest": longest, "reads": total_reads, "table": table,
            "status": status}


def rekey_probe(frame, table, h, constant):
    """Longest probe of the frame-end re-keying, which has no probe limit."""
    parent = frame.parent
    taken = {}
    longest = 0
    for i in table:
        if i < 0:
            continue
        kb, kw = frame.keys[i]
        key = (parent[kb], parent[kw])
        s = h.black[key[0]] ^ h.white[key[1]] ^ constant
        k = 0
        while taken.get(s, key) != key:
            s = (s + 1) % SLOTS
            k += 1
        taken[s] = key
        longest = max(longest, k)
    return longest


def ideal_slots(frame, seed):
    rnd = random.Random("%d:%s" % (seed, frame.name))
    return [rnd.randrange(SLOTS) for _ in frame.keys]


def model_counters(frame, h=None, constant=0):
    """qx.append itself, with its key_hash swapped for h."""
    saved = qx.key_hash
    if h is not None:
        black = h.black
        white = h.white
        qx.key_hash = lambda kb, kw: black[kb] ^ white[kw] ^ constant
    try:
        return qx.append(frame.pairs)[2]
    finally:
        qx.key_hash = saved


def cross_check(frames, h, constants):
    """The fast append must give qx.append's counters on every frame."""
    names = (("clusters", "clusters_used"), ("points", "points_used"),
             ("slot_drops", "slot_drops"), ("point_drops", "point_drops"))
    for frame in frames:
        for constant in constants:
            fast = simulate(frame, h.slots(frame.keys, constant))
            model = model_counters(frame, h, constant)
            if any(fast[a] != model[b] for a, b in names):
                raise SystemExit("append mismatch on %s, %s c=%d: %s / %s"
                                 % (frame.name, h.name, constant,
                                    fast, model))


# EVALUATION

def evaluate(h, frames):
    """Per frame the worst figures over the hash's constants."""
    out = {}
    for frame in frames:
        row = {"drops": 0, "lost": 0, "deepest": 0, "longest": 0,
               "rekey": 0, "constant": 0, "clusters": 0, "reads": 0}
        for constant in h.constants:
            r = simulate(frame, h.slots(frame.keys, constant))
            if constant == h.constants[0]:
                row["clusters"] = r["clusters"]
            if r["slot_drops"] > row["drops"]:
                row["drops"] = r["slot_drops"]
                row["constant"] = constant
            row["lost"] = max(row["lost"], r["lost"])
            row["reads"] = max(row["reads"], r["reads"])
            row["deepest"] = max(row["deepest"], r["deepest"])
            row["longest"] = max(row["longest"], r["longest"])
            row["rekey"] = max(row["rekey"],
                               rekey_probe(frame, r["table"], h, constant))
        out[frame.name] = row
    return out


def evaluate_ideal(frames):
    out = {}
    for frame in frames:
        runs = [simulate(frame, ideal_slots(frame, seed))
                for seed in range(IDEAL_SEEDS)]
        drops = [r["slot_drops"] for r in runs]
        out[frame.name] = {
            "drops": drops, "mean": sum(drops) / len(drops),
            "dropping": sum(1 for d in drops if d),
            "lost": max(r["lost"] for r in runs),
            "lost_mean": sum(r["lost"] for r in runs) / len(runs),
            "reads": sum(r["reads"] for r in runs) / len(runs),
            "longest": max(r["longest"] for r in runs),
            "deepest": max(r["deepest"] for r in runs)}
    return out


def rule_frames(frames, release, ideal):
    """Frames where 1.1 drops points and none of the ideal mappings does."""
    return [f.name for f in frames
            if release[f.name]["drops"] and not ideal[f.name]["dropping"]]


def broken(h_result, rule):
    return [name for name in rule if h_result[name]["drops"]]


# CAUSE

def runs_of(table):
    """Maximal runs of taken slots, as lists of slots, wrapping at 1,024."""
    if min(table) >= 0:
        return [list(range(SLOTS))]
    start = table.index(-1)
    runs = []
    current = []
    for j in range(1, SLOTS + 1):
        s = (start + j) % SLOTS
        if table[s] >= 0:
            current.append(s)
        elif current:
            runs.append(current)
            current = []
    return runs


def cause(frames, h):
    """Where the hash's drops come from, summed over the frames."""
    # kb[10] and the kb bit that feeds the same h bit cancel together
    fold = next((0x400 | 1 << j for j in range(10)
                 if h.black[1 << j] == h.black[0x400]), 0)
    figures = {"drops": 0, "lost": 0, "background": 0, "high_label": 0,
               "fold": fold, "folded": 0, "adjacent": 0, "adjacent_raster": 0,
               "collisions": 0, "patterns": {}, "runs": []}
    for frame in frames:
        slot_of = h.slots(frame.keys)
        r = simulate(frame, slot_of)
        table = r["table"]
        keys = frame.keys
        figures["drops"] += r["slot_drops"]
        figures["lost"] += r["lost"]
        table_keys = set(keys[i] for i in table if i >= 0)

        # runs of one background label
        longest = max(runs_of(table), key=len, default=[])
        kw_count = {}
        for s in longest:
            kw = keys[table[s]][1]
            kw_count[kw] = kw_count.get(kw, 0) + 1
        figures["runs"].append((frame.name, len(longest),
                                max(kw_count.values(), default=0)))
        for a, b in zip(range(SLOTS), range(1, SLOTS + 1)):
            i = table[a]
            j = table[b % SLOTS]
            if i < 0 or j < 0:
                continue
            figures["adjacent"] += 1
            if keys[i][1] == keys[j][1] and abs(keys[i][0] - keys[j][0]) == 1:
                figures["adjacent_raster"] += 1

        # dropped keys: what holds their eight slots
        for i, status in enumerate(r["status"]):
            if status != -2:
                continue
            holders = [keys[table[(slot_of[i] + k) % SLOTS]]
                       for k in range(LIMIT)]
            shared = {}
            for kb, kw in holders:
                shared[kw] = shared.get(kw, 0) + 1
            if max(shared.values()) >= 6:
                figures["background"] += frame.total[i]
            if keys[i][0] >= 1024 or keys[i][1] >= 1024:
                figures["high_label"] += frame.total[i]
            kb, kw = keys[i]
            if kb >= 1024 and (kb ^ fold, kw) in table_keys:
                figures["folded"] += frame.total[i]

        # keys in the table that share a home slot
        homes = {}
        for i, status in enumerate(r["status"]):
            if status >= 0:
                homes.setdefault(slot_of[i], []).append(keys[i])
        for group in homes.values():
            for a in range(len(group)):
                for b in range(a + 1, len(group)):
                    kb = group[a][0] ^ group[b][0]
                    kw = group[a][1] ^ group[b][1]
                    figures["collisions"] += 1
                    pattern = (kb, kw)
                    figures["patterns"][pattern] = \
                        figures["patterns"].get(pattern, 0) + 1
    return figures


def print_cause(frames, h, ideal=None):
    f = cause(frames, h)
    total = f["drops"]
    print("Cause under %s, c = 0, %d frames" % (h.name, len(frames)))
    print("  slot drops %d, of them %d before the point store was full"
          % (total, f["lost"]))
    print("  dropped points whose 8 probe slots hold 6 or more keys of one "
          "kw: %d (%.0f%%)" % (f["background"], 100.0 * f["background"]
                               / max(total, 1)))
    print("  dropped points of keys with a label of 1,024 or more: %d (%.0f%%)"
          % (f["high_label"], 100.0 * f["high_label"] / max(total, 1)))
    print("  of them, keys whose twin (kb ^ 0x%03x, kw), with the same home, "
          "holds a slot: %d" % (f["fold"], f["folded"]))
    print("  neighbouring taken slots holding (kb, kw) and (kb +- 1, kw): "
          "%d of %d (%.0f%%)" % (f["adjacent_raster"], f["adjacent"],
                                 100.0 * f["adjacent_raster"]
                                 / max(f["adjacent"], 1)))
    runs = sorted(f["runs"], key=lambda x: -x[1])
    print("  longest runs (frame, slots, keys of its commonest kw):")
    for name, length, common in runs[:6]:
        print("    %-30s %4d %4d" % (name, length, common))
    print("  pairs of keys in the table with one home slot: %d"
          % f["collisions"])
    top = sorted(f["patterns"].items(), key=lambda x: -x[1])[:6]
    for (kb, kw), count in top:
        print("    kb ^ kb' = 0x%03x, kw ^ kw' = 0x%03x: %d" % (kb, kw, count))
    if ideal is None:
        return
    ideal_total = sum(ideal[x.name]["mean"] for x in frames)
    ideal_lost = sum(ideal[x.name]["lost_mean"] for x in frames)
    print("  ideal hash, mean of %d mappings: %.0f slot drops (%.1f%% of %s's),"
          " %.0f before the point store was full"
          % (IDEAL_SEEDS, ideal_total, 100.0 * ideal_total / max(total, 1),
             h.name, ideal_lost))
    loaded = [x.name for x in frames if ideal[x.name]["dropping"]]
    print("  frames where an ideal mapping drops points: %d of %d"
          % (len(loaded), len(frames)))


# SEARCH

def score(h, frames, rule, constants):
    """Rule frames broken, drops, then the sum of longest runs."""
    failing = drops = runs = 0
    for frame in frames:
        worst = 0
        for constant in constants:
            r = simulate(frame, h.slots(frame.keys, constant))
            worst = max(worst, r["slot_drops"])
            runs += r["longest"]
        drops += worst
        if worst and frame.name in rule:
            failing += 1
    return (failing, drops, runs)


def shaped_random(rnd, name):
    black = ["kb%d" % i for i in range(11)]
    white = ["kw%d" % i for i in range(11)]
    rnd.shuffle(black)
    rnd.shuffle(white)
    rest = black[8:] + white[8:]
    rnd.shuffle(rest)
    terms = [[black[i], white[i]] for i in range(8)]
    terms += [rest[:3], rest[3:]]
    return Hash(name, terms, "random")


def swapped(h, rnd, name):
    """Swap two kb or two kw terms between two h bits (any two terms between
    bits 8 and 9), so each of bits 0 to 7 keeps one kb and one kw term."""
    terms = [list(t) for t in h.terms]
    while True:
        a, b = rnd.sample(range(10), 2)
        i = rnd.randrange(len(terms[a]))
        j = rnd.randrange(len(terms[b]))
        x = terms[a][i]
        y = terms[b][j]
        if x in terms[b] or y in terms[a]:
            continue
        if x[:2] == y[:2] or (a >= 8 and b >= 8):
            terms[a][i] = y
            terms[b][j] = x
            return Hash(name, terms, h.family)


def with_term(h, bit, term, name):
    terms = [list(t) for t in h.terms]
    terms[bit].append(term)
    return Hash(name, terms, "added")


def search(frames, rule, log):
    """Ordered families, then random and greedy search, on the search half.

    Scores use c = 0 first and then c = 0 plus two of the random constants
    for the short lists, to keep the run short."""
    few = CONSTANTS[:3]

    def best_of(hashes, keep):
        scored = sorted(((score(h, frames, rule, (0,)), n, h)
                         for n, h in enumerate(hashes)), key=lambda x: x[:2])
        scored = sorted(((score(h, frames, rule, few), n, h)
                         for _, n, h in scored[:keep]), key=lambda x: x[:2])
        return [(s, h) for s, _, h in scored]

    # ordered families
    family = [ordered(black, white, step) for step in (-1, 1)
              for black in range(10) for white in range(10)]
    ranked = best_of(family, 8)
    log("ordered families, %d hashes, best on the search half:" % len(family))
    for s, h in ranked[:4]:
        log("  %-12s broken %d, drops %d, run sum %d" % ((h.name,) + s))
    found = [ranked[0][1], ranked[1][1]]

    # seeded random, then greedy swaps
    rnd = random.Random(11)
    pool = [shaped_random(rnd, "random_%d" % n) for n in range(100)]
    ranked_random = best_of(pool, 4)
    log("random rewire-only hashes, 100, best: %s %s" % (
        ranked_random[0][1].name, ranked_random[0][0]))
    for start_score, start in (ranked_random[0], ranked[0]):
        current, current_score = start, start_score
        for _ in range(30):
            trial = swapped(current, rnd, "swap_%s" % start.name)
            trial_score = score(trial, frames, rule, few)
            if trial_score < current_score:
                current, current_score = trial, trial_score
        log("greedy swaps from %s: %s -> %s" % (
            start.name, start_score, current_score))
        found.append(current)

    # added XOR terms on the best rewire-only hash
    current = min(found, key=lambda h: score(h, frames, rule, few))
    current_score = score(current, frames, rule, few)
    for added in (1, 2, 3):
        options = [(bit, term) for bit in range(10) for term in KEY_BITS
                   if term not in current.terms[bit]]
        if added > 1:
            options = rnd.sample(options, 60)
        hashes = [with_term(current, bit, term, "added_%d" % added)
                  for bit, term in options]
        best_score, best = best_of(hashes, 4)[0]
        log("%d added XOR term(s), %d tried: %s" % (added, len(hashes),
                                                   best_score))
        if best_score >= current_score:
            log("  no gain over %d term(s), search stopped" % (added - 1))
            break
        current, current_score = best, best_score
        found.append(current)
    return found


# REPORT

def list_table(title, header, rows):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", ""]
    for row in [header] + rows:
        for n, cell in enumerate(row):
            lines.append("   %s %s" % ("* -" if n == 0 else "  -", cell))
    return "\n".join(lines) + "\n"


def frame_table(frames, release, ideal, chosen, chosen_name):
    rows = []
    for frame in frames:
        r = release[frame.name]
        i = ideal[frame.name]
        c = chosen[frame.name]
        rows.append([
            "``%s``" % frame.name, frame.role, len(frame.pairs),
            len(frame.keys), r["clusters"],
            "%d (%d)" % (r["drops"], r["lost"]),
            "%d / %d" % (r["longest"], r["deepest"]),
            "%d of 8, up to %d" % (i["dropping"], max(i["drops"]))
            if i["dropping"] else "0",
            c["drops"], "%d / %d" % (c["longest"], c["deepest"])])
    header = ["frame", "half", "pairs", "keys", "1.1 keys in table",
              "1.1 slot drops (before the store was full)",
              "1.1 longest run / largest k", "ideal mappings that drop",
              "%s drops, worst c" % chosen_name,
              "%s longest run / largest k" % chosen_name]
    return list_table("Corpus frames", header, rows)


def candidate_row(h, result, frames, rule):
    search = sum(result[f.name]["drops"] for f in frames
                 if f.role == "search")
    held = sum(result[f.name]["drops"] for f in frames if f.role == "held")
    lost = sum(result[f.name]["lost"] for f in frames)
    reads = sum(result[f.name]["reads"] for f in frames)
    pairs = sum(len(f.pairs) for f in frames)
    return ["``%s``" % h.name, h.added(), search, held, lost,
            len(broken(result, rule)),
            "%.3f" % (reads / pairs),
            max(result[f.name]["longest"] for f in frames),
            max(result[f.name]["deepest"] for f in frames),
            max(result[f.name]["rekey"] for f in frames)]


def candidate_table(hashes, results, ideal, frames, rule, seeds, title=""):
    rows = []
    for h in hashes:
        rows.append(candidate_row(h, results[h.name], frames, rule))
    search = sum(ideal[f.name]["mean"] for f in frames if f.role == "search")
    held = sum(ideal[f.name]["mean"] for f in frames if f.role == "held")
    lost = sum(ideal[f.name]["lost_mean"] for f in frames)
    reads = sum(ideal[f.name]["reads"] for f in frames)
    pairs = sum(len(f.pairs) for f in frames)
    rows.append(["ideal, mean of %d mappings" % IDEAL_SEEDS, "",
                 "%.0f" % search, "%.0f" % held, "%.0f" % lost, "",
                 "%.3f" % (reads / pairs),
                 max(ideal[f.name]["longest"] for f in frames),
                 max(ideal[f.name]["deepest"] for f in frames), ""])
    header = ["hash", "added XOR terms",
              "slot drops, seed %d frames" % seeds[0],
              "slot drops, seed %d frames" % seeds[1],
              "slot drops before the store was full", "rule frames broken",
              "table reads per pair",
              "longest run", "largest k", "longest re-key probe"]
    return list_table("Candidate hashes%s, worst of c = 0 and %d random c"
                      % (title, len(CONSTANTS) - 1), header, rows)


def print_matrix(frames, hashes, results, ideal):
    """Drops, longest run and largest k of every frame under every hash."""
    print("per frame: slot drops / longest run / largest k, worst c")
    print("%-28s %-13s" % ("frame", "ideal mean") + "".join(
        " %-14s" % h.name[:14] for h in hashes))
    for frame in frames:
        i = ideal[frame.name]
        line = "%-28s %-13s" % (frame.name[:28], "%.0f/%d/%d" % (
            i["mean"], i["longest"], i["deepest"]))
        for h in hashes:
            r = results[h.name][frame.name]
            line += " %-14s" % ("%d/%d/%d" % (r["drops"], r["longest"],
                                              r["deepest"]))
        print(line)


def print_hash(h):
    print("%s (%s, %d added XOR terms):" % (h.name, h.family or "named",
                                             h.added()))
    for old, new in zip(RELEASE.equations(), h.equations()):
        print("  %-32s was %s" % (new, old.split("= ")[1]))
    verilog = ", ".join(" ^ ".join("%s[%s]" % (t[:2], t[2:]) for t in inputs)
                        for inputs in reversed(h.terms))
    print("  key_hash = {%s};" % verilog)


def write_frames(frames, folder):
    os.makedirs(folder, exist_ok=True)
    for frame in frames:
        path = os.path.join(folder, frame.name + ".pgm")
        with open(path, "wb") as out:
            out.write(b"P5\n%d %d\n255\n" % (frame.W, frame.H))
            out.write(bytes(v for row in frame.img for v in row))
    print("wrote %d frames to %s" % (len(frames), folder))


# SLOT ORDERS
# Every order that a metal change can make of the 1.1 fold's output bits.
# Bit 8 stays, since the re-key site merged it into its slot logic. Bits 0
# and 5 leave XNOR gates at one site each, so they stay, or trade places,
# which inverts both bits at both sites (c = 0x021). The other seven bits
# may go anywhere among their places.
FREE_BITS = (1, 2, 3, 4, 6, 7, 9)
ORDER_FRAMES = []


def slot_orders():
    for swap in (False, True):
        for places in itertools.permutations(FREE_BITS):
            order = [0] * 10
            order[8] = 8
            order[0], order[5] = (5, 0) if swap else (0, 5)
            for j, bit in zip(FREE_BITS, places):
                order[j] = bit
            yield tuple(order)


def order_hash(order):
    return Hash("order_" + "".join(str(b) for b in order),
                [RELEASE.terms[b] for b in order], "slot order",
                (0x21 if order[0] == 5 else 0,))


def order_drops(order):
    result = evaluate(order_hash(order), ORDER_FRAMES)
    return order, {name: row["drops"] for name, row in result.items()}


def order_table(frames, rule, jobs):
    ORDER_FRAMES[:] = frames
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(order_drops, list(slot_orders()), chunksize=40)
    passing = sorted((sum(drops.values()), order) for order, drops in results
                     if not any(drops[name] for name in rule))
    print("slot orders: %d, %d break no rule frame" % (len(results),
                                                        len(passing)))
    for total, order in passing[:10]:
        print("  %s  %d slot drops" % (order_hash(order).name, total))
    chosen = [order for total, order in passing
              if order_hash(order).name == CHOSEN]
    if passing and order_hash(passing[0][1]).name != CHOSEN and chosen:
        print("note: %s is not the order with the fewest drops" % CHOSEN)
    return 0 if passing else 1


# MAIN

def named(name):
    hashes = {h.name: h for h in [RELEASE] + CANDIDATES}
    if name not in hashes:
        raise SystemExit("unknown hash %s, known: %s"
                         % (name, " ".join(hashes)))
    return hashes[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="HASHNAME")
    parser.add_argument("--table", action="store_true")
    parser.add_argument("--orders", type=int, metavar="JOBS",
                        help="run every slot order of the 1.1 fold on JOBS cores")
    parser.add_argument("--write", metavar="DIR")
    parser.add_argument("--seeds", type=int, nargs=2, default=list(SEEDS))
    parser.add_argument("--constant", type=int, action="append",
                        help="check with this c instead of c = 0 and the "
                        "random ones, once the wiring's polarity is known")
    args = parser.parse_args()
    if args.constant and not args.check:
        parser.error("--constant goes with --check")
    start = time.time()
    if args.check:
        checked = named(args.check)
        if args.constant:
            if any(not 0 <= c < SLOTS for c in args.constant):
                raise SystemExit("c must be within 0 to %d" % (SLOTS - 1))
            checked.constants = tuple(args.constant)

    frames = build_corpus(tuple(args.seeds))
    print("corpus: %d frames, seeds %d (search) and %d (held out), "
          "built in %.0f s" % (len(frames), args.seeds[0], args.seeds[1],
                               time.time() - start))
    if args.write:
        write_frames(frames, args.write)
        if not (args.check or args.table or args.orders):
            return 0

    cross_check(frames, RELEASE, (0,))
    release = evaluate(RELEASE, frames)
    ideal = evaluate_ideal(frames)
    rule = rule_frames(frames, release, ideal)
    print("rule frames (1.1 drops points, no ideal mapping does): %d of %d"
          % (len(rule), len(frames)))
    if not rule:
        raise SystemExit("no rule frames, so the corpus tests nothing")

    if args.orders:
        return order_table(frames, rule, args.orders)

    if args.check:
        cross_check(frames, checked, checked.constants[:1])
        if checked is RELEASE and not args.constant:
            result = release
        else:
            result = evaluate(checked, frames)
        failing = broken(result, rule)
        for name in failing:
            print("  %-30s %d slot drops, %d before the store was full, "
                  "worst at c = %d" % (name, result[name]["drops"],
                                       result[name]["lost"],
                                       result[name]["constant"]))
        print("%s, c in %s: %s on %d of %d rule frames (%.0f s)" % (
            checked.name, ",".join(str(c) for c in checked.constants),
            "FAIL, drops points" if failing else "PASS, no drops",
            len(failing) if failing else len(rule), len(rule),
            time.time() - start))
        return 1 if failing else 0

    hashes = [RELEASE] + CANDIDATES
    if not args.table:
        print()
        print_cause(frames, RELEASE, ideal)
        print()
        found = search([f for f in frames if f.role == "search"], set(rule),
                       print)
        known = {(tuple(h.black), tuple(h.white)) for h in hashes}
        for h in found:
            if (tuple(h.black), tuple(h.white)) not in known:
                hashes.append(h)
                known.add((tuple(h.black), tuple(h.white)))
        print()

    misshaped = [h.name for h in hashes if not shape_ok(h)]
    if misshaped:
        raise SystemExit("not a hash of the family: %s" % " ".join(misshaped))
    results = {RELEASE.name: release}
    for h in hashes[1:]:
        results[h.name] = evaluate(h, frames)
    chosen = named(CHOSEN)
    print(candidate_table(hashes, results, ideal, frames, rule, args.seeds))
    print(frame_table(frames, release, ideal, results[CHOSEN], CHOSEN))
    if args.table:
        return 0

    def rank_key(h):
        r = results[h.name]
        return (len(broken(r, rule)), sum(x["drops"] for x in r.values()),
                h.added(), max(x["longest"] for x in r.values()))
    print_matrix(frames, hashes, results, ideal)
    print()
    ranking = sorted(hashes[1:], key=rank_key)
    print("ranking (rule frames broken, drops, added terms, longest run):")
    for h in ranking:
        print("  %-16s %s" % (h.name, rank_key(h)))
    if ranking[0].name != CHOSEN:
        print("note: %s ranks first on this corpus, %s is the named choice"
              % (ranking[0].name, CHOSEN))
    print()
    for h in hashes:
        if h.family in ("random", "added"):
            print("%s: %s" % (h.name, ", ".join(h.equations())))
    for h in [chosen] + [h for h in CANDIDATES if h is not chosen][:2]:
        print_hash(h)
    cross_check(frames, chosen, chosen.constants)
    print("append figures of v1.1 and of %s at every c equal qx.append's"
          % CHOSEN)
    print()
    print_cause(frames, chosen)
    failing = broken(results[CHOSEN], rule)
    print("rule on %d frames: v1.1 drops on %d, %s on %d" % (
        len(rule), len(broken(release, rule)), CHOSEN, len(failing)))

    # second corpus, other seeds
    seeds = tuple(s + 2 for s in args.seeds)
    other = build_corpus(seeds)
    other_release = evaluate(RELEASE, other)
    other_ideal = evaluate_ideal(other)
    other_rule = rule_frames(other, other_release, other_ideal)
    other_results = {RELEASE.name: other_release}
    for h in CANDIDATES:
        other_results[h.name] = evaluate(h, other)
    print()
    print(candidate_table([RELEASE] + CANDIDATES, other_results, other_ideal,
                          other, other_rule, seeds, ", second corpus"))
    print("second corpus rule on %d frames: v1.1 drops on %d, %s on %d" % (
        len(other_rule), len(broken(other_release, other_rule)), CHOSEN,
        len(broken(other_results[CHOSEN], other_rule))))
    print("wall time %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
