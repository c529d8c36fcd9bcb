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
     - The locked ECO limits now carry the industrial grade's own bars,
       60 ps of hold uncertainty on every clock and a 0.8 ns transition
       limit, so the ECO configuration sets no timing bar of its own. The
       constraints select the same figures with ``REVISION=eco``, and the
       sdc check holds them to the lock.
     - ECO sign-off run (sdc, slack and electrical against the locked ECO
       limits)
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
     - Worked as closure item C5: each pin is set on extracted
       parasitics, and the tree-stage figures above came from placement
       estimates, which overstate the column's long wires.
     - clock skew check per pin (``make skew-check``)
   * - F3
     - The quad pins no longer lie below an east block, and the plan's
       pin table places them at the south edge's east end.
     - minor
     - The quad window is on the south edge between the south row and the
       east column. The specification and integration notes say so, and
       the floorplan check holds the pins to that window.
     - floorplan check (pin sides and windows)

Closure review after run r08
----------------------------

Run ``r08`` routed the design to GDS and ran the whole sign-off, but the
flow's own last report disagreed with sign-off by half a nanosecond, and
every ECO pass routed the block afresh. The flow, the constraints and the
layout of ``r08`` were read through for the causes. Each finding below
gives its failing case, the fix, and the run or check that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The ECO's last report on ``r08`` read +0.342 ns of setup at the
       slow corner where sign-off read -0.169 ns on the same endpoint, and
       it did not stop on the 15 slew misses. The flow timed with the
       kit's cell Liberty (revision 0.1.4) where sign-off reads the
       platform's (0.1.3), and with the nominal RC for both corners where
       sign-off takes 1.12 and 0.88 of the capacitance. The SRAM's setup
       time grows steeply with the 2.8 ns input slew, so the 12% moved
       that endpoint by 0.7 ns.
     - serious
     - The flow reads the platform's Liberty, extracts in a session of its
       own with sign-off's rules, via resistances and scaling, and times
       each mode and corner in a session of its own with sign-off's
       settings (``check_timing.tcl``). The ECO steers by that check and
       the final stage reports it.
     - on ``r08``'s database the check reads -0.169 ns, hold 0.181 and
       0.108 ns and shift-mode port hold -0.063 and -0.006 ns, as sign-off
       does; in run ``r11`` every mode and corner agrees to the picosecond
   * - C2
     - The first incremental ECO of ``r06`` ended with 580,787 violations.
       Its extraction ran in the routing session, and ``extract_parasitics``
       rewrites the wires it reads: on ``r08``'s database the wire entries
       fell from 2,268,858 to 459,761, the router's patches were gone and
       51 nets held diagonal segments (DRT-1010). A detailed route of the
       same database without the extraction found no violation in 96 s.
     - serious
     - Extraction runs in a session of its own. Each ECO pass locks every
       cell it does not change, destroys the wires of the nets it touched
       only, routes globally again and leaves the rest of the routing to
       the detailed router, for at most four passes. An incremental global
       route stopped on the route stage's database (GRT-0703), so the
       global route is run whole, which took no longer. A net is touched
       when its set of pins changes, not its count, since a removed buffer
       left a net with its count and a stale wire in run ``r10``.
     - run ``r11``: 99 cells and 247 nets, then 16 and 38, then clean,
       in 13.9 minutes
   * - C3
     - The transition misses of ``r08`` were on nets into the east
       column. The two point-store banks share 32 data, 9 address and the
       mask drivers (bank = point bit 10), and stood at the top and the
       bottom of the column, 800 um apart. At placement 459 SRAM pins had
       their driver more than 300 um away, and the last repeater of a
       fresh route, an ``sg13g2_buf_1``, drove 331 fF.
     - serious
     - Each pair faces its own channel. The cells driving an SRAM's inputs
       are placed in a 40 um strip before its pins, or over both strips of
       a pair. Slew and load keep 20% margins from placement on and 25%
       in the ECO, whose repair sees the extracted routes.
     - run ``r11``: no slew miss, worst SRAM input 0.560 ns against
       0.595 ns
   * - C4
     - clk_cfg reached the crossing registers 460 ps (slow) and 221 ps
       (fast) before clk_core, because its trunk was sized on placement
       estimates. The shift-mode port hold misses were on clk_cfg outputs.
       Run ``r09`` also showed that the flow never timed removal at the
       reset synchronizers, which shift mode does.
     - serious
     - A chain of delay cells ahead of the trunk's first stage is sized in
       the ECO from the spread of clk_cfg minus clk_core over the crossing
       pairs, measured at each corner in a session of its own. The flow's
       view of the constraints times reset removal as shift mode does, so
       hold repair covers it.
     - run ``r11``: clk_cfg minus clk_core -0.127 to +0.058 ns (slow)
       and -0.127 to -0.034 ns (fast); shift-mode hold +0.031 ns, port
       hold +0.126 ns. Run ``r13``, with the trunk at twice the spacing:
       -0.096 to +0.063 ns (slow), -0.148 to -0.086 ns (fast)
   * - C5
     - The SRAM clock pins led the mean register arrival by 0.22 to
       0.93 ns at the tree stage (review item F2). On extracted parasitics
       ``r08``'s leads were 0.41 to 0.88 ns, four pins outside the window.
     - serious
     - Every pin is held to 0.3 to 0.6 ns. The tree stage delays a leaf
       that leads by far too much, and the ECO sets each leaf on the
       check's lead: a delay cell ahead of its driver, an earlier delay
       cell out, or a nearby upper tree net for a late leaf.
     - run ``r11``: every pin 0.321 to 0.598 ns; ``make sram-report``
       gives each SRAM's setup and hold slack. Run ``r14``, with the
       margins of C8: 0.410 to 0.540 ns
   * - C6
     - ``r08`` was put together from stages run at three commits, and
       ``make signoff`` had never run whole.
     - serious
     - ``make signoff`` builds both levels from an empty folder and signs
       them off, and the run records give the time of each stage.
     - run ``r11``: 48 minutes to the base's final database, sign-off and
       checks 29 more; its revision part stopped on RSZ-3006. Run
       ``r13``: 77 minutes to the final database and views, all own
       checks passing, sign-off failing only on the views it had not yet
       committed (``runs/r13.rst``). Run ``r14``: 221 minutes for both
       levels, every own check passing on both (``runs/r14.rst``)
   * - C7
     - The strict deck of the sign-off notes marked two gates inside SRAMs
       on ``r11``, at 267.4 and 224.3 against the accepted 220, while
       OpenROAD's antenna check passed. The SRAM abstracts do carry gate
       areas, but OpenROAD leaves out the metal inside a macro
       (ANTENNAPARTIALMETALAREA), which the deck counts: behind
       ``u_par2.u_mem/A_ADDR[6]`` the deck's 267.4 is 72.5 inside the SRAM
       (the pin's ANTENNAMAXAREACAR) and 193.8 on the flow's wire, which
       OpenROAD read as 193.8 against 200.
     - minor
     - ``make antenna-check`` runs the stricter deck on the final GDS and
       fails on a ratio over 220; its self-test fails a gate on 400 um of
       Metal2 and one with a late diode. The flow reads a run-time copy of
       each SRAM abstract whose input gate areas are scaled by
       (200 - ANTENNAMAXAREACAR) / 200, so that OpenROAD's ratio is over
       200 exactly when the deck's total is, and repairs those nets with
       diodes. Sign-off reads the kit's own abstract.
     - ``r08``: 32 markers on 3 nets, worst 205.0. ``r11``: two gates at
       224.3 and 267.4. Run ``r13``: 0 markers, 152 diodes (114 in
       ``r11``)
   * - C8
     - The revision's own clock skew check failed on ``r12`` and ``r13``:
       on ``r13`` ``u_ps1.u_mem/A_CLK`` led by 0.602 ns against 0.6 and
       one fast-corner crossing reached -0.156 ns against 150 ps. The base
       had left them at 0.599 and -0.148 ns, because its ECO edited the
       tree only while the check failed, and the revision, which may not
       edit the tree, moved them by 3 and 8 ps in its reroute. On ``r12``
       the move was 104 ps, from coupling onto the clk_cfg trunk, which
       the trunks' double spacing of ``r13`` cured (5 ps).
     - serious
     - The base ECO counts an SRAM lead outside 0.33 to 0.57 ns and a
       crossing range outside 135 ps as misses of its own, for up to six
       passes. The clk_cfg chain is tuned by cell sizes as well as by
       cells in and out, measured at both corners in the session, and
       each SRAM leaf gets one edit a pass, judged by the next pass's
       check.
     - trial on ``r13``'s base database (one pass, 8 cells): leads 0.398
       to 0.540 ns, crossings -0.035 to +0.124 ns (slow) and -0.115 to
       -0.053 ns (fast). Run ``r14``: base leads 0.410 to 0.540 ns; the
       chain's sizes swung between two states and left the fast range at
       -0.148 ns, 2 ps inside the limit (no size between dlygate4sd1_1
       and buf_8 was tried, and the real step was 1.4 times the session's
       estimate). The revision moved it by 1 ps and passes the check:
       leads 0.406 to 0.539 ns, crossings -0.110 to +0.046 ns (slow) and
       -0.148 to -0.085 ns (fast)

Spare cells for release 1.1
---------------------------

Release 1.1 adds spare cells to the base, a layout change with the RTL
unchanged at 3df61ee (specification, Floorplan, Spare cells). The flow
and the checks were read for the ways spares can break the tree, the
scan chains, the distance rule and the revision. Each finding gives its
failing case, the fix, and the run or check that shows it. Release run
r17 reproduced r16's netlists and layouts at both levels, and every r16
figure below with them (``runs/r17.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A spare flop set dont_touch before the tree stops the tree builder
       (ODB-0370). One left off the tree, or hung on a gated branch, needs
       a tree edit when a change takes it, which a metal-only change can't
       make.
     - serious
     - Spare flops are created with CLK on their domain's clock port net,
       are left free through clock_tree_synthesis, and are set dont_touch
       after it. The closure ECO lifts that only for a clock pin buffer
       ahead of a spare (RSZ-3017 stopped ``r16``'s first ECO pass on
       ``spare_g11_core_0/CLK``).
     - ``r16``: the tree builder took 2,578 clk_core sinks on the free
       branch (2,508 registers and 70 spares) and 118 on clk_cfg (111 and
       7). The spare check on the final databases traced every spare flop to its port on the free tree, and found all 77 dont_touch.
   * - L2
     - The chain stitcher takes every scan flop, so a spare flop in a chain
       would load its Q with the next SCD and upset the balance of the 8
       chains. The floorplan check counted every scan flop against the
       chains and failed CI once spares were in (8,825 of 8,902).
     - serious
     - Spares are created after the chains are stitched and stay off them.
       The floorplan check counts spare flops apart, and the spare check
       fails on a loaded spare output.
     - ``r16``: scan shift through all 8 chains on both levels' final databases, floorplan check 8,825 of 8,825 scan flops on chains and 77 spare flops off them, spare check PASS on both levels
   * - L3
     - A register more than 200 um from a complete group, because the
       cover was found on global placement and cells move later, or
       because the spots near it are keep-outs.
     - serious
     - A greedy cover at a reach of 180 um from 10 um register bins,
       nearest-spot fallback within 190 um, and a check on the final
       database.
     - ``make spare-check``, which fails with one group removed (166
       registers uncovered on the placed database). ``r16``: every register within 187.1 um of a qualifying group on both levels' final databases
   * - L4
     - The revision's repair resizes, buffers or legalizes a spare, or
       hooks a new load onto a tie net, so that the base's spares are no
       longer what the next change expects.
     - serious
     - Gates, ties and tie nets are dont_touch, flops from the tree on,
       and every spare is FIRM after legalization. ``make eco-figures``
       compares each spare's master, place, status and nets between base
       and revision, and fails on a change or on a base without spares.
     - eco figures test case ``spare`` (a resized NAND fails). ``r16``: the revision left all 1,283 spares unchanged (340 cells added, 278 resized, 56 moved)
   * - L5
     - The 200 um rule over 3.45 mm2 of register area can't be met with
       1% of the cell area in spares.
     - minor
     - The count follows from the rule: 67 groups, 16,925 um2, 1.5% of the
       cell area, derived in the specification.
     - ``r16``: 67 groups, 1,283 cells with their ties, 16,925 um2
   * - L6
     - Closure review C8 continued: ``r14`` left the fast crossing range 2 ps inside 150 ps
       at both levels.
     - serious
     - The clk_cfg chain's sizes gain ``sg13g2_buf_16`` and
       ``sg13g2_dlygate4sd2_1``, and the session's predicted change is
       scaled by r14's measured factor of 1.4.
     - ``r16``: base crossings -0.047 to +0.052 ns (slow) and -0.093 to
       -0.035 ns (fast), SRAM leads 0.389 to 0.568 ns; revision -0.048 to
       +0.055 ns and -0.096 to -0.037 ns, leads 0.391 to 0.570 ns. Every
       range is at least 54 ps inside 150 ps and every lead at least
       30 ps inside 0.3 to 0.6 ns.
   * - L7
     - The tree builder hangs some sinks on a branch net instead of a
       leaf buffer's. One far from that net's driver has a slow clock
       edge, and a late change that takes such a spare flop inherits it.
     - minor
     - None in release 1.1: the worst pin stays inside the 150 ps limit.
       A change that rebuilds the tree can move such sinks to the nearest
       leaf buffer with spare fanout.
     - ``make clock-pin-report``. ``r16`` base: 136 of 8,904 clock pins
       on branch nets (20 spare flops), worst 142.4 ps at
       ``u_boundary.ct_data[40]/CLK`` 643 um from its driver, and
       spare_g51_core_0 and spare_g09_core_0 at 108.7 and 104.0 ps;
       pins on leaf nets at most 56.0 ps. r14's tree stage, built again
       from 5827b29: 118 pins on branch nets, the worst 660 um from its
       driver, so the behaviour predates the spares

Metal-only change of the cluster hash
-------------------------------------

The plan for the first late change, a new cluster hash drawn in metal on
the base's release 1.1 database as the level ``labasa_qx_mfix``, was read
against the project as released at 1.1. Run r18 is the level's candidate
build and sign-off on r17's base database, and run r19 the release run of
all three levels (release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The bench expects ID 0x51584C41 and every case's beats in slot order
       under the 1.1 hash, so it fails on the patched RTL. The append cases
       were searched for keys that collide under the 1.1 hash.
     - serious
     - The model, the bench's expected ID and the cases are patched copies
       for the level (``eco/labasa_qx_mfix/*.patch``, ``make
       mfix-sources``). The patched generator searches again: the append
       case's keys (48, 14) and (49, 46) collide at slot 930, and the
       overflow case is now a bar with 64 holes and 31 dots below it, since
       the 1.1 layout drops nothing under the new hash.
     - ``r18``: the level's bench passes 16 of 16 runs on the patched RTL
       (``bench_frame_cycles`` 55,152) and gate simulation on its netlists;
       the base's cases and bench are unchanged. CI runs the level's lock,
       design and bench checks.
   * - H2
     - The synthesis script took its folder from the base's setup, so the
       patched RTL overwrote ``build/labasa_qx/1_synth.v``. This happened
       once in r18's work folder, which held no release netlist.
     - serious
     - ``synth.tcl`` writes into ``SYNTH_DIR`` when it is set, and the
       level's rule sets it to ``build/labasa_qx_mfix``.
     - ``r18``: the level's netlist in its own folder, equivalence PASS
       against it. ``make release-compare`` fails on a base netlist
       written from the patched RTL; its run on the release build is
       open.
   * - H3
     - Six XOR-type spares beside the hash and +0.192 ns on the base's
       worst path, which starts in the hash.
     - serious
     - The new hash reorders the fold's output bits, which moves only the
       two-pin nets from the XOR gates to the slot logic: no spare, no gate
       level. Candidates that move XOR inputs need nets on Metal5 and were
       not taken (specification, Candidates).
     - ``r18``: setup +0.192 ns and hold +0.031 ns, the base's own figures
       and paths; hash check PASS on both corpora.
   * - H4
     - Stock incremental routing moves neighbours and clock trunks, and
       antenna repair adds diodes, which are new cells.
     - serious
     - ``mfix_patch.py`` holds every other net as special wiring, routes
       only the 16 changed nets in Metal1 to Metal4, and copies their wires
       into the edited database, checking each copy shape by shape. It
       refuses a net whose old wiring reaches Metal5. No antenna repair was
       needed.
     - ``r18``: frozen PASS with Via4 to TopMetal2 held and base layers
       kept; metal-only figures 16 nets, 7 masks (Metal1 to Metal4, Via1 to
       Via3); 0 antenna violations in the flow's check, DRC 0 and LVS
       PASS, strict antenna deck worst ratio 200.2. ``make mfix-patch-test``
       stops the patch on a net drawn on Metal5.
   * - H5
     - A release run of three levels on a shared machine can pass six
       hours.
     - serious
     - The level needs only the base's final database, so ``make signoff``
       runs it beside the revision. Its stages took 9 minutes to the GDS
       in r18.
     - ``r19``: one ``make signoff THREADS=8`` of all three levels from an
       empty build folder at 01dd610, 03:08:57 to 08:45:24, 336.5
       minutes. Alone on the machine to the base's views (180 minutes);
       the level's stages (06:08:50 to 08:15:25) ran beside the
       revision's, and the release sign-off runs beside both.
   * - H6
     - The start database may differ from what was released.
     - minor
     - The release run's base views must equal release 1.1's checksums.
       ``make release-compare`` holds the base's and the revision's
       netlists, final DEF, GDS (without date records), SPEF (without
       ``*DATE``) and views to ``runs/release_1.1.sha256``, written from
       r17's build.
     - ``r19``: ``make release-compare`` PASS, 25 files equal to
       ``runs/release_1.1.sha256`` (the base's ``1_synth.v``, final DEF,
       netlist, GDS without date records, SPEF without ``*DATE``, LEF,
       Liberty and SDC views, and the revision's). r18 started from r17's
       own final database; r16's build passes the compare, and a base
       netlist from the patched RTL fails it.
   * - H7
     - The closure ECO removes and places fillers.
     - minor
     - ``mfix_patch.py`` touches no cell or filler.
     - ``r18``: frozen base_layers PASS, figures 0 cells added, removed,
       moved or resized and 0 fillers touched.
   * - H8
     - An ID bit that goes from 0 to 1 needs an address decode.
     - minor
     - The new ID clears bit 30 only (0x51584C41 to 0x11584C41), a tie.
     - ``r18``: equivalence PASS with the patched RTL; the bench reads
       0x11584C41.

Status of the aborted beat for release 1.3
------------------------------------------

The change that sets ``IRQ_STATUS.frame_done`` and the ``aborted`` flag of
``STATUS`` on the aborted beat, drawn in metal on the base's closure
database for all three levels, was read against the interface, the RTL and
bench patches in ``eco/aborted_beat/``, its edit list and the released
netlist, with the cases worked through by hand and in simulation. No fault
was found in the function of the RTL change or of the edit list:
``abort_taken`` fires only for the aborted beat, the other flags are clear
when it sets its own, and each taken spare gives the function that the RTL
patch asks for (sign-off also proves the final netlists equal). The faults
found are in the documents, the bench, and the scan of the two taken
flops (A6).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - After power-up with ``m_quad_tready`` high the aborted beat is
       accepted before the first AXI4-Lite read can complete, so the reset
       values 0 of ``IRQ_STATUS`` and ``STATUS`` cannot be read back.
     - low
     - The interface says the reset values hold only until the aborted beat
       is accepted.
     - ``quadreset`` and ``axil`` expect 0x1 and 0x0001_0000 after the
       reset (``make test``)
   * - A2
     - The row on a write-one-to-clear in the cycle of its event said the
       bit stays set and the interrupt stays asserted, which is wrong after
       a clk_core reset, where the bit is clear before the aborted beat. The
       row also leaves the meeting cycle undefined at the ports.
     - low
     - The outcome now reads that the bit is set and the interrupt asserted
       if enabled. The meeting cycle at the ports is not defined yet.
     - ``clear_meets_event`` in ``resets`` for a frame's end-of-frame beat
       only; open for the aborted beat (README, Known weaknesses)
   * - A3
     - The bench checks ``irq`` 40 cycles after the aborted beat, not
       within the 4 clk_core cycles that the interface gives. The RTL
       raises it 1 to 2 cycles after ``IRQ_STATUS``.
     - low
     - None in this release, since the bench patch is what the levels were
       signed off with.
     - open (README, Known weaknesses)
   * - A4
     - The status after the aborted beat is not checked after a reset with
       a frame's end-of-frame beat or a quad beat on the port, with
       ``m_quad_tready`` low for long after a reset, after a clk_cfg reset
       alone while the beat waits, or with a clear meeting the beat. The RTL
       gives the required values in each (simulated).
     - low
     - None in this release, as for A3.
     - open (README, Known weaknesses)
   * - A5
     - The power-up case of ``quadreset`` holds both resets for
       8 x 8.333 ns = 66.664 ns, under the 67 ns that the interface gives as
       the shortest ``rst_cfg_n`` pulse, and its comment calls that the
       shortest pulse of both resets.
     - low
     - None in this release; the design works with it, and a pulse of the
       stated length is longer.
     - open (README, Known weaknesses)
   * - A6
     - Release 1.3's edit list connects the two taken flops' D, Q and one
       RESET_B only, and leaves their SCD and SCE on the spare ties, so
       ``abort_taken`` and ``last_flags[0]`` are off the chains and the
       block is not full scan at any level. The floorplan check counted
       every flop named like a spare as a spare, so it passed.
     - serious
     - Release 1.4's edit list stitches both into clk_core chains in
       metal (integration notes, Scan). The chain check takes the spares
       that the edit list takes as functional flops and runs on the final
       database of every level.
     - ``r21``: chain check PASS on all three levels, 8,827 of 8,827
       functional flops on chains, and FAIL on release 1.3's base from
       r20 naming both flops; scan shift through chains 1 and 6 at 1,246
       and 1,245 flops; ``chain-check-test``
