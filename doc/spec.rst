LABASA-QX specification
=======================

LABASA-QX finds quadrilateral candidates for AprilTag decoding in decimated
8-bit grayscale frames of up to 640 x 480 pixels. Pixels arrive on a 32-bit
AXI4-Stream, four to a beat. Each quad leaves on a 64-bit AXI4-Stream as four
corners in fixed point, and software sets thresholds and limits and reads
counts over a 32-bit AXI4-Lite port. The block is one flat level,
``labasa_qx``, implemented on IHP SG13G2 at 120 MHz with 14 SRAM macros.
Its ECO revision is the level ``labasa_qx_eco``.

This document is the specification. The ports, beats and registers as seen
from outside are in ``doc/interface.rst``, and the reference model in
``model/`` implements the algorithm below bit for bit.

Frame processing
----------------

A frame is processed in one pass through the front end, followed by the
frame-end work and the fit. Frames do not overlap: after the last beat of a
frame, ``s_pix_tready`` stays low until the frame's end-of-frame beat has
been accepted on the quad stream.

We write ``W`` and ``H`` for the frame width and height in pixels, ``x`` and
``y`` for pixel coordinates (``x`` grows east along a row, ``y`` grows down),
and ``v(x, y)`` for a pixel value. ``W`` is a multiple of 16 from 32 to 640,
and ``H`` a multiple of 4 from 8 to 480, as set in ``FRAME_SIZE``.

Tiles
~~~~~

The frame is cut into 4 x 4 tiles. Tile ``(tx, ty)`` covers pixels
``4tx <= x < 4tx+4`` and ``4ty <= y < 4ty+4`` and keeps ``tmin`` and ``tmax``,
the minimum and maximum of its 16 pixels.

Threshold
~~~~~~~~~

Each pixel is compared with the neighborhood of its own tile and the eight
tiles around it, clipped at the frame's edges:

.. code-block:: text

   mn = min of tmin over tiles (tx+i, ty+j), i, j in {-1, 0, 1}, inside the frame
   mx = max of tmax over the same tiles
   if mx - mn < MIN_CONTRAST:           class = SKIP
   elif v > mn + ((mx - mn) >> 1):      class = WHITE
   else:                                class = BLACK

``MIN_CONTRAST`` is field ``THRESHOLD.min_contrast`` (default 20).

Labeling
~~~~~~~~

Pixels are labeled in raster order. Only BLACK and WHITE pixels take part,
and a pixel connects to its left and upper neighbors of the same class
(4-connectivity). ``L`` and ``U`` are the labels of the left and upper
neighbors when they exist, have the pixel's class and carry a label.

.. code-block:: text

   if L exists:          label = L; if U exists and U != L: merge(L, U)
   elif U exists:        label = U
   elif next_label < 2048: label = next_label; parent[label] = label; next_label += 1
   else:                 no label; LABEL_DROPS += 1

A pixel without a label behaves as SKIP for every later step. Labels are
provisional: they are the labels as the raster pass assigns them, and a
component may hold several.

``merge(a, b)`` joins the two trees of a union-find forest held in
``parent[]``. It finds ``ra = root(a)`` and ``rb = root(b)``, and when they
differ it links the larger root under the smaller one, ``parent[max] =
min``. So ``parent[i] <= i`` for every label, and the final root of a
component is its smallest label whatever the order of the merges. The
hardware may compress paths, since a compressed path still points to a
smaller label on the same tree.

Boundary points
~~~~~~~~~~~~~~~

Each labeled pixel ``p = (x, y)`` is paired with four earlier neighbors in
this order: left ``(x-1, y)``, upper left ``(x-1, y-1)``, up ``(x, y-1)``,
upper right ``(x+1, y-1)``. A neighbor ``q`` that lies in the frame, carries
a label and has the other class gives one point

.. code-block:: text

   X = x_p + x_q        (11 bits, half-pixel units, 0 .. 2W-2)
   Y = y_p + y_q        (10 bits, half-pixel units)
   key = (label of the BLACK pixel, label of the WHITE pixel)

and the point is appended to the cluster of that key. Points are appended in
raster order of ``p`` and, for one ``p``, in the neighbor order above.

Cluster table
~~~~~~~~~~~~~

The cluster table has 1,024 slots. A slot holds a valid bit, the key
``(kb, kw)``, ``head``, ``tail`` and ``count``. The hash of a key is

.. code-block:: text

   h = (kb & 0x3FF) ^ ((kw & 0x1F) << 5) ^ ((kw >> 5) & 0x1F)
       ^ ((kb >> 10) << 9) ^ ((kw >> 10) << 8)

This is the hash of the base and the revision. The metal-only level
``labasa_qx_mfix`` takes the same ten bits in another order (see Hash of
labasa_qx_mfix below).

An append probes slots ``(h + k) mod 1024`` for ``k = 0 .. 7`` and stops at
the first slot that is invalid or holds the key. When no such slot exists the
point is dropped and counted in ``SLOT_DROPS`` only, even when the store is
full. When the point store already holds 2,048 points, a point that finds a
slot is dropped and counted in ``POINT_DROPS``, and no slot is claimed.
Otherwise the point takes the next free index
``n`` of the point store (0, 1, 2, ... in order of appends) and

.. code-block:: text

   new slot:      key = (kb, kw), head = n, tail = n, count = 1, point[n].next = n
   existing slot: point[n].next = head, head = n, count += 1

A cluster is a list from ``head`` through ``next`` pointers to ``tail``,
newest point first, and ``count`` says how many points it has. The result
must equal that of appending the points one at a time in their order. The
hardware pipelines appends, so an append that meets an earlier append to
the same slot, with the same key or another one, takes that slot's state as
the earlier append leaves it.

Hash of labasa_qx_mfix
~~~~~~~~~~~~~~~~~~~~~~

Call ``f`` the 1.1 hash above, the fold. The level ``labasa_qx_mfix`` uses
it with its bits reordered, at both sites (``queue_hash`` for appends and
``new_read_slot`` for re-keying):

.. code-block:: text

   ORDER = (0, 7, 9, 2, 3, 5, 1, 6, 8, 4)
   h[j]  = f[ORDER[j]]          for j = 0 .. 9

   h[0] = kb[0] ^ kw[5]           h[5] = kb[5] ^ kw[0]
   h[1] = kb[7] ^ kw[2]           h[6] = kb[1] ^ kw[6]
   h[2] = kb[9] ^ kw[4] ^ kb[10]  h[7] = kb[6] ^ kw[1]
   h[3] = kb[2] ^ kw[7]           h[8] = kb[8] ^ kw[3] ^ kw[10]
   h[4] = kb[3] ^ kw[8]           h[9] = kb[4] ^ kw[9]

Probing, re-keying and everything else stay as above. The order was chosen
by measurement, with ``eco/hash_study.py``.

Why 1.1 drops points
^^^^^^^^^^^^^^^^^^^^

Labels are given in raster order, so the components along one row of dots
or tags get consecutive labels and give keys ``(L, W), (L+1, W), ...`` on
one background label. The fold puts ``kb``'s low bits on the slot's low
bits, so these keys take neighbouring slots and build long runs, and every
later key whose home lies in a run probes to its end. ``kb[10]`` and
``kb[9]`` share one slot bit, so a label of 1,024 or more has the home of
its label XOR 0x600 and lands on the run that the first rows left.

The corpus of the study has 46 busy frames, each kind drawn with seed 1
and again with seed 2: tag grids and bit tags at 160 x 120 and 640 x 480,
regular and random dot fields, checkerboards, two rows of dots as in the
overflow case, and noise at both frame edges as in the appends case. On
it, the 1.1 hash drops 47,766 points, 969 of them before the point store
is full. 78% of neighbouring taken slots hold keys ``(kb, kw)`` and
``(kb +- 1, kw)``, runs reach 332 slots with the table 32% full, and 67% of
the dropped points have a label of 1,024 or more. Exact collisions are
few (759 pairs of keys with one home, each costing a probe step).

The load is not the cause. A seeded random mapping of the keys onto the
1,024 slots with the same probe limit (the ideal hash) drops 442 points on
average over 8 mappings, 5 of them before the store is full, and drops
any at all on 13 of the 46 frames. On 26 frames the 1.1 hash drops points
and no ideal mapping does.

Candidates
^^^^^^^^^^

A change in metal can move the inputs of the fold's XOR gates, or the
two-pin nets from those gates to the slot logic, or add spare XOR gates.
The nets of ``kb`` and ``kw`` that feed the gates run on Metal5 for 8 of
the 22 key bits at the append site and at least 6 at the re-key site, and
Metal5 is frozen, so a candidate that moves those inputs can't be routed
by this change. The two-pin nets after the gates lie on Metal1 to Metal4.
Reordering the fold's bits moves only them. Bit 8 of the re-key site has
no net of its own, since synthesis merged it into its slot logic, so it
keeps its place. Bits 0 and 5 leave an XNOR gate at one site each (0 at
the append site, 5 at the re-key site), so they keep their places or trade
them, which inverts both bits at both sites alike (``c = 0x021``). The
other seven bits can go anywhere among their places. That leaves
2 x 7! = 10,080 orders, and ``eco/hash_study.py --orders`` runs all of
them on the corpus (4 minutes on 8 cores).

.. list-table:: Candidate hashes on the corpus (seed 1 and seed 2 halves)
   :header-rows: 1

   * - hash
     - slot drops, seed 1 / seed 2
     - drops before the store was full
     - rule frames broken, of 26
     - spares at each site
     - gate levels added
     - pins moved
     - setup slack
   * - 1.1 fold
     - 24,842 / 22,924
     - 969
     - 26
     - 0
     - 0
     - 0
     - +0.192 ns (r17)
   * - ``order_0792351684`` (chosen)
     - 276 / 269
     - 1
     - 0
     - 0
     - 0
     - 14, on two-pin nets
     - +0.192 ns (moved pins +0.918 ns)
   * - ``rev_b9_w8``: ``kb[j]`` on ``h[9-j]``, ``kw[j]`` on ``h[8-j]``
     - 0 / 47
     - 0
     - 0
     - 0
     - 0
     - 40, 14 of them on nets with Metal5
     - not routable in Metal1 to Metal4
   * - ``rev_b0_w9``
     - 0 / 129
     - 0
     - 0
     - 0
     - 0
     - 40, with Metal5 nets
     - not routable in Metal1 to Metal4
   * - ``rot_b2_w5``: ``kb`` inputs rotated
     - 5 / 251
     - 4
     - 1
     - 0
     - 0
     - 20, with Metal5 nets
     - not routable in Metal1 to Metal4
   * - 1 to 3 spare XOR terms on the 1.1 fold
     - best 1 to 2 rule frames broken
     - 
     - 1 or 2
     - 1 to 3
     - 1
     - 2 to 6 new nets
     - not timed
   * - ideal hash, mean of 8 mappings
     - 222 / 220
     - 5
     - (by definition)
     - 
     - 
     - 
     - 

Of the 10,080 orders, 47 break no rule frame. ``order_0792351684`` drops
the fewest points of them (545 in all, against 442 for the ideal hash),
together with ``order_0792356184``, which differs in bits 6 and 7 only.
Chosen on the whole corpus, it was also run on a second corpus drawn with
seeds 3 and 4: there the 1.1 hash drops 52,551 points and breaks all of its
22 rule frames, and ``order_0792351684`` drops 944 and breaks none. Its
longest run of taken slots is 12 (1.1: 332) and its longest re-keying probe
7 (1.1: 26). ``make hash-check`` checks the rule on the corpus and fails
for the 1.1 fold.

The chosen order was timed before routing by ``make time-patch``, on the
1.1 database with its extracted parasitics and the moved nets estimated
from placement: the design's worst slack stays +0.192 ns (setup, slow
corner) and +0.031 ns (hold, fast corner), and the moved pins keep at
least +0.918 ns of setup and +0.213 ns of hold. Through the fold's gates
the 1.1 base has at least +0.921 ns of setup at the append site and
+3.9 ns at the re-key site, so a reorder costs no margin that matters. The
base's worst path, from ``u_ct1.q[48]`` through the cache compare and
``read_blocked`` to ``u_boundary.ct1_addr[0]``, passes no XOR gate of the
fold. The routed level with its own extracted parasitics (run r18) has the
base's figures and paths. Candidates that move XOR inputs were not timed,
since their nets can't be routed below Metal5.

Frame end: roots and re-keying
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the last pixel, every merge is completed and the forest is flattened,
in increasing label order, so that ``parent[i]`` is the root of ``i``:

.. code-block:: text

   for i in 0 .. next_label-1:  parent[i] = parent[parent[i]]

Then the old table is read in slot order 0 .. 1023, and each valid slot is
moved into a new table of 1,024 slots under its final key
``(parent[kb], parent[kw])``. The new table uses the same hash with linear
probing and no limit (it can't fill, since it has as many slots as the old
table). When the final key is already present in slot ``e``, the lists are
spliced, old list last:

.. code-block:: text

   point[e.tail].next = o.head;  e.tail = o.tail;  e.count += o.count

otherwise the slot is copied with its final key. The old table is cleared in
the same pass, ready for the next frame.

Fit
~~~

The new table is read in slot order 0 .. 1023, and each valid slot is one
cluster. A cluster with ``count < MIN_POINTS`` is skipped and counted in
``SMALL_SKIPPED`` whatever its size, and then sets no big-cluster flag. One
with ``count > 1024`` and at least ``MIN_POINTS`` points is skipped and
counted in ``BIG_SKIPPED``, and sets the frame's big-cluster flag. Every
other cluster is
fitted as follows, with ``n = count``. Division ``//`` is floor division and
``>>`` an arithmetic shift, both as in Python.

Gather and centroid.
   The list is walked from ``head`` for ``n`` points. Point ``i`` of the walk
   (``i = 0 .. n-1``) is ``(X_i, Y_i)``. ``cx = (sum X_i) // n`` and
   ``cy = (sum Y_i) // n``.

Angle key.
   For each point, ``dx = X - cx`` and ``dy = Y - cy``, ``ax = |dx|``,
   ``ay = |dy|``. The key ``a`` (11 bits) is a pseudo-angle that grows from
   the +x axis towards +y:

   .. code-block:: text

      if ax == 0 and ay == 0:  a = 0
      else:
        if ax >= ay:  r = min(255, (ay << 8) // ax)
        else:         r = min(255, (ax << 8) // ay)
        if dx >= 0 and dy >= 0:  a = r        if ax >= ay else 511 - r
        elif dx < 0 and dy >= 0: a = 512 + r  if ay >= ax else 1023 - r
        elif dx < 0 and dy < 0:  a = 1024 + r if ax >= ay else 1535 - r
        else:                    a = 1536 + r if ay > ax  else 2047 - r

Sort.
   Each point becomes a 32-bit record ``{a[10:0], X[10:0], Y[9:0]}``, and
   the records are sorted in increasing order of their 32-bit value. Equal
   records are identical, so the result does not depend on the sort method.
   ``s_j``, ``j = 0 .. n-1``, is the sorted sequence, and ``dx_j``,
   ``dy_j`` its offsets from the centroid. The hardware presorts runs of
   ``PRESORT_RUN`` records with a sorting network and merges runs in passes.

Corner search.
   The loop is cut at four corners found by largest error:

   .. code-block:: text

      c0 = first j with the largest dx_j^2 + dy_j^2
      c2 = first j with the largest (dx_j - dx_c0)^2 + (dy_j - dy_c0)^2
      ex = dx_c2 - dx_c0,  ey = dy_c2 - dy_c0
      e_j = |ex * (dy_j - dy_c0) - ey * (dx_j - dx_c0)|
      A = indices strictly after c0 and before c2, going up with wrap from n-1 to 0
      B = indices strictly after c2 and before c0, the same way
      c1 = smallest j in A with the largest e_j
      c3 = smallest j in B with the largest e_j

   "First" and "smallest" mean the lowest sorted index. The fit is rejected
   when ``c0 == c2`` or ``A`` or ``B`` is empty. The corners ``k0 .. k3 =
   c0, c1, c2, c3`` follow one another around the loop.

Moments.
   Segment ``m`` (``m = 0 .. 3``) holds sorted indices from ``k_m`` up to,
   but not including, ``k_{m+1}`` (``k_4 = k_0``), going up with wrap. Over a
   segment, ``N`` counts points and ``Sx, Sy, Sxx, Sxy, Syy`` sum ``dx``,
   ``dy``, ``dx^2``, ``dx dy`` and ``dy^2``. The fit is rejected when any
   segment has ``N < 4``. The hardware finds ``c1`` and ``c3`` in one pass,
   then streams the sorted points once more, one segment at a time, pausing
   after each segment for its line fit. It holds one set of sums, never a
   sum for every point.

Line fit.
   For each segment:

   .. code-block:: text

      Cxx = N*Sxx - Sx*Sx;  Cxy = N*Sxy - Sx*Sy;  Cyy = N*Syy - Sy*Sy
      s = max(0, bitlen(max(|Cxx|, |Cxy|, |Cyy|)) - 15)
      A = Cxx >> s;  B = Cxy >> s;  C = Cyy >> s
      d = A - C;  h = isqrt(d*d + 4*B*B)
      if d >= 0:  (ux, uy) = (d + h, 2*B)
      else:       (ux, uy) = (2*B, h - d)
      px = (16*Sx) // N;  py = (16*Sy) // N

   ``bitlen`` is the number of bits of the magnitude (``bitlen(0) = 0``) and
   ``isqrt`` the floor of the square root. ``(ux, uy)`` is the direction of
   the principal axis and ``(px, py)`` the segment's mean, in 1/16 of a half
   pixel from the centroid. The fit is rejected when ``ux == uy == 0``.

Corners.
   Corner ``m`` is where line ``m-1`` (line 3 for ``m = 0``) meets line
   ``m``. With line ``m-1`` as ``(p1, u1)`` and line ``m`` as ``(p2, u2)``:

   .. code-block:: text

      den = u1x*u2y - u1y*u2x
      num = (p2x - p1x)*u2y - (p2y - p1y)*u2x
      qx = (u1x * num) // den;  qy = (u1y * num) // den
      gx = 16*cx + p1x + qx;    gy = 16*cy + p1y + qy
      corner_x = gx >> 1;       corner_y = gy >> 1

   The fit is rejected when ``den == 0``, when ``qx`` or ``qy`` lies
   outside ``-2^20 .. 2^20-1``, or when a corner lies outside
   ``0 <= corner_x < 16W`` and ``0 <= corner_y < 16H``. Corners are pixel
   coordinates with 4 fractional bits, sent as signed 16-bit values.

A rejected fit is counted in ``REJECTED``. Each accepted fit leaves as one
quad, in new-table slot order. After the last cluster, the end-of-frame beat
closes the frame.

Limits
~~~~~~

.. list-table::
   :header-rows: 1

   * - resource
     - limit
     - on overflow
   * - labels
     - 2,048
     - pixel unlabeled, ``LABEL_DROPS``, flag ``label_overflow``
   * - cluster slots
     - 1,024, probe length 8
     - point dropped, ``SLOT_DROPS``, flag ``cluster_overflow``
   * - points
     - 2,048
     - point dropped, ``POINT_DROPS``, flag ``point_overflow``
   * - points per fitted cluster
     - 1,024
     - cluster skipped, ``BIG_SKIPPED``, flag ``big_cluster``

Earlier entries are never changed by an overflow. The largest fitted cluster
follows from the sort memories. A sorted record is 32 bits, two records fill
a 64-bit word, and ``u_sp0`` and ``u_sp1`` hold 1,024 records each, so a
cluster of up to 1,024 points can be sorted by ping-pong between them. The
moment widths allow this size: ``|dx| <= 1279``, so ``Sxx <= 1024 * 1279^2
< 2^31`` and ``N*Sxx < 2^41``, and the corner arithmetic above is sized for
the largest products (``u1x * num`` is under 2^56).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
   * - ``u_lb0``, ``u_lb1``
     - 1P 512x64
     - pixel line buffer, eight pixels a word, and the tile row being
       accumulated (40 words at 640 wide); the new cluster table at frame end
   * - ``u_tile``
     - 2P 512x16
     - three finished tile rows, ``{tmax, tmin}``, slot ``ty mod 3``, address
       ``160 * slot + tx``
   * - ``u_labrow``
     - 2P 512x32
     - previous row's labels and classes, two pixels a word
   * - ``u_par0`` .. ``u_par3``
     - 2P 512x16
     - ``parent[]`` of 2,048 labels, bank = label bits 1:0, word = label
       bits 10:2
   * - ``u_ct0``, ``u_ct1``
     - 1P 512x64
     - old cluster table, macro = slot bit 0, word = slot bits 9:1
   * - ``u_ps0``, ``u_ps1``
     - 1P 512x64
     - point store, ``{next[10:0], X[10:0], Y[9:0]}`` a point, macro = point
       bit 10, word = bits 9:1, half = bit 0 (bits 31:0 for even points)
   * - ``u_sp0``, ``u_sp1``
     - 1P 512x64
     - one cluster's records, two a word, ping-pong during merge passes

A table slot is ``{valid, kb[10:0], kw[10:0], head[10:0], tail[10:0],
count[11:0]}`` in bits 56:0 of a word. The new table at frame end uses the
same layout in ``u_lb0`` and ``u_lb1``, macro = slot bit 0.

Every read is captured by a register at the macro's pins, inside the
wrapper, so read data is used two cycles after its address is driven. The
two-port macros never see a read and a write of one address in one cycle:
the unit that owns them forwards the written value instead.

Tile memory slot schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The threshold of pixel row ``y`` needs tile rows ``ty-1 .. ty+1`` with
``ty = y >> 2``. The threshold trails the input by ``8W - 16`` pixels in
raster order, so it works on pixel ``(x, y)`` while pixel ``(x - 16, y + 8)``
arrives (``(x + W - 16, y + 7)`` near the start of a row). While input rows
``4t+8 .. 4t+11`` arrive, tile row ``t+2`` accumulates in 40 line-buffer
words and the threshold reads tile rows ``t-1 .. t+1`` from slots
``(t-1) mod 3 .. (t+1) mod 3``.

Each tile of row ``t+2`` is final when pixel ``4tx+3`` of input row
``4t+11`` arrives, and is written to slot ``(t+2) mod 3 = (t-1) mod 3`` at
column ``tx`` within two cycles. The threshold is then 16 pixels further
along pixel row ``4t+3`` (or already on row ``4t+4``), so it needs columns
from ``tx+3`` of tile row ``t-1``, and the write never meets a read that
still wants the old value. The first pixels of row ``4t+4`` need tile row
``t+2`` up to column 2, which is final ``W - 23`` cycles before, so ``W``
must be at least 32. For a 640-wide frame:

.. list-table::
   :header-rows: 1

   * - input rows
     - accumulating (line buffer)
     - slot 0
     - slot 1
     - slot 2
     - threshold rows
   * - 0 .. 3
     - tile row 0
     - 
     - 
     - 
     - none
   * - 4 .. 7
     - tile row 1
     - tile row 0
     - 
     - 
     - none
   * - 8 .. 11
     - tile row 2
     - tile row 0
     - tile row 1
     - 
     - 0 .. 3
   * - 12 .. 15
     - tile row 3
     - tile row 0 then 3
     - tile row 1
     - tile row 2
     - 4 .. 7
   * - 16 .. 19
     - tile row 4
     - tile row 3
     - tile row 1 then 4
     - tile row 2
     - 8 .. 11

After the last beat, the remaining ``8W - 16`` pixels are thresholded without input.

Pipeline rules
--------------

- Every interface between units is registered at both ends.
- A find hop takes three cycles: the parent read is captured at the bank,
  then bank select, root compare and next address are registered at the find
  engine, and that register drives the bank's address.
- Merges are processed one at a time by the find engine, and each merge
  writes its link before the next merge reads a parent. A root can therefore
  never go stale during a find, and no table of links in flight is needed.
  The next merge starts one cycle after the link write, so its reads never
  meet that write on the two ports of a bank. Flattening reads label ``i``
  while label ``i-1`` is written, and forwards that value. Merges wait in a
  queue of 16, and a full queue stalls the labeler.
- Appends are pipelined. The cluster table macros are single-port, so each
  has an arbiter that gives writes priority. An append to a slot whose write
  is still in flight takes its state from that write, whatever its key.
  Pairs wait in a queue of 16, and a full queue stalls the labeler.
- The labeler, threshold, tile unit and pixel input advance together, so a
  stall of the labeler stops the front end and then lowers
  ``s_pix_tready``. Stalls count in the throughput budget.
- Configuration is copied into clk_core shadow registers whenever no frame is
  in progress, and held for the whole frame.
- Counters and sticky status bits live in clk_core and are read by the
  register file as levels. Registers that clk_cfg reads take a synchronous
  reset from the clk_core reset, and registers that clk_core reads take a
  synchronous reset from the clk_cfg reset.
- A write-one-to-clear is carried from clk_cfg as a level that stays high for
  exactly one clk_cfg cycle and is followed by at least one low cycle (the
  AXI4-Lite slave accepts a write at most every second cycle). clk_core acts
  on its rising edge only, so it acts once. An event in the cycle of the
  clear wins, and the bit stays set. No command crosses as a toggle.
- ``irq`` is a clk_cfg register that samples the clk_core status and mask.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - mode
   * - ``clk_core``
     - port ``clk_core``
     - 8.333 ns
     - ``func``
   * - ``clk_cfg``
     - port ``clk_cfg``, generated divide-by-2 of ``clk_core``
     - 16.666 ns
     - ``func``
   * - ``clk_scan``
     - ports ``clk_core`` and ``clk_cfg``
     - 40 ns
     - ``shift``

Each domain has an active-low reset, ``rst_core_n`` and ``rst_cfg_n``,
asserted asynchronously and released through a two-stage synchronizer
(``reset_sync``) on its own clock. With ``scan_mode`` high the raw port is
used instead. The minimum reset pulse is 4 cycles of the domain's own clock,
34 ns for ``rst_core_n`` and 67 ns for ``rst_cfg_n``. The synchronizer needs
two edges, and everything else that the reset clears is cleared
asynchronously or by the synchronous reset within those four edges. The
cluster table and its SRAM contents are cleared after the reset ends, by a
sweep of 512 cycles that holds off the first append (the pair queue
back-pressures the labeler).

A clk_core reset alone ends a frame in progress, empties every pipeline,
clears counters and sticky bits and lowers ``m_quad_tvalid``. The first beat
after it is an end-of-frame beat with the ``aborted`` flag. The clk_cfg side
keeps its registers and reads the cleared counters. A clk_cfg reset alone
returns ``CTRL``, ``FRAME_SIZE``, ``THRESHOLD``, ``FIT`` and ``IRQ_ENABLE``
to their defaults, lowers ``irq`` and the AXI4-Lite ready and valid outputs,
and drops a transfer in progress. ``IRQ_STATUS`` and the counters keep their
values. A frame in progress keeps its shadowed configuration, and the next
frame takes the defaults unless they are written again. A first beat
accepted within 4 clk_core cycles after ``rst_cfg_n`` falls may still start a
frame with the configuration from before the reset.

In ``func``, ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1
and the 25 MHz scan clock drives both clock ports. The block has full scan
with eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, each within one
clock domain. Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate`` with
the test enable on ``scan_en``. Two gates stop idle units: the front end and
labeler run while a frame is in progress or the clk_core reset is active,
and the fit runs while the boundary unit hands out clusters.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
     - memories
   * - ``pixel_in``
     - AXI4-Stream slave, registered ready, skid buffer, 4-to-1 serializer,
       frame counters and framing checks
     - none
   * - ``tile_minmax``
     - tile minimum and maximum, accumulating row in line-buffer words, tile
       memory writes
     - ``u_lb0``, ``u_lb1``, ``u_tile`` (write)
   * - ``threshold``
     - neighborhood of 3 x 3 tiles, pixel class
     - ``u_lb0``, ``u_lb1``, ``u_tile`` (read)
   * - ``labeler``
     - raster labeling, label row, new labels, merge queue, pair generation
     - ``u_labrow``
   * - ``find_engine``
     - merges, forest flattening, root lookups at frame end
     - ``u_par0`` .. ``u_par3``
   * - ``boundary``
     - pair queue, pipelined appends, table clear, re-key and splice, cluster
       hand-out
     - ``u_ct0``, ``u_ct1``, ``u_ps0``, ``u_ps1``, ``u_lb0``, ``u_lb1`` at
       frame end
   * - ``fit`` and ``fit_*``
     - gather, centroid, angle key, presort, merge passes, corner search,
       moments, line fits, corners
     - ``u_ps0``, ``u_ps1`` (read), ``u_sp0``, ``u_sp1``
   * - ``quad_out``
     - 64-bit AXI4-Stream master, skid buffer, quad and end-of-frame beats
     - none
   * - ``frame_ctrl``
     - frame state, shadow configuration, counters, flags, sticky status,
       clock gate enables
     - none
   * - ``csr``
     - AXI4-Lite slave on clk_cfg, register file, interrupt
     - none
   * - ``sram_*``, ``clock_gate``, ``reset_sync``
     - wrappers
     - 

Unit interfaces
---------------

Every unit takes ``clk`` and ``rst_n``, the synchronized clk_core reset
(asynchronous clear, synchronous release), except ``csr``, which takes
``clk_cfg`` and its own reset. A stream is a ``valid``/``ready`` pair with
its payload, and a transfer happens in a cycle where both are high. A pulse
is high for one cycle. Counters that ``csr`` reads are cleared by
``frame_start`` and by a synchronous reset. The ports below are the contract
between units and are kept as written.

SRAM wrappers. ``q`` is the read data captured in the register at the macro,
valid two cycles after ``addr`` and the enables are driven. The 1P wrapper
writes ``din`` under the bit mask ``bm``; the 2P wrappers have a read port
and a write port and write whole words.

.. code-block:: text

   sram_1p_512x64: clk, men, wen, ren, addr[8:0], din[63:0], bm[63:0], q[63:0]
   sram_2p_512x16: clk, rd_en, rd_addr[8:0], rd_q[15:0], wr_en, wr_addr[8:0], wr_data[15:0]
   sram_2p_512x32: clk, rd_en, rd_addr[8:0], rd_q[31:0], wr_en, wr_addr[8:0], wr_data[31:0]
   clock_gate:     clk, enable, test_enable, gclk
   reset_sync:     clk, rst_in_n, scan_mode, rst_out_n

Front end (``pixel_in``, then ``tile_minmax`` and ``threshold`` under
``front_end``, which holds the lockstep control):

.. code-block:: text

   pixel_in:  s_pix_*; enable, width[9:0], height[8:0] (shadowed);
              frame_done (pulse, end-of-frame beat accepted)
              -> px_valid, px_ready, px_data[7:0], px_first
              -> sof, last_beat, framing_error, dropped_beat (pulses)
   front_end: px stream; width[9:0], height[8:0], min_contrast[7:0];
              frame_start (pulse); lb port (as sram_1p_512x64, both macros:
              lb0_*, lb1_*); tile port (as sram_2p_512x16: tile_*)
              -> cls_valid, cls_ready, cls[1:0] (0 skip, 1 black, 2 white),
                 cls_eol, cls_last

Labeling:

.. code-block:: text

   labeler:     cls stream; width[9:0]; frame_start; labrow port (labrow_*)
                -> mrg_valid, mrg_ready, mrg_a[10:0], mrg_b[10:0]
                -> alloc_valid, alloc_label[10:0] (always taken)
                -> pair_valid, pair_ready, pair_kb[10:0], pair_kw[10:0],
                   pair_x[10:0], pair_y[9:0]
                -> lab_done (level: last pixel labeled and its pairs and
                   merges handed on), lab_count[11:0], label_drops[15:0]
   find_engine: mrg stream; alloc; lab_done; lab_count; frame_start;
                par0_* .. par3_* (as sram_2p_512x16)
                root_req_valid, root_req_ready, root_req_label[10:0]
                -> root_rsp_valid, root_rsp_root[10:0] (in request order,
                   always taken)
                -> roots_ready (level: merges done and forest flat)

Boundary and fit:

.. code-block:: text

   boundary: pair stream; roots_ready; root lookup port; frame_start;
             ct0_*, ct1_* (sram_1p_512x64); ps0_*, ps1_* and lb0_*, lb1_*
             (sram_1p_512x64, muxed at the top)
             -> bnd_owns_lb (level: the new table is in use, lb muxed here)
             -> fit_phase (level: clusters being handed out; ps muxed to
                the fit, fit clock enabled)
             -> clu_valid, clu_ready, clu_head[10:0], clu_count[11:0]
             -> clu_done (level: every cluster handed out)
             -> clusters_used[10:0], points_used[11:0], slot_drops[15:0],
                point_drops[15:0]
   fit:      clu stream; clu_done; min_points[10:0], width[9:0],
             height[8:0]; frame_start; ps0_*, ps1_* (read only);
             sp0_*, sp1_* (sram_1p_512x64)
             -> quad_valid, quad_ready, quad_corners[127:0]
                (corner 0 x in 15:0, corner 0 y in 31:16, ... corner 3 y
                in 127:112)
             -> fit_done (level: clu_done and every cluster finished,
                quads accepted), quads[15:0], small_skipped[15:0],
                big_skipped[15:0], rejected[15:0]
   fit_geom: start (pulse), n[10:0], cx[10:0], cy[9:0], sorted_in_sp1,
             width[9:0], height[8:0]; sp read port (men, addr[8:0], q[63:0])
             -> done (pulse), accept, corners[127:0]

Output, control and registers:

.. code-block:: text

   quad_out:   quad stream; eof_valid, eof_ready, eof_data[63:0] -> m_quad_*
   frame_ctrl: sof, last_beat, framing_error, dropped_beat; fit_done;
               unit counts and drops; cfg_* from csr; clr_frame_done,
               clr_frame_error (levels from clk_cfg)
               -> enable, width, height, min_contrast, min_points (shadows)
               -> frame_start, frame_done (pulses), frame_active
               -> eof stream to quad_out
               -> busy, last_flags[5:0], frame_count[31:0],
                  frame_cycles[31:0], dropped_beats[31:0],
                  irq_status[1:0], quads_total[15:0]
   csr:        clk_cfg, rst_cfg_n (synchronized), s_axil_*; clk_core
               levels -> cfg_enable, cfg_width[9:0], cfg_height[8:0],
               cfg_min_contrast[7:0], cfg_min_points[10:0],
               cfg_irq_enable[1:0], clr_frame_done, clr_frame_error, irq

The top ``labasa_qx`` holds the 14 SRAM wrappers, the two reset
synchronizers, the clock gates and the multiplexers on ``u_lb0``,
``u_lb1`` (front end, or boundary while ``bnd_owns_lb``) and ``u_ps0``,
``u_ps1`` (boundary, or fit while ``fit_phase``). Every SRAM is clocked by
the free-running ``clk_core``. The front end, labeler and find engine run on
a clock gated by ``frame_active`` or an active reset, and the fit on one
gated by ``fit_phase`` or an active reset. ``scan_out`` is tied low in the
RTL and driven by the chains that the flow stitches.

Throughput
----------

A 160 x 120 frame takes 19,200 cycles of input at one pixel a cycle, and the
threshold finishes ``8W - 16`` = 1,264 cycles after the last beat. With 8
clusters of 200 points, re-keying and the fit must finish within the
remaining 39,536 cycles of the 60,000, stalls included. The budget, for
``PRESORT_RUN = 8``:

.. list-table::
   :header-rows: 1

   * - stage
     - cycles a cluster of 200
     - note
   * - gather
     - 600
     - a three-cycle hop a point
   * - centroid
     - 60
     - two 23-bit divisions
   * - angle key and presort
     - 210
     - two points a cycle, pipelined division
   * - merge passes
     - 1,050
     - ceil(log2(200 / 8)) = 5 passes of one point a cycle
   * - corner search (c0, c2, then c1 and c3)
     - 630
     - three passes
   * - moments, line fits and corners
     - 1,200
     - one pass a segment at a time, shared multiplier and divider
   * - total
     - 3,750
     - 
   * - 8 clusters
     - 30,000
     - 
   * - frame end
     - 3,000
     - merges left, flattening, clearing the new table, re-keying
   * - boundary stalls
     - 5,100
     - 1,700 probe steps of 3 cycles, in the worst case all stalls (the
       workload's 1,592 appends take 1,693 in the model, ``make stripes``)
   * - back end total
     - 38,100
     - under 39,536

The measured figure is ``FIGURE frame_cycles`` from the bench's workload run,
from the first accepted beat to the accepted end-of-frame beat. At one pixel
a cycle a 640 x 480 frame takes 307,200 cycles of input, a third of the
1,000,000 cycles that two 60 fps cameras allow at 120 MHz.

That rate holds only while the boundary unit keeps up with the pairs. An
append probes up to 8 slots, and a probe step that reads the table takes 3
cycles: ``boundary`` issues the read, and examines the word in the third
cycle after, when it issues the next step's read (``read_stage1`` to
``read_stage3``). A read that meets a write to the same macro waits one
cycle more, and a step on a slot in the two-entry slot cache takes one cycle
and no read. The probe runs to its end even when the point store is full,
since it tells ``SLOT_DROPS`` from ``POINT_DROPS``. When pairs come faster,
the pair queue fills and the labeler holds the pixel stream.

A frame of one-pixel vertical stripes (20 on even columns, 230 on odd ones,
default settings) is such a worst case. Nearly every pixel below the first
row gives three pairs, their keys build long probe runs, and the store is full
after 2,048 points. In the stripes runs (``make stripes``, ``runs/stripes.rst``)
a 640 x 32 frame gives 60,066 pairs, 58,018 of them dropped, and its input
takes 657,099 cycles on the base and 538,748 on ``labasa_qx_mfix`` for 20,480
pixels. At 640 x 480 the frame takes about 13.6 million cycles on the base and
11.1 million on ``labasa_qx_mfix``, 11 to 14 times what two cameras allow,
nearly all of them table reads at 3 cycles each.

Floorplan
---------

The core is sized from the synthesized netlist, with scan flops swapped in,
so that standard cells and macros fill 52% of it in a strip 4.5 times as
long as it is tall:

.. code-block:: text

   core area   = (macro area + cell area) / 0.52
   core height = sqrt(core area / 4.5),  core width = 4.5 * core height

both rounded up to the site grid. The floorplan script prints the figures
it used. At ``PRESORT_RUN = 4`` (run ``r03`` in ``runs/``) the macros take
1.794 mm2 and the 44,383 cells left after ABC's buffers are removed take
0.929 mm2, so the core is 5.24 mm2, 4,854 x 1,081 um. That is larger than
the plan's 4,550 x 1,010 um, because the logic came out at about 44,500
synthesized cells and 57,600 placed cells (9,984 buffers and 3,219 ties among
them) against the plan's estimate of 32,000 placed cells. The plan's size is
corrected by these figures. ``PRESORT_RUN`` is 4, the smallest allowed
value, since 8 gave 72,000 placed cells (run ``r01``). The sorting network
and merge datapath (about 12,000 cells at 4) and the geometry engine (about
14,500 cells) are the main excess over the plan's 11,000 for the fit.

- North row, pins facing south: ``u_lb0``, ``u_tile``, ``u_par0``,
  ``u_par1``, ``u_ct0``.
- South row, mirrored so that the pins face north: ``u_lb1``,
  ``u_labrow``, ``u_par2``, ``u_par3``, ``u_ct1``.
- East column, flush with the east edge from x = 4,085 um: ``u_sp0``
  (pins facing south) over ``u_sp1`` (pins facing north) across a 145 um
  channel, then ``u_ps0`` and ``u_ps1`` the same way across a 149 um
  channel, with ``u_sp1`` and ``u_ps0`` back to back. Each pair shares
  its write data, address and mask drivers, so it faces its own channel
  (design review C3). The fit unit sits in these channels and in the band
  west of the column.
- The cells that drive an SRAM's inputs are placed in a 40 um strip in
  front of its pins, or over both strips where they drive a pair.
- Macros in a row stand 17.5 um apart under placement blockages.
- Pin windows as in ``doc/integration.rst``.

The plan's east block turned ``u_ps0``, ``u_ps1``, ``u_sp0`` and ``u_sp1``
to face each other across 130 um channels. Run ``r04`` showed that it
can't be routed: the turned macros' supply pins run along the strip, and
the via stacks that join them to TopMetal1 fill Metal5, which is the only
signal layer free over a macro. The upright column keeps every macro's
supply pins across the strip, under the same Metal5 straps as the rows
(design review F1).

Signals route on Metal1 to Metal5. The grid has Metal1 rails, TopMetal1
straps across the strip at a 25.2 um pitch (the block's supply pins), and
Metal5 straps over every macro, crossing its Metal4 supply pins and joined
to TopMetal1.

Spare cells
~~~~~~~~~~~

The base carries spare cells, so that a late change to the logic can be
made in metal alone. They are created after global placement, in groups
that the placement script finds by query: the registers' positions from
global placement, the macros and their halos, the SRAM-input strips (the
single-bank regions), the placement blockages, and the mouth of the
channel between ``u_sp0`` and ``u_sp1``, which was the densest area of
run ``r14``'s global route. No coordinate is typed in.

A group holds one cell of each kind below, one clk_core flop, and a
second clk_core flop beside the cluster hash. A group with clk_cfg
registers within reach holds one clk_cfg flop as well. That gives 14 to
16 cells, about 210 to 270 um2, plus its tie cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - two-input gates
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_and2_1``,
       ``sg13g2_or2_1``, ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
   * - multiplexer and AOI
     - ``sg13g2_mux2_1``, ``sg13g2_a21oi_1``
   * - inverters and buffers
     - ``sg13g2_inv_1``, ``sg13g2_inv_4``, ``sg13g2_buf_1``,
       ``sg13g2_buf_4``
   * - delay
     - ``sg13g2_dlygate4sd3_1``
   * - flip-flop
     - ``sg13g2_sdfrbpq_1``, the design's scan flop with reset

Every register must have a complete group within 200 um, measured from
the register's centre to the centre of the group's gates and flops on the
final database before any change in metal. A change that takes spares
leaves their groups incomplete, and the cover after it is reported, not
required (the aborted beat's change of release 1.3 leaves 377 registers
beyond 200 um of a complete group, run r20). The groups go where the registers are, by a greedy cover
at a reach of 180 um, which leaves room for what detailed placement and
the ECOs move later. Groups whose registers all lie within reach of other
groups are dropped. Three more groups go within 100 um of the boundary
unit's hash and probe registers (``head_*``, ``read_*``, ``queue_*`` and
``new_*``), since the next late change is to the cluster hash.

The count follows from the rule. The registers fill the 3.45 mm2 of the
core outside the macros, and one group covers at most a disc of its
reach, so a hexagonal cover needs at least 3.45 mm2 / (2.6 x 180 um x
180 um) = 41 groups, and more at the core's edges, in the gaps between
macros and in the east column's channels. The cover found 64, and with
the three beside the hash the base has 67 groups and 16,925 um2 of spare
cells, 1.5% of the standard-cell area. An area of 1% (about 44
such groups) can't put a group within 200 um of every register.

- Each input is tied through the group's own tie cells, eight pins to a
  tie cell at most (the Liberty fanout limit): RESET_B high, every other
  input low. Outputs are left open.
- The gates, tie cells and tie nets are dont_touch from creation. The
  flops are left free for the tree builder, which stops on a dont_touch
  flop, and are made dont_touch once the tree is built. Their clock pins
  hang on the clock port's net at placement, so that the tree builder
  takes them into the ungated part of their own domain's tree. A change
  that takes a spare flop needs no tree edit.
- Spare flops are not in the scan chains. They are created after the
  chains are stitched, so the 8 chains keep the lengths that the
  registers give them, and a spare stays tied and unloaded, which the
  spare check can prove. Since the block has full scan, a change that
  takes a spare flop also stitches it into a chain of its domain in
  metal, and the chain check counts the flops that its edit list takes
  as functional flops, which must be on a chain.
- Once legalized, every spare is FIRM. Neither the closure ECO nor the
  industrial-grade revision may use, move, resize or remove one, which
  ``make eco-figures`` checks.

RTL freeze
----------

The RTL is frozen at commit 3df61ee. Run ``r06`` took it through every
stage to GDS and a whole sign-off run, and its figures set the outline:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized standard-cell area
     - 798,255 um2 (44,031 cells), 925,625 um2 with scan flops and
       without ABC's buffers
   * - macro area
     - 1,793,877 um2 (14 SRAMs)
   * - core at 52% and 4.5 to 1
     - 4,851.36 x 1,081.08 um, 5,244,708 um2 (51.85%)
   * - die, with 15.36 and 15.12 um margins
     - 4,882.08 x 1,111.32 um, 5,425,553 um2

Later RTL changes need a reason from a report, a review or a failing test.
