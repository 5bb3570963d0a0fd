Top power density and the keep-out
==================================

The keep-out holds the die's process monitor and thermal sensor, which belong where the array runs hottest. Its place was checked against the power density of the top's power runs. The first power run (run A of runs/wre_engine_r04_routed.rst, measured on a copy of the working tree whose testbench configured the engine at 100 MHz, with each tile at 11.37 mW) and the run of its later layout (run E, with each tile at 13.2 mW) gave the same picture. The re-closed top is rated at the end.

``scripts/power_density.py`` places the instance power of a top run and of the tile's own run (``power/instances.tsv`` of each) on both DEFs in 1 um bins, checks that the map's total equals each run's figure, and rates each 40 x 40 um position by the power of the 120 um square around it. The kit's memory views add 3.1 to 6.1 mW to each memory's specified figure in sign-off's power, so the map was also made with each memory at its specified figure alone (``--memories-at-spec``). For run E the commands were::

   python3 scripts/power_density.py --top-run build/signoff/wre_engine --tile-run build/signoff/wre_tile \
     --top-def build/wre_engine/final.def --tile-def build/wre_tile/final.def \
     --lef $FLOW_HOME/platforms/asap7/lef/{asap7sc7p5t_28_L_1x_220121a,asap7sc7p5t_28_SL_1x_220121a,fakeram_256x64,fakeram7_128x64,fakeram7_64x28,fakeregfile_64x64}.lef \
       build/wre_tile/views/wre_tile.lef \
     --macro-mw signoff/wre_engine.limits.toml signoff/wre_tile.limits.toml \
     --candidate 105.5,152.7 --candidate 105.5,85.8 --png MAP.png [--memories-at-spec]

.. list-table:: Run E
   :header-rows: 1

   * - Figure
     - Sign-off's power
     - Memories at their specified figure
   * - total, mean density
     - 195.8 mW, 2.10 W/mm2
     - 106.9 mW, 1.15 W/mm2
   * - hottest 40 um window
     - (67, 79) to (107, 119), 8.81 W/mm2
     - the same, 3.17 W/mm2
   * - warmest 120 um square, its centre window
     - (108, 77) to (148, 117), 3.93 W/mm2
     - (108, 54) to (148, 94), 1.75 W/mm2
   * - warmest position clear of macros
     - (108, 121) to (148, 161), 87 um from the keep-out's centre
     - the same
   * - keep-out, (188.9, 152.7) to (228.9, 192.7)
     - 1.54 W/mm2, 39% of the warmest, above 55% of the clear positions
     - 0.76 W/mm2, 43% of the warmest, above 33% of the clear positions
   * - keep-out centred in the north-west hub slot
     - 66% of the warmest
     - 65% of the warmest
   * - keep-out centred in the south-west hub slot
     - 94% of the warmest
     - 88% of the warmest

The hottest region is the west half of the hub: the three source memories, the waveform memory of ``g_tile[10]`` beside them, and the top's logic between them. The keep-out stands in the north-east hub slot, where the top has little logic, and its surroundings rate below half of the warmest. The plan's place is therefore not confirmed by power density. The south-west hub slot is the warmest, but two source memories stand there, and the warmest position clear of macros lies in the mouth of the west channel, which the source stream uses. The hub was therefore arranged again around a keep-out in the south-west slot (runs/wre_engine_r05_keepout.rst).

The re-closed top
-----------------

On the routed top of run r06 (runs/wre_engine_r06_signoff.rst), with the instance power of its own sign-off run and of the tile's, ``make keepout-rating`` gives:

.. list-table:: Run r06
   :header-rows: 1

   * - Figure
     - Sign-off's power
     - Memories at their specified figure
   * - total, mean density
     - 195.9 mW, 2.10 W/mm2
     - 107.0 mW, 1.15 W/mm2
   * - hottest 40 um window
     - (143, 26) to (183, 66), 10.85 W/mm2, over the waveform memories of tiles 8 and 9
     - (67, 79) to (107, 119), 3.22 W/mm2, beside the source memories
   * - warmest 120 um square, its centre window
     - (108, 77) to (148, 117), 4.44 W/mm2, 3 um from the keep-out's centre
     - the same, 1.72 W/mm2
   * - keep-out, (110.4, 78.4) to (150.4, 118.4)
     - 4.16 W/mm2, 93.7% of the warmest, at or above 99.3% of the positions clear of macros
     - 1.66 W/mm2, 96.5% of the warmest, at or above 99.2% of them

doc/images/wre_engine_power_density.png is the map with sign-off's power (left: density over 10 um, right: over 120 um; cyan the keep-out, magenta the hottest window, green the warmest position). The check writes it to ``build/checks/power_density.png``. The warmest 120 um square now lies on the keep-out, among the three source memories and the waveform memories of tiles 7, 8, 9 and 10.

Not checked
-----------

* The figures are power density, not temperature. No thermal analysis was run, and the 120 um square only stands in for heat spreading, which evens out the die far more than the map shows.
* The memories' power rests on stand-in views, and in each tile the waveform memory draws most of the power (8.1 mW of 13.2 mW with the kit's view).
