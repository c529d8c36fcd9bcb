import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                "..", "..", "model"))
import qx_model as qx

B = qx.BLACK
W = qx.WHITE
S = qx.SKIP


def polygon_points(vertices, step):
    """Points along the edges of a polygon, step units apart."""
    points = []
    for i, a in enumerate(vertices):
        b = vertices[(i + 1) % len(vertices)]
        n = max(abs(b[0] - a[0]), abs(b[1] - a[1])) // step
        for k in range(n):
            points.append((a[0] + (b[0] - a[0]) * k // n,
                           a[1] + (b[1] - a[1]) * k // n))
    return points


class TilesAndThreshold(unittest.TestCase):

    def test_tile_min_max(self):
        img = [[10 * y + x for x in range(8)] for y in range(4)]
        tmin, tmax = qx.tiles(img, 8, 4)
        self.assertEqual(tmin, [[0, 4]])
        self.assertEqual(tmax, [[33, 37]])

    def test_pixel_class(self):
        self.assertEqual(qx.pixel_class(18, 0, 37, 20), B)
        self.assertEqual(qx.pixel_class(19, 0, 37, 20), W)
        self.assertEqual(qx.pixel_class(200, 0, 19, 20), S)
        self.assertEqual(qx.pixel_class(10, 0, 20, 20), B)
        self.assertEqual(qx.pixel_class(11, 0, 20, 20), W)
        self.assertEqual(qx.pixel_class(0, 0, 0, 0), B)

    def test_neighborhood_is_clipped(self):
        # tiles of 100, 140 and 255 side by side
        row = [100] * 4 + [140] * 4 + [255] * 4
        img = [list(row) for _ in range(4)]
        classes = qx.classify(img, 12, 4, 20)
        self.assertEqual(classes[0][0], B)
        self.assertEqual(classes[0][4], B)
        self.assertEqual(classes[0][8], W)
        classes = qx.classify(img, 12, 4, 41)
        self.assertEqual(classes[0][0], S)
        self.assertEqual(classes[0][4], B)


class Labeling(unittest.TestCase):

    def test_merge_of_two_bars(self):
        classes = [[B, S, B, S],
                   [B, B, B, S],
                   [S, S, S, S]]
        lab = qx.label(classes, 4, 3)
        self.assertEqual(lab.labels[1], [0, 0, 0, -1])
        self.assertEqual(lab.merges, [(0, 1)])
        self.assertEqual(lab.next_label, 2)
        self.assertEqual(lab.parent, [0, 0])
        self.assertEqual(lab.pairs, [])

    def test_pairs_and_root_order(self):
        classes = [[W, B],
                   [B, B]]
        lab = qx.label(classes, 2, 2)
        self.assertEqual(lab.labels, [[0, 1], [2, 2]])
        self.assertEqual(lab.merges, [(2, 1)])
        self.assertEqual(lab.parent, [0, 1, 1])
        self.assertEqual(lab.pairs, [(1, 0, 1, 0), (2, 0, 0, 1),
                                     (2, 0, 1, 1)])

    def test_four_pairs_in_neighbor_order(self):
        classes = [[B, B, B],
                   [B, W, S]]
        lab = qx.label(classes, 3, 2)
        self.assertEqual(lab.pairs, [(0, 1, 1, 2), (0, 1, 1, 1),
                                     (0, 1, 2, 1), (0, 1, 3, 1)])

    def test_merge_links_larger_root_under_smaller(self):
        parent = list(range(8))
        qx.merge(parent, 7, 3)
        qx.merge(parent, 7, 5)
        self.assertEqual(parent[7], 3)
        self.assertEqual(parent[5], 3)
        qx.merge(parent, 6, 5)
        self.assertEqual(parent[6], 3)

    def test_label_exhaustion(self):
        width, height = 128, 32
        classes = [[B if (x + y) % 2 else W for x in range(width)]
                   for y in range(height)]
        lab = qx.label(classes, width, height)
        self.assertEqual(lab.next_label, 2048)
        self.assertEqual(lab.label_drops, 2048)
        self.assertEqual(lab.labels[15][127], 2047)
        self.assertEqual(lab.labels[16][0], -1)


class Hash(unittest.TestCase):

    def test_values(self):
        self.assertEqual(qx.key_hash(0, 0), 0)
        self.assertEqual(qx.key_hash(1, 0), 1)
        self.assertEqual(qx.key_hash(0, 1), 32)
        self.assertEqual(qx.key_hash(0, 32), 1)
        self.assertEqual(qx.key_hash(1024, 0), 512)
        self.assertEqual(qx.key_hash(0, 1024), 256)
        self.assertEqual(qx.key_hash(2047, 2047), 768)
        self.assertEqual(qx.key_hash(5, 9), 293)
        self.assertEqual(qx.key_hash(71, 75), 293)


class ClusterTable(unittest.TestCase):

    def test_list_is_newest_first(self):
        pairs = [(1, 0, 10, 20), (1, 0, 11, 21), (1, 0, 12, 22)]
        table, points, counters = qx.append(pairs)
        slot = table[1]
        self.assertEqual((slot["head"], slot["tail"], slot["count"]),
                         (2, 0, 3))
        self.assertEqual(points.next, [0, 0, 1])
        self.assertEqual(points.walk(2, 3), [(12, 22), (11, 21), (10, 20)])
        self.assertEqual(counters, {"clusters_used": 1, "points_used": 3,
                                    "slot_drops": 0, "point_drops": 0})

    def test_probe_limit(self):
        keys = [(5 ^ (k << 5), k) for k in range(9)]
        for key in keys:
            self.assertEqual(qx.key_hash(*key), 5)
        pairs = [key + (0, 0) for key in keys] + [(5, 0, 1, 1), (12, 0, 2, 2)]
        table, points, counters = qx.append(pairs)
        self.assertEqual([table[s]["kb"] for s in range(5, 13)],
                         [k[0] for k in keys[:8]])
        self.assertEqual(counters["slot_drops"], 1)
        self.assertEqual(table[5]["count"], 2)
        self.assertEqual(table[13]["kb"], 12)
        self.assertEqual(counters["clusters_used"], 9)

    def test_point_store_full(self):
        pairs = [(1, 0, 0, 0)] * 2049 + [(2, 0, 0, 0)]
        table, points, counters = qx.append(pairs)
        self.assertEqual(counters["points_used"], 2048)
        self.assertEqual(counters["point_drops"], 2)
        self.assertEqual(table[1]["count"], 2048)
        self.assertIsNone(table[2])

    def test_rekey_splices_old_list_last(self):
        pairs = [(1, 0, 10, 0), (1, 0, 11, 0), (2, 0, 12, 0)]
        table, points, _ = qx.append(pairs)
        new = qx.rekey(table, points, [0, 1, 1])
        slot = new[1]
        self.assertEqual((slot["kb"], slot["kw"], slot["head"], slot["tail"],
                          slot["count"]), (1, 0, 1, 2, 3))
        self.assertIsNone(new[2])
        self.assertEqual(points.walk(1, 3), [(11, 0), (10, 0), (12, 0)])

    def test_rekey_probes_past_other_keys(self):
        pairs = [(0, 1, 0, 0), (32, 0, 0, 0), (33, 0, 0, 0)]
        table, points, _ = qx.append(pairs)
        self.assertEqual((table[34]["kb"], table[34]["kw"]), (33, 0))
        new = qx.rekey(table, points, list(range(34)))
        self.assertEqual((new[32]["kb"], new[32]["kw"]), (0, 1))
        self.assertEqual((new[33]["kb"], new[33]["kw"]), (32, 0))
        self.assertEqual((new[34]["kb"], new[34]["kw"]), (33, 0))


class Arithmetic(unittest.TestCase):

    def test_isqrt(self):
        for v, r in ((0, 0), (1, 1), (2, 1), (3, 1), (4, 2), (15, 3),
                     (16, 4), (17, 4), (10 ** 12, 10 ** 6),
                     ((1 << 40) - 1, (1 << 20) - 1)):
            self.assertEqual(qx.isqrt(v), r)

    def test_bitlen(self):
        self.assertEqual(qx.bitlen(0), 0)
        self.assertEqual(qx.bitlen(-1), 1)
        self.assertEqual(qx.bitlen(32768), 16)

    def test_angle_key(self):
        cases = {(0, 0): 0, (1, 0): 0, (1, 1): 255, (0, 1): 511,
                 (-1, 1): 767, (-1, 0): 1023, (-1, -1): 1279,
                 (0, -1): 1536, (1, -1): 1792, (2, -1): 1919,
                 (2, 1): 128, (1, 2): 383, (-3, 1): 1023 - 85}
        for (dx, dy), a in cases.items():
            self.assertEqual(qx.angle_key(dx, dy), a, (dx, dy))

    def test_centroid_floors(self):
        self.assertEqual(qx.centroid([(0, 0), (1, 1), (1, 2)]), (0, 1))

    def test_line_fit_floor_division(self):
        self.assertEqual(qx.line_fit((3, -1, 0, 1, 0, 0)), (-6, 0, 4, 0))

    def test_line_fit_arithmetic_shift(self):
        self.assertEqual(qx.line_fit((1, 0, 0, 1 << 16, -3, 0)),
                         (0, 0, 32768, -2))

    def test_intersect_floor_division(self):
        corner = qx.intersect((0, 0, 1, 0), (-5, -1, 1, -2), 10, 10, 100, 100)
        self.assertEqual(corner, (77, 80))


class Fit(unittest.TestCase):

    def square(self):
        points = []
        for i in range(40):
            points += [(200 + i, 200), (240, 200 + i), (240 - i, 240),
                       (200, 240 - i)]
        return points

    def test_square(self):
        corners, reason = qx.fit(self.square(), 640, 480)
        self.assertIsNone(reason)
        self.assertEqual(corners, [(1920, 1920), (1600, 1920), (1600, 1600),
                                   (1920, 1600)])

    def test_reject_c0_equals_c2(self):
        self.assertEqual(qx.fit([(7, 9)] * 5, 640, 480)[1], "c0 == c2")

    def test_reject_a_empty(self):
        self.assertEqual(qx.fit([(0, 0), (4, 0)], 640, 480)[1], "A empty")

    def test_reject_b_empty(self):
        self.assertEqual(qx.fit([(0, 0), (4, 0), (4, 0)], 640, 480)[1],
                         "B empty")

    def test_reject_short_segment(self):
        ring = [(19, 20), (19, 19), (20, 19), (21, 19), (21, 20), (19, 21),
                (20, 21), (21, 21)]
        self.assertEqual(qx.fit(ring, 640, 480)[1], "segment N < 4")

    def test_reject_zero_direction(self):
        points = []
        for corner in ((300, 200), (200, 300), (100, 200), (200, 100)):
            points += [corner] * 4
        self.assertEqual(qx.fit(points, 640, 480)[1], "ux == uy == 0")

    def test_reject_parallel_lines(self):
        step = [(200, 200), (218, 200), (218, 206), (202, 206), (202, 316),
                (200, 316)]
        self.assertEqual(qx.fit(polygon_points(step, 2), 640, 480)[1],
                         "den == 0")

    def test_reject_far_intersection(self):
        sliver = [(200, 200), (263, 197), (265, 225), (201, 186)]
        self.assertEqual(qx.fit(polygon_points(sliver, 1), 640, 480)[1],
                         "q out of range")

    def test_reject_corner_outside_frame(self):
        self.assertEqual(qx.fit(self.square(), 96, 96)[1],
                         "corner outside frame")


class Frame(unittest.TestCase):

    def test_three_squares(self):
        img = qx.square_image(64, 48, [(6, 6, 12), (30, 8, 16), (10, 28, 14)])
        r = qx.frame(img, 64, 48, 20, 24, 5)
        self.assertEqual(r.counters["QUADS"], 3)
        self.assertEqual(r.quads[0], [(280, 280), (88, 280), (88, 88),
                                      (280, 88)])
        self.assertEqual(r.beats[0], (0, 0, 0x0118005801180118))
        self.assertEqual(r.beats[-1], (1, 1, 0x0005000300000003))
        self.assertEqual(r.flags, 0)

    def test_overflow_flags(self):
        width, height = 128, 32
        img = [[40 if (x + y) % 2 else 200 for x in range(width)]
               for y in range(height)]
        r = qx.frame(img, width, height, 20, 24)
        self.assertEqual(r.flags & qx.FLAG_LABEL_OVERFLOW,
                         qx.FLAG_LABEL_OVERFLOW)
        self.assertEqual(r.counters["LABELS"], 2048)


if __name__ == "__main__":
    unittest.main()
