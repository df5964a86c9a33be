# Sugilite-MXU cluster

The MXU cluster is a matrix-vector engine for the OCP Microscaling (MX) formats
in ASAP7 at 900 MHz. Four identical hardened tiles (`mxu_tile`) each hold four
dot-product lanes with their weight banks, and the top level (`mxu_cluster`)
holds the activation ping-pong buffers, the broadcast sequencer, the result
drain with BF16 conversion, the APB registers, a neighbor's pass-through bus
and the test logic: full scan on 16 chains, a March C- memory BIST over all 24
SRAMs and an IEEE 1149.1 TAP.

![Routed cluster](doc/mxu_cluster_routed.png)

The picture is the routed cluster (run `cluster_route_links`): the four tiles in a
2 x 2 array, the top SRAMs at the two ends of the north band, and the links between
the bands running north to south on M7 over the tiles. `doc/mxu_tile_routed.png`
shows the routed tile.

## Targets and results

The design is **not signed off**. The tile is routed and its whole sign-off run
gives SIGNOFF PASS. The cluster is routed to GDS; its first whole sign-off run gave
SIGNOFF FAIL on eight checks, five of which were fixed after it and pass in reruns
with `--only`. The three left (slew at two pins, the static drop and clock-pin slew)
stand in `signoff/pending`. The figures below come from the runs named in the last
column, each recorded in `runs/` with its commit: the bench figures from CI at commit
`d8719ed`, the tile's route and sign-off from the stage scripts of commit `a2a2b99`
(its sign-off run repeated on the rebuilt tile at commit `d2ee6f5`, with the same
figures), the cluster's whole sign-off run on the layout of commit `76910b0`, and the
cluster's reruns and own checks on the layout of commit `1056f41`.

| target | specification | measured | run |
| --- | --- | --- | --- |
| products per cycle, FP8 / FP6 / FP4 / INT4 / INT8 | 128 / 160 / 256 / 256 / 64 | 128 / 160 / 256 / 256 / 64 | bench `formats`, `workload` |
| MBIST over 24 SRAMs | under 30,000 cycles | 2,806 cycles (upper bound, polled) | bench `mbist` |
| tile setup at SS, 1.111 ns | slack >= 0 | +61.6 ps, sign-off, routed | `tile_route` |
| tile hold at FF | slack >= 0 | +9.8 ps, sign-off, routed | `tile_route` |
| cluster setup and hold, every mode and corner | slack >= 0 | met (sign-off rerun; hold +19.1 ps) | `cluster_signoff` |
| cluster slew limit | 320 ps | 2 pins over at SS, 340 and 334 ps | `cluster_signoff` |
| cluster clock-pin slew at TT | 60 ps | 70 of 5,547 pins over, worst 82.8 ps | `cluster_signoff` |
| cluster routing | no overflow, no violation | 28 tracks of global overflow, no detailed-routing violation | `cluster_route_links` |
| SLVT share | at most 32% of cells | 4.4% of 232,319 cells (tile 4.5%, top 3.5%) | `own_checks_final` |
| tile shape | near-square, 54% | 143.42 x 143.37 um, 56.4% | `own_checks_final` |
| cluster channels | at most 10 um | 8.64 um vertical, 9.72 um horizontal | `own_checks_final` |
| static drop, 1.25 x FP4 power, SRAMs at 1.5 mW | tile 0.75%, cluster 2.25%, 3% together | own check: tile 0.49%, cluster VDD 2.05%, together 2.54% (16 um bump pads) | `own_checks_final` |
| sign-off drop at the workload's power | tile 0.6%, cluster 1.8% | tile 0.29%; cluster VDD 4.73%, VSS 2.96% | `tile_route`, `cluster_signoff` |
| scan chains | 16, within 2% of the longest | 2,699 to 2,701 flops (0.07%), shifted on the final netlists | `own_checks_final` |
| flat timing, every mode | slack >= 0 | met; hold +13.5 ps | `own_checks_final` |
| cells | about 26,000 a tile, 14,000 in the top | 45,251 a tile and 17,234 in the top at synthesis; 49,626 and 33,815 routed | `synthesis`, `own_checks_final` |

## What is closed and what is open

Closed:

- Specification, interface, design review and a bit-exact reference model with
  its own tests.
- RTL of every unit, and a self-checking cluster testbench of twelve runs that
  passes in the sign-off command's bench, coverage and mutant checks at both
  levels. The RTL is frozen at commit `2e63a97` (see the specification).
- Constraints for every mode at both levels, synthesis, floorplan, power grid,
  scan flop swap, chains stitched in placement order with lockup latches, and
  placement of both levels with setup met.
- The tile through clock tree, routing, fill and GDS, with its LEF and a Liberty
  view for each corner, signed off by a whole run of the sign-off command
  (SIGNOFF PASS).
- The cluster through clock tree, routing, an ECO stage, fill and GDS, with no
  routing violation (`runs/cluster_route_links.rst`).
- The own checks on the final netlists of both levels: scan shift through every
  chain, with the chain order written out as the hand-off file
  (`runs/scan_chains.txt.gz`), four-state reset, flat timing, the drop at the
  requirement's case and the remaining targets (`runs/own_checks_final.rst`).
  IDCODE and MBIST on the final netlists ran in sign-off's gatesim.

Open (`signoff/pending`, `runs/cluster_signoff.rst`):

- Cluster static drop in sign-off: VDD 4.73% and VSS 2.96% against 1.8%. The
  top's M8 and M9 straps are at their 2 um limit, and each bump is one source
  point; the grid needs more straps between the bumps and the tiles.
- Cluster slew at two span repeaters' inputs (340 ps against 320), and clock-pin
  slew at TT in the north band's east end.
- No whole sign-off run yet on the cluster's present layout: the fixes above were
  rerun with `--only` (equiv, rtl, structure, crossings, electrical, slack, clocks,
  ir), and drc, lvs, gatesim and the rest last ran on the layout before the last ECO
  change.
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
