Integration notes
=================

``labasa_qx`` is hardened flat and delivered as one macro. The SoC places it
as a hard block, joins its supplies from TopMetal2 and times it with the
Liberty model of each corner. Two levels are delivered from the same RTL:
the base ``labasa_qx`` and the industrial-grade ECO revision
``labasa_qx_eco``, whose constraints carry 60 ps of hold uncertainty and a
0.8 ns transition limit in place of 40 ps and 1.2 ns. A third level,
``labasa_qx_mfix``, is the base with the cluster hash and the ID changed in
metal (see Metal-only level below). From release 1.3 the base carries a
metal change of its own, the status of the aborted beat, which the revision
and the level inherit (see Status of the aborted beat below). All three
have the same ports, pin positions and outline.

Figures marked with a run come from the final database of that run. Run
r21 is the release build of release 1.4, all three levels, and the
committed views are r21's (sign-off's ``rebuilt`` check at each level).

Views
-----

``make views`` (base) and ``make views-eco`` build every view from the final
database of the level, one corner an OpenROAD session. ``make views-commit``
copies the LEF, Liberty and SDC files into ``views/LEVEL/``, where sign-off
holds them equal to the build. GDS, SPEF and netlist stay build products and
are listed with their checksums in the release notes.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
   * - layout
     - ``build/LEVEL/6_final.gds``
     - final DEF, streamed by KLayout
   * - abstract
     - ``views/LEVEL/LEVEL.lef``
     - ``write_abstract_lef``, obstructions widened to the outline
   * - timing models
     - ``views/LEVEL/LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``write_timing_model`` on the corner's own parasitics
   * - netlist
     - ``build/LEVEL/6_final.v``
     - final database, without fill
   * - parasitics
     - ``build/LEVEL/views/LEVEL_slow.spef``, ``_typ``, ``_fast``
     - extracted as sign-off extracts them, capacitance scaled by 1.12, 1 and 0.88
   * - constraints
     - ``views/LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the sign-off SDC of each mode, as resolved by ``write_sdc``

The Liberty models are written from the functional constraints with no
driving cell on any input, clocks included, so every arc starts at the pin.
The SoC's timer adds its own driver and wire, and a driver counted in the
model as well would be counted twice and make hold look better than it is.
Outputs keep the 10 fF load of the budgets, and each output arc is a table
over load. ``VDD`` and ``VSS`` are supply pins (``pg_pin``). In functional
mode ``scan_en`` and ``scan_mode`` are held at 0, so the models carry no arc
on ``scan_en``, ``scan_mode`` and ``scan_in``. Shift timing is given by the
shift SDC with the netlist and SPEF.

The SDC files are whole: the port budgets, which the sources express against
the mean clock arrival, are written out with the register chosen as
``-reference_pin``, picked over all three corners at once. They name leaf
pins of the netlist and therefore serve flat timing of the block with
``6_final.v`` and the SPEF, not the Liberty model.

Time the block with propagated clocks. With ideal clocks, OpenSTA takes the
model's clock tree path off every arc of the block.

Readback
~~~~~~~~

``make view-readback`` reads the LEF and the slow and fast Liberty in one
OpenROAD session under a stand-in top (``tests/cases/readback/top.v``) that
wires every port to a pin. It checks that the LEF, both models and the top
name the same 233 signal pins, and times every port path against the port
budgets, with the SoC's registers at the block's mean register arrival. The
same target feeds it a LEF without ``irq`` and a missing Liberty, and fails
unless both are refused. Run r14 (its views read by the same script):

.. list-table::
   :header-rows: 1

   * - corner
     - check
     - into block pins (ns)
     - from block pins (ns)
   * - slow
     - setup
     - 1.080 (``m_quad_tready``)
     - 2.899 (``m_quad_tdata[0]``)
   * - slow
     - hold
     - 0.526 (``s_axil_wdata[0]``)
     - 0.505 (``s_axil_bvalid``)
   * - fast
     - setup
     - 2.814 (``m_quad_tready``)
     - 3.489 (``m_quad_tdata[0]``)
   * - fast
     - hold
     - 0.203 (``s_axil_wdata[0]``)
     - 0.182 (``s_axil_bvalid``)

760 port paths were timed, 85 setup and 83 hold checks into the block and
106 outputs at each corner (the four constant response bits have no arc).

Placement and pins
------------------

The outline is 4,882.08 um by 1,111.32 um (run r08), a strip about 4.4
times as long as it is tall, with the ISP to the north and the CPU cluster to
the south. Signal pins are 0.96 um apart on Metal2 on the north and south
edges and 1.26 um apart on Metal3 on the west edge. The east edge has no
pin. Positions are pin centres along the edge, from the block's origin at its
south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - position (um)
     - ports
   * - north
     - 36
     - Metal2
     - x 37.44 to 71.04
     - pixel stream
   * - south
     - 107
     - Metal2
     - x 35.52 to 142.08
     - AXI4-Lite, ``irq``
   * - south
     - 68
     - Metal2
     - x 3,954.24 to 4,018.56
     - quad stream
   * - west
     - 5
     - Metal3
     - y 553.56 to 558.60
     - ``rst_cfg_n``, ``scan_en``, ``rst_core_n``, ``scan_mode``, ``clk_cfg``
   * - west
     - 9
     - Metal3
     - y 813.12 to 823.20
     - ``scan_out[7:0]``, ``clk_core``
   * - west
     - 8
     - Metal3
     - y 1,066.38 to 1,075.20
     - ``scan_in[7:0]``

The pin placer ordered bits by their logic, so buses are not in bit order.
The order along each edge, west to east on north and south and south to
north on the west edge, was in run r08:

north::

   s_pix_tdata[0] s_pix_tdata[5] s_pix_tdata[15] s_pix_tdata[7]
   s_pix_tdata[22] s_pix_tdata[19] s_pix_tdata[14] s_pix_tvalid
   s_pix_tdata[9] s_pix_tdata[27] s_pix_tdata[30] s_pix_tdata[28]
   s_pix_tdata[25] s_pix_tdata[12] s_pix_tdata[1] s_pix_tdata[17]
   s_pix_tdata[6] s_pix_tdata[11] s_pix_tdata[29] s_pix_tready
   s_pix_tdata[23] s_pix_tdata[13] s_pix_tdata[18] s_pix_tdata[3]
   s_pix_tdata[2] s_pix_tdata[16] s_pix_tdata[26] s_pix_tlast s_pix_tuser
   s_pix_tdata[21] s_pix_tdata[10] s_pix_tdata[31] s_pix_tdata[20]
   s_pix_tdata[4] s_pix_tdata[8] s_pix_tdata[24]

south::

   s_axil_araddr[0] s_axil_araddr[1] s_axil_awaddr[0] s_axil_awaddr[1]
   s_axil_wdata[11] s_axil_wdata[12] s_axil_wdata[13] s_axil_wdata[14]
   s_axil_wdata[15] s_axil_wdata[16] s_axil_wdata[17] s_axil_wdata[25]
   s_axil_wdata[26] s_axil_wdata[27] s_axil_wdata[28] s_axil_wdata[29]
   s_axil_wdata[30] s_axil_wdata[31] irq s_axil_wvalid s_axil_wstrb[3]
   s_axil_wstrb[2] s_axil_wstrb[1] s_axil_wstrb[0] s_axil_wready
   s_axil_wdata[9] s_axil_wdata[8] s_axil_wdata[7] s_axil_wdata[6]
   s_axil_wdata[5] s_axil_wdata[4] s_axil_wdata[3] s_axil_wdata[2]
   s_axil_wdata[24] s_axil_wdata[23] s_axil_wdata[22] s_axil_wdata[21]
   s_axil_wdata[20] s_axil_wdata[1] s_axil_wdata[19] s_axil_wdata[18]
   s_axil_wdata[10] s_axil_wdata[0] s_axil_rvalid s_axil_rready
   s_axil_rdata[9] s_axil_rdata[8] s_axil_rdata[7] s_axil_rdata[6]
   s_axil_rdata[5] s_axil_rdata[4] s_axil_rdata[3] s_axil_rdata[31]
   s_axil_rdata[30] s_axil_bresp[0] s_axil_rresp[1] s_axil_bresp[1]
   s_axil_rresp[0] s_axil_rdata[2] s_axil_rdata[29] s_axil_rdata[28]
   s_axil_rdata[27] s_axil_rdata[26] s_axil_rdata[25] s_axil_rdata[24]
   s_axil_rdata[23] s_axil_rdata[22] s_axil_rdata[21] s_axil_rdata[20]
   s_axil_rdata[1] s_axil_rdata[19] s_axil_rdata[18] s_axil_rdata[17]
   s_axil_rdata[16] s_axil_rdata[15] s_axil_rdata[14] s_axil_rdata[13]
   s_axil_rdata[12] s_axil_rdata[11] s_axil_rdata[10] s_axil_rdata[0]
   s_axil_bvalid s_axil_bready s_axil_awvalid s_axil_awready
   s_axil_awaddr[9] s_axil_awaddr[8] s_axil_awaddr[7] s_axil_awaddr[6]
   s_axil_awaddr[5] s_axil_awaddr[4] s_axil_awaddr[3] s_axil_awaddr[2]
   s_axil_awaddr[11] s_axil_awaddr[10] s_axil_arvalid s_axil_arready
   s_axil_araddr[9] s_axil_araddr[8] s_axil_araddr[7] s_axil_araddr[6]
   s_axil_araddr[5] s_axil_araddr[4] s_axil_araddr[3] s_axil_araddr[2]
   s_axil_araddr[11] s_axil_araddr[10] m_quad_tdata[46] m_quad_tdata[59]
   m_quad_tdata[40] m_quad_tdata[2] m_quad_tdata[18] m_quad_tdata[26]
   m_quad_tdata[8] m_quad_tdata[48] m_quad_tdata[57] m_quad_tdata[55]
   m_quad_tdata[60] m_quad_tdata[4] m_quad_tdata[37] m_quad_tdata[15]
   m_quad_tdata[53] m_quad_tdata[12] m_quad_tdata[35] m_quad_tdata[62]
   m_quad_tdata[51] m_quad_tdata[42] m_quad_tdata[45] m_quad_tdata[13]
   m_quad_tdata[34] m_quad_tdata[52] m_quad_tdata[21] m_quad_tdata[56]
   m_quad_tdata[27] m_quad_tdata[5] m_quad_tdata[23] m_quad_tdata[29]
   m_quad_tdata[38] m_quad_tdata[19] m_quad_tready m_quad_tdata[32]
   m_quad_tdata[49] m_quad_tdata[14] m_quad_tdata[17] m_quad_tdata[1]
   m_quad_tdata[10] m_quad_tdata[25] m_quad_tlast m_quad_tdata[30]
   m_quad_tdata[33] m_quad_tdata[36] m_quad_tdata[39] m_quad_tdata[41]
   m_quad_tdata[43] m_quad_tdata[44] m_quad_tdata[22] m_quad_tdata[54]
   m_quad_tdata[47] m_quad_tdata[61] m_quad_tdata[7] m_quad_tuser
   m_quad_tdata[63] m_quad_tdata[16] m_quad_tdata[20] m_quad_tdata[24]
   m_quad_tdata[28] m_quad_tdata[31] m_quad_tdata[50] m_quad_tdata[58]
   m_quad_tdata[6] m_quad_tvalid m_quad_tdata[3] m_quad_tdata[11]
   m_quad_tdata[9] m_quad_tdata[0]

west::

   rst_cfg_n scan_en rst_core_n scan_mode clk_cfg scan_out[7] scan_out[6]
   scan_out[5] scan_out[4] scan_out[3] scan_out[2] scan_out[1] scan_out[0]
   clk_core scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3]
   scan_in[2] scan_in[1] scan_in[0]

The LEF session writes this list as ``LEVEL_pins.txt`` beside the views.

Supplies and blockages
----------------------

``VDD`` and ``VSS`` are pins on TopMetal1: 192 straps each, 2.2 um wide,
running north to south over the whole height (y 14.9 to 1,096.42 um). They
alternate at a pitch of 12.6 um, ``VSS`` from x = 27.86 um and ``VDD`` from
x = 40.46 um (left edges, run r08), with each net repeating every 25.2 um.
The SoC's TopMetal2 grid runs east to west across the block and must drop a
TopVia2 onto every strap of its net that it crosses. TopMetal2 belongs to
the SoC over the whole block. The LEF has no shape on it.

The LEF obstructs Metal1 to TopMetal1 over the whole outline, so the SoC may
route no signal over the block below TopMetal2, and reaches the signal pins
from outside the edges only.

Clocks
------

``clk_cfg`` is ``clk_core`` divided by two in the SoC's clock controller.
Every rising edge of ``clk_cfg`` must fall on a rising edge of ``clk_core``
within 50 ps either way at the block's pins, since the constraints take these
50 ps as extra uncertainty between the two clocks and time the crossings
register to register.

The block's port budgets count from the mean arrival of each clock at its
registers. The SoC balances its own registers on each interface to that
latency: those of the pixel and quad streams to ``clk_core``, those of the
AXI4-Lite port and ``irq`` to ``clk_cfg``. The two pins themselves stay within
the 50 ps above. Mean register arrival from an ideal edge at the pin, as the
views measure it, and as sign-off measures it with the budgets'
``sg13g2_buf_4`` driving each pin, were in run r14:

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core``, views (ns)
     - ``clk_core``, sign-off (ns)
     - ``clk_cfg``, views (ns)
     - ``clk_cfg``, sign-off (ns)
   * - slow
     - 2.730
     - 2.808
     - 2.626
     - 2.834
   * - typical
     - 1.779
     - 1.824
     - 1.681
     - 1.792
   * - fast
     - 1.250
     - 1.276
     - 1.141
     - 1.200

``clk_cfg`` enters through 1,000 um of wire to a chain of delay cells
ahead of its trunk, so its latency depends on the pin's drive more than
``clk_core``'s does. The SoC should balance to the figures of its own
driver, which lie between the two columns for a driver between an ideal
edge and ``sg13g2_buf_4``.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` are active low and assert asynchronously.
Each reaches only the first stages of its domain's two-stage synchronizer,
within 4.0 ns of the pin, with no hold check. A pulse must last at least
four cycles of its own clock (34 ns on ``rst_core_n``, 67 ns on
``rst_cfg_n``). Release needs no timing against the clock, since the
synchronizer retimes it. ``s_pix_tready`` and the AXI4-Lite ready outputs
stay low for at least the first two rising edges of their clock after the
release. In the models each reset port carries the 4.0 ns bound as a setup
arc against its own clock.

Port budgets
------------

The block was closed to these budgets, counted from the mean clock arrival
at its registers, with an ``sg13g2_buf_4`` driving each input and 10 fF on
each output. Minimum input and output delays are 0.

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
- Read ``ID`` to tell the levels apart: 0x51584C41 on the base and the
  revision, 0x11584C41 on ``labasa_qx_mfix``. The quads of one frame come
  out in another order there, and busy frames drop fewer points.

Power and supply drop
---------------------

Sign-off of run r14, on the bench workload (461 us, mode func, typical
corner):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - total power
     - 72.1 mW
   * - clock network
     - 36.4 mW
   * - registers
     - 31.4 mW
   * - SRAMs
     - 3.0 mW
   * - leakage
     - 0.02 mW
   * - static IR drop
     - 0.04 % (0.448 mV on ``VSS``, 0.417 mV on ``VDD``)

The drop is taken with ideal supplies on all 192 TopMetal1 straps of each
net, so the SoC's TopMetal2 grid and its own drop come on top.

Scan
----

Shift mode has ``scan_mode`` and ``scan_en`` at 1, with the tester's 25 MHz
clock (40 ns) on both clock ports. ``scan_mode`` also routes the raw reset
ports to the flops. Every port is driven and strobed 8 ns from the scan
clock. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, both on the
west edge. Every functional flop is on a chain at all three levels
(``make chain-check``, run r21). The chains as laid out:

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - domain
     - flops
   * - 0, 2 to 5
     - ``scan_in[0]``, ``scan_in[2:5]``, ``scan_out[0]``, ``scan_out[2:5]``
     - ``clk_core``
     - 1,245 each
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - ``clk_core``
     - 1,246
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - ``clk_core``
     - 1,245
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_cfg``
     - 111

Placement stitches the registers by location, 1,245 on chains 0 to 5 and
1,244 on chain 6 (``build/labasa_qx/reports/scan_chains.rpt``). The aborted
beat's metal change (Status of the aborted beat) stitches its two flops in:
``last_flags[0]`` (``spare_g29_core_0``) into chain 1 between
``u_frame_ctrl.dropped_beats[22]`` and ``[21]``, and ``abort_taken``
(``spare_g50_core_0``) into chain 6 between ``u_quad_out.m_quad_tdata[23]``
and ``[24]``. The patch stage writes the chains as laid out to
``build/labasa_qx/reports/scan_chains_fix.rpt``, which the chain check and
the scan shift of every level read.

Spare cells
-----------

The base carries spare groups for a late change in metal alone. Each group
holds ``sg13g2_nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``,
``xnor2_1``, ``mux2_1``, ``a21oi_1``, ``inv_1``, ``inv_4``, ``buf_1``,
``buf_4`` and ``dlygate4sd3_1``, one ``sg13g2_sdfrbpq_1`` on clk_core (two
in the three groups beside the cluster hash), and in groups near clk_cfg
registers one ``sg13g2_sdfrbpq_1`` on clk_cfg. The plan and its derivation
are in the specification (Floorplan, Spare cells).

Names give the group and the kind: ``spare_g07_nand2`` is group 07's NAND,
``spare_g07_core_0`` its clk_core flop, ``spare_g07_cfg_0`` its clk_cfg
flop. Each group ties its inputs through its own ``spare_gNN_tielo_K``
(nets ``spare_gNN_lo_K``, at most eight pins each) and ``spare_gNN_tiehi_0``
(net ``spare_gNN_hi``, the flops' RESET_B). Every other input is tied low,
and the outputs are open. A change takes a spare by moving its input pins
from the tie nets to functional nets and hooking its output to the loads.

- Gates, tie cells and tie nets are dont_touch, and every spare is FIRM.
  The flops are dont_touch from the clock tree on. A change must lift
  dont_touch on what it takes.
- The flops' CLK pins hang on the free, ungated part of their domain's
  tree, so a taken flop is clocked as it stands. Its D, SCD and SCE are
  tied low and RESET_B high. A flop that needs a reset must have RESET_B
  moved to the domain's synchronized reset net.
- Twelve clk_core spare flops hang on branch nets of the tree, not on a
  leaf buffer, with clock pin slews of 58 to 109 ps at the typical corner
  in r16 (``make clock-pin-report``): those of groups g51, g09, g43, g00,
  g19, g53, g03, g07, g20, g63, g27 and g44. The other clk_core spare flops
  sit on leaf nets (at most 56 ps). Where a change has the choice, it
  takes a flop from a group not in that list.
- Untaken spare flops are not on the scan chains. A change that takes one
  stitches it into a chain of its domain in metal, in the same edit list,
  and ``make chain-check`` counts the flops that the edit list takes as
  functional flops, which must be on a chain.
- ``make spare-check`` lists the spares by kind and region, proves each
  tied and unloaded, and fails unless every register has a complete group
  within 200 um. ``make picture-spares`` marks the groups on the final
  layout.

The groups of run r16 by region (the unit with the most registers within
200 um of the group), from ``make spare-check`` on its final database.
``runs/r17_spares.png`` marks them on the layout (r16 and r17 share it), and the check prints
each group's centre.

.. list-table::
   :header-rows: 1

   * - region
     - groups
     - cells
   * - ``u_fit``
     - 31
     - 589
   * - ``u_boundary`` (three beside the cluster hash, at about 2,040 to 2,125 um east and 570 to 610 um north)
     - 13
     - 250
   * - ``u_front_end``
     - 6
     - 114
   * - ``u_csr``, ``u_find_engine``, ``u_labeler``, ``u_lb1``
     - 3 each
     - 60, 57, 58, 60
   * - ``u_ps0``
     - 2
     - 38
   * - ``u_ct0``, ``u_lb0``, ``u_pixel_in``
     - 1 each
     - 19 each

Seven groups hold a clk_cfg flop (``u_csr``, ``u_lb1`` and ``u_labeler``
regions, near the register file).

Status of the aborted beat
--------------------------

From release 1.3 the aborted end-of-frame beat after a clk_core reset sets
``IRQ_STATUS.frame_done`` and the ``aborted`` flag of ``STATUS`` when it is
accepted (interface, Quad stream). The change is drawn in metal with spare
cells on the closure ECO's database of release 1.2, ahead of the base's
final stage, so the revision and the metal-only level carry it too.
``rtl/``, ``tb/`` and the flow up to the closure ECO stay as released, so
``make`` rebuilds that database. The mended RTL and bench are copies
patched from ``eco/aborted_beat/`` into ``build/labasa_qx/aborted_beat/src``,
which ``design.json`` names, and ``make fix-synth`` synthesizes them for
the equivalence check. The edit list is ``eco/aborted_beat/edits.txt``.

.. list-table::
   :header-rows: 1

   * - logic
     - spares taken
     - function
   * - ``abort_taken``
     - g50: ``core_0``, ``nand2``, ``nor2``
     - set in the cycle after the port takes a beat with ``tuser`` high and
       no frame's end-of-frame beat on it, reset with quad_out
   * - repeaters to frame control
     - ``buf4`` of g50, g07, g40, g21, g62 and g23
     - about 2.6 mm along the south row, in runs under about 500 um so
       that each keeps the Metal3 antenna rule
   * - ``last_flags[0]``
     - g29: ``core_0``, ``or2``, ``nand2``, ``a21oi``
     - set by ``abort_taken``, cleared by ``eof_taken`` and by the counters'
       synchronous reset
   * - ``irq_status[0]``
     - g29: ``inv1``, ``and2``
     - set by ``eof_taken`` or ``abort_taken``
   * - ``STATUS`` bit 16
     - g08: ``nand2``, ``and2``; g29: ``buf1``
     - ``last_flags[0]`` under the ``STATUS`` decode, into the read mux; the
       buffer repeats the decode, whose ``nor2_1`` cannot drive the run to
       g08 within the 1.2 ns slew limit

The patch takes 18 spares from eight groups and adds no cell. Three tie
cells are left unconnected: g50's tie-high, which drove only its flop's
RESET_B, and the tie-lows ``spare_g50_tielo_3`` and ``spare_g29_tielo_3``,
which drove only their flops' SCE. Both taken flops are on clk_core
chains (Scan), each between two neighbours on its own clock leaf, with its
scan enable from a branch of the ``scan_en`` tree that has room under the
fanout limit of 8. Groups g07, g08, g21, g23, g29,
g40, g50 and g62 are no longer complete, and the spare check reports the
cover instead of requiring it (``make checks``, with the edit list): 377
registers lie further than 200 um from a complete group in run r21. The
taken spares are no longer dont_touch, so the revision's closure ECO may
buffer their nets and resize them like other cells. The patch stage holds every other net as it is, except eight whose wires
blocked the pin access of the new connections, which the edit list routes
again, and it stops on a routing violation or a broken antenna rule left
on the nets it routed.

Metal-only level
----------------

``labasa_qx_mfix`` is the base's final database with two more changes
drawn in Metal1 to Metal4 and Via1 to Via3. No cell is added, removed,
moved or resized, and every filler stays.

.. list-table::
   :header-rows: 1

   * - change
     - base and revision
     - ``labasa_qx_mfix``
   * - cluster hash, both sites
     - the 1.1 fold ``f`` (specification, Cluster table)
     - ``h[j] = f[ORDER[j]]``, ``ORDER = (0, 7, 9, 2, 3, 5, 1, 6, 8, 4)``
       (specification, Hash of labasa_qx_mfix)
   * - ``ID``
     - 0x51584C41
     - 0x11584C41

The fold's XOR gates stay as they are. Each feeds the slot logic of one
bit over a two-pin net, and the patch moves the load end of 7 such nets at
the append site (``queue_hash``) and 7 at the re-key site
(``new_read_slot``). Fold bits 0, 5 and 8 keep their place, so no
inversion is needed. Bit 30 of ``ID`` loses its address decode: pin B1 of
``_44481_`` (``sg13g2_a21o_1``) moves to the net of the tie cell
``u_labrow.u_mem_23689``, which then holds two pins. The edit list is
``eco/labasa_qx_mfix/edits.txt``, and ``make mfix-level`` applies it to the
base's final database.

Spares left
~~~~~~~~~~~

The patch takes no spare cell and frees no gate, so every spare stays as
the base has it (``make mfix-checks``, which reads the base's edit list and
the level's together). The three groups beside the hash, g64, g65 and g66 (about 2,040
to 2,125 um east), keep their six XOR-type cells and six clk_core flops
for the next change there; ``runs/r18_patch_queue_hash.png`` shows them
beside the moved nets. The table of groups by
region above holds for this level unchanged.

The same patch on the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision's closure ECO left the fold's gates, their two-pin nets, the
slot logic's pins and ``_44481_`` as the base has them, so the same edit
list applies to ``build/labasa_qx_eco/6_final.odb`` as it stands.
The patch stage's script, run on r17's revision database (4 threads, a
scratch folder), made the same 15 edits and routed the same 16
nets in Metal1 to Metal4 with no violation left, in 60 s. That database
was not finished, timed or signed off. An industrial-grade level of the
changed design would be a fourth configuration: the revision's limits, the
same patched RTL and bench, ``[frozen]`` started from the revision's final
database, and the revision's SDC variables (``REVISION = eco``). Its hold
and slew bars are tighter, so a moved net that misses them would take a
spare delay cell or buffer from the groups beside the hash.

Known weaknesses
----------------

These stay open after runs r16 and r17:

- The worst clock pin slew at the typical corner is 142.4 ps (revision
  143.2 ps) against sign-off's 150 ps, where r14 had 85 ps. It is one
  pin. ``make clock-pin-report`` on r16's base database reads it at
  ``u_boundary.ct_data[40]/CLK``, a register that the tree builder hung on
  the branch net ``clknet_6_61__leaf_clk_core_regs`` 643 um from that
  net's buf_16, beside four leaf buffers. The next pins are spare flops
  hung on branch nets the same way (108.7 and 104.0 ps, 615 to 675 um
  from their drivers). Of 8,904 clock pins, 136 sit on branch nets (20 of
  them spare flops) and 8,768 on leaf buffers' nets, whose worst is
  56.0 ps. The tree builder did the same in r14: its tree, built again
  from 5827b29 to the tree stage (8 threads) and read by the same report
  with parasitics estimated from placement, has 118 pins on branch nets,
  the worst ``u_ps1.q[63]/CLK`` 660 um from its driver (241 ps there),
  where r16's tree stage has 136 with ``u_boundary.ct_data[40]/CLK`` worst
  (458 ps). The spares moved the placement, and with it which registers
  end up far along a branch net; r14's routed slews were not rebuilt.
  A late change that takes one of those spare flops gets that
  slew; moving such sinks to a leaf buffer would be a tree edit, so it
  belongs to a change that rebuilds the tree, not to a metal-only one.
- An append probes up to 8 cluster slots at 3 cycles a table read, also
  when the point store is full, so a frame whose pairs mostly probe long
  runs or find no slot runs far slower than one pixel a cycle, and the full
  pair queue holds the pixel stream. A 640 x 480 frame of one-pixel vertical
  stripes takes about 11.1 million cycles on ``labasa_qx_mfix`` and 13.6
  million on the base (specification, Throughput, from the stripes runs in
  ``runs/stripes.rst``). The 640 x 480 bench frame has few keys and takes
  789 input cycles more than its 307,200 pixels.
- Busy frames can reach the cluster hash's probe limit of 8 and drop points,
  which are counted and flagged. On the 46 frames of the hash study the 1.1
  hash of the base and the revision drops 47,766 points, and the reordered
  hash of ``labasa_qx_mfix`` 545, against 442 for a random mapping.
