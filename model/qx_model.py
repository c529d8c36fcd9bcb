SKIP = 0
BLACK = 1
WHITE = 2

MAX_LABELS = 2048
TABLE_SLOTS = 1024
PROBE_LIMIT = 8
MAX_POINTS = 2048
MAX_FIT_POINTS = 1024
Q_LIMIT = 1 << 20

COUNTER_NAMES = (
    "QUADS", "LABELS", "CLUSTERS", "POINTS", "LABEL_DROPS", "SLOT_DROPS",
    "POINT_DROPS", "SMALL_SKIPPED", "BIG_SKIPPED", "REJECTED",
)
COUNTER_BITS = {
    "QUADS": 16, "LABELS": 12, "CLUSTERS": 11, "POINTS": 12,
    "LABEL_DROPS": 16, "SLOT_DROPS": 16, "POINT_DROPS": 16,
    "SMALL_SKIPPED": 16, "BIG_SKIPPED": 16, "REJECTED": 16,
}

FLAG_ABORTED = 1 << 0
FLAG_FRAMING_ERROR = 1 << 1
FLAG_LABEL_OVERFLOW = 1 << 2
FLAG_CLUSTER_OVERFLOW = 1 << 3
FLAG_POINT_OVERFLOW = 1 << 4
FLAG_BIG_CLUSTER = 1 << 5


# TILES

def tiles(img, W, H):
    """Return tmin[ty][tx] and tmax[ty][tx] of the 4 x 4 tiles."""
    tmin = [[255] * (W // 4) for _ in range(H // 4)]
    tmax = [[0] * (W // 4) for _ in range(H // 4)]
    for y in range(H):
        row = img[y]
        for x in range(W):
            v = row[x]
            ty = y >> 2
            tx = x >> 2
            if v < tmin[ty][tx]:
                tmin[ty][tx] = v
            if v > tmax[ty][tx]:
                tmax[ty][tx] = v
    return tmin, tmax


# THRESHOLD

def neighborhood(tmin, tmax, tx, ty):
    """Return (mn, mx) over the 3 x 3 tiles around (tx, ty), clipped."""
    rows = len(tmin)
    cols = len(tmin[0])
    mn = 255
    mx = 0
    for j in (-1, 0, 1):
        for i in (-1, 0, 1):
            u = tx + i
            v = ty + j
            if 0 <= u < cols and 0 <= v < rows:
                mn = min(mn, tmin[v][u])
                mx = max(mx, tmax[v][u])
    return mn, mx


def pixel_class(v, mn, mx, min_contrast):
    if mx - mn < min_contrast:
        return SKIP
    if v > mn + ((mx - mn) >> 1):
        return WHITE
    return BLACK


def classify(img, W, H, min_contrast):
    """Return classes[y][x] (0 skip, 1 black, 2 white)."""
    tmin, tmax = tiles(img, W, H)
    near = [[neighborhood(tmin, tmax, tx, ty) for tx in range(W // 4)]
            for ty in range(H // 4)]
    classes = []
    for y in range(H):
        row = []
        for x in range(W):
            mn, mx = near[y >> 2][x >> 2]
            row.append(pixel_class(img[y][x], mn, mx, min_contrast))
        classes.append(row)
    return classes


# LABELING

def find_root(parent, a):
    while parent[a] != a:
        a = parent[a]
    return a


def merge(parent, a, b):
    """Link the larger root under the smaller one."""
    ra = find_root(parent, a)
    rb = find_root(parent, b)
    if ra != rb:
        parent[max(ra, rb)] = min(ra, rb)


def flatten(parent, next_label):
    for i in range(next_label):
        parent[i] = parent[parent[i]]


NEIGHBORS = ((-1, 0), (-1, -1), (0, -1), (1, -1))


class LabelResult:
    def __init__(self, labels, merges, next_label, label_drops, pairs, parent):
        self.labels = labels
        self.merges = merges
        self.next_label = next_label
        self.label_drops = label_drops
        self.pairs = pairs
        self.parent = parent

    def __iter__(self):
        return iter((self.labels, self.merges, self.next_label,
                     self.label_drops, self.pairs, self.parent))


def label(classes, W, H):
    """Raster labeling, merges, boundary pairs and the flattened forest.

    Returns labels[y][x] (-1 none), merges [(L, U)], next_label,
    label_drops, pairs [(kb, kw, X, Y)] and parent[] (roots, length
    next_label).
    """
    labels = [[-1] * W for _ in range(H)]
    parent = [0] * MAX_LABELS
    merges = []
    pairs = []
    next_label = 0
    label_drops = 0

    for y in range(H):
        for x in range(W):
            c = classes[y][x]
            if c == SKIP:
                continue
            left = None
            up = None
            if x > 0 and classes[y][x - 1] == c and labels[y][x - 1] >= 0:
                left = labels[y][x - 1]
            if y > 0 and classes[y - 1][x] == c and labels[y - 1][x] >= 0:
                up = labels[y - 1][x]

            if left is not None:
                lab = left
                if up is not None and up != left:
                    merges.append((left, up))
                    merge(parent, left, up)
            elif up is not None:
                lab = up
            elif next_label < MAX_LABELS:
                lab = next_label
                parent[lab] = lab
                next_label += 1
            else:
                label_drops += 1
                continue
            labels[y][x] = lab

            # boundary pairs
            for ox, oy in NEIGHBORS:
                qx = x + ox
                qy = y + oy
                if not (0 <= qx < W and 0 <= qy < H):
                    continue
                ql = labels[qy][qx]
                if ql < 0:
                    continue
                qc = classes[qy][qx]
                if qc == c:
                    continue
                if c == BLACK:
                    kb, kw = lab, ql
                else:
                    kb, kw = ql, lab
                pairs.append((kb, kw, x + qx, y + qy))

    flatten(parent, next_label)
    return LabelResult(labels, merges, next_label, label_drops, pairs,
                       parent[:next_label])


# CLUSTER TABLE

def key_hash(kb, kw):
    return ((kb & 0x3FF) ^ ((kw & 0x1F) << 5) ^ ((kw >> 5) & 0x1F)
            ^ ((kb >> 10) << 9) ^ ((kw >> 10) << 8))


class PointStore:
    def __init__(self):
        self.next = []
        self.x = []
        self.y = []

    def __len__(self):
        return len(self.next)

    def add(self, X, Y):
        n = len(self.next)
        self.next.append(n)
        self.x.append(X)
        self.y.append(Y)
        return n

    def walk(self, head, count):
        out = []
        n = head
        for _ in range(count):
            out.append((self.x[n], self.y[n]))
            n = self.next[n]
        return out

    def word(self, n):
        """32-bit point word {next, X, Y} as held in the point store."""
        return (self.next[n] << 21) | (self.x[n] << 10) | self.y[n]


def new_slot(kb, kw, n):
    return {"kb": kb, "kw": kw, "head": n, "tail": n, "count": 1}


def slot_word(slot):
    """57-bit table word {valid, kb, kw, head, tail, count}, 0 if empty."""
    if slot is None:
        return 0
    return ((1 << 56) | (slot["kb"] << 45) | (slot["kw"] << 34)
            | (slot["head"] << 23) | (slot["tail"] << 12) | slot["count"])


def probe(table, kb, kw):
    """First slot of the probe sequence that is free or holds the key."""
    h = key_hash(kb, kw)
    for k in range(PROBE_LIMIT):
        s = (h + k) % TABLE_SLOTS
        e = table[s]
        if e is None or (e["kb"] == kb and e["kw"] == kw):
            return s
    return None


def append(pairs):
    """Append every pair to the old table.

    Returns (table, points, counters) with counters clusters_used,
    points_used, slot_drops and point_drops.
    """
    table = [None] * TABLE_SLOTS
    points = PointStore()
    counters = {"clusters_used": 0, "points_used": 0,
                "slot_drops": 0, "point_drops": 0}
    for kb, kw, X, Y in pairs:
        s = probe(table, kb, kw)
        if s is None:
            counters["slot_drops"] += 1
            continue
        if len(points) >= MAX_POINTS:
            counters["point_drops"] += 1
            continue
        n = points.add(X, Y)
        e = table[s]
        if e is None:
            table[s] = new_slot(kb, kw, n)
            counters["clusters_used"] += 1
        else:
            points.next[n] = e["head"]
            e["head"] = n
            e["count"] += 1
    counters["points_used"] = len(points)
    return table, points, counters


# RE-KEYING

def rekey(old_table, points, parent):
    """Move every old slot under its final key, splicing lists that meet.

    points is updated in place. Returns the new table.
    """
    table = [None] * TABLE_SLOTS
    for o in old_table:
        if o is None:
            continue
        kb = parent[o["kb"]]
        kw = parent[o["kw"]]
        s = key_hash(kb, kw)
        while True:
            e = table[s]
            if e is None:
                table[s] = {"kb": kb, "kw": kw, "head": o["head"],
                            "tail": o["tail"], "count": o["count"]}
                break
            if e["kb"] == kb and e["kw"] == kw:
                points.next[e["tail"]] = o["head"]
                e["tail"] = o["tail"]
                e["count"] += o["count"]
                break
            s = (s + 1) % TABLE_SLOTS
    return table


# FIT

class FitReject(Exception):
    pass


def isqrt(v):
    if v < 0:
        raise ValueError("isqrt of a negative value")
    if v == 0:
        return 0
    r = 1 << ((v.bit_length() + 1) >> 1)
    while True:
        s = (r + v // r) >> 1
        if s >= r:
            return r
        r = s


def bitlen(v):
    return abs(v).bit_length()


def centroid(points):
    n = len(points)
    cx = sum(p[0] for p in points) // n
    cy = sum(p[1] for p in points) // n
    return cx, cy


def angle_key(dx, dy):
    ax = abs(dx)
    ay = abs(dy)
    if ax == 0 and ay == 0:
        return 0
    if ax >= ay:
        r = min(255, (ay << 8) // ax)
    else:
        r = min(255, (ax << 8) // ay)
    if dx >= 0 and dy >= 0:
        return r if ax >= ay else 511 - r
    if dx < 0 and dy >= 0:
        return 512 + r if ay >= ax else 1023 - r
    if dx < 0 and dy < 0:
        return 1024 + r if ax >= ay else 1535 - r
    return 1536 + r if ay > ax else 2047 - r


def record(a, X, Y):
    return (a << 21) | (X << 10) | Y


def unpack_record(r):
    return r >> 21, (r >> 10) & 0x7FF, r & 0x3FF


def sorted_records(points, cx, cy):
    """Sorted 32-bit records {a, X, Y} of the points."""
    recs = [record(angle_key(X - cx, Y - cy), X, Y) for X, Y in points]
    recs.sort()
    return recs


def offsets(recs, cx, cy):
    out = []
    for r in recs:
        _, X, Y = unpack_record(r)
        out.append((X - cx, Y - cy))
    return out


def cyclic_range(start, stop, n):
    """Indices strictly after start and before stop, going up with wrap."""
    out = []
    j = (start + 1) % n
    while j != stop:
        out.append(j)
        j = (j + 1) % n
    return out


def corner_search(d):
    """Return the corner indices (c0, c1, c2, c3) over sorted offsets d."""
    n = len(d)
    best = -1
    c0 = 0
    for j, (dx, dy) in enumerate(d):
        v = dx * dx + dy * dy
        if v > best:
            best = v
            c0 = j
    x0, y0 = d[c0]
    best = -1
    c2 = 0
    for j, (dx, dy) in enumerate(d):
        v = (dx - x0) ** 2 + (dy - y0) ** 2
        if v > best:
            best = v
            c2 = j
    if c0 == c2:
        raise FitReject("c0 == c2")
    ex = d[c2][0] - x0
    ey = d[c2][1] - y0
    err = [abs(ex * (dy - y0) - ey * (dx - x0)) for dx, dy in d]
    side_a = cyclic_range(c0, c2, n)
    side_b = cyclic_range(c2, c0, n)
    if not side_a:
        raise FitReject("A empty")
    if not side_b:
        raise FitReject("B empty")
    c1 = min(side_a, key=lambda j: (-err[j], j))
    c3 = min(side_b, key=lambda j: (-err[j], j))
    return c0, c1, c2, c3


def segment_moments(d, corners):
    """Per segment (N, Sx, Sy, Sxx, Sxy, Syy) between corners."""
    n = len(d)
    out = []
    for m in range(4):
        start = corners[m]
        stop = corners[(m + 1) % 4]
        idx = [start] + cyclic_range(start, stop, n)
        N = len(idx)
        Sx = sum(d[j][0] for j in idx)
        Sy = sum(d[j][1] for j in idx)
        Sxx = sum(d[j][0] * d[j][0] for j in idx)
        Sxy = sum(d[j][0] * d[j][1] for j in idx)
        Syy = sum(d[j][1] * d[j][1] for j in idx)
        out.append((N, Sx, Sy, Sxx, Sxy, Syy))
    return out


def line_fit(mom):
    """Return (px, py, ux, uy) for one segment's moments."""
    N, Sx, Sy, Sxx, Sxy, Syy = mom
    Cxx = N * Sxx - Sx * Sx
    Cxy = N * Sxy - Sx * Sy
    Cyy = N * Syy - Sy * Sy
    s = max(0, bitlen(max(abs(Cxx), abs(Cxy), abs(Cyy))) - 15)
    A = Cxx >> s
    B = Cxy >> s
    C = Cyy >> s
    d = A - C
    h = isqrt(d * d + 4 * B * B)
    if d >= 0:
        ux, uy = d + h, 2 * B
    else:
        ux, uy = 2 * B, h - d
    px = (16 * Sx) // N
    py = (16 * Sy) // N
    return px, py, ux, uy


def intersect(line1, line2, cx, cy, W, H):
    """Corner where line1 meets line2, in 1/16 pixel."""
    p1x, p1y, u1x, u1y = line1
    p2x, p2y, u2x, u2y = line2
    den = u1x * u2y - u1y * u2x
    if den == 0:
        raise FitReject("den == 0")
    num = (p2x - p1x) * u2y - (p2y - p1y) * u2x
    qx = (u1x * num) // den
    qy = (u1y * num) // den
    if not (-Q_LIMIT <= qx < Q_LIMIT and -Q_LIMIT <= qy < Q_LIMIT):
        raise FitReject("q out of range")
    gx = 16 * cx + p1x + qx
    gy = 16 * cy + p1y + qy
    corner_x = gx >> 1
    corner_y = gy >> 1
    if not (0 <= corner_x < 16 * W and 0 <= corner_y < 16 * H):
        raise FitReject("corner outside frame")
    return corner_x, corner_y


def fit_trace(points, W, H):
    """Run the fit and keep every intermediate result in a dict.

    trace["corners"] is a list of four (x, y) or None, and trace["reason"]
    the rejection reason or None.
    """
    t = {"n": len(points), "corners": None, "reason": None}
    cx, cy = centroid(points)
    t["cx"], t["cy"] = cx, cy
    recs = sorted_records(points, cx, cy)
    t["records"] = recs
    d = offsets(recs, cx, cy)
    try:
        k = corner_search(d)
        t["corner_index"] = k
        moms = segment_moments(d, k)
        t["moments"] = moms
        for mom in moms:
            if mom[0] < 4:
                raise FitReject("segment N < 4")
        lines = [line_fit(m) for m in moms]
        t["lines"] = lines
        for px, py, ux, uy in lines:
            if ux == 0 and uy == 0:
                raise FitReject("ux == uy == 0")
        t["corners"] = [intersect(lines[(m - 1) % 4], lines[m], cx, cy, W, H)
                        for m in range(4)]
    except FitReject as e:
        t["reason"] = str(e)
    return t


def fit(points, W, H):
    """Fit one cluster given in walk order. Returns (corners, reason)."""
    t = fit_trace(points, W, H)
    return t["corners"], t["reason"]


# OUTPUT BEATS

def s16(v):
    return v & 0xFFFF


def quad_beats(corners):
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = corners
    first = s16(x0) | (s16(y0) << 16) | (s16(x1) << 32) | (s16(y1) << 48)
    second = s16(x2) | (s16(y2) << 16) | (s16(x3) << 32) | (s16(y3) << 48)
    return [(0, 0, first), (0, 1, second)]


def eof_beat(quads, flags, clusters, frame_number):
    data = ((quads & 0xFFFF) | ((flags & 0xFFFF) << 16)
            | ((clusters & 0xFFFF) << 32) | ((frame_number & 0xFFFF) << 48))
    return (1, 1, data)


def saturate(name, v):
    return min(v, (1 << COUNTER_BITS[name]) - 1)


# FRAME

class FrameResult:
    pass


def frame(img, W, H, min_contrast=20, min_points=24, frame_number=0):
    """Process one frame.

    Returns a FrameResult with beats [(tuser, tlast, tdata)], counters
    (saturated, in COUNTER_NAMES), flags, quads, and the intermediate
    results of every stage.
    """
    r = FrameResult()
    r.classes = classify(img, W, H, min_contrast)
    lab = label(r.classes, W, H)
    r.label = lab
    table, points, tc = append(lab.pairs)
    r.old_table = [None if e is None else dict(e) for e in table]
    new_table = rekey(table, points, lab.parent)
    r.new_table = new_table
    r.points = points

    quads = []
    clusters = []
    small = big = rejected = 0
    for slot, e in enumerate(new_table):
        if e is None:
            continue
        info = {"slot": slot, "kb": e["kb"], "kw": e["kw"],
                "count": e["count"], "result": None, "corners": None}
        if e["count"] < min_points:
            small += 1
            info["result"] = "small"
        elif e["count"] > MAX_FIT_POINTS:
            big += 1
            info["result"] = "big"
        else:
            corners, reason = fit(points.walk(e["head"], e["count"]), W, H)
            if corners is None:
                rejected += 1
                info["result"] = "rejected: " + reason
            else:
                quads.append(corners)
                info["result"] = "quad"
                info["corners"] = corners
        clusters.append(info)
    r.clusters = clusters
    r.quads = quads

    raw = {
        "QUADS": len(quads),
        "LABELS": lab.next_label,
        "CLUSTERS": tc["clusters_used"],
        "POINTS": tc["points_used"],
        "LABEL_DROPS": lab.label_drops,
        "SLOT_DROPS": tc["slot_drops"],
        "POINT_DROPS": tc["point_drops"],
        "SMALL_SKIPPED": small,
        "BIG_SKIPPED": big,
        "REJECTED": rejected,
    }
    r.counters = {k: saturate(k, v) for k, v in raw.items()}

    flags = 0
    if lab.label_drops:
        flags |= FLAG_LABEL_OVERFLOW
    if tc["slot_drops"]:
        flags |= FLAG_CLUSTER_OVERFLOW
    if tc["point_drops"]:
        flags |= FLAG_POINT_OVERFLOW
    if big:
        flags |= FLAG_BIG_CLUSTER
    r.flags = flags

    beats = []
    for q in quads:
        beats.extend(quad_beats(q))
    beats.append(eof_beat(r.counters["QUADS"], flags, len(clusters),
                          frame_number))
    r.beats = beats
    return r


# PIXEL BEATS

def pixel_beats(img, W, H):
    """32-bit input beats of a frame, pixel x in bits 7:0."""
    out = []
    for y in range(H):
        row = img[y]
        for x in range(0, W, 4):
            out.append(row[x] | (row[x + 1] << 8) | (row[x + 2] << 16)
                       | (row[x + 3] << 24))
    return out


# DEMO

def square_image(W, H, squares, background=200, ink=40):
    """Image with filled dark squares (x, y, side) on a light background."""
    img = [[background] * W for _ in range(H)]
    for sx, sy, side in squares:
        for y in range(sy, sy + side):
            for x in range(sx, sx + side):
                img[y][x] = ink
    return img


def main():
    W, H = 64, 48
    img = square_image(W, H, [(6, 6, 12), (30, 8, 16), (10, 28, 14)])
    r = frame(img, W, H)
    for c in r.clusters:
        print("slot %4d key (%d, %d) count %d %s" % (
            c["slot"], c["kb"], c["kw"], c["count"], c["result"]))
        if c["corners"]:
            print("    corners (1/16 px):", c["corners"],
                  " px:", [(x / 16, y / 16) for x, y in c["corners"]])
    for name in COUNTER_NAMES:
        print("%-14s %d" % (name, r.counters[name]))
    print("flags 0x%02x" % r.flags)
    for tuser, tlast, data in r.beats:
        print("beat tuser %d tlast %d data %016x" % (tuser, tlast, data))


if __name__ == "__main__":
    main()
