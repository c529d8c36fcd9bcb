r14: clean build of both levels with clock margins in the base
==============================================================

r14 is one ``make signoff`` from an empty build folder at 08c8b3f, with 8
threads, started at 19:06:35. Against r13 only the closure ECO changed,
for the revision's skew misses of r13 (``u_ps1.u_mem/A_CLK`` leading by
0.602 ns against 0.6, a fast crossing at -0.156 ns against 150 ps), whose
base had left them 1 and 2 ps inside the window:

- With clock edits (the base), an SRAM lead outside 0.33 to 0.57 ns and a
  crossing range outside 135 ps count as misses too, for up to six passes.
- Each SRAM leaf gets one edit a pass for its furthest pin, decided by the
  check, and only when its other pins stay inside after a step of 0.1 ns.
  On r13 the session's own arrivals, with the edited nets left without
  parasitics, read a lead of 0.194 ns on ``u_par0.u_mem/B_CLK`` right after
  a buffer went in ahead of its leaf (0.575 ns before), and took the buffer
  out again in two passes.
- The clk_cfg chain is tuned by cell sizes as well as by cells in and out,
  measured at both corners in the session, and the margin of the four
  range ends against 150 ps decides.
- Size trials and odb edits come first in a pass and are followed by a
  fresh read of the routed parasitics: after a master swap outside the
  resizer's own commands, the next insert_buffer stopped with EST-0104
  (inconsistent parasitics state), in two trials of this stage on r13's
  database.

A trial of the new stage, one pass on r13's base ECO database (the same
commit, 8 threads, 18:59 to 19:30, beside this run's first stages), moved
three SRAM leaves and two chain cells' sizes (8 cells, 15 nets) and ended
with every lead at 0.398 to 0.540 ns and the crossings at -0.035 to
+0.124 ns (slow) and -0.115 to -0.053 ns (fast).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis, floorplan
     - 19:07:21
     - 0.8 min
   * - placement
     - 19:11:32
     - 4.2 min
   * - clock tree
     - 19:21:48
     - 10.3 min
   * - route (global route 31 s, detailed 1,082 s, antenna rounds 361 s and 318 s)
     - 19:56:25
     - 34.6 min
   * - closure ECO, six passes and a check
     - 20:58:20
     - 61.9 min
   * - final stage, GDS, views
     - 21:05:21
     - 7.0 min
   * - base sign-off run and own checks, beside the revision
     - 21:29
     - 24 min
   * - revision ECO, four passes (beside the base's sign-off)
     - 22:17:28
     - 72 min
   * - revision final stage, GDS, views
     - 22:24:52
     - 7.4 min
   * - revision sign-off run and own checks
     - 22:47:55
     - 23 min

The clock tree and route stages ran beside the trial above for their first
half hour, which took them 2.7 and 8.7 minutes longer than in r13.

Closure ECO
-----------

.. code-block:: text

   pass  crossings slow (ns)   crossings fast (ns)   SRAM leads (ns)   edits
   1     -0.747 .. -0.584      -0.416 .. -0.358      0.177 .. 0.597    dlygate4sd3_1 in, 6 leaves; 123 cells, 288 nets, route 743 s
   2     -0.203 .. -0.045      -0.188 .. -0.126      0.314 .. 0.786    buf_2 in, 3 leaves; 24 cells, 55 nets, route 610 s
   3     -0.134 .. +0.025      -0.157 .. -0.095      0.410 .. 0.540    chain cell to dlygate4sd1_1; 1 cell, route 297 s
   4     -0.011 .. +0.148      -0.110 .. -0.048      0.410 .. 0.540    the same cell to buf_8; route 292 s
   5     -0.114 .. +0.044      -0.148 .. -0.086      0.410 .. 0.540    to dlygate4sd1_1 again; route 265 s
   6     -0.004 .. +0.153      -0.107 .. -0.045      0.410 .. 0.540    to buf_8 again; route 316 s
   7     -0.113 .. +0.046      -0.148 .. -0.086      0.410 .. 0.540    check only: the fast range's margin miss is left

The SRAM leads were inside 0.33 to 0.57 ns from pass 3 on. The crossing
ranges were not. From pass 5's ranges, a chain change of +0.033 to
+0.091 ns at the slow corner (0.4 times that at the fast one) would have
left both corners 15 ps inside the limit. The chain's last cell swung
between buf_8 and dlygate4sd1_1 instead, a real step of 0.103 to 0.109 ns
at the slow corner where the session measured 0.075 (1.4 times), so the
ranges alternated between a slow one 3 ps over the limit and a fast one 2 ps
inside it, and the stage ended on the latter, with the fast range at
r13's -0.148 ns. An sg13g2_buf_16 on the last cell, measured at +0.034 ns
on r13's chain (about 0.048 ns real), lies in that window; it was not
among the sizes tried.

Flow against sign-off
---------------------

The flow's check of the final database (``reports/6_final.check.rpt``)
against the sign-off run inside ``make signoff`` on the same database:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
     - slew misses, flow / sign-off
   * - func, slow
     - 0.323 / 0.323
     - 0.126 / 0.126
     - 0 / 0
   * - func, typ
     - 1.893 / 1.893
     - 0.079 / 0.079
     - 0 / 0
   * - func, fast
     - 2.628 / 2.628
     - 0.032 / 0.032
     - 0 / 0
   * - shift, slow
     - 24.168 / 24.168
     - 0.126 / 0.126
     - 0 / 0
   * - shift, typ
     - 27.133 / 27.132
     - 0.079 / 0.079
     - 0 / 0
   * - shift, fast
     - 28.801 / 28.801
     - 0.032 / 0.032
     - 0 / 0

Worst paths of the base per mode and corner, from the flow's check:

.. code-block:: text

   setup func slow   0.323  u_boundary.ct1_addr[1]$_DFFE_PN0P_/D
   hold  func slow   0.126  u_tile.u_mem/B_DIN[5]
   setup func typ    1.893  u_quad_out.m_quad_tdata[8]$_DFFE_PN0P_/D
   hold  func typ    0.079  u_tile.u_mem/B_DIN[6]
   setup func fast   2.628  u_quad_out.m_quad_tdata[8]$_DFFE_PN0P_/D
   hold  func fast   0.032  u_lb0.u_mem/A_DIN[59]
   setup shift slow 24.168  u_fit.u_presort.drain[60]$_DFFE_PN0P_/RESET_B
   hold  shift slow  0.126  u_tile.u_mem/B_DIN[5]
   setup shift typ  27.133  u_fit.u_presort.drain[60]$_DFFE_PN0P_/RESET_B
   hold  shift typ   0.079  u_tile.u_mem/B_DIN[6]
   setup shift fast 28.801  u_fit.u_presort.drain[60]$_DFFE_PN0P_/RESET_B
   hold  shift fast  0.032  u_lb0.u_mem/A_DIN[59]

Base sign-off
-------------

Inside ``make signoff`` (08c8b3f):

.. code-block:: text

   FAIL  rebuilt      3 of 6 items passed   (the committed Liberty views were r13's; LEF and SDC equal)
   PASS  electrical   19 of 19 items passed (worst slew u_par3.u_mem/B_DIN[5] 0.569 ns, limit 0.595)
   PASS  slack        42 of 42 items passed (setup +0.3225 ns, hold +0.0323 ns)
   PASS  clocks       13 of 13 items passed (clock pin slew 85.2 ps at typical)
   PASS  power        72.06 mW; ir 0.037% (VSS), 0.035% (VDD)
   PASS  drc, lvs, routing, antenna
   PASS  record       19 of 19 items passed (within 2% of r11's row)
   SIGNOFF FAIL labasa_qx (not signed off): 30 passed; failed: rebuilt

Own checks on the base:

.. code-block:: text

   PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 55.62% after placement
   PASS hold buffers: 0.88% of standard cell area, limit 10%
   PASS clock skew slow   (clk_cfg minus clk_core -0.113 to +0.046 ns over the crossing pairs)
   PASS clock skew fast   (-0.148 to -0.086 ns)
   PASS x check: 10 control outputs known for 1200 cycles after reset
   PASS antenna strict: 0 markers, none over the accepted ratio of 220

Every SRAM clock pin leads the mean register arrival by 0.410 to 0.540 ns
at the slow corner (r13: 0.398 to 0.599).

Industrial-grade revision
-------------------------

The revision ECO ran from the base's final database from 21:05 to 22:17,
with the tree's cells and nets untouched and no register cell open to
sizing.

.. code-block:: text

   pass 1 on 6_final.odb: slew func slow 244, slew shift slow 244
     register outputs buffered: 19 of 19 nets
     548 cells new, moved or resized, 1228 nets to route again, detailed route 1800 s
   pass 2: slew 5 (worst 0.83 ns); 61 cells, 137 nets, detailed route 845 s
   pass 3: slew 2 (0.81 ns); 9 cells, 18 nets, detailed route 1020 s
   pass 4 (check): 0 misses

The revision moved the crossing ranges by 3 ps at most (slow -0.110 to
+0.046 ns, fast -0.148 to -0.085 ns) and the SRAM leads to 0.406 to
0.539 ns. In r13 the same stage moved the fast range by 8 ps; here it moved
it by 1 ps, so the fast range passes with 2 ps in hand at both levels,
which the base's margin did not provide (see "Closure ECO" above).

``make eco-figures`` (``scripts/eco_figures.tcl`` on both final databases,
run after ``make signoff``, whose revision part stopped at the failing
``rebuilt`` before it):

.. code-block:: text

   FIGURE eco_cells_added 377
   FIGURE eco_cells_removed 0
   FIGURE eco_cells_resized 289
   FIGURE eco_cells_moved 48     (0.08% of the base's instances)
   FIGURE eco_nets_rerouted 2246 (of 59,641; 336 of them clock nets)
   FIGURE eco_clock_cells_changed 0
   FIGURE eco_clock_sinks_changed 0
   PASS eco figures: 0.08% moved, no register added, ports, pins, outline and clock tree unchanged

Sign-off of the revision inside ``make signoff`` (08c8b3f):

.. code-block:: text

   FAIL  rebuilt      (the committed views were r13's)
   PASS  electrical   worst slew _66750_/B1 0.780 ns, limit 0.8
   PASS  slack        setup +0.279 ns (slow), hold +0.032 ns at 60 ps (fast)
   PASS  frozen       6 of 6 items passed (ports, logic, clock tree, pins, pin order, outline)
   PASS  power        72.09 mW; ir 0.037%
   PASS  record       19 of 19 items passed (within 2% of r12's revision row)
   SIGNOFF FAIL labasa_qx_eco (not signed off): 31 passed; failed: rebuilt

Own checks on the revision's database:

.. code-block:: text

   PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 55.73% after placement
   PASS hold buffers: 0.91% of standard cell area (the base's and the ECO's together), limit 10%
   PASS clock skew slow   (crossings -0.110 to +0.046 ns; SRAM leads 0.406 to 0.539 ns)
   PASS clock skew fast   (crossings -0.148 to -0.085 ns)
   PASS x check

Release run
-----------

Both levels' whole sign-off again on r14's final databases, with the
release bars, from a checkout at 7732fa1, whose views (fe802a5, 8d12251)
and emptied pending list were committed after the build; the flow is
08c8b3f's:

.. code-block:: text

   signoff run signoff/labasa_qx.toml --release       22:38 to 23:00
   PASS  rebuilt      6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS labasa_qx: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/labasa_qx_eco.toml --release   22:38 to 23:00
   PASS  rebuilt      6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed   (against r12's revision row)
   SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

The revision's ECO figures and the strict deck on its GDS (0 markers) ran after
``make signoff``, 22:58 to 23:14. An earlier base run with the release bars at fe802a5 (base views only, the
pending row still in) also printed SIGNOFF PASS labasa_qx, 31 checks
(21:30 to 21:50). runs/signoff.csv keeps r11's base row and r12's revision
row; r14's figures are within 2% of both, and no ``--record`` was run.

Pictures
--------

``r14_route.png`` is the routed base, and ``r14_congestion.png`` the route
stage's global route as a congestion map (0% to 100% of each gcell's
capacity), both scaled to 1,200 pixels. The layout matches r13's: the
densest areas are the band through the middle of the core west of the
east column and the mouth of the north channel between ``u_sp0`` and
``u_sp1``.
