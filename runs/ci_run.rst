CI run from a fresh clone
=========================

``.ci/run`` ran in a fresh clone of commit ``53b3410``, with the shared lock folder
beside it and ``SIGNOFF_JOBS=4`` (CI itself gives the two early runs 7 cores each):

.. code-block:: text

   ci: sign-off lock, design and bench FAILED after 127 s
   ci: tile placed passed in 46 s
   ci: tile equivalent to its RTL passed in 22 s
   ci: cluster placed on the tile's views passed in 61 s
   ci: floorplan and scan targets passed in 10 s
   ci: early sign-off of both levels passed in 459 s
   5 passed, 1 failed

   real	12m4.909s

The one failure is in the design description, not in the flow:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 11 s
           fail macros: 1 macros of the RTL are missing from "macros": mxu_tile

The bench passed all 17 items in the same step. Both early sign-off runs ended
PARTIAL with lock, placement, exceptions, constrained and sdc passing. The tile's
took 7.6 minutes on four cores and sets the length of the run. The whole run is
within the 20 minutes that CI aims at.

Second run
----------

After the pass-through flops were fixed at the edges and the design description
listed the tile among the macros, ``.ci/run`` ran again in a fresh clone (commit
``a76319a``, ``SIGNOFF_JOBS=4``):

.. code-block:: text

   ci: sign-off lock, design and bench passed in 123 s
   ci: tile placed passed in 43 s
   ci: tile equivalent to its RTL passed in 21 s
   ci: cluster placed on the tile's views passed in 59 s
   ci: floorplan and scan targets passed in 7 s
   ci: early sign-off of both levels passed in 417 s
   6 passed, 0 failed

   real	11m9.635s

The placed tile had +25.2 ps and the cluster +27.2 ps of setup slack at SS, with 3.8%
and 3.7% SLVT cells.

Third run
---------

At commit ``e2c5e39``, in a fresh clone with an empty HOME (beside it the sibling
folder that the lock check compares with): ``6 passed, 0 failed`` in 32.4 minutes. The
cluster's placement, with its regions and links between the bands, took 135 s and
the early sign-off of both levels 364 s. Later commits change only the README, run
records and the tools' README, which CI does not run.

Fourth run
----------

At commit ``56c8688``, in a fresh clone with an empty HOME, beside a whole sign-off run
of the cluster and the own checks on the same machine: ``6 passed, 0 failed`` in 30.7
minutes. The bench with its new tests, mutants and coverage took 1,177 s, the cluster's
placement on the new grid 125 s, the floorplan check with the new bump model 8 s, and
the early sign-off of both levels 464 s. The lock check could not compare, since the
clone had no sibling folder with the locked limits.

Fifth run
---------

``.ci/run`` now runs its two groups side by side: the test command, and the layout
steps through placement with their checks. At commit ``0f0d947``, in a fresh clone
with an empty HOME and an environment cleared of all but ``PATH``, beside a
``make signoff`` of four threads on the same machine: ``6 passed, 0 failed`` in 20.2
minutes (1,210 s). The test command took 1,210 s (bench 312 s, coverage 335 s and
mutants 972 s into the cluster's run); the layout group ended after 668 s (tile placed
41 s, equivalence 20 s, cluster placed 130 s, floorplan and scan targets 10 s, early
sign-off of both levels 467 s at five jobs each). The test command alone now sets
CI's time. The lock check could not compare, since the clone had no sibling folder
with the locked limits.

Sixth run
---------

At commit ``9acbadc``, the release record, in a fresh clone with an empty HOME and an
environment cleared of all but ``PATH``, alone on the machine: ``6 passed, 0 failed``
in 975 s (16.3 minutes; 979 s with the clone's start). The test command set the time;
the layout group ended after 438 s (tile placed 28 s, equivalence 16 s, cluster placed
85 s, floorplan and scan targets 6 s, early sign-off of both levels 303 s). Commits
after it change only run records. The lock check could not compare, since the clone
had no sibling folder with the locked limits.

Seventh run
-----------

At commit ``0c72eab``, release 1.1, in a fresh clone with an empty HOME and an
environment cleared of all but ``PATH``, beside the cluster's release run (``-j 7``)
on the same machine: ``6 passed, 0 failed`` in 1,110 s (18.6 minutes). The test
command set the time (bench 304 s, coverage 316 s and mutants 886 s into the
cluster's run); the layout group ended after 569 s (tile placed 41 s, equivalence
21 s, cluster placed 121 s, floorplan and scan targets 11 s, early sign-off of both
levels 375 s). Release 1.1 changes no file that CI runs up to placement; the
clock-tree stage and the router's settings that changed come after it. The lock check
could not compare, since the clone had no sibling folder with the locked limits.

Eighth run
----------

At commit ``982dff0``, release 1.2's RTL and placement with spare and identification
cells, in a fresh clone with an empty HOME and an environment cleared of all but
``PATH``, beside two sign-off runs of the tile and one of the cluster on the same
machine: ``6 passed, 0 failed`` in 1,349 s (22.5 minutes). The test command set the
time; the layout group ended after 843 s (tile placed 54 s, equivalence 26 s, cluster
placed 190 s, floorplan and scan targets 10 s, early sign-off of both levels 563 s).
Later commits change the stages after placement (the tile's ECO stage), the sign-off
configurations' final files, the views and documents, none of which CI runs. The lock
check could not compare, since the clone had no sibling folder with the locked limits.

Ninth run
---------

At commit ``87fa93e``, the mended RTL after release 1.2, in a fresh clone with an empty
HOME, with no other run on the machine: ``6 passed, 0 failed`` in 713 s (11.9
minutes). The test command set the time, with the new rate, order and APB access
benches among the unit tests; the layout group ended after 256 s (tile placed 18 s,
equivalence 10 s, cluster placed 45 s, floorplan and scan targets 4 s, early sign-off
of both levels 179 s). The layout steps ran two to four times faster than in the
eighth run; the same layout stages had been built on this machine earlier in the
day, and whether the router reused them was not checked. The early sign-off's
exceptions check, which failed CI at ``b3a9415``, passed with 3 of 3 items.

Tenth run
---------

At commit ``df4aa60``, the second RTL repair after release 1.2 with its records, in a
fresh clone with an empty HOME, with no other run on the machine: ``6 passed, 0
failed`` in 888 s (14.8 minutes). The test command set the time; its unit tests now
include the scan-entry APB bench and the MBIST start sweep around the TAP's update
edge at both lane counts. The layout group ended after 241 s (tile placed 17 s,
equivalence 9 s, cluster placed 47 s, floorplan and scan targets 3 s, early sign-off of
both levels 165 s); the early sign-off's exceptions check passed with 3 of 3 items,
the new shift-mode exception included. Later commits change documents and records only.

Eleventh run
------------

At commit ``349cdbc``, after the README, the documents and the renamed make variables of
the hand-off views, in a fresh clone with an empty HOME, with no other run on the
machine: ``6 passed, 0 failed`` in 912 s (15.2 minutes). The layout group ended after
254 s (tile placed 18 s, equivalence 9 s, cluster placed 50 s, floorplan and scan targets
3 s, early sign-off of both levels 174 s).

Twelfth run
-----------

At commit ``4a0b442``, with the APB bridge's ``scan_mode`` synchronizers back on the
chains and the shift-mode exception widened, in a fresh clone with an empty HOME: ``6
passed, 0 failed`` in 817 s (13.6 minutes). The crosstalk estimate and the cell classes
of the new layout ran beside it. The layout group ended after 216 s (tile placed 16 s,
equivalence 7 s, cluster placed 49 s, floorplan and scan targets 3 s, early sign-off of
both levels 141 s); the floorplan check passed with only the TAP's flops off the chains.
An earlier start at ``bc29f0d`` was stopped after 155 s, when a stop of a sign-off run
by process name also ended its sign-off steps; it has no verdict. Later commits change
documents and records only.

Thirteenth run
--------------

At commit ``c6f184d``, after the README and the records of run ``scan_sync_chains``, on
a new machine, in a fresh clone with an empty HOME and an empty build folder: ``6
passed, 0 failed`` in 1077 s (18.0 minutes). A ``make signoff`` of the same commit from
an empty build folder ran beside it, so the time is longer than alone. The layout group
ended after 373 s (tile placed 26 s, equivalence 14 s, cluster placed 85 s, floorplan and
scan targets 6 s, early sign-off of both levels 242 s).
