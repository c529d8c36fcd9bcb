r09: first clean build, and the new ECO on its route
=====================================================

r09 is a ``make signoff`` from an empty build folder at 0b905c7, with 8
threads. It carries the paired east column and the bank regions of
17c9c79 (design review C3), the per-pin SRAM leaves of 12943ac (C5) and
the closure ECO of 0b905c7 (C1, C2, C4). Synthesis to the routed database
took 37 minutes. The ECO then stopped in its first pass on a bracket
missing in the clk_cfg chain's placement (fixed in d2f7eef). The routed
database was then taken through
the ECO as it stood at 5b70c0d, four passes with 4 threads, in a folder of
its own.

Route stage
-----------

.. code-block:: text

   4_cts:          slow setup wns 0.007 tns 0.000 hold wns 0.017   (placement estimates)
   hold buffers 467 area 7631 um2
   global route 5_1_grt_final: 30 s, overflow 0 in 0 gcells
   5_1_grt_final:  slow setup wns -0.018 tns -0.018 hold wns 0.034 (global-route estimates)
   detailed route: 682 s, then antenna rounds of 155 s and 161 s, 0 violations

The flow's check on the routed database, timed as sign-off times it,
found setup met in every mode and corner, 49 slew misses at the slow
corner against 70 on the old column (run on r08's placement with the same
tree stage), SRAM input hold down to -0.241 ns at ``u_ct0`` and ``u_ct1``
and clk_cfg 0.434 to 0.629 ns early at the crossing pairs.

ECO passes
----------

.. list-table::
   :header-rows: 1

   * - pass
     - misses checked on its start database
     - edits
     - cells, nets touched
     - detailed route
   * - 1
     - hold -0.241 ns (23 endpoints), 49 slews, skew -0.629/-0.320 ns,
       4 SRAM leaves
     - 4 buf_2 ahead of the clk_cfg trunk (+0.540 ns in the session),
       7 leaf edits, repair
     - 108, 262
     - 511 s
   * - 2
     - 4 slews, shift-mode removal -0.181 ns at the reset synchronizers,
       skew -0.150 ns, 2 SRAM leaves
     - 3 leaf edits
     - 4, 12
     - 229 s
   * - 3, 4
     - shift-mode removal, skew -0.150 ns, ``u_par1`` leaf at 0.612 ns
     - leaf edits that undid each other
     - 0, 0
     - 131 s
   * - end
     - the same 7 lines
     -
     -
     -

After the first pass, setup, func-mode hold and every slew were met. Three
misses stayed, each traced to a cause and fixed in the flow for the next
run:

- Shift-mode removal at the reset synchronizers. The functional
  constraints cut hold from the reset ports, so the flow never saw the
  removal check that shift mode times. The flow view now times it
  (4690e8c).
- The clk_cfg chain aimed at the edge of what the crossings allowed and
  stopped at -0.150 ns. It now aims at the middle, 20 ps inside (11325c8).
- The session read ``u_par1``'s lead inside the window where the check
  read 0.612 ns. Each leaf is now judged by the check's lead (32d76dd).

Each pass's checks ran in eight sessions side by side, about 4 minutes.
Pass 3 and 4 routed with no net to route, which costs 2 minutes.
