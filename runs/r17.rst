r17: release 1.1, one clean run of both levels
==============================================

r17 is one ``make signoff`` from an empty build folder at 3ad93a2, with 8
threads, started at 15:37:08 and not restarted. Its flow is r16's
(beaf13e; the commits after it changed only views, records and
documents), so r17 is the uninterrupted release run that r16, restarted at
the closure ECO, was not. Stage commands were time-stamped as they
started.

Other runs shared the machine (15 cores) for parts of it: the record and
release runs on r16's databases (15:37 to 17:20, see ``r16.rst``), a CI
run (17:21 to 17:47), r14's tree stage rebuilt for the clock pin slew
analysis (17:53 to 18:25) and this run's own release sign-off of the base
(from 19:14). Stages ran longer than in r16 for that reason.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - r17 (min)
     - r14 (min)
   * - synthesis, floorplan
     - 15:37:08
     - 2.4
     - 0.8
   * - placement with spare groups
     - 15:39:34
     - 12.9
     - 4.2
   * - clock tree
     - 15:52:30
     - 20.0
     - 10.3
   * - route (global 66 s, 45 s and 46 s; detailed 3,483 s; antenna rounds 764 s and 656 s)
     - 16:12:28
     - 93.2
     - 34.6
   * - closure ECO, four passes (first pass route 956 s)
     - 17:45:39
     - 75.3
     - 61.9
   * - final stage, GDS, views
     - 19:00:59
     - 12.6
     - 7.0
   * - base sign-off and own checks, beside the revision
     - 19:13:35
     - 54.5 (own checks 71.1)
     - 24
   * - revision ECO, two passes (first pass route 2,077 s)
     - 19:13:35
     - 60.3
     - 72
   * - revision final stage, GDS, views
     - 20:13:51
     - 16.3
     - 7.4
   * - revision sign-off, eco figures and strict deck
     - 20:30:07
     - 108.8 (strict deck 57)
     - 23
   * - whole run
     - 15:37:08
     - 401.8
     - 221 (and 26 after, for the revision's figures and strict deck)

Against r16
-----------

Every stage reproduced r16 at the same thread count. ``1_synth.v``,
``3_place.odb``, ``5_route.odb`` and ``5_route.def`` are byte-equal to
r16's, as are the base's ``6_final.v``, LEF and three Liberty views. The
final SPEF files differ only in their ``*DATE`` line and the GDS only in
its structures' time stamps (2,586 bytes, all in date records).
The revision's ``6_final.v``, LEF, Liberty and SDC views are byte-equal
to r16's too, and its GDS and SPEF differ the same way.

Closure ECO
-----------

.. code-block:: text

   pass 1 on 5_route.odb: 22 misses    107 cells new, moved or resized, 261 nets; route 956 s
   pass 2: 14 misses                   12 cells, 31 nets; route 655 s
   pass 3: 5 misses                    1 cell, 2 nets; route 633 s
   pass 4: 0 misses

Against r14
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 base
     - r17 base
     - r14 revision
     - r17 revision
   * - placed cells
     - 59,217
     - 60,584 (1,283 spares)
     - 59,594
     - 60,924
   * - cell area
     - 1,123,379 um2
     - 1,143,346 um2
     - not in r14's record
     - 1,148,564 um2
   * - utilization
     - 55.62%
     - 56.00%
     - 55.73%
     - 56.10%
   * - setup (slow)
     - +0.323 ns
     - +0.192 ns
     - +0.279 ns
     - +0.208 ns
   * - hold (fast)
     - +0.032 ns at 40 ps
     - +0.031 ns at 40 ps
     - +0.032 ns at 60 ps
     - +0.030 ns at 60 ps
   * - worst transition (slow)
     - 0.569 ns (SRAM input limit 0.595)
     - 0.554 ns at ``u_sp0.u_mem/A_DIN[33]`` (limit 0.595)
     - 0.780 ns (limit 0.8)
     - 0.781 ns at ``_66756_/B1`` (limit 0.8)
   * - clock pin slew (typical)
     - 85.2 ps
     - 142.4 ps
     - not recorded
     - 143.2 ps
   * - power at the workload
     - 72.06 mW
     - 73.35 mW
     - 72.09 mW
     - 73.37 mW
   * - hold buffers
     - 0.88%
     - 0.93%
     - 0.91%
     - 0.96%

Industrial-grade revision
-------------------------

The revision ECO ran from the base's final database, with the tree and
every spare untouched:

.. code-block:: text

   pass 1 on 6_final.odb: 2 misses; detailed route 2,077 s, antenna round 634 s
   pass 2: 0 misses

``make eco-figures`` (inside ``make signoff``): 340 cells added, 0
removed, 278 resized, 56 moved (0.09%), 2,130 nets rerouted, no register
added, and ports, pins, outline, clock tree and all 1,283 spares
unchanged.

Sign-off inside the run
-----------------------

Inside ``make signoff`` at 3ad93a2, whose ``runs/signoff.csv`` still held
the rows of r11 and r12:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed   (both levels: the committed views are r16's, which r17 reproduces)
   FAIL  record       18 of 19 items passed (base: setup slack 0.192 ns against r11's 0.364)
   SIGNOFF FAIL labasa_qx (not signed off): 30 passed; failed: record; not applicable: frozen, levels, faults
   SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

``make signoff`` therefore ends with ``signoff parts failed: base``. Every
own check passed on both levels' final databases:

.. code-block:: text

   base                                          revision
   PASS scan shift: 8 chains, 1757 cycles        PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 56.00% after placement      PASS utilization: 56.10%
   PASS hold buffers: 0.93%, limit 10%           PASS hold buffers: 0.96%
   PASS clock skew: slow and fast corners        PASS clock skew: slow and fast corners
   PASS spare check: 67 groups, 1283 cells,      PASS spare check: 67 groups, 1283 cells,
        every register within 187.1 um                every register within 187.1 um
   PASS x check: 10 control outputs known        PASS x check
   PASS antenna strict: 10 markers, worst 200.2  PASS antenna strict: 10 markers, worst 200.2

Clock crossings, clk_cfg minus clk_core insertion over the crossing pairs,
and the SRAM clock pins' lead over the registers at the slow corner:

.. list-table::
   :header-rows: 1

   * - level
     - slow (ns)
     - fast (ns)
     - SRAM leads (ns)
   * - base
     - -0.047 to +0.052
     - -0.093 to -0.035
     - 0.389 to 0.568
   * - revision
     - -0.048 to +0.055
     - -0.096 to -0.037
     - 0.391 to 0.570

Each range ends at least 54 ps inside 150 ps, and each lead at least
30 ps inside 0.3 to 0.6 ns.

Release runs
------------

With the record of r16's databases committed (7e3bbee, ``r16.rst``), the
whole sign-off ran again on r17's final databases with the release bars,
from a checkout at 4eab00f (base 19:14 to 20:00, beside the revision's
ECO; revision 20:31 to 21:17, beside its own sign-off inside the run):

.. code-block:: text

   signoff run signoff/labasa_qx.toml --release
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed   (setup +0.19243 ns, hold +0.031424 ns)
   PASS  electrical   19 of 19 items passed   (worst slew u_sp0.u_mem/A_DIN[33] 0.5543 ns, limit 0.5952)
   PASS  clocks       13 of 13 items passed   (clock pin slew 142.43 ps at typical)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS labasa_qx: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/labasa_qx_eco.toml --release
   PASS  frozen       6 of 6 items passed     (ports, logic, clock tree, pins, pin order, outline)
   PASS  electrical   19 of 19 items passed   (worst slew _66756_/B1 0.7811 ns, limit 0.8)
   PASS  record       19 of 19 items passed
   SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

The record was written from r16's databases, not from r17's; its 17
figures per level equal r17's release-run figures, since the two runs
produced the same netlists and layouts.

``r16_spares.png`` shows the routed base with the spare groups marked; r17's
layout is r16's.
``r17_spares.png`` draws the same layout as cells only, with the spare
groups in magenta and their ids beside them.

Worst paths
-----------

Read after the release from r17's base database with its extracted SPEF,
one corner a session, loaded as the flow's timing check loads it; every
slack equals ``reports/6_final.check.rpt``. r14's column is what its record
gives.

.. list-table::
   :header-rows: 1

   * - check, mode, corner
     - r17 slack (ns)
     - startpoint
     - endpoint
     - r14 (ns)
   * - setup, func, slow
     - +0.192
     - ``u_ct1.q[48]``
     - ``u_boundary.ct1_addr[0]``
     - +0.323 at ``ct1_addr[1]``
   * - hold, func, slow
     - +0.102
     - ``u_boundary.ct_data[14]``
     - ``u_ct1.u_mem/A_DIN[14]``
     - +0.126
   * - setup, func, fast
     - +2.474
     - port ``m_quad_tready``
     - ``u_quad_out.m_quad_tdata[8]``
     - +2.628
   * - hold, func, fast
     - +0.031
     - ``u_front_end.u_tile_minmax.tile_wr_addr[5]``
     - ``u_tile.u_mem/B_ADDR[5]``
     - +0.032
   * - recovery, shift, slow
     - +24.726
     - port ``rst_core_n``
     - ``u_tile_minmax.pixel1[2]/RESET_B``
     - +24.168
   * - hold, shift, slow and fast
     - +0.102, +0.031
     - as in func
     - as in func
     - +0.126, +0.032

The setup path starts at cluster-table bank 1's read data register, runs
through the cache hit compare and ``read_blocked`` (26 stages, with a
detour of about 400 um west to ``_36974_`` at x = 1800 um and back) and
ends at the bank's address register. It passes no XOR gate of the cluster
hash. Its data path is r14's: the same cells, sizes and places within 6 um
at the tree stage.

The loss is in the launch clock. r14's tree hung ``u_ct1.q[48]`` straight on
the branch net ``clknet_6_41__leaf_clk_core_regs``, 275 um from its buffer,
so it was clocked a stage early and the path had about 0.35 ns of useful
skew. r17's tree puts it under leaf buffer ``clkbuf_leaf_248``: at the tree
stage its clock arrives 0.350 ns later than in r14 and the capture clock
0.057 ns later, and the path's slack there fell from +0.372 to +0.093 ns.
The builds are byte-equal up to global placement and part where the spare
groups go in (70 more clk_core sinks, moved placement), so the spares
caused it, but which of the two re-clustered this register can't be told.
It is the straggler effect of design review L7 the other way round.
r14's final database is not on disk, so its routed path is known only by
endpoint and slack, and the tree-stage figures rest on placement
estimates from r14's tree stage built again from 5827b29.

Through the hash's XOR gates the base has at least +0.921 ns of setup at
the append site and +3.9 ns at the re-key site, and at least +0.405 ns and
+0.213 ns of hold at the fast corner.
