Top run 1: floorplan and power grid on a stand-in tile
======================================================

The top's floorplan was brought up before the tile's own views existed. The tile was stood in for by an abstract of the expected outline (79.002 x 61.020 um, 180 signal pins on M5 along the south edge, M1 to M6 obstructed, supply pins on M6), which was kept outside the repository. The floorplan script read its size and pin edge from that LEF and the memories' from the platform's LEFs, and the flow ran synthesis, floorplan, macro placement, taps and the power grid (``make wre_engine-floorplan``).

The script derived this outline:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Channels between tiles
     - 11.814 um across, 11.880 um upward (slot pitch 90.816 x 72.900 um)
   * - Core
     - 351.486 x 292.950 um, aspect 1.1998
   * - Die
     - 363.798 x 303.210 um, aspect 1.1998
   * - Keep-out
     - 40 x 40 um, centre 45.3 um east and 36.2 um north of the die centre

The slot pitch is rounded down to the M5 and M7 track grid across and to the row height upward, so the channels stay just under 12 um. The core grows upward from the tile grid to reach 1.2:1, and the 6.7 um strips above and below the grid hold rows.

First pass
----------

Three faults showed in the first pass, each with its fix:

* Rows ran through the keep-out. The placement blockage does not cut rows, so taps stood inside it and the grid, which stops at the routing blockage, left them unconnected::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 149 part(s) with 149 cell and 0 block pins.

  The macro script now cuts the rows that cross the keep-out. Its edges lie halfway up a row, because a keep-out edge on a row boundary still cut the shared rail of the row below (2 taps cut off on VSS).
* The third source memory was turned (R270) to face its pins north, and the macro placer does not snap turned macros::

    [WARNING MPL-0036] Orientation R270 specified for macro u_src_ingress.g_memory\[2\].u_mem.u_ram is a right angle rotation. Snapping is not possible.

  Moving it by hand put all 139 of its pins on M4 and M5 tracks, but the first routing trial (run 2) found no way onto any of them::

    [ERROR DRT-0073] No access point for u_src_ingress.g_memory\[2\].u_mem.u_ram/rd_out[0] (fakeram_256x64). 139 pins have none

  The memory's pins are small M4 squares that are reached along M4, which a horizontal edge does not offer. The memory now stands upright on the south edge of the south-west hub slot, one channel east of the second source memory, with its pins east like the other two.
* The M8 and M9 straps had 0.8 um spacing, below the 1.0 um that straps of full core length need (PDN-9521). The spacing is now 1.0 um.

Results
-------

After the fixes the grid was clean and complete:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Supply parts cut off the grid
     - 149 (VDD), 150 (VSS)
     - 0
   * - Taps inside the keep-out
     - about 150
     - 0
   * - Supply shapes on M1 to M7 inside the keep-out
     - not measured
     - 0
   * - Cuts from M7 onto each tile's M6 supply pins
     - not measured
     - 98 to 112 per net

``check_power_grid`` reported every shape of VDD and VSS connected. The layout check (scripts/check_layout.tcl) passed the aspect ratio, pin sides, the 4 x 4 tile grid, the tile orientations and the keep-out (blockage, no cells, M1 to M7 blocked, north-east of centre). Its channel item failed at 84.78 um because it counts tiles two slots apart in one column as neighbours. The real channels are 11.814 and 11.880 um.

Not checked here: the drop across the grid (the platform gives M8 and M9 no resistance until the final report's hook sets it).
