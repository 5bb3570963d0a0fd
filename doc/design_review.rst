Design review
=============

The plan was reviewed before any design work, by reading and arithmetic only, against the requirements: ordinary operation, limits, errors and mode changes, and the area, timing, pin and power budgets. A second reading of the plan later added five cases. Every case below held for the plan as first written, and the plan and the specification (doc/interface.rst) were corrected before the RTL was written. The last column names the testbench run or flow run that covers the case. Runs of the testbench are named by their plusargs (tb/README.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Window 0 reads interface values that nothing wrote. The first iteration took its inputs and its comparison values from waveform-memory entries that no iteration had written, so the commit decision went unknown in four-state and random-start simulation.
     - serious
     - Each port has a held value, written over APB with the initial state and replaced by y[31] at every commit. Iteration 1 uses the held values for the inputs and for the comparison.
     - all cases start from nonzero held values; gate-level runs from random starts (sign-off gatesim)
   * - A bank count that restarts at each window stalls the next window for a whole drain (1,536 + 385 cycles against 1,600).
     - serious
     - The waveform bank toggles at every iteration across windows and is cleared only by reset. Each window records its bank, and the drain interlock works per {bank, step} entry.
     - ``test=workload`` (two windows converged in their first iteration in a row, iteration length printed)
   * - ``src_ready`` and ``res_valid`` accept a transfer in the cycle in which ``rst_n`` falls, and the APB side acted on a request that the compute reset had dropped.
     - serious
     - Both outputs are ANDed after their registers with the reset synchronizer's output, which asserts at once. The ``pclk`` side holds its own copy of the compute reset, answers with ``apb_pslverr`` and drops the request.
     - reset runs with the edge early and late in the cycle
   * - Clock gates block the synchronous reset, so gated lanes keep random valid bits and sticky flags through reset.
     - serious
     - Every gate whose flops have a reset ORs the reset into its enable.
     - gate-level runs from random starts and from all ones; reset of a stopped engine after a saturating run
   * - The port change overflows a signed 27-bit value (-60.0 to +60.0 wraps to -8.0) and passes any threshold.
     - moderate
     - The change is an unsigned 27-bit magnitude saturated at 2^27 - 1, compared unsigned.
     - ``saturate`` case
   * - The single-port 64x28 memory cannot give 24 couplings and 24 thresholds every step.
     - moderate
     - Both are copied into clock-gated flops at start. The memory serves APB and the start copy.
     - ``reconfig`` case (changed between runs and read back)
   * - A stop after a commit loses the committed state and the last window's results.
     - moderate
     - The save and the drain start at the commit. A stop takes effect after the save, and the drain finishes while stopped.
     - ``restart`` case
   * - The stack of three source memories closes the west channel mouth.
     - moderate
     - One source memory stands on the west edge of each hub row, north and south of the mouth, and the third against the south edge of the south-west hub slot, pins toward the logic.
     - top floorplan and global route
   * - The tile outline leaves out the scan flops, leaving 0.080 um2 for each other cell.
     - moderate
     - The tile is sized from the scanned netlist, and the top's slot grid is computed from the tile's LEF.
     - tile synthesis and floorplan at 66%
   * - Holding ``scan_en`` at 1 in shift hides timing.
     - moderate
     - Case analysis on ``scan_en`` in ``func`` only. In ``shift`` it is a timed input at 50% of the shift clock.
     - sign-off ``sdc`` and ``constrained`` checks in both modes, hold in shift at FF
   * - The three-lane step count was wrong (35 instead of 39 cycles).
     - minor
     - A step is 10 ceil(8 / LANES) + 8 cycles, plus one where lanes share a write port.
     - tile unit bench at LANES = 3
   * - Scan ports cannot have a register beside the pin, and six chains a tile are too few.
     - minor
     - Scan data ports wire straight to chain ends. Chains follow the synthesized flop count (7 a tile and 15 in the top, 99 in all).
     - scan shift simulation through every chain

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A restart after a stop used stale held values. Only the 36 state words were saved at a commit, so the restarted window integrated against the held values first written over APB.
     - serious
     - Every commit saves the 12 held-value words with the 36 state words, and every start loads all 48. A stop takes effect after both.
     - ``restart_held`` case
   * - A short compute reset let a dropped APB write act after the reset, because the ``pclk`` side cleared its request only at its next edge.
     - serious
     - Both resets must be low for at least 30 ns (three ``pclk`` periods), so that the request is cleared before the compute domain leaves reset.
     - minimum-length reset runs, swept over every ``pclk`` cycle of an APB transfer
   * - A compute reset overwrote every coefficient. The coefficient bank had no reset, but its clock gates had the reset ORed into their enables, so it captured the load path during reset.
     - serious
     - Gates whose flops have no reset have no reset term. The specification lists what survives ``rst_n``: coefficients, the coupling and threshold memory and the window-start memory.
     - ``coef_keep`` case
   * - A stop never took effect while the engine waited for source words, since it acted only after the save that follows a commit.
     - moderate
     - A stop also takes effect at once while the engine waits for a window's source words.
     - stop while waiting for source words, and before the first window
   * - Header flags reported a good window as saturated or not converged: the saturation flag was sticky over iterations, and reaching the limit flagged non-convergence even when every port was below its threshold.
     - moderate
     - The header describes the committed iteration only. Saturation is cleared at each iteration start, and not converged is set only when a port exceeded its threshold. ``FLAGS`` keeps the cumulative bits.
     - ``saturate`` case; a window that converges at the limit

Review of the moved keep-out
----------------------------

Moving the keep-out into the south-west hub slot changed the architecture, so the plan was reviewed again by a reader who had no part in the change and got only the requirements and doc/plan.rst. The reader recomputed lengths, cycles and areas from the plan's coordinates, with 40 to 60 ps per 100 um of buffered wire at SS. The cases below are the faults reported, then the cases that held. Runs are named as in runs/runs.csv.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The convergence decision missed the 10 cycles. It reached the tiles only with the next command of the schedule: the commit left when step 31 ended, 22 cycles after the last change word.
     - serious
     - The window sequencer sends the commit one cycle after the decision, as it already sent the restore's exchange read. The tiles copy outputs that are final since the change word, and the save reads still follow the end of the step. Both outcomes now reach the last tile 7 cycles after the last change word.
     - testbench decision monitor, ``FIGURE decision_cycles`` bounded at 10 for both outcomes; planted faults ``commit_step_end`` and ``restore_prefetch_late`` (tb/README.rst)
   * - The two source memories beside the keep-out may not fit the space that the plan leaves (16.7 um across, 11.1 um upright).
     - moderate
     - None needed. The 256x64 memory is 16.72 x 42 um and fits the 16.72 um beside the keep-out exactly. The third one stands above the keep-out across the hub's middle band, which the top's wires cross on M5 to M7 above it.
     - routed top, layout check ``macros/memories`` and 0 router violations
   * - Tile 8's pins face the keep-out across the south channel, and the routes north pass a 23 um gap east of it.
     - moderate
     - None needed. The channel in front of the pins stays open on every layer, and the routes turn east or west in it.
     - global route of r05 A (42 gcell edges over the adjusted capacity, all with free tracks, against 58 in r04 E), 0 router violations, sign-off setup and hold
   * - The rating counts the keep-out's own empty square, so with uniform power density it rates 88.9% and fails.
     - moderate
     - Kept, because it errs toward failing: the bar is stricter for the keep-out than for any other position. Stated in doc/plan.rst, Keep-out.
     - ``make keepout-rating``
   * - A flat 120 um square ignores distance, so the rating can pass while the hottest 40 um spot lies elsewhere, and the mirrored tile 7 brings heat to the sensor instead of the sensor to the heat.
     - moderate
     - Not fixed: no thermal analysis is run, and the hottest 40 um windows are memories, where no sensor can stand. The mirror keeps tile 7's pins toward the hub and changes nothing else. Listed as a limit in doc/plan.rst and the README.
     - runs/wre_engine_r05_keepout.rst (candidate D without the mirror)
   * - The plan gave two lanes in one place and three in others, and chose three by cell count.
     - moderate
     - The plan now gives three lanes throughout, with the functional reason: a 39-cycle step and 314 cycles of margin in the iteration budget.
     - tile bench at three lanes, sign-off ``bench_step_cycles`` 39
   * - The window-start and coupling memories face west, away from the sequencer.
     - minor
     - Kept. Candidate E, both memories facing east, lost 34 ps of setup against A.
     - runs/wre_engine_r05_keepout.rst, candidate E
   * - Rows in the 4 um gap between the first source memory and the keep-out may have no strap.
     - minor
     - None needed. The top's M5 straps at 5.4 um reach the gap, and every cell in it is on the grid.
     - sign-off ``grid`` (every instance connected) and ``ir`` on the routed top
   * - The core's height was not derived in full.
     - minor
     - The plan now derives the 6.345 um rims above and below the tile grid.
     - doc/plan.rst, Floorplan
   * - Cell positions were quoted from no named run, and "at most one channel" was wrong for tiles 9 and 10.
     - minor
     - The plan names run r05 A and gives the longest route, about 260 um to tile 9.
     - doc/plan.rst, Floorplan
   * - The rating's grid and its treatment of the die edge were not defined.
     - minor
     - Positions lie on a 1 um grid, and nothing outside the die counts.
     - doc/plan.rst, Keep-out; ``scripts/power_density.py``
   * - The ingress may be placed in front of tile 11's pins in the west channel.
     - minor
     - None needed. The placer puts ingress cells from the mouth into the hub, and tile 11's pins stay reachable.
     - routed top, 0 router violations, sign-off timing of the source stream ports

The cases that held: the source stream from the west pins through the memories to the farthest tile, and the results to the east pins, each fit a cycle with the registers that the RTL has (sign-off setup at SS). The decision's longest wire, about 260 um, fits one cycle (sign-off setup, flat timing). The M8 and M9 straps pass over the keep-out, and the 1% and 2% split of the drop holds (``make ir-split``). The keep-out is off centre, the channels stay under 12 um and the pins stay on their edges (layout check).

Review of the memory clock gates
--------------------------------

Release 1.1 gates each memory's clock with its access enable (commit ccca231): the waveform memory's read and write clocks in the tile, and the clock of each of the five top memories, each through a ``wre_clock_gate`` with ``scan_en`` as its test enable. The reason is the power breakdown of release 1.0 (runs/wre_power_r01_breakdown.rst). The change was reviewed by a reader who had no part in it, who read the changed RTL with the enables' sources, the memory models, the stand-in memories' Liberty views, the clock-tree hooks and the constraints, and ran the testbench, the unit benches, the engine testbench in the four-state simulator with a monitor on all 29 gated memory clocks, and OpenSTA on the routed tile. The cases below are the faults reported, then the checks that the review could not run, then the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The documents still described the old clock structure, in which the memories' clock pins hang on buffers beside a leaf, and gave release 1.0's power, drop and keep-out figures.
     - moderate
     - doc/plan.rst (Clocks and resets, Power, RTL freeze), doc/integration.rst (Memory power, Results) and the README now describe the gates and give the figures of release 1.1.
     - sign-off runs of release 1.1 named in its targets table (doc/releases.rst, Release 1.1)
   * - The memory clocks arrive early rather than one gate late. The tree builder places each gate high in the tree, so that the tile's read clock lands at 124 ps and its write clock at 143 ps at SS, against 138 to 186 ps at the flip-flops, and nothing in the flow holds where a memory clock lands.
     - minor
     - Kept, because every path meets with it: hold into the memories is +18 ps at FF, and the worst setup through a memory is +128 ps at SS. Listed in the README as a limit of the flow.
     - sign-off ``slack`` at SS and FF of both levels, runs/wre_power_r02_memory_gates.rst
   * - The clock-tree hooks take no memory pin off the tree any more, their message numbers 951 and 953 were each used twice, and a buffer between a gate and its memory would have sent the memory to the leaf hook, which stops when no flip-flop hangs on the net.
     - minor
     - The hook follows a memory's clock through buffers and inverters to its gate (commit 727637d), and the hooks use message numbers of their own. The clock-tree stage, run again with the changed hook, gave the same database, so the routed layouts stayed as they were.
     - ``FLW-0954`` lines in both clock-tree logs, ``final.def`` sha256 43bf16df and 6d67a765 before and after
   * - Nothing guards the saving. A gate whose enable is tied high passes every functional test, because the models do nothing without their enable.
     - minor
     - Sign-off's goals bound the tile's power at 8.0 mW and the engine's at 176.3 mW (commit dcd1c13). The tile unit bench counts the waveform memory's clock edges out of reset and fails on an edge without its enable.
     - sign-off ``goals``, ``make bench-faults`` fault ``memory_gate_open``
   * - The saving is a property of the stand-in memories, whose views charge every clock edge. A compiled memory gates its own clock power, so there the gate saves little. A memory test collar added on the chip must drive the gate's enable with its own accesses, or test accesses get no clock.
     - minor
     - Stated in doc/integration.rst, Memory power, and in the README's open items.
     - doc/integration.rst
   * - Not run by the review: equivalence with a gated macro clock, gate-level simulation and the scan shift through every chain, flat hold across the hierarchy, the keep-out rating with the new power, and the mutants and coverage of the changed wrappers.
     - moderate
     - Run on the routed layouts of release 1.1.
     - sign-off ``equiv``, ``rtl``, ``gatesim``, ``mutants`` and ``coverage``; ``make gate``, ``make checks`` and the equivalence targets (runs/wre_power_r02_memory_gates.rst)

The cases that held: every gate enable comes from registers or shallow logic on them, and meets setup by +235 ps and hold by +107 ps or more. The gates have no reset term, so a compute reset leaves the coupling and window-start memories as the interface specifies, and in the four-state runs the last unknown enable was inside the reset. A gated edge is, to the model, the same as an ungated edge with the enable low, so the cycle counts do not change (step 39, iteration 1,286 and decision 7 cycles in the testbench). In a read of the entry being written, the tile keeps the read enable low, so the read clock is gated in exactly the cycle in which the model would return an unknown word. With ``scan_en`` high both gates are open. The flow sized the gates and buffered their outputs, so the memory clock pins see 22 to 30 ps of transition at SS.

Review of release 1.2's functional ECO
--------------------------------------

Release 1.2 adds ``UNCONVERGED`` (0x001C) to release 1.1's routed top by a functional ECO (eco/README.rst). The change was reviewed by a reader who had no part in it. The reader read the register's specification in doc/interface.rst, the RTL freeze in doc/plan.rst, eco/rtl.patch against the five RTL files that it touches, eco/tb.patch, eco/eco.mk, eco/design.json, flow/eco_patch.py, flow/eco_functional.tcl, flow/eco.tcl, the top's scan stitching, signoff/wre_engine_eco.toml, run wre_engine_eco_r01 and the register part of the reference model. Read-only scripts compared the patch script's edits with the ECO'd DEF and netlist, and read the ECO stage's logs and the sign-off reports of that time. The review simulated, synthesized and proved nothing again. The cases below are the faults and risks found, then the cases that held.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - No test committed a window after more than one iteration with a known set of exceeding ports, and the workload runs only asked whether the register is nonzero. A register that ORs the flags of every iteration, or is also loaded at a restore, passed the whole testbench.
     - serious
     - ``unconverged`` reruns window 0 of the short case at ``LIMIT`` 2 twice: once with thresholds under which the window converges in its second iteration after a restore, which must set nothing, and once with thresholds under which other ports exceed in the first iteration than in the second, which must set exactly the second's (port 4). A capture that ORs every iteration's flags, and one also loaded at a restore, each fail the control run. Exact bits after windows of three or more iterations are still not checked.
     - sign-off ``bench`` and ``mutants``; ``make eco-mutants`` (27 of 30 caught, 3 set aside as equivalent)
   * - Two rules were not tested: a set wins over a write of 1 to the same bit in the commit cycle, and ``FLAGS[1]`` and ``UNCONVERGED`` are set at the same ``clk`` edge. The clearing writes never wrote 1 to a bit that the commit set.
     - minor
     - ``unconverged_clear`` measures the commit cycle and requires writes of ones one cycle before, in and after it, ``FLAGS`` reads in it and one after it, and a ``FLAGS`` write in it. A register in which the clear wins bit by bit, one in which the commit drops the write, and bits set one edge after ``FLAGS[1]`` each fail the control run.
     - sign-off ``bench``; eco/README.rst, Testbench
   * - Most of sign-off had not run on the ECO'd layout (run wre_engine_eco_r01): only ``frozen``, ``structure``, ``rtl`` and ``slack``. ``rtl`` compares with ``scan_en`` at 0 and leaves the scan outputs out, so nothing had checked the 48 stitched flops.
     - serious
     - The whole sign-off, the gate-level scan shift and four-state reset runs of the ECO'd netlist, the routed equivalence, flat timing and a second DRC draw were run on that layout.
     - run wre_engine_eco_r02 (SIGNOFF PASS, 30 checks, mutants 30 of 30), ``make wre_engine_eco-gate`` (SCAN PASS through all 99 chains, X CHECK PASS), ``make wre_engine_eco-routed-equiv``, DRC with ``--seed 2``
   * - The patch script reads the miter's verdicts by output position, and ABC renames the outputs. The order holds in r01, but a reordering in another build would mark a changed register as proved and leave its old logic in place.
     - minor
     - Fixed after release 1.2: the script builds its own miter and reads each verdict by the sink's name, and a missing, repeated, extra or unparsed verdict stops it.
     - ``make eco-patch-checks`` (dropped verdict, renamed outputs, removed cover, reordered verdicts), sign-off ``rtl`` and ``equiv``
   * - Reused nets are found by name in the routed netlist, with no check that the routed net still has the synthesized function. 336 of the 26,971 kept names are driven by another cell there, some of them restructured gates. None is used by r01's edits.
     - minor
     - Fixed after release 1.2: a reused net must have the old netlist's driver, through buffers, and its function, or the script stops. The check is by driver and function, not a proof.
     - ``make eco-patch-checks`` (net renamed onto another driver, gate changed from OR2 to AND2)
   * - A changed clock cone, a sink that the new netlist no longer has, and the script's ``--only`` filter drop a change without an error. None occurs in r01, and the make target passes no ``--only``.
     - minor
     - Fixed after release 1.2: a changed or untraceable clock cone, a vanished sink, an unconnected or unplaced sink and a sink that ``--only`` would leave out each stop the script with an error of its own.
     - ``make eco-patch-checks`` (clock leaf removed, kept flop's clock moved, sink unconnected, unplaced, removed, left out by ``--only``)
   * - Undriven nets become miter inputs named by the net, so an undriven net in each netlist with the same generated name would be assumed equal. Neither netlist has an undriven net.
     - note
     - Open in flow/eco_patch.py.
     - sign-off ``structure`` (no undriven net in r02)
   * - A new flop takes the clock leaf of the nearest ungated flop with no bound on the leaf's load. ``clknet_leaf_102_clk`` grows from 35 to 50 sinks, and the worst clock slew of the top moves there.
     - minor
     - Kept, because the clock checks pass with room: worst clock slew 31.8 ps against 60 ps, port skew within its bound.
     - sign-off ``clocks`` and ``slack`` (r02)
   * - The 24 capture muxes stand beside the sequencer, about 90 um from the convergence check's flags, and read them from single-strength flop outputs. ``eco_304/A2`` has the worst slew of the top.
     - minor
     - Kept, because it meets its limit: 301.4 ps against 320 ps at SS. The margin is thin and is listed in eco/README.rst.
     - sign-off ``electrical`` (r02)
   * - New flops go ahead of the nearest chain flop with no regard to chain length, so the top's longest chain grows from 472 to 486, and the ``pclk`` chain is left out by its index rather than by its clock.
     - note
     - Kept, because every chain stays within 500 flops and chain 0 holds only ``pclk`` flops. The changed lengths and polarities are in doc/integration.rst, Release 1.2.
     - layout check (``make wre_engine_eco-targets``), ``make wre_engine_eco-gate``
   * - A sign-off report under build/ named r01's layout as its input but had run on the build before it, because the ECO was rebuilt while that run went on.
     - minor
     - The stale report was removed, and the whole sign-off was run on r01's layout with nothing rebuilt during it.
     - run wre_engine_eco_r02
   * - doc/interface.rst said that the register clears at the first ``clk`` edge with ``rst_n`` low. The register block is reset two pipe stages behind the synchronizer, so it clears by the third edge, and a commit in the first two can still set bits.
     - minor
     - doc/interface.rst now states the third edge, as for every register of the compute domain.
     - doc/interface.rst, Ports behind a commit that was not converged
   * - The reason given for the 24 capture flops does not hold: by the step timer's schedule the flags are still intact 8 cycles after the register takes them.
     - note
     - doc/plan.rst and eco/README.rst now state that the flops keep the register independent of the launch schedule. The comment in eco/rtl.patch still gives the old reason, because a change there would resynthesize and rebuild the ECO.
     - doc/plan.rst, RTL freeze
   * - The documents did not match the ECO'd top: doc/integration.rst gave 471 or 472 flops for every top chain, eco/README.rst gave 474 where chain 10 has 473, and called +77.1 ps the setup of both modes.
     - minor
     - doc/integration.rst has a Release 1.2 section with the chain lengths and the chains whose polarity inverts, and eco/README.rst gives the figures of r02 by mode.
     - ``make wre_engine_eco-gate`` (chain lengths and parity)
   * - The ECO stage routes 745 nets, while the goal and the documents use sign-off's 1,007, and the stage removes whole wires of touched nets, 11 clock leaves among them. The router reported a closed wire ring on one net.
     - note
     - eco/README.rst states both counts and which one the goal bounds.
     - sign-off ``routing``, ``drc`` on two draws and ``lvs`` (r02)
   * - The goals bound the cells added, cells removed and nets rerouted from above only, so a faulty build passed them as well.
     - note
     - Kept as a guard against growth. The configuration now says that ``rtl`` and ``structure`` decide whether the change is right.
     - sign-off ``goals``, ``rtl``, ``structure``
   * - eco/design.json named release 1.1's flow configuration, whose sources are rtl/.
     - note
     - It names flow/wre_engine_eco/config.mk.
     - sign-off ``design``
   * - Two rules were stated twice in doc/interface.rst, and doc/plan.rst gave no reason for changing the frozen design.
     - note
     - Each rule is stated once, and doc/plan.rst names the request behind the register.
     - none needed

The cases that held, by reading the RTL: the new target is neither read-only, configuration nor memory, so accesses are served while the engine runs and refused only in reset, and 0x0020 is refused. A set wins over a clear bit by bit, a read in the commit cycle returns the old value, and ``FLAGS[1]`` and ``UNCONVERGED`` take the same event at one edge. Bits [31:24] read 0, writes to ``FLAGS`` and ``UNCONVERGED`` have targets of their own, the register is reset by the compute reset alone, and the capture flops, which have no reset, are read only through a reset event. No clock-domain crossing is added, since the new read data leaves through the existing qualified crossing. By the build outputs: all 48 new flops are on ``clk`` leaves and on a scan enable net of the top, none is in chain 0 or ends a chain, all 357 new cells are placed with a largest legalization move of 4.9 um, and no start cell moved.
