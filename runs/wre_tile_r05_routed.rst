Tile run 5: routed tile and hold-buffer area
============================================

The tile was taken through the clock tree, routing and the final stage, and the hand-off views were written from the routed database, one corner a session, from an SDC without ``set_driving_cell``. Three runs decided the settings. The first passed the whole sign-off but missed the hold-buffer target, and the next two brought the hold buffers down without losing the sign-off.

Run A held the platform's bar on every ``*xp*`` cell and used a hold margin of 15 ps. The shift paths, where a scan flop's output reaches the next flop's scan input over a few microns, took 3,004 hold buffers (2,425 BUFx2 and 579 BUFx4), 235.9 um2 or 9.2% of the cell area, against the target of 7%. Hold repair also stopped at its buffer limit (RSZ-0508). The bar on small cells covered the delay cells too (``HB1xp67`` to ``HB4xp67``), which give a hold fix in a tenth of the area of a BUFx2 chain.

Run B barred the small cells by family only (``flow/common.mk``, ``SMALL_CELLS``) so that the delay cells became free, and pinned the port buffers to BUFx2. It took 2,631 hold buffers, mostly ``HB1xp67``, about 6.5% of the area. Run C also lowered the hold margin from 15 to 8 ps, since run A had ended 10.4 ps above the limit at FF. That left 1,160 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run C (current)
   * - Hold buffers
     - 3,004 (BUFx2, BUFx4)
     - 1,160 (1,006 HB1, 54 HB2, 70 HB3, 30 HB4)
   * - Hold-buffer area
     - 235.9 um2, 9.2%
     - 71.8 um2, 3.0%
   * - Placed cells (taps apart)
     - 15,812
     - 14,089
   * - Cell area (um2)
     - 2,573.5
     - 2,393.4
   * - Utilization (signoff)
     - 76.1%
     - 72.0%
   * - Setup slack, SS (ps)
     - +106.9
     - +78.9
   * - Hold slack, FF (ps)
     - +10.4
     - +6.8
   * - Clock skew, latency at SS (ps)
     - 18.4, 157
     - 14.2, 151
   * - Power, TT (mW)
     - 11.37 (whole run)
     - 13.20 (from start to last result)
   * - Static IR drop
     - 0.45%
     - 0.38% (2.6 mV)
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Run C is the current tile. Its whole sign-off run (``signoff run signoff/wre_tile.toml -j 6 --record``) passed 28 checks, with frozen, antenna, rebuilt, levels, faults and record not applicable::

   PASS  slack        36 of 36 items passed, 65 s
   PASS  routing      6 of 6 items passed, 100 s
   SIGNOFF PASS wre_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The outline followed the synthesized area, as the floorplan sizes it: die 71.604 x 55.080 um, core 69.444 x 52.920 um. The setup slack fell from +106.9 to +78.9 ps because the delay cells sit in paths that also carry functional data. The worst setup path is still the lanes' 48-bit accumulate.

The hold slack of +6.8 ps leaves only a little of the 4 to 6 ps by which hold inside a block can read worse in flat timing than alone. Flat timing of the first routed top (doc/checks.rst) read the tiles' worst hold at +7.3 ps, 0.5 ps better than alone, and their worst setup at +75.0 ps, 3.9 ps below the tile's own run.

That run's mutants caught 90% of the mutants (95% of the control mutants), with four survivors: ``port_change.sv`` line 49 (magnitude bit 26), ``round_sat.sv`` line 29 (saturation value inverted), ``port_change.sv`` line 22 (``last_exchange[2]`` stuck at 1) and ``lane.sv`` line 65 (reset stuck at 0 in the clock gate's enable).

The same layout was signed off again after the testbench gained tests for those mutants and a way to configure the engine with ``pclk`` at 100 MHz, which the top's power check asks of the workload. Power is now counted only from the engine's first start to its last result (``compute_start_ns`` to ``compute_end_ns``), so the configuration over APB no longer dilutes it. That run also passed all 28 checks::

   PASS  power        3 of 3 items passed, 645 s
   PASS  mutants      2 of 2 items passed, 819 s
   SIGNOFF PASS wre_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its power is 13.20 mW (11.37 mW over the whole run before), the drop 0.38%, and the mutants run caught every mutant of its draw (100%, control 100%). Lines are covered to 100% and branches to 98.1%.
