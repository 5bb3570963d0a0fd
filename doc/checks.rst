Checks
======

The engine is signed off level by level: the solver tile (``wre_tile``) once, and the top (``wre_engine``) with the tile as a hardened block placed twelve times. The sign-off command judges each level on its own layout, constraints and reports. A few targets of the specification are not measured there, either because they are particular to this design or because they span both levels. The project's own scripts measure those on the routed levels.

Own checks
----------

You run every check from the project's root once both levels are routed and signed off:

.. code-block:: sh

   make BUILD=DIR checks

With ``GRADE=g1250`` every check reads the 1.25 GHz grade in build/g1250, with the grade's constraints, limits files and sign-off runs (build/signoff/LEVEL_g1250/). ``make GRADE=g1250 base-flat-timing`` runs the flat timing of the grade's layouts under the 1.11 GHz constraints instead, against the runs build/signoff/LEVEL_g1250_base/, in build/g1250/checks_base/. ``DIR`` is the build folder that holds ``wre_tile/`` and ``wre_engine/`` (with ``final.def``, ``final.v`` and ``final.spef``, the floorplan record ``floorplan/floorplan.txt`` and, for the tile, ``views/``) and ``signoff/LEVEL/report.json`` from each level's sign-off run. Each check prints ``PASS`` or ``FAIL`` for every item and logs to ``DIR/checks/``. It exits with 1 when an item fails and with 2 when it cannot judge: a missing or unreadable file, a layout without wires, a netlist that does not link, nets without parasitics, or a report without the figure it needs. Every timing session runs on ``CHECK_THREADS`` (2) threads, with at most ``CHECK_JOBS`` (2) sessions at once.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Judged on
   * - ``wre_tile-targets``, ``wre_engine-targets``
     - scripts/check_layout.tcl
     - the level's routed DEF, its floorplan record and its flow settings
   * - ``path-groups``
     - scripts/path_groups.tcl
     - the tile's routed netlist and parasitics, in ``func`` and ``shift`` at the slow and fast corners
   * - ``flat-timing``
     - scripts/flat_timing.py, scripts/flat_timing.tcl
     - the top's and the tile's routed netlists and parasitics, in ``func`` and ``shift`` at the slow and fast corners
   * - ``ir-split``
     - scripts/ir_split.py
     - both levels' sign-off reports and limits files
   * - ``keepout-rating``
     - scripts/power_density.py
     - the routed top and tile with the instance power of their sign-off runs, and both limits files
   * - ``memory-clocks`` (scripts/memory_clocks.mk, not part of ``checks``)
     - scripts/memory_clocks.tcl
     - each level's routed netlist and parasitics at the slow and fast corners: every clock pin of a memory must land within 40 ps of the mean clock arrival of the level's registers, macros left out. ``memory-clocks-fault`` sees it fail at 10 ps

The layout check also serves the landing checks on the placed levels (``STAGE=placed``), where it judges the routing blockages over the keep-out in place of wires.

Layout targets
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Passes when
   * - ``floorplan/utilization``
     - tile
     - the floorplan's starting utilization is within 1 point of 66%
   * - ``cells/slvt_share``
     - both
     - at most 32% of the logic cells (fill, decap and taps left out) are SLVT (masters ending in ``_SL``)
   * - ``cells/hold_buffer_area``
     - tile
     - the cells named ``hold<N>``, which hold repair inserts, take less than 7% of the cell area
   * - ``pins/sides``
     - both
     - every signal pin touches the edge that its port prefix gives (below)
   * - ``floorplan/channels``
     - top
     - each of the 12 channels between tiles in neighbouring slots is at most 12 um wide
   * - ``keepout/outline``
     - top
     - the keep-out in the floorplan record is 40 x 40 um and agrees with the DEF's placement blockage
   * - ``keepout/cells``
     - top
     - no instance, fill and taps included, overlaps the keep-out
   * - ``keepout/signal_wires``, ``keepout/supply_wires``
     - top
     - no wire or via of a signal or supply net on M1 to M7 overlaps the keep-out
   * - ``keepout/position``
     - top
     - the keep-out's centre is off the die centre and the keep-out lies inside the hub, the four middle slots of the tile grid

.. list-table:: Pin sides
   :header-rows: 1

   * - Ports
     - Edge
   * - every tile port
     - south
   * - ``src_*``
     - west
   * - ``res_*``
     - east
   * - ``apb_*``, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_*``
     - south

A top port that matches no prefix fails. The check also reports the outline's aspect ratio, the routing layer setting, the tile grid and orientations, the memory corner of the tile and the scan chains, which the landing checks hold to the floorplan. The top's own hold buffers are printed but not judged, because the target names the tile's cell area.

Register-file path groups
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's constraints define ``rf_read``, ``rf_write`` and ``rf_bypass``. The check reads the routed tile in one session for each mode and corner, with propagated clocks, and fails a group that is not defined, that has no setup or hold endpoint, or whose worst setup or hold slack is negative. It refuses parasitics that leave a loaded net unannotated.

Flat timing
~~~~~~~~~~~

Sign-off times the top with the tile's Liberty views, so paths inside a tile and the tile's boundary at the top are only as good as those views. The flat check links the top's routed netlist with the tile's routed netlist, reads the top's parasitics and then the tile's parasitics into each of the twelve instances (``read_spef -path``). It times the result with the top's constraints in ``func`` and ``shift`` at both corners, and fails on negative setup or hold slack anywhere. The same sessions are run on the top with the tile's Liberty views (the abstract view), and the summary sets the worst slack at the top's own registers and outputs in both views, and the worst slack inside the tiles, beside each level's own sign-off figures.

Note the following when you read its figures:

* The top's constraints name only the top's memories, so the check widens the derate on the tiles' waveform memories (10%) as the tile's constraints do.
* The port budgets count from the mean clock arrival, and in the flat view that mean takes in the tiles' registers, so the reference register can lie inside a tile.
* ASAP7 has one set of RC rules, so one parasitics file per level serves both corners.

A flat session of about 218,000 cells takes about 5.5 minutes with two threads.

IR drop split
~~~~~~~~~~~~~

Static IR drop is at most 3% of each rail, shared as 1% in the tile and 2% in the top, because the two drops add. The check reads ``ir_drop_pct`` and each rail's ``drop/VDD`` and ``drop/VSS`` item from both sign-off reports. It requires each report to be of the routed DEF that is judged (by the hash among the report's inputs), fails a level over its share or a rail whose sum is over 3%, and fails a limits file that sets a looser ``ir_drop_pct`` than the share. A missing report, check, figure or rail is a failure.

Keep-out rating
~~~~~~~~~~~~~~~

The keep-out must stand where the array runs hottest (doc/plan.rst, Keep-out). The check spreads each instance's power from the sign-off power run of its level over the instance's outline, each tile with its own run's power, and rates every 40 um position on a 1 um grid by the power in the 120 um square around it. It passes when the keep-out's square holds at least 90% (``KEEPOUT_SHARE``) of the warmest square's power, once with sign-off's power and once with every memory at its specified figure alone. It cannot judge, and exits with 2, when the power it places differs from the run's total by more than 0.5%, when the run's power check did not pass, or when an instance has no power row or no LEF size. Each run also writes a map of both ratings (``DIR/checks/power_density.png`` and ``power_density_spec.png``).

Planted faults
~~~~~~~~~~~~~~

Each check is seen to fail on a bad input. ``make BUILD=DIR checks-faults`` runs the check on the real input, which must pass, and then on copies with one fault planted in each. Every fault must fail the check on the item named, or, where the input cannot be judged, end it with exit 2.

.. list-table::
   :header-rows: 1

   * - Test
     - Faults
   * - tests/layout_faults.py, tile
     - pin ``ld_valid`` moved to the north edge, one scan input cut, memory mirrored, hold buffers added to a fifth of the cells, two cells in five swapped to SLVT
   * - tests/layout_faults.py, top
     - pin ``src_valid`` moved to the east edge, a cell in the keep-out, an M3 wire and an M2 strap across it, the keep-out moved onto the die centre, the easternmost tile moved 3 um east, two cells in five swapped to SLVT, one scan input cut
   * - tests/layout_faults.py, either routed level
     - every signal wire stripped (exit 2)
   * - tests/path_groups_faults.py
     - ``rf_bypass`` removed from the constraints, ``rf_bypass`` pointed at registers it never reaches, capacitance multiplied by 100, parasitics missing (exit 2)
   * - tests/flat_timing_faults.py
     - tile parasitics missing, a tile cell that no library has, a tenth of the tile's nets left out of its parasitics (all exit 2), tile capacitance multiplied by 100
   * - tests/keepout_rating_faults.py
     - the keep-out and its blockage moved back to the north-east hub slot of the earlier plan, rated both ways
   * - tests/power_density_faults.py
     - on a small stand-in layout with a known hot cell: a tile without power, a failed power check, a total that the map does not reach, no keep-out, an unparsed power row, the tile counted at another power, a master without size, a power row without an instance (all exit 2)
   * - tests/ir_split_faults.py
     - tile drop of 1.2%, top drop of 2.3%, tile limit loosened to 1.5%, no ``ir_drop_pct``, no ``VSS`` item, no ir check, an item that cannot be read, no top report, the tile's report given for the top, a report of another layout (all but the first three exit 2)

Without ``--tile`` and ``--top``, tests/ir_split_faults.py plants its faults into the stand-in reports in tests/cases/ir_split/, whose figures are planted and come from no run.

Power breakdown and clock-gate activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These two are analyses, not checks: they pass no bar, and sign-off's power figure stays the signed-off one. Both read what sign-off's power runs leave in ``DIR/signoff/LEVEL/``, so you run them after ``make signoff``:

.. code-block:: sh

   make BUILD=DIR power-breakdown gate-activity

``power-breakdown`` reads each level's routed netlist, the typical parasitics and the activity file of the power run into OpenSTA with the typical Liberty files (scripts/power_breakdown.tcl), and times every instance. It times each flip-flop a second time with its data, scan and output pins held still, which leaves the internal power of its clock pin. It walks the clock from its port through buffers and clock gates, so that each flip-flop and memory clock pin knows its gate. scripts/power_breakdown.py then sorts the instances into kinds (clock tree buffers, clock gates, flip-flop clock pins, the rest of the flip-flops, combinational logic, memories, tiles) and units by their names, adds the memories' specified figures as sign-off does, counts each tile at the tile's total, and writes ``DIR/power/LEVEL/breakdown.rst`` with ``kinds.csv``, ``units.csv`` and ``gates.csv``. An instance that falls in no unit, a negative or unreadable figure, a flip-flop whose clock-pin power exceeds its internal power, or a missing file ends it with exit 2.

``gate-activity`` runs the workload of the power check on the RTL in Verilator, with a trace of the clock gates' enables and of the registers behind them (scripts/power/gate_trace.sv), and counts for every gate the cycles of the power window in which it is open and those in which any of its flip-flops changes (scripts/gate_activity.py). Tile 0 stands for the twelve tiles. It writes ``DIR/power/LEVEL/gate_activity.csv`` with the open share from sign-off's activity beside its own, and ends with exit 2 on a flip-flop that it cannot map to a traced register, an empty window, a trace cut short, or a gate latch that holds another enable than the one sampled.

``make power-breakdown-faults`` plants five faults into a small stand-in input (tests/cases/power_breakdown/), and ``make gate-activity-faults`` thirteen into tests/cases/gate_activity/. Each fault must end the analysis with exit 2 and its message, and the clean input must give its known figures.

Results on the signed-off levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from ``make checks`` at commit 12d2e70, run on the routed tile (``final.def`` sha256 6bdad2f1, runs/wre_tile_r05_routed.rst, run C) and top (``final.def`` sha256 2e30099b, runs/wre_engine_r06_signoff.rst), with each level's whole sign-off report of the same layout.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - tile layout
     - pass
     - starting utilization 66.0%, SLVT 2.7% of 14,089 cells, hold buffers 3.00% of the cell area (1,160 cells, 71.8 um2, 858 of them on scan paths only), 180 pins on the south edge, 7 chains of at most 475 flops
   * - top layout
     - pass
     - SLVT 8.1% of 50,043 cells, 418 pins on their edges, 12 channels of 11.88 to 11.93 um, keep-out 40 x 40 um at (110.40, 78.44) um with no instance and no M1 to M7 shape of 51,332 routed nets and 114,526 supply shapes inside, its centre 36.8 um west and 41.0 um south of the die centre, 99 chains of at most 472 flops
   * - path groups
     - pass
     - worst setup 99.81 ps (``rf_bypass``, ``func``, slow), worst hold 7.51 ps (``rf_write``, fast, both modes)
   * - flat timing
     - pass
     - below
   * - IR split
     - pass
     - tile 0.376% on ``VDD`` and 0.356% on ``VSS`` (share 1%), top 1.388% and 1.548% (share 2%), sums 1.764% and 1.904% (rail 3%)
   * - keep-out rating
     - pass
     - 93.7% of the warmest position with sign-off's power, 96.5% with the memories at their specified power (bar 90%); the warmest 120 um square is centred 3 um from the keep-out's centre in both

.. list-table:: Flat timing, worst slack in ps
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Top with the tile's views
     - Top's registers, flat and with the views
     - Inside the tiles, flat, and the tile's own sign-off
   * - ``func``, slow, setup
     - 75.03
     - 63.50
     - 77.47 and 88.85
     - 75.03 and 78.92
   * - ``func``, fast, hold
     - 6.33
     - 7.32
     - 6.33 and 7.32
     - 7.29 and 6.77
   * - ``shift``, slow, setup
     - 722.36
     - 722.36
     - 722.36 and 722.36
     - 2404.63 and 3841.25
   * - ``shift``, fast, hold
     - 6.33
     - 7.32
     - 6.33 and 7.32
     - 7.29 and 6.77

The top's own sign-off reads setup +65.2 ps and hold +7.3 ps. Flat, the worst setup path at the slow corner ends inside a tile (+75.0 ps), and the worst path that ends at the top's own registers or outputs meets with +77.5 ps. With the tile's views, the worst setup path runs from the top's ``scan_in[16]`` port into a tile's scan input at +63.5 ps. Flat, that path is timed through the tile to its first flop and is not among the worst. Hold is the other way: the worst hold of the whole macro is +6.33 ps flat at the top's ``scan_in[5]`` into a scan input of the result egress, against +7.32 ps for the top's worst endpoint with the views. The port budgets count from the mean clock arrival, which in the flat view takes in the tiles' registers, so the input's budget moves by about 1 ps. Hold inside the tiles is 0.5 ps better flat than alone.

``make checks-faults`` at the same commit caught every planted fault: 6 in the tile's layout and 9 in the top's (each level's stripped wires ending with exit 2 as well), 4 in the path groups, 4 in flat timing, 10 in the IR split, 8 in the power-density map and the north-east keep-out in both keep-out ratings (35.0% and 44.8%).
