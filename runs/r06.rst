r06: first whole sign-off run
=============================

r06 takes the divider fix (3df61ee) and the flow fixes that r05 called for
(clock net names, repair on global-route parasitics, antenna rounds on the
detailed routes) through every stage to GDS, at 2c0d077. The whole
``signoff run signoff/labasa_qx.toml`` ran on its final database and GDS
in both modes and at every corner. The design is flat, so this is its flat
timing.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 44,031 cells (43,919 logic), 925,625 um2 with scan flops
   * - floorplan
     - core 4,851.36 x 1,081.08 um, 51.85% utilization
   * - clock tree
     - 1,014 hold buffers (16,560 um2), clk_cfg trunk of 6 stages
   * - global route, after repair (slow setup / fast hold, ns)
     - -1.283 / -0.063 before, -0.103 / +0.028 after; overflow 0
   * - detailed route
     - 508 s, 0 violations; 25 antenna nets mended in one more round (136 s)
   * - GDS
     - 429 cells, 0 errors

Sign-off
--------

25 checks passed, among them drc (1,028 s), lvs, routing, antenna, grid,
ir, power, equiv, crossings, gatesim and coverage. Five failed:

.. code-block:: text

   FAIL  structure    constant_output: s_axil_bresp[1:0], s_axil_rresp[1:0];
                      unread_input: 18 inputs (address bits 1:0, 14 write-data bits)
   FAIL  slack        setup/func/slow -0.012975 ns, 1 endpoint
                      hold/func/fast -0.12276 ns, u_csr.cfg_min_contrast[6] to
                      u_frame_ctrl.min_contrast[6], 11 endpoints
                      output_hold/shift/fast -0.093803 ns, s_axil_rvalid, 5 ports
                      removal/shift/fast -0.028724 ns, rst_core_n to the synchronizer
   FAIL  clocks       slew/func/typ 193.17 ps (at most 150), u_fit.fit_done CLK
   FAIL  electrical   slew/func/slow 64 pins over, worst u_sp0.q[15] SCD 1.918 ns;
                      u_sp0.u_mem/A_DOUT[4] 92 fF (at most 64);
                      port_buffers: 31 ports meet logic with no buffer
   ERROR record       runs/signoff.csv has no row for labasa_qx

Main figures: 59,747 placed cells, 1,130,720 um2 of cells, 55.8%
utilization, 4.40 m of wire, 72.5 mW at the workload, static IR drop
0.04% (fed at the TopMetal1 supply pins), clock latency 2.91 ns at the
slow corner.

Causes and fixes
----------------

- The structure items are intended: every response is OKAY, and the
  ignored address and write-data bits are those of the register map. They
  are now listed under ``[[allow]]`` with those reasons.
- The hold misses are clk_cfg to clk_core crossings at the fast corner.
  The trunk's routed wires came out shorter than its 1,000 um hops, and
  clk_cfg reaches the CSR registers 355 ps before clk_core reaches
  ``u_frame_ctrl``.
- The slew misses are still the scan and capture nets between the east
  column's two channels, whose detailed routes are longer than their
  global routes.
- ``u_fit.fit_done`` was clocked from an upper tree net 730 um from its
  driver.
- The port buffers went with repair's buffer removal.

These went into a closure ECO stage (``flow/labasa_qx/eco.tcl``) on the
routed database, with parasitics extracted from the routes: a buffer for
each slow clock pin, output port buffers, slew, setup and hold repair with
margins, and a fresh route of the repaired netlist. A first ECO, routing
only the touched nets, stopped on stored SRAM pin wires (DRT-1010) and,
with those nets also rerouted, did not converge (580,787 violations after
the first pass, 574,394 after the second).

Own flow reports disagree with sign-off: the final stage's own extraction
read hold -0.567 ns (slow) where sign-off read +0.025 ns, so the ECO
extracts as sign-off does, with the kit's via resistances.
