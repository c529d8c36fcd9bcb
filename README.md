# LABASA-QX

LABASA-QX is the AprilTag quad extractor of a robot vision SoC. It takes
decimated 8-bit grayscale frames of up to 640 x 480 on a 32-bit AXI4-Stream,
finds black-white boundaries by tile thresholds, raster union-find labeling
and hashed boundary clusters, fits four lines to each cluster and sends
the corners of each quad on a 64-bit AXI4-Stream. Software sets it up over
AXI4-Lite. It is one flat block on IHP SG13G2 at 120 MHz with 14 SRAM
macros. The ECO revision `labasa_qx_eco` tightens hold and transition
limits for the industrial grade.

![routed layout, run r14](runs/r14_route.png)

Targets against measured results, from run r14: one `make signoff` of
both levels from an empty build folder at commit 08c8b3f, 8 threads.
`runs/README.rst` has the run table and records, `runs/r14.rst` this run.

| target | limit | base `labasa_qx` (r14) | revision `labasa_qx_eco` (r14) |
|---|---|---|---|
| frame of 160 x 120 with 8 clusters of 200 points | 60,000 cycles | 55,131 cycles | same RTL |
| bench, 12 runs against the reference model | all pass | 12 of 12, also on both netlists (gatesim) | 12 of 12 on both netlists (gatesim) |
| line and branch coverage | 90% | 99.2% and 99.0% | same RTL |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | same RTL |
| outline (die area) | 5,426,000 um2 | 5,425,553 um2, 4,882.08 x 1,111.32 um | same (frozen) |
| placed cells (plan) | about 32,000 | 59,217 | 59,594 |
| scan chains | 8 | 8, shifted bit-exact on the final database | 8, shifted bit-exact |
| global route overflow | 0 | 0 | 0 |
| DRC, LVS, antennas, routing | clean | clean (kit's extra rules not run) | clean |
| stricter antenna deck on the GDS | ratio 220 | 0 markers | 0 markers |
| setup, 120 MHz, 250 ps uncertainty | met | +0.323 ns (slow corner) | +0.279 ns |
| hold, 40 ps (base) or 60 ps (revision) uncertainty | met | +0.032 ns (fast corner) | +0.032 ns (fast corner, 60 ps) |
| transition | 1.2 ns (base) or 0.8 ns (revision), and the SRAM pins' limits | worst 0.569 ns against 0.595 ns | worst 0.780 ns against 0.8 ns |
| clock pin slew, typical corner | 150 ps | 85.2 ps | 86.3 ps |
| clk_cfg against clk_core at the crossings | within 150 ps | -0.113 to +0.046 ns (slow), -0.148 to -0.086 ns (fast) | -0.110 to +0.046 ns (slow), -0.148 to -0.085 ns (fast) |
| SRAM clock ahead of registers, slow corner | 0.3 to 0.6 ns each pin | 0.410 to 0.540 ns | 0.406 to 0.539 ns |
| hold buffers | under 10% of cell area | 0.88% | 0.91% (both levels' buffers) |
| static IR drop | 3% per rail | 0.04% (fed at the TopMetal1 pins) | 0.04% |
| power at the workload | | 72.1 mW | 72.1 mW |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release`, 31 checks | SIGNOFF PASS with `--release`, 32 checks |

**Release 1.0** is the commit that carries this README. Both levels pass
the whole sign-off with the release bars on the final databases of run
r14, one `make signoff` of both levels at 08c8b3f, once its views and the
emptied pending list were committed (7732fa1). Both also pass every
project check: scan shift through all 8 chains, utilization, hold buffers,
clock skew, the four-state reset check and the stricter antenna deck. The
industrial-grade revision is made from the base's final database by an
ECO of sizes and buffers (377 cells added, 289 resized, 48 moved of
59,231, no register added, clock tree unchanged, 2,246 nets rerouted).
Nothing is pending. The clock skew check's fast-corner crossings pass with
2 ps in hand at both levels (see below). Release notes with the views' checksums are in
`doc/release.rst`. The RTL is frozen at 3df61ee (`doc/spec.rst`, RTL
freeze). The design is flat, so the timing that `signoff` reports is its
flat timing.

## Use

The test command is

    make test

which runs `signoff run signoff/labasa_qx.toml --only lock,design,bench,coverage,mutants`.
`make xcheck` runs the four-state reset check, and `make checks` the
project's scan shift, utilization, hold-buffer, clock-skew and spare-cell
checks on the databases the flow has written (`make spare-check` alone
reads the placed database).
`make place` runs synthesis, floorplan and placement, and `make signoff`
builds both levels from the RTL and signs them off: every stage to GDS with
the closure ECO and the hand-off views, the whole sign-off run and the
project's own checks on the base, and beside them the industrial-grade
revision from the base's final database. In run r14 the base took 119
minutes to its views, and the base's sign-off beside the revision's ECO,
views, sign-off and checks 102 more, on 8 threads (221 minutes in all;
the revision's ECO figures and its strict antenna deck then 26 more).
`make sram-report`, `make picture-final`, `make picture-spares` and
`make picture-congestion` report on the final and the route stage's
databases.

The project needs the installed tools OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and `signoff` (the project's sign-off command), the
ORFS platform files under `$FLOW_HOME` (the cell Liberty that sign-off also
reads), and the IHP SG13G2 kit under `$PDK_ROOT`. The design is flat, so the timing that
`signoff` reports is its flat timing.

## Known weaknesses

- The labeler sends one boundary pair a cycle, so a pixel with several pairs
  holds the front end. The 640 x 480 bench frame takes 789 input cycles more
  than its 307,200 pixels.
- The cluster hash puts keys whose labels differ by the same pattern into one
  slot. Busy frames can reach the probe limit of 8 and drop points, which are
  counted and flagged.
- Mutants that survive the draw: `beat_column` in `pixel_in` without a
  reset (likely equivalent, the proof did not finish) and an inverted bit of
  `fit_geom`'s corner index. The latter inverts the bit in every cycle, and
  each check falls an even number of cycles (94) after the write, so it is
  equivalent by that argument and by simulation of all 12 runs; its proof
  was undecided after 600 s.
- The clk_cfg trunk is sized on placement estimates at the tree stage and
  set right by a chain of delay cells in the closure ECO. The chain moves
  the fast corner by about 0.4 of the slow one, and its sizes offered no
  step between dlygate4sd1_1 and buf_8 on its last cell, so in r14 the
  fast corner keeps clk_cfg up to 148 ps early at both levels, 2 ps inside
  the 150 ps, where the ECO aims at 135 (`runs/r14.rst`, "Closure ECO").
- Clock nets above the leaves are routed at twice the spacing. Sign-off's
  router check holds them to the LEF's spacing, not to that rule's.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file |
| `tb/` | top-level bench and the clock-gate model for local runs |
| `model/` | bit-exact reference model and the case generator |
| `tests/` | generated cases, unit benches, model tests |
| `flow/` | synthesis, floorplan, power grid, placement, clock, routing and ECO scripts, constraints |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
