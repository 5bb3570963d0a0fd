Chip integration
================

The engine is delivered as one hard macro (``wre_engine``) with twelve solver tiles inside it, and the chip places it four times. Its static IR drop is signed off on the assumption that the chip feeds it from bumps placed directly over it, as described below. Ports, registers and timing are given in doc/interface.rst and doc/plan.rst.

Placing the macro
-----------------

The macro is 334.476 x 278.910 um. You can place it in the orientations R0, MX, MY and R180, which keep M8 across and M9 upright. Turned by 90 degrees its straps would run against the chip's layer directions. A mirrored copy swaps the edges of its pins and the order of ``VDD`` and ``VSS`` straps, so the bump rules below then apply mirrored.

.. list-table:: Pins by edge (R0)
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Span from the south-west corner (um)
     - Least pitch (um)
   * - west
     - ``src_valid``, ``src_data``, ``src_ready`` (66)
     - M4
     - 133.452 to 142.860, upward
     - 0.096
   * - east
     - ``res_valid``, ``res_data``, ``res_ready`` (66)
     - M4
     - 133.452 to 139.692, upward
     - 0.096
   * - south
     - APB, ``clk``, ``pclk``, ``rst_n``, ``presetn``, ``scan_en``, ``scan_in``, ``scan_out`` (286)
     - M5
     - 89.676 to 244.716, across
     - 0.096

The stream pins sit in the mouths of the middle channels, so the chip's stream logic belongs beside the west and east edges at mid-height. The supply pins are the M8 and M9 straps (Supply grid).

Keep-out
--------

The 40 x 40 um keep-out from (110.400, 78.435) to (150.400, 118.435) um, 36.8 um west and 41.0 um south of the macro's centre, holds no cells and no wires on M1 to M7. It is left for the die's process monitor and thermal sensor, and it stands where the engine runs hottest by power density (doc/plan.rst, Keep-out). Place the monitor and the sensor inside it as cells or small macros of the chip. Supply them from the macro's M8 and M9 straps, which pass over the keep-out, through vias down to your own rails inside it. Wire their signals on M8 and M9 to the macro's edge, since M1 to M7 around the keep-out belong to the macro, or bring them down through the keep-out itself. The macro has no port for them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Notes
   * - ``clk``
     - 1.11 GHz (900.9 ps) in function, 100 MHz in scan shift
     - sign-off's mean arrival at the port registers of the routed top is 360 ps at SS, 268 ps at TT and 216 ps at FF in release 1.1; in release 1.0 it was 359, 268 and 217 ps, with 337 to 374 ps from the pin to the flip-flops at SS and 205 to 227 ps at FF
   * - ``pclk``
     - 100 MHz in function and in scan shift
     - asynchronous to ``clk``; about 100 ps of insertion delay at SS and 58 ps at FF

Both resets are active low and assert asynchronously. Each must be held low for at least 30 ns (three ``pclk`` periods) with both clocks running, and can then be released at any time, because it is synchronized inside the macro. Release both before the first APB access. The effect of each reset alone is given in doc/interface.rst, Clocks and resets.

Scan
----

The macro has 99 scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, shifted with ``scan_en`` high and both clocks driven by one 100 MHz shift clock. Every scan flop has only an inverting output, so a chain returns its input inverted once per flop and once per inverter on its way (tests/gate/README.rst).

.. list-table::
   :header-rows: 1

   * - Chains
     - Flip-flops
     - Length
   * - 0
     - the APB domain (``pclk``)
     - 136
   * - 1 to 14
     - the top's ``clk`` domain
     - 471 or 472 in release 1.1; in release 1.2 chains 6 to 12 hold 477, 486, 479, 474, 473, 485 and 477
   * - 15 + 7 t + k
     - chain k of tile t (k = 0 to 6, t = 0 to 11)
     - 474 or 475

Port budgets
------------

The budgets below are the share of the period that the macro leaves to the chip, outside the macro, counted from the clock at the macro's registers. views/wre_engine.func.sdc and views/wre_engine.shift.sdc give them as numbers against the clock ports, with the insertion delays that they assume.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (max)
     - Output delay (max)
   * - ``src_valid``, ``src_data``, ``src_ready``
     - ``clk``
     - 405.4 ps (45%)
     - 405.4 ps (45%)
   * - ``res_valid``, ``res_data``, ``res_ready``
     - ``clk``
     - 360.4 ps (40%)
     - 360.4 ps (40%)
   * - APB
     - ``pclk``
     - 5 ns (50%)
     - 5 ns (50%)
   * - ``scan_in``, ``scan_out`` (chain 0 on ``pclk``)
     - ``clk``
     - 450.5 ps (50%)
     - 450.5 ps (50%)
   * - ``rst_n``, ``presetn``
     - none
     - within 900 ps of the synchronizers
     -

Every minimum delay is 0, so the chip must not deliver an input before the clock edge at the macro's registers.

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

These figures stand in ``[power.macro_mw]`` of each level's limits. Note that sign-off adds them to the power that the kit's view of the memory states at the workload's activity. That view charges 1.345 pJ on every edge of each clock pin, so each memory's clock passes a clock gate enabled only in the cycles that access it (doc/plan.rst, Clocks and resets). With the gates, the views add 0.26 mW for the 64x64, 0.55 mW for each 256x64, 0.23 mW for the 128x64 and 0.14 mW for the 64x28. Release 1.0 ran the memory clocks in every cycle, and the views added 3.1 to 6.1 mW to each memory.

A compiled memory that replaces a stand-in normally spends little clock power while it is not enabled, so with it the gates save much less than the 84 mW an engine that they save with the stand-ins (runs/wre_power_r02_memory_gates.rst). They do no harm there. If you add a memory test collar on the chip, its accesses must drive the gate's enable as well (``ren_in`` and ``wen_in`` of the tile's memory, ``ce_in`` of the others), or the memory gets no clock in test. The paths through the memories must then be timed again with the compiled memory's views.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Feed
     - Power at TT (mW)
     - Worst ``VDD`` drop
     - Worst ``VSS`` drop
     - Share
   * - tile
     - its M6 pins
     - 7.26
     - 0.112% (0.78 mV)
     - 0.105% (0.74 mV)
     - 1%
   * - top, twelve tiles included
     - 48 bumps
     - 110.8
     - 0.768% (5.38 mV)
     - 0.732% (5.13 mV)
     - 2%

Both come from the whole sign-off runs of release 1.1's routed levels, with power taken at the typical corner from the engine's first start to its last result in the workload run (runs/wre_power_r02_memory_gates.rst), and ``make ir-split`` adds them (doc/checks.rst). One engine draws 110.8 mW at TT while it computes, 87.2 mW of it in the twelve tiles and 14.0 mW in the top's memories. The top's worst ``VDD`` point is the supply pins of ``g_tile[6]`` and its worst ``VSS`` point those of ``g_tile[3]``. Where both levels add, at a tile's cells, the macro drops at most 0.880% on ``VDD`` and 0.838% on ``VSS``. Of the 3% a rail, the chip therefore has 2.120% (14.84 mV) on ``VDD`` and 2.162% (15.13 mV) on ``VSS`` left for its own grid and package up to the bumps. Release 1.0 drew 195.9 mW and dropped 1.764% and 1.904%.

Hand-off views
--------------

The engine is handed off as the views below, built from the routed top and tile by ``make handoff`` into ``build/handoff/``. The small views are committed in views/ as well. Each begins with a line that names its generator and the routed layouts that it comes from (``final.def`` sha256 6d67a765 for the top and 43bf16df for the tile in the views of release 1.1).

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``wre_engine.gds``
     - the merged layout: the top, the routed tile and the kit's cells. The kit has no layout for its memories (``fakeram_256x64``, ``fakeram7_128x64``, ``fakeram7_64x28`` and the tile's ``fakeregfile_64x64``), so their cells are defined empty. You must replace them with the real memories' layouts.
   * - ``wre_engine.lef``
     - the abstract, 334.476 x 278.910 um. The 418 signal pins are the routed pin shapes, on M4 on the west and east edges and on M5 on the south edge. ``VDD`` and ``VSS`` have every strap of their rail on M8 and M9 as pin shapes. M1 to M7 are blocked over the whole die except over the 40 x 40 um keep-out, which stays open for the chip's process monitor and thermal sensor. M8 and M9 carry only the straps.
   * - ``wre_engine_ss.lib``, ``wre_engine_ff.lib``
     - timing models of the ``func`` mode at SS (0.63 V, 100 C) and FF, written from the top's and the tile's routed netlists with both levels' parasitics, one corner a session, without port drivers
   * - ``wre_engine.v``
     - the routed netlist of the tile, then that of the top, which instantiates it twelve times
   * - ``wre_engine.spef``, ``wre_tile.spef``
     - the routed extraction of each level. Read the tile's into each instance (``read_spef -path g_tile[N].u_tile``).
   * - ``wre_engine.func.sdc``, ``wre_engine.shift.sdc``
     - the constraints of each mode as the routed top evaluates them, in ps and fF, with every port budget given as a number against its clock port. They source no other file.

The keep-out and the pins are found in the routed top by query, so the views follow the floorplan when it changes.

Rebuilding
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - Does
   * - ``make handoff``
     - builds the views. The stage has a content key (the routed levels, the constraints, the scripts, the libraries and the tool versions), so it reruns only when one of them changes. It took about 7 minutes serially and under 2 minutes with ``-j4``, with at most 2 threads a tool.
   * - ``make handoff-commit``
     - copies the small views into views/. Run it after every change of the layout and commit the result.
   * - ``make handoff-check``
     - runs the checks below (6 minutes)
   * - ``make handoff-faults``
     - runs the checks on planted faults, after ``make handoff-check`` (3 minutes)

Sign-off's ``rebuilt`` check compares the committed views with those in ``build/handoff/`` (``[[rebuilt]]`` in signoff/wre_engine.toml), and its ``faults`` check plants three of the faults below.

Port budgets in the constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints count each port budget from the clock arrival at one register near the mean of the clock's tree. In the hand-off constraints that arrival is added to each input delay and taken off each output delay, so the budgets count from the clock port. The timer takes the late arrival for a ``-max`` delay and the early one for a ``-min`` delay. The ``-max`` values hold the arrivals at SS and the ``-min`` values those at FF, because setup is judged at SS and hold at FF. At the other corner you must shift each value by the difference of the arrivals. The file's header gives them, and for the views now committed they are:

.. list-table:: Clock arrival at the reference register (ps)
   :header-rows: 1

   * - Clock
     - SS late
     - SS early
     - FF late
     - FF early
   * - ``clk``
     - 381.864
     - 333.441
     - 228.457
     - 200.415
   * - ``pclk``
     - 100.111
     - 85.739
     - 57.030
     - 49.440

The source stream's input budget of 405.405 ps is therefore ``-max 787.269`` and ``-min 200.415``. The arrivals are stated as comments and are not given as ``set_clock_latency -source``, because a source latency moves the macro's registers by the same amount and cannot express an offset between the ports and the registers. The constraints end with ``set_propagated_clock``, because the numbers hold only with the macro's own trees.

The model writer can ask less than the flat timing at an input whose paths cross non-unate cells (``res_ready`` asked 6.5 ps less setup at SS in release 1.1). The hand-off build therefore times the flat macro and each written model with the same scripts as the model check, and raises every input setup or hold table that asks less than the flat figure by the difference (flow/handoff_model_calibrate.py). ``make handoff-check`` then compares the result with a flat run of its own. The models hold the derates of the flat timing in their setup and hold figures, and leave their clock-to-output arcs without it, so that the 5% derate of your constraints scales them as it scales any cell's delay. Their clock pins carry the tree's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``, which a timer with ideal clocks subtracts. The resets (``rst_n``, ``presetn``) appear as setup arcs against the clock of each domain that they release.

Scan shift
~~~~~~~~~~

The models are of the ``func`` mode only. They still hold the arcs of ``scan_in`` and ``scan_out``, which do not depend on the period and are the same in ``shift``. The one port that they leave out is ``scan_en``, which ``func`` holds at 0. Its figures in ``shift``, from models of that mode written from the same layouts and at zero slew, are:

.. list-table:: ``scan_en`` in shift (ps), the larger of rise and fall at the tables' first slew
   :header-rows: 1

   * - Against
     - Setup at SS
     - Hold at SS
     - Setup at FF
     - Hold at FF
   * - ``clk``
     - 1,931.6
     - 220.2
     - 1,058.6
     - 138.8
   * - ``pclk``
     - 494.8
     - -273.0
     - 275.6
     - -148.5

These figures come from shift-mode models that flow/handoff_model.tcl wrote, one corner a session, from the views of release 1.0 with ``wre_engine.shift.sdc`` in place of the ``func`` constraints. They were not written again for release 1.1, whose memory clock gates are open in shift. That run is not part of ``make handoff`` or ``make handoff-check``, so the figures are not checked against the flat timing. On an earlier layout the same comparison agreed within 0.4 ps.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Compares
     - Passes when
   * - LEF (scripts/check_lef.py)
     - the abstract, read into an empty database with the kit's technology LEF, with the routed top and the netlist's ports
     - the size equals the die, the signal pins equal the ports in name and direction and the routed pins in layer and shape, each on the die's edge; ``VDD`` and ``VSS`` hold every M8 and M9 strap of their rail; M1 to M7 are blocked over exactly the die outside the keep-out, and nothing above
   * - GDS (scripts/check_gds.py)
     - the layout with the netlist and the die
     - there is one top cell of the die's size, every placed cell is defined, every cell of the netlist is present, and only the kit's memories are empty (the check names them)
   * - netlist (scripts/check_netlist.tcl)
     - the netlist with the kit's cells, the memories' Liberty and LEF views and the tile's netlist
     - it links with no black box, every leaf cell has a Liberty cell and a LEF macro, and all twelve tiles are the tile's netlist
   * - models (scripts/check_models.py)
     - each model's setup, hold and clock-to-output figures, timed in a wrapper, with the flat timing of the routed macro at its corner, both under ``wre_engine.func.sdc``
     - no figure asks more than 2 ps or 1% less than the flat one, or 5 ps or 2% more, whichever is larger; no arc is missing or extra
   * - constraints (scripts/check_sdc.py)
     - the slack of the routed top under the project's and under the hand-off constraints, every port and path group, setup at SS and hold at FF
     - no slack grows by more than 0.01 ps or shrinks by more than 1 ps, and no path is lost or gained
   * - equivalence
     - each level's routed netlist with its RTL (``make LEVEL-routed-equiv``, tools/README.rst)
     - the proof ends equivalent

The reset ports are left out of the model comparison. Their bound is a ``set_max_delay -ignore_clock_latency``, which a model that counts from its clock pin cannot carry, so their figures are printed but not compared.

.. list-table:: Models against the flat timing, ``make handoff-check`` on the views of release 1.1 (ps)
   :header-rows: 1

   * - Figure
     - Arcs
     - Worst at SS, flat and model
     - Largest gap at SS
     - Worst at FF, flat and model
     - Largest gap at FF
   * - setup
     - 214
     - 48.01 and 48.02
     - +0.05 (``scan_in[16]``)
     - 16.63 and 16.64
     - -0.06 (``scan_in[34]``)
   * - hold
     - 214
     - 279.88 and 279.90
     - -0.67 (``src_valid``)
     - 172.99 and 173.00
     - -1.99 (``src_valid``)
   * - clock-to-output, late
     - 199
     - 721.46 and 721.62
     - -0.65 (``res_data[0]``)
     - 426.04 and 426.44
     - -0.40 (``scan_out[17]``)
   * - clock-to-output, early
     - 199
     - 156.75 and 156.70
     - +0.71 (``res_data[37]``)
     - 87.95 and 87.93
     - +0.36 (``res_data[30]``)

A gap is the flat figure minus the model's. The hand-off constraints gave the same slack as the project's within 0.001 ps in both modes. These figures come from ``make handoff-check`` at commit d363634 on the views of the routed top ``final.def`` sha256 6d67a765. Before the models' input checks were raised to the flat timing, ``res_ready`` asked 6.53 ps less setup than the flat timing at SS and 3.87 ps less at FF, and the check failed there.

.. list-table:: Planted faults (``make handoff-faults``), each seen to fail
   :header-rows: 1

   * - Check
     - Faults
   * - LEF
     - pin ``src_valid`` dropped, width 0.054 um too large, an M4 obstruction over the keep-out, ``VDD`` without its M8 straps
   * - GDS
     - a placed cell left undefined, a cell emptied
   * - netlist
     - a cell that no library has, the tile's netlist left out (both exit 2)
   * - models
     - the setup arc of ``src_data[5]`` removed from the SS model, the late clock-to-output of ``res_valid`` shortened by 10% in the FF model
   * - constraints
     - the source stream's input budget 20 ps short, the case analysis on ``scan_en`` dropped
   * - equivalence
     - one AND gate of the routed tile turned into an OR gate (``make wre_tile-routed-equiv-fault``)

Release 1.2
-----------

Release 1.2 is release 1.1's macro with the register ``UNCONVERGED`` (0x001C, doc/interface.rst) added by a functional ECO. The outline, the pins and their order, the supply straps, the keep-out and every placed cell of release 1.1 stay where they were, so a chip floorplan of release 1.1 takes it unchanged. What changes for you is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - register map
     - 0x001C is no register, and an access to it ends with ``apb_pslverr``
     - ``UNCONVERGED`` at 0x001C, R/W1C, cleared by the compute reset; 0x0020 is the first invalid address
   * - scan chains 6 to 12 (top, ``clk``)
     - 471 or 472 flip-flops
     - 477, 486, 479, 474, 473, 485 and 477; chains 6, 10, 11 and 12 hold an odd number of new flops, so their output's polarity inverts against release 1.1
   * - cells at the top
     - 49,177
     - 49,409 (357 added, 125 removed)
   * - power at TT, computing
     - 110.84 mW
     - 110.93 mW
   * - static IR drop at the top
     - 0.768%
     - 0.768%
   * - setup at SS, hold at FF (top)
     - +77.5 ps, +5.35 ps
     - +77.1 ps, +5.35 ps
   * - mean ``clk`` arrival at the port registers
     - 360, 268 and 216 ps at SS, TT and FF
     - unchanged
   * - hand-off views
     - views/, from ``final.def`` sha256 6d67a765
     - views/1.2/, from ``final.def`` sha256 23ebb261, built by ``make handoff-eco`` into ``build/handoff_eco/``

The abstract's pins are those of release 1.1, shape for shape (``make handoff-eco-pins``), and ``make handoff-eco-check`` runs every check of the views above on release 1.2's. The figures come from run wre_engine_eco_r02 (runs/wre_engine_eco_r02_signoff.rst). Its model comparison, on the views of release 1.2:

.. list-table:: Models against the flat timing, ``make handoff-eco-check`` on the views of release 1.2 (ps)
   :header-rows: 1

   * - Figure
     - Arcs
     - Worst at SS, flat and model
     - Largest gap at SS
     - Worst at FF, flat and model
     - Largest gap at FF
   * - setup
     - 214
     - 47.12 and 47.13
     - +0.05 (``scan_in[72]``)
     - 16.13 and 16.13
     - -0.06 (``scan_in[34]``)
   * - hold
     - 214
     - 280.86 and 280.88
     - -0.67 (``src_valid``)
     - 173.55 and 173.56
     - -1.99 (``src_valid``)
   * - clock-to-output, late
     - 199
     - 722.45 and 722.61
     - -0.64 (``res_data[0]``)
     - 426.20 and 426.60
     - -0.40 (``scan_out[17]``)
   * - clock-to-output, early
     - 199
     - 156.75 and 156.70
     - +0.71 (``res_data[37]``)
     - 87.95 and 87.93
     - +0.36 (``res_data[30]``)

Release 1.3
-----------

Release 1.3 is release 1.2's engine closed at 1.25 GHz. It keeps release 1.2's outline, pins, pin order, supply straps and keep-out, so a chip floorplan of release 1.2 takes it unchanged, and its register map and behaviour are release 1.2's. The cells inside are laid out anew, so everything that comes from the layout changes. What changes for you is listed below.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.3
   * - ``clk`` in function
     - 1.11 GHz (900.9 ps), 27.03 ps setup uncertainty
     - 1.25 GHz (800 ps), 24 ps setup uncertainty; scan shift stays at 100 MHz
   * - compute port budgets
     - source stream 405.4 ps, result stream 360.4 ps, scan ports 450.5 ps
     - 360, 320 and 400 ps, the same shares of the period; APB unchanged at 5,000 ps
   * - bounds between ``clk`` and ``pclk`` and from the resets
     - 900 ps
     - 800 ps
   * - mean ``clk`` arrival at the port registers
     - 360 ps at SS and 216 ps at FF
     - 361 ps at SS and 216 ps at FF
   * - scan chains 1 to 14 (top, ``clk``)
     - 471 to 486 flip-flops
     - 475 or 476; chains 2, 3, 5, 9, 11 and 13 invert their output's polarity against release 1.2 (``make GRADE=g1250 gate`` lists each chain's length and parity)
   * - scan chains inside the tiles (15 to 98)
     - 474 or 475
     - unchanged in length and polarity
   * - cells at the top
     - 49,409
     - 51,169
   * - power at TT, computing
     - 110.93 mW
     - 122.10 mW, for the same work in less time
   * - setup at SS, hold at FF (top)
     - +77.1 ps, +5.35 ps
     - +43.2 ps, +7.6 ps
   * - hand-off views
     - views/1.2/, from ``final.def`` sha256 23ebb261
     - views/1.3/, from ``final.def`` sha256 a297375d and tile 9ab4b5c6, built by ``make GRADE=g1250 handoff`` into ``build/g1250/handoff/``

The abstract's pins are those of release 1.2, shape for shape (``python3 tests/lef_pins_equal.py views/1.2/wre_engine.lef views/1.3/wre_engine.lef``). ``make GRADE=g1250 handoff-check`` runs every check of the views above on release 1.3's, and its model comparison gives:

.. list-table:: Models against the flat timing, ``make GRADE=g1250 handoff-check`` on the views of release 1.3 (ps)
   :header-rows: 1

   * - Figure
     - Arcs
     - Worst at SS, flat and model
     - Largest gap at SS
     - Worst at FF, flat and model
     - Largest gap at FF
   * - setup
     - 214
     - 56.02 and 56.04
     - -0.05 (``apb_pwdata[8]``)
     - 23.78 and 23.79
     - -0.06 (``apb_pwdata[6]``)
   * - hold
     - 214
     - 265.25 and 265.33
     - -0.25 (``src_data[57]``)
     - 160.33 and 160.40
     - -0.15 (``src_data[55]``)
   * - clock-to-output, late
     - 199
     - 655.10 and 655.54
     - -0.64 (``res_data[21]``)
     - 398.70 and 398.97
     - -0.40 (``scan_out[18]``)
   * - clock-to-output, early
     - 199
     - 160.41 and 160.34
     - +0.69 (``scan_out[42]``)
     - 89.89 and 89.86
     - +0.28 (``res_data[5]``)

The model's hold check at ``res_ready`` asked 10.97 ps more at SS than the flat timing, more than the check allows, and is set to the flat figure like the checks that ask less (flow/handoff_model_calibrate.py). The figures come from runs wre_engine_g1250_signoff and wre_g1250_flat (runs/wre_g1250_closure.rst).

Release 1.4
-----------

Release 1.4 is release 1.3 with ``ITER_CYCLES`` counting the last iteration before the engine waits for source words or stops. A committed iteration reads 1,261 cycles at three lanes whether or not another follows, where releases 1.2 and 1.3 read 0 after one window of one iteration (doc/interface.rst, Throughput). Nothing else in the register map or the behaviour changes. The tile is release 1.3's, and the top is laid out anew in the same outline with the same pins, pin order, supply straps and keep-out, so a chip floorplan of release 1.2 or 1.3 takes it unchanged. It is signed off at 1.25 GHz and at 1.11 GHz, so it replaces release 1.2 as well as release 1.3.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.4
   * - ``clk`` in function
     - 1.25 GHz
     - 1.25 GHz or 1.11 GHz, each with its own constraint views
   * - ``ITER_CYCLES`` after the last iteration before a wait or a stop
     - that iteration left out (0 after one window of one iteration)
     - counted, 1,261 cycles for a committed iteration
   * - mean ``clk`` arrival at the port registers
     - 361 ps at SS and 216 ps at FF
     - 374 ps at SS and 228 ps at FF
   * - scan chains 1 to 14 (top, ``clk``)
     - 475 or 476 flip-flops
     - 475 or 476 flip-flops; chains 4, 7, 11 and 14 hold 476 and pass a bit through unchanged, the others invert it (``make GRADE=g1250 gate`` lists each chain)
   * - cells at the top
     - 51,169
     - 51,928
   * - power at TT, computing
     - 122.10 mW
     - 122.28 mW at 1.25 GHz, 113.22 mW at 1.11 GHz
   * - setup at SS, hold at FF (top)
     - +43.2 ps, +7.6 ps
     - +28.3 ps, +5.1 ps at 1.25 GHz; +97.7 ps, +5.1 ps at 1.11 GHz
   * - hand-off views
     - views/1.3/, from ``final.def`` sha256 a297375d and tile 9ab4b5c6
     - views/1.4/, from ``final.def`` sha256 18d1f70f and tile 9ab4b5c6, built by ``make GRADE=g1250 handoff`` into ``build/g1250/handoff/``; for 1.11 GHz, the constraints in views/1.4/base/ (``make GRADE=g1250 base-handoff-sdc``) with the other views of views/1.4/

The Liberty models hold the macro's arcs, which do not depend on the clock's period, so they serve at both clocks. The constraint views count the port budgets from the routed layout's clock arrivals, so at 1.11 GHz use those of views/1.4/base/, whose budgets are release 1.2's shares of the 900.9 ps period. The abstract's pins are those of release 1.2, shape for shape (``make GRADE=g1250 handoff-pins``). ``make GRADE=g1250 handoff-check`` runs every check of the views on release 1.4's, and its model comparison gives:

.. list-table:: Models against the flat timing, ``make GRADE=g1250 handoff-check`` on the views of release 1.4 (ps)
   :header-rows: 1

   * - Figure
     - Arcs
     - Worst at SS, flat and model
     - Largest gap at SS
     - Worst at FF, flat and model
     - Largest gap at FF
   * - setup
     - 214
     - 59.36 and 59.40
     - -0.11 (``src_data[41]``)
     - 23.65 and 23.64
     - -0.07 (``scan_in[11]``)
   * - hold
     - 214
     - 306.10 and 306.10
     - -4.83 (``res_ready``)
     - 189.33 and 189.38
     - -0.96 (``res_ready``)
   * - clock-to-output, late
     - 199
     - 711.87 and 711.98
     - -0.66 (``scan_out[21]``)
     - 429.36 and 429.64
     - -0.41 (``scan_out[32]``)
   * - clock-to-output, early
     - 199
     - 161.70 and 161.64
     - +0.69 (``res_data[19]``)
     - 90.97 and 90.98
     - +0.34 (``scan_out[25]``)

The figures come from runs wre_engine_g1250_r14 and the hand-off build of release 1.4 (runs/wre_r14_last_iteration.rst).
