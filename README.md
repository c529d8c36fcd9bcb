# LABASA-QX

LABASA-QX is the AprilTag quad extractor of a robot vision SoC. It takes
decimated 8-bit grayscale frames of up to 640 x 480 on a 32-bit AXI4-Stream,
finds black-white boundaries by tile thresholds, raster union-find labeling
and hashed boundary clusters, fits four lines to each cluster and sends
the corners of each quad on a 64-bit AXI4-Stream. Software sets it up over
AXI4-Lite. It is one flat block on IHP SG13G2 at 120 MHz with 14 SRAM
macros. The ECO revision `labasa_qx_eco` tightens hold and transition
limits for the industrial grade.

![placed layout, run r03](runs/r03_place.png)

Targets against measured results. Figures come from the run named, on the
commit given; `runs/README.rst` has the run table and records.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame of 160 x 120 with 8 clusters of 200 points | 60,000 cycles | 55,131 cycles | bench `workload`, ba16e2c |
| bench, 12 runs against the reference model | all pass | 12 of 12 | `make test`, ba16e2c |
| line and branch coverage | 90% | 99.2% and 99.0% | `make test`, ba16e2c |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 19 of 20 | `make test`, ba16e2c |
| starting utilization | 52% | 51.9% at floorplan | r03, b262aa8 |
| setup at placement, slow corner, ideal clocks | WNS no worse than -0.42 ns | +0.043 ns, TNS 0 | r03, b262aa8 |
| placed cells (plan) | about 32,000 | 57,646 | r03, b262aa8 |
| scan chains | 8 | 8, shifted bit-exact | `make scan-check` on r03's placement |
| setup and hold after the clock tree, both corners | met | setup +0.018 ns slow, hold -0.005 ns fast (estimate, placement parasitics) | r04, 1bd13e8 |
| global route overflow | 0 | 2,613, over the turned SRAMs | r04, 1bd13e8 |
| transition on core nets | 1.2 ns (ECO 0.8 ns) | not reached | |
| hold buffers | under 10% of cell area | 1.2% after the tree | r04, 1bd13e8 |
| SRAM clock ahead of registers, slow corner | 0.3 to 0.6 ns | 0.43 to 0.58 ns (estimate) | r04, 1bd13e8 |
| clk_cfg against clk_core, mean insertion | within 150 ps | +110 ps slow, -407 ps fast (estimate) | r04, 1bd13e8 |
| static IR drop | 3% per rail | not analysed | |
| DRC, LVS, whole sign-off | SIGNOFF PASS | not run | |

The design is not signed off and has not been routed. The trial netlist is
placed and meets setup at placement; the first clock tree meets timing, but
global routing overflows over the four turned SRAMs of the east block, so no
detailed route, GDS or whole sign-off run exists yet (`runs/r04.rst`). The
RTL is not frozen. The logic is larger than planned: 44,555 synthesized and
57,646 placed cells against about 32,000, with `PRESORT_RUN` at its lowest
value of 4. Estimates rest on placement parasitics.

## Use

The test command is

    make test

which runs `signoff run signoff/labasa_qx.toml --only lock,design,bench,coverage,mutants`.
`make xcheck` runs the four-state reset check, and `make checks` the
project's scan shift, utilization, hold-buffer and clock-skew checks on the
databases the flow has written.
`make place` runs synthesis, floorplan and placement, and `make signoff`
rebuilds every stage and runs the whole sign-off.

The project needs the installed tools OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and `signoff` (the project's sign-off command), and the
IHP SG13G2 kit under `$PDK_ROOT`. The design is flat, so the timing that
`signoff` reports is its flat timing.

## Known weaknesses

- The labeler sends one boundary pair a cycle, so a pixel with several pairs
  holds the front end. The 640 x 480 bench frame takes 789 input cycles more
  than its 307,200 pixels.
- The cluster hash puts keys whose labels differ by the same pattern into one
  slot. Busy frames can reach the probe limit of 8 and drop points, which are
  counted and flagged.
- Two mutants of the draw survive: `beat_column` in `pixel_in` without a
  reset (likely equivalent, the proof did not finish) and a corner index in
  `fit_geom` reached only by a degenerate cluster that no case holds.
- The locked ECO limits carry the base hold uncertainty and no transition
  limit. `signoff/labasa_qx_eco.toml` tightens them to the industrial grade's
  60 ps and 0.8 ns, and the constraints follow with `REVISION=eco`.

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
