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
