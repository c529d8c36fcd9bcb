stripes: input rate of a frame whose pairs probe long runs
==========================================================

The bench's workload and ``big640`` frames have few cluster keys, so their
appends rarely probe past the home slot. The stripes runs drive a frame of
one-pixel vertical stripes (20 on even columns, 230 on odd ones,
``MIN_CONTRAST`` 20, ``MIN_POINTS`` 24) through the top-level bench, on the
base's RTL and on the metal-only level's, at 640 x 32 and 640 x 480.

``make stripes`` runs them: ``scripts/stripes.sh`` writes the cases with
each level's own model (``scripts/stripes_case.py``), builds the level's
bench under ``scripts/stripes_top.sv`` with Verilator 5.046 (C++ at -O2, 4
threads) and runs the workload, ``big640`` and both stripes frames. The
wrapper leaves the bench as it is, raises its watchdog to 40,000,000 cycles
(a 640 x 480 stripes frame runs past the bench's 2,000,000), and counts at
``u_boundary`` the accepted pairs, the table reads (``probe_read``) and the
drop pulses (``slot_drop``, ``point_drop``), since the 16-bit drop
registers saturate at 640 x 480. Every run ended in ``BENCH PASS``, so the
quad stream and the ten counters agree with the model.

The figures were first taken at commit 0ed2ff5 with the same wrapper from a
scratch folder, and ``make stripes`` on the commit that adds it gives the
same numbers on both levels. The aborted beat's change in that commit does
not touch the boundary unit.

Figures
-------

.. list-table::
   :header-rows: 1

   * - frame
     - RTL
     - pairs
     - slot drops
     - point drops
     - table reads
     - input cycles
     - frame cycles
   * - 640 x 32
     - base
     - 60,066
     - 19,834
     - 38,184
     - 291,767
     - 657,099
     - 894,871
   * - 640 x 32
     - ``labasa_qx_mfix``
     - 60,066
     - 7,050
     - 50,968
     - 239,279
     - 538,748
     - 738,940
   * - 640 x 480
     - base
     - 918,882
     - 303,418
     - 613,416
     - 4,509,239
     - 13,336,395
     - 13,574,167
   * - 640 x 480
     - ``labasa_qx_mfix``
     - 918,882
     - 107,850
     - 808,984
     - 3,705,455
     - 10,943,996
     - 11,144,188

Input cycles are the difference between the cycles that accept the first
and the last beat (the bench's own ``input_cycles`` adds 4 for the last
beat's pixels), and frame cycles the bench's count from the first beat to
the accepted end-of-frame beat. Lines from the level's 640 x 480 run::

   BENCH PASS
   STRIPES pairs 918882 table_reads 3705455 slot_drops 107850 point_drops 808984
   STRIPES input_cycles 10943996 frame_cycles 11144188

The wrapper was checked against the bench's own figures on the same
builds: the workload gives ``FIGURE frame_cycles`` 55,131 on the base and
55,152 on the level, and ``big640`` ``FIGURE big640_input_cycles`` 307,989
(789 over its pixels) on both, as the README's table and the integration
notes have them. The workload's 1,592 pairs take 366 table reads on the
base and 361 on the level, and the slot cache serves their other probe
steps.

Cause
-----

In ``boundary`` a probe step that reads the table issues the read in one
cycle and examines the word three cycles later (``read_stage1`` to
``read_stage3``), in the cycle that issues the next step's read. An append
probes up to 8 slots, and it probes to the end when the point store is
full, since the probe decides between a slot drop and a point drop. Three
cycles a table read account for 97% to 98% of the 640 x 32 frame cycles, and
at 640 x 480 the frame takes 3.01 cycles a read on both RTLs. The model's
probe (``scripts/probe_steps.py``), run over the same pairs, takes 4.94
steps a pair on the 1.1 hash and 4.06 on the level's. 23,970 of the 60,066
pairs at 640 x 32 probe all 8 slots on the base and 10,716 on the level.
The workload's 1,592 appends take 1,693 steps on the base and 1,680 on the
level, which ``make stripes`` prints::

   probe steps workload: 1592 pairs, 1693 steps, 1.06 a pair
   probe steps workload: 1592 pairs, 1680 steps, 1.06 a pair

No fix was made. The weakness is listed in the integration notes, and the
figures are in the specification (Throughput). Not run: the netlists, Icarus,
and the revision, whose RTL is the base's.
