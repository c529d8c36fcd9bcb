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

Release 1.1 (open)
------------------

Release 1.1 adds 67 spare groups to the base (specification, Floorplan,
Spare cells; integration notes, Spare cells), carried unchanged through
the industrial-grade revision, and gives the clk_cfg chain the sizes that
leave every crossing range at least 54 ps inside 150 ps. The RTL is
unchanged. The views of run r16 are committed under ``views/``. Run r16
and its sign-off are in ``runs/r16.rst``. The release is not yet signed
off: its sign-off with the release bars failed on the record of earlier
runs (``record``), and the release run was restarted at the closure ECO.
Checksums are given once the release run passes.
