r05: east column, first detailed route and GDS
==============================================

The floorplan of r04 failed at global route over the turned SRAMs, so the
four presort and spill banks stand upright in a column at the east end
(design review F1). The run took the flow at 1105001 from synthesis to a
detailed route and GDS, and the sign-off timing group ran on the result. It
decided three fixes, which went into r06.

Floorplan to global route
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (turned east block)
     - r05 (east column)
   * - placed cells, buffers
     - 57,646, 9,984
     - 57,278, 9,616
   * - slow setup WNS at placement (ns)
     - +0.043
     - -0.006
   * - setup / hold WNS after the tree (ns, slow / fast)
     - +0.018 / -0.005
     - +0.004 / -0.002
   * - clk_cfg minus clk_core at the crossing registers, mean (ps)
     - +110 / -407 against the whole tree
     - -29 / +68
   * - global route overflow
     - 2,613 gcells
     - 0, in 29 s
   * - slow setup WNS at global route, before and after repair (ns)
     - -2.015
     - -0.825, -0.604
   * - detailed route
     - not run
     - 569 s, 0 violations

Global routing used 42% of Metal2, 38% of Metal3, 8% of Metal4 and 9% of
Metal5. The clk_cfg trunk took six ``sg13g2_buf_8`` stages with 1,000 um
hops. The worst paths at global route ran through the floor fix-up of the
geometry divider (``u_fit.u_geom.u_div.in_range`` -0.60 ns, ``q[21]``
-0.41 ns), a 39-bit adder, an OR tree and an incrementer in one cycle.

Sign-off timing on the routed database
--------------------------------------

``signoff run --only timing`` failed in four checks:

.. code-block:: text

   FAIL  parasitics   18 of 60777 loaded nets have no or partial parasitics
                      (unrouted or open?): clk_cfg_trunk_0, clk_cfg_trunk_3, ...
   FAIL  slack        hold/func/slow_1p08V_125C: -0.70389 ns, u_csr.cfg_min_contrast[0]
                      to u_frame_ctrl.min_contrast[0]; setup/func/slow -0.59657 ns
   FAIL  electrical   slew/func/slow_1p08V_125C: 248 pins over; worst
                      u_sp1.q[36]$_DFF_P_/SCD 2.841 ns (at most 1.2)
   FAIL  clocks       port_skew/shift/slow_1p08V_125C/clk_scan: 1.5048 ns (at most 1.2)

- The 18 nets are the clk_cfg trunk and the SRAM leaf drivers, which the
  clock script had named after their driving buffers. The SPEF reader took
  the nets' nodes (``clk_cfg_trunk_0:10``) for pins of those instances and
  dropped the wires, so clk_cfg lost its trunk delay, which gave the hold
  misses on the crossings and the port skew in shift mode. The nets now get
  names of their own.
- The slew and load misses sit on nets between the east column's two
  channels, such as a wrapper's capture register feeding the next scan
  cell in the other channel. The placement estimate takes them straight
  across the spill banks, and the routes detour round the column's west
  end, about three times as long. Slew, load and setup are now repaired on
  global-route parasitics, with the block routed afresh after each round.
- The divider's fix-up now tests ``rem = -divisor`` without a carry chain
  (3df61ee), proved equal to the previous module by ``equiv_induct``.

The other groups ran on the same database and GDS in a second run:
placement, grid, macros, routing, size, DRC (1,091 s) and LVS (769 s)
passed, and check_antennas found 37 nets over the ratio on the detailed
routes. Equivalence, the final netlist's structure, crossings, gate-level
simulation of the final netlist, power and IR could not run: Yosys refused
the final netlist, in which the net ``clk_cfg_trunk_0`` and the buffer that
drives it have one name. The project's own checks and the views were not
run on r05.
