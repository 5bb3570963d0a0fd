Engine plan
===========

The Volute-WRE engine is the waveform-relaxation network engine of a real-time power-electronics hardware-in-the-loop simulator. It is built as a hard macro in ASAP7 at 1.11 GHz and placed four times on the chip. Twelve identical solver tiles step the subnets of a torn network in lockstep, and a top level exchanges their interface waveforms and decides, window by window, whether the relaxation has converged. What is seen at the ports and registers is specified in doc/interface.rst. This document gives the structure, the clocking, the floorplan and the budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Holds
   * - tile
     - ``wre_tile``
     - 12
     - three multiply-accumulate lanes, the 24-entry register file, the 80-entry coefficient bank, one 64x64 waveform memory, the step sequencer and the port-change unit
   * - top
     - ``wre_engine``
     - 1
     - window sequencer, 24-port exchange crossbar, convergence check, source ingress with three 256x64 memories, result egress, window-start memory (128x64), coupling and threshold memory (64x28), APB slave and its clock crossing, reset synchronizers

The tile is hardened once and placed twelve times. The top sees it through its LEF and its SS and FF Liberty views. The number of lanes is the tile parameter ``LANES`` (1 to 3), which takes its value of 3 from the package ``wre_pkg``. The top never overrides it.

Clocks and resets
-----------------

``clk`` runs at 1.11 GHz (900.9 ps) and clocks everything but the APB slave. ``pclk`` runs at 100 MHz, asynchronous to ``clk``. In scan shift both run at 100 MHz. Setup uncertainty is 3% of the period (27.0 ps at 1.11 GHz) and hold uncertainty 10 ps, with 5% on-chip variation on cells and wires and 10% on the memories, which have a typical view only.

``rst_n`` and ``presetn`` assert asynchronously at the pin and are released through a two-flop synchronizer in their own domain. The synchronizers are the only flip-flops with an asynchronous reset and stay out of the scan chains. Every other flip-flop uses the synchronized reset as a synchronous reset, because the ASAP7 scan flip-flops have no asynchronous reset. The synchronized compute reset is pipelined to the tiles. Clock gates whose flip-flops have a reset OR the reset into their enable, so that those flip-flops see edges during reset. Gates of flip-flops without a reset (register file, coefficient bank, coupling and threshold copies) and the memories' clock gates have no reset term, so a compute reset leaves their contents alone.

Each level builds its own ``clk`` tree from BUFx12 buffers, timed on M5, where it is routed. Every memory's clock passes a clock gate of its own, enabled in the cycles that access the memory: the tile's two-port memory has one gate for its read clock and one for its write clock, and each top memory one gate on its chip enable. The tree builder treats the gates as sinks like the flip-flops and places them high in the tree, so the memories are clocked up to about 60 ps ahead of the flip-flops, which every path through them meets. A memory without a gate would be taken off the net before the tree is built and hung afterwards on a buffer of its own beside the leaf buffer of the nearest flip-flop, because the tree builder would otherwise give it a macro tree of its own, clocked far ahead of the flip-flops. At the top, the tiles' clock pins are balanced with the insertion delay that their Liberty views give (about 150 ps at SS inside the tile), so that a tile's flip-flops and the top's are clocked within a few picoseconds of each other. After the tree, the constraints are read again with the propagated clock, and setup and hold are repaired.

The APB slave crosses to ``clk`` with a four-phase request and acknowledge handshake through two-flop synchronizers. Address, data and direction are held while the request is high, and read data and error while the acknowledge is high. The ``pclk`` side holds its own copy of the compute reset, so that it refuses accesses and drops a pending request while the compute domain is in reset. Each reset must be low for at least 30 ns, three ``pclk`` periods: the ``pclk`` side clears its request at one of its edges while the compute reset is low, and the compute domain sees the cleared request before it leaves reset.

Tile
----

A step evaluates eight dot products of ten terms each, 80 multiply-accumulates (six state rows and two output rows). Each dot product runs on one lane against one coefficient per term. Lane ``l`` takes the rows ``l``, ``l + LANES``, ... of the order ``y0, y1, x0, ..., x5``, so the two output rows come first and the port change is known early in the step. The coefficient bank is split into one slice per lane holding that lane's rows.

.. list-table:: Lane pipeline
   :header-rows: 1

   * - Stage
     - Work
   * - R
     - register-file read (24:1 per read port, with bypass) and coefficient read
   * - M1
     - radix-4 Booth recoding of the 18-bit coefficient, nine partial products, compression to carry-save
   * - M2
     - 45-bit carry-propagate add
   * - A
     - 48-bit accumulate, one cycle
   * - S
     - round to nearest even, saturate to 27 bits, sticky flag
   * - W
     - register-file write

Read to dependent write is six cycles, within the seven that the architecture allows. A step takes ``10 ceil(8 / LANES) + 8`` cycles, plus one where two lanes share a write port:

Three lanes are used. They shorten the step from 48 to 39 cycles and the iteration with a restore from 1,574 to 1,286 cycles, which leaves 314 cycles of the 1,600-cycle budget instead of 26. The first synthesis gave 11,886 cells a tile with three lanes and 9,523 with two (runs/wre_tile_lanes.rst).

.. list-table:: Step length
   :header-rows: 1

   * - LANES
     - Dot products per lane
     - Step (cycles)
   * - 1
     - 8
     - 88
   * - 2
     - 4
     - 48
   * - 3
     - 3, 3, 2
     - 39

One lane misses the 48-cycle target, and two lanes meet it exactly. With three lanes, lane 2 runs one cycle behind lane 1 and shares its write port, and the step is 39 cycles. The state is double-buffered in the register file: step ``k`` reads bank ``k mod 2`` and writes bank ``(k + 1) mod 2``, and the inputs of step ``k + 1`` are loaded into the other input bank during step ``k``.

Top
---

The window sequencer keeps the tiles in lockstep. During step ``k`` it prefetches the inputs of step ``k + 1``: twelve source words, and one exchange read from every tile, whose 24 port values pass the crossbar by the coupling list and return to the tiles as interface inputs. The twelve port-change words of every step go to the convergence check, which keeps 24 sticky flags against the thresholds. After step 31 the OR of the flags decides between commit and restore.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget
     - Plan
   * - subnet step
     - 48 cycles
     - 39 cycles with three lanes (48 with two)
   * - iteration with restore or commit
     - 32 steps plus 64 cycles (1,600)
     - 1,248 cycles of steps plus 38 for a restore (1,286) or 13 for a commit (1,261)
   * - convergence decision
     - 10 cycles from the last flag to every tile
     - the change words of step 31 reach the check at cycle 19 of the step and the decision is taken at cycle 22; the sequencer sends its first command at once (the restore's exchange read or the commit), which every tile captures 7 cycles after the last change word (testbench, ``decision_cycles``)

Within a step, counted from the cycle in which the step command leaves the sequencer's register, the tiles capture the command two cycles later, the change words are captured at cycle 19, and the prefetch of the next step starts at cycle 24 (samples captured at cycles 28 to 31, exchanged interface words at 33). No save or drain read is issued in cycle 14, because its answer would meet the change word. A restore sends the 36 state words after step 31 has ended and starts step 0 of the next iteration 38 cycles later. A commit is sent to the tiles with the decision, so that each tile copies its step 31 outputs into its held values, which are final since the change word. The next window starts 13 cycles after step 31 ends, and the 48 save reads, which must follow the step's last state write, share the free link slots with the drain, ahead of it.

Floorplan
---------

The tile outline follows from the scanned netlist: 2,219 um2 of cells after the scan swap plus the memory with its halo (311 um2), at 66% of the free area and 1.3:1, give a die of 71.604 x 55.080 um and a core of 69.444 x 52.920 um, with a 1.08 um margin (flow/floorplan.py). The waveform memory sits flush with the south-east corner, its pins facing west, and all 180 signal pins are on the south edge on M5. Lanes 0 and 1 are placed west and east, lane 2 north, and the register file between them.

The top's slot grid is computed from the tile's LEF: four columns and four rows of tiles with channels of 11.916 um (across) and 11.880 um (upright), which give a tile grid of 322.164 x 255.960 um. The core takes the grid's width and the height that the 1.2:1 aspect ratio asks, rounded up to whole rows, 268.650 um, so the grid is centred with 6.345 um of core above and below it. With a 5 um margin the die is 334.476 x 278.910 um (1.199:1). Tiles in the north row and in the middle rows of the west and east columns face south, and those of the south row face north, so every tile's pins face a channel that leads into the hub. The hub is the free centre between the tiles, 179 x 146 um with its channels.

The hub is arranged along the data flow (flow/wre_engine/floorplan.py):

* The source stream enters at the mouth of the west middle channel. Two source memories stand on the west edge of the two west hub slots, one on each side of the mouth, with their pins facing west toward the channel that brings the stream, and the ingress logic is placed between them and the mouth. The third source memory stands north of the keep-out with its pins facing east, toward the crossbar.
* The window-start and coupling memories stand on the west edge of the south-east hub slot with their pins facing west, toward the sequencer, the crossbar and the convergence check, which placement puts around the die centre. On the routed top of run r05 A (runs/wre_engine_r05_keepout.rst) the cells of the window sequencer centre 25 um east and 42 um south of the die centre, and those of the convergence check 17 um east and 6 um north of it. The decision therefore leaves from the middle of the ring, and its longest route, to the far end of tile 9's pin edge, is about 260 um along the channels.
* The result egress lies east of the sequencer, toward the mouth of the east middle channel, where the result stream leaves.
* The APB, clock, reset and scan ports are on the south edge below the two middle tiles of the south row.

No memory is turned on its side, because the router found no access to the M4 pins of a turned one.

Keep-out
~~~~~~~~

The 40 x 40 um keep-out holds the die's process monitor and thermal sensor, which belong where the array runs hottest. It is blocked for cells and for M1 to M7, off the die centre, and stands in the south-west hub slot, east of the first source memory and on the slot's south edge: (110.400, 78.435) to (150.400, 118.435) um, 36.8 um west and 41.0 um south of the die centre. Around it stand the waveform memories of tile 10 (across the west channel), of tiles 8 and 9 (across the south channel), the three source memories, and the mirrored tile 7, whose waveform memory is turned toward the keep-out. Tile 7 is mirrored east to west, which keeps its pins on its north edge, toward the hub.

The rating that places it is power density, since no thermal analysis is run. Each 40 um position on a 1 um grid over the die is rated by the power in the 120 um square around it, as a stand-in for the spreading of heat in the die. Nothing outside the die counts, so a position near the edge is rated by the part of its square that lies on the die. The keep-out's square must hold at least 90% of the power of the warmest position's square, in two ways: with sign-off's power of both levels, and with each memory at its specified figure alone. The second rating is needed because the kit's memory views add 3 to 6 mW to each memory beyond its specified power, which weights the memories more than the chip will. 90% and not 100% is asked, because the warmest position can lie over a macro, where the sensor cannot stand, and because a few micrometres of shift change the rating by a few percent. Note that the keep-out's own square includes the keep-out, which draws no power, so the bar is stricter for it than for any other position: with uniform density it would rate 88.9%. ``make keepout-rating`` checks both ratings on the routed top (doc/checks.rst), and runs/wre_engine_r05_keepout.rst ranks the candidate hub plans.

Power
-----

The static IR-drop limit of 3% per rail is shared: 1% in the tile and 2% in the top, because the drops of the two levels add. For IR analysis the memories draw 2 mW per 64x64 and for the 128x64, 3 mW per 256x64 and 1 mW for the 64x28.

One engine draws 110.8 mW at TT on the power workload in release 1.1: 7.26 mW in each tile and 23.7 mW in the top's own cells and memories. 36 mW of it are the memories' fixed figures above, 2 mW in each tile and 12 mW at the top. Release 1.0 drew 195.9 mW, of which 86.6 mW went into the stand-in memories' clock pins, which the views charge on every edge. The memories' clock gates removed most of that (runs/wre_power_r01_breakdown.rst and runs/wre_power_r02_memory_gates.rst). What is left is mostly the flip-flops' clock pins and the clock trees (34 mW an engine) and the lanes' logic.

.. image:: images/wre_engine_upper_metals.png
   :width: 480
   :alt: M5 to M9 of the routed top

The picture shows M5 to M9 of the routed top, with M5 in crimson, M6 in cyan, M7 in pink, M8 in purple and M9 in olive green (the router's default layer colours, checked by drawing M5, M6 and M7 alone). It shows the M8 and M9 straps across the whole die, the M5 to M7 routes of the channels and the hub between the tiles, and the keep-out in the south-west hub slot, which no wire below M8 crosses.

The tile's grid ends on M6, whose straps are its supply pins. The top drops M7 straps onto them at 5.4 um, carries M5 to M7 over the hub and the channels, and spreads the supply on M8 and M9 straps of 1.6 um at 10.8 um a pair, a quarter of the bump pitch. The memories get M5 and M6 straps of their own at 1.08 um, because their thin M4 pins otherwise reached too few vias. The chip feeds the macro from bumps over it at 43.2 um, and that assumption is stated in doc/integration.rst.

Test
----

Full scan with clock gating, in two modes: ``func`` (``scan_en`` at 0 by case analysis) and ``shift`` (both clocks at 10 ns, ``scan_en`` a timed input). Chains hold at most 500 flip-flops of one clock and stay within one level: seven a tile and fifteen in the top, one of them on ``pclk``, 99 in all. The top has 6,715 ``clk`` flip-flops and 136 on ``pclk`` after synthesis, so it needs at least 14 chains on ``clk``. The top's scan ports wire straight to the chain ends. LVT is the base flavour. SLVT stays at or below 32% of the cells, and hold buffers under 7% of a tile's cell area.

RTL freeze
----------

The RTL is frozen at commit c8f69dd, the last change to rtl/ and models/ before the first routed pass, and both levels of that pass were built from it. After the freeze, an RTL change needs a reason from a report, a review or a failing test. Two changes have been made since: the commit sent with the convergence decision (7160fe3, from the review of the moved keep-out) and the memories' clock gates of release 1.1 (ccca231, from the power breakdown of release 1.0), each reviewed in doc/design_review.rst. The outlines of that pass, which the limits can now take up, are listed in runs/outlines.rst: the tile's die is 71.604 x 55.080 um with a 69.444 x 52.920 um core, and the top's die is 334.476 x 278.910 um with a 322.164 x 268.650 um core.

Release 1.2 changes the frozen design only by a functional ECO on release 1.1's routed top. Its reason is a request of the engine's users: a window committed at its iteration limit is flagged, but the ports that kept changing are not named, and tuning thresholds and coupling needs them. rtl/ stays as it is, and eco/rtl.patch adds ``UNCONVERGED``: the convergence check gives out its 24 per-port flags, the window sequencer keeps them at the decision in 24 flops, and the register block sets the register in the cycle in which it sets ``FLAGS[1]``. By the step timer's schedule the flags would still hold when the commit is reported, 8 cycles before the next window's iteration start clears them, but the captured copy keeps the register independent of that schedule. The ECO stage copies the changed logic from the patched RTL's synthesis onto the routed top beside the logic that it joins, without moving a start cell (eco/README.rst). The tile does not change.
