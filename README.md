# Sugilite-MXU cluster

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX) formats
in ASAP7 at 900 MHz. Four identical hardened tiles (`mxu_tile`) each hold four
dot-product lanes with their weight banks, and the top level (`mxu_cluster`)
holds the activation ping-pong buffers, the broadcast sequencer, the result
drain with BF16 conversion, the APB registers, a neighbor's pass-through bus
and the test logic: full scan on 16 chains, a March C- memory BIST over all 24
SRAMs and an IEEE 1149.1 TAP.

![Routed cluster](doc/mxu_cluster_routed.png)

The picture is the routed cluster of release 1.1 (commit `0c72eab`), drawn by
`scripts/layout_picture.tcl`: the four tiles in a 2 x 2 array, the top SRAMs at the two
ends of the north band, and the links between the bands running north to south on M7
over the tiles. `doc/mxu_tile_routed.png` shows the routed tile.

## Release 1.1

Release 1.1 is commit `0c72eab`. On a clean checkout of it, with an empty build folder,
`make signoff SIGNOFF_ARGS=--record` built both levels to GDS, ran the sign-off command
at the tile and then at the cluster, in every mode (func, shift, capture, mbist) with
setup at SS and hold at FF, and ran the own checks and the production tests on the
final netlists; `signoff run --release` then ran at both levels on the same build
(`runs/release_1.1.rst`):

    SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mxu_cluster: 31 passed; not applicable: frozen, antenna, faults

Later commits change only run records and documents. `runs/release_1.1.csv` holds the
checksums of the GDS, DEF, netlists, views and parasitics that the release runs read
and wrote; `make release-check` compares a rebuild with it, and `make handoff` gathers
the hand-off files of both levels with a manifest.

What changed since release 1.0 (`runs/cluster_area_recovery.rst`; the RTL, the tile
and every limit are unchanged; figures of runs `release_1.0` and `release_1.1`):

| change | gain |
| --- | --- |
| The router's noise cures are off at the cluster from the clock-tree stage on; they sharpened every edge into and over the tiles, which no limit asks for | design repair 5,216 to 361 cells; worst slew 296.9 ps against the 320 ps limit |
| The registers behind `pt_in_data` and `ld_data` are clocked 35 ps ahead of the mean arrival at SS, from leaves of their own on early nets of the same tree (`flow/clock_early.tcl`) | hold repair 4,233 to 2,091 cells, 3,491 to 1,251 of them on input ports; port skew 48.6 ps against the 55.55 ps bound |
| The spans between the bands are routed first in detailed routing | no shorts between spans with the new tree |
| The cluster's LEF carries the bump pads on M9 as VDD and VSS pins, with `make check-abstract` | a chip grid connects to it in the router |
| `make timing-margin` and `make cell-classes` report the true setup margin, the clock insertion and every class of added cells | the record of this table |

Together: the top's routed cells 32,724 to 26,031 (taps and fill left out), its cell
area 4,665.0 to 4,157.0 um2, the cluster's power at the workload 127.65 to 126.97 mW
and at the requirement's case 146.25 to 145.47 mW, setup slack at SS from +0.3 ps
(a latch that borrowed) to +140.2 ps. Setup repair grew from 3,836 to 4,035 cells and
stays open, as do the tree's length and one gcell of global overflow (below).

Release 1.0 is commit `88c0640`, with its record in `runs/release_1.0.rst` and
`runs/release_1.0.csv`. To rebuild it: check out `88c0640` into a new folder with an
empty `build/`, run `make signoff SIGNOFF_ARGS=--record THREADS=4`, then
`signoff run signoff/mxu_tile.toml --release` and `signoff run signoff/mxu_cluster.toml
--release`, and compare with `make release-check RELEASE_RECORD=runs/release_1.0.csv
RELEASE_RUNS="mxu_tile=DIR mxu_cluster=DIR"`. Its layouts were rebuilt on this machine
for the comparison above (run `release_1.0`) and gave the recorded cell counts,
classes and slacks; the release runs of 1.0 were not repeated.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles in the bench (polled, an upper bound); 3,453 through the TAP on the final netlists | bench `mbist`, `release_1.1` |
| IDCODE through the TAP, final netlist | reads correctly | 0x14D58001 after power-up, by instruction, after `trst_n` and after Test-Logic-Reset | `release_1.1` |
| tile setup at SS and hold at FF, 1.111 ns | slack >= 0 | +61.6 ps, +9.8 ps | `release_1.1` |
| cluster setup at SS and hold at FF, every mode | slack >= 0 | +140.2 ps, +9.6 ps; no latch borrows | `release_1.1` |
| flat timing across the levels, every mode | slack >= 0 | setup +61.1 ps, hold +9.3 ps | `release_1.1` |
| slew limit | 320 ps | tile 196 ps, cluster 296.9 ps | `release_1.1` |
| clock-pin slew at TT | 60 ps | tile 46.7 ps, cluster 32.0 ps | `release_1.1` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | tile 0.49%; cluster VDD 0.81%, VSS 0.49%; together 1.29% and 0.98% | `release_1.1` |
| sign-off drop at the workload's power | tile 0.6%, cluster 1.8% | tile 0.29%; cluster VDD 0.84%, VSS 0.96% | `release_1.1` |
| cluster routing | no overflow, no violation | 1 gcell of global overflow (not met), no detailed-routing violation | `release_1.1` |
| SLVT share | at most 32% of cells | 4.2% of 224,527 cells (tile 4.5%, top 2.0%) | `release_1.1` |
| tile outline | at most 21,500 um2 (54%) | 20,562.7 um2; 50.9% at the floorplan, 56.4% routed | `release_1.1` |
| cluster channels | at most 10 um | 8.64 um vertical, 9.72 um horizontal | `release_1.1` |
| scan chains | 16, within 2% of the longest | 2,699 to 2,701 flops (0.07%), shifted on the final netlists, directly and through the TAP | `release_1.1` |
| cells | about 26,000 a tile, 14,000 in the top | 45,246 a tile and 17,226 in the top at synthesis; 49,626 and 26,023 routed | `synthesis`, `release_1.1` |

The figures come from `make signoff` on a clean checkout of commit `0c72eab` and the
release runs after it (run `release_1.1`, `runs/release_1.1.rst`). `runs/signoff.csv`
holds the recorded figures. The routed cell counts are those of the own targets check;
`make cell-classes` counts 8 more in the top (26,031), as it counted 4 more in release
1.0 (32,724 against 32,720); the difference was not traced.

## What is closed and what is open

Closed:

- Specification, interface, design review and a bit-exact reference model with
  its own tests.
- RTL of every unit, and a self-checking cluster testbench of twelve runs that
  passes in the sign-off command's bench, coverage and mutant checks at both
  levels. The RTL is frozen at commit `2e63a97`.
- Constraints for every mode at both levels, synthesis, floorplan, a power grid
  designed from a drop budget (`doc/floorplan.rst`), scan with lockup latches,
  placement, clock tree, routing, an ECO stage, fill and GDS at both levels.
- Sign-off: SIGNOFF PASS in the `--release` runs of both levels and in the whole
  runs of `make signoff` before them, on the build of release 1.1 (and before it of
  release 1.0).
- Area and power recovery at the top (release 1.1): design repair and the input
  ports' hold repair fixed at their causes, the true setup margin past the lockup
  latches, the clock insertion and every class of added cells recorded before and
  after (`runs/cluster_area_recovery.rst`).
- The own checks on the final databases (scan shift through every chain, four-state
  reset, flat timing, the drop at the requirement's case, the targets) and the
  production tests on the final netlists (TAP, MBIST with a stuck cell in one macro
  at a time, scan through the TAP, from one vector file; `doc/test_handoff.rst`).
- Hand-off: LEF and Liberty of both levels in `views/`, compared by sign-off with the
  build, the cluster's LEF with its bump pads on M9 as supply pins, read into the
  router with a chip grid by `make check-abstract`; integration notes in `doc/integration.rst`; `make handoff` for the files of
  both levels with a manifest, and the release record.
- CI: `.ci/run` passes in a fresh clone with an empty HOME: 18.6 minutes at release
  1.1's commit beside its cluster release run (`runs/ci_run.rst`, seventh run).

Open, each with its figure and reason:

- Global routing of the cluster leaves 1 gcell edge with more wires than tracks (a
  clock leaf and one signal at 85.5, 29.6 um, as in release 1.0) and the ECO stage 1
  edge over its adjusted capacity (2 in 1.0), against a target of none; detailed
  routing resolves them with no violation, and sign-off's routing check passes.
- Setup repair: 4,035 cells in the top (3,836 in 1.0), mostly repeaters on the
  pass-through (1,050) and the load stream (729), whose nets run about 130 to 210 um
  from a register to its one or two loads. No attempt at its cause was made
  (`runs/cluster_area_recovery.rst`, item 3).
- Hold repair: 2,091 buffers in the top, 827 of them on `pt_in_data`, about three a
  bit. Their registers are clocked 35 ps ahead of the mean at SS; more lead breaks
  the port skew bound of 55.55 ps, and the derates on the 14 to 22 stages of the tree
  take the rest. Three shorter trees were tried and not taken (item 2 of the same
  record).
- The top's clock insertion: 508 ps mean at SS, 781 um of tree route to a flip-flop
  against 165 um straight, about 141 ps of it to match the tiles' own insertion.
- Cells: 45,246 a tile against about 26,000, and 17,226 in the top against about
  14,000 (sign-off's count of the synthesized netlists); the reason, by unit, is in
  `runs/synthesis.rst`.
- Sign-off's DRC draws windows at random: 45 of the tile's 225 and 244 of the
  cluster's 1,216 in a run. On release 1.1 one further draw of each level also
  passed (`runs/release_1.1.rst`), as did two of the tile and three of the cluster on
  release 1.0. Windows outside every draw have not been checked.
- The SRAM is the kit's abstract with a typical view only; its timing carries a 10%
  derate, and the figures that rest on it are estimates.
- All 512 copies of the cluster answer with the same IDCODE, 0x14D58001, whose
  manufacturer field is 0x000; the chip's test must tell copies apart by their
  place in its JTAG chain.
- Five mutants survive and are argued equivalent, not killed
  (`runs/mutant_survivors.rst`).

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
| `make tile-final` | the tile's clock tree, routing, fill, GDS and views |
| `make cluster-final` | the cluster's clock tree, routing, ECO stage, fill and GDS, on the routed tile's views |
| `make own-checks` | scan shift through every chain, four-state reset, flat timing, drop at the requirement's case, remaining targets |
| `make test-netlist` | TAP, MBIST and scan through the TAP on the final netlists, replayed from one vector file |
| `make handoff-views` | copies the built LEF and Liberty views of both levels into `views/` |
| `make cell-classes` | the top's added cells by class and its hold buffers by path |
| `make timing-margin` | the cluster's worst setup and hold by kind of endpoint in every mode, the lockup latches' borrow, the clock insertion and the input buses' paths, on the sign-off run's extraction |
| `make check-abstract` | reads the cluster's LEF into the router with a chip grid on its M9 bump pins and connects them |
| `make handoff` | the hand-off files of both levels (GDS, LEF, Liberty per corner, netlist, parasitics, SDC per mode, chain order, vectors) in `build/handoff/` with a SHA-256 manifest |
| `make release-record`, `make release-check` | write the release record from the release runs' reports, or compare a rebuild with it (`RELEASE_RUNS="mxu_tile=DIR mxu_cluster=DIR"`) |
| `make signoff` | both levels to GDS, the sign-off command at the tile and then the cluster, the own checks and the production tests; `SIGNOFF_ARGS=--record` records the figures |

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
