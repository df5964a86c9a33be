Release 1.1
===========

Release 1.1 is commit ``0c72eab``. Its runs went on one machine of 15 cores and 47 GB,
in the project's own folder, with ``build/`` a link to an empty folder in a cache. What
changed since release 1.0, with the figures before and after, is in *Release 1.1: area
and power recovery in the cluster's top*.

Commands, in the order they started:

.. code-block:: text

   11:18  make signoff SIGNOFF_ARGS=--record THREADS=4 SIGNOFF_JOBS=7
   11:23  signoff run signoff/mxu_tile.toml -j 4 --release --out RELEASE_TILE
   13:20  signoff run signoff/mxu_cluster.toml -j 7 --release --out RELEASE_CLUSTER

``RELEASE_TILE`` and ``RELEASE_CLUSTER`` stand for folders in the same cache, outside
the checkout. ``make signoff`` started at commit ``45109d8``. Two commits came while it
ran, neither of which changes an input of the layouts or of the sign-off runs' checks
other than the committed views and the record: ``efb4bd3`` put the cluster's views,
written from this build by ``make handoff-views``, into ``views/`` before the cluster's
sign-off run started (its ``rebuilt`` check compares them with the build), and
``0c72eab`` holds ``runs/signoff.csv`` as the cluster's run wrote it. The tile's
release run started once ``make signoff`` had built the tile, and read the same build;
the cluster's started once the cluster's whole run in ``make signoff`` had passed, on
commit ``0c72eab``. During the cluster's release run the working tree held
uncommitted edits to the README, the integration notes and run records, none of them
a file that the run reads (the release record lists the files that it read, and
``make release-check`` found them equal).

An earlier ``make signoff`` of the flow with a 30 ps lead (commits ``d49b99d`` to
``be8e541``) had
passed its tile run; it was stopped in its cluster run at 11:17, when the trial with
35 ps passed sign-off's timing checks, and its build was removed.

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
``runs/signoff.csv`` instead of comparing them. The tile's figures were written equal
to those of release 1.0; the cluster's changed (cell area, power, wire length, setup
and hold slack) and were committed in ``0c72eab``. In the release runs ``record``
compared the figures with that file.

``make signoff`` ended at 13:27, after 129 minutes (its tile run 2,733 s, its cluster
run 3,638 s; the tile's release run ran beside the first and part of the second); the
tile's release run took 4,410 s at ``-j 4`` and the cluster's 3,615 s at ``-j 7``, with
CI beside it for 18.6 minutes of its first half.

The own checks and production tests of ``make signoff`` gave: scan shift through 16
chains of 2,699 to 2,701 flops; every control output known for 64 cycles after reset;
flat timing worst setup +61.1 ps at SS and worst hold +9.3 ps at FF in every mode;
drop at 1.25 times full-rate FP4 power with each SRAM at 1.5 mW, tile 0.49% (31.13 mW),
cluster VDD 0.81% and VSS 0.49% (145.47 mW), together 1.29% and 0.98%; targets 17 of
17, with the clock at the port registers from 459.4 to 532.3 ps at SS (72.9 ps apart,
the early registers of the input buses included); on the final netlists IDCODE
0x14D58001 after power-up, by instruction, after Test-Logic-Reset and after
``trst_n``, MBIST done after 3,453 clock cycles with all 24 flags clear, a stuck cell
in ``u_tile1.g_lane[2].u_weight_bank.u_mem`` setting flag 7 alone and one in
``u_act_buf.g_buffer[1].u_sram.u_mem`` setting flag 21 alone, and scan
through the TAP with 133,815 compares and no mismatch.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - cluster
   * - setup slack at SS, every mode
     - +61.6 ps
     - +140.2 ps, no latch borrows
   * - hold slack at FF, every mode
     - +9.8 ps
     - +9.6 ps
   * - static drop at the workload's power (limits 0.6% and 1.8%)
     - VDD 0.29%, VSS 0.29%
     - VDD 0.84% (5.32 mV), VSS 0.96% (6.08 mV)
   * - worst slew at SS (limit 320 ps)
     - 196.2 ps
     - 296.9 ps, at ``span_repeater_17610964/A``
   * - clock-pin slew at TT (limit 60 ps)
     - 46.7 ps
     - 32.0 ps
   * - skew at port registers, SS / FF (limit 55.55 ps)
     - 11.0 ps at SS
     - 48.6 / 41.3 ps
   * - power at the workload
     - 26.45 mW
     - 126.97 mW with the tiles
   * - cell area
     - 7,676.6 um2
     - 4,157.0 um2 in the top
   * - DRC
     - passed, 45 of 225 windows
     - passed, 244 of 1,216 windows

The figures are those of ``make signoff``; the release runs gave the same figures, and
sign-off's ``record`` check compared them with ``runs/signoff.csv`` and passed at both
levels.

Checks of the release runs
--------------------------

The sign-off command's lines of the two release runs, without their notes (seconds
from the start of each run):

.. code-block:: text

   mxu_tile
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 69 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 109 s
   PASS  equiv        6 of 6 items passed, 264 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  crossings    6 of 6 items passed, 1626 s
   PASS  rtl          6 of 6 items passed, 1794 s
   PASS  routing      6 of 6 items passed, 1870 s
   PASS  grid         7 of 7 items passed, 2016 s
   PASS  power        3 of 3 items passed, 2364 s
   PASS  electrical   25 of 25 items passed, 2418 s
   PASS  parasitics   3 of 3 items passed, 2420 s
   PASS  slack        72 of 72 items passed, 2431 s
   PASS  corners      17 of 17 items passed, 2432 s
   PASS  macros       7 of 7 items passed, 2439 s
   PASS  bench        15 of 15 items passed, 2540 s
   PASS  placement    4 of 4 items passed, 2545 s
   PASS  ir           2 of 2 items passed, 2701 s
   PASS  coverage     3 of 3 items passed, 2775 s
   PASS  drc          3 of 3 items passed, 3758 s
   PASS  gatesim      24 of 24 items passed, 3822 s
   PASS  mutants      2 of 2 items passed, 4245 s
   PASS  exceptions   3 of 3 items passed, 4406 s
   PASS  constrained  33 of 33 items passed, 4408 s
   PASS  clocks       20 of 20 items passed, 4408 s
   PASS  sdc          38 of 38 items passed, 4410 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s

   mxu_cluster
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  lock         3 of 3 items passed, 6 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 87 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    13 of 13 items passed, 180 s
   PASS  equiv        6 of 6 items passed, 537 s
   PASS  placement    4 of 4 items passed, 589 s
   PASS  rtl          6 of 6 items passed, 629 s
   PASS  coverage     3 of 3 items passed, 656 s
   PASS  grid         7 of 7 items passed, 671 s
   PASS  bench        17 of 17 items passed, 819 s
   PASS  lvs          7 of 7 items passed, 928 s
   PASS  power        5 of 5 items passed, 1111 s
   PASS  parasitics   3 of 3 items passed, 1146 s
   PASS  electrical   25 of 25 items passed, 1147 s
   PASS  slack        84 of 84 items passed, 1149 s
   PASS  corners      17 of 17 items passed, 1149 s
   PASS  macros       11 of 11 items passed, 1153 s
   PASS  gatesim      24 of 24 items passed, 1264 s
   PASS  ir           2 of 2 items passed, 1737 s
   PASS  routing      6 of 6 items passed, 1908 s
   PASS  exceptions   3 of 3 items passed, 2264 s
   PASS  clocks       44 of 44 items passed, 2264 s
   PASS  constrained  33 of 33 items passed, 2264 s
   PASS  sdc          44 of 44 items passed, 2268 s
   PASS  mutants      2 of 2 items passed, 3037 s
   PASS  drc          3 of 3 items passed, 3615 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s

Release record
--------------

``make release-record RELEASE_RUNS="mxu_tile=RELEASE_TILE mxu_cluster=RELEASE_CLUSTER"``
wrote ``runs/release_1.1.csv`` from the two release runs' reports; ``make
release-check`` with the same two folders then compared 33 files (the others are
sources, fixed by the commit; the 84 of them in the record are equal to those of
commit ``0c72eab``) and found no difference. Release 1.0's
record, ``runs/release_1.0.csv``, stays beside it.

Further DRC draws
-----------------

Sign-off's DRC judges windows drawn at random. Further draws with ``--only drc
--seed 2``, on the same build, after the release runs, side by side:

.. code-block:: text

   mxu_cluster --seed 2 -j 7: PASS  drc  3 of 3 items passed, 2387 s
                              the deck ran on 244 of the die's 1216 windows
   mxu_tile    --seed 2 -j 5: PASS  drc  3 of 3 items passed, 653 s
                              the deck ran on 45 of the die's 225 windows

How far the draws overlap was not counted; windows outside every draw have not been
checked.

What was not run
----------------

* DRC windows outside the two draws of each level.
* The layouts were not rebuilt a second time to compare with the release record here;
  ``make release-check`` was run only on the build that made it. The trial layout of
  the same flow, built earlier in a separate work tree, gave the same ``9_eco.def``
  (equal SHA-256) and the same cell classes and margins.
* ``make handoff`` was not rerun for this release.
