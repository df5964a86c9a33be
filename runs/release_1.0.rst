Release 1.0
===========

Release 1.0 is commit ``88c0640``. Its runs went on one machine of 15 cores and 47 GB,
in the project's own folder, in which ``git status`` and ``git clean -xfdn`` showed no file that the commit
does not hold, with ``build/`` a link to an empty folder in a cache.

Commands, in the order they started:

.. code-block:: text

   02:20  make signoff SIGNOFF_ARGS=--record THREADS=4 SIGNOFF_JOBS=4
   02:24  signoff run signoff/mxu_tile.toml -j 4 --release --out RELEASE_TILE
   02:35  signoff run signoff/mxu_cluster.toml --only drc --seed 2 -j 3 --out DRC_SEED2
   03:21  signoff run signoff/mxu_cluster.toml -j 7 --release --out RELEASE_CLUSTER
   04:20  signoff run signoff/mxu_tile.toml --only drc --seed 2, then --seed 3, -j 5
   05:03  signoff run signoff/mxu_cluster.toml --only drc --seed 3, and --seed 4, -j 7 each

``RELEASE_TILE``, ``RELEASE_CLUSTER`` and ``DRC_SEED2`` stand for folders in the same
cache, outside the checkout. The tile's release run started once ``make signoff`` had built the tile, and read the
same build; the cluster's started once the tile's whole run in ``make signoff`` had
passed, since the cluster's ``levels`` check reads that run. The synthesis and layout
tools reused results whose inputs were unchanged, so both levels were built, ECO stage,
GDS and views included, in six minutes (02:20 to 02:26); the tile was done at 02:24.

Verdicts
--------

.. code-block:: text

   make signoff:
   SIGNOFF PASS mxu_tile: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS mxu_cluster: 30 passed; not applicable: frozen, antenna, faults, record
   own checks failed: none
   netlist tests failed: none
   signoff failed: none

   release runs:
   SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS mxu_cluster: 31 passed; not applicable: frozen, antenna, faults

``record`` is not applicable in a run with ``--record``, which writes the figures to
``runs/signoff.csv`` instead of comparing them; they were written equal to the committed
ones, and the file did not change. In the release runs ``record`` compared the figures
with that file and passed. ``antenna`` is not applicable because the kit has no antenna
rules, ``faults`` because no fault run is listed, and the tile's ``levels`` because the
tile holds no hardened block.

``make signoff`` ended at 04:31, after 131 minutes (its tile run 2,867 s, its cluster
run with DRC 4,297 s into it); the tile's release run took 2,777 s and the cluster's
2,621 s, each beside it. The cluster's ``levels`` check in the release run found
``build/signoff/mxu_tile/report.json`` passed, the tile's whole run of this
``make signoff``.

The own checks and production tests of ``make signoff`` gave the figures of the earlier
run: scan shift through 16 chains of 2,699 to 2,701 flops; every control output known
for 64 cycles after reset; flat timing worst setup 0.0 ps at SS (the borrowing latch)
and worst hold +10.4 ps at FF in every mode; drop at 1.25 times full-rate FP4 power
with each SRAM at 1.5 mW, tile 0.49% (31.13 mW), cluster VDD 0.83% and VSS 0.46%
(146.25 mW), together 1.32% and 0.96%; targets 17 of 17; on the final netlists
IDCODE 0x14D58001, MBIST done after 3,453 clock cycles with all 24 flags clear, a stuck
cell in ``u_tile1.g_lane[2].u_weight_bank.u_mem`` setting flag 7 alone and one in
``u_act_buf.g_buffer[1].u_sram.u_mem`` setting flag 21 alone, and scan through the TAP
with 133,815 compares and no mismatch. In the two fault runs the vector file's final
read is expected to differ at that flag alone, and did.

Sign-off figures of the release runs
------------------------------------

Every figure below equals the one of the earlier whole runs (*Make signoff from a clean
checkout*); sign-off's ``record`` check compared the recorded ones and passed.

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +61.6 ps
     - +0.3 ps, at ``scan_chain15_lockup_tile/D``, a lockup latch that borrows
   * - hold slack at FF, every mode
     - +9.8 ps
     - +10.4 ps
   * - static drop at the workload's power (limits 0.6% and 1.8%)
     - VDD 0.29%, VSS 0.29% (1.84 mV)
     - VDD 0.85% (5.32 mV), VSS 0.96% (6.08 mV)
   * - worst slew at SS (limit 320 ps)
     - 196.2 ps
     - 290.5 ps, at ``long_link_fanout_4849/A``
   * - clock-pin slew at TT (limit 60 ps)
     - 46.7 ps
     - 35.5 ps
   * - skew at port registers, SS (limit 55.6 ps)
     - 11.0 ps
     - 26.8 ps
   * - power at the workload
     - 26.45 mW
     - 127.65 mW with the tiles
   * - cells at synthesis, sign-off's count
     - 45,246
     - 17,226
   * - DRC
     - passed, 45 of 225 windows
     - passed, 244 of 1,216 windows
   * - mutants caught (all, control)
     - 93.3%, 95%
     - 96.7%, 95%
   * - time of the run
     - 2,777 s at ``-j 4``
     - 2,621 s at ``-j 7``

The surviving mutants are those of the earlier runs (tile 3, 20 and 94; cluster 1 and
98), argued equivalent in *Mutant survivors*.

Checks of the release runs
--------------------------

The sign-off command's lines of the two release runs, without their notes (seconds
from the start of each run):

.. code-block:: text

   mxu_tile
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 43 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  lvs          7 of 7 items passed, 182 s
   PASS  placement    4 of 4 items passed, 185 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  crossings    6 of 6 items passed, 319 s
   PASS  rtl          6 of 6 items passed, 1110 s
   PASS  power        3 of 3 items passed, 1133 s
   PASS  grid         7 of 7 items passed, 1174 s
   PASS  routing      6 of 6 items passed, 1555 s
   PASS  ir           2 of 2 items passed, 1655 s
   PASS  parasitics   3 of 3 items passed, 1690 s
   PASS  electrical   25 of 25 items passed, 1690 s
   PASS  slack        72 of 72 items passed, 1692 s
   PASS  corners      17 of 17 items passed, 1692 s
   PASS  coverage     3 of 3 items passed, 1741 s
   PASS  bench        15 of 15 items passed, 1765 s
   PASS  macros       7 of 7 items passed, 1901 s
   PASS  drc          3 of 3 items passed, 2421 s
   PASS  gatesim      24 of 24 items passed, 2516 s
   PASS  exceptions   3 of 3 items passed, 2638 s
   PASS  constrained  33 of 33 items passed, 2638 s
   PASS  clocks       20 of 20 items passed, 2638 s
   PASS  sdc          38 of 38 items passed, 2639 s
   PASS  mutants      2 of 2 items passed, 2777 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s

   mxu_cluster
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  design       14 of 14 items passed, 61 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    13 of 13 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 241 s
   PASS  rtl          6 of 6 items passed, 365 s
   PASS  placement    4 of 4 items passed, 514 s
   PASS  grid         7 of 7 items passed, 593 s
   PASS  bench        17 of 17 items passed, 626 s
   PASS  macros       11 of 11 items passed, 726 s
   PASS  coverage     3 of 3 items passed, 739 s
   PASS  power        5 of 5 items passed, 762 s
   PASS  lvs          7 of 7 items passed, 766 s
   PASS  parasitics   3 of 3 items passed, 863 s
   PASS  electrical   25 of 25 items passed, 864 s
   PASS  slack        84 of 84 items passed, 865 s
   PASS  corners      17 of 17 items passed, 865 s
   PASS  ir           2 of 2 items passed, 1137 s
   PASS  gatesim      24 of 24 items passed, 1288 s
   PASS  routing      6 of 6 items passed, 1451 s
   PASS  exceptions   3 of 3 items passed, 1554 s
   PASS  clocks       44 of 44 items passed, 1555 s
   PASS  constrained  33 of 33 items passed, 1555 s
   PASS  sdc          44 of 44 items passed, 1558 s
   PASS  mutants      2 of 2 items passed, 2224 s
   PASS  drc          3 of 3 items passed, 2621 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s

Further DRC draws
-----------------

Sign-off's DRC judges windows drawn at random. Further draws with ``--only drc
--seed N``, on the same build, gave:

.. code-block:: text

   mxu_cluster --seed 2 -j 3: PASS  drc  3 of 3 items passed, 3480 s
                              the deck ran on 244 of the die's 1216 windows
   mxu_cluster --seed 3 -j 7: PASS  drc  3 of 3 items passed, 1833 s
                              the deck ran on 244 of the die's 1216 windows
   mxu_cluster --seed 4 -j 7: PASS  drc  3 of 3 items passed, 1823 s
                              the deck ran on 244 of the die's 1216 windows
   mxu_tile    --seed 2 -j 5: PASS  drc  3 of 3 items passed
                              the deck ran on 45 of the die's 225 windows
   mxu_tile    --seed 3 -j 5: PASS  drc  3 of 3 items passed
                              the deck ran on 45 of the die's 225 windows

How far the draws overlap was not counted; windows outside every draw have not been
checked.

Release record
--------------

``make release-record RELEASE_RUNS="mxu_tile=RELEASE_TILE mxu_cluster=RELEASE_CLUSTER"``
wrote ``runs/release_1.0.csv`` from the two release runs' reports: the SHA-256 of every
file that the runs read (GDS, DEF, synthesized and final netlists, LEF, Liberty,
constraints), of the parasitics that they extracted, and of GDS and SPEF again without
their dates. ``make release-check`` with the same two run folders then compared 33 files (the
others are sources, fixed by the commit) and found no difference.

Hand-off files
--------------

``make handoff`` on the same build gathered 27 files (407 MB) in ``build/handoff/``:
the GDS, LEF, Liberty of each corner, final netlist and router SPEF of each level,
the four mode SDCs and the common SDC of each level, the chain order and the vector
file in text and JSON, with a SHA-256 manifest, which ``sha256sum -c`` read back with
no difference. Its chain order equals ``runs/scan_chains.txt.gz``.

What was not run
----------------

* CI was not rerun for this release; no file that it runs changed since its fifth run
  (*CI run from a fresh clone*), which passed in 20.2 minutes.
* DRC windows outside the draws above.
* The layouts were not rebuilt a second time to compare with the release record here;
  ``make release-check`` was run only on the build that made it.
