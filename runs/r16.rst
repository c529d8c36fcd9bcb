r16: release 1.1, spare cells in the base
=========================================

r16 is ``make signoff`` from an empty build folder with 8 threads, started
at 08:00:46 at b5416b4. It adds 67 spare groups to the base after global
placement, and the clk_cfg chain sizes of closure review C8. The closure
ECO stopped twice in its first pass on the routed database, and the run
went on from the ECO stage at the fixed commits:

- 09:36, fdeec0b's parent: insert_buffer refused a clock pin buffer ahead
  of ``spare_g11_core_0/CLK`` (RSZ-3017), because spare flops are
  dont_touch once the tree is built. The stage now lifts it for that
  insert alone (fdeec0b).
- 10:05: the fix called ``getDoNotTouch``, which is no odb method. It
  reads ``isDoNotTouch`` at beaf13e, from which the ECO, both levels'
  final stages, views, sign-off and checks ran (10:22 to 14:14).

The stages ahead of the ECO have the same inputs at b5416b4 and beaf13e,
so the run is one build of beaf13e's flow, but it is not the single
uninterrupted run from an empty folder that a release run should be.
A trial r15 reused this checkout's placement and ran beside r16 until
its route stage; its tree reports were byte-equal to r16's, and it was
stopped at 09:09 to free the cores.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
   * - synthesis, floorplan
     - 08:02
   * - placement with spare groups
     - 08:10
   * - clock tree
     - 08:24
   * - route (detailed 2,190 s, antenna rounds 677 s and 591 s)
     - 09:31
   * - closure ECO, four passes (restarted 10:22; first pass route 2,052 s)
     - about 12:30
   * - both levels' final stages, views, sign-off and checks
     - 14:14

Closure ECO
-----------

.. code-block:: text

   pass  crossings slow (ns)   crossings fast (ns)   edits
   1     -0.567 .. -0.461      -0.328 .. -0.263      dlygate4sd1_1 in; SRAM leaves; 1 clock pin buffer
   2     -0.350 .. -0.250      -0.221 .. -0.164      last cell to dlygate4sd2_1, buf_2 in
   3     -0.167 .. -0.067      -0.139 .. -0.081      buf_2 to dlygate4sd1_1
   4     0 misses

Against r14
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r14 base
     - r16 base
     - r16 revision
   * - placed cells
     - 59,217
     - 60,584
     - 60,924
   * - utilization
     - 55.62%
     - 56.00%
     - 56.10%
   * - setup (slow)
     - +0.323 ns
     - +0.192 ns
     - +0.208 ns
   * - hold (fast)
     - +0.032 ns
     - +0.031 ns
     - +0.030 ns at 60 ps
   * - clock pin slew (typical)
     - 85.2 ps
     - 142.4 ps
     - 143.2 ps
   * - power
     - 72.06 mW
     - 73.35 mW
     - 73.37 mW
   * - crossings fast
     - -0.148 .. -0.086 ns
     - -0.093 .. -0.035 ns
     - -0.096 .. -0.037 ns
   * - SRAM leads (slow)
     - 0.410 .. 0.540 ns
     - 0.389 .. 0.568 ns
     - 0.391 .. 0.570 ns
   * - hold buffers
     - 0.88%
     - 0.93%
     - 0.96%

Sign-off and checks
-------------------

In the run, the base's sign-off failed on ``rebuilt`` (r14's views) and
``record`` (setup slack 0.192 ns against the recorded 0.364), the
revision's only on ``rebuilt``. Every own check passed on both levels:
scan shift through 8 chains, utilization, hold buffers, clock skew, the
spare check (67 groups, every register within 187.1 um), the x check, the
strict antenna deck (10 markers, worst 200.2, none over 220) and, for the
revision, the eco figures (all 1,283 spares unchanged; 340 cells added,
278 resized, 56 moved). With the base's views committed (3f8fae3),
``--release`` failed only on ``record``. The release runs with
``--record`` on both levels are in "Record and release runs" below.

``r16_spares.png`` is the routed base with the spare groups in green.

Record and release runs
-----------------------

The runs with ``--record`` started at f3716b0 were cut off by the end of
that session. They ran again on r16's final databases from a checkout at
3ad93a2, each level in a checkout of its own, side by side from 15:37:

.. code-block:: text

   signoff run signoff/labasa_qx.toml --record       15:37 to 16:18
   PASS  rebuilt      6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS labasa_qx: 30 passed; not applicable: frozen, levels, faults, record

   signoff run signoff/labasa_qx_eco.toml --record   15:37 to 16:20
   SIGNOFF PASS labasa_qx_eco: 31 passed; not applicable: levels, faults, record

The two levels' rows were joined into ``runs/signoff.csv`` (7e3bbee). From
a checkout at 7e3bbee, again side by side (16:21 to 17:20, below other
runs' priority):

.. code-block:: text

   signoff run signoff/labasa_qx.toml --release
   PASS  rebuilt      6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS labasa_qx: 31 passed; not applicable: frozen, levels, faults

   signoff run signoff/labasa_qx_eco.toml --release
   PASS  frozen       6 of 6 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

These pass on r16's databases, which were built by a run restarted at the
closure ECO. Release 1.1's own run is r17, one ``make signoff`` from an
empty build folder.
