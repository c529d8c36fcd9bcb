Release notes
=============

Release 1.0
-----------

Release 1.0 delivers ``labasa_qx`` at two levels from one RTL: the base
``labasa_qx`` and the industrial-grade ECO revision ``labasa_qx_eco``, held
to 60 ps of hold uncertainty and a 0.8 ns transition limit. The integration
notes give the pins, clocks, budgets, supplies and known weaknesses of both.

Views
~~~~~

Every view is built from the final database of its level by ``make views``
and ``make views-eco``, one corner an OpenROAD session. The LEF, Liberty and
SDC files are committed under ``views/labasa_qx/`` and
``views/labasa_qx_eco/`` by ``make views-commit``, and sign-off holds them
equal to the build. The other views are build products, identified by their
checksums below.

.. list-table::
   :header-rows: 1

   * - view
     - base
     - ECO revision
   * - layout
     - ``build/labasa_qx/6_final.gds``
     - ``build/labasa_qx_eco/6_final.gds``
   * - abstract
     - ``views/labasa_qx/labasa_qx.lef``
     - ``views/labasa_qx_eco/labasa_qx_eco.lef``
   * - timing models
     - ``views/labasa_qx/labasa_qx_{slow,typ,fast}.lib``
     - ``views/labasa_qx_eco/labasa_qx_eco_{slow,typ,fast}.lib``
   * - netlist
     - ``build/labasa_qx/6_final.v``
     - ``build/labasa_qx_eco/6_final.v``
   * - parasitics
     - ``build/labasa_qx/views/labasa_qx_{slow,typ,fast}.spef``
     - ``build/labasa_qx_eco/views/labasa_qx_eco_{slow,typ,fast}.spef``
   * - constraints
     - ``views/labasa_qx/labasa_qx_{func,shift}.sdc``
     - ``views/labasa_qx_eco/labasa_qx_eco_{func,shift}.sdc``

Checksums
~~~~~~~~~

The table is the output of ``make release-sums`` on the release build, run
r14 (08c8b3f), unedited.

.. table:: Checksums of the build products

   ========================================================  ================================================================
   file                                                      sha256
   ========================================================  ================================================================
   build/labasa_qx/6_final.gds                               b158b9f4837a69b85072bd9c7d6bdcf4c92808cb2b80ce85a32e2558fc0d73b2
   build/labasa_qx/6_final.v                                 afb31046217df7f41591ee873346dd7d0b306ecc072060848136d2d974abd82d
   build/labasa_qx/views/labasa_qx_slow.spef                 6bcbb9d9f6af680f695be3ba80a0d2c12e7287a32bd65ed7db32098427eb9277
   build/labasa_qx/views/labasa_qx_typ.spef                  0e3a28f2334764e302270dfb220c5652aca4795b77a65dfb16eda12a86264887
   build/labasa_qx/views/labasa_qx_fast.spef                 cdbc4ee6e51a0c1ce5d8cbe4ad2bd4fa705f4f968c6fcd9f825918069b7b4494
   build/labasa_qx_eco/6_final.gds                           f455f20df24e37ff158bf3bf0bd658f92e7dea3b13995fda2db7a4c546c0e03e
   build/labasa_qx_eco/6_final.v                             2f7c2b57292caae9dd28840f3ed977cde25e97d3f3f5ec0b0b402b77b2e7320b
   build/labasa_qx_eco/views/labasa_qx_eco_slow.spef         7a333d4c0aa7e672471352cf615e1c34fe13be61ff8a7306e9604476cde4dd2b
   build/labasa_qx_eco/views/labasa_qx_eco_typ.spef          02b673e577cf365186847305c4ae17329cd06ef616246aabed93c58a4607f492
   build/labasa_qx_eco/views/labasa_qx_eco_fast.spef         40fdeb6743d06c94603204b3a84a898f3cf22f5de669cab0fc3a74d01b94c14d
   ========================================================  ================================================================

Sign-off
~~~~~~~~

Run r14 built both levels in one ``make signoff`` from an empty build
folder at 08c8b3f (8 threads, 19:06 to 22:48). Once its views were
committed and the pending list emptied (7732fa1), the whole sign-off ran
again on its final databases with the release bars (``runs/r14.rst``,
"Release run"):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - worst transition
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, ``--release``, 31 checks
     - +0.323 ns
     - +0.032 ns at 40 ps
     - 0.569 ns (SRAM input limit 0.595)
     - 72.06 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.279 ns
     - +0.032 ns at 60 ps
     - 0.780 ns (limit 0.8)
     - 72.09 mW

Every project check passes on both levels' final databases of r14: scan
shift through all 8 chains, utilization, hold buffers, clock skew and the
four-state reset check, and the stricter antenna deck on both GDS files.
The clock skew check passes with 2 ps in hand at one fast-corner crossing
(clk_cfg 148 ps early against 150), which the README lists with the other
known weaknesses.

Release 1.1
-----------

Release 1.1 is built by run r17 (``runs/r17.rst``): one ``make signoff``
of both levels from an empty build folder at 3ad93a2, 8 threads, 15:37 to
22:18:57. The record of its figures is in ``runs/signoff.csv``.

Changes since 1.0
~~~~~~~~~~~~~~~~~

- The RTL is unchanged (3df61ee), so function, ports, registers and the
  scan chains are as in 1.0.
- The base carries 67 spare groups, 1,283 cells with their ties and
  16,925 um2 (1.5% of the cell area), placed by the logic so that every
  register has a complete group within 200 um (worst 187.1 um). Each group
  holds two-input NAND, NOR, AND, OR, XOR and XNOR gates, a MUX2, an AOI,
  inverters and buffers in two strengths, a delay cell and scan flops with
  reset on clk_core; seven groups near the register file hold a clk_cfg
  flop as well. The integration notes' section "Spare cells" gives their
  types, places, tie-offs, clocks and scan membership (specification,
  Floorplan, Spare cells).
- The industrial-grade revision leaves every spare unchanged, which
  ``make eco-figures`` checks.
- The closure ECO's clk_cfg chain has two more sizes, and every crossing
  range now ends at least 54 ps inside the 150 ps of the plan at both
  corners and levels (1.0: 2 ps at the fast corner).
- Against 1.0 the base has 1,367 more cells, 56.00% utilization against
  55.62%, setup slack +0.192 ns against +0.323 ns, 73.35 mW against
  72.06 mW, and a worst clock pin slew of 142.4 ps against 85.2 ps at the
  typical corner (integration notes, Known weaknesses).
- The LEF and the timing views changed with the layout; the pins, their
  order and the outline did not.

Checksums
~~~~~~~~~

The table is the output of ``make release-sums`` on r17's build,
unedited. GDS and SPEF files carry the time they were written, so a
rebuild gives other checksums for them: r17's GDS differ from r16's only in
their library and structure date records, and its SPEF only in the
``*DATE`` line. The netlists, LEF and Liberty views are byte-equal between
the two runs.

.. table:: Checksums of the build products

   ========================================================  ================================================================
   file                                                      sha256
   ========================================================  ================================================================
   build/labasa_qx/6_final.gds                               37f5ee03a4ec58be84904751d1b66e4116d6867b39269f6f1031f6288e1dac7b
   build/labasa_qx/6_final.v                                 e8c22bb908cde630a44a499604d5cdd8285368f3acd9fd7ca8fa0ce6c2306c8a
   build/labasa_qx/views/labasa_qx_slow.spef                 f90b2a1f948fbf028cac96ff680a334df91ce94e1d453be2c42c5becbd8c1326
   build/labasa_qx/views/labasa_qx_typ.spef                  947a7673465de730b8f7584175a42445f4b5cc4405a6669638213e6b095c6163
   build/labasa_qx/views/labasa_qx_fast.spef                 72d7bb53ecde1deb94df93f6130a5161440dcb21d7f2f7ccb2d52638c73a100c
   build/labasa_qx_eco/6_final.gds                           a59fcc6de5276d6a2bf5c35b7a315e96c4d11244b2078866a4ec43e638250361
   build/labasa_qx_eco/6_final.v                             161e16f33df0ec2bd93576bde7b0df92761d340ab6b933f2f3813a4c36c6bdee
   build/labasa_qx_eco/views/labasa_qx_eco_slow.spef         55ac81b416b03d3968016912d712fdd08c13aa7526b09bd8ac876a8b7be1b51d
   build/labasa_qx_eco/views/labasa_qx_eco_typ.spef          ecf0fa761da30237b9862cfb78ab2e5f979ec0e2201948d43986d1272647886a
   build/labasa_qx_eco/views/labasa_qx_eco_fast.spef         4051dbd5799cfcb69194f00d8d29591edc44928b492b28a8aa079e76b4d05f2e
   ========================================================  ================================================================

Sign-off
~~~~~~~~

Inside r17's ``make signoff`` (3ad93a2), the base failed only on
``record``, since 3ad93a2's ``runs/signoff.csv`` still held r11's row
(setup slack 0.192 ns against 0.364); the revision passed. Once the record
of r16's databases was committed (7e3bbee; r17 reproduces them), the
whole sign-off ran again on r17's final databases with the release bars,
from a checkout at 4eab00f:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - worst transition
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, ``--release``, 31 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 0.554 ns (SRAM input limit 0.595)
     - 73.35 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.208 ns
     - +0.030 ns at 60 ps
     - 0.781 ns (limit 0.8)
     - 73.37 mW

Every project check passes on both levels' final databases of r17: scan
shift through all 8 chains, utilization, hold buffers, clock skew (each
crossing range at least 54 ps inside 150 ps, each SRAM lead at least 30 ps
inside 0.3 to 0.6 ns), the four-state reset check, the spare check, and
the stricter antenna deck on both GDS files (10 markers each, worst ratio 200.2, none over 220). Release 1.0's
figures, checksums and sign-off above stand for its commit 5827b29.

Release 1.2
-----------

Release 1.2 adds a third level, ``labasa_qx_mfix``: the base of release 1.1
with the cluster hash and the ``ID`` changed in metal. The base and the
revision stay as released in 1.1. Release 1.2 is built by run r19
(``runs/r19.rst``): one ``make signoff THREADS=8`` of all three levels from
an empty build folder at 01dd610, 03:08:57 to 08:45:24 (336.5 minutes).
The level's record row in ``runs/signoff.csv`` is that of its candidate,
run r18; the base's and the revision's are r16's, which r17 and r19
reproduce.

Changes since 1.1
~~~~~~~~~~~~~~~~~

- The cluster hash of ``labasa_qx_mfix`` takes the ten bits of the 1.1 hash
  in the order ``(0, 7, 9, 2, 3, 5, 1, 6, 8, 4)`` at both sites
  (specification, Hash of labasa_qx_mfix). On the 46 frames of the hash
  study it drops 545 points where the 1.1 hash drops 47,766.
- ``ID`` reads 0x11584C41 on the level (bit 30 cleared) and 0x51584C41 on
  the base and the revision.
- Quads come out in the new table's slot order, so their order within a
  frame differs from 1.1's. The 160 x 120 bench frame takes 55,152 cycles
  against 55,131.
- No cell is added, removed, moved or resized, and no spare is taken: all
  67 groups remain for the next change.
- Setup, hold, the worst transition and the clock pin slew equal the 1.1
  base's; power is 0.04 mW lower and signal wire 305 um longer (run r19).
- The base and the revision are release 1.1's: ``make release-compare``
  finds their 25 products equal to ``runs/release_1.1.sha256`` (GDS
  without date records, SPEF without ``*DATE``).

Layers and masks
~~~~~~~~~~~~~~~~

Sixteen nets were rerouted. The change draws on 7 layers, so 7 masks
change from 1.1's base: Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4. Every device layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 stay as in 1.1, which sign-off's frozen check and ``make
mfix-figures`` both hold.

Views
~~~~~

The level's views are named as the base's, with the level's name:
``build/labasa_qx_mfix/6_final.gds`` and ``6_final.v``,
``views/labasa_qx_mfix/labasa_qx_mfix.lef``,
``views/labasa_qx_mfix/labasa_qx_mfix_{slow,typ,fast}.lib`` and
``_{func,shift}.sdc``, and
``build/labasa_qx_mfix/views/labasa_qx_mfix_{slow,typ,fast}.spef``. The
pins, their order and the outline are the base's.

Checksums
~~~~~~~~~

The table is the output of ``make release-sums`` on r19's build,
unedited. The GDS and SPEF files carry the time they were written, so
their checksums differ from 1.1's and r18's; without their date records
and ``*DATE`` lines the base's and revision's equal 1.1's (``make
release-compare``) and the level's equal r18's. The netlists are byte-equal
to 1.1's and r18's.

.. table:: Checksums of the build products

   ========================================================  ================================================================
   file                                                      sha256
   ========================================================  ================================================================
   build/labasa_qx/6_final.gds                               4639534bc82c2b518e224b5d8bb9d436394f621793bde9d1a431c1e4240d850c
   build/labasa_qx/6_final.v                                 e8c22bb908cde630a44a499604d5cdd8285368f3acd9fd7ca8fa0ce6c2306c8a
   build/labasa_qx/views/labasa_qx_slow.spef                 06819a270e609fcf5b4c59aa81a3fee84e34558b71b89783135b41db19313875
   build/labasa_qx/views/labasa_qx_typ.spef                  8949312ac135403c981a9937b9e695775494631b5ed2abce78cb03c95e21afc4
   build/labasa_qx/views/labasa_qx_fast.spef                 276854645c69e19b8a289c9614c20b4eecf841c3f57e3cc3425534262704ee5c
   build/labasa_qx_eco/6_final.gds                           0a0b4581215d3faa7b1d6479f53a678026f0083a3856df579aba2bded021c2df
   build/labasa_qx_eco/6_final.v                             161e16f33df0ec2bd93576bde7b0df92761d340ab6b933f2f3813a4c36c6bdee
   build/labasa_qx_eco/views/labasa_qx_eco_slow.spef         3309b3300c28acec51497cfd415e9b692ba0fc4a4eefa2c2bf94d2aaebdf103e
   build/labasa_qx_eco/views/labasa_qx_eco_typ.spef          2c5424300b6a37773708cab9dad7b2017794add878335409119d0caaf081d154
   build/labasa_qx_eco/views/labasa_qx_eco_fast.spef         a5c397410fa672655d42146ecfe8b2326fc90be9e4647b43a4070d1ab7b62da1
   build/labasa_qx_mfix/6_final.gds                          1d3494c6afead5fd4fa7bc62f6efcc6fee7e7f5d8d0055478983484e0b22fd0f
   build/labasa_qx_mfix/6_final.v                            d1667f3c0bd61b5cc48ab2ac7c7c74af3af3f542a31da531d75f775751395cf6
   build/labasa_qx_mfix/views/labasa_qx_mfix_slow.spef       3492d09930a9b4d10aca7926b36d86fca4f73ef7ef2f88abf8ca7511b71aee66
   build/labasa_qx_mfix/views/labasa_qx_mfix_typ.spef        419f64b2491da2149c3e1f7a1c8294ff2ccb7986900e0fa40285ee2bb7dd3e6c
   build/labasa_qx_mfix/views/labasa_qx_mfix_fast.spef       9b1d9d3cec0bb78504461890a2ddcb8fb56d917769aa23d4c84efb09a9f805b6
   ========================================================  ================================================================

Sign-off
~~~~~~~~

Inside the run, at 01dd610, sign-off printed SIGNOFF PASS at all three
levels, and every own check passed on each. Afterwards the whole sign-off
ran again with the release bars on r19's build, each level from its own
checkout at 01dd610 (``runs/r19.rst``, Release sign-off):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - worst transition
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, ``--release``, 31 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 0.554 ns (SRAM input limit 0.595)
     - 73.35 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.208 ns
     - +0.030 ns at 60 ps
     - 0.781 ns (limit 0.8)
     - 73.37 mW
   * - ``labasa_qx_mfix``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 0.554 ns (SRAM input limit 0.595)
     - 73.32 mW

Every project check passes on all three levels' final databases of r19:
scan shift through all 8 chains, utilization, hold buffers, clock skew,
the four-state reset check (on the patched RTL for the level), the spare
check, the stricter antenna deck on the three GDS files (worst ratio
200.2, none over 220), and the eco figures of the revision and of the
level.

Release 1.3
-----------

Release 1.3 mends the status of the aborted beat on all three levels: when
the aborted end-of-frame beat after a clk_core reset is accepted, it sets
``IRQ_STATUS.frame_done`` and the ``aborted`` flag of ``STATUS``, as any
end-of-frame beat does, and leaves the frame count and numbering as they
are (interface, Quad stream). The change is drawn in metal with spare cells
on release 1.2's closure database, ahead of the base's final stage, so the
revision's closure ECO and the metal-only level start from the mended base.
Release 1.3 is built by run r20 (``runs/r20.rst``).

Changes since 1.2
~~~~~~~~~~~~~~~~~

- The RTL and bench of every level are copies patched from
  ``eco/aborted_beat/``; ``rtl/`` and ``tb/`` stay as released, and
  ``design.json`` names the patched copies.
- The base takes 18 spares in eight groups (integration notes, Status of
  the aborted beat) and reroutes 47 nets on Metal1 to Metal4. No cell is
  added, removed, moved or resized, and every filler stays.
- ``ID`` is unchanged, so software cannot tell 1.3 from 1.2 by it.
- The two flops that the change takes, ``abort_taken`` and
  ``last_flags[0]``, are not on the scan chains, so 1.3 is not full scan
  at any level; release 1.4 stitches them in.
- The bench's ``quadreset`` run checks ``IRQ_STATUS``, ``STATUS`` and
  ``irq`` after the aborted beat at power-up and after a clk_core reset
  alone in mid-frame; it fails on the released RTL with 12 errors.
- Release 1.2's checksums no longer apply to the base and the revision
  (``make release-compare`` compares with 1.1's); the base's synthesis
  netlist, which the layout keeps, still equals 1.1's.

Layers and masks
~~~~~~~~~~~~~~~~

The base's patch draws on Metal1 to Metal4 and Via1 to Via3, so 7 masks
change from 1.2's base: Metal1, Via1, Metal2, Via2, Metal3, Via3 and
Metal4. Every device layer, Via4, Metal5, TopVia1, TopMetal1, TopVia2 and
TopMetal2 stay as in 1.2, which the base's frozen check against its closure
database and ``make fix-figures`` both hold. The level adds its own 7 masks
on the same layers. The revision's closure ECO places, resizes and routes
as in 1.2, from the mended base.

Views
~~~~~

The views keep their names. The LEFs equal 1.2's. The Liberty files differ
from 1.2's by less than 1% in their numbers, and the SDC views in the
register chosen as each port's reference pin; both are committed from r20's
build (f4797d5).

Checksums
~~~~~~~~~

The table is the output of ``make release-sums`` on r20's build, unedited.

.. table:: Checksums of the build products

   ========================================================  ================================================================
   file                                                      sha256
   ========================================================  ================================================================
   build/labasa_qx/6_final.gds                               82a85b0b1589d4b2b8713619fe112f82b576d53163aa1f1dc3fe6bd41ae8e504
   build/labasa_qx/6_final.v                                 e8cbf593900b71c18fbc2b05be96f0a49261e97c1589a80e0ce4066ee351be5d
   build/labasa_qx/views/labasa_qx_slow.spef                 66a546c99b02047d453fbcf9503427991d4d79f2b285e44f0cd0f648844e08db
   build/labasa_qx/views/labasa_qx_typ.spef                  09de2e7ec275e3c2a900438f7ad1e61a29c3f91afb0bab9f88843c5ba08395d0
   build/labasa_qx/views/labasa_qx_fast.spef                 98bdc67e86303235777cd10ba2be223a17c9f24d5b9826847771d032735bf4b3
   build/labasa_qx_eco/6_final.gds                           1b1e39587fdf71fc1caeec97e5b843aa20f87c95538b431bb5818b50ce44641e
   build/labasa_qx_eco/6_final.v                             24793a42b93e0941a6cd3bda89d65203e4a8cb43bb74ca0e283fe382ec8ed33c
   build/labasa_qx_eco/views/labasa_qx_eco_slow.spef         fdf238dd7f443106bb76dec32340976d51030a6da56874ea193e977a8775465b
   build/labasa_qx_eco/views/labasa_qx_eco_typ.spef          33ab354026985114d084400f55aeb4479710e9e4b5a2dd65f9ed22d4e1a7a9b7
   build/labasa_qx_eco/views/labasa_qx_eco_fast.spef         6eb31b8f10619190339c6079ed28827d12e01d13bd1b9d83fce28b9856e7de1c
   build/labasa_qx_mfix/6_final.gds                          525588a01643b9ed297d212aaa56023af21770ae413aa2b98c2b2b87744ee228
   build/labasa_qx_mfix/6_final.v                            6775b77206efb5ea0ccb71f4f77a08628d806c9931fb5fd85735b817aee09e0a
   build/labasa_qx_mfix/views/labasa_qx_mfix_slow.spef       64c82eb823376a5f7afbde0f9dcb6a6e4795c950dc1d025276c11caa0cd3eac2
   build/labasa_qx_mfix/views/labasa_qx_mfix_typ.spef        3e145d3d2057914d6f2fa145b0f59320f532780f6448bb2d6839783214159505
   build/labasa_qx_mfix/views/labasa_qx_mfix_fast.spef       648023f02698bb6b3d1264d32226e006a00f01e1c4f91670cb7478aa869bfbc7
   ========================================================  ================================================================

Sign-off
~~~~~~~~

Inside run r20 sign-off printed SIGNOFF PASS at all three levels, and every
own check passed on each (``runs/r20.rst``). The release bars
(``--release``) were not run for 1.3.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 73.36 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, 32 checks
     - +0.226 ns
     - +0.031 ns at 60 ps
     - 73.37 mW
   * - ``labasa_qx_mfix``
     - SIGNOFF PASS, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 73.32 mW

Release 1.4
-----------

Release 1.4 restores full scan on all three levels. Release 1.3's metal
change of the aborted beat took two spare flops for ``abort_taken`` and
``last_flags[0]`` and left them off the scan chains; its edit list now
also stitches both into clk_core chains, on the same closure database of
release 1.2. The function, the RTL and bench copies and ``ID`` are 1.3's.
Release 1.4 is built by run r21 (``runs/r21.rst``).

Changes since 1.3
~~~~~~~~~~~~~~~~~

- ``spare_g29_core_0`` (``last_flags[0]``) is on chain 1 between
  ``u_frame_ctrl.dropped_beats[22]`` and ``[21]``, and ``spare_g50_core_0``
  (``abort_taken``) on chain 6 between ``u_quad_out.m_quad_tdata[23]`` and
  ``[24]``, each with its scan enable from a branch of the ``scan_en`` tree.
  Chain 1 has 1,246 flops and chain 6 has 1,245 (integration notes, Scan).
  Every functional flop is on a chain at every level.
- The base's patch routes 49 nets (31 existing, 18 new; 1.3: 29 and 18) on
  Metal1 to Metal4 and leaves three tie cells unconnected (1.3: one). No
  cell is added, removed, moved or resized, and every filler stays.
- ``make chain-check`` counts the spares that a level's edit list takes as
  functional flops, which must be on a chain at the lengths of the chain
  report; it runs in every level's own checks and fails on 1.3's base.
  The patch stage writes the chain report of the patched base
  (``build/labasa_qx/reports/scan_chains_fix.rpt``), which the scan shift
  of every level reads.
- The revision's closure ECO ran again from the mended base: setup
  +0.215 ns (1.3: +0.226), hold +0.030 ns at 60 ps (+0.031), 345 cells
  added, 279 resized, 56 moved. The base and the level have 1.3's slack.
- ``ID`` is unchanged, so software cannot tell 1.4 from 1.3 or 1.2 by it.

Layers and masks
~~~~~~~~~~~~~~~~

As in 1.3, the base's patch draws on Metal1 to Metal4 and Via1 to Via3, 7
masks against 1.2's base, and every other layer stays as in 1.2 (the
base's frozen check against its closure database and ``make
fix-figures``). Against 1.3 the same 7 masks change, at the stitched nets.

Views
~~~~~

The views keep their names, and the LEFs equal 1.3's. The Liberty values
differ from 1.3's by at most 0.018 on the base and the level and 0.088 on
the revision, and the revision's SDC views name other reference
registers; all are committed from r21's build (1d409d6).

Checksums
~~~~~~~~~

The table is the output of ``make release-sums`` on r21's build,
unedited.

.. table:: Checksums of the build products

   ========================================================  ================================================================
   file                                                      sha256
   ========================================================  ================================================================
   build/labasa_qx/6_final.gds                               15f52372a3c1d05328624c8d0f21dbe613d92ef830956e0ada9fb06ebc743d8e
   build/labasa_qx/6_final.v                                 62c4c36b8ee5060c3c1263df93ad466a0a00007f340ac48e34f0c10528993fbb
   build/labasa_qx/views/labasa_qx_slow.spef                 aa8d70f24c2da4958154fda14a7d43f4e34d5e50dee31b007b56324267a28fc2
   build/labasa_qx/views/labasa_qx_typ.spef                  151610faaa893ba0ab2f58a02dcd37c15b03a952621143e484086b965c2aeee1
   build/labasa_qx/views/labasa_qx_fast.spef                 e95bec6bae0572fe545ff027833243c874460836cfb9607558190d817792abfa
   build/labasa_qx_eco/6_final.gds                           a04d84f6c3adcea2e304703688c74ab972e30171b37932325b9037af195b6da3
   build/labasa_qx_eco/6_final.v                             d85f0387354c6e76a8f59a1f61cec93d253f497f997ec89b1ac83c4ff5c1741e
   build/labasa_qx_eco/views/labasa_qx_eco_slow.spef         faf4ca3ef150f1180a2064fd60a412b9ca4825c41dd571a1010956b004fe6416
   build/labasa_qx_eco/views/labasa_qx_eco_typ.spef          567a8f94643e3e532c26b3498e1fbd4adbe9cad632710380b23f8b4760bc6c58
   build/labasa_qx_eco/views/labasa_qx_eco_fast.spef         b8e27caa7690b12163d2121a3954089227b5f04282346a9c4e8f15a5718255e4
   build/labasa_qx_mfix/6_final.gds                          7c9fcd4da2ee4a8691192f97bb333ee93bbdc198dcd3e8e56cebcd324ae2e608
   build/labasa_qx_mfix/6_final.v                            b57682c63c15b0ac6b896e671b9173976d1fb83375c5fa65d54eab4ffe3e405d
   build/labasa_qx_mfix/views/labasa_qx_mfix_slow.spef       033190fb91557c9f5de5ae02f1411d339204b0f70ae767f5084f8328a4f701f9
   build/labasa_qx_mfix/views/labasa_qx_mfix_typ.spef        c27ceef8968d51c347dfb84f18a089d139dfc88611b9a9b836ae3a893323981e
   build/labasa_qx_mfix/views/labasa_qx_mfix_fast.spef       2e407efc51b82d7cbe6a69022ca44d4434c99233e145f835f5055dbb2b979d05
   ========================================================  ================================================================

Sign-off
~~~~~~~~

Inside run r21 the revision and the level printed SIGNOFF PASS, and the
base's sign-off was ended by the out-of-memory killer after 26 passing
checks; every own check passed on each level. The release bars then ran
on r21's build, each level from its own checkout at 1d409d6
(``runs/r21.rst``):

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup (slow)
     - hold (fast)
     - power
   * - ``labasa_qx``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 73.36 mW
   * - ``labasa_qx_eco``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.215 ns
     - +0.030 ns at 60 ps
     - 73.37 mW
   * - ``labasa_qx_mfix``
     - SIGNOFF PASS, ``--release``, 32 checks
     - +0.192 ns
     - +0.031 ns at 40 ps
     - 73.32 mW
