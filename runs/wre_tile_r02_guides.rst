Tile run 2: placement guides for the lanes
==========================================

Without guides the placer spread the three lanes and the register file over the whole core, with the register file at the south edge (centre of its cells at 27.5, 13.5 um in a 71 x 55 um tile). The plan puts lane 0 to the west, lane 1 to the east, and the register file in the middle, with the link registers along the south edge.

Regions were first tried as fences by instance name. They failed at once, because synthesis wrote the combinational cells without a module name, so the regions held only the flip-flops and every other cell was left for the rest of the core::

   [INFO LPN-0111] In region top-level: the cells, with padding, take 1993.16 um^2, and the rows have 822.81 um^2 ...
   [ERROR GPL-0301] Utilization 242.237 % exceeds 100% in region top-level.

Two changes fixed it. Synthesis now keeps every module for naming and still optimizes across them (``set_keep_hierarchy -all -across``, flat netlist with paths). The netlist came out with the same 12,076 cells and 2,218.5 um2 as the flat build, and every cell carries its module path. The floorplan script then sizes a region for each lane and for the register file from that area at 66% density. The regions hold only during global placement and are removed before repair, so repair and tree buffers can stand next to their loads.

.. list-table::
   :header-rows: 1

   * - Group
     - Centre without guides (um)
     - Region with guides (um)
   * - lane 0
     - 10.6, 36.3
     - west, x 1.1 to 20.4
   * - lane 1
     - 57.1, 38.8
     - east, x 46.9 to 70.9, round the memory
   * - lane 2
     - 35.0, 39.0
     - north, y 26.5 to 54.3
   * - register file
     - 27.5, 13.5
     - middle, y 12.4 to 26.5

On the final floorplan of run 4, placed with and without guides from the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Without guides
     - With guides
   * - Worst setup slack, SS (ps)
     - +73.3
     - +52.4
   * - Total negative slack (ps)
     - 0
     - 0
   * - Cells
     - 12,707
     - 12,749

The guides cost about 20 ps of slack here and leave 52 ps. That was taken for the planned arrangement. Routing congestion with and without guides was not compared.
