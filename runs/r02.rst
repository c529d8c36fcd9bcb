r02: PRESORT_RUN = 4, grid joined, parallel-prefix adders, setup repair
=======================================================================

The first run at ``PRESORT_RUN`` = 4, made by CI from a fresh clone of
1bc0982. It carries three fixes to r01: the rotated SRAMs join the grid,
adders and counters get a Kogge-Stone carry tree, and placement repairs setup.
ABC still mapped with ``map`` and area recovery.

Power grid
----------

The rotated macros lost their own grid. The core's TopMetal1 straps now run
on across them, and a macro grid with only ``add_pdn_connect`` from Metal4 to
TopMetal1 drops the stacked vias onto the pins. The strap pitch went from
75.6 um to 25.2 um, so that a strap of each net crosses the shortest supply
pin of a rotated macro (``VDD!`` in the periphery, 38.8 um long). We tried
the layout first on the r01 floorplan:

.. list-table::
   :header-rows: 1

   * - Grid over the rotated macros
     - Failed vias
     - check_power_grid
     - Pin shapes with a via
   * - r01: own TopMetal1 and Metal5 straps
     - 1,444
     - PSM-0069 on VDD and VSS
     - 136 of 200
   * - own TopMetal1 straps only
     - 0
     - PSM-0069 (grid is an island)
     - 200 of 200
   * - core straps at 75.6 um, vias only
     - 0
     - pass
     - 136 of 200
   * - core straps at 25.2 um, vias only
     - 0
     - pass
     - 200 of 200

On the r03 floorplan every one of the 2,032 supply pin shapes of the 14
macros has a via stack, the upright macros through their Metal5 straps as
before.

Results
-------

From the CI log and the reports::

    cells 53787, logic 53675, buffers 110, ties 2, macros 14
    Core: 4869.12 x 1084.86 um (aspect 4.49), margins 15.36 and 15.12 um
    VDD pass
    VSS pass
    [INFO RSZ-0094] Found 42 endpoints with setup violations.
    placed_cells 67180
    cell_area_um2 1061043
    utilization_pct 54.05
    wns_slow_ns 0.049
    tns_slow_ns 0.000

Setup repair started from -0.662 ns (``u_boundary.ct1_addr[4]``) and took
11 resizes and one pin swap. The early global route had no overflow (15.5%
usage, 5,967,432 um). Hold before the tree, with ideal clocks, was -0.414 ns
(TNS -23.862 ns), mostly at SRAM data inputs. The floorplan check passed 40
of 40 and ``signoff run --early`` passed lock, sdc, constrained and
exceptions. CI took 8 minutes 18 seconds.

The carry trees reached the adders, but ABC's ``map`` undid most of them.
Its delay view is dominated by unbuffered nets of thousands of loads, so every
other path counts as slack and area recovery maps it back to a chain. The
frame counter still had 33 gate levels and the deepest register input 44
(``u_fit.u_geom.shift_count``), with 309 registers behind more than 25 levels.
r03 changes the ABC script.

Not checked
-----------

- 13 slew and capacitance violations after placement (SRAM ``A_DIN`` pins of
  the rotated macros and scan enable buffers).
- Two reset inputs have no input delay in the flow's constraints
  (``check_setup``). They are bounded by set_max_delay, and sign-off's early
  run accepts them.
- No clock tree, routing or DRC.
