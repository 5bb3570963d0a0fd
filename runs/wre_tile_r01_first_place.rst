Tile run 1: first placement at full size
========================================

The first run took the tile (``LANES`` = 3) from RTL through synthesis, floorplan, power grid, scan swap, global placement, scan stitch and detailed placement at 900.9 ps. Synthesis and the floorplan used the scanned cell area and the memory, and placement had no guides. Timing is at the SS corner in the func mode with ideal clocks.

The run passed timing with margin, and it showed two faults in the flow.

The first was in the scan enable tree. The tree script built after global placement found only 4 loads on ``scan_en``::

   [INFO FLW-0922] scan enable tree: 4 pins under 0 levels

The router's timing-driven global placement had already buffered the 3,427 enable pins (``rebuffer`` cells on the port net). The tree script was removed, and the placement summary now walks the tree that placement builds.

The second was in the path groups. After the scan swap, ``rf_read`` and ``rf_bypass`` were missing from the placement reports (``STA-0527 unknown path group 'rf_read'``), because the swap destroys the flops that the groups name and the flow writes the constraints out again after the floorplan. The swap script now reads the constraints again after it swaps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 12,076 (3,320 registers)
     - 12,700 (and 597 taps)
   * - Cell area (um2)
     - 1,984 (memory 234 apart)
     - 2,299
   * - Worst setup slack, SS (ps)
     - -23.7 (synthesis estimate, ideal wires)
     - +82.5
   * - Total negative slack (ps)
     - -
     - 0
   * - Worst hold slack, FF, ideal clocks (ps)
     - -
     - -6.5
   * - SLVT cells
     - 0
     - 1.1%

Not checked in this run: the arrangement of the lanes, the drop of the power grid, routing.
