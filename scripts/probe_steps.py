#!/usr/bin/env python3
# Usage: probe_steps.py MODEL_DIR workload | probe_steps.py MODEL_DIR stripes WIDTH HEIGHT
import collections
import os
import sys

sys.path.insert(0, os.path.abspath(sys.argv[1]))
import make_cases
import qx_model

# FRAME
if sys.argv[2] == "workload":
    image, width, height, min_contrast, _ = make_cases.workload()[0]
else:
    width, height = int(sys.argv[3]), int(sys.argv[4])
    image = [[20 if x % 2 == 0 else 230 for x in range(width)] for _ in range(height)]
    min_contrast = 20

# PROBES
# Steps of each append's probe, as the cluster table takes the frame's
# pairs, with a claimed slot only while the point store has room
labels = qx_model.label(qx_model.classify(image, width, height, min_contrast), width, height)
table = [None] * qx_model.TABLE_SLOTS
steps = collections.Counter()
stored = 0
for key_black, key_white, _, _ in labels.pairs:
    home = qx_model.key_hash(key_black, key_white)
    for k in range(qx_model.PROBE_LIMIT):
        entry = table[(home + k) % qx_model.TABLE_SLOTS]
        if entry is None or (entry["kb"] == key_black and entry["kw"] == key_white):
            break
    else:
        steps[qx_model.PROBE_LIMIT] += 1
        continue
    steps[k + 1] += 1
    if stored < qx_model.MAX_POINTS:
        stored += 1
        if entry is None:
            table[(home + k) % qx_model.TABLE_SLOTS] = {"kb": key_black, "kw": key_white}
total = sum(steps.values())
print("probe steps %s: %d pairs, %d steps, %.2f a pair" % (sys.argv[2], total,
      sum(k * v for k, v in steps.items()), sum(k * v for k, v in steps.items()) / total))
