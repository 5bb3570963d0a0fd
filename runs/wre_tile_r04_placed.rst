Tile run 4: placed tile at 1.11 GHz
===================================

The outline was corrected so that the die, margins included, has an aspect of 1.3. Before, the core had 1.3 and the die 1.284. The tile is now 71.982 x 55.350 um with a 69.822 x 53.190 um core. This run is the current placed tile.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - Cells
     - 12,075 (3,320 flops)
     - 12,749 (and 594 taps)
   * - Cell area (um2)
     - 1,984, scanned 2,231 (memory 234 apart)
     - 2,303
   * - Utilization
     - 65.6% of the free area, by the floorplan
     - 67.7% of the rows, 68.3% of the core with the memory
   * - Worst setup slack, SS, func (ps)
     - -23.7 (synthesis estimate, ideal wires)
     - +52.4
   * - Total negative slack, SS (ps)
     - -
     - 0
   * - Worst hold slack, FF, ideal clocks (ps)
     - -
     - -6.9
   * - SLVT cells
     - 0
     - 1.1% (146)
   * - Scan
     - -
     - 7 chains of 474 or 475 flops, each traced from ``scan_in`` to ``scan_out``
   * - Scan enable tree
     - -
     - 61 buffers in 7 levels, widest fanout 69

The worst paths are the lanes' 48-bit accumulate, from ``a_first`` through the clear of the accumulator and a chain of seven full adders (``FAx1``) into ``accumulator[46]`` of lane 2, with 20 cells on the path::

   Startpoint: g_lane[2].u_lane.a_first$_DFF_P_
   Endpoint: g_lane[2].u_lane.accumulator[46]$_DFFE_PP_
       34   42.40  171.98 v rebuffer558/Y (BUFx6f_ASAP7_75t_L)
        1   65.03  768.70 v g_lane[2].u_lane._2904_/SN (FAx1_ASAP7_75t_L)
                 52.39   slack (MET)

``a_first`` reaches all 48 accumulator bits through a buffer tree of 105 ps. The next paths end at the operand registers of lanes 0 and 1 (``m1_operand``, +59.9 and +60.1 ps) and start at ``step_index_q[0]``, which selects the bank of every read multiplexer. The M2 add into ``a_product`` follows at +67.3 ps. In the register-file groups the worst slacks are ``rf_bypass`` +57.9 ps (into ``m1_operand[18]`` of lane 0), ``rf_read`` +248.8 ps and ``rf_write`` +272.4 ps.

Changing the outline by half a micron moved the worst slack from +76.1 to +52.4 ps with the same netlist. That is the spread of placement, and later stages should keep that margin in mind.

The placed tile was then held to its targets. ``scripts/check_layout.tcl`` passed every item (outline 1.300, 65.6% at the floorplan, SLVT 1.2%, 180 pins on the south edge, memory flush with the south-east corner with its pins facing west, M6, 7 closed chains of at most 475 flops covering all 3,320 scan flops). ``signoff run signoff/wre_tile.toml --early build/wre_tile/placed.def`` passed in both modes::

   PASS  exceptions   3 of 3 items passed, 70 s
   PASS  constrained  19 of 19 items passed, 71 s
   PASS  sdc          20 of 20 items passed, 71 s
   SIGNOFF PARTIAL wre_tile (not signed off): 5 passed; ...

Not checked: the clock tree, hold repair and hold buffers, routing, extracted timing, and the shift mode's slack in the flow (the flow times func only).
