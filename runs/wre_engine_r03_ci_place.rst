Top run 3: clean placement at eight threads
===========================================

The whole chain was rebuilt from the committed files in an empty build folder, as continuous integration runs it: tile synthesis, floorplan, placement and views, then the top's synthesis, floorplan and placement, all at eight threads. The changes since run 2 are fifteen top scan chains (the first synthesis has 6,715 ``clk`` flops and 136 on ``pclk``), the link registers for only the 27-bit value fields of export words, and the scan swap leaving the reset synchronizers out. The tile came out identical to tile run 4 (the same placed DEF, byte for byte).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2 (F, four threads)
     - Run 3 (eight threads)
   * - cells
     - 38,461
     - 38,237 (6,731 flops, 7,081 taps apart)
   * - cell area (um2)
     - 5,973
     - 6,055
   * - worst setup slack, SS, func (ps)
     - +75.0
     - +65.5
   * - total negative slack, SS (ps)
     - 0
     - 0
   * - worst hold slack, FF, ideal clocks (ps)
     - -18.9
     - -19.3
   * - SLVT share
     - 1.1%
     - 0.8%

From place_summary.rpt::

   setup_wns_ps_slow 65.5
   setup_tns_ps_slow 0.0
   hold_wns_ps_fast -19.3
   scan_enable_tree levels 19 buffers 450 sinks 6798 widest_fanout 32

scripts/check_layout.tcl passed every item on this layout: aspect 1.199, 418 signal pins on their edges, 12 tiles in a 4 x 4 grid facing the centre, channels of at most 11.92 um, the keep-out blocked for cells and on M1 to M7 with no instance inside it, 99 chains closed, the top's own chains at most 472 flops, and all 6,731 scan flops in chains. tests/layout_faults.py caught both faults planted in copies (a cell moved into the keep-out, one flop's scan input cut).

Not run here: the clock tree, routing and extraction. Hold at FF is negative only because no hold repair runs before the clock tree.
