r01: first placement at PRESORT_RUN = 8
=======================================

The first pass of our own flow through global and detailed placement, with
the netlist at ``PRESORT_RUN`` = 8 and the flow as committed in 2c65cd8. It
decided the sizing parameter: the placed count was more than twice the 32,000
cells of the plan, so ``PRESORT_RUN`` was set to 4 (e36b186).

What is reconstructed
---------------------

The build folder was rerun before these notes were written, so the figures
below come from the reports and logs of a later run of the same flow at
``PRESORT_RUN`` = 8 (synthesis at 20:43, placement reports at 20:52). The
first placement gave 72,221 placed cells and a worst slack of -1.346 ns. These
two figures are taken from the commit message of e36b186 and from the
hand-over, and no log of that run is left.

Results
-------

From ``synth_counts.rpt``, ``floorplan.rpt`` and ``3_place.summary.rpt``::

    cells 57599, logic 57487, buffers 110, ties 2, macros 14
    core_width_um 4962.24
    core_height_um 1103.76
    placed_cells 71981
    cell_area_um2 1173037
    utilization_pct 54.17
    wns_slow_ns -1.662
    tns_slow_ns -18.872
    VDD fail PSM-0069
    VSS fail PSM-0069

The early global route (Metal2 to Metal5, no layer adjustment) ended with no
overflow, at 14.9% usage and 6,467,716 um of wire.

Diagnosis
---------

Every failing path in clk_core ended on the frame counter::

    clk_core u_quad_out.quad_ready -> u_frame_ctrl.frame_count[31]  -1.66
    clk_core u_quad_out.quad_ready -> u_frame_ctrl.frame_count[24]  -0.35
    clk_core u_fit.count[0]        -> u_fit.u_presort.collect[232]  -0.33

The 32-bit increment was mapped as a ripple of about 58 NAND, NOR and
inverter stages. Synthesis used Yosys's default ripple carry map and ABC's
``map`` with area recovery. The placement ran no setup repair.

The four rotated SRAMs (``u_ps0``, ``u_ps1``, ``u_sp0``, ``u_sp1``) were not
connected to the grid. Their macro grid had its own TopMetal1 straps, which
cut the core's straps around the macros and left that grid unconnected, and
its Metal5 straps ran along the Metal4 pins, so 1,444 stacked vias to pins of
the other net were obstructed (``pdn_failed_vias.rpt``).

Both problems are fixed in r02.

Not checked
-----------

- Hold was not reported.
- 38 slew and capacitance violations after placement, mainly on the
  ``A_DIN`` pins of ``u_ps0`` and ``u_ps1`` (0.6 ns limit) and on the scan
  enable tree (1.2 ns limit), were not repaired.
- No detailed routing and no DRC.
