Cluster closure: drop, span slew, clock-pin slew and hold buffers
=================================================================

After the first whole sign-off run (``runs/cluster_signoff.rst``) three cluster items
stayed open: the static drop, the slew at the far ends of two spans and the clock-pin
slew at TT. This record gives the cause and the fix of each, the hold-buffer count of
the top by class, and the trials that failed. The layouts named here were built with
the stage scripts of the commit given in each table, four threads a stage.

Static drop
-----------

The grid was close to stock: M9 straps of 1.6 um, one per net every 50 um, with each
bump taken as one source point on its strap, M8 of 1.6 um every 25 um and M7 every
10.8 um per net. Sign-off read VDD 4.73% and VSS 2.96% against 1.8%. The grid is now
designed from the budget in the floorplan document (section Power grid): each bump is
a 16 um pad over a bundle of four 1.8 um M9 straps, M8 takes 1.8 um straps every 3 um
and M7 straps stand every 3.6 um. Sign-off feeds each pad at three points along each
strap under it. The trials were judged before routing, on the routed layout of the
first pass with its grid replaced and sign-off's drop analysis, instance power and
sheet resistances (the table in the floorplan document). The first trial found VSS at
the tiles held back by M7, so M7 went from 10.8 to 7.2 um per net.

.. code-block:: text

   drop/VDD pass 0.73222 % (at most 1.8), 4.61 mV at u_act_buf.g_buffer[0].u_sram.u_mem (8.36, 352.464)
   drop/VSS pass 0.47032 % (at most 1.8), 2.96 mV at clkbuf_leaf_129_clk (288.414, 375.3)

(sign-off rerun with ``--only ir,clocks,electrical,slack`` on the layout of commit
``c90dd98``).

Span slew
---------

The router's timer read the slew at the far end of a span about 0.6 times sign-off's
on the same layout. The cause is the extraction: sign-off's makes each straight wire
one resistor with all its capacitance at one end, where the router's cuts it into
pieces of up to 50 ohm with the capacitance spread along them. Both timers read
339.7 ps on sign-off's file and 251.2 ps on the router's. The ECO stage now moves each
run's capacitance to its far end before it judges the spans, which reads 0.95 to 1.04
of sign-off's figure on 85 spans, and repeats them from 290 ps, 30 ps under the limit.
It also stopped stacking repeaters in the channel on first halves that already ended
there: the two pins over the limit were ends of such stacks of four.

Clock-pin slew at TT
--------------------

Sign-off holds clock-pin slew to 60 ps at TT, a corner that the flow does not time.
Aiming the tree at 60 ps at SS (``set_max_transition`` in the layout constraints) left
76 pins over, worst 76.1 ps, on two leaves along the north edge. Each of these leaves
drove 20 registers and two SRAM clock pins of 25 fF each, which the tree stage hangs on
the nearest leaf after the tree is built: 65 fF in all, 101 ps at the driver at SS. A
second trial built the tree with leaves of at most 20 registers within 30 um; its
detailed routing stalled at 4,878 M7 shorts between spans over the tiles (17 minutes an
iteration) and was stopped. The ECO stage now gives each SRAM clock pin on a leaf over
75 ps at SS (60 ps at TT times the ratio of 1.36 to 1.40 measured on these pins) its own
copy of the leaf's driver beside the pin. Four copies were added, and no clock pin reads
over 50 ps at TT in the router's timer on the extracted layout.

Hold buffers and cell growth
----------------------------

``make cell-classes`` counts the top's cells that layout added, by name and checked by
connection, and the hold buffers by the path that each chain delays.

.. list-table::
   :header-rows: 1

   * - class
     - layout of ``1056f41``, routed
     - after its ECO
     - layout of ``c7248c3``, routed
     - after its ECO
   * - clock tree
     - 296
     - 296
     - 232
     - 236
   * - port buffers
     - 551
     - 551
     - 553
     - 553
   * - link and span buffers
     - 914
     - 1,630
     - 914
     - 1,599
   * - setup repair
     - 4,451
     - 4,451
     - 3,836
     - 3,836
   * - design repair
     - 5,055
     - 5,055
     - 5,216
     - 5,216
   * - hold repair
     - 3,879
     - 4,844
     - 4,233
     - 4,233
   * - hold: input ports
     - 2,912
     - 2,957
     - 3,491
     - 3,491
   * - hold: output ports
     - 141
     - 510
     - 5
     - 5
   * - hold: tile to top
     - 265
     - 292
     - 223
     - 223
   * - hold: shift paths
     - 240
     - 750
     - 249
     - 249
   * - hold: SRAM pins
     - 310
     - 317
     - 218
     - 218
   * - hold: top to top
     - 11
     - 18
     - 47
     - 47

Tap cells (6,638), tie cells (7) and lockup latches (17) are the same in both. The ECO
stage's hold repair added 965 buffers on a layout whose extracted wires met hold, 369 of
them on output ports with a median slack of 31 ps; it now repairs only where the routed
layout misses hold, and added none. The largest class is left: the input ports, almost
all on ``pt_in_data`` and ``ld_data``. Their hold budget counts from the mean clock
arrival at the registers, and the registers behind these ports are clocked 40 to 46 ps
after the reference at FF (339 and 333 against 294 ps). With 5% derates on a 300 ps
tree and no common-path credit for a port, each bit of ``pt_in_data`` misses hold by
about 41 ps without buffers (12 ps of data path), and gets about seven. A tree that
clocks the port registers early would remove them; it was not tried.

What was not checked
--------------------

The leaf drivers for the SRAM pins were judged with the router's timer at TT; the
whole runs of ``runs/make_signoff.rst`` then read 35.5 ps at TT, and the drop and slew
figures given there. The second tree trial was stopped in detailed routing, so its
drop and slew were not measured.
