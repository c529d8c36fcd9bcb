#!/usr/bin/env python3
# Usage: stripes_case.py MODEL_DIR CASES_DIR NAME WIDTH HEIGHT
import os
import sys

model_dir, cases_dir, name = sys.argv[1:4]
width, height = int(sys.argv[4]), int(sys.argv[5])
sys.path.insert(0, os.path.abspath(model_dir))
import make_cases

# One-pixel vertical stripes, 20 on even columns and 230 on odd ones, with
# the default MIN_CONTRAST and MIN_POINTS
make_cases.CASES = os.path.abspath(cases_dir)
image = [[20 if x % 2 == 0 else 230 for x in range(width)] for _ in range(height)]
counters = make_cases.write_case(name, [(image, width, height, 20, 24)])[0].counters
print("STRIPES %s %dx%d pairs %d" % (name, width, height,
      counters["POINTS"] + counters["SLOT_DROPS"] + counters["POINT_DROPS"]))
