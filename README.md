# Sugilite-MXU cluster

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX) formats
in ASAP7 at 900 MHz. Four identical hardened tiles (`mxu_tile`) each hold four
dot-product lanes with their weight banks, and the top level (`mxu_cluster`)
holds the activation ping-pong buffers, the broadcast sequencer, the result
drain with BF16 conversion, the APB registers, a neighbor's pass-through bus
and the test logic: full scan on 16 chains, a March C- memory BIST over all 24
SRAMs and an IEEE 1149.1 TAP.

![Routed cluster](doc/mxu_cluster_routed.png)

The picture is the routed cluster of commit `c7248c3`: the four tiles in a 2 x 2
array, the top SRAMs at the two ends of the north band, and the links between the
bands running north to south on M7 over the tiles. `doc/mxu_tile_routed.png` shows
the routed tile.

## Release 1.0

Release 1.0 is commit `88c0640`. On a clean checkout of it, `make signoff
SIGNOFF_ARGS=--record` built both levels to GDS, ran the sign-off command at the
tile and then at the cluster, in every mode (func, shift, capture, mbist) with setup
at SS and hold at FF, and ran the own checks and the production tests on the final
netlists; `signoff run --release` then ran at both levels on the same build
(`runs/release_1.0.rst`):

    SIGNOFF PASS mxu_tile: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS mxu_cluster: 31 passed; not applicable: frozen, antenna, faults

Later commits change only run records and documents. `runs/release_1.0.csv` holds
the checksums of the GDS, DEF, netlists, views and parasitics that the release runs
read and wrote; `make release-check` compares a rebuild with them, and `make handoff`
gathers the hand-off files of both levels with a manifest.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles in the bench (polled, an upper bound); 3,453 through the TAP on the final netlists | bench `mbist`, `release_1.0` |
| IDCODE through the TAP, final netlist | reads correctly | 0x14D58001 after `trst_n` and after Test-Logic-Reset | `release_1.0` |
| tile setup at SS and hold at FF, 1.111 ns | slack >= 0 | +61.6 ps, +9.8 ps | `release_1.0` |
| cluster setup at SS and hold at FF, every mode | slack >= 0 | +0.3 ps (a lockup latch that borrows), +10.4 ps | `release_1.0` |
| flat timing across the levels, every mode | slack >= 0 | setup met, hold +10.4 ps | `release_1.0` |
| slew limit | 320 ps | tile 196 ps, cluster 290.5 ps | `release_1.0` |
| clock-pin slew at TT | 60 ps | tile 46.7 ps, cluster 35.5 ps | `release_1.0` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | tile 0.49%; cluster VDD 0.83%, VSS 0.46%; together 1.32% and 0.96% | `release_1.0` |
| sign-off drop at the workload's power | tile 0.6%, cluster 1.8% | tile 0.29%; cluster VDD 0.85%, VSS 0.96% | `release_1.0` |
| cluster routing | no overflow, no violation | 2 gcells of global overflow (not met), no detailed-routing violation | `release_1.0` |
| SLVT share | at most 32% of cells | 4.4% of 231,220 cells (tile 4.5%, top 3.6%) | `release_1.0` |
| tile outline | at most 21,500 um2 (54%) | 20,562.7 um2; 50.9% at the floorplan, 56.4% routed | `release_1.0` |
| cluster channels | at most 10 um | 8.64 um vertical, 9.72 um horizontal | `release_1.0` |
| scan chains | 16, within 2% of the longest | 2,699 to 2,701 flops (0.07%), shifted on the final netlists, directly and through the TAP | `release_1.0` |
| cells | about 26,000 a tile, 14,000 in the top | 45,246 a tile and 17,226 in the top at synthesis; 49,626 and 32,720 routed | `synthesis`, `release_1.0` |

The figures come from the release runs of commit `88c0640` and the `make signoff`
before them (run `release_1.0`, `runs/release_1.0.rst`); no commit since `c7248c3` has changed an input of the layouts, and
sign-off's rebuilt check found the built views of both levels equal to the committed
ones. `runs/signoff.csv` holds the recorded figures.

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
  runs of `make signoff` before them, on the build of release 1.0.
- The own checks on the final databases (scan shift through every chain, four-state
  reset, flat timing, the drop at the requirement's case, the targets) and the
  production tests on the final netlists (TAP, MBIST with a stuck cell in one macro
  at a time, scan through the TAP, from one vector file; `doc/test_handoff.rst`).
- Hand-off: LEF and Liberty of both levels in `views/`, compared by sign-off with the
  build; integration notes in `doc/integration.rst`; `make handoff` for the files of
  both levels with a manifest, and the release record.
- CI: `.ci/run` passes in a fresh clone with an empty HOME: 20.2 minutes beside a
  `make signoff`, 16.3 minutes alone at the release record's commit (`runs/ci_run.rst`,
  fifth and sixth runs).

Open, each with its figure and reason:

- Global routing of the cluster leaves 2 gcells of overflow (2 tracks on 2 gcell
  edges) against a target of none; detailed routing resolves them with no violation,
  and sign-off's routing check passes.
- 4,233 hold buffers in the top, 82% of them on the input ports `pt_in_data` and
  `ld_data`, whose registers are clocked about 40 ps after the mean arrival that
  the port budgets count from (`runs/cluster_closure.rst`); a tree that clocks them
  early was not tried.
- The cluster's setup slack at SS, +0.3 ps, at `scan_chain15_lockup_tile/D`, is met
  only because that lockup latch borrows; the worst end has no margin to spare.
- Cells: 45,246 a tile against about 26,000, and 17,226 in the top against about
  14,000 (sign-off's count of the synthesized netlists); the reason, by unit, is in
  `runs/synthesis.rst`.
- Sign-off's DRC draws windows at random: 45 of the tile's 225 and 244 of the
  cluster's 1,216 in a run. Further draws (tile two, cluster three) also passed
  (`runs/release_1.0.rst`); windows outside every draw have not been checked.
- The SRAM is the kit's abstract with a typical view only; its timing carries a 10%
  derate, and the figures that rest on it are estimates.
- The cluster's abstract LEF carries no bump sites (M9 is one obstruction); the
  supply section of `doc/integration.rst` gives them.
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
