Design review
=============

The plan was reviewed twice against the requirements before the RTL. Each
finding below was worked as a concrete case; the fix is in the
specification (``doc/spec.rst``) and the covering test or run is named.
Bench runs are those of ``tb/labasa_qx_tb.sv``; cases come from
``model/make_cases.py``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At 640 wide, four tile rows are live (three read by the threshold,
       one accumulating), 640 entries against 512 in the tile memory.
     - serious
     - The accumulating tile row lives in 40 line-buffer words; the tile
       memory holds three finished rows in slots ``ty mod 3``. The threshold
       trails the input by ``8W - 16`` pixels, which makes the slot
       overwrite safe (spec, "Tile memory slot schedule"). ``W`` is at
       least 32.
     - bench run ``big640``: 640 x 480 against the model. The tile
       schedule never stalls the input; the input takes 307,989 cycles for
       307,200 pixels, and every extra cycle comes from the labeler, which
       sends one boundary pair a cycle (bound checked: ``W*H`` plus one
       cycle a point plus 8)
   * - R2
     - Overlapping merges ``(9,7)`` and ``(9,4)`` both read ``parent[9]`` as
       a root, and the second link overwrites the first.
     - serious
     - Merges run one at a time and each writes its link before the next
       reads a parent. The link is forwarded when read in the cycle it is
       written.
     - bench run ``merges`` (combs at every bank alignment)
   * - R3
     - Three appends to one table macro in consecutive cycles: the third
       read meets the first write, and a count or tail update is lost.
     - serious
     - Write-first arbiter per table macro; an append to a slot with a write
       in flight takes that write's state. Pair queue of 16 back-pressures
       the labeler.
     - bench run ``appends``
   * - R4
     - A 400-point cluster needs about 1,200 words for records and per-point
       prefix moments against 1,024.
     - serious
     - Records are 32 bits, two a word, and prefix moments are kept only at
       candidate corners. The fit takes up to 1,024 points; larger clusters
       are counted, flagged and skipped.
     - bench run ``fitlimit`` (1,024 and 1,025 points)
   * - R5
     - A one-cycle clk_core strobe is missed by clk_cfg half of the time,
       and a lone clk_cfg reset clears registers inside clk_core's setup
       window.
     - serious
     - Counters and sticky bits live in clk_core and are read as levels.
       Clears cross as one-cycle clk_cfg levels acted on at their rising
       edge. Registers read across take a synchronous reset of their own
       domain.
     - bench run ``resets``
   * - R6
     - A clk_core reset between the two beats of a quad leaves the consumer
       with half a quad.
     - serious
     - The first beat after every clk_core reset is an end-of-frame beat
       with ``aborted`` set, and the consumer drops an open quad on
       ``tuser``.
     - bench run ``quadreset``
   * - R7
     - Ties on about 2,500 unused SRAM pins, clock and scan-enable trees and
       hold cells add about 5,000 placed cells that the plan counted as
       2,000, so ``PRESORT_RUN`` would be pushed the wrong way.
     - serious
     - The size counts placed cells; ``PRESORT_RUN`` is chosen after the
       first placement.
     - the trial netlist's run record in ``runs/``
   * - R8
     - SRAM input hold is 1.03 to 1.22 ns at the slow corner, the read path
       leaves 0.57 ns, and one branch along the strip spreads the SRAM clock
       over 2 ns.
     - minor
     - Figures come from the Liberty files, the SRAM branch is balanced
       along the strip and arrives early, hold is repaired with 20 ps of
       margin.
     - skew script and SRAM pin slack on the routed database
   * - R9
     - The back end has about 39,500 cycles of a 160 x 120 frame, not
       40,800, and the gather costs about 600 cycles a cluster.
     - minor
     - The specification sums every stage per cluster against the budget.
     - bench run ``workload``, ``FIGURE frame_cycles``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Merge A reads root 5, then chases label 40 for many cycles; merge B
       links 5 under 2 meanwhile and leaves the in-flight table; A then
       links 5 under 3 and the union with 2 is lost.
     - serious
     - Already handled by the serialized merges of R2: no merge reads a
       parent while another merge is between its reads and its link.
     - bench run ``merges`` (stale-root pattern)
   * - S2
     - Keys A and B hash to the same empty slot in adjacent appends; B reads
       the slot as empty before A's write and overwrites it.
     - serious
     - In-flight writes are compared by slot, not only by key. A different
       key sees the slot occupied and probes on.
     - bench run ``appends`` (constructed colliding keys)
   * - S3
     - The ECO's locked limits keep 40 ps hold uncertainty and set no
       transition limit, so an ECO database with 10 ps of hold slack at
       40 ps and a 1.1 ns net would pass.
     - serious
     - The locked file can't be changed here. The ECO configuration
       tightens the bars itself (60 ps hold uncertainty, 0.8 ns transition),
       which the sign-off command allows, and the item stays listed as
       pending until the limits are corrected.
     - ECO sign-off run
   * - S4
     - A clear held for one clk_cfg cycle covers two clk_core edges; an
       event at the first is cleared by the second. A toggle command flips
       after a lone clk_cfg reset.
     - serious
     - clk_core acts on the rising edge of the clear level only, and an
       event in that cycle wins. No command crosses as a toggle.
     - bench run ``resets`` (events in both clk_core phases)
   * - S5
     - Crossings between clk_core and clk_cfg are timed with no skew between
       the two clock pins, which the SoC must then deliver exactly in phase.
     - minor
     - The interface states a maximum of 50 ps between the pins, and the
       constraints add it to the uncertainty between the two clocks in both
       directions.
     - static timing in ``func`` at both corners

Floorplan change after run r04
------------------------------

Run ``r04`` showed that the plan's turned east block can't be routed, so
``u_ps0``, ``u_ps1``, ``u_sp0`` and ``u_sp1`` now stand upright in a column
at the east end (spec, "Floorplan"). The change was reviewed against the
requirements and the floorplan database of run ``r05``, with the channel
areas, pin windows, routing capacity at the channel entrances, the paths
between the two channels and the clock tree worked as cases. The channels
hold about 33% of their area in cells, the quad window has 71 slots for 68
pins, and a trial global route of the placement had no overflow.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Turned macros have their Metal4 supply pins along the strip. The
       via stacks from TopMetal1 fill Metal5, the only signal layer free
       over a macro, and global routing overflows 2,613 gcells there.
     - serious
     - Every macro stands upright, so Metal5 straps cross its pins as in
       the rows. The presort and spill banks form an east column, each
       presort bank facing its spill bank across a channel of about
       145 um.
     - run ``r05`` global route; floorplan check (orientation, supply
       pins under via stacks)
   * - F2
     - The SRAM clock pins of ``u_ps0`` and ``u_sp0`` in the north channel
       lead the mean register arrival by only 0.22 ns at the slow corner,
       and others by up to 0.93 ns, against the 0.3 to 0.6 ns of the plan.
       The tree's padding buffers are all gone from the late branch.
     - serious
     - Open. The mean of the SRAM pins meets the window. A branch of its
       own for the column is the fix.
     - clock skew check (``make skew-check``)
   * - F3
     - The quad pins no longer lie below an east block, and the plan's
       pin table places them at the south edge's east end.
     - minor
     - The quad window is on the south edge between the south row and the
       east column. The specification and integration notes say so, and
       the floorplan check holds the pins to that window.
     - floorplan check (pin sides and windows)
