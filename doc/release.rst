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

The table is the output of ``make release-sums`` on the release run.

.. note::

   Not yet generated. This section will hold the output of
   ``make release-sums`` from the release run, unedited.

Sign-off
~~~~~~~~

The verdict and main figures of each level's whole sign-off run on the
release build go here, with the run named.

.. note::

   Not yet generated. The release run has not been made.
