"""Writes front end cases with classes from the reference model, for front_end_tb +case=PREFIX."""
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import qx_model  # noqa: E402

SIZES = ((32, 8, 20), (160, 120, 20), (640, 480, 20), (80, 44, 6), (336, 200, 40))


def scene(w, h, rng):
    """Dark and light blocks with noise of varying strength."""
    img = []
    for y in range(h):
        row = []
        for x in range(w):
            block = (x // 20 + y // 14) % 4
            base = (40, 210, 128, 90)[block]
            noise = 1 + (x // 9 + y // 7) % 24
            row.append(max(0, min(255, base + rng.randrange(noise) - noise // 2)))
        img.append(row)
    return img


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    rng = random.Random(args.seed)
    for w, h, contrast in SIZES:
        img = scene(w, h, rng)
        classes = qx_model.classify(img, w, h, contrast)
        prefix = os.path.join(args.out, "fe_%dx%d" % (w, h))
        with open(prefix + ".cfg", "w") as f:
            f.write("%x\n%x\n%x\n" % (w, h, contrast))
        with open(prefix + ".img", "w") as f:
            f.writelines("%02x\n" % v for row in img for v in row)
        with open(prefix + ".cls", "w") as f:
            f.writelines("%x\n" % c for row in classes for c in row)
        print(prefix)


if __name__ == "__main__":
    main()
