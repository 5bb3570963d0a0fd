Checks
======

The engine is signed off level by level: the solver tile (``wre_tile``) once, and the top (``wre_engine``) with the tile as a hardened block placed twelve times. The sign-off command judges each level on its own layout, constraints and reports. A few targets of the specification are not measured there, either because they are particular to this design or because they span both levels. The project's own scripts measure those on the routed levels.

Own checks
----------

You run every check from the project's root once both levels are routed and signed off:

.. code-block:: sh

   make BUILD=DIR checks

``DIR`` is the build folder that holds ``wre_tile/`` and ``wre_engine/`` (with ``final.def``, ``final.v`` and ``final.spef``, the floorplan record ``floorplan/floorplan.txt`` and, for the tile, ``views/``) and ``signoff/LEVEL/report.json`` from each level's sign-off run. Each check prints ``PASS`` or ``FAIL`` for every item and logs to ``DIR/checks/``. It exits with 1 when an item fails and with 2 when it cannot judge: a missing or unreadable file, a layout without wires, a netlist that does not link, nets without parasitics, or a report without the figure it needs. Every timing session runs on ``CHECK_THREADS`` (2) threads, with at most ``CHECK_JOBS`` (2) sessions at once.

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
     - pin ``src_valid`` moved to the east edge, a cell in the keep-out, an M3 wire and an M2 strap across it, the easternmost tile moved 3 um east, two cells in five swapped to SLVT, one scan input cut
   * - tests/layout_faults.py, either routed level
     - every signal wire stripped (exit 2)
   * - tests/path_groups_faults.py
     - ``rf_bypass`` removed from the constraints, ``rf_bypass`` pointed at registers it never reaches, capacitance multiplied by 100, parasitics missing (exit 2)
   * - tests/flat_timing_faults.py
     - tile parasitics missing, a tile cell that no library has, a tenth of the tile's nets left out of its parasitics (all exit 2), tile capacitance multiplied by 100
   * - tests/ir_split_faults.py
     - tile drop of 1.2%, top drop of 2.3%, tile limit loosened to 1.5%, no ``ir_drop_pct``, no ``VSS`` item, no ir check, an item that cannot be read, no top report, the tile's report given for the top, a report of another layout (all but the first three exit 2)

Without ``--tile`` and ``--top``, tests/ir_split_faults.py plants its faults into the stand-in reports in tests/cases/ir_split/, whose figures are planted and come from no run.

Results on the signed-off levels
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below come from the make targets above, run on the routed tile (``final.def`` sha256 6bdad2f1, runs/wre_tile_r05_routed.rst, run C) and top (``final.def`` sha256 9c9493a3, runs/wre_engine_r04_routed.rst, run E), with each level's sign-off report of the same layout. The IR split read the reports of the landing checks' clean build of commit 564a840, whose routed DEFs have the same hashes.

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
     - SLVT 7.6% of 49,480 cells, 418 pins on their edges, 12 channels of 11.88 to 11.92 um, keep-out 40 x 40 um at (188.93, 152.69) um with no instance and no M1 to M7 shape of 50,769 routed nets and 114,154 supply shapes inside, its centre 41.7 um east and 33.2 um north of the die centre
   * - path groups
     - pass
     - worst setup 99.81 ps (``rf_bypass``, ``func``, slow), worst hold 7.51 ps (``rf_write``, fast, both modes)
   * - flat timing
     - pass
     - below
   * - IR split
     - pass
     - tile 0.376% on ``VDD`` and 0.356% on ``VSS`` (share 1%), top 1.388% and 1.556% (share 2%), sums 1.764% and 1.912% (rail 3%)

.. list-table:: Flat timing, worst slack in ps
   :header-rows: 1

   * - Mode, corner, check
     - Flat
     - Top with the tile's views
     - Top's registers, flat and with the views
     - Inside the tiles, flat, and the tile's own sign-off
   * - ``func``, slow, setup
     - 58.63
     - 50.44
     - 77.72 and 80.61
     - 58.63 and 78.92
   * - ``func``, fast, hold
     - 5.81
     - 5.81
     - 5.81 and 5.81
     - 7.29 and 6.77
   * - ``shift``, slow, setup
     - 700.61
     - 700.61
     - 700.61 and 700.61
     - 2451.86 and 3841.25
   * - ``shift``, fast, hold
     - 5.81
     - 5.81
     - 5.81 and 5.81
     - 7.29 and 6.77

The top's own sign-off reads setup +48.8 ps and hold +5.3 ps. Flat, the worst setup path at the slow corner runs from the top's ``scan_in[31]`` port, with its 50% input budget, through the top's buffers into a tile and its hold buffer to a scan input there, and meets with 58.6 ps. The tile's own run times that input against the tile's own port budget, so it cannot see the path whole. The worst path that ends at the top's own registers or outputs meets with 77.7 ps. Hold inside the tiles is 0.5 ps better flat than alone, and the worst hold of the whole macro (5.81 ps) ends at a scan input of the top's source ingress, the same in both views.

On the first routed top (``final.def`` sha256 2b2831c7, run A) flat timing read setup +75.0 ps and hold +5.77 ps, and every planted fault was caught: 6 in the tile's layout and 8 in the top's, 4 in the path groups, 4 in flat timing and 10 in the IR split.
