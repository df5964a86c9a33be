Logic ECO rehearsals on release 1.2
===================================

Each level took one patch of its RTL through the logic ECO flow, on the routed layout of
release 1.2, and the result was signed off in every group but function. The patches
are in ``rehearsals/`` and are never released. The locked testbench is the release's,
so the changed behaviour is shown by tests of their own on the ECO netlists.

.. list-table::
   :header-rows: 1

   * - level
     - patch
     - change
   * - tile
     - ``rehearsals/mxu_tile_rehearsal.patch``
     - INT8 decoded from ``job_fmt`` bits 2 and 0 alone, so the unused format code 7
       steps like INT8, two cycles a word
   * - cluster
     - ``rehearsals/mxu_cluster_rehearsal.patch``
     - IDCODE version 1 to 2 (0x24D58001), and JOB_V (``cfg_v``, 0x018) resets to 1

Commands, from a checkout with ``build/`` on the release build::

   make eco-tile ECO_PATCH=rehearsals/mxu_tile_rehearsal.patch THREADS=4
   signoff run signoff/mxu_tile_eco.toml --only project,logic,layout,decks,timing -j 4 --out DIR
   make eco-cluster ECO_PATCH=rehearsals/mxu_cluster_rehearsal.patch THREADS=4
   signoff run signoff/mxu_cluster_eco.toml --only project,logic,layout,decks,timing -j 4 --out DIR

Both ran on the release build itself, from its ``9_eco`` databases: the tile at commit
``d7b2faa``, the cluster at ``070ca21``, after its last rebuild. Earlier passes on the
layouts before the tile's ECO stage and the cluster's last clock tree gave the same
spares and moves.

How the flow finds and makes the change
---------------------------------------

``make eco-LEVEL`` copies the level's RTL, applies the patch and synthesizes it with the
release's own synthesis script (and, at the cluster, builds the identification pairs).
``scripts/logic_eco.py`` then simulates the released routed netlist and the new one
from the same random values at the registers, ports and macro outputs, with scan
enable at 0, and lists the register inputs whose functions differ. The new logic of
each is cut where a net of the released layout carries the same function or its
complement, and the rest is mapped onto the kinds of spare gate. Every function that
the moves reach, and every register of the changed module, is then proved equal to the
new netlist's with decision diagrams. A changed identification bit is made by moving
its net to the other cell of its pair. ``flow/logic_eco.tcl`` moves the pins in the
router, takes the wires off the touched nets, routes them incrementally and writes the
database, DEF, netlist, SPEF and, with ``flow/logic_eco_views.tcl``, the views of each
corner in sessions of their own. No cell is added, removed or moved.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - register inputs whose function changed
     - 24 (``u_ctrl``)
     - 1 (``u_regs.cfg_v[0]``), and IDCODE bits 28 and 29
   * - spares used, with their distance from the logic that they serve
     - ``spare_027_nor2_6`` and ``spare_027_nand2_4``, 0.6 to 8.3 um
     - ``spare_015_aoi21_8`` and ``spare_015_oai21_9``, 0.4 to 11.1 um
   * - identification bits moved
     - none
     - bit 28 to its TIELO, bit 29 to its TIEHI
   * - nets rerouted
     - 7, all touched by the ECO
     - 36: 10 touched by the ECO and 26 neighbours that detailed routing moved
   * - the flow's own check
     - 95 of 95 functions proved, no cell added, removed or moved
     - 427 of 427 functions proved, IDCODE bits 0x20000000 in layout and RTL, no
       cell added, removed or moved
   * - worst setup at SS and hold at FF, router's extraction, flow constraints
     - +49.2 ps and +9.0 ps (release +48.9 and +9.0)
     - +101.6 ps and +9.5 ps (release +101.9 and +9.4)
   * - run time, patch to views
     - 79 s
     - 202 s

The tile's patch changes a decode that 24 registers read; the flow gave the decode's net
a new function instead of rebuilding 24 cones, with two spares in the group nearest the
tile's control. At the cluster the new reset value is an AOI21 and an OAI21 at the data
input of ``cfg_v[0]``, in the group among the APB registers.

Sign-off of the rehearsals
--------------------------

The tile's run (``signoff run signoff/mxu_tile_eco.toml --only
project,logic,layout,decks,timing --record -j 3``) passed every check it ran:

.. code-block:: text

   SIGNOFF PARTIAL mxu_tile_eco (not signed off): 24 passed; not applicable: antenna,
   rebuilt, levels, faults, record; not run: design, bench, coverage, mutants, gatesim

Its ``frozen`` check found base layers, pins and outline unchanged against the release
DEF, with 0 cells added, removed, resized or moved and 7 nets rerouted. Setup slack was
+58.7 ps at SS in func, capture and mbist (+4,546 ps in shift), hold slack +8.9 ps at FF
in every mode, the DRC deck passed on its windows, and the run took 3,512 s beside the
release runs. ``record`` was not applicable, since the run wrote the first figures of
its name with ``--record``.

The cluster's run (``signoff run signoff/mxu_cluster_eco.toml --only
project,logic,layout,decks,timing --record -j 3``, started 22:53) did not pass. These
checks passed: lock, size, structure, frozen (base layers, pins and outline unchanged),
equiv, placement, crossings, rtl, grid, lvs, macros, parasitics, electrical, slack,
corners, routing, clocks, constrained, exceptions and sdc. ``power`` and ``ir`` ended
in an error, because they simulate the locked bench's workload on the final netlist
and that test checks JOB_V's reset value, which the rehearsal changed:

.. code-block:: text

   ERROR power        0 of 1 items passed, 571 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL
           workload, after: [    0.418 us] ERROR read of 0x018 gave 0x00000001,
           expected 0x00000000 under mask 0x0000ffff

The run was stopped in ``drc``, with 141 of the 244 windows checked, when the session's
time ran out, so it has no verdict, and its ``frozen`` figures and slack were not
written to a report. The flow's own check gave 0 cells added, removed or moved and 36
nets rerouted. A cluster rehearsal that the locked workload does not observe, for
example a change in the refusal of an unassigned JOB_FMT code, is the next step; it was
not made.

Tests of the changed behaviour
------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - ECO netlist
     - release netlist
   * - ``make test-eco-tile``: a one-word pass of format code 7 takes one cycle more
       than E4M3
     - PASS (13 cycles against 12)
     - FAIL (12 cycles), as it must
   * - ``make test-eco-cluster``: JOB_V reads 1 after reset over APB
     - PASS (0x00000001)
     - FAIL (0x00000000), as it must
   * - ``make test-tap TEST_IDCODE=0x24D58001``: IDCODE after power-up, by
       instruction, after Test-Logic-Reset and after ``trst_n``
     - PASS (0x24D58001 four times)
     - the ECO netlist against the release's 0x14D58001 fails, as it must

The cluster's tests ran with the released tile netlist beside the ECO netlist.

What was not run
----------------

The function group (the locked bench, coverage, mutants and gate-level simulation of
the bench) was not run on the rehearsals, because the bench expects the release's
IDCODE and JOB_V. The rehearsals' layouts are not released, and their GDS were not
merged into a hand-off.
