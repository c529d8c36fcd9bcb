# LABASA-QX

LABASA-QX is the AprilTag quad extractor of a robot vision SoC. It takes
decimated 8-bit grayscale frames of up to 640 x 480 on a 32-bit AXI4-Stream,
finds black-white boundaries by tile thresholds, raster union-find labeling
and hashed boundary clusters, fits four lines to each cluster and sends
the corners of each quad on a 64-bit AXI4-Stream. Software sets it up over
AXI4-Lite. It is one flat block on IHP SG13G2 at 120 MHz with 14 SRAM
macros. The ECO revision `labasa_qx_eco` tightens hold and transition
limits for the industrial grade, and the level `labasa_qx_mfix` is the base
with a better cluster hash and a new `ID` drawn in metal alone. From
release 1.3 every level sets `frame_done` and the aborted flag when the
aborted beat after a clk_core reset is accepted, a change drawn in metal
with 18 spare cells on the base; from release 1.4 the two flops it takes
are on the scan chains, so every level is full scan.

![cells of run r21's base, the aborted beat's metal change in yellow with the groups of its taken spares](runs/r21_fix_small.png)

Targets against measured results. Every column is run r21 (release 1.4,
`runs/r21.rst`): r20's stages to the closure ECO (inputs unchanged since
0ed2ff5), then at 3f9593a the metal patch with the scan stitch, the final
stage, the views, the revision and the metal-only level, and at 4a5bc31
each level's sign-off and own checks on 8 threads; the release sign-off
ran at 1d409d6, which commits the views. Figures of earlier releases are
in `runs/r14.rst`, `runs/r17.rst`, `runs/r19.rst` and `runs/r20.rst`.

| target | limit | base `labasa_qx` | revision `labasa_qx_eco` | `labasa_qx_mfix` |
|---|---|---|---|---|
| frame of 160 x 120 with 8 clusters of 200 points | 60,000 cycles | 55,131 cycles | same RTL | 55,152 cycles |
| outline (die area) | 5,426,000 um2 | 5,425,553 um2 | same (frozen) | same (frozen) |
| placed cells | | 60,584 (1,283 spares, 18 taken) | 60,929 | 60,584, none added, moved or resized |
| spare groups, every register within 200 um | complete group | 67 groups; 18 spares taken in 8 groups, 377 registers left beyond 200 um (reported) | as the base | as the base, none more taken |
| full scan, 8 chains | every flop on a chain | 8,827 of 8,827 functional flops on chains, the 2 taken spare flops among them; shifted bit-exact | same | same |
| DRC, LVS, antennas, routing | clean | clean | clean | clean |
| stricter antenna deck | ratio 220 | worst 200.2 | worst 200.2 | worst 200.2 |
| setup, 120 MHz, 250 ps uncertainty | met | +0.192 ns | +0.215 ns | +0.192 ns |
| hold, 40 ps (base) or 60 ps (revision) | met | +0.031 ns | +0.030 ns | +0.031 ns |
| clock pin slew, typical corner | 150 ps | 142.4 ps | 143.2 ps | 142.4 ps |
| clk_cfg against clk_core at the crossings | within 150 ps | -0.051 to +0.052 ns (slow), -0.094 to -0.035 ns (fast) | -0.066 to +0.048, -0.114 to -0.043 ns | as the base |
| SRAM clock ahead of registers, slow corner | 0.3 to 0.6 ns | 0.389 to 0.568 ns | 0.394 to 0.573 ns | as the base |
| hold buffers | under 10% of cell area | 0.93% | 0.96% | 0.93% |
| static IR drop | 3% per rail | 0.06% | 0.06% | 0.06% |
| power at the workload | | 73.4 mW | 73.4 mW | 73.3 mW |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` (in the run, ended by the out-of-memory killer after 26 passing checks) | SIGNOFF PASS in run and with `--release` | SIGNOFF PASS in run and with `--release` |

| release | commit | run | sign-off |
|---|---|---|---|
| 1.0 | 5827b29 | r14 at 08c8b3f | SIGNOFF PASS with `--release` on both levels; buildable from its commit by `make signoff` |
| 1.1 | 9639d3f | r17 at 3ad93a2 | SIGNOFF PASS with `--release` on both levels at 4eab00f; every own check passing on both |
| 1.2 | 2b5b032 | r19 at 01dd610 (level's candidate r18) | SIGNOFF PASS in run and with `--release` on all three levels; base and revision equal 1.1 (`make release-compare`) |
| 1.3 | 810675f | r20 at 2e771d7 (stages to the closure ECO at 0ed2ff5) | SIGNOFF PASS in run on all three levels; not run with `--release` |
| 1.4 | 17d8fd4 | r21 at 3f9593a and 4a5bc31 (stages to the closure ECO r20's) | SIGNOFF PASS with `--release` on all three levels at 1d409d6, in run on the revision and the level; every own check passing |

## Use

The test command is

    make test

which writes the patched RTL and bench (`make sources`) and runs
`signoff run signoff/labasa_qx.toml --only lock,design,bench,coverage,mutants`.
`make xcheck` runs the four-state reset check, and `make checks` the
project's chain, scan shift, utilization, hold-buffer, clock-skew and
spare-cell checks on the databases the flow has written (`make spare-check`
and `make chain-check` alone read the placed database).
`make place` runs synthesis, floorplan and placement, and `make signoff`
builds the three levels from the RTL and signs them off: every stage to the
closure ECO from the released RTL, the aborted beat's metal patch
(`eco/aborted_beat/`), the final stage and the hand-off views, the whole
sign-off run and the project's own checks on the base, and beside them the
industrial-grade revision and the metal-only level, both from the base's
final database. `make sources` and `make fix-synth` write and synthesize
the mended RTL that the base and the revision are signed off against.
`make mfix-sources` writes the level's patched RTL, model, bench and cases
from `eco/aborted_beat/` and `eco/labasa_qx_mfix/`, `make mfix-level`
applies its edit list to the base's final database, and `make hash-check`
runs the hash study's rule. `make stripes` measures the input rate of
striped frames (`runs/stripes.rst`). In run r20, on 8 threads, the base
took 101 minutes to its closure database and 9 more to its views with the
patch, and the three levels' parallel part 63.5 minutes. In run r21 that
part, with the base's checks, took 59 minutes, and three sign-offs beside
the strict antenna deck exceeded the machine's 47 GB once (`runs/r21.rst`).
`make sram-report`, `make picture-final`, `make picture-spares`,
`make picture-fix` and `make picture-congestion` report on the final and the route stage's
databases.

The project needs the installed tools OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and `signoff` (the project's sign-off command), the
ORFS platform files under `$FLOW_HOME` (the cell Liberty that sign-off also
reads), and the IHP SG13G2 kit under `$PDK_ROOT`. The design is flat, so the timing that
`signoff` reports is its flat timing.

## Known weaknesses

- An append probes up to 8 cluster slots at 3 cycles a table read, also
  when the point store is full, so a frame whose pairs mostly probe long
  runs or find no slot is far slower than one pixel a cycle. A 640 x 32
  frame of one-pixel vertical stripes (values 20 and 230, default settings)
  gives 60,066 pairs, 58,018 of them dropped, and its input takes 538,748
  cycles on `labasa_qx_mfix` and 657,099 on the base for 20,480 pixels; at
  640 x 480 it takes about 11.1 million cycles on `labasa_qx_mfix`
  (`make stripes`, `runs/stripes.rst`). The 640 x 480 bench frame has few
  keys and takes 789 input cycles more than its 307,200 pixels.
- `ID` is 1.2's at every later release, so software cannot tell whether
  the aborted beat sets `frame_done`.
- The bench checks the aborted beat's status at power-up and after a
  clk_core reset alone in mid-frame, with `irq` sampled 40 cycles after the
  beat. It does not check the 4-cycle `irq` latency, the status after a
  reset with a beat on the port, with `m_quad_tready` held low or after a
  clk_cfg reset while the beat waits, nor a clear meeting the beat, and its
  power-up pulse of 66.664 ns is under the 67 ns given as the shortest
  `rst_cfg_n` pulse (design review A2 to A5).
- The unit bench `tests/unit/control_tb.v` (`make -f tests/unit/infra_tb.mk`)
  fails 11 checks on the released RTL: it leaves `frame_ctrl`'s `eof_taken`
  unconnected, and it has no `abort_taken` either. It is run by hand, not in
  CI or sign-off.
- The 1.1 cluster hash of the base and the revision maps neighbouring labels
  to neighbouring slots, so busy frames build long probe runs and drop
  points (counted and flagged): 47,766 on the 46 frames of the hash study.
  The metal-only level `labasa_qx_mfix` reorders the hash's bits and drops
  545 there, against 442 for a random mapping.
- Mutants that survive the draw: `beat_column` in `pixel_in` without a
  reset (likely equivalent, the proof did not finish) and an inverted bit of
  `fit_geom`'s corner index. The latter inverts the bit in every cycle, and
  each check falls an even number of cycles (94) after the write, so it is
  equivalent by that argument and by simulation of all 12 runs; its proof
  was undecided after 600 s.
- The worst clock pin slew at the typical corner rose from 85 ps (r14) to
  142 ps in r16 and r17, 8 ps inside sign-off's 150 ps. It is one register,
  `u_boundary.ct_data[40]`, that the tree builder hung on a branch net
  643 um from its driver; 136 of 8,904 clock pins sit on branch nets, 12 of
  them spare flops at 58 to 109 ps (design review L7, integration notes).
  Moving them to leaf buffers is a tree edit, which no metal-only change
  makes.
- Clock nets above the leaves are routed at twice the spacing. Sign-off's
  router check holds them to the LEF's spacing, not to that rule's.
- Setup on the base fell from +0.323 ns (r14) to +0.192 ns. The worst path's
  launch register `u_ct1.q[48]` hung on a branch net in r14's tree and so
  launched early; the spares changed the tree and it now sits under a leaf
  buffer, 0.35 ns later (`runs/r17.rst`, Worst paths).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module a file |
| `tb/` | top-level bench and the clock-gate model for local runs |
| `model/` | bit-exact reference model and the case generator |
| `eco/` | metal changes: the aborted beat's status (all levels) and the metal-only level's hash and ID, with patches, edit lists and the hash study |
| `tests/` | generated cases, unit benches, model tests |
| `flow/` | synthesis, floorplan, power grid, placement, clock, routing and ECO scripts, constraints |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
