Cluster, design and setup repair by the nets that they serve
============================================================

The top of release 1.0 grows from 17,234 instances at synthesis to 32,724 routed cells
without taps and fill, and design repair (5,216 cells) and setup repair (3,836) are the
two largest added classes. ``make cell-classes`` now traces each of these cells through
the added buffers to the driver that it has in the synthesized netlist, and through
added cells and the netlist's own buffers and inverters to the loads that it serves,
and it names the class of signal from both ends. The figures of each net (fanout,
reach from driver to farthest load, bounding box) are taken with the added buffers
taken out and on the placement of the stage's own DEF. The scan enable and chains are
wired in layout, so their loads are counted on the stage, not in synthesis.

Every figure below is from run ``release_1.0``: the netlists and DEFs of
``build/flow/mxu_cluster`` of release 1.0, with the tile's final views. The
clock-tree stage keeps no netlist, so one was written from its database for this
record and run in the same way (column "clock tree").

Classes
-------

The loads decide first: a cell that serves an SRAM pin is in "SRAM pins", one whose
loads are all scan inputs, scan enables, MBIST or TAP pins is in "test", and so on down
the table. The classes are named by the RTL's signals.

.. list-table::
   :header-rows: 1

   * - class
     - drivers and loads
   * - activation broadcast
     - ``u_seq`` registers into the tiles' ``act_*`` and ``job_*`` pins
   * - result collection
     - the tiles' ``out_valid`` and ``out_data`` into ``u_drain``, and ``res_*``
   * - links over the tiles
     - any other net with a link buffer (``long_link_*``, ``span_repeater_*``) on its path
   * - SRAM pins
     - ``addr_in``, ``wd_in``, ``ce_in``, ``we_in`` and ``rd_out`` of the four ``fakeram_256x64``
   * - APB, registers and reset
     - ``apb_*``, ``u_regs``, ``u_rst``, ``u_port_sync`` and the tiles' ``rst_n``
   * - test
     - ``scan_en``, ``scan_in``, scan inputs of flops, ``u_tap``, ``u_mbist``, ``mbist_branch``
   * - load stream
     - ``ld_*`` and the ``u_load`` registers into the tiles' ``wr_*`` pins
   * - pass-through
     - ``pt_in_*``, ``u_passthru`` and ``pt_out_*``
   * - other
     - nets inside the units

Where each class is added
-------------------------

.. list-table:: Design repair cells
   :header-rows: 1

   * - class
     - placement
     - clock tree
     - routed (8_final)
     - after ECO (9_eco)
   * - activation broadcast
     - 83
     - 72
     - 348
     - 348
   * - result collection
     - 19
     - 19
     - 121
     - 121
   * - links over the tiles
     - 51
     - 47
     - 650
     - 650
   * - SRAM pins
     - 0
     - 0
     - 194
     - 194
   * - APB, registers and reset
     - 9
     - 9
     - 143
     - 143
   * - test
     - 92
     - 87
     - 608
     - 608
   * - load stream
     - 225
     - 205
     - 1,397
     - 1,397
   * - pass-through
     - 7
     - 6
     - 1,338
     - 1,338
   * - other
     - 2
     - 2
     - 417
     - 417
   * - total
     - 488
     - 447
     - 5,216
     - 5,216

.. list-table:: Setup repair cells (inserted), and cells of synthesis sized up on the same nets
   :header-rows: 1

   * - class
     - placement
     - clock tree
     - routed (8_final)
     - after ECO (9_eco)
     - sized up, 9_eco
   * - activation broadcast
     - 230
     - 140
     - 140
     - 140
     - 31
   * - result collection
     - 65
     - 64
     - 64
     - 64
     - 13
   * - links over the tiles
     - 695
     - 521
     - 521
     - 521
     - 145
   * - SRAM pins
     - 189
     - 247
     - 247
     - 247
     - 20
   * - APB, registers and reset
     - 168
     - 185
     - 185
     - 185
     - 29
   * - test
     - 609
     - 519
     - 519
     - 519
     - 2
   * - load stream
     - 768
     - 722
     - 722
     - 722
     - 279
   * - pass-through
     - 1,073
     - 943
     - 943
     - 943
     - 28
   * - other
     - 521
     - 495
     - 495
     - 495
     - 70
   * - total
     - 4,318
     - 3,836
     - 3,836
     - 3,836
     - 617

Setup repair is a placement matter: it inserts 4,318 cells there (4,271 buffers and
47 rebuilt gates), the clock-tree stage takes out 634 and rebuilds more logic, and
routing adds none. Of the 3,836 routed, 3,636 are buffers and 200 are rebuilt gates
(123 of them in "other" and 48 in "SRAM pins"). The "sized up" column counts the
cells of synthesis, off the clock nets, that have a larger drive than at synthesis, by
the class of the net that they drive. The netlists cannot tell which repair sized a
cell.

Design repair is a routing matter: 4,769 of its 5,216 cells are added in the setup
repair on global routes (``flow/route.tcl``, line 24), all of them ``load_slew``
buffers. Its log reports a single failing endpoint at -26.6 ps, met after the first
sizing pass, and then 4,769 buffers inserted and 4,268 cells resized. The repair
therefore reworks the whole top, not the failing path, and every class grows by a
factor of 4 to 190.

Causes
------

The figures are medians over the nets, with the largest after the slash. "Register"
counts the nets driven by a register, directly or through the inverter that the
kit's QN-only flops need.

.. list-table:: Nets of each class at 9_eco (design repair, then setup repair)
   :header-rows: 1

   * - class
     - cells
     - nets
     - fanout
     - reach um
     - box um
     - register
   * - pass-through
     - 1,338 / 943
     - 425 / 457
     - 1 / 2
     - 243 (476) / 215 (476)
     - 199 x 33
     - all
   * - load stream
     - 1,397 / 722
     - 602 / 599
     - 2 / 3
     - 140 (286) / 130 (286)
     - 152 x 5
     - 594 / 598
   * - links over the tiles
     - 650 / 521
     - 342 / 375
     - 6 (11) / 6 (9)
     - 428 (586) / 418 (586)
     - 110 x 345
     - 331 / 371
   * - test
     - 608 / 519
     - 184 / 154
     - 2 (5,607)
     - 137 (519) / 122 (514)
     - 104 x 6
     - 133 / 104
   * - other
     - 417 / 495
     - 312 / 522
     - 6 (258) / 4 (258)
     - 61 / 17
     - 52 x 23
     - 202 / 300
   * - activation broadcast
     - 348 / 140
     - 173 / 132
     - 1 (2)
     - 123 (218) / 111 (193)
     - 120 x 5
     - all
   * - SRAM pins
     - 194 / 247
     - 124 / 173
     - 1 (137) / 2 (137)
     - 63 (496) / 52 (496)
     - 56 x 3
     - 55 / 49
   * - APB, registers and reset
     - 143 / 185
     - 94 / 146
     - 3 (189) / 4 (315)
     - 100 (401) / 68 (401)
     - 47 x 16
     - 68 / 96
   * - result collection
     - 121 / 64
     - 88 / 64
     - 1 / 2
     - 34 (394) / 39 (387)
     - 22 x 8
     - 42 / 57

Pass-through (2,281 cells, about nine per bit) is the largest class. The floorplan
fixes stage A beside the ``pt_in`` pins at the west edge and ``pt_out`` beside its pins
at the east edge, so every bit crosses the 317 um die in one hop through the 9.7 um
horizontal channel. The nets have a fanout of 1 and a register at each end. The scan
chains add to it: the chain walks each row, so a ``pt_out`` flop at the east edge feeds
the scan input of a stage A flop at the west edge (``pt_out_data[0]`` to
``stage_a_data[0]``, 315 um).

The load stream (2,119 cells) and the activation broadcast (488) are one register per
tile pin, with fanout 1 to 2, and their boxes are about 150 by 5 um: the nets run along
a band from a register that stands far from the tile pin that it feeds. For example,
``u_load.pair_data[269]`` stands at x = 50 um and feeds ``u_tile2/wr_data[13]`` at
x = 189 um, and ``u_seq.act_scale_lo[1]`` at x = 166 um feeds ``u_tile0`` at
x = 84 um. In 88 of the 599 load-stream nets of setup repair the farthest load is a
scan input, not the tile.

The links over the tiles (1,171 cells) are the band-to-band nets that the long links
leave to repair: the way from the driver to its link buffer and the near loads in the
driver's band, and the trees behind a buffer among many far loads. Their median net
has 6 loads spread over 110 by 345 um, and 331 of 342 are driven by a register
(``u_load`` and ``u_seq`` to their link registers in the south band, ``u_drain`` status
such as ``res_count`` to ``u_regs``).

Test (1,127 cells) is mostly the scan enable (535 cells on the ``scan_en`` tree of 5,607
loads) and scan hops between flops that stand 150 um apart, for example
``pair_data[273]`` into ``pair_data[316]``, 163 um. The scan inputs come in at the south
edge and the first flops of some chains stand in the north band (``scan_in[6]`` to
``u_load.in_data[164]``, 488 um).

A copy of the driving register would not replace these trees in the four largest
classes, because their nets have one or two loads: their cells are repeaters for
wire length. Register copies fit the links over the tiles (loads in both bands) and the
scan enable, where one copy per band or per region would take the place of a tree.

What was not checked
--------------------

Whether the top meets its timing and slew limits without the 4,769 buffers of the
repair on global routes was not tried. The class of a cell is taken from its own loads,
so a net can count in two classes (a scan input on one branch, a tile pin on another).
Pins of the tiles and SRAMs are placed at the centre of their first LEF shape, cells at
their origin, and the reach is a Manhattan distance, not the routed length. The
netlist of the clock-tree stage was written for this record and is not a product of
the flow. Running the script on 9_eco.v with the input of ``rebuffer1285``
disconnected made it stop with 12 cells in no net class and exit 1, as it should.
