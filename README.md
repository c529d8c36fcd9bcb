# LABASA-QX

LABASA-QX is the AprilTag quad extractor of a robot vision SoC. It takes
decimated 8-bit grayscale frames of up to 640 x 480 on a 32-bit AXI4-Stream,
finds black-white boundaries by tile thresholds, raster union-find labeling
and hashed boundary clusters, fits four lines to each cluster and sends
the corners of each quad on a 64-bit AXI4-Stream. Software sets it up over
AXI4-Lite. It is one flat block on IHP SG13G2 at 120 MHz with 14 SRAM
macros. The ECO revision `labasa_qx_eco` tightens hold and transition
limits for the industrial grade.

![routed layout, run r11](runs/r11_route.png)

Targets against measured results, from run r11: one `make signoff` from an
empty build folder at commit cb170f2, 8 threads. `runs/README.rst` has the
run table and records.

| target | limit | measured (r11) |
|---|---|---|
| frame of 160 x 120 with 8 clusters of 200 points | 60,000 cycles | 55,131 cycles |
| bench, 12 runs against the reference model | all pass | 12 of 12, also on both netlists (gatesim) |
| line and branch coverage | 90% | 99.2% and 99.0% |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 |
| outline (die area) | 5,426,000 um2 | 5,425,553 um2, 4,882.08 x 1,111.32 um |
| placed cells (plan) | about 32,000 | 59,207 |
| scan chains | 8 | 8, shifted bit-exact on the final database |
| global route overflow | 0 | 0 |
| DRC, LVS, antennas, routing | clean | clean (kit's extra rules not run) |
| stricter antenna deck on the GDS | ratio 220 | 2 gates at 224.3 and 267.4, open |
| setup, 120 MHz, 250 ps uncertainty | met | +0.364 ns (slow corner) |
| hold, 40 ps uncertainty, every corner and mode | met | +0.031 ns (fast corner) |
| transition | 1.2 ns and the SRAM pins' limits | met, worst 0.560 ns against 0.595 ns |
| clock pin slew, typical corner | 150 ps | 92.2 ps |
| clk_cfg against clk_core at the crossings | within 150 ps | -0.127 to +0.058 ns (slow), -0.127 to -0.034 ns (fast) |
| SRAM clock ahead of registers, slow corner | 0.3 to 0.6 ns each pin | 0.321 to 0.598 ns |
| hold buffers | under 10% of cell area | 0.93% |
| static IR drop | 3% per rail | 0.04% (fed at the TopMetal1 pins) |
| power at the workload | | 72.9 mW |
| whole sign-off, base | SIGNOFF PASS | SIGNOFF PASS, 29 checks (run with `--record`) |
| ECO revision `labasa_qx_eco`, 60 ps hold, 0.8 ns transition | SIGNOFF PASS | r12: 29 checks pass (hold +0.030 ns, frozen); 11 pins at up to 0.891 ns, skew check 0.160 ns |

The base level is signed off: the whole sign-off run on r11's final
database prints SIGNOFF PASS, and the flow's own final check agrees with
sign-off to the picosecond in both modes at every corner. The run inside
`make signoff` printed FAIL on the figure record alone, which held r08's
row, and the run with `--record` that wrote r11's row passed. The stricter antenna deck marks two nets into SRAMs whose
abstract has no antenna gate area, so the flow could not see them; they
are listed in `signoff/pending`. Run r12, one `make signoff` of both levels at 8e7046c, rebuilt the base
byte for byte and took the industrial-grade revision through its ECO:
hold at 60 ps and the frozen check pass, but 11 register outputs stay over
0.8 ns and the reroute moved clk_cfg by 0.1 ns (`runs/r12.rst`). Release
1.0 has not been made. The RTL is frozen at 3df61ee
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
builds both levels from the RTL and signs them off: every stage to GDS with
the closure ECO and the hand-off views, the whole sign-off run and the
project's own checks on the base, and beside them the industrial-grade
revision from the base's final database. In run r11 the base's stages
took 48 minutes and its sign-off and checks 29 more, on 8 threads.
`make sram-report`, `make picture-final` and `make picture-congestion`
report on the final and the route stage's databases.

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
  set right by a chain of delay cells in the closure ECO. The cells scale
  between corners by about 0.45, against the 0.6 that the crossings ask, so
  the fast corner keeps clk_cfg up to 127 ps early (r11).
- Two nets into SRAMs break the stricter antenna deck's ratio (224.3 and
  267.4 against 220, r11). The SRAM abstract has no antenna gate area, so
  the flow's antenna repair passes them.
- The ECO revision keeps the clock tree's cells, but its reroute moved
  clk_cfg's arrival by 0.1 ns (r12), which then failed the skew check at
  0.160 ns, and the SRAM capture registers it may not resize leave 11 pins
  over 0.8 ns.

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
