r10: clean build with the r09 fixes, stopped in the ECO
=========================================================

r10 is a ``make signoff`` from an empty build folder at 11325c8 with 8
threads, carrying the three fixes that run r09 called for. It reached the
routed database in 30 minutes (synthesis and floorplan 4, placement 4,
tree 9, route 17). The route stage's figures equal r09's to the picosecond
(global route -0.018 ns, hold +0.034 ns), and the tree added 471 hold
buffers against r09's 467: the four more are removal at the reset
synchronizers, which the flow view now times.

The first ECO pass found 46 slew misses, SRAM input hold down to
-0.227 ns at ``u_ct1`` and clk_cfg 0.545 to 0.675 ns early at the slow
corner. It put one ``sg13g2_dlygate4sd3_1`` ahead of the clk_cfg trunk
(+0.749 ns in the session, against a target of 0.580 ns), made 11 SRAM
leaf edits and touched 119 cells and 282 nets. Its detailed route then
stopped:

.. code-block:: text

   Error: u_ct0_u_mem_A_CLK_lead_2_net 1 pin not visited #guides = 4
   [ERROR DRT-0206] checkConnectivity error.

``u_ct0``'s leaf led by 0.236 ns, so the ECO took out a delay cell that the
tree stage had put in. The net on the far side of it kept its count of
pins, but one of them moved, and the ECO found touched nets by the count.
The net kept its old wire and was not routed again. The ECO now compares
each net's pins by name (6463726). The same commit keeps the delay cell for
changes over 0.75 ns, where the chain overshot, lets a leaf move one way
only in a pass, and ends the loop when a pass changes nothing.
