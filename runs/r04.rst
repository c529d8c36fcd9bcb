r04: first clock tree and global route
======================================

The back-end scripts (``clock.tcl``, ``route.tcl``) ran on a copy of a
placement equal to r03's (57,689 cells, setup +0.05 ns at placement), at
commit 1bd13e8. The run stopped before detailed routing because global
routing overflowed. No DRC, GDS or sign-off run was made.

Clock tree
----------

Leaf clusters hold at most 8 sinks, clusters span up to 100 um, and
repeaters stand every 200 um. The SRAM clock pins each get their own
``sg13g2_buf_8``. The tree builder pads their shallow branch up to the
register latency, and the script then removes the padding buffers that clock
only SRAMs until each pin leads the mean register arrival by about 0.45 ns.
Delay cells at the clk_cfg root bring it up to clk_core's latency.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - clk_core latency, 8,711 registers, min / mean / max (ns)
     - 3.642 / 3.921 / 4.463
     - 2.025 / 2.199 / 2.698
   * - SRAM clock pins ahead of the mean register (ns)
     - 0.431 to 0.578
     - 0.183 to 0.410
   * - clk_cfg mean minus clk_core mean (ps)
     - +110
     - -407
   * - setup WNS / TNS after repair (ns)
     - +0.018 / 0
     - +2.176 / 0
   * - hold WNS / TNS after repair (ns)
     - +0.007 / 0
     - -0.005 / -0.016

Hold repair added 756 buffers, 12,343 um2, about 1.2% of the cell area. The
SRAM branch meets its 0.3 to 0.6 ns target at the slow corner. clk_cfg is
407 ps early at the fast corner against the 150 ps limit, since the delay
cells at its root speed up more than the wire-heavy clk_core tree. The
clk_core registers spread over 0.82 ns at the slow corner.

Global route
------------

.. list-table::
   :header-rows: 1

   * - placement and layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - overflow
     - run time
   * - r01's placement, 0.65 / 0.5 / 0.15 / 0.15, macro extension 2
     - 24,478
     - 16 min
   * - r01's placement, 0.4 / 0.3 / 0 / 0, no extension
     - 769
     - 11 min
   * - r03's placement, 0.5 / 0.35 / 0.05 / 0.05, no extension
     - 2,613 in 2,538 gcells
     - 10 min

Every overflowing gcell lies east of x = 3,750 um, over and between the four
turned SRAMs, and 80 to 90% of it is horizontal in gcells with no capacity
left. Usage over the whole block is 21.5%. The cause is the grid: the turned
macros' supply pins are joined to the TopMetal1 straps by stacked vias, and
over ``u_ps1`` alone eight columns of 2.2 x 2.81 um Metal5 via pads (about
1,090 a net) leave no horizontal Metal5 track. The macros block Metal1 to
Metal4, so the fit logic in the channels between them can't be reached
across them.

After global route the slow corner reads -2.015 ns (TNS -92), mostly
``u_fit.u_presort`` paths lengthened by detours, and hold -1.157 ns (slow) and
-1.201 ns (fast).

Next
----

- Leave lanes of Metal5 free over the turned macros: fewer via columns, or
  straps that cross the supply pins only near their ends.
- Move fit logic that has no SRAM pins out of the east channels, into the
  500 to 850 um that the macro rows leave free before the east block.
- Replace the clk_cfg root delay cells by buffers spaced along the strip, so
  that clk_cfg tracks clk_core at both corners.
