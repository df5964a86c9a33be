# Sugilite-MXU cluster

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX) formats
in ASAP7 at 900 MHz. Four identical hardened tiles (`mxu_tile`) each hold four
dot-product lanes with their weight banks, and the top level (`mxu_cluster`)
holds the activation ping-pong buffers, the broadcast sequencer, the result
drain with BF16 conversion, the APB registers, a neighbor's pass-through bus
and the test logic: full scan on 16 chains, a March C- memory BIST over all 24
SRAMs and an IEEE 1149.1 TAP.

![Routed cluster](doc/mxu_cluster_routed.png)

## Current design: the mended RTL after release 1.2

The top's RTL has changed since release 1.2 to mend nine faults, each with a unit test
that fails on the RTL before its mend and passes now with both `LANES` = 4 and 5; the
records of runs `rtl_repair` and `rtl_repair_2` (`runs/`) give the faults, causes and
tests. The tile's RTL did not change, and its layout and views are still release 1.2's.

Every flop except the TAP's is on a scan chain, the four flops of the APB bridge's
`scan_mode` synchronizers included (run `scan_sync_chains`, `runs/scan_sync_chains.rst`).
Every capture pattern must load those four with 1, which keeps the bridge stopped in
capture (*Production test hand-off*, section *Test-mode entry and scan*).

The cluster was laid out again from a clean checkout at commit `26e8525` (the tile's
layout came out unchanged), and both levels were signed off by one `make signoff
SIGNOFF_ARGS=--record` at commit `4a0b442`: `SIGNOFF PASS mxu_tile: 29 passed` and
`SIGNOFF PASS mxu_cluster: 30 passed` (both runs with `--record`, so their `record`
checks were not applicable), with the own checks and the production tests on the final
netlists passing. A first `make signoff` of the same layout, at `4f8a9dc`, failed the
cluster's slack check and the flat timing on 38 shift-mode hold paths into the bridge's
command register; `4a0b442` widens the shift-mode exception to them. The layout and
sign-off figures in this README are of that build, except where a line names an earlier
run. The crossings check passes in the functional, capture and MBIST modes with no
waiver (it does not search shift).

On a new machine, a `make signoff` without `--record` in a fresh clone at commit
`c6f184d`, from an empty build folder, rebuilt both levels and gave `SIGNOFF PASS
mxu_tile: 30 passed` and `SIGNOFF PASS mxu_cluster: 31 passed`, whose `record` checks
compared its figures with `runs/signoff.csv` and passed, with the own checks and the production tests
passing; the views and the chain order that it wrote equal the committed ones (record
of run `scan_sync_chains`, section *Rebuild from an empty build folder*). Later commits change documents
and records only.

The scripts and patches of the logic ECO flow (`make eco-tile`, `make eco-cluster`,
`flow/logic_eco*.tcl`, `rehearsals/`, `signoff/*_eco.toml`, `tests/eco/`) work on the
released layout of release 1.2 and run at commit `dc26852`; this layout did not
need them, and they are outside the build and CI.

The picture is the routed cluster of this build, drawn by
`scripts/layout_picture.tcl`: the four tiles in a 2 x 2 array, the top SRAMs at the two
ends of the north band, and the links between the bands running north to south on M7
over the tiles. `doc/mxu_tile_routed.png` shows the routed tile.

## Release 1.2

Release 1.2 is commit `dc26852`. It adds spare cells to both levels, identification
cells for the IDCODE's version and manufacturer fields, and a logic ECO flow that
maps a late RTL change onto them in metal alone; the function is that of release 1.1.
On a clean checkout, from an empty build folder, `make signoff SIGNOFF_ARGS=--release`
built both levels to GDS and ran the sign-off command with its release bars at the tile
and then at the cluster, in every mode (func, shift, capture, mbist) with setup at SS
and hold at FF, then the own checks and the production tests on the final netlists.
Its passes stopped three times on a failure, each fixed in the flow and rebuilt in the
same build from the stage that the fix changed. The third passed at the tile; after the
cluster's rebuild with a 25 ps clock lead at its input buses, the cluster's release run,
the own checks and the production tests were run directly, as `make signoff` runs them
(`runs/release_1.2.rst`):

    make signoff SIGNOFF_ARGS=--release (third pass), the tile:
    SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    signoff run signoff/mxu_cluster.toml --release, on the cluster rebuilt with the 25 ps lead:
    SIGNOFF PASS mxu_cluster: 31 passed; not applicable: frozen, antenna, faults
    own checks failed: none
    netlist tests failed: none

`runs/release_1.2.csv` holds the checksums of the GDS, DEF, netlists, views and
parasitics that the release runs read and wrote; `make release-check` compares a
rebuild with it. The commits after it mend the RTL (above).

What changed since release 1.1 (figures of runs `release_1.1` and `release_1.2`):

| change | cost or gain |
| --- | --- |
| Spare groups of 11 gates on a tie cell, on a grid and among the control logic, placed before the clock tree (`flow/spares.tcl`, *Floorplan, power grid and scan*, section *Spare cells*) | tile: 418 gates and 38 ties, 0.91% of its 50,282 cells, 42.7 um2, 0.044 uW of leakage at TT, row utilization 50.90% to 51.18%, the die unchanged at 20,562.7 um2 (goal 21,500 um2); top: 275 gates and 25 ties, 1.15% of its 26,179 cells, 28.1 um2, 0.029 uW (`make spare-cost`) |
| Each IDCODE version and manufacturer bit from a tie pair of its own beside the TAP, so that metal sets it either way (`rtl/mxu_id_cell.sv`, `flow/id_cells.py`) | 30 cells, 1.3 um2; the value stays 0x14D58001 |
| `make eco-tile` and `make eco-cluster` map a patch of the RTL onto unused spares and identification cells of the released routed layout, reroute only the touched nets, and write database, GDS, netlist and views; `signoff/*_eco.toml` freeze base layers, pins and outline against the release | rehearsed at both levels (below) |
| The tile ends with the ECO stage too, which gives each weight-bank SRAM clock pin on a slow leaf its own copy of the leaf driver | clock-pin slew at TT 47.9 ps against 60 ps; with the spares and no ECO stage, one leaf of 2 SRAM pins and 38 flops over 55 um read 67.9 ps, and the tile failed sign-off's `clocks` check |
| The cluster's ECO stage gives a BUFx24 SLVT driver to the spans that end at the channel and stay at 290 ps on sign-off's wire model | worst slew 280.6 ps at sign-off (at `u_load.pair_data[296]`) against 320 ps; without it two spans read 344.3 and 327.0 ps |
| `scripts/targets.py` and `scripts/cell_classes.py` count standard cells apart from the macros, with spare and identification classes | the 8 cells between them in release 1.1 were the 4 tiles and 4 SRAMs; 26,023 was right |
| `make crosstalk-timing` times the final cluster with the router's crosstalk terms and without | figures below |

What it cost at the top, against release 1.1: cell area 4,157.0 to 4,193.1 um2 (29.4 um2
of it spare and identification cells), setup slack at SS +140.2 to +104.6 ps and hold
slack at FF +9.6 to +7.9 ps; wire length fell from 732,471 to 699,761 um. The registers
behind `pt_in_data` and `ld_data` are clocked 25 ps ahead of the mean arrival, not 35:
on the tile with its ECO stage the mean moved, and at 35 ps 96 port registers came up
to 58.9 ps ahead after routing, past sign-off's 55.55 ps bound. Hold repair rose from
2,091 to 2,392 buffers with it. The cluster's power at the workload is 127.32 mW (126.97 mW in release 1.1).

Rehearsals. Each level took a patch of its RTL (`rehearsals/`, never released) through
the ECO flow on the release 1.2 layout, and was signed off by `signoff run` in every
group but function, on its own `--out` (`runs/eco_rehearsal.rst`):

| level | change | metal change | frozen check | worst setup at SS, hold at FF | sign-off, every group but function |
| --- | --- | --- | --- | --- | --- |
| tile | INT8 decoded from `job_fmt` bits 2 and 0, so format code 7 steps like INT8 | 2 spares (NOR2, NAND2) 0.6 to 8.3 um from their logic, 7 nets rerouted | base layers, pins and outline unchanged; 0 cells added, removed, resized or moved | +58.7 ps, +8.9 ps in every mode | 24 passed, none failed (`SIGNOFF PARTIAL`: function not run) |
| cluster | IDCODE version 1 to 2, and JOB_V resets to 1 | bits 28 and 29 moved within their tie pairs; 2 spares (AOI21, OAI21) 0.4 to 11.1 um from `u_regs.cfg_v[0]`; 36 nets rerouted, 26 of them neighbours moved by detailed routing | base layers, pins and outline unchanged (`frozen` passed) | +101.6 ps, +9.5 ps on the router's extraction; sign-off's `slack` passed | not passed: 20 checks passed, `power` and `ir` could not run (below), and the run was stopped in `drc` (141 of 244 windows) when the session's time ran out |

The cluster's rehearsal does not pass as a whole. Sign-off's `power` and `ir` checks
simulate the locked bench's workload on the final netlist, and that test reads JOB_V
after reset and expects 0, so the rehearsal's own change stops them ("read of 0x018
gave 0x00000001, expected 0x00000000"). A rehearsal of the top's control must change
logic that the locked workload does not observe (for example the refusal of an
unassigned JOB_FMT code) to be signed off in every group but function; that rerun was
not made.

The changed behaviour passes its gate-level test on each ECO netlist and fails it on
the release's: format code 7 one cycle slower than E4M3 at the tile, JOB_V reading 1
after reset over APB, and IDCODE 0x24D58001 after power-up, by instruction, after
Test-Logic-Reset and after `trst_n` through the netlist tests. `record` was not
applicable in the rehearsal runs, which wrote the first figures of their names.

Release 1.1 is commit `0c72eab` (`runs/release_1.1.rst`, `runs/release_1.1.csv`), and
release 1.0 is `88c0640`. To rebuild release 1.1: check out `0c72eab` into a new folder
beside the lock with an empty `build/`, run `make signoff SIGNOFF_ARGS=--record
THREADS=4`, then `signoff run signoff/mxu_tile.toml --release` and `signoff run
signoff/mxu_cluster.toml --release`, and compare with `make release-check
RELEASE_RECORD=runs/release_1.1.csv RELEASE_RUNS="mxu_tile=DIR mxu_cluster=DIR"`.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| products per cycle at passes of exactly `LANES` cycles, FP8 and INT8 | 128 and 64 (160 with five lanes) | 128.0 and 64.0 (160.0 with five lanes) | `make -C tests/topdata seq-rate` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles in the bench (polled, an upper bound); 3,453 through the TAP on the final netlists | bench `mbist`, `scan_sync_chains` |
| IDCODE through the TAP, final netlist | reads correctly | 0x14D58001 after power-up, by instruction, after `trst_n` and after Test-Logic-Reset | `scan_sync_chains` |
| tile setup at SS and hold at FF, 1.111 ns | slack >= 0 | +58.7 ps, +8.9 ps | `scan_sync_chains` |
| cluster setup at SS and hold at FF, every mode | slack >= 0 | +75.0 ps (`ld_valid` to `u_load.beats_left[0]`), +11.4 ps | `scan_sync_chains` |
| flat timing across the levels, every mode | slack >= 0 | setup +58.2 ps, hold +8.9 ps | `scan_sync_chains` |
| slew limit | 320 ps | tile 198.7 ps, cluster 276.7 ps | `scan_sync_chains` |
| clock-pin slew at TT | 60 ps | tile 47.9 ps, cluster 41.7 ps | `scan_sync_chains` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | tile 0.41%; cluster VDD 0.77%, VSS 0.49%; together 1.18% and 0.91% | `scan_sync_chains` |
| sign-off drop at the workload's power | tile 0.6%, cluster 1.8% | tile 0.29%; cluster VDD 0.85%, VSS 0.97% | `scan_sync_chains` |
| cluster routing | no overflow, no violation | 2 gcell edges of global overflow, one on M4 and one on M5 (not met; 1 in `rtl_repair_2` and release 1.2), no detailed-routing violation | `scan_sync_chains` |
| SLVT share | at most 32% of cells | 3.9% of 229,748 cells (tile 4.2%, top 1.8%) | `scan_sync_chains` |
| tile outline | at most 21,500 um2 (54%) | 20,562.7 um2; 50.9% at the floorplan, 56.6% routed | `scan_sync_chains` |
| cluster channels | at most 10 um | 8.64 um vertical, 9.72 um horizontal | `scan_sync_chains` |
| flops on a chain | every flop except the TAP's | 43,387 flops in the final netlists, the 55 of the TAP alone off the chains; no plain flop outside the TAP in either placed level | `scan_sync_chains` |
| scan chains | 16, within 2% of the longest | 2,707 to 2,709 flops (0.07%), shifted on the final netlists, directly and through the TAP | `scan_sync_chains` |
| cells | about 26,000 a tile, 14,000 in the top | 45,246 a tile and 17,664 in the top at synthesis; 50,282 and 28,620 routed, spares included | `scan_sync_chains` |

The figures come from the sign-off runs of both levels in `make signoff` on the build
at commit `4a0b442`, and the own checks and production tests of the same `make signoff`
(run `scan_sync_chains`, `runs/scan_sync_chains.rst`). `runs/signoff.csv` holds the
recorded figures, renewed at both levels by those runs (`--record`). The routed cell
counts are those of the own targets check (standard cells, without the macros). The
cluster's power at the workload is 127.7 mW (127.9 mW in `rtl_repair_2`, 127.32 mW in
release 1.2).

## What is closed and what is open

Closed:

- Specification, interface, design review and a bit-exact reference model with
  its own tests.
- RTL of every unit, and a self-checking cluster testbench of twelve runs that
  passes in the sign-off command's bench, coverage and mutant checks at both
  levels. The RTL was frozen at commit `2e63a97`; release 1.2 changes it only to take
  the IDCODE's version and manufacturer bits from identification cells (`3a245b9`),
  with the same value. After release 1.2 the top's RTL mends nine faults (`9afb9b6`,
  `b3a9415`, `1278876`, `8c4ead9`; then `fd5b8d6`, `4faa377`, `c9868b3`), each with a
  unit test that fails on the RTL before its mend (`runs/rtl_repair.rst`,
  `runs/rtl_repair_2.rst`).
- Constraints for every mode at both levels, synthesis, floorplan, a power grid
  designed from a drop budget (`doc/floorplan.rst`), scan with lockup latches,
  placement with spare cells, clock tree, routing, an ECO stage, fill and GDS at both
  levels.
- Full scan: every flop except the TAP's on one of the 16 chains, by the floorplan
  check on both placed levels and the scan simulation on the final netlists.
- Sign-off: SIGNOFF PASS at both levels in one `make signoff` from a clean checkout
  on the current build (run `scan_sync_chains`; both runs renewed the record), and
  before it in runs `rtl_repair_2` and `rtl_repair` and the release runs of 1.2, 1.1
  and 1.0.
- Capture-mode crossings: sign-off's crossings check passes in capture as in the
  functional and MBIST modes (13 of 13), with no waiver; shift is not searched.
- ECO capability: spare cells at both levels, identification cells for the IDCODE,
  and a logic ECO flow that makes a change in metal alone, rehearsed at both levels;
  the tile's rehearsal passed every sign-off check that it ran (`runs/eco_rehearsal.rst`).
- Area and power recovery at the top (release 1.1), with every class of added cells
  recorded (`runs/cluster_area_recovery.rst`); the targets count and `make
  cell-classes` now agree (26,023 in release 1.1, the 8 cells between them being the
  macros).
- The own checks on the final databases (scan shift through every chain, four-state
  reset, flat timing, the drop at the requirement's case, the targets) and the
  production tests on the final netlists (TAP, MBIST with a stuck cell in one macro
  at a time, scan through the TAP, from one vector file; `doc/test_handoff.rst`).
- Hand-off: LEF and Liberty of both levels in `views/`, compared by sign-off with the
  build, the cluster's LEF with its bump pads on M9 as supply pins, read into the
  router with a chip grid by `make check-abstract`; integration notes in
  `doc/integration.rst`; `make handoff` for the files of both levels with a manifest
  (27 files on release 1.2, `runs/handoff_release_1.2.sha256`), and the release record.
- CI: `.ci/run` passes in a fresh clone with an empty HOME: 6 of 6 steps in 18.0 minutes at commit `c6f184d`, beside a `make signoff` of the same commit (`runs/ci_run.rst`, thirteenth run).

Open, each with its figure and reason:

- Crosstalk and noise. The router's noise cures are off at the cluster from the clock
  tree on (in release 1.0 they sharpened every edge into or over the tiles to 71 ps,
  with about 4,800 buffers and 3,600 larger cells). Neither the sign-off command nor a
  check of the project analyses glitch noise on the spans over the tiles or the long
  buses, and sign-off's timing counts no crosstalk. With the router's crosstalk terms
  (`make crosstalk-timing`), on this layout the worst setup slack at SS falls from +67.4
  to -137.0 ps, with 696 endpoints below zero, 621 of them in the result drain, and the
  worst hold slack at FF from +11.3 to -4.9 ps with 2 endpoints below zero, in the
  bridge's held write data (run `rtl_repair_2`: +38.8 to -264.8 ps with 169 endpoints,
  and +10.6 to -2.7 ps; run `rtl_repair`: +32.9 to -181.1 ps with 323
  endpoints, and +11.7 to +2.2 ps; release 1.2: +104.6 to -183.6 ps
  with 803 endpoints, and +7.7 to -8.1 ps; release 1.1: -164.1 and -1.1 ps; release
  1.0, with the cures on: -236.4 and +3.3 ps). No limit is set on these estimates.
- Setup repair in the top: 4,248 cells on this layout (`make cell-classes`; 4,295 in
  run `rtl_repair_2`, 4,724 in run `rtl_repair`, 3,691 in release 1.2, 4,035 in release
  1.1), mostly repeaters on the pass-through and the load stream, whose nets run about 130 to 210 um from a register to its one or two loads. Three attempts at its cause were
  judged at placement and after routing (`runs/cluster_setup_repair.rst`, commits on
  the branch `trials/setup-repair`): keeping none of the timing-driven placement's
  repair buffers cut repair cells at placement by 1,852 but moved the pass-through's
  clock leaves late, added 1,221 hold buffers and ten clock pins over the 60 ps slew
  limit; a strong driver for each load-stream register and packing the pass-through
  flops missed the slew limit. None was taken.
- Global routing of the cluster's route stage ends with 2 gcell edges over in its final
  congestion table, one on M4 at (140.2, 26.8) um and one on M5 at (85.5, 29.6) um (1 in
  run `rtl_repair_2` and release 1.2, 22 in run `rtl_repair`). The router counts 1 of
  them short of tracks, before and after the route stage's repair
  (`runs/scan_sync_chains.rst`). The gcell of
  releases 1.0 and 1.1 at a tile's clock pin had its cause found, the tree's
  double-spacing rule on the short hop into the pin beside the reset pin, and a fix
  (`3de920b`), but with the fix the ECO stage's detailed routing left 71 violations on
  the release layout, so it was taken back (`runs/cluster_setup_repair.rst`). Detailed
  routing resolves every edge with no violation, and sign-off's routing check passes.
- Hold repair: 3,839 buffers in the top on this layout (`make cell-classes`), 1,296 of
  them on `pt_in_data` to the pass-through, 5.1 a bit on average, and 975 on paths
  from `ld_data` into the load unit (run `rtl_repair_2`: 3,908 and 1,910; run `rtl_repair`: 4,413 and
  2,304; release 1.2: 2,392 buffers, 987 on `pt_in_data`; release 1.1: 2,091). The
  port registers are clocked 25 ps ahead of the mean at SS. Sign-off's port skew at
  SS is 32.6 ps over its 1,371 port registers, against the bound of 55.55 ps; the own
  flat timing, over all 1,389 registers that a port reaches, puts the clock at them
  from 452.4 to 509.8 ps (57.4 ps apart), and which registers widen that spread was
  not traced. Why the pass-through's share is larger than release 1.2's on these trees
  was not traced either.
- The top's clock insertion: 471 ps mean at sign-off's port registers at SS on this
  layout (507 ps in run `rtl_repair_2`, 503 ps on release 1.2); in release 1.1 about 141 ps of
  its 508 ps went to match the tiles' own insertion.
- Cells: 45,246 a tile against about 26,000, and 17,664 in the top against about
  14,000 (sign-off's count of the synthesized netlists; 17,226 in release 1.2); the reason, by
  unit, is in `runs/synthesis.rst`.
- Sign-off's DRC draws windows at random: 45 of the tile's 225 and 244 of the
  cluster's 1,216 in a run. Windows outside every draw have not been checked.
- The SRAM is the kit's abstract with a typical view only; its timing carries a 10%
  derate, and the figures that rest on it are estimates.
- All 512 copies of the cluster answer with the same IDCODE, 0x14D58001. The chip can
  set the manufacturer field and the version in metal (`doc/integration.rst`, section
  *Late changes in metal*), but every copy still carries the same value, so the
  chip's test tells copies apart by their place in its JTAG chain.
- The cluster's rehearsal is not signed off: its `power` and `ir` checks cannot run,
  because the locked workload reads the JOB_V reset value that the rehearsal changes,
  and its run was stopped in `drc` when the session's time ran out. Its other 20
  checks passed, `frozen` among them.
- Spare cells hold no flip-flop, so a fix that needs new state cannot be made in
  metal.
- Five mutants survive and are argued equivalent, not killed
  (`runs/mutant_survivors.rst`).
- The mended RTL is not a release: it has no `--release` run, no release record and
  no hand-off manifest of its own.
- The TAP's own unit bench checks the falling-edge updates with four lanes only. With
  five lanes only the start bit's update is checked, by the cluster's MBIST start
  sweep; the instruction's and TESTSETUP's are not.
- In capture the APB bridge stays stopped only if every capture pattern loads its four
  `scan_mode` synchronizer flops with 1, and the capture constraints' case analysis on
  them rests on that rule (*Production test hand-off*, section *Test-mode entry and
  scan*). The project generates no capture patterns, so no check of its own holds a
  pattern set to the rule.
- The design is laid out and signed off with four lanes only. `LANES` = 5 is checked
  by the unit testbenches alone, and `LANES` = 3 only by the reference model's tests.
  The production vector generator refuses another lane count.

## Building and testing

The test command is

    make test

which runs the reference model's tests, the unit testbenches of the lane, the
tile and the top units, and the sign-off command's lock, design, bench,
mutants and coverage checks. `.ci/run` calls it, then runs the layout flow
through placement of both levels, the equivalence check of the placed tile,
the floorplan and scan target check and the early sign-off of both levels.

| command | result |
| --- | --- |
| `make tile`, `make cluster` | synthesis, floorplan, power grid, scan and placement of a level |
| `make tile-final` | the tile's clock tree, routing, ECO stage, fill, GDS and views |
| `make cluster-final` | the cluster's clock tree, routing, ECO stage, fill and GDS, on the routed tile's views |
| `make own-checks` | scan shift through every chain, four-state reset, flat timing, drop at the requirement's case, remaining targets |
| `make test-netlist` | TAP, MBIST and scan through the TAP on the final netlists, replayed from one vector file |
| `make handoff-views` | copies the built LEF and Liberty views of both levels into `views/` |
| `make cell-classes` | the top's added cells by class and its hold buffers by path |
| `make timing-margin` | the cluster's worst setup and hold by kind of endpoint in every mode, the lockup latches' borrow, the clock insertion and the input buses' paths, on the sign-off run's extraction |
| `make check-abstract` | reads the cluster's LEF into the router with a chip grid on its M9 bump pins and connects them |
| `make handoff` | the hand-off files of both levels (GDS, LEF, Liberty per corner, netlist, parasitics, SDC per mode, chain order, vectors) in `build/handoff/` with a SHA-256 manifest |
| `make release-record`, `make release-check` | write the release record from the release runs' reports, or compare a rebuild with it (`RELEASE_RUNS="mxu_tile=DIR mxu_cluster=DIR"`) |
| `make signoff` | both levels to GDS, the sign-off command at the tile and then the cluster, the own checks and the production tests; `SIGNOFF_ARGS=--record` records the figures, `--release` applies the release bars |
| `make spare-cost` | the spare and identification cells of both final levels, their area, leakage and share |
| `make eco-tile`, `make eco-cluster` | a logic ECO of a patch (`ECO_PATCH=FILE`) on the level's released routed layout, in metal alone, into `build/eco/LEVEL/`; `signoff/LEVEL_eco.toml` signs it off |
| `make test-eco-tile`, `make test-eco-cluster` | the gate-level tests of the rehearsals' changes on a netlist (`ECO_NETLIST=FILE`, `ECO_EXPECT=0` for the release's behaviour) |
| `make crosstalk-timing` | the cluster's worst setup and hold with the router's crosstalk terms and without, on the sign-off run's extraction |

The build writes into `build/`, which may be a link to a cache folder.

## Tools

The project needs the `signoff` command, which is the sign-off, and OpenROAD,
OpenSTA, KLayout, Verilator and Python 3 with pytest, with the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Synthesis,
place and route, simulation and equivalence checking run through the commands
in `tools/`, whose `README.rst` gives their versions and the tool of each step.

## Documents

| document | contents |
| --- | --- |
| `doc/specification.rst` | the specification: formats, arithmetic, job model, registers, reset, test |
| `doc/interface.rst` | ports and registers, enough to verify from |
| `doc/design_review.rst` | faults found in the plan, their fixes and covering tests |
| `doc/constraints.rst` | modes, clocks, port budgets and exceptions |
| `doc/floorplan.rst` | floorplan, power grid and its drop budget, and scan of both levels |
| `doc/integration.rst` | pins, supply, clocks, budgets, resets, test modes and limitations, for chip integration |
| `doc/test_handoff.rst` | test-mode entry, scan, MBIST and TAP sequences, and the vector file |
| `views/README.rst` | the hand-off views and how they are rebuilt |
| `runs/` | the run table (`runs.csv`) and a record of each deciding run |
