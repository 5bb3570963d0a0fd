wre_engine_eco_r01: UNCONVERGED by functional ECO
=================================================

Commit af18505, ``make THREADS=8 wre_engine_eco-final`` from release 1.1's routed top (final.def sha256 6d67a765). The ECO'd top's final.def has sha256 23ebb261.

The patch script proved 3,464 of the 3,491 cones that differ in structure between the two synthesized netlists equal, and left 27 changed register inputs (``target_q[2]``, ``target_q[3]``, ``error_q``, ``ack_rdata[23:0]``) and 48 new flops. It copied 309 cells and removed 125 that read nothing afterwards. The edits and the incremental routing took 6 s, and the ECO stage for timing found nothing to repair::

   [INFO FLW-0974] functional ECO: cells 309 flops 48 removed 125 stitched 48 rewired 27
   [INFO FLW-0962] ECO: cells resized 0 added 357 removed 125 moved 0, nets to route 745
   [INFO FLW-0961] ECO: nothing to repair, the routed database is kept

A first attempt joined the new cells to the reused nets themselves. The copied reset logic then loaded the root of the synchronous reset's buffer tree, whose slew rose to 233 ps, and setup at SS fell from +54.1 to +9.4 ps on the reset path into the tile links. Taking each input from the nearest buffered copy of its net kept the slack.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - First attempt
     - wre_engine_eco_r01
   * - Setup WNS at SS
     - +54.1 ps
     - +9.4 ps
     - +54.3 ps
   * - Hold WNS at FF
     - +5.9 ps
     - +5.9 ps
     - +5.9 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Nets rerouted (sign-off)
     -
     -
     - 1,007

The first build of this patch swept the replaced logic before the new cells took their inputs from buffered copies, and one new cell was left on the net of a removed buffer. Sign-off's structure check failed it (``undriven: eco_74.C2``) and its rtl check found ``u_csr.ack_rdata[18]`` different from the RTL. The sweep now runs last, and 125 cells are removed instead of 126.

``signoff run --only frozen,structure,rtl,slack`` then passed all four (build/signoff_eco/check2)::

   PASS  structure    6 of 6 items passed, 31 s
   PASS  rtl          6 of 6 items passed, 65 s
   PASS  frozen       6 of 6 items passed, 67 s
           note: placement: frozen.except allows 125 changes
   PASS  slack        42 of 42 items passed, 130 s
   figures: cells_added=357 cells_removed=125 ... nets_rerouted=1007 setup_slack_func_SS_ns=0.077075 ... hold_slack_func_FF_ns=0.00535 Not run yet: the whole sign-off, power, DRC, the scan and reset checks and the hand-off views of the ECO'd top.
