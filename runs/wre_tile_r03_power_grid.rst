Tile run 3: power grid pitch
============================

The tile's share of the 3% static drop is 1% (7 mV at 0.7 V). The grid started from the platform's pattern, rails on M1 and M2 with VDD and VSS straps on M5 and M6 at 5.4 um. The drop was estimated on the placed tile with the flow's default activity (0.1 on every input), feeding all M6 straps, with the memory at 2 mW. The tile drew 38 mW::

   Total power      : 3.40e-02 W
   Worstcase IR drop: 3.41e-02 V
   Percentage drop  : 4.87 %

The worst points lay in the lanes, between M5 straps. The current enters the rails through single via stacks from M2 to M5 at each strap, so the drop fell almost in proportion to the M5 pitch, and much less with the M6 pitch.

.. list-table::
   :header-rows: 1

   * - M5 pitch (um)
     - M6 pitch (um)
     - Worst VDD drop (mV)
     - Mean VDD drop (mV)
   * - 5.4
     - 5.4
     - 34.1
     - 2.5
   * - 2.7
     - 5.4
     - 13.9
     - 1.1
   * - 2.7
     - 2.7
     - 11.8
     - 0.7
   * - 1.8
     - 5.4
     - 9.4
     - 0.7
   * - 1.8
     - 2.7
     - 7.9
     - 0.4
   * - 1.35
     - 2.7
     - 5.8
     - 0.3

M5 at 1.8 um and M6 at 2.7 um was chosen. Its worst point is 7.9 mV (1.1%) on one row of lane 0, with six cell pins over 7 mV, and the mean is 0.4 mV. A 1.35 um pitch would meet the share at every point, but takes about 28% of the M5 tracks. Placement timing was unchanged (worst slack +76.1 ps against +74.2 ps).

This is an estimate at placement with a default activity. The drop check at sign-off, with the bench's activity and extracted grid, was not run. If it fails, the M5 pitch in ``flow/wre_tile/pdn.tcl`` is the setting to change.
