r19: release 1.2, one run of all three levels
=============================================

r19 is one ``make signoff THREADS=8`` from an empty build folder at
01dd610, started at 03:08:57 on 2026-12-25 and not restarted. It builds
the base ``labasa_qx`` from the RTL, then, from the base's final database,
the industrial-grade revision ``labasa_qx_eco`` and the metal-only level
``labasa_qx_mfix`` side by side, and signs off all three with the
project's own checks. Stage commands were time-stamped as they started;
the times of the parallel part are the modification times of each stage's
outputs.

No other run shared the machine (15 cores) until the base's hand-off views
were written (06:08:50). From then on the run's own parallel part (base
sign-off, base checks, revision ECO, level) ran with the release sign-off
runs beside it (``signoff run --release -j 4`` at nice 15, from separate
checkouts at 01dd610 reading r19's build): the base's from 06:10, the
level's from 07:04 and the revision's from 07:24. Together they kept the
load average at 15 to 35 on the 15 cores until about 08:00.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - r19 (min)
     - r17 (min)
   * - synthesis, floorplan
     - 03:08:57
     - 1.9
     - 2.4
   * - placement with spare groups
     - 03:10:48
     - 9.6
     - 12.9
   * - clock tree
     - 03:20:22
     - 20.2
     - 20.0
   * - route (detailed 1,840 s; antenna rounds 472 s and 461 s)
     - 03:40:32
     - 59.4
     - 93.2
   * - closure ECO, four passes
     - 04:39:57
     - 78.0
     - 75.3
   * - final stage and GDS
     - 05:57:59
     - 3.7
     - 12.6 with the views
   * - base views
     - 06:01:40
     - 7.2
     - 
   * - base sign-off
     - 06:08:50
     - 52.8
     - 54.5
   * - base own checks (strict antenna deck last)
     - 06:08:50
     - 67.5
     - 71.1
   * - revision ECO, two passes (detailed route 1,623 s and 924 s in pass 1)
     - 06:08:50
     - 59.8
     - 60.3
   * - revision final stage, GDS, views
     - 07:08:35
     - 11.1
     - 16.3
   * - revision sign-off
     - 07:19:43
     - 41.3
     - 
   * - revision figures and strict antenna deck
     - 08:00:59
     - 44.4 (strict deck 2,346 s)
     - 108.8 with its sign-off
   * - level: patch (15 edits, 16 nets routed)
     - 06:08:50
     - 1.3
     - r18: 1.2
   * - level: final stage and GDS
     - 06:10:10
     - 9.7
     - r18: 4.1
   * - level: patched sources, synthesis, cases
     - 06:19:52
     - 2.9
     - r18: 1.8
   * - level: views
     - 06:22:58
     - 13.6
     - r18: 4
   * - level: sign-off
     - 06:36:37
     - 40.8
     - r18: 38
   * - level: own checks, figures, strict antenna deck
     - 07:17:24
     - 58.0 (strict deck 3,108 s)
     - 
   * - whole run
     - 03:08:57
     - 336.5
     - 401.8

The run ended at 08:45:24 with ``signoff parts: all passed`` (exit 0),
5 h 36 min after it started, inside the six hours of design review H5. The stages up to the base's views took 180 minutes
alone on the machine; the three levels' parallel part took the rest.

Against r17 and r18
-------------------

Every stage of the base and the revision reproduced r17 at the same thread
count. ``1_synth.v``, ``3_place.odb``, ``5_route.def``, ``6_final.def``
and ``6_final.v`` of the base are byte-equal to r17's; ``4_cts.odb``
differs from r17's in 6 bytes and ``5_route.odb`` in 5.6 million of its
141 million, at equal size, while the DEF written from it is byte-equal.
The revision's ``6_final.def``, ``6_final.v``, LEF, three Liberty
views and two SDC views are byte-equal to r17's.

The level reproduced r18: its ``1_synth.v``, ``6_final.def``,
``6_final.v``, LEF, three Liberty views and func SDC are byte-equal to
r18's build, which started from r17's base database, and so are its GDS
without date records and its three SPEF files without ``*DATE``.

``make release-compare`` (design review H2 and H6):

.. code-block:: text

   python3 scripts/release_sums.py compare runs/release_1.1.sha256
   PASS release sums: 25 files equal runs/release_1.1.sha256 (GDS without date records, SPEF without *DATE)

Closure ECO
-----------

.. code-block:: text

   pass 1 on 5_route.odb: 22 misses    107 cells new, moved or resized, 261 nets; detailed route 1,901 s
   pass 2: 14 misses                   12 cells, 31 nets; detailed route 693 s
   pass 3: 5 misses                    1 cell, 2 nets; detailed route 631 s
   pass 4: 0 misses

These are r17's passes, cell for cell and net for net. The revision ECO:

.. code-block:: text

   pass 1 on 6_final.odb: 2 misses; detailed route 1,623 s, antenna round 1: 18 nets, route 924 s, round 2: 0
   pass 2: 0 misses

Sign-off inside the run
-----------------------

``runs/signoff.csv`` at 01dd610 holds the rows recorded from r16's
databases for the base and the revision (r17 reproduces them) and r18's
for the level, so ``record`` compares each level with its release
candidate.

.. code-block:: text

   SIGNOFF PASS labasa_qx: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS labasa_qx_mfix: 32 passed; not applicable: levels, faults
   SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

The level's ``mutants`` check passed this time (2 of 2); in r18's run one
mutant survived because its proof did not end under load.

Own checks inside the run:

.. code-block:: text

   base                                           level
   PASS scan shift: 8 chains, 1757 cycles         PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 56.00%                       PASS utilization: 56.00%
   PASS hold buffers: 0.93%, limit 10%            PASS hold buffers: 0.93%, limit 10%
   PASS clock skew: slow and fast corners         PASS clock skew: slow and fast corners
   PASS spare check: 67 groups, 1283 cells,       PASS spare check: 67 groups, 1283 cells, 0 taken
        every register within 187.1 um                 and 0 freed as edits.txt lists
   PASS x check: 10 control outputs known         PASS x check: 10 control outputs known
   PASS antenna strict: 10 markers, worst 200.2   PASS eco figures: metal only, no cell or filler
                                                       touched, 16 nets rerouted, 7 masks changed
                                                       (Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4)
                                                  PASS antenna strict: 10 markers, worst 200.2

The revision's own checks:

.. code-block:: text

   PASS scan shift: 8 chains, 1757 cycles
   PASS utilization: 56.10%
   PASS hold buffers: 0.96%, limit 10%
   PASS clock skew: slow and fast corners
   PASS spare check: 67 groups, 1283 cells, every register within 187.1 um
   PASS x check: 10 control outputs known for 1200 cycles after reset
   PASS eco figures: 340 cells added, 0 removed, 278 resized, 56 moved (0.09%),
        2130 of 60061 nets rerouted (327 clock nets), no register added; ports,
        pins, outline, clock tree and 1283 spares unchanged
   PASS antenna strict: 10 markers, none over the accepted ratio of 220 (worst 200.2)

Release sign-off
----------------

``signoff run signoff/NAME.toml --release -j 4``, each from its own
checkout at 01dd610 with ``build`` pointing at r19's build folder and its
own ``--out``:

.. code-block:: text

   labasa_qx       06:10:17 to 07:04:04  SIGNOFF PASS labasa_qx: 31 passed; not applicable: frozen, levels, faults
   labasa_qx_mfix  07:04:11 to 07:59:53  SIGNOFF PASS labasa_qx_mfix: 32 passed; not applicable: levels, faults
   labasa_qx_eco   07:24:39 to 08:22:23  SIGNOFF PASS labasa_qx_eco: 32 passed; not applicable: levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base (r19)
     - revision (r19)
     - level (r19)
   * - setup, func, slow
     - +0.192 ns, ``u_ct1.q[48]`` to ``u_boundary.ct1_addr[0]``
     - +0.208 ns, ``u_ct1.q[48]`` to ``u_boundary.ct1_addr[1]``
     - +0.192 ns, same path as the base
   * - hold, func, fast
     - +0.031 ns at 40 ps, ``tile_wr_addr[5]`` to ``u_tile.u_mem/B_ADDR[5]``
     - +0.030 ns at 60 ps, ``u_fit.u_merge.sp0_din[58]`` to ``u_sp0.u_mem/A_DIN[26]``
     - +0.031 ns at 40 ps, same path as the base
   * - worst transition, slow
     - 0.554 ns at ``u_sp0.u_mem/A_DIN[33]`` (limit 0.595)
     - 0.781 ns at ``_66756_/B1`` (limit 0.8)
     - 0.554 ns, same pin
   * - clock pin slew, typical
     - 142.4 ps
     - 143.2 ps
     - 142.4 ps
   * - power at the workload
     - 73.35 mW
     - 73.37 mW
     - 73.32 mW
   * - signal wire length
     - 4,238,017 um
     - 4,240,310 um
     - 4,238,322 um
   * - cells added, removed, moved, resized against the base
     - 
     - 340, 0, 56, 278
     - 0, 0, 0, 0
   * - nets rerouted against the base
     - 
     - 2,130 of 60,061 (327 clock nets)
     - 16
   * - masks changed against the base
     - 
     - 
     - 7: Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4
   * - ``bench_frame_cycles``
     - 55,131
     - 55,131
     - 55,152

The level's worst paths are the base's: none of its 16 rerouted nets lies
on them (``r17.rst``, Worst paths; ``r18.rst``).

Checksums
---------

``make release-sums`` on r19's build is the table of the release notes,
Release 1.2.
