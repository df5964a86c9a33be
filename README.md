# Sugilite-MXU cluster

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX) formats
in ASAP7 at 900 MHz. Four identical hardened tiles (`mxu_tile`) each hold four
dot-product lanes with their weight banks, and the top level (`mxu_cluster`)
holds the activation ping-pong buffers, the broadcast sequencer, the result
drain with BF16 conversion, the APB registers, a neighbor's pass-through bus
and the test logic: full scan on 16 chains, a March C- memory BIST over all 24
SRAMs and an IEEE 1149.1 TAP.

![Routed tile](doc/mxu_tile_routed.png)

The picture is the routed tile (run `tile_route`): the five SRAMs along the
south edge, the lanes above them and every pin on the north edge.

## Targets and results

The design is **not signed off**. The tile is routed and its whole sign-off run
gives SIGNOFF PASS; the cluster is placed but not routed. The figures below come from the runs named
in the last column, each recorded in `runs/` with its commit: the bench figures
from CI at commit `d8719ed`, placement and the own checks from commit `68b45bc`,
and the tile's route and sign-off from the stage scripts of commit `a2a2b99`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles (upper bound, polled) | bench `mbist` |
| tile setup at SS, 1.111 ns | slack >= 0 | +61.6 ps, sign-off, routed | `tile_route` |
| tile hold at FF | slack >= 0 | +9.8 ps, sign-off, routed | `tile_route` |
| cluster setup at SS, placed | within 5% of the period | +27.2 ps | `cluster_route_channel` |
| cluster routing | no overflow | global route fails in the south vertical channel | `cluster_route_channel` |
| SLVT share | at most 32% of cells | tile 3.8%, top 3.7% (placed) | `clean_build` |
| tile shape | near-square, 54% | 143.4 x 143.4 um, 55.4% after placement | `own_checks_placed` |
| cluster channels | at most 10 um | 8.64 um | `own_checks_placed` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | tile 0.28%, cluster VDD 2.12% and VSS 1.24% (placed, estimate) | `own_checks_placed` |
| sign-off drop at the workload's power | tile 0.6% | 0.29% | `tile_route` |
| scan chains | 16, within 2% of the longest | 2,699 to 2,701 flops (0.07%), shifted on the placed netlist | `own_checks_placed` |
| cells | about 26,000 a tile, 14,000 in the top | 45,251 a tile, 17,234 in the top, at synthesis | `synthesis` |

## What is closed and what is open

Closed:

- Specification, interface, design review and a bit-exact reference model with
  its own tests.
- RTL of every unit, and a self-checking cluster testbench of twelve runs that
  passes in the sign-off command's bench, coverage and mutant checks at both
  levels.
- Constraints for every mode at both levels, synthesis, floorplan, power grid,
  scan flop swap, chains stitched in placement order with lockup latches, and
  placement of both levels with setup met.
- The tile through clock tree, routing, fill and GDS, with its LEF and a Liberty
  view for each corner, signed off by a whole run of the sign-off command
  (SIGNOFF PASS).

Open:

- Cluster routing: global routing overflows in the vertical channel between the
  south tiles (`runs/cluster_route_channel.rst`). Without rows there, detailed
  routing stalled in the horizontal channel beside the pass-through bus
  (`runs/cluster_route_detail_trial.rst`). The cluster has no routed database,
  GDS or sign-off run yet.
- The own checks on final netlists: scan shift, four-state reset, flat timing
  and the IDCODE and MBIST runs on the final netlist have run only on the placed
  netlists and on RTL.
- The tile is 45,000 cells against the 26,000 estimated; the reason, by unit,
  is in `runs/synthesis.rst`.
- RTL freeze is not declared.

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
| `make own-checks` | scan shift through every chain, four-state reset, flat timing, drop at the requirement's case, remaining targets |
| `make signoff` | both levels to GDS, the sign-off command at each level, and the own checks on the final databases |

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
| `doc/floorplan.rst` | floorplan, power grid and scan of both levels |
| `runs/` | the run table (`runs.csv`) and a record of each deciding run |
