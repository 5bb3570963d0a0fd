Top run 4: routed top, power grid and bump feed
===============================================

The top was taken through the clock tree, routing and the final stage with the routed tile's views (LEF, and SS and FF Liberty written one corner a session), and its GDS took in the tile's routed layout. Five layouts of the top decided the settings. All of them were built from the RTL of commit c8f69dd at eight threads, with the same routed tile (tile run 5, run C).

Run A: first routed top
-----------------------

The first layout passed 27 of 29 applicable checks of the whole sign-off run, timing in both modes included (setup +87.5 ps at SS, hold +6.0 ps at FF, clock skew 38.0 ps, no router or DRC violation). Power and IR drop were not computed::

   FAIL  power        3 of 4 items passed, 648 s
         fail period/pclk: the workload ... runs pclk at 0.9 ns, and the mode func signs it off at 10 ns
   SIGNOFF FAIL wre_engine (not signed off): 27 passed; failed: power, ir

The testbench configures the engine with ``pclk`` as fast as ``clk``, to keep the runs short, and sign-off takes a clock's period over the whole workload. The bench now takes ``+config_pclk_ns=10`` for the power run, and prints ``compute_start_ns`` and ``compute_end_ns`` so that power is counted only while the engine computes. Its hold repair had also used 6,036 BUFx2 and BUFx4 cells (507.5 um2, 7.6% of the top's cell area), because the top still barred the delay cells, which the tile had freed.

Run B: delay cells
------------------

With the small cells barred by family at the top too, hold repair used 6,460 cells, mostly ``HB1xp67``, in 407.5 um2. The final report read setup +57.7 ps at SS and hold +6.6 ps at FF.

Run C: supply from the bumps
----------------------------

With the power check running, the drop from the bumps of doc/integration.rst was over the top's 2% share (runs/wre_engine_power_density.rst). Two causes were found. The 64x28 coupling memory draws 4.1 mW in the analysis on a 14.6 x 6.0 um outline, and its current reached the grid through one M6 strap and one M7 strap a rail. And the M8 and M9 straps, 1.6 um at 21.6 um a pair, spread each bump's current poorly, since M9 has 0.4 ohm a square. Run C gave the memories M5 and M6 straps of their own at 1.08 um and halved the pitch of M8 and M9 to 10.8 um. A trial with M7 straps in the memories' grid as well made the memory's ``VDD`` drop worse (34.6 mV), because those straps replaced the core's M7 over the memory and met no ``VDD`` strap on M8, and was dropped.

Run D: denser M7
----------------

Run D also halved the pitch of the top's M7 straps to 5.4 um, so that the 64x28 memory meets two M7 straps a rail. Its whole sign-off run passed 28 checks, power and IR drop included, and failed one::

   FAIL  electrical   12 of 13 items passed, 194 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   SIGNOFF FAIL wre_engine (not signed off): 28 passed; failed: electrical

The repairs inside timing-driven global placement had taken the port buffer of ``presetn`` out, which run A had kept. After placement, flow/wre_engine/place_repair.tcl now buffers each input port whose net reaches logic directly and keeps that buffer through later repairs.

.. list-table:: Drop from the 48 bumps, power and IR checks alone
   :header-rows: 1

   * - Run
     - Power (mW)
     - Worst ``VDD``
     - Worst ``VSS``
     - Worst place
   * - A with the bench configuring at 100 MHz, old grid (runs/wre_engine_power_density.rst)
     - 173.9 (tiles 11.37 mW each)
     - 3.72% (26.0 mV)
     - 3.98% (27.9 mV)
     - 64x28 memory
   * - C
     - 195.9 (tiles 13.2 mW each)
     - 2.25% (15.8 mV)
     - 2.14% (15.0 mV)
     - 64x28 memory
   * - D
     - 195.9
     - 1.39% (9.7 mV)
     - 1.56% (10.9 mV)
     - ``g_tile[6]`` and the 64x28 memory

The tiles draw 13.2 mW each in run C and D because their power is now counted from the engine's first start to its last result, no longer over the whole run.

Run E: port buffer on presetn
-----------------------------

Run E is run D with the buffer on ``presetn``, and it is the current top. Its whole sign-off run (``signoff run signoff/wre_engine.toml -j 6 --record``) passed every check in both modes::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1985 s
   PASS  drc          3 of 3 items passed, 2266 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS wre_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run A
     - Run E (current)
   * - Placed cells (tiles apart)
     - 48,851
     - 49,480
   * - Cell area (um2)
     - 6,687.5
     - 6,581.6
   * - Hold buffers
     - 6,036 (507.5 um2, 7.6%)
     - 4,196 (256.9 um2, 3.9%)
   * - Setup slack, SS, ``func`` and ``shift`` (ps)
     - +87.5, +679.1
     - +48.8, +706.1
   * - Hold slack, FF (ps)
     - +6.0
     - +5.3
   * - Clock latency at SS, skew, slew (ps)
     - 340, 38.0, 22.8
     - 339, 28.3, 25.6
   * - Power, TT, while computing (mW)
     - not computed
     - 195.8 (tiles 13.2 mW each)
   * - Static drop, ``VDD`` and ``VSS``
     - not computed
     - 1.39% (9.7 mV at ``g_tile[6]``), 1.56% (10.9 mV at the 64x28 memory)
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - Lines, branches covered
     - 100%, 99.6%
     - 100%, 99.6%
   * - Mutants caught, all and control
     - 100%, 100%
     - 100%, 100%

The setup slack fell from +87.5 to +48.8 ps over the runs, mostly with the denser M7 straps, which take a fifth of the M7 tracks that the top's long wires use. The worst hold is at a scan input of the source ingress. Over both levels the macro holds 170,532 logic cells (buffers and ties aside) and about 218,000 placed cells, against the estimate of about 320,000.

The flow itself repeats exactly: run E built at six threads and again at eight gave the same DEF, netlist and SPEF.

Not checked
-----------

* The drop figures of runs C and D in the first table come from power and IR runs alone (``--only power,ir``), on copies of the build that held the same routed tile, and those of run A from a copy of the working tree whose testbench configured at 100 MHz.
* The memories' power rests on the kit's stand-in views plus the specified figures, so the drop at the memories is an estimate.
