Flow checks on bad inputs
=========================

The placement step fails on an untimed endpoint, a constraint that matches nothing
and a supply pin on no net, and the floorplan check on an illegal macro or pin. Each
was seen to fail once on a deliberately damaged input, in a scratch copy of the
tile's build (commit ``e6a66ae``). None of the damage was committed.

.. list-table::
   :header-rows: 1

   * - damage
     - where it fails
     - what it said
   * - ``set_false_path -from [get_ports no_such_port]`` added to the layout
       constraints
     - the log check after placement (exit 1)
     - ``[WARNING STA-0366] port 'no_such_port' not found.``
   * - output delays of ``out_*`` taken out of the tile constraints
     - ``flow/place.tcl`` (exit 1)
     - ``placement: the constraints leave these untimed: {out_data[0]} ...``
   * - the activation bank's ``VDD`` disconnected, with the global connection
       rules cleared
     - ``flow/place.tcl`` (exit 1)
     - ``placement: 1 supply pins are on no net: u_act_bank.u_mem/VDD``
   * - lane 1 weight bank turned to MY, ``scan_in[0]`` moved to the west edge
     - ``scripts/check_floorplan.py`` (exit 1)
     - ``FAIL  SRAM row west to east``, ``FAIL  467 signal pins on the north edge
       (1 elsewhere: ['scan_in[0]'])``
   * - one ``AND2x2`` of the placed netlist turned into an ``OR2x2``
     - ``tools/equivalence.sh`` (exit 1)
     - ``Verdict: NOT-EQUIVALENT (exit 1)``

The first try at the supply check removed ``global_connect`` from the placement
script, and nothing failed: the router connects the supplies of the cells that it
adds by the rules that the power grid step left in the database. The check therefore
looks at every instance's supply pins itself, which the second try showed.

Overlapping macros and a macro outside the die were not tried. The same part of the
floorplan check judges them.
