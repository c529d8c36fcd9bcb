r20: release 1.3, the aborted beat's status in metal on all three levels
=========================================================================

r20 builds release 1.3 on a new machine (15 cores) from an empty build
folder, 8 threads. The stages from synthesis to the closure ECO ran at
0ed2ff5, from 17:05:39 to 18:45:25, while the change was written. Their
inputs (``rtl/``, the stage scripts, constraints and flow library) are the
same at 2e771d7, which ``git diff 0ed2ff5 2e771d7`` on those paths shows,
so ``make -t eco`` marked them up to date in a checkout at 2e771d7 and the
run went on from the closure database there: the metal patch, the final
stage, the views, and then, side by side, the base's sign-off and own checks, the
revision and the metal-only level, each signed off with its own checks.
The order is that of ``make signoff``; the driver only copied each level's
built views into the checkout before its sign-off, where they differed
from the committed ones. They differed at every level in the Liberty
numbers (under 1%) and in the SDC views' reference pins, and the LEFs were
equal; commit f4797d5 commits them. The revision's figures and strict
antenna deck were started by hand beside its sign-off, not after it, to
end sooner.

The base's synthesis netlist equals release 1.1's
(``runs/release_1.1.sha256``), and the closure ECO took the misses of r17's
and r19's passes, 22, 14, 5 and 0, so the patch starts from the closure
database of release 1.2 as far as these show. Its bytes were not compared,
since 1.2's build is not kept.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - r20 (min)
     - r19 (min)
   * - synthesis, floorplan
     - 17:05:39
     - 1.1
     - 1.9
   * - placement with spare groups
     - 17:06:47
     - 5.8
     - 9.6
   * - clock tree
     - 17:12:35
     - 12.7
     - 20.2
   * - route
     - 17:25:18
     - 44.8
     - 59.4
   * - closure ECO, four passes
     - 18:10:06
     - 35.3
     - 78.0
   * - metal patch of the aborted beat, 47 nets
     - 20:45:56
     - 1.3
     - 
   * - final stage, GDS and base views
     - 20:47:14
     - 7.1
     - 10.9
   * - base sign-off
     - 20:54:20
     - 25.8
     - 52.8
   * - base own checks (strict antenna deck 1,813 s)
     - 20:54:20
     - 34.1
     - 67.5
   * - revision ECO, two passes, final stage and GDS
     - 20:54:20
     - 32.0
     - 
   * - revision views
     - 21:26:22
     - 5.5
     - 
   * - revision sign-off and own checks
     - 21:31:50
     - 22.0
     - 41.3
   * - revision figures and strict antenna deck (started beside its sign-off)
     - 21:35:11
     - 22.6
     - 44.4
   * - level: metal patch, final stage and GDS
     - 20:54:20
     - 4.0
     - 11.0
   * - level views
     - 20:58:21
     - 7.5
     - 13.6
   * - level sign-off and own checks
     - 21:05:48
     - 48.9
     - 98.8

Four starts of the patch
------------------------

The patch stage and what follows it ran four times before this one, each
from the same closure database, and each stop led to a change of the edit
list or the patch script:

- 19:10, final stage: ``slew func slow 8``. The STATUS decode
  ``_44537_`` (``sg13g2_nor2_1`` at 1544, 297 um) drove a 360 um run to
  g08's NAND, 0.106 pF, so its eight pins saw 1.36 ns against the base's
  1.2 ns (0.658 ns on the closure database). g29's ``buf1`` now repeats the
  decode for g08.
- 19:18, base sign-off: ``antenna``, ``abort_taken_r2 on Metal3 at
  spare_g23_buf4/A (ratio 542.40, at most 200.00)``, a run of 1,060 um
  between two repeaters. Three more repeaters (g07, g21, g62) keep every
  run under about 500 um, and the patch stage now runs ``check_antennas``
  on the nets it routed and stops on a violation.
- 20:06, revision ECO: ``[ERROR RSZ-3006] Failed to insert buffer before
  loads for net _15898_``, since the patch had marked its taken spares
  dont_touch again and ``spare_g08_and2/A`` is a load of that net. Taken
  spares now stay free, and the spare check no longer holds a taken spare
  to its spare master.
- 20:16, base sign-off: ``routing``, 2 shorts and 7 spacing violations on
  Metal2 and Metal3 between routed nets and held ones, for example
  ``abort_taken_r6 and frame_cycles[9] at 1598.880 323.935 um``. The patch
  held each other net as special wiring built from the path iterator,
  which leaves out a wire's RECT patches (``frame_cycles[9]`` has four,
  one at 1598.78 to 1598.98, 323.40 to 323.97 um on Metal2), so the router
  did not see them. The held copy now carries 97,543 patches, and the 47
  nets still route with 0 violations after 6 iterations.

Before the run, trials of the edit list on the route and closure
databases had stopped on pin access (5 violations, then 1, then 3 left
after 64 iterations) and on a fanout of 9 at the abort flop's first reset
leaf; eight reroute lines and a reset leaf of 7 loads came from those.

The parallel part ran from 20:54:20 to 21:57:48 (63.5 minutes). The
driver ran the revision's figures and strict deck a second time after its
sign-off, as ``make signoff`` orders them, from 21:53:48 to 22:16:25, with
the same results, and every part ended with status 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - clock pin slew (typ)
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 142.4 ps
     - 73.36 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, 32 checks
     - +0.226 ns
     - +0.031 ns at 60 ps
     - 143.2 ps
     - 73.37 mW
   * - ``labasa_qx_mfix``
     - SIGNOFF PASS, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 142.4 ps
     - 73.32 mW

Lines of the base's run::

   PASS  frozen       12 of 12 items passed, 362 s
   PASS  routing      6 of 6 items passed, 863 s
   PASS  antenna      1 of 1 items passed, 111 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS labasa_qx: 32 passed; not applicable: levels, faults
   PASS eco figures: metal only, no cell or filler touched, 29 nets rerouted as 5_3_fix.nets.txt lists, 7 masks changed (Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4), all among the layers allowed
   PASS spare check: 67 groups, 1283 cells, 18 taken and 0 freed as edits.txt lists, 377 registers further than 200 um from a complete group (not required)
   PASS antenna strict: 10 markers, none over the accepted ratio of 220 (worst 200.2)
   PASS fix patch test

The patch takes 18 spares, creates 18 nets, routes 29 existing ones again
(21 whose pins changed and 8 that the reroute lines name) and removes the
net of g50's tie-high, whose only load was the taken flop's RESET_B. The
frozen check counts that tie-high as one cell removed (figure
``cells_removed`` 1), while its ``base_layers`` item, the same cells in the
same places, passes. Setup and hold are release 1.2's: the new paths have
at least 1.85 ns of setup slack (the abort flop's D from ``m_quad_tready``)
and 0.28 ns of hold slack at the fast corner, read from the final database
with its extracted parasitics.

Before and after, base (1.2 from r19, 1.3 from r20):

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
   * - setup, hold
     - +0.192, +0.031 ns
     - +0.192, +0.031 ns
   * - power at the workload
     - 73.35 mW
     - 73.36 mW
   * - signal wire
     - 4,238,017 um
     - 4,242,609 um
   * - spares taken
     - 0
     - 18 in 8 groups
   * - registers beyond 200 um of a complete spare group
     - 0
     - 377 (reported, not required)
   * - timed endpoints
     - 53,706
     - 53,712

The revision's closure ECO from the mended base took two passes (2 and
0 misses), as in 1.2, and its figures against the base are 345 cells
added, 0 removed, 279 resized and 56 moved (0.09%), 2,143 nets rerouted,
no register added and every spare as the base has it, the 18 taken ones
judged as cells (1.2: 340, 0, 278, 56 and 2,130). The level's patch moved
the same 16 nets on the same 7 masks as in 1.2, and its spare check reads
the base's edit list and its own together.

After the run, at 883399a on r20's build, ``make mfix-patch-test`` (the level's
patch stage stops on a pin the cell lacks and on a Metal5 net) and ``make
eco-figures-test`` (the revision's figures pass the base against itself
and fail with 4% of its cells moved, a port pin moved, an untaken spare
resized and no database) both passed; ``make fix-patch-test`` ran in the
base's checks. Not run: the sign-off with ``--release`` at any level, and
``make mfix-checks-test``. ``runs/signoff.csv`` keeps r16's and r18's
figures, which r20 meets within 2% (``record`` passes).
