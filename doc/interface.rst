LABASA-QX interface
===================

This note gives what is seen at the ports and registers of ``labasa_qx``,
fully enough to verify the block from outside. The algorithm that turns a
frame into quads is in ``doc/spec.rst``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_core``
     - in
     - 1
     - 
     - 120 MHz core clock, scan clock in shift mode
   * - ``clk_cfg``
     - in
     - 1
     - 
     - 60 MHz, divided by 2 from ``clk_core`` and in phase with it
   * - ``rst_core_n``
     - in
     - 1
     - async
     - clk_core domain reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - clk_cfg domain reset, active low
   * - ``s_pix_tvalid``
     - in
     - 1
     - clk_core
     - pixel beat valid
   * - ``s_pix_tready``
     - out
     - 1
     - clk_core
     - pixel beat accepted (registered)
   * - ``s_pix_tdata``
     - in
     - 32
     - clk_core
     - four pixels, pixel ``x`` in bits 7:0, ``x+1`` in 15:8, ``x+2`` in
       23:16, ``x+3`` in 31:24
   * - ``s_pix_tlast``
     - in
     - 1
     - clk_core
     - last beat of a row
   * - ``s_pix_tuser``
     - in
     - 1
     - clk_core
     - first beat of a frame
   * - ``m_quad_tvalid``
     - out
     - 1
     - clk_core
     - quad beat valid
   * - ``m_quad_tready``
     - in
     - 1
     - clk_core
     - quad beat accepted
   * - ``m_quad_tdata``
     - out
     - 64
     - clk_core
     - see beats below
   * - ``m_quad_tlast``
     - out
     - 1
     - clk_core
     - last beat of a quad or the end-of-frame beat
   * - ``m_quad_tuser``
     - out
     - 1
     - clk_core
     - end-of-frame beat
   * - ``s_axil_*``
     - 
     - 
     - clk_cfg
     - AXI4-Lite slave, 12-bit address, 32-bit data, no ``prot`` signals
   * - ``irq``
     - out
     - 1
     - clk_cfg
     - level interrupt, ``IRQ_STATUS & IRQ_ENABLE`` not zero
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - test mode, selects the raw resets, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk_scan
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_scan
     - scan chain outputs

Clocks at the pins
------------------

Every rising edge of ``clk_cfg`` falls on a rising edge of ``clk_core``,
within 50 ps either way at the block's pins. The constraints add these 50 ps
to the uncertainty of every path between the two clocks, in both directions,
so the SoC's clock controller must hold the two pins to this skew.

Resets are asynchronous. The shortest pulse is 4 cycles of the domain's own
clock (34 ns on ``rst_core_n``, 67 ns on ``rst_cfg_n``). A domain leaves
reset through a two-stage synchronizer, so ``s_pix_tready`` and the
AXI4-Lite ready outputs stay low for at least the first two rising edges of
their clock after the release.

Pixel stream
------------

In a frame the block takes one beat every fourth cycle on average, since it
works on one pixel a cycle. A two-entry beat buffer sits behind the
registered ``s_pix_tready``, so the block can take two beats in a row (a
frame's first two beats are taken in consecutive cycles). Beats outside a
frame can be taken in every cycle. A frame is ``H`` rows of ``W / 4``
beats, with ``W`` and ``H`` from ``FRAME_SIZE`` as shadowed when the frame
starts.

- With no frame in progress, a beat with ``s_pix_tuser`` high starts a frame
  when ``CTRL.enable`` is 1. Any other beat is accepted and dropped, and
  counted in ``DROPPED_BEATS``.
- In a frame, beats are counted, and the frame ends with its
  ``H * W / 4``-th beat. ``s_pix_tlast`` is expected on the last beat of
  each row and nowhere else, and ``s_pix_tuser`` only on the first beat. A
  beat that breaks either rule is still used as pixels, and sets the frame's
  ``framing_error`` flag.
- After the last beat of a frame, ``s_pix_tready`` stays low until the
  frame's end-of-frame beat has been accepted.
- ``s_pix_tready`` is low while the clk_core reset is active, and for the
  512 cycles after it in which the cluster table is cleared it may be low.

Quad stream
-----------

A quad is two beats, and a frame closes with one end-of-frame beat.

.. list-table::
   :header-rows: 1

   * - beat
     - tlast
     - tuser
     - tdata 15:0
     - tdata 31:16
     - tdata 47:32
     - tdata 63:48
   * - quad, first
     - 0
     - 0
     - corner 0 x
     - corner 0 y
     - corner 1 x
     - corner 1 y
   * - quad, second
     - 1
     - 0
     - corner 2 x
     - corner 2 y
     - corner 3 x
     - corner 3 y
   * - end of frame
     - 1
     - 1
     - quad count
     - flags
     - clusters fitted or skipped
     - frame number

Corners are signed 16-bit pixel coordinates with 4 fractional bits. The
frame number counts frames from 0 after each clk_core reset, modulo 65,536.
The flags are:

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when
   * - 0
     - ``aborted``
     - the beat follows a clk_core reset and ends whatever the consumer
       had open
   * - 1
     - ``framing_error``
     - a ``tlast`` or ``tuser`` out of place
   * - 2
     - ``label_overflow``
     - a pixel found no free label
   * - 3
     - ``cluster_overflow``
     - a point found no cluster slot
   * - 4
     - ``point_overflow``
     - a point found the point store full
   * - 5
     - ``big_cluster``
     - a cluster over 1,024 points was skipped

After every clk_core reset, the first beat is an end-of-frame beat with only
``aborted`` set and every other field 0. This beat is no frame, so
``FRAME_COUNT`` and ``FRAME_CYCLES`` keep their values and the first frame
after the reset is number 0. When it is accepted it sets
``IRQ_STATUS.frame_done`` and the flags in ``STATUS`` as any end-of-frame
beat does, and ``STATUS`` then reads 0x0001_0000 while no frame is in
progress. A consumer that holds the first beat
of a quad drops it when a beat with ``tuser`` arrives. ``m_quad_tvalid``
stays high with unchanged data until the beat is accepted.

Registers
---------

Addresses are byte addresses of 32-bit registers; address bits 1:0 are
ignored, and ``wstrb`` selects the bytes written. A read of an address not
listed returns 0, and a write to it or to a read-only register does nothing.
Bits outside the listed fields read 0 and ignore writes.
Every response is OKAY. The block takes one write and one read at a time: a
write completes when both its address and data have arrived, and each
response must be taken before the next transfer of its kind is accepted.

``ID`` tells software which cluster hash the silicon has. The base and the
revision read 0x51584C41 and use the 1.1 hash. The metal-only level
``labasa_qx_mfix`` reads 0x11584C41 (bit 30 cleared) and uses the reordered
hash of the specification (Hash of labasa_qx_mfix), so its quads come out in
another order and its drop counts differ on busy frames.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x51584C41, or 0x11584C41 on ``labasa_qx_mfix``
     - constant that tells the cluster hash apart
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``enable``
   * - 0x008
     - ``FRAME_SIZE``
     - RW
     - 0x0078_00A0
     - bits 9:0 ``width``, bits 24:16 ``height``
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 20
     - bits 7:0 ``min_contrast``
   * - 0x010
     - ``FIT``
     - RW
     - 24
     - bits 10:0 ``min_points``
   * - 0x014
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``frame_done``, bit 1 ``frame_error``
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit 0 ``frame_done``, bit 1 ``frame_error``
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``busy`` (a frame in progress), bits 21:16 flags of the last
       accepted end-of-frame beat
   * - 0x020
     - ``FRAME_COUNT``
     - RO
     - 0
     - frames closed since the clk_core reset
   * - 0x024
     - ``FRAME_CYCLES``
     - RO
     - 0
     - cycles of the last frame, from the cycle that accepts its first beat
       to the cycle that accepts its end-of-frame beat, both counted
   * - 0x028
     - ``QUADS``
     - RO
     - 0
     - quads of the current or last frame
   * - 0x02C
     - ``LABELS``
     - RO
     - 0
     - labels used
   * - 0x030
     - ``CLUSTERS``
     - RO
     - 0
     - slots used in the cluster table before re-keying
   * - 0x034
     - ``POINTS``
     - RO
     - 0
     - points stored
   * - 0x038
     - ``LABEL_DROPS``
     - RO
     - 0
     - pixels that found no free label
   * - 0x03C
     - ``SLOT_DROPS``
     - RO
     - 0
     - points that found no slot
   * - 0x040
     - ``POINT_DROPS``
     - RO
     - 0
     - points that found the store full
   * - 0x044
     - ``SMALL_SKIPPED``
     - RO
     - 0
     - clusters under ``min_points``
   * - 0x048
     - ``BIG_SKIPPED``
     - RO
     - 0
     - clusters over 1,024 points
   * - 0x04C
     - ``REJECTED``
     - RO
     - 0
     - fits rejected
   * - 0x050
     - ``DROPPED_BEATS``
     - RO
     - 0
     - beats outside a frame, since the clk_core reset

Counters from ``QUADS`` to ``REJECTED`` are cleared when a frame starts and
count that frame; they hold their values after the end-of-frame beat. They
saturate at their width (16 bits, ``LABELS`` and ``POINTS`` 12 bits,
``CLUSTERS`` 11 bits). ``FRAME_COUNT``, ``FRAME_CYCLES`` and
``DROPPED_BEATS`` are 32 bits and wrap.

A write to ``FRAME_SIZE`` merges the bytes that ``wstrb`` selects with the
old value, and the result is clamped. ``width`` is rounded down to a multiple
of 16 and held within 32 .. 640, and ``height`` rounded down to a multiple of
4 and held within 8 .. 480. The register reads back the clamped values.

``IRQ_STATUS.frame_done`` is set when any end-of-frame beat is accepted, and
``frame_error`` when that beat carries any flag but ``aborted``. A write of 1
clears a bit. Both bits live in clk_core. ``irq`` follows
``IRQ_STATUS & IRQ_ENABLE`` within 4 clk_core cycles. The reset values of
``IRQ_STATUS`` and ``STATUS`` hold only until the aborted beat after the
clk_core reset is accepted, which is before the first read can complete
when ``m_quad_tready`` is high.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI4-Lite read and write of one register accepted in the same cycle
     - the read returns the value from before the write
   * - write-one-to-clear of a status bit in the clk_core cycle of its event
     - the event wins and the bit is set; the interrupt is asserted if
       enabled
   * - two merges in one parent bank
     - merges run one at a time in queue order; the result does not depend on
       the order
   * - two appends to one cluster slot, same or different key
     - the result is that of the appends one at a time in pair order
   * - both ports of a two-port SRAM on one address in one cycle
     - never issued; the unit forwards the written value
   * - configuration write during a frame
     - the frame keeps the shadowed value; the next frame takes the new one
   * - write to ``CTRL``, ``FRAME_SIZE``, ``THRESHOLD`` or ``FIT`` that
       completes less than 4 clk_core cycles before a frame's first beat is
       accepted
     - the write applies to that frame or to the next. One that completes
       earlier applies to that frame.
   * - read of a register accepted after a write to it has completed, but
       before the write response returns
     - the read returns the old or the new value
   * - end-of-frame beat and a clk_core reset in one cycle
     - the beat is lost if not yet accepted; the next beat is an aborted
       end-of-frame beat
