r11: clean build, base closed
==============================

r11 is one ``make signoff`` from an empty build folder at cb170f2, with 8
threads. Every stage of the base level ran in that one command, and the
whole sign-off run then passed every check but ``record``, whose recorded
row was r08's (setup -0.169 ns, 4.41 m of wire). The same run's
industrial-grade revision stopped in its first repair (RSZ-3006, below).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - time
   * - synthesis, floorplan
     - 08:51:24
     - 0.6 min
   * - placement
     - 08:54:53
     - 3.5 min
   * - clock tree
     - 09:02:37
     - 7.7 min
   * - route (global route 18 s, detailed 508 s, antenna rounds 131 s and 126 s)
     - 09:19:16
     - 16.7 min
   * - closure ECO, three passes
     - 09:33:07
     - 13.9 min
   * - final stage, GDS, views
     - 09:38
     - 5 min
   * - sign-off run, own checks, revision (side by side)
     - 10:07
     - 29 min

Closure ECO
-----------

.. code-block:: text

   pass 1 on 5_route.odb: 15 misses
     hold func slow -0.227 u_ct1.u_mem/A_DIN[19] 27, slew func slow 46,
     clk_cfg -0.675/-0.347 ns at the crossings, 4 SRAM leaves outside
     clk_cfg root: 4 sg13g2_buf_2 (+0.540 ns in the session), a fifth taken back
     SRAM leaves: 4 edits
     99 cells new, moved or resized, 247 nets to route again, detailed route 325 s
   pass 2 on 5_2_eco_pass1.odb: 5 misses
     slew func slow 4, 1 SRAM leaf outside
     16 cells new, moved or resized, 38 nets to route again, detailed route 142 s
   pass 3 on 5_2_eco_pass2.odb: 0 misses

Flow against sign-off
---------------------

The flow's check of the final database (``reports/6_final.check.rpt``)
against the whole sign-off run on the same database. Sign-off's hold is
the least of hold and output hold.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, flow / sign-off (ns)
     - hold, flow / sign-off (ns)
     - slew misses, flow / sign-off
   * - func, slow
     - 0.364 / 0.364
     - 0.149 / 0.149
     - 0 / 0
   * - func, typ
     - 1.914 / 1.914
     - 0.084 / 0.084
     - 0 / 0
   * - func, fast
     - 2.631 / 2.631
     - 0.031 / 0.031
     - 0 / 0
   * - shift, slow
     - 24.074 / 24.074
     - 0.149 / 0.149
     - 0 / 0
   * - shift, typ
     - 27.075 / 27.075
     - 0.084 / 0.084
     - 0 / 0
   * - shift, fast
     - 28.765 / 28.765
     - 0.031 / 0.031
     - 0 / 0

Each figure agrees to the picosecond. Setup at the slow corner is a
recovery check into ``u_fit.u_presort.drain[60]``. The worst setup path
proper is 0.376 ns, ``u_boundary.head_slot[0]`` to ``ct1_addr[1]``.

Sign-off
--------

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed   (worst slew u_sp0.u_mem/A_DIN[36] 0.560 ns, limit 0.595)
   PASS  clocks       13 of 13 items passed   (clock pin slew 92.2 ps at typical)
   PASS  drc          3 of 3 items passed     (0 markers)
   PASS  lvs          12 of 12 items passed
   PASS  power        72.92 mW, ir 0.042 %
   FAIL  record       setup_slack_ns 0.36407, recorded as -0.16933; wire_length_um 4.2041e+06, recorded as 4.4074e+06
   SIGNOFF FAIL labasa_qx (not signed off): 29 passed; failed: record

The failing item is the figure record, which still held r08's row. The
whole run again with ``--record``, on the same database at 8e7046c (whose
flow differs from cb170f2 only in the revision's ECO), wrote r11's row:

.. code-block:: text

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS labasa_qx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Own checks
----------

.. code-block:: text

   PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 55.63% after placement
   PASS hold buffers: 0.93% of standard cell area, limit 10%
   PASS clock skew slow   (clk_cfg minus clk_core -0.127 to 0.058 ns over 218 crossing pairs)
   PASS clock skew fast   (-0.127 to -0.034 ns)
   PASS x check: 10 control outputs known for 1200 cycles after reset
   FAIL antenna strict: 20 of 70 markers over the accepted ratio of 220 (worst 267.4)

Every SRAM clock pin leads the mean register arrival by 0.321 to 0.598 ns
at the slow corner (0.169 to 0.260 ns at the fast one). ``make
sram-report`` gives each SRAM's worst slack: setup at its pins 1.852 ns
(``u_lb1``) or more, hold 0.149 ns (``u_tile``) at the slow corner and
0.034 ns (``u_tile``, ``u_sp0``) at the fast one, and setup from its read
data 0.733 ns (``u_ct1``) or more.

The strict antenna deck marks two gates, each through Metal3 to
TopMetal2: at (1893.4, 186.4) um under the south row, ratio 267.4, and at
(1488.6, 926.1) um under the north row, ratio 224.3. Both lie inside SRAMs,
whose abstract has no antenna gate area, so the flow's own antenna repair
could not see them. They stay open (``signoff/pending``).

Revision
--------

The revision ECO marked the registers dont-touch to keep the clock tree's
sinks. Repair must still buffer nets into them, and stopped:

.. code-block:: text

   pass 1 on 6_final.odb: 2 misses (slew func slow 176, slew shift slow 176)
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_fit.u_geom.metric7\[22\]$_DFF_PN0_/D' is dont_touch.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _06742_

At 60 ps of hold uncertainty every mode and corner met hold before the
ECO, so only the 0.8 ns transition limit called for work. 8e7046c keeps the
tree's buffers, gates and nets untouched and bars every register cell from
sizing, leaving the registers free for buffers.

Later reruns
------------

From 10:33 to 10:42 a ``make`` target run in another checkout, through a
link to r11's build folder, rebuilt the ECO stage there at a later commit
and was stopped in its second pass. It overwrote the ECO's pass databases,
logs and pass reports. The final database, the DEF, netlist, GDS, views and
the final check (``6_final.*``, ``views/``, ``reports/6_final.*``) kept their
times from 09:33 to 09:38, and the figures above were read before 10:33.
Run r12, a clean ``make signoff`` at 8e7046c, wrote a final DEF and netlist
equal to r11's byte for byte, and an equal final check.

Pictures
--------

``r11_route.png`` is the routed layout, and ``r11_congestion.png`` the
route stage's global route as a congestion map, from 0% to 100% of each
gcell's capacity. The densest areas are the bands along the two rows'
pin edges and the mouth of the north channel of the east column.
