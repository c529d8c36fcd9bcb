# LABASA-QX

LABASA-QX is the AprilTag quad extractor of a robot vision SoC. It takes
decimated 8-bit grayscale frames of up to 640 x 480 on a 32-bit AXI4-Stream,
finds black-white boundaries by tile thresholds, raster union-find labeling
and hashed boundary clusters, fits four lines to each cluster and sends
the corners of each quad on a 64-bit AXI4-Stream. Software sets it up over
AXI4-Lite. It is one flat block on IHP SG13G2 at 120 MHz with 14 SRAM
macros. The ECO revision `labasa_qx_eco` tightens hold and transition
limits for the industrial grade.

![routed layout, run r08](runs/r08_route.png)

Targets against measured results. Figures come from the run named, on the
commit given; `runs/README.rst` has the run table and records. Run r08 is
r06's routed database (RTL 3df61ee, flow 2c0d077) after the two-pass
closure ECO of 0badf5b and the final stage of 04178f9, and its figures are
from the whole `signoff run`.

| target | limit | measured | run, commit |
|---|---|---|---|
| frame of 160 x 120 with 8 clusters of 200 points | 60,000 cycles | 55,131 cycles | r08, 04178f9 |
| bench, 12 runs against the reference model | all pass | 12 of 12, also on both netlists (gatesim) | r08, 04178f9 |
| line and branch coverage | 90% | 99.2% and 99.0% | r08, 04178f9 |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | r08, 04178f9 |
| starting utilization | 52% | 51.85% at floorplan | r06, 2c0d077 |
| placed cells (plan) | about 32,000 | 60,120 after the ECO | r08, 04178f9 |
| scan chains | 8 | 8, shifted bit-exact on the final database | `make scan-check`, r08 |
| global route overflow | 0 | 0 | r06, 2c0d077 |
| DRC, LVS, antennas, routing | clean | clean (kit's extra rules not run) | r08, 04178f9 |
| setup, slow corner | met | -0.169 ns on 1 endpoint | r08, 04178f9 |
| hold, every corner and mode | met | met in func; shift -0.063 ns on 5 ports | r08, 04178f9 |
| transition | 1.2 ns and the SRAM pins' limits | 15 pins over at the slow corner | r08, 04178f9 |
| clock pin slew, typical corner | 150 ps | 149.1 ps | r08, 04178f9 |
| hold buffers | under 10% of cell area | 1.63% | `make hold-check`, r08 |
| SRAM clock ahead of registers, slow corner | 0.3 to 0.6 ns | 0.51 ns on average | `make skew-check`, r08 |
| clk_cfg against clk_core at the crossings | within 150 ps | 460 ps slow, 221 ps fast early on average | `make skew-check`, r08 |
| static IR drop | 3% per rail | 0.04% (fed at the TopMetal1 pins) | r08, 04178f9 |
| power at the workload | | 72.5 mW | r08, 04178f9 |
| whole sign-off | SIGNOFF PASS | OPEN: slack, electrical listed | r08, 04178f9 |

The design is not signed off. It is routed to GDS at full size and passes
DRC, LVS, equivalence, crossings, gate-level simulation, power and IR, but
one setup path, 15 transition misses, shift-mode hold on five ports and the
clk_cfg tree's match to clk_core stay open, each listed in
`signoff/pending` with its figure and cause. The ECO revision
`labasa_qx_eco` has not been run. The RTL is frozen at 3df61ee
(`doc/spec.rst`, RTL freeze). The design is flat, so the timing that
`signoff` reports is its flat timing.

## Use

The test command is

    make test

which runs `signoff run signoff/labasa_qx.toml --only lock,design,bench,coverage,mutants`.
`make xcheck` runs the four-state reset check, and `make checks` the
project's scan shift, utilization, hold-buffer and clock-skew checks on the
databases the flow has written.
`make place` runs synthesis, floorplan and placement, and `make signoff`
rebuilds every stage to GDS, with the closure ECO and the hand-off views
(GDS, LEF, Liberty and SPEF at the slow, typical and fast corners, netlist,
SDC), then runs the whole sign-off and the project's checks on the final
database. Its stages took about two and a half hours on 8 threads in runs
r06 to r08, which ran them one by one rather than as one `make signoff`.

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
- Mutants that survive the draw: `beat_column` in `pixel_in` without a
  reset (likely equivalent, the proof did not finish) and an inverted bit of
  `fit_geom`'s corner index. The latter inverts the bit in every cycle, and
  each check falls an even number of cycles (94) after the write, so it is
  equivalent by that argument and by simulation of all 12 runs; its proof
  was undecided after 600 s.
- The clk_cfg trunk was sized on placement estimates, so after routing
  clk_cfg reaches the crossing registers 221 to 460 ps before clk_core.
  Hold is met there, with hold buffers.
- Signals between the east column's two channels detour round the spill
  banks, about three times their placement estimate, and the scan chains
  are stitched by distance across them.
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
