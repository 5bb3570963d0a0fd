Tile lane count from the first synthesis
========================================

The architecture leaves ``LANES`` at 2 or 3 until the first synthesis, which is to pick the value whose tile comes nearest the 24,000-cell estimate. Both values were synthesized with the same settings: LVT cells at the SS corner, the waveform memory's Liberty, a 900 ps clock with 27 ps uncertainty, link ports at 50% of the period, register names kept.

.. list-table::
   :header-rows: 1

   * - LANES
     - Step (cycles)
     - Cells
     - Registers
     - Area (um2, memory included)
     - Estimated worst slack (ps)
   * - 2
     - 48
     - 9,523
     - 3,021
     - 1,866
     - +21
   * - 3
     - 39
     - 11,886
     - 3,307
     - 2,188
     - -19 (synthesis estimate, before any repair)

Three lanes come nearer the estimate, so ``LANES`` is 3 (rtl/wre_pkg.sv). The step is then 39 cycles and an iteration 32 x 39 = 1,248 cycles plus its commit or restore.

Both counts stay far below 24,000. The register count matches the plan's figure (about 3,000 flip-flops), but the logic around them maps to about 8,600 cells instead of 21,000: the 24:1 read multiplexers and the write-port selection map to complex AND-OR cells (AO32 and AO221 take about 1,200 cells), and the Booth multiplier's compression maps to full adders. Nothing was added or removed to move the count. The cell count grows again in placement with scan, buffering and repair (see the placement records).

The worst estimated path in both runs is the port-change subtraction (``w_result`` of a lane to ``u_port_change.difference``), which synthesis built small because it met the clock at the estimate. The multiplier's M1 stage is the tightest of the lane stages (about 576 ps at a 600 ps trial).

After the change the tile unit bench (tests/unit/run_tile.sh) passed at LANES = 3: 49,669 checks, 0 failed.
