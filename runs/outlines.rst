Outlines at the RTL freeze
==========================

Both levels were routed from the RTL of commit c8f69dd (rtl/ and models/), which is frozen. The outlines below are the ones that the floorplan scripts derive from that RTL (flow/floorplan.py and flow/wre_engine/floorplan.py) and that the routed layouts and sign-off reports of the first routed pass have, so the limits can take them up. Coordinates are in micrometres from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Core origin
     - Aspect (die)
     - Run
   * - ``wre_tile``
     - 71.604 x 55.080
     - 69.444 x 52.920
     - (1.080, 1.080)
     - 1.300
     - runs/wre_tile_r05_routed.rst
   * - ``wre_engine``
     - 334.476 x 278.910
     - 322.164 x 268.650
     - (6.156, 5.130)
     - 1.199
     - runs/wre_engine_r04_routed.rst

The top's keep-out is the box (188.928, 152.685) to (228.928, 192.685), 40 x 40 um, and its channels between tiles are 11.916 um across and 11.880 um upright.
