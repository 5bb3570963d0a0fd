Release history
===============

Every release of the Volute-WRE engine macro is signed off by ``signoff run --release`` and is listed below, newest first, with its commits, build commands, targets and view checksums. The README gives the current release's targets and the open items, and every run named here is listed in runs/runs.csv.

.. Add each new release above the newest one.

Release 1.4
-----------

Release 1.4 counts the last iteration before a wait for source words or a stop into ``ITER_CYCLES`` (doc/interface.rst, Throughput). Releases 1.2 and 1.3 folded an iteration's count into the register only when the next iteration started, so after a run of one window of one iteration it read 0. The change is eco/iter_cycles.patch, applied after eco/rtl.patch, with the testbench test ``last_iteration`` in eco/tb_iter_cycles.patch. Only the speed grade's build applies them, so ``make`` still builds releases 1.0 to 1.2 as they were.

The release is laid out once, by ``make GRADE=g1250`` with release 1.3's flow, constraints and configuration. The tile's sources do not change and its layout was rebuilt byte for byte (``final.def`` sha256 9ab4b5c6). The top was laid out anew from synthesis (``final.def`` sha256 18d1f70f) and met sign-off at the first run (runs/wre_r14_last_iteration.rst). It keeps release 1.2's outline, ports, pins and pin order, so it replaces releases 1.2 and 1.3.

Both levels are signed off at 1.25 GHz with the grade's limits and at 1.11 GHz with the limits of releases 1.0 to 1.2 (signoff/wre_tile_g1250_base.toml and wre_engine_g1250_base.toml, which read the 1.11 GHz constraints). ``signoff run --release`` ended in SIGNOFF PASS for all four: the tile with 29 checks at each clock (runs wre_tile_g1250_release_r14 at 6621c8d and wre_tile_g1250_base_release_r14 at 2daddfd), and the top with 32 checks at each clock, among them ``frozen`` against release 1.2's top, ``levels``, ``goals`` and the rebuilt views of views/1.4 and views/1.4/base (runs wre_engine_g1250_release_r14 and wre_engine_g1250_base_release_r14, both at e085411). Between those commits only sign-off figures, hand-off scripts and views changed. The project's own checks pass on both layouts: flat timing at both clocks (+22.55 and +97.6 ps setup, +5.83 ps hold), register-file path groups, layout targets, IR split (1.010% on ``VDD``), keep-out rating (95.6%), memory clocks, the hand-off checks, scan shift and the four-state reset check, routed equivalence, and a second DRC draw of the top. The landing checks passed on a fresh clone of 65cf6f8 (run wre_ci_65cf6f8).

The LEF, Liberty and SDC views are committed in views/1.4/, and the README gives the build commands, the views' checksums and the targets table. ``make signoff`` now runs the whole sign-off of seven configurations. It has not run end to end since the grade's configurations at 1.11 GHz were added; its last run is recorded under release 1.3.

Release 1.3
-----------

Release 1.3 is the 1.25 GHz speed grade of release 1.2: the same function (rtl/ with eco/rtl.patch), laid out anew at 800 ps in release 1.2's outline and with its pins, ports and pin order. No RTL change was needed. At commit 255bce6, ``make GRADE=g1250`` builds it in build/g1250 from flow/wre_tile_g1250/ and flow/wre_engine_g1250/ with the grade's constraints, and runs/wre_g1250_closure.rst records the six trials that closed it. Later commits build release 1.4 there instead.

The release was signed off by ``signoff run --release``. The tile's run started at commit 463c702 and ended in SIGNOFF PASS with 29 checks (run wre_tile_g1250_release), and the top's ran at c660646 and ended in SIGNOFF PASS with 32 checks, among them ``frozen`` against release 1.2's top, ``levels``, ``goals`` and the rebuilt views of views/1.3 (run wre_engine_g1250_release_c660646). Between the two commits only documents, project check scripts, make targets and the hand-off calibration's code changed, none of the grade's sources, constraints, configurations or layouts. The project's own checks pass on the grade's layouts: flat timing, register-file path groups, layout targets, IR split, keep-out rating, memory clocks, the hand-off checks, scan shift and the four-state reset check, and routed equivalence.

The routed layouts are the tile's ``final.def`` sha256 9ab4b5c6 and the top's a297375d, both rebuilt byte for byte from synthesis. The LEF, Liberty and SDC views are committed in views/1.3/, and the abstract's pins are those of release 1.2, shape for shape (doc/integration.rst, Release 1.3).

``make signoff`` ran end to end on a fresh clone of commit 463c702 with an empty ``HOME`` and passed all 39 steps, 0 failed, in 189 minutes (run wre_signoff_463c702). It rebuilt every layout byte for byte (tile 43bf16df, release 1.1's top 6d67a765, release 1.2's top 23ebb261, the grade's tile 9ab4b5c6 and top a297375d), and its whole sign-off ended in SIGNOFF PASS for all five configurations (tile 28 checks, release 1.1's top 31, release 1.2's top 32, the grade's tile 28 and top 31), with ``lock`` not applicable outside the development tree. The hand-off builds and checks of all three releases, the project checks, the memory clock check and every fault run passed in the same run. The landing checks of c660646 ran beside it on another fresh clone.

.. list-table:: Targets and measured figures, release 1.3
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - compute clock at SS (0.63 V, 100 C), setup, routed
     - 800 ps, met at each level and flat
     - tile +73.7 ps, top +43.2 ps, flat +35.8 ps
     - wre_tile_g1250_signoff, wre_engine_g1250_signoff, wre_g1250_flat
   * - hold at FF, routed
     - met, 10 ps uncertainty, no more exceptions than release 1.2
     - tile +6.9 ps, top +7.6 ps, flat +7.15 ps; 13 exceptions at the top and 1 in the tile
     - as above
   * - register-file path groups
     - met with no exception
     - read +164.8 ps, write +228.7 ps, bypass +71.1 ps at SS
     - ``make GRADE=g1250 path-groups``
   * - step and iteration time
     - at most 31.6 ns and 1,042.7 ns; at most 48 and 1,600 cycles
     - 31.2 ns and 1,028.8 ns (39 and 1,286 cycles); release 1.2: 35.1 ns and 1,158.6 ns
     - wre_engine_g1250_signoff (``goals``)
   * - power at TT, while computing
     - at most 176.3 mW an engine
     - 122.10 mW (release 1.2: 110.93 mW); tile 8.06 mW
     - wre_engine_g1250_signoff, wre_tile_g1250_signoff
   * - drop-in for release 1.2
     - outline, ports, pins and pin order of release 1.2's routed top
     - equal (``frozen``); the abstract's 420 pins equal release 1.2's shape for shape
     - wre_engine_g1250_signoff, ``tests/lef_pins_equal.py``
   * - SLVT share
     - at most 32% of each level's cells
     - tile 1.5%, top 9.0%
     - ``make GRADE=g1250 wre_tile-targets wre_engine-targets``
   * - hold buffers in the tile
     - under 7% of its cell area
     - 2.90% (1,178 buffers)
     - as above
   * - scan chains
     - at most 500 flip-flops, within a level
     - tile 474 and 475, top 475 and 476
     - as above, ``make GRADE=g1250 gate``
   * - static IR drop
     - within 1% (tile) plus 2% (top)
     - tile 0.123%, top 0.851%; together 0.974% on ``VDD`` and 0.919% on ``VSS``
     - wre_engine_g1250_signoff, ``make GRADE=g1250 ir-split``
   * - keep-out where the array runs hottest
     - 90% of the warmest position
     - 95.4% with sign-off's power, 93.6% with the memories at their specified power
     - ``make GRADE=g1250 keepout-rating``
   * - DRC
     - clean on two draws
     - 0 on two draws of 191 of the top's 952 windows and 36 of the tile's 48
     - wre_engine_g1250_signoff, wre_engine_g1250_drc_seed2, wre_tile_g1250_drc_seed2
   * - outlines and channels
     - tile 3,950 um2, top 93,300 um2, channels at most 12 um
     - tile 3,943.9 um2, top 93,288.7 um2 (release 1.2's), channels 11.88 to 11.93 um
     - wre_engine_g1250_signoff (``goals``), layout check

The tile keeps release 1.2's outline, grid, channels, keep-out slot and memory place. Its pins moved by the flow's own placement, within their edges.

To build and check release 1.3, check out commit 255bce6 and run the lines below. The first builds release 1.2's top, against which the grade's ``frozen`` check compares::

   make THREADS=8 wre_tile-final wre_tile-views wre_engine-final wre_engine_eco-final
   make GRADE=g1250 THREADS=8 wre_tile-final wre_tile-views wre_engine-final
   make GRADE=g1250 THREADS=8 handoff handoff-sums handoff-check handoff-pins
   signoff run signoff/wre_tile_g1250.toml --release
   signoff run signoff/wre_engine_g1250.toml --release

.. list-table:: Views of release 1.3, sha256 from ``make GRADE=g1250 handoff-sums``; the text views are committed in views/1.3/
   :header-rows: 1

   * - View
     - Size (bytes)
     - sha256
   * - ``wre_engine.gds``
     - 114,366,130
     - ``438e1a9f3527891a43d9bc10a54799ed192ba66d268c9df995cc1ebfcc43f84e``
   * - ``wre_engine.lef``
     - 71,250
     - ``215d18458dbd3031b390ea74a3ca685b8a045257422b0ac7130ba9bbe6024221``
   * - ``wre_engine_ss.lib``
     - 1,113,715
     - ``105f992479b4780f9e79a9cfc53e0c49e05035095c149d752393eba265d1d7fb``
   * - ``wre_engine_ff.lib``
     - 1,129,950
     - ``0b7935a584da8a7358d8c12a5032104b739c595f1c7b86d9b3c97b5808a0354b``
   * - ``wre_engine.v``
     - 9,767,588
     - ``62e71b299c005274396d610dea6721ff5820dfa44b998a4f1ebdf484ab347eb0``
   * - ``wre_engine.spef``
     - 91,834,099
     - ``cba6ee3232a8f572c434c2e8eb0e87df829162ef6270d7258076b54f83fb4928``
   * - ``wre_tile.spef``
     - 15,052,790
     - ``fed9ba1d41900e687996b565110ddb906b3a2709134fde442de7cb477189b7e2``
   * - ``wre_engine.func.sdc``
     - 8,850
     - ``62f5e70a700252edae2c02680e57cbe2158c0fe32a23b2edd91e192d63c8b39c``
   * - ``wre_engine.shift.sdc``
     - 8,706
     - ``3bd41414e0fb80902bd584240801043b952d72b0d794d0b26fc32eae3fb40b03``


Release 1.2
-----------

Release 1.2 is release 1.1's engine macro with the register ``UNCONVERGED`` (0x001C, doc/interface.rst) added by a functional ECO. The register names the ports that kept changing when a window was committed at its iteration limit. The RTL and testbench changes are patches in eco/, which make applies to copies, so ``make`` still builds release 1.1 from unchanged RTL, testbench and flow scripts. A scripted stage copies the changed logic onto release 1.1's routed top without moving any of its cells (eco/README.rst). The tile does not change.

The release was signed off by ``signoff run --release`` at commit 961bf09 (runs wre_engine_eco_release_961bf09 and, for the unchanged tile, wre_tile_release_5037add). It ended in SIGNOFF PASS for the ECO'd top with 33 checks, among them ``frozen`` against release 1.1's top, ``levels``, ``goals``, the rebuilt hand-off views of release 1.2 and the planted faults, and for the tile with 29 checks. The project's own checks pass on the ECO'd layout.

The routed top is ``final.def`` sha256 23ebb261, built from release 1.1's top (6d67a765) and tile (43bf16df), which it uses as they are. The LEF, Liberty and SDC views are committed in views/1.2/, and the abstract's pins are those of release 1.1 (doc/integration.rst, Release 1.2).

.. image:: images/wre_engine_eco_cells.png
   :width: 320
   :alt: The ECO'd top with the new cells highlighted

The ECO'd top with the copied logic (green) and the 48 new flip-flops (yellow) highlighted, beside the register block and the window sequencer in the hub.

To build and check release 1.2 from a clean checkout, run::

   make THREADS=8 wre_tile-final wre_tile-views wre_engine-final wre_engine_eco-final
   make THREADS=8 handoff-eco handoff-eco-sums handoff-eco-check handoff-eco-pins
   signoff run signoff/wre_engine_eco.toml --release

``make signoff`` does all of it, together with the whole sign-off of the tile and of release 1.1's top, every project check and every planted fault (scripts/signoff.sh). Its first run was made at commit d53ab66 in the build folder that the fresh-clone landing checks below had built from a clean checkout (run wre_signoff_d53ab66). It passed its first 9 steps: the build, both hand-off builds, the whole sign-off of all three configurations, both hand-off checks and the pin comparison. The sign-off gave SIGNOFF PASS for the tile with 28 checks, release 1.1's top with 31 and the ECO'd top with 32, with ``lock`` not applicable outside the development tree. The project checks and fault runs of that run were still running when this record was written. The same 12 check and fault steps passed one by one in the development build at the same commit, and 0 failed.

.. list-table:: Targets and measured figures, release 1.2
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - power at TT, while computing
     - at most 176.3 mW an engine
     - one engine 110.93 mW with its twelve tiles (release 1.1: 110.84 mW); tile 7.26 mW
     - wre_engine_eco_r02_signoff, wre_tile_release_5037add
   * - compute clock at SS (0.63 V, 100 C), setup, routed
     - 900.9 ps, and at least +20 ps at each level and flat
     - tile +71.9 ps, top +77.1 ps (release 1.1: +77.5 ps); flat +55.3 ps (+54.6 ps)
     - wre_engine_eco_r02_signoff, wre_tile_release_5037add, wre_engine_eco_flat_5037add
   * - hold at FF, routed
     - met, 10 ps uncertainty, no new exception
     - tile +6.6 ps, top +5.35 ps, flat +5.7 ps; 13 exceptions at the top and 1 in the tile, as in release 1.1
     - as above
   * - the change by ECO
     - release 1.1's ports, pins, outline and placed cells kept; cells and nets within the configuration's goals
     - 357 cells added (309 logic, 48 scan flops), 125 removed, 1,007 nets rerouted, no start cell moved; 4,367 hold buffers at the top before and after
     - wre_engine_eco_r02_signoff (``frozen``, ``goals``)
   * - scan chains
     - at most 500 flip-flops, within a level
     - top chains 6 to 12 hold 473 to 486; the longest is 486
     - ``make wre_engine_eco-gate``, layout check
   * - subnet step and iteration
     - 48 and 1,600 cycles
     - 39 and 1,286 cycles
     - wre_engine_eco_r02_signoff (bench check)
   * - outlines
     - tile 3,950 um2, top 93,300 um2, channels at most 12 um
     - tile 3,943.9 um2, top 93,288.7 um2, channels 11.88 to 11.93 um
     - wre_engine_eco_r02_signoff (goals), layout check
   * - static IR drop
     - 3% a rail (tile 1%, top 2%)
     - tile 0.112%, top 0.768%; together 0.880% on ``VDD`` and 0.838% on ``VSS``
     - wre_engine_eco_r02_signoff, ``make wre_engine_eco-checks``
   * - keep-out where the array runs hottest
     - 90% of the warmest position
     - 96.4% with sign-off's power, 96.5% with the memories at their specified power
     - ``make wre_engine_eco-checks``
   * - DRC
     - no class of error beyond a stock block's
     - 0 on two draws of 191 of the top's 952 windows
     - wre_engine_eco_r02_signoff, wre_engine_eco_drc_seed2

The hold buffers of the tile (2.53% of its area), the SLVT share (tile 2.3%, top 8.8%) and the convergence decision (7 cycles) are those of release 1.1, which the ECO does not change. The layout check of the ECO'd top gives the same SLVT share.

.. list-table:: Views of release 1.2, sha256 from ``make handoff-eco-sums``
   :header-rows: 1

   * - View
     - Size (bytes)
     - sha256
   * - ``wre_engine.gds``
     - 108,797,028
     - ``be985fca901ab341fb7069ecdde10cfc6471378a10190f32403e156943d3a917``
   * - ``wre_engine.lef``
     - 71,250
     - ``0555a8bc54abb21a7a9f7a55220ee4411b5729577cd9bf5e6c2dda00f9021d13``
   * - ``wre_engine_ss.lib``
     - 1,120,005
     - ``286bff6d14f759d44ef4ab6a80a4631e12ba9e4973ad22864ae0e0bcddd26670``
   * - ``wre_engine_ff.lib``
     - 1,131,677
     - ``4a5535c764f92a950564ed5eeca85307016633572a4d4a6201f42cb0de1118cb``
   * - ``wre_engine.v``
     - 9,570,134
     - ``27cb946e9ee84b784b635ce1acd0532364e8eacdbf294c81cd9135415272d051``
   * - ``wre_engine.spef``
     - 89,092,990
     - ``0569cef84231ff3d6c98c25cd29a3e4fdfc3a09cceac791bf80e5c4c695589ac``
   * - ``wre_tile.spef``
     - 15,331,634
     - ``b7bc35f9591deb797b1bbfbb7c56124e60b49983540723e3813b7970427ec7cf``
   * - ``wre_engine.func.sdc``
     - 8,842
     - ``4f2d36deb0e3ede78e9e855f5d2b74f882b477db133d9450f21dbb90b3004417``
   * - ``wre_engine.shift.sdc``
     - 8,697
     - ``56760e5a6abc2edc488f397659563c69427d7594f4d5d51d72c92dadec3085f1``

The tile's parasitics are those of release 1.1, byte for byte.

The landing checks (``make ci``, through ``.ci/run``) were cut down for release 1.2 to the following:

* sign-off's ``lock``, ``design``, ``bench``, ``mutants`` and ``coverage`` of the three configurations
* the flow of both levels and the ECO stage at full size
* ``signoff run --early`` on both placed levels
* the frozen testbench against release 1.2's RTL
* the layout and scan checks
* the equivalence of each level's routed netlist with its RTL

On a fresh clone of 5037add, with an empty ``HOME`` and an emptied build folder, 16 steps passed and 0 failed in 29 minutes (run wre_ci_5037add). That build gave the same three routed layouts (43bf16df, 6d67a765 and 23ebb261). Of the time, 20 minutes went to sign-off's checks of the three configurations, mostly their mutants, and 4 to the flow. The whole sign-off, the hand-off builds with their checks and the fault runs now run in ``make signoff``.

Release 1.1
-----------

Release 1.1 is the engine macro with its memory clocks gated, signed off by ``signoff run --release`` at commit b7fd29c (runs wre_tile_release_b7fd29c and wre_engine_release_b7fd29c). Its views are built by ``make handoff`` into ``build/handoff/`` (doc/integration.rst, Hand-off views), and the LEF, Liberty and SDC views are committed in views/. To build and check them from a clean checkout, run ``make THREADS=8 wre_tile-final wre_tile-views wre_engine-final``, then ``make handoff``, ``make handoff-sums`` and ``make handoff-check``. A checkout of b7fd29c builds release 1.1, and so do later commits, which leave its RTL, testbench and flow scripts as they are. At 5037add ``make handoff`` rebuilt all nine views of release 1.1 byte for byte.

Release 1.1 recovers power. One engine draws 110.8 mW at TT while it computes, against 195.9 mW in release 1.0, at the same clock, cycle counts, outlines, interface and testbench. The breakdown of release 1.0 found 86.6 mW of the engine's power in the stand-in memories' clock pins, which their views charge on every edge (runs/wre_power_r01_breakdown.rst). Each memory's clock now passes a clock gate enabled by its accesses (RTL commit ccca231, reviewed in doc/design_review.rst, runs/wre_power_r02_memory_gates.rst).

The routed layouts of release 1.1 are the tile's ``final.def`` sha256 43bf16df and the top's 6d67a765, built at commit ccca231. At 727637d the clock-tree stage ran again with the changed hook and gave the same databases. The sign-off runs with ``--record`` were made at 727637d (tile) and d363634 (top), ``make checks`` at 17c3efe, and the release runs at b7fd29c. Each figure below names its run in runs/runs.csv.

.. list-table:: Targets and measured figures, release 1.1
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - power at TT, while computing
     - at least 10% under release 1.0: at most 176.3 mW an engine
     - one engine 110.84 mW with its twelve tiles (release 1.0: 195.87 mW); tile 7.26 mW (13.20 mW)
     - wre_tile_r06_signoff_727637d, wre_engine_r07_signoff_d363634 (sign-off power check); wre_tile_r05_signoff_6c2261a and wre_engine_r06_signoff_19ca73e for release 1.0
   * - compute clock at SS (0.63 V, 100 C), setup, routed
     - 900.9 ps, and at least +20 ps at each level and flat
     - tile +71.9 ps, top +77.5 ps; flat, both levels together, +54.6 ps
     - wre_tile_r06_signoff_727637d, wre_engine_r07_signoff_d363634, checks_17c3efe
   * - hold at FF, routed
     - met, 10 ps uncertainty, no new exception
     - tile +6.6 ps, top +5.4 ps; flat +5.7 ps; 13 exceptions at the top and 1 in the tile, as in release 1.0
     - as above
   * - hold buffers in the tile
     - under 7% of the tile's cell area
     - 2.53% (995 buffers)
     - checks_17c3efe (layout check)
   * - SLVT share
     - at most 32% of the cells
     - tile 2.3%, top 8.8%
     - checks_17c3efe (layout check)
   * - convergence decision
     - at most 10 cycles to every tile
     - 7 cycles for a restore and for a commit; slowest register stage +96.8 ps setup at SS
     - ``tb/run.sh`` (tb/README.rst), ``scripts/decision_slack.tcl`` on the routed top
   * - keep-out where the array runs hottest
     - 90% of the warmest position (doc/plan.rst)
     - 96.4% with sign-off's power and 96.4% with the memories at their specified power
     - checks_17c3efe (``make keepout-rating``)
   * - subnet step and iteration
     - 48 and 1,600 cycles
     - 39 and 1,286 cycles
     - wre_engine_r07_signoff_d363634 (bench check)
   * - outlines
     - tile 3,950 um2, top 93,300 um2, channels at most 12 um
     - tile 3,943.9 um2, top 93,288.7 um2, channels 11.88 to 11.93 um
     - wre_tile_r06_signoff_727637d and wre_engine_r07_signoff_d363634 (goals), checks_17c3efe (channels)
   * - static IR drop
     - 3% a rail (tile 1%, top 2%)
     - tile 0.112%, top 0.768%; together 0.880% on ``VDD`` and 0.838% on ``VSS``
     - sign-off ir check of both runs, checks_17c3efe (``make ir-split``)

The landing checks (``make ci``, through ``.ci/run``) passed on a fresh clone of b7fd29c with an empty ``HOME`` and an emptied build folder: 18 steps passed, 0 failed, in 97 minutes (run wre_ci_b7fd29c). That build gave the same routed layouts (43bf16df and 6d67a765) and all nine views with the checksums below, and its whole sign-off of both levels passed in 42 minutes. The run stays under the 180-minute limit but above the 30 minutes aimed at, because the whole sign-off and the hand-off build with its flat timing (18 minutes) are in it.

.. list-table:: Views of release 1.1, sha256 from ``make handoff-sums``
   :header-rows: 1

   * - View
     - Size (bytes)
     - sha256
   * - ``wre_engine.gds``
     - 108,060,410
     - ``191dd35e0d6fb8d3662d34e53c6df3ee9bb4c5fefd5cd78fcdca20a9c28c99f5``
   * - ``wre_engine.lef``
     - 71,250
     - ``60a05cf9332fc7f17ea2a47da91d6c7af3763747f32b68eb0bd35b4505191df5``
   * - ``wre_engine_ss.lib``
     - 1,120,036
     - ``b44e3ee028cf51aa1a9cdb5754d33d34c900533543943612e57da0d5a4c7351d``
   * - ``wre_engine_ff.lib``
     - 1,131,218
     - ``83cc1caad42078089d2875461ad04a1e781830c128a3f529b79ae51822552ae0``
   * - ``wre_engine.v``
     - 9,538,564
     - ``48c361698fd1b3532024b25fc60e7aeff2911787c5e3a2acfe7942f76ceeefa9``
   * - ``wre_engine.spef``
     - 88,317,386
     - ``5ea2a9469cf35415f5be514fac3f178823732fb2dece218faae7ab3f49b46e19``
   * - ``wre_tile.spef``
     - 15,331,634
     - ``b7bc35f9591deb797b1bbfbb7c56124e60b49983540723e3813b7970427ec7cf``
   * - ``wre_engine.func.sdc``
     - 8,840
     - ``a829069ef27c337c87d8eafd74e262912c61638626514b47a5d2955f2ee0da1e``
   * - ``wre_engine.shift.sdc``
     - 8,695
     - ``1ec8597db70665014a3d2348d8de2531fc1d9fdb734e609f21f3a8f0e53ff6a2``

Release 1.0
-----------

Release 1.0 is the engine macro with twelve tiles inside, signed off by ``signoff run --release`` at commit 12d2e70 (runs wre_tile_release_12d2e70 and wre_engine_release_12d2e70). Its views are built by ``make handoff`` into ``build/handoff/`` and described in doc/integration.rst, Hand-off views. Commit 3c1af2b only makes the GDS writer leave out the library dates, so that a rebuild gives the same checksum. The LEF, Liberty and SDC views that it builds are byte for byte those of 12d2e70, which were committed in views/ until release 1.1 replaced them. A checkout of 12d2e70 builds release 1.0 and its views. To get the GDS checksum below as well, build at 3c1af2b.

.. list-table:: Views of release 1.0, sha256 from ``make handoff-sums``
   :header-rows: 1

   * - View
     - Size (bytes)
     - sha256
   * - ``wre_engine.gds``
     - 107,052,522
     - ``11ff0a5b59203c1112cbd63a96aeb745407e6bdc4e1502f918eda0ed9937aa41``
   * - ``wre_engine.lef``
     - 71,246
     - ``0daacc98e33cdbcecea5a4759648bf220cd5061afc77ff6e35164f0b2aafe9b1``
   * - ``wre_engine_ss.lib``
     - 1,099,586
     - ``a1969f42b331425a7c251862694abadde470972f215a40ed18c077217704b2c3``
   * - ``wre_engine_ff.lib``
     - 1,128,651
     - ``8ecf8989cfdce188cf8fc2a556c282507c90eacd06fde1ea3552b82fcde0ad17``
   * - ``wre_engine.v``
     - 9,645,645
     - ``4f227e99466aeb998924222bc7ed3901cd4168014ea154369cf23f3ee28d4cdb``
   * - ``wre_engine.spef``
     - 88,932,317
     - ``7f4ed86310ef8e3be1b3de98ca0310b7b588e621418bf8265ce606b7a134d3bf``
   * - ``wre_tile.spef``
     - 15,385,348
     - ``0f85012ee87cc5debe4f45ddf2b96cc94285c9c74e0f033810ea94acdb1f18bc``
   * - ``wre_engine.func.sdc``
     - 8,855
     - ``06ca9b2018f79ccbf813cf8295679e94212d1a1ebbae1b882caa2f0d4b64d4ea``
   * - ``wre_engine.shift.sdc``
     - 8,710
     - ``c7e43ed4f7c68866d49ef361c443131e3989e9b65790c841bbe79f0218778a5a``

To build and check the views from a clean checkout, run ``make THREADS=8 wre_tile-final wre_tile-views wre_engine-final``, then ``make handoff``, ``make handoff-sums`` and ``make handoff-check``. A build of commit e3ac66d from a clean checkout, in a build folder of its own, gave routed layouts of the same hashes and all nine views with the checksums above. The flow's stages pin their thread count (``THREADS``), because the results repeat only at a fixed count.

The landing checks (``make ci``, through ``.ci/run``) of release 1.0 passed on a fresh clone of commit 0bbe43d with an empty ``HOME``: 14 steps passed, 0 failed, in 90 minutes, 48 of them in the whole sign-off of both levels (run wre_ci_0bbe43d). That build gave the same two routed layouts (``final.def`` sha256 6bdad2f1 and 2e30099b), and both sign-off runs in it ended in SIGNOFF PASS (28 and 31 checks). A DRC run at 4 threads shared the machine for most of that time. A second fresh clone, of commit 177037c, which changes only the README and the run table, passed the same 14 steps in 90 minutes on an otherwise idle machine, 38 of them in the sign-off (run wre_ci_177037c). The run stays under the 180-minute limit, but above the 30 minutes aimed at, because the whole sign-off is in it.
