r21: release 1.4, the aborted beat's two flops on the scan chains
=================================================================

r21 builds release 1.4: release 1.3's metal change of the aborted beat,
whose edit list now also stitches the two flops it takes into clk_core
scan chains, on all three levels, 8 threads. The stages from synthesis to
the closure ECO are r20's (``runs/r20.rst``): their inputs are unchanged
since 0ed2ff5, so r20's build folder was copied and ``make -t eco`` marked
them up to date in a checkout at 3f9593a. From the closure database on:

- Phase A at 3f9593a (the edit list): the metal patch, the final stage,
  GDS, the base's views and the patched sources and their synthesis, then
  side by side the revision's closure ECO, final stage and views, and the
  metal-only level with its views.
- Phase B at 4a5bc31 (the chain check and the patched chain report; no
  input of phase A's products changed, which ``make -n`` showed): ``make
  fix-chains``, then side by side the base's sign-off and own checks, the
  revision's sign-off with its checks, figures and strict deck, and the
  level's sign-off with its checks, as ``make signoff`` orders them.
- Release sign-off at 1d409d6 (the views of r21 committed):
  ``signoff run signoff/NAME.toml --release -j 4``, each level from its own
  clean checkout with ``build`` pointing at r21's build folder and its own
  ``--out``, started 8 minutes apart.

The drivers copied each level's built views into the checkout before its
sign-off where they differed from the committed ones: the Liberty files
of all three levels (values at most 0.018 apart on the base and the level,
0.088 on the revision) and the revision's SDC views (reference registers);
the LEFs were equal. Commit 1d409d6 commits them.

The stitch
----------

The edit list's SCAN section (``eco/aborted_beat/edits.txt``):

.. list-table::
   :header-rows: 1

   * - flop
     - chain
     - SCD from
     - next flop's SCD
     - SCE from
   * - ``spare_g50_core_0`` (``abort_taken``)
     - 6, 1,244 to 1,245 flops
     - ``u_quad_out.m_quad_tdata[23]``
     - ``u_quad_out.m_quad_tdata[24]``
     - the ``scan_en`` branch of ``m_quad_tdata[47]`` (5 loads before)
   * - ``spare_g29_core_0`` (``last_flags[0]``)
     - 1, 1,245 to 1,246 flops
     - ``u_frame_ctrl.dropped_beats[22]``
     - ``u_frame_ctrl.dropped_beats[21]``
     - the ``scan_en`` branch of ``dropped_beats[22]`` (6 loads before)

Each flop sits between two chain neighbours on its own clock leaf
(``clknet_leaf_222`` and ``clknet_leaf_323``), 26 to 43 um away. The
branches beside them, ``net27079`` and ``net26053``, already had 8 loads,
the Liberty fanout limit. The patch took 98 edit lines, routed 49 nets
(31 existing, 18 created; release 1.3: 29 and 18) in 53 s on Metal1 to
Metal4, held 59,969 others as special wiring with 97,527 patches, removed
3 tie nets (g50's tie-high as in 1.3, and the tie-lows ``spare_g50_lo_3``
and ``spare_g29_lo_3``, whose only load was a taken flop's SCE) and found
no routing or antenna violation. The edit list had been tried on r20's
closure database before the run, with the same counts.

Shift-mode timing of the new hops on the base's final database, read
with the flow's ``shift.sdc`` and the extracted parasitics (OpenSTA, one
corner a session): hold slack 0.193 to 0.267 ns at the fast corner and
0.535 to 0.796 ns at the slow one, setup slack over 38.7 ns. The base's
final report reads shift hold +0.031 ns, the SRAM pin of release 1.3.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - r21 (min)
     - r20 (min)
   * - metal patch (49 nets), final stage, GDS, base views, patched sources
     - 23:00:23
     - 7.9
     - 8.4
   * - revision ECO, two passes, final stage and GDS
     - 23:08:15
     - 20.3
     - 32.0
   * - revision views
     - 23:28:34
     - 4.5
     - 5.5
   * - level: metal patch, final stage and GDS
     - 23:08:15
     - 3.1
     - 4.0
   * - level views
     - 23:11:23
     - 4.3
     - 7.5
   * - patched chain report
     - 23:54:21
     - 0.0
     - 
   * - base sign-off (ended by the kernel, see below)
     - 23:54:23
     - 27.2
     - 25.8
   * - base own checks (strict antenna deck 2,036 s)
     - 23:54:23
     - 42.5
     - 34.1
   * - revision sign-off and own checks
     - 23:54:23
     - 35.1
     - 22.0
   * - revision figures and strict antenna deck
     - 00:29:28
     - 22.2
     - 22.6
   * - level sign-off and own checks
     - 23:54:23
     - 58.8
     - 48.9
   * - release sign-off, base
     - 00:54:05
     - 45.6
     - 
   * - release sign-off, revision
     - 01:02:05
     - 45.8
     - 
   * - release sign-off, level
     - 01:10:05
     - 43.6
     - 

Two stops
---------

- 00:21:36, phase B: the base's sign-off was killed by the kernel's
  out-of-memory killer (``Killed process 6577 (python3)``, 8.8 GB
  resident) after ``gatesim`` had passed, with the three sign-offs, the
  strict antenna deck and the revision's checks running at once on 47 GB.
  Every check it had finished passed (26; ``ir``, ``rtl``, ``lvs``,
  ``drc``, ``goals`` and ``record`` had not ended). The base's sign-off is
  the release run below, and the release runs were started 8 minutes
  apart.
- 00:55 to 01:24: ``make release-sums`` in the base's fresh release
  checkout found the stage scripts newer than r21's build and rebuilt the
  base from synthesis to global route in the shared build folder, beside
  the release sign-offs, until it was stopped during detailed routing. The
  files that sign-off reads (the final databases, GDS files, the patched
  synthesis netlist and the closure database) were not touched, and the
  rebuilt synthesis netlist, floorplan, placement, clock tree and global
  route databases, chain report and SRAM abstracts are byte-equal to
  r20's, which r21 holds. ``make release-sums -o views -o views-eco -o
  views-mfix`` then wrote the checksums without building.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - in the run
     - release sign-off
     - setup (slow)
     - hold (fast)
     - clock pin slew (typ)
     - power
   * - ``labasa_qx``
     - killed after 26 checks passed
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 142.4 ps
     - 73.36 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.215 ns
     - +0.030 ns at 60 ps
     - 143.2 ps
     - 73.37 mW
   * - ``labasa_qx_mfix``
     - SIGNOFF PASS, 32 checks
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 142.4 ps
     - 73.32 mW

The release runs, each from its own checkout at 1d409d6:

.. code-block:: text

   labasa_qx       00:54:05 to 01:39:42  SIGNOFF PASS labasa_qx: 32 passed; not applicable: levels, faults
   labasa_qx_eco   01:02:05 to 01:47:52  SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults
   labasa_qx_mfix  01:10:05 to 01:53:41  SIGNOFF PASS labasa_qx_mfix: 32 passed; not applicable: levels, faults

Base figures from its release run: 60,584 placed cells, 8,827 registers,
53,716 timed endpoints (1.3: 53,712), signal wire 4,242,720 um (1.3:
4,242,609 um).

Own checks on the final database of each level, all passing:

.. code-block:: text

   base      PASS chain check: 8827 of 8827 functional flops on chains (2 taken spares among the 8827), 75 untaken spare flops off them, as edits.txt takes
             chains: 1245 1246 1245 1245 1245 1245 1245 111
             PASS scan shift: 8 chains, 1758 cycles
             PASS utilization: 56.00% after placement, the 52% target applies at floorplan
             PASS hold buffers: 0.93% of standard cell area, limit 10%
             PASS clock skew: slow and fast corners
             PASS spare check: 67 groups, 1283 cells, 18 taken and 0 freed as edits.txt lists, 377 registers further than 200 um from a complete group (not required)
             PASS x check: 10 control outputs known for 1200 cycles after reset
             PASS antenna strict: 10 markers, none over the accepted ratio of 220 (worst 200.2)
             PASS eco figures: metal only, no cell or filler touched, 31 nets rerouted as 5_3_fix.nets.txt lists, 7 masks changed (Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4), all among the layers allowed
             PASS fix patch test
             PASS chain check test
   revision  PASS chain check: 8827 of 8827 functional flops on chains (2 taken spares among the 8827), 75 untaken spare flops off them, as edits.txt takes
             PASS scan shift: 8 chains, 1758 cycles
             PASS utilization: 56.10%; PASS hold buffers: 0.96%; PASS clock skew
             PASS spare check: 67 groups, 1283 cells, 18 taken and 0 freed as edits.txt lists, 377 registers further than 200 um from a complete group (not required)
             PASS x check; PASS antenna strict: worst 200.2
             PASS eco figures: 0.09% moved, no register added, ports, pins, outline, clock tree and 1283 spares unchanged
   level     PASS chain check: 8827 of 8827 functional flops on chains (2 taken spares among the 8827), 75 untaken spare flops off them, as spare_edits.txt takes
             PASS scan shift: 8 chains, 1758 cycles
             PASS utilization: 56.00%; PASS hold buffers: 0.93%; PASS clock skew
             PASS spare check: 67 groups, 1283 cells, 18 taken and 0 freed as spare_edits.txt lists, 377 registers further than 200 um from a complete group (not required)
             PASS x check; PASS antenna strict: worst 200.2
             PASS eco figures: metal only, no cell or filler touched, 16 nets rerouted as 5_3_mfix.nets.txt lists, 7 masks changed

The chain check on release 1.3's base (r20's final database, chain
report and edit list at da66ea5), run at b756481:

.. code-block:: text

   FAIL chain check: 2 functional flops off the chains: spare_g29_core_0 spare_g50_core_0 (8825 of 8827 functional flops on chains (2 taken spares among the 8827), 75 untaken spare flops off them, as edits_1.3.txt takes)

``chain-check-test`` (in the base's checks) passes on the good database
and fails, naming what each case breaks, with both taken flops cut out
of their chains again (the state of release 1.3), with the edit list
left out, with chain 0's length off by one in the report, and with a
missing edit list or report. With the check's test for flops off the
chains switched off, the test failed (run once, before dd0c3d3).

The revision's closure ECO from the patched base took two passes (2 and
0 misses, as in 1.3), and its figures against the base are 345 cells
added, 0 removed, 279 resized and 56 moved (0.09%), 2,142 nets rerouted
(1.3: 345, 0, 279, 56 and 2,143). Its setup slack is 11 ps under 1.3's,
its hold slack 1 ps. The level's patch moved the same 16 nets on the same
7 masks as in 1.2 and 1.3.

Not run: ``make mfix-patch-test``, ``make eco-figures-test`` and ``make
mfix-checks-test`` on r21's build.
