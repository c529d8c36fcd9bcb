r18: the metal-only level labasa_qx_mfix, candidate build
=========================================================

r18 builds the level ``labasa_qx_mfix`` from run r17's base database, the
final database of release 1.1, and signs it off. The patches and the edit
list are those of 3c6955f. The patch, final and view stages ran last with
f55c8b4's scripts (a first build with 3c6955f's routed the same 16 nets),
and sign-off ran at f55c8b4. ``mfix_patch.py`` was refactored after the run
(dce0226 and later); run again at 8 threads it wrote the same wires for the
16 nets and the same patch report. The base was not rebuilt: ``MFIX_START`` named r17's
``6_final.odb``, and ``build/labasa_qx/6_final.odb`` was a link to it for
sign-off's ``[frozen]`` start. 8 threads for the patch and final stages.

The change reorders the ten bits of the 1.1 cluster hash at both sites and
clears bit 30 of ``ID`` (specification, Hash of labasa_qx_mfix; integration
notes, Metal-only level).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
   * - patched copies and cases (``make mfix-sources``)
     - 0.5 min
   * - synthesis of the patched RTL into ``build/labasa_qx_mfix``
     - 1.3 min
   * - patch: 15 edits, 59,987 nets held as special wiring, 16 nets routed (route 51 s)
     - 1.2 min
   * - final stage: views of the database, extraction, timing check
     - 3.8 min
   * - GDS
     - 0.3 min
   * - hand-off views
     - 4 min
   * - sign-off with ``--record``, beside the own checks
     - 38 min (00:39 to 01:17)

The detailed router of the patch stage left 11, 5 and 4 violations after
its first three iterations and 0 after the fourth. ``check_antennas`` in the final stage found 0 nets
and 0 pins over the ratio, so no jumper was needed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 base (r17)
     - ``labasa_qx_mfix`` (r18)
   * - setup, func, slow
     - +0.192 ns, ``u_ct1.q[48]`` to ``u_boundary.ct1_addr[0]``
     - +0.192 ns, same path
   * - hold, func, fast
     - +0.031 ns, ``tile_wr_addr[5]`` to ``u_tile.u_mem/B_ADDR[5]``
     - +0.031 ns, same path
   * - worst transition, slow
     - 0.554 ns at ``u_sp0.u_mem/A_DIN[33]`` (limit 0.595)
     - same
   * - clock pin slew, typical
     - 142.4 ps
     - 142.4 ps
   * - power at the workload
     - 73.35 mW
     - 73.32 mW
   * - signal wire length
     - 4,238,017 um
     - 4,238,322 um (the 16 nets: 535 to 844 um)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 16 (14 hash nets, the ID decode net, the tie net)
   * - masks changed
     - 
     - 7: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - ``bench_frame_cycles``
     - 55,131
     - 55,152
   * - synthesis cells
     - 44,031
     - 43,842

The worst paths per mode and corner are the base's, since no moved net
lies on them. The sign-off figures of both levels are in
``runs/signoff.csv``; those of the level were written by this run's
``--record``.

Sign-off and own checks
-----------------------

``signoff run signoff/labasa_qx_mfix.toml --record`` at f55c8b4 printed
``SIGNOFF PASS labasa_qx_mfix: 31 passed`` (levels, faults and record not
applicable). Among them equivalence of the layout with the patched RTL's
netlist (6 of 6), frozen (12 of 12: ports, base layers, clock tree, pins,
pin order, outline, and Via4 to TopMetal2 unchanged), gate simulation
(24 of 24), DRC (0) and LVS (12 of 12).

With the record committed (dce0226), ``signoff run
signoff/labasa_qx_mfix.toml --release`` on the same build, from a
checkout at dce0226, printed ``SIGNOFF PASS labasa_qx_mfix: 32 passed``
(record 19 of 19) at 02:01.

Own checks on the level (``make mfix-checks`` and ``make mfix-checks-test``):

- scan shift through the 8 chains, 1,757 cycles: PASS;
- utilization 56.00%, hold buffers 0.93%, clock skew at both corners: PASS;
- spare check with the edit list: 0 taken, 0 freed, 1,283 spares as the
  base has them, 0 registers further than 200 um from a complete group;
- four-state reset check on the patched RTL: PASS, and FAIL with ``csr.v``
  made to hold ``irq`` unknown;
- metal-only figures: no cell or filler touched, 16 nets rerouted as the
  patch lists them, 7 masks, all within Metal1 to Metal4; the test's bad
  cases (a Metal5 box moved, a cell moved one site, a filler removed)
  fail;
- ``make time-patch``: worst setup +0.192 ns and hold +0.031 ns before and
  after, on the 1.1 database with the moved nets estimated; its bad edit
  list fails;
- the strict antenna deck on the level's GDS: 10 markers, none over the
  accepted ratio of 220, worst 200.2 (the base's);
- ``make mfix-patch-test``: the patch stage stops on a pin that the cell
  lacks and on a net that would be redrawn on Metal5;
- ``make release-compare`` (for the release run): r16's and r17's builds
  equal ``runs/release_1.1.sha256``, and a base netlist synthesized from
  the patched RTL fails it;
- ``make hash-check``: the chosen hash breaks none of the 26 rule frames
  (``make hash-check-test``: the 1.1 hash breaks all 26), and none of 22 on
  a second corpus drawn with seeds 3 and 4.

What went wrong on the way
--------------------------

- The case generator stopped with "no slot overflow layout found": under
  the new hash the overflow case's dot rows drop nothing. The patched
  generator builds a bar with 64 one-pixel holes, whose keys fill eight
  blocks of eight slots, and finds the fewest dots below it (31) whose key
  lands on a full block.
- The first synthesis of the patched RTL wrote ``build/labasa_qx/1_synth.v``
  (design review H2), since ``synth.tcl`` took its folder from the base's
  setup. That folder held no release netlist. ``SYNTH_DIR`` now names the
  level's folder.
- The first sign-off run listed the changed layers under ``[frozen]``
  ``layers``; sign-off holds the listed layers unchanged and failed all
  seven. The list is now Via4 to TopMetal2. The same run failed
  ``rebuilt``, since the level's views were not yet named after it
  (``VIEW_LEVEL``). That run was stopped.
- A make target read during the work rebuilt the patch and final stages
  after ``mfix_patch.py`` changed, and the skew check that ran meanwhile
  failed on a half-written SPEF (STA-1670). The GDS and views were made
  again from the new database, and the record run and every own check
  above ran after that, on one database.
- Mutant 15 (``labeler_skid.v:79``) counts as a survivor in this run. r17's
  base run proved it equivalent; here its proof did not finish in the time
  allowed, with other runs on the machine. The mutants check passed.

Not done
--------

- This is not the release run. Release 1.2 needs one ``make signoff`` of
  all three levels from an empty build folder, alone on the machine, whose
  base views equal release 1.1's checksums (design review H5 and H6).
