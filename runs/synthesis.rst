Synthesis of both levels
========================

The tile was synthesized alone and the cluster with ``mxu_tile`` as a black box, at
SS, RVT first with LVT and SLVT allowed, registers kept by name and polarity, and
scanless flops barred (commit ``a230083``). Cells are counted by instance from the
flat netlists with ``scripts/cell_report.py`` (macros included, one cell each).

Tile
----

45,251 cells and 9,430 registers. Synthesis estimated the clock missed by 31 ps, which
placement repair closed (+25 ps, ``clean_build.rst``).

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - flops
     - area um2
   * - each lane (``g_lane[i].u_lane``)
     - 8,800
     - 1,348
     - 1,190
   * - each weight bank wrapper (SRAM and read register)
     - 313 to 328
     - 70
     - 745
   * - activation bank wrapper, with its write-through register
     - 393
     - 135
     - 770
   * - each weight scale store
     - 1,141 to 1,146
     - 544
     - 236
   * - activation scale store and reader
     - 1,052
     - 544
     - 228
   * - controller (``u_ctrl``)
     - 303
     - 87
     - 46
   * - boundary registers and glue
     - 2,421
     - 804
     - 358
   * - total
     - 45,239
     - 9,418
     - 10,084

Inside one lane:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area um2
   * - input organizer (S2)
     - 2,815
     - 454
     - 358
   * - alignment (S4)
     - 2,167
     - 318
     - 305
   * - concatenate-shift tree and exponents (S3)
     - 1,893
     - 366
     - 276
   * - accumulator (S7, S8)
     - 753
     - 112
     - 99
   * - lane adder (S5)
     - 645
     - 44
     - 94
   * - normalize (S6)
     - 425
     - 54
     - 53

The tile is 45,000 cells against the planned 26,000, so the lanes are about twice
the size that the plan assumed. The size limit of the tile's sign-off is 1.5 times
its 52,000 cells, or 78,000 cells at synthesis, so the tile stands within it.

Lanes per tile
--------------

At ``LANES`` = 4 a lane is 8,800 cells and the rest of the tile about 10,050, so
``LANES`` = 3 would give a tile of about 36,450 cells and ``LANES`` = 5 about 54,050.
``LANES`` = 3 comes nearest the planned 26,000, but the cluster would then form 96
FP8 products per cycle against the 128 that the specification asks for at four
lanes, and every throughput goal (128 FP8, 160 FP6, 256 FP4 and INT4, 64 INT8) would
be missed by a quarter. ``LANES`` therefore stays at 4.

The tile is far above its estimate because of the lanes. The input organizer
(2,815 cells), which unpacks seven formats and selects a scale for each element, the
alignment of 16 products (2,167) and the concatenate-shift tree with the exponent
adds (1,893) are the largest units, and 1,300 cells of each lane are inverters that
the inverting scan-ready flops need. The scale stores and readers (5,900 cells) are
as the plan estimated.

Cluster top
-----------

17,234 cells and 5,530 registers (planned 14,000). Synthesis met the clock by 3 ps.

.. list-table::
   :header-rows: 1

   * - instance
     - cells
     - flops
     - area um2
   * - ``u_drain`` (two result SRAMs)
     - 6,981
     - 1,755
     - 2,412
   * - ``u_act_buf`` (two activation SRAMs)
     - 3,010
     - 1,243
     - 1,973
   * - ``u_load``
     - 1,498
     - 917
     - 332
   * - ``u_seq``
     - 1,237
     - 605
     - 231
   * - ``u_regs``
     - 1,180
     - 280
     - 177
   * - ``u_passthru``
     - 771
     - 514
     - 161
   * - ``u_tap``
     - 245
     - 55
     - 36
   * - ``u_mbist``
     - 173
     - 39
     - 23
   * - ``u_rst`` and synchronizers
     - 31
     - 18
     - 6
   * - tile links and glue
     - 2,108
     - 104
     - 121

The SLVT share after synthesis is 0.0% at both levels, and placement repair brings it to
3.8% (tile) and 4.5% (cluster) in the first clean build, under the 32% limit.
