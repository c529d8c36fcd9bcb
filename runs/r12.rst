r12: clean build of both levels
================================

r12 is one ``make signoff`` from an empty build folder at 8e7046c, with 8
threads, from 09:47 to 11:30. Its base level wrote a final DEF and netlist
equal to run r11's byte for byte, and the same flow check, so r11's
figures stand for it. Its sign-off run printed FAIL on ``record`` alone,
as r11's did, because the commit still held r08's row.

Industrial-grade revision
-------------------------

The revision ECO started from the base's final database with 60 ps of hold
uncertainty and a 0.8 ns transition limit, the tree's cells and nets
untouched and no register cell open to sizing.

.. code-block:: text

   pass 1 on 6_final.odb: slew func slow 176
     546 cells new, moved or resized, 1229 nets to route again
   pass 2: slew 9, clock skew 0.160 ns (slow)
     51 cells new, moved or resized, 112 nets to route again
   pass 3: slew 11, clock skew 0.160 ns
     3 cells new, moved or resized, 7 nets to route again
   pass 4: the same, 0 cells new: stopped, the pass changed nothing

Sign-off of the revision: 29 checks pass, frozen among them (6 of 6),
slack 42 of 42 (setup +0.331 ns, hold +0.030 ns at 60 ps), and power
72.96 mW. It fails electrical, 11 pins over 0.8 ns at the slow corner,
worst ``u_sp1.q[29]/SCD`` at 0.891 ns, all on the Q nets of SRAM capture
registers, which the revision may not resize. It fails record too, having
no row. Own checks: scan shift, utilization (55.73%) and hold buffers
(0.96% for both levels' together) pass. The clock skew check fails at
0.160 ns: the first pass rerouted 22 clock nets as neighbours of its
repairs, with unchanged pins, and clk_cfg's mean arrival at the slow corner
rose by 0.106 ns. ``eco-figures`` did not run, since its make step follows
the failed sign-off.
