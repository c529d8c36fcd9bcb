r03: ABC maps for delay, the sizing run at PRESORT_RUN = 4
==========================================================

The run that sizes the core. CI made it from a fresh clone of b262aa8, with
``PRESORT_RUN`` = 4, Kogge-Stone carry trees and the ABC script changed from
``map`` to ``&dch`` and ``&nf``. Placement then meets setup at the slow
corner, with scan flops, clock gates, derates and uncertainty, before the
clock tree.

Synthesis
---------

We compared four mappings of one RTL revision (before 85f17a6) by cell count
and by gate levels in front of each register, since slack before placement is
swamped by unbuffered nets. The depth count stops at registers, macros and
clock gates.

.. list-table::
   :header-rows: 1

   * - Adders
     - ABC
     - Cells
     - Logic
     - Area (um2)
     - Deepest input
     - Registers over 25 levels
   * - ripple (r01)
     - ``map``
     - 51,799
     - 51,687
     - 804,054
     - 58
     - 486
   * - Kogge-Stone (r02)
     - ``map``
     - 53,916
     - 53,804
     - 819,230
     - 48
     - 285
   * - Kogge-Stone (r03)
     - ``&dch; &nf``
     - 44,183
     - 44,071
     - 801,029
     - 24
     - 0
   * - Sklansky
     - ``&dch; &nf``
     - 43,332
     - 43,220
     - 793,448
     - 23
     - 0

``&nf`` maps for delay and still recovers area where it can, while ``map``
sees every path as short next to the unbuffered nets and recovers area into
chains. We kept Kogge-Stone because each prefix node drives two loads, so
placement has less to buffer than with Sklansky. On the RTL of this run the
netlist has at most 24 levels in front of a register (``u_frame_ctrl.cycle_run``
and ``u_fit.u_presort.u_angle1.stage_rem``) and the frame counter 13, against
44 and 33 in r02.

Results
-------

From the CI log and the reports::

    cells 44555, logic 44443, buffers 110, ties 2, macros 14
    core_width_um 4854.24
    core_height_um 1081.08
    VDD pass
    VSS pass
    [INFO RSZ-0094] Found 55 endpoints with setup violations.
    placed_cells 57646
    placed_buffers 9984
    placed_ties 3219
    cell_area_um2 1040821
    utilization_pct 54.02
    wns_slow_ns 0.043
    tns_slow_ns 0.000
    hold_wns_ns -0.493
    hold_tns_ns -34.836

The two ties of synthesis become 3,219 after ``repair_tie_fanout`` (1,184
high, 2,035 low), and repair adds about 9,900
buffers. Setup repair started from -0.629 ns (``u_fit.u_geom.j_issue[5]``)
and took 6 resizes, one buffer and 7 pin swaps. The early global route had no
overflow (14.9% usage, 5,690,397 um). The floorplan check passed 40 of 40,
``signoff run --early`` passed lock, sdc, constrained and exceptions, and CI
took 8 minutes 27 seconds.

The same flow on the working tree (RTL of 22:00) gave 57,689 placed cells,
+0.050 ns and -0.278 ns before repair, so placement moves the slack before
repair by about 0.3 ns from run to run. That run's global route had 8 gcells
of overflow 1, over ``u_ps0`` and ``u_ps1``, in gcells that the router found without
capacity. Metal4 is blocked there, and we suspect the Metal5 pads of the supply
via stacks, which this run did not confirm.

The placed count is 57,646, still 1.8 times the 32,000 of the plan, at the
smallest allowed ``PRESORT_RUN``. The core is sized from this synthesis.

Worst paths
-----------

By path group, at the slow corner after repair:

.. list-table::
   :header-rows: 1

   * - Group
     - Slack (ns)
     - Path
     - Cells (buffers)
   * - clk_core
     - +0.04
     - ``u_fit.u_geom.u_div.divisor[11]`` to ``u_div.q[21]``
     - 25 (1)
   * - clk_core
     - +0.12
     - ``u_sp0.u_mem`` to ``u_sp0.q[53]``
     - 5 (4)
   * - clk_core
     - +0.18
     - ``u_fit.count[1]`` to ``u_fit.u_geom.j_issue[7]``
     - 22 (8)
   * - asynchronous
     - +1.32
     - ``u_rst_core_sync.stage2`` to ``u_boundary.u_queue.entry[10][32]``
     - 17 (13)
   * - clk_cfg
     - +3.10
     - ``s_axil_araddr[8]`` to ``u_csr.s_axil_rdata[4]``
     - 16 (7)

The divider's rounding step (``fit_geom_div``) chains three carry structures
in one cycle. ``rem + divisor`` (39 bits) feeds the 39-input OR that gives
``rem_nonzero``, which is added into ``mag_up`` (23 bits), and ``neg_q`` is
then negated from ``mag_up`` while ``neg_ok`` compares it. That is RTL
structure. ``rem_nonzero`` could be registered a cycle earlier.

The issue index path in ``fit_geom`` runs from the ``count`` register of
``u_fit`` (``n``) through the segment decision (``first_segment``,
``stream_go``, ``stream_base``) into the ``j_issue`` mux. Its 8 buffers drive
``count`` across the fit unit, so it is partly placement.

The SRAM read path of ``u_sp0`` is placement. The capture register waits
behind 3 or 4 buffers on ``A_DOUT`` from the rotated macro.

Not checked
-----------

- 25 slew and capacitance violations after placement, on the rotated SRAMs'
  ``A_DIN`` pins (0.6 ns limit) and the scan enable buffers.
- Hold is judged only after the tree. Before it, the misses are at SRAM data
  inputs.
- No clock tree, routing or DRC.
