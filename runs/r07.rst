r07: closure ECO on r06, whole sign-off
=======================================

r07 is r06's routed database after the closure ECO stage of a395ce3
(``flow/labasa_qx/eco.tcl``, one pass), with the final stage, GDS, the
hand-off views and a whole ``signoff run --record``. The ECO repaired on
parasitics extracted from the routes, then routed the repaired netlist
afresh.

ECO
---

.. code-block:: text

   5_2_eco_before: slow setup wns 0.266 tns 0.000 hold wns -0.064 tns -0.494
   clock pin u_fit.fit_done$_SDFFE_PP0P_/CLK: slew 0.216 ns, buffered
   [INFO RSZ-0028] Inserted 114 sg13g2_buf_4 output buffers.
   [INFO RSZ-0038] Inserted 19 buffers in 68 nets.
   [INFO RSZ-0032] Inserted 57 hold buffers.
   ECO: 318 cells new, moved or resized, 1 clock pins buffered
   detailed route: 492 s
   antenna round 1: 30 nets over the ratio
   antenna round 2: 3 nets over the ratio
   antenna round 3: 0 nets over the ratio
   5_2_eco_after: slow setup wns 0.438 tns 0.000 hold wns -0.027 tns -0.027

Sign-off, before and after
--------------------------

.. list-table::
   :header-rows: 1

   * - item
     - r06
     - r07
   * - checks passed
     - 25 of 30
     - 26 of 29, with structure's intended items now listed
   * - setup, slow corner (ns)
     - -0.013, 1 endpoint
     - -0.221, 1 endpoint (``u_boundary.fit_phase`` to ``u_ps1`` A_ADDR[5])
   * - hold in func, fast corner (ns)
     - -0.123, 11 endpoints
     - met at every corner
   * - hold in shift, fast corner (ns)
     - -0.094 on ports
     - -0.056 on 5 ports, removal -0.019 on the reset synchronizer
   * - slew misses, slow corner
     - 64 pins, worst 1.918 ns
     - 37 pins, worst 2.951 ns (an SRAM address pin, limit 0.595 ns)
   * - unbuffered ports
     - 31 outputs
     - 10 inputs
   * - clock pin slew, typical corner (ps)
     - 193.2 on 1 pin
     - 155.6 on 2 pins

DRC, LVS, antennas, routing, equivalence, crossings, gate-level simulation
(24 runs), power (72.5 mW) and IR drop passed. The mutant draw caught 29 of
30 and 19 of 20. The figures were recorded to ``runs/signoff.csv``.

The project's own checks on the final database: scan shift through all
eight chains passes, utilization 55.82% after placement, hold buffers
1.59% of the cell area (limit 10%), the four-state reset check passes on
the RTL. The clock skew check fails: with the view extraction, clk_cfg
reaches the crossing registers 469 ps (slow) and 226 ps (fast) before
clk_core on average, worst pair 564 ps, against 150 ps. The SRAM clock pins
lead the mean register by 0.51 ns at the slow corner.

What stays open
---------------

The remaining misses come from the ECO's fresh route, whose nets differ
from those it repaired on: the ``fit_phase`` fanout tree now detours, and
SRAM inputs with their 0.6 ns limit take the slew. Hold repair in the flow
uses the func constraints only, which leaves shift-mode port hold. A second
ECO pass, repairing on the new routes, and input port buffers followed in
the flow (run r08). ``runs/signoff.csv`` now holds r08's figures.
