Integration notes
=================

``labasa_qx`` is hardened flat and delivered as one macro with its own
GDS, LEF, Liberty views for the slow, typical and fast corners, netlist and
constraints. These notes list what the SoC must provide around it.

Placement in the SoC
--------------------

- The block is a strip about 4.5 times as long as it is tall. The ISP lies
  to the north and the CPU cluster to the south.
- The pixel stream enters at the west end of the north edge. The quad
  stream leaves on the south edge just west of the east column of SRAMs,
  and the AXI4-Lite port and ``irq`` at the west end of the south edge. Clocks,
  resets and scan ports are on the west edge.
- Signals use Metal1 to Metal5. Supplies are the TopMetal1 straps that run
  across the strip; the SoC joins them from TopMetal2. TopMetal2 is free
  over the whole block.

Clocks and resets
-----------------

- ``clk_cfg`` is ``clk_core`` divided by two in the SoC's clock controller,
  with every rising edge of ``clk_cfg`` on a rising edge of ``clk_core``
  within 50 ps at the pins. The block's constraints take these 50 ps as
  extra uncertainty between the two clocks.
- ``rst_core_n`` and ``rst_cfg_n`` are asynchronous and are synchronized
  inside. Each pulse must last at least four cycles of its own clock.
- In scan shift both clock ports carry the 25 MHz tester clock and
  ``scan_mode`` and ``scan_en`` are 1.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers and
assume an ``sg13g2_buf_4`` driver and a 10 fF load on every port.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - input and output budget
   * - pixel stream
     - ``clk_core``
     - 3.3 ns
   * - quad stream
     - ``clk_core``
     - 4.2 ns
   * - AXI4-Lite, ``irq``
     - ``clk_cfg``
     - 7.5 ns
   * - scan (shift only)
     - 40 ns scan clock
     - 8 ns

Software
--------

- Write ``FRAME_SIZE``, ``THRESHOLD`` and ``FIT``, then set
  ``CTRL.enable``. A frame starts with the next ``tuser`` beat.
- Configuration written during a frame takes effect with the next frame.
- After a ``clk_core`` reset, the first output beat is an end-of-frame beat
  with the ``aborted`` flag. The consumer drops any half quad it holds when
  it sees ``tuser``.
