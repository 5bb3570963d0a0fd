wre_engine_eco_r02: whole sign-off of the ECO'd top
===================================================

Commit 52a55fd, on the ECO'd top of run wre_engine_eco_r01 (final.def sha256 23ebb261), with the patched testbench of eco/tb.patch at 9991461. ``signoff run signoff/wre_engine_eco.toml --record -j 8`` ended in SIGNOFF PASS with 30 checks. The configuration did not yet list the hand-off views (``rebuilt``) or the hand-off faults, which landed later with the views, so those two were not applicable in this run::

   PASS  frozen       6 of 6 items passed, 127 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  bench        9 of 9 items passed, 318 s
   PASS  gatesim      10 of 10 items passed, 714 s
   PASS  power        4 of 4 items passed, 1043 s
   PASS  mutants      2 of 2 items passed, 1661 s
           pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
           pass control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent, 1 set aside)
   PASS  drc          3 of 3 items passed, 1753 s
           note: the deck ran on 191 of the die's 952 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS wre_engine_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The figures went into runs/signoff.csv under ``wre_engine_eco``. Beside it, the project's own checks ran on the ECO'd netlist and layout: ``make wre_engine_eco-gate`` (SCAN PASS through all 99 chains, X CHECK PASS after reset), ``make wre_engine_eco-targets`` (LAYOUT CHECK PASS), ``make wre_engine_eco-routed-equiv`` (EQUIVALENT) and ``make handoff-eco-check`` (LEF, GDS, netlist, model and SDC checks pass).

.. list-table:: Release 1.1's top (run wre_engine_r07_signoff_d363634) against the ECO'd top
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - cells added, removed (sign-off)
     -
     - 357, 125
   * - nets rerouted (sign-off)
     -
     - 1,007
   * - placed cells
     - 49,177
     - 49,409
   * - cell area
     - 6,623.4 um2
     - 6,656.8 um2
   * - wire length
     - 629,561 um
     - 636,105 um
   * - setup WNS at SS, ``func``
     - +77.5 ps
     - +77.1 ps
   * - hold WNS at FF, both modes
     - +5.35 ps
     - +5.35 ps
   * - hold buffers at the top
     - 4,367
     - 4,367
   * - worst clock slew
     - 29.9 ps
     - 31.8 ps
   * - power at TT, computing
     - 110.84 mW
     - 110.93 mW
   * - static IR drop, top
     - 0.768%
     - 0.768%
   * - top chains 6 to 12
     - 471 or 472
     - 477, 486, 479, 474, 473, 485, 477
   * - DRC, router violations
     - 0, 0
     - 0, 0

The worst clock slew moves to a leaf that the new flops joined (``clknet_leaf_102_clk``, 35 to 50 sinks); sign-off's clocks check passes. The bench's runs took 28.7 s in sign-off's RTL simulation, inside the 40 s that sign-off aims at.

Later runs on the same layout, at commit 5037add:

* DRC on a second draw of windows (``signoff run --only drc --seed 2``): PASS, 0 violations in another 191 of the 952 windows, with the 14 rules that stock blocks break left out as in the first draw.
* Flat timing of the ECO'd top with every tile's routed netlist (``make wre_engine_eco-flat-timing``, with the report of this run): setup +55.3 ps at SS and hold +5.7 ps at FF, against +54.6 and +5.7 ps in release 1.1. The drop split gives 0.880% on ``VDD`` and 0.838% on ``VSS``, and the keep-out rates 96.4% with sign-off's power and 96.5% with the memories at their specified power, as in release 1.1.

``signoff run --release`` of the ECO configuration, now with the [[rebuilt]] views of release 1.2 and three planted hand-off faults, passed at f041ee5 and again at 961bf09 with the final testbench patch (two-iteration windows added to the ``unconverged`` test)::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  bench        9 of 9 items passed, 238 s
   PASS  mutants      2 of 2 items passed, 1596 s
   PASS  faults       3 of 3 items passed, 16 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS wre_engine_eco: 33 passed; not applicable: antenna

The bench's five runs took 30.4 s in that run, against the 40 s that sign-off aims at (runs/bench_time.rst); in the first release run, under heavier load, they took 38.4 s.
