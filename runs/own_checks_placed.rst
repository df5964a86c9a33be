Own checks on the placed databases
==================================

The project's own checks were run on the placed databases of both levels
(``5_place``, commit ``0e624d6``), before the clock tree and routing exist. Each
check is a make target of ``scripts/scripts.mk`` and takes its netlists and
databases from make variables, so that ``SCRIPTS_STAGE=6_final`` runs the same
checks on the final databases. ``make own-checks`` runs them all.

.. list-table::
   :header-rows: 1

   * - target
     - check
     - result on the placed databases
   * - ``scan-sim``
     - shift through all 16 chains of the flat netlist
     - pass, 2,699 to 2,701 flops a chain (0.07% spread), 4 s
   * - ``four-state``, ``four-state-rtl``
     - power-up reset from unknown state
     - pass, every control output 0 after reset, and ``pt_out_valid`` 0 two
       cycles after the clock starts
   * - ``flat-timing``
     - setup at SS and hold at FF, flat, every mode
     - setup met (+2.6 ps), hold missed (-6.7 ps), estimated parasitics and
       ideal clocks
   * - ``ir-drop``
     - static drop at 1.25 times the FP4 workload power
     - tile pass (0.28%), cluster VDD fails (16.0%)
   * - ``targets``
     - the remaining targets of the specification
     - 11 of 14 pass, routing layers and port clocks not measurable yet

Scan shift
----------

The testbench drives ``clk`` and ``pclk`` at 10 ns in phase with ``scan_en`` high
and the TAP held in reset, so ``scan_mode`` stays 0. Each chain gets eight ones, a
zero, its own number in four bits and a zero, then ``0011`` repeated. A chain's
length is the delay in cycles until its marker appears on ``scan_out``, and every
bit after it must follow the pattern. Because every ``SDFH`` inverts, a chain with
an odd count of flops and inverters returns the pattern inverted, and the check
compares that polarity with the cells traced through both netlists. The traced
order is written to ``build/scripts/scan/scan_chains.txt`` for the hand-off.

.. code-block:: text

   chain  traced  shifted  inverts  result
       0    2699     2699      yes  pass
       1    2700     2700       no  pass
       7    2701     2701      yes  pass
   scan_sim: 43250 flops, 55 in the TAP, 0 others off the chains
   scan_sim: lengths 2699 to 2701 flops, shortest 0.07% under the longest (limit 2.0%)

Four-state reset
----------------

All three resets are asserted at the start, ``presetn`` is released after 4
``pclk`` cycles, ``trst_n`` after 2 ``tck`` cycles and ``rst_n`` once both 8
``pclk`` and 24 ``clk`` cycles have passed. The netlist run takes the kit's cell
models, which start from X, with 10 ps of clock-to-output on flops and latches
so that gates in a clock path cannot race their neighbours. ``ld_ready``,
``res_valid``, ``res_last``, ``apb_pready``, ``apb_pslverr``, ``jtag_tdo`` and
``pt_out_valid`` were 0 after reset and stayed known for the 64 cycles watched,
in the RTL and in the netlists.

Flat timing
-----------

Until sign-off has extracted parasitics, the flat run estimates each level's
from its placement, and the clocks are ideal. One session for each mode and
corner took 6 to 8 s.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS
     - hold at FF
   * - func
     - +2.6 ps
     - -6.7 ps (TNS -1,717 ps)
   * - shift
     - +469.6 ps
     - -6.7 ps (TNS -1,723 ps)
   * - capture
     - +2.6 ps
     - -6.7 ps (TNS -1,717 ps)
   * - mbist
     - +2.6 ps
     - -6.7 ps (TNS -1,717 ps)

The same script run in the open timer, as a check that it keeps to OpenROAD's
commands, gave +2.54 ps for the functional mode at SS in 2 min 11 s, against
+2.56 ps in 7 s.

The hold misses are input ports with 0 ps of minimum delay straight into
registers, such as ``pt_in_data[0]`` into ``u_passthru.stage_a_data[0]``, with
8 ps of hold uncertainty. Placement repairs no hold, so these are expected until
the clock tree and hold repair exist. About 235 nets carry no parasitics: the
outputs of tie cells and open full-adder outputs.

IR drop
-------

The steady window of the workload (3,797 to 6,075 ns) is found in an RTL run,
and the flat netlist is then simulated to the end of that window, which writes
the switching activity of every net (80 s). The activity is moved onto the
driving pins, every cell's power is scaled by 1.25 and each SRAM is set to
1.25 x 1.5 mW. The tile is fed at points on its M6 supply pins every 10.8 um,
where the cluster's M7 straps cross them, and the cluster from the bumps that
``scripts/bumps.py`` gives, each 1.6 um wide on its M9 strap. The supply is the
kit's SS figure of 0.63 V.

.. list-table::
   :header-rows: 1

   * - level
     - power (scaled)
     - VDD drop
     - VSS drop
     - limit
   * - tile (``u_tile0``, the busiest copy)
     - 27.9 mW
     - 1.77 mV, 0.28%
     - 1.74 mV, 0.28%
     - 0.75%
   * - cluster, tiles at 27.9 mW each
     - 130.5 mW
     - 100.6 mV, 16.0%
     - 7.7 mV, 1.22%
     - 2.25%

The cluster's VDD drop is a fault of the placed grid. All 298 cells that lose more
than 2.25% stand in the top and bottom rows of the horizontal channel (y = 173.6
and 182.2 um), next to the tiles. The rails at the two channel edges are VDD,
and they have no via up to the M3 to M5 straps, whose connections start one rail
pitch inside the channel (vias at y = 174.15 to 181.71 um). Those rows are fed
only along their M1 and M2 rails. VSS, whose rails in the channel all have vias,
stays at 1.2%.

Failures on bad inputs
----------------------

Each check was seen to fail once on a damaged copy of its input, kept under
``build/scripts/bad``. None of the damage was committed.

.. list-table::
   :header-rows: 1

   * - check
     - damage
     - what it said
   * - ``scan_sim.py``
     - SI pins of one flop in tile chain 0 and one in chain 1 swapped
     - ``FAIL trace: chain 0: ends at scan_out[1]``, ``chain 0: carries the marker
       of scan_in[1]`` and the same for the seven other chains through that tile
       copy's segments 0 and 1 (exit 1)
   * - ``four_state.py``
     - the D pin of ``u_load.ld_ready`` tied to its own QN
     - ``ld_ready x after reset``, ``FAIL`` (exit 1)
   * - ``flat_timing.py``
     - no extracted parasitics and no databases to estimate them from
     - ``FAIL no parasitics`` (exit 1)
   * - ``ir_drop.py``
     - none needed: the placed cluster fails its VDD limit
     - ``FAIL mxu_cluster VDD: 15.97% over 2.25%`` (exit 1)
   * - ``targets.py``
     - the scan result of the swapped chains
     - ``FAIL 16 chains within 2% of the longest, shifted: 8 chains passed``

Not run
-------

Nothing ran on final databases, which do not exist yet, so every figure above is
an estimate on placement wires and the SRAM's typical-only view. The flat timing
used estimated parasitics and ideal clocks, so the clock at port registers (insertion
delay and skew) was not measured and that target fails. Signal routing layers are
not measurable before routing and fail too. The simulator commands are taken from
``tools/tools.mk`` (``simulate``, ``simulate_netlist`` and ``activity``); these runs
used the same commands given on the make command line.

Cluster VDD drop after the row blockage
---------------------------------------

All 298 cells over the cluster's limit stood in the rows beside the tiles' north and
south edges, whose edge rail gets no via from the straps. The floorplan now keeps
cells off those rows (commit ``68b45bc``), and the same check on the new placement
reads:

.. code-block:: text

   level        rail   power mW  drop mV  drop %  limit %  result
   mxu_tile     VDD       27.87     1.78   0.283     0.75  pass
   mxu_tile     VSS       27.87     1.74   0.277     0.75  pass
   mxu_cluster  VDD      128.62    13.38   2.123     2.25  pass
   mxu_cluster  VSS      128.62     7.83   1.243     2.25  pass
   together     VDD                        2.406     3.00  pass
   together     VSS                        1.520     3.00  pass

The cluster's VDD drop passes with 0.13 points to spare, on placement wire loads and
the SRAM's typical-only view, so it is an estimate.
