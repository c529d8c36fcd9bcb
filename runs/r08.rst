r08: two-pass closure ECO, whole sign-off
=========================================

r08 is r06's routed database (RTL 3df61ee, flow 2c0d077 to the detailed
route) after the two-pass closure ECO of 0badf5b, with the final stage of
04178f9, GDS, the views and a whole ``signoff run --record``. Each pass
repairs on parasitics extracted from the routes of the pass before and
then routes the block afresh. The first pass also buffers every port.

.. code-block:: text

   5_2_eco_pass1: slow setup wns 0.266 tns 0.000 hold wns -0.064 tns -0.494
                  fast setup wns 2.507 tns 0.000 hold wns -0.127 tns -0.776
   ECO pass 1: 345 cells new, moved or resized, 1 clock pins buffered
   5_2_eco_pass2: slow setup wns 0.495 tns 0.000 hold wns -0.013 tns -0.013
                  fast setup wns 2.461 tns 0.000 hold wns 0.010 tns 0.000
   ECO pass 2: 87 cells new, moved or resized, 0 clock pins buffered
   5_2_eco_after: slow setup wns 0.342 tns 0.000 hold wns 0.090 tns 0.000
                  fast setup wns 2.487 tns 0.000 hold wns 0.029 tns 0.000

Each pass's detailed route took about 10 minutes with 0 violations, and
two or three antenna rounds of 2 to 3 minutes each.

Sign-off, against r07
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - r07
     - r08
   * - setup, slow corner (ns)
     - -0.221, 1 endpoint
     - -0.169, the same endpoint
   * - hold in func
     - met
     - met
   * - hold in shift (ns)
     - -0.056 on 5 ports, removal -0.019
     - -0.063 on 5 ports (fast), -0.006 on 1 (typical), removal met
   * - slew misses, slow corner
     - 37 pins, worst 2.951 ns
     - 15 pins, worst 2.801 ns
   * - load misses
     - 1, 345 fF
     - 1, 331 fF
   * - unbuffered ports
     - 10
     - 0
   * - clock pin slew, typical corner
     - 155.6 ps on 2 pins
     - met

The one setup path and the worst slew share a net: after the last fresh
route, ``wire29438``, an ``sg13g2_buf_1`` repeater that repair placed on
the earlier routes, drives 331 fF into ``u_ps1.u_mem/A_ADDR[5]``.

.. code-block:: text

     4  108.5232    0.6855    0.8035    3.8244 ^ u_boundary.fit_phase$_DFFE_PN0P_/Q
     8  169.7481    0.2876    0.5929    4.4173 ^ place22531/X (sg13g2_buf_4)
     ...
     1   11.0384    0.0449    0.1474    7.1535 ^ wire29232/X (sg13g2_buf_4)
     1  330.8180    2.0815    1.5016    8.6551 ^ wire29438/X (sg13g2_buf_1)
                    2.8012    0.1713    8.8264 ^ u_ps1.u_mem/A_ADDR[5]

Every pass routes afresh, so each leaves a few nets whose new routes its
repair did not see. Sizing that repeater up and routing only its nets is
the next step, once an incremental detailed route on this block
converges. Shift-mode port hold needs the shift constraints in the flow's
hold repair.

The project's own checks on the final database: scan shift through all
eight chains passes, utilization 55.85%, hold buffers 1.63% of the cell
area, the four-state reset check passes. The clock skew check fails:
clk_cfg reaches the crossing registers 460 ps (slow) and 221 ps (fast)
before clk_core on average, worst pair 585 ps, against 150 ps. The SRAM
clock pins lead the mean register by 0.51 ns at the slow corner.

The whole run printed FAIL because ``signoff/pending`` still held r07's
rows, three of which no longer failed. With the rows renewed, a timing-only
run on the same database gave OPEN for slack and electrical and PASS for
clocks.
