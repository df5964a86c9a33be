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

## Targets and results

Both levels are **signed off**: the tile and the cluster each give SIGNOFF PASS in a
whole run of the sign-off command in every mode (func, shift, capture, mbist), setup at
SS and hold at FF, on the layouts of commit `c7248c3`, built by `make signoff` from a
clean checkout, and the own checks and production tests pass on the same databases
(`runs/make_signoff.rst`). In that `make signoff` the cluster's run failed only its
levels check, because the two runs went side by side and the tile's passed run did not
exist yet; the recipe now runs the tile first, and the cluster's whole run, repeated
after the tile's, passed. The tile's `--release` run passed; the cluster's has not been made.

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles in the bench (polled, an upper bound); 3,453 through the TAP on the final netlists | bench `mbist`, `make test-netlist` |
| IDCODE through the TAP, final netlist | reads correctly | 0x14D58001 after `trst_n` and after Test-Logic-Reset | `make test-netlist` |
| tile setup at SS and hold at FF, 1.111 ns | slack >= 0 | +61.6 ps, +9.8 ps | `make_signoff` |
| cluster setup at SS and hold at FF, every mode | slack >= 0 | +0.3 ps (a lockup latch that borrows), +10.4 ps | `make_signoff` |
| flat timing across the levels, every mode | slack >= 0 | setup met, hold +10.4 ps | `make_signoff` |
| slew limit | 320 ps | tile 196 ps, cluster 290.5 ps | `make_signoff` |
| clock-pin slew at TT | 60 ps | tile 46.7 ps, cluster 35.5 ps | `make_signoff` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | tile 0.49%; cluster VDD 0.83%, VSS 0.46%; together 1.32% and 0.96% | `make_signoff` |
| sign-off drop at the workload's power | tile 0.6%, cluster 1.8% | tile 0.29%; cluster VDD 0.85%, VSS 0.96% | `make_signoff` |
| cluster routing | no overflow, no violation | 2 gcells of global overflow, no detailed-routing violation | `cluster_closure` |
| SLVT share | at most 32% of cells | 4.4% of 231,220 cells (tile 4.5%, top 3.6%) | `make_signoff` |
| tile outline | at most 21,500 um2 (54%) | 20,562.7 um2; 50.9% at the floorplan, 56.4% routed | `make_signoff` |
| cluster channels | at most 10 um | 8.64 um vertical, 9.72 um horizontal | `make_signoff` |
| scan chains | 16, within 2% of the longest | 2,699 to 2,701 flops (0.07%), shifted on the final netlists, directly and through the TAP | `make_signoff` |
| cells | about 26,000 a tile, 14,000 in the top | 45,246 a tile and 17,226 in the top at synthesis; 49,626 and 32,720 routed | `synthesis`, `make_signoff` |

The figures come from `make signoff` on a clean checkout of commit `c7248c3` and the
cluster's whole run after it (`runs/make_signoff.rst`); later commits change no input
of the layouts. `runs/signoff.csv` holds the recorded figures.

## What is closed and what is open

Closed:

- Specification, interface, design review and a bit-exact reference model with
  its own tests.
- RTL of every unit, and a self-checking cluster testbench of twelve runs that
  passes in the sign-off command's bench, coverage and mutant checks at both
  levels; the surviving mutants are argued equivalent in
  `runs/mutant_survivors.rst`. The RTL is frozen at commit `2e63a97`.
- Constraints for every mode at both levels, synthesis, floorplan, a power grid
  designed from a drop budget (`doc/floorplan.rst`), scan with lockup latches,
  placement, clock tree, routing, an ECO stage, fill and GDS at both levels.
- Whole sign-off runs of both levels: SIGNOFF PASS (tile 28 checks, cluster 29).
- The own checks on the final databases (scan shift through every chain, four-state
  reset, flat timing, the drop at the requirement's case, the targets) and the
  production tests on the final netlists (TAP, MBIST with a stuck cell in one macro
  at a time, scan through the TAP, from one vector file; `doc/test_handoff.rst`).
- Hand-off views: LEF and Liberty of both levels in `views/`, compared by sign-off
  with the build; integration notes in `doc/integration.rst`.

Open:

- 82% of the top's 4,233 hold buffers sit on the input ports `pt_in_data` and
  `ld_data`, whose registers are clocked about 40 ps after the mean arrival that
  the port budgets count from (`runs/cluster_closure.rst`); a tree that clocks them
  early was not tried.
- The cluster's `signoff run --release` has not been made, so there is no release.
- CI takes about 31 minutes against the 20 it aims at.
- The tile is 45,000 cells against the 26,000 estimated; the reason, by unit,
  is in `runs/synthesis.rst`.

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
