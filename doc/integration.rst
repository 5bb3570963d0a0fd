Chip integration
================

The engine is delivered as one hard macro (``wre_engine``) with twelve solver tiles inside it, and the chip places it four times. Its static IR drop is signed off on the assumption that the chip feeds it from bumps placed directly over it, as described below. Ports, registers and timing are given in doc/interface.rst and doc/plan.rst.

Supply grid
-----------

The macro has one supply pair, ``VDD`` and ``VSS``, at the kit's 0.7 V. Its supply pins are the straps of its top grid on M9. The two upper layers are the same over the whole outline and run to its edges:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a pair (um)
     - First ``VSS`` and ``VDD`` centres from the west or south edge (um)
   * - M9
     - upright
     - 1.6
     - 10.8
     - 11.156 and 13.756
   * - M8
     - across
     - 1.6
     - 10.8
     - 10.130 and 12.730

Each pair is a ``VSS`` strap and a ``VDD`` strap 2.6 um apart, centre to centre. Below M8 the top's M7 straps drop onto the tiles' M6 supply pins and onto the rails of the channels, and the memories are fed from M5 and M6 straps of their own at 1.08 um.

Bumps
-----

You must place power bumps over the macro as follows:

* A square array at 43.2 um (four strap pairs) in both directions, 8 columns by 6 rows over the outline.
* ``VDD`` and ``VSS`` alternate in both directions, with ``VDD`` at the south-west corner. The nearest bump of the same rail is then 61.1 um away on the diagonal.
* The columns are centred on strap pairs, at 12.456 um plus a multiple of 43.2 um from the macro's west edge. The chip's bump grid therefore fixes the macro's position across, to a multiple of the 10.8 um strap pitch.
* Each pad is 20 um wide and lands on the M9 strap of its own rail that passes under it, over the pad's full width.

The rows may sit at any height, because the M9 straps run the whole height of the macro. Six rows fit, and sign-off took them centred on the outline. Bumps outside the outline feed the chip's own grid and are not counted.

How sign-off models the bumps
-----------------------------

``scripts/bump_sources.py`` reads the M9 straps from the routed DEF, lays out the array above, and puts a feed point every 2 um along the strap under each pad (11 a pad, 528 in all). Sign-off holds each point at the supply voltage over a square as wide as the strap. The points stand in the ``[power]`` table of signoff/wre_engine.toml, between two marker lines that the script rewrites. Rerun it after any change of the top's outline or upper grid::

   python3 scripts/bump_sources.py build/wre_engine/final.def --update signoff/wre_engine.toml

The script fails and leaves the configuration unchanged if the straps are missing, unevenly spaced or of different pitches on the two rails, or if a pad lands on no strap of its rail.

The tile is judged on its own and fed over the whole length of its M6 supply pins, which is sign-off's default for a block.

Drop budget
-----------

The static drop of 3% a rail is shared between the levels, because their drops add. The tile may drop 1% (7 mV) from its pins to its cells, and the top 2% (14 mV) from the bumps to the tiles' pins and to its own cells. Sign-off computes the drop at the typical corner, with the power of the bench's workload on the routed netlist.

Memory power
------------

The memories are stand-ins without a power model of their own, so the specification gives the power that IR analysis takes for each:

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Level
     - Copies
     - Power for IR (mW each)
   * - interface waveforms, 64x64 two-port
     - ``fakeregfile_64x64``
     - tile
     - 12
     - 2
   * - source samples, 256x64
     - ``fakeram_256x64``
     - top
     - 3
     - 3
   * - window-start state, 128x64
     - ``fakeram7_128x64``
     - top
     - 1
     - 2
   * - coupling list and thresholds, 64x28
     - ``fakeram7_64x28``
     - top
     - 1
     - 1

These figures stand in ``[power.macro_mw]`` of each level's limits. Note that sign-off adds them to the power that the kit's view of the memory states at the workload's activity, which is 6.1 mW for the 64x64 and 3.1 mW for each of the others. The memories therefore draw 3.1 to 6.1 mW more in the analysis than the specification gives, and the drop near them is pessimistic.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Feed
     - Power (mW)
     - Worst ``VDD`` drop
     - Worst ``VSS`` drop
     - Share
   * - tile
     - its M6 pins
     - 13.2
     - 0.376% (2.63 mV)
     - 0.355% (2.49 mV)
     - 1%
   * - top
     - 48 bumps
     - 195.8
     - 1.39% (9.72 mV)
     - 1.56% (10.9 mV)
     - 2%

Both come from the whole sign-off runs of the routed levels, with power taken at the typical corner from the engine's first start to its last result in the workload run (runs/wre_tile_r05_routed.rst and runs/wre_engine_r04_routed.rst). The top's worst ``VDD`` point is a tile's supply pins (``g_tile[6]``) and its worst ``VSS`` point the 64x28 coupling memory. Where both levels add, at a tile's cells, the drop stays under 1.8% of the rail, inside the 3% that the chip allows.
