Runs
====

Each run that decided something about the layout has a record here, named by
its id. For r01 to r03 the figures are at the slow corner from the placement
reports, with ideal clocks, and hold is before the clock tree, so it only
shows where hold buffers will go. From r05 on, WNS, TNS and hold are the
worst of every mode and corner in the sign-off run, DRC is the kit deck's
count, and overflow is from the flow's global route. Area is standard cell
area with utilization over the core (cells and macros).

.. list-table::
   :header-rows: 1

   * - Run
     - Date
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - `r01 <r01.rst>`_
     - 2026-12-22
     - 2c65cd8
     - placement
     - -1.662
     - -18.872
     - not checked
     - 0
     - not run
     - 1,173,037 (54.17%)
     - 71,981
   * - `r02 <r02.rst>`_
     - 2026-12-22
     - 1bc0982
     - placement
     - +0.049
     - 0
     - -0.414
     - 0
     - not run
     - 1,061,043 (54.05%)
     - 67,180
   * - `r03 <r03.rst>`_
     - 2026-12-22
     - b262aa8
     - placement
     - +0.043
     - 0
     - -0.493
     - 0
     - not run
     - 1,040,821 (54.02%)
     - 57,646
   * - `r04 <r04.rst>`_
     - 2026-12-22
     - 1bd13e8
     - global route
     - -2.015 (after the tree +0.018)
     - -92
     - -1.157 (after the tree +0.007)
     - 2,613
     - not run
     - 1,040,821 before the tree
     - 57,689 before the tree
   * - `r05 <r05.rst>`_
     - 2026-12-23
     - 1105001
     - detailed route, GDS, sign-off in parts
     - -0.597
     - -2.43
     - -0.704 (slow)
     - 0
     - 0
     - 1,132,000 (55.8%)
     - 57,278 placed
   * - `r06 <r06.rst>`_
     - 2026-12-23
     - 2c0d077
     - whole sign-off
     - -0.013
     - -0.013
     - -0.123 (fast)
     - 0
     - 0
     - 1,130,720 (55.8%)
     - 59,747
   * - `r07 <r07.rst>`_
     - 2026-12-23
     - a395ce3
     - closure ECO, whole sign-off
     - -0.221
     - -0.221
     - -0.056 (shift, fast)
     - 0
     - 0
     - 1,133,962 (55.8%)
     - 59,997
   * - `r08 <r08.rst>`_
     - 2026-12-23
     - 04178f9
     - two-pass closure ECO, whole sign-off
     - -0.169
     - -0.169
     - -0.063 (shift, fast)
     - 0
     - 0
     - 1,135,147 (55.8%)
     - 60,120
   * - `r09 <r09.rst>`_
     - 2026-12-23
     - 0b905c7
     - clean build to the route; ECO stopped, then trial passes
     - -0.018 (global route)
     - -0.018
     - -0.241 (route stage, before the ECO)
     - 0
     - not run
     - not run
     - not run
   * - `r10 <r10.rst>`_
     - 2026-12-23
     - 11325c8
     - clean build; ECO stopped in its first detailed route
     - -0.018 (global route)
     - -0.018
     - -0.227 (route stage, before the ECO)
     - 0
     - not run
     - not run
     - not run
   * - `r11 <r11.rst>`_
     - 2026-12-23
     - cb170f2
     - clean ``make signoff``, whole sign-off of the base
     - +0.364
     - 0
     - +0.031
     - 0
     - 0
     - 1,123,707 (55.6%)
     - 59,207
   * - `r12 <r12.rst>`_
     - 2026-12-23
     - 8e7046c
     - clean ``make signoff`` of both levels; revision fails slew
     - +0.364 (revision +0.331)
     - 0
     - +0.031 (revision +0.030 at 60 ps)
     - 0
     - 0
     - 1,123,707 (55.6%)
     - 59,207 (revision 59,538)
   * - `r13 <r13.rst>`_
     - 2026-12-23
     - d084e95
     - clean ``make signoff`` of both levels; base SIGNOFF PASS with ``--release``
     - +0.322 (revision +0.273)
     - 0
     - +0.031 (revision +0.031 at 60 ps)
     - 0
     - 0
     - 1,123,039 (55.6%)
     - 59,195 (revision 59,573)
   * - `r14 <r14.rst>`_
     - 2026-12-23
     - 08c8b3f
     - clean ``make signoff`` of both levels; both SIGNOFF PASS with ``--release``, every own check passing
     - +0.323 (revision +0.279)
     - 0
     - +0.032 (revision +0.032 at 60 ps)
     - 0
     - 0
     - 1,123,379 (55.6%)
     - 59,217 (revision 59,594)
   * - `r16 <r16.rst>`_
     - 2026-12-24
     - beaf13e
     - ``make signoff`` of both levels with spare cells, restarted at the closure ECO; every own check passing on both, sign-off failing only on ``rebuilt`` and ``record``
     - +0.192 (revision +0.208)
     - 0
     - +0.031 (revision +0.030 at 60 ps)
     - 0
     - 0
     - 1,143,300 (56.0%)
     - 60,584 (revision 60,924)
   * - `r17 <r17.rst>`_
     - 2026-12-24
     - 3ad93a2
     - release 1.1: one clean ``make signoff`` of both levels, reproducing r16; both SIGNOFF PASS with ``--release`` at 4eab00f, every own check passing on both
     - +0.192 (revision +0.208)
     - 0
     - +0.031 (revision +0.030 at 60 ps)
     - 0
     - 0
     - 1,143,346 (56.0%)
     - 60,584 (revision 60,924)
   * - `r18 <r18.rst>`_
     - 2026-12-25
     - 3c6955f
     - candidate of the metal-only level ``labasa_qx_mfix`` on r17's base database: 16 nets rerouted, 7 masks; SIGNOFF PASS with ``--record`` at f55c8b4
     - +0.192
     - 0
     - +0.031
     - 0
     - 0
     - 1,143,346 (56.0%)
     - 60,584
   * - `r19 <r19.rst>`_
     - 2026-12-25
     - 01dd610
     - release 1.2: one ``make signoff`` of all three levels from an empty build folder, 336.5 min; base and revision equal r17, the level r18; SIGNOFF PASS in run and with ``--release`` on all three levels, every own check passing, ``make release-compare`` PASS
     - +0.192 (revision +0.208)
     - 0
     - +0.031 (revision +0.030 at 60 ps)
     - 0
     - 0
     - 1,143,346 (56.0%)
     - 60,584 (revision 60,924)
   * - `r20 <r20.rst>`_
     - 2026-12-25
     - 0ed2ff5, 2e771d7
     - release 1.3: the aborted beat's status in metal (18 spares, 47 nets) on the closure database, then all three levels; SIGNOFF PASS in run on all three levels, every own check passing
     - +0.192 (revision +0.226)
     - 0
     - +0.031 (revision +0.031 at 60 ps)
     - 0
     - 0
     - 1,143,346 (56.0%)
     - 60,584 (revision 60,929)
   * - `r21 <r21.rst>`_
     - 2026-12-26
     - 3f9593a, 4a5bc31, 1d409d6
     - release 1.4: the aborted beat's two taken flops stitched into scan chains 1 and 6 in metal (49 nets) on r20's closure database, then all three levels; SIGNOFF PASS with ``--release`` on all three levels (in run on the revision and the level; the base's run ended by the out-of-memory killer), every own check passing, chain check 8,827 of 8,827 flops on chains
     - +0.192 (revision +0.215)
     - 0
     - +0.031 (revision +0.030 at 60 ps)
     - 0
     - 0
     - 1,143,346 (56.0%)
     - 60,584 (revision 60,929)

The stripes runs (``stripes.rst``) are bench runs, not layout runs, and
have no row. r01 ran at ``PRESORT_RUN`` = 8 and r02 and r03 at 4. The first placement of
r01 gave 72,221 cells and -1.346 ns. Its logs are gone, and the r01 row is a
later run of the same flow. r03 sizes the core. Its placed layout is in
``r03_place.png``. r04 takes r03's flow, on an equal placement, through the
clock tree to global route; its figures are from the back-end reports, with
propagated clocks after the tree.
