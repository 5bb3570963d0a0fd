Top run 2: first placements
===========================

The top was synthesized with the tile as a macro (``make wre_engine-synth``) and placed at the SS corner with scan flops, clock gates, 5% derates and the setup uncertainty in the constraints (``make wre_engine-place``). Clocks are ideal at this stage. With the tile's views, synthesis gave 26,173 cells with 6,857 registers and an estimated worst slack of -192 ps, most of it on ``res_ready`` into ``u_res_egress.issue_ok`` (a fan-out of 134 before any buffering).

Three sets of tile views were used as they became available:

* Run A: a drawn stand-in of the expected outline (79.0 x 61.0 um) with guessed arcs (130 to 190 ps clock to output, 45 to 55 ps setup).
* Runs B to D: an abstract and a timing model written from an earlier placement of the tile (71.4 x 55.6 um).
* Runs E0, E and F: the tile's own views (build/wre_tile/views, 71.982 x 55.350 um), written from its placed database. In runs A to E the third source memory was turned to face its pins north. Run F stands it upright with its pins east, because the router found no access to the turned memory's pins (see the routing trial below).

The floorplan script picked up each outline without edits. None of these views comes from a routed tile, so every figure below is an estimate.

Crossing bounds lost at the scan swap
-------------------------------------

In the first placement the paths between ``clk`` and ``pclk`` were timed as synchronous paths::

    u_apb_slave.apb_prdata[13]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 99671.16 100069.84 -398.69 (VIOLATED)
    u_csr.write$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL) 990036.75 990072.12  -35.38 (VIOLATED)

The bounds were written between the registers of each clock. The scan swap replaces every flop by a new instance, and the flow's saved constraints lost the bounds with the old instances. In the functional constraints the bounds now name the two clocks, which outlive the swap. The shift constraints keep them between registers, because there the scan enable is a timed input that reaches both domains and keeps its own budget. Afterwards every crossing met its 900 ps bound with over 700 ps to spare.

Scan outputs across the die
---------------------------

The tiles' scan outputs are wired straight to ``scan_out`` pins on the south edge and keep 50% of the period in func. From a north-row tile that is a wire of about 230 um, and the slew repair of the placement stage left chains of small buffers on it (run E0)::

    g_tile[0].u_tile/scan_out[3] (wre_tile)   103.6
    load_slew14444/Y (BUFx2_ASAP7_75t_L)      207.7   (five in a row, about 50 ps each)
    scan_out[12] (out)                        501.8   required 423.4   slack -78.4

The flow repairs setup only after the clock tree, so the top now runs a setup repair right after the slew repair (flow/wre_engine/place_repair.tcl). With it the scan outputs arrived by 347 ps at the latest and the worst slack rose from -78.4 to +76.5 ps (run E).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Density
     - Cells
     - Cell area (um2)
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold FF (ps)
     - Overflow edges
   * - A
     - drawn stand-in
     - 0.60
     - 30,621
     - 5,009
     - +25.8
     - 0
     - -15.9
     - 3
   * - B
     - earlier tile placement
     - 0.60
     - 37,988
     - 5,900
     - +30.9
     - 0
     - -19.0
     - 56
   * - C
     - earlier tile placement
     - 0.50
     - 38,514
     - 5,973
     - -42.8
     - -91.9
     - -19.7
     - 8
   * - D
     - earlier tile placement
     - 0.55
     - 38,230
     - 5,928
     - +30.6
     - 0
     - -19.4
     - 13
   * - E0
     - tile's own
     - 0.55
     - 38,418
     - 5,950
     - -78.4
     - -147.4
     - -19.1
     - not run
   * - E
     - tile's own, setup repair after placement
     - 0.55
     - 37,931
     - 5,933
     - +76.5
     - 0
     - -19.5
     - 30
   * - F
     - as E, third source memory upright
     - 0.55
     - 38,461
     - 5,973
     - +75.0
     - 0
     - -18.9
     - 17

Overflow counts the global router's edges over capacity, with the platform's 0.25 layer adjustment. Hold is before the clock tree and its repair. The density of 0.55 was kept from runs B to D: 0.60 left four times the overflow, and 0.50 spread the hub so far that a scan output missed by 43 ps.

Run F has a die of 336.042 x 280.260 um (1.199:1), channels of 11.922 and 11.880 um, a core utilization of 64.5% with the macros (20.8% of the rows) and 1.1% SLVT cells. Its worst paths are scan outputs (+75.0 ps) and the top's own ``res_ready`` to ``u_res_egress.issue_ok`` (+84.9 ps).

Congestion
----------

The overflow of run F lies in the hub around (130 to 150, 110 to 170) um, where the crossbar sits beside the central channel, and one edge lies near (70, 70) um. The west channel's mouth (y from 134.2 to 146.1 um) has none. The most nets that cross it on one layer are 98 on M4, against 248 tracks (186 after the adjustment):

.. list-table::
   :header-rows: 1

   * - Cut across the mouth (run F)
     - M2 nets
     - M4 nets
     - M6 nets
   * - x = 20 um, in the channel
     - 36
     - 51
     - 24
   * - x = 45 um
     - 71
     - 77
     - 48
   * - x = 70 um, at the hub
     - 97
     - 98
     - 54

Clock tree trial
----------------

The flow's tree stage was run once on run D to try the memory clock hooks. The memories' clock pins came off the net before the tree and went onto the leaf net of their nearest flop after it (``u_start_mem.u_ram on clknet_leaf_46_clk``). At SS the memories' late clock arrival was 479 to 486 ps against a mean register arrival of 432 ps, so they sit on the register tree's leaves. After the ports were timed again from the mean arrival and repaired, setup was -10.0 ps (TNS -18.7 ps), all on scan inputs into the north-row tiles, and hold was +16.9 ps at SS and +5.1 ps at FF for the top's own paths. That timing model had no clock latency inside the tile and no fast view, so the tiles' balance and the hold at their pins mean nothing yet.

Routing trial
-------------

The flow's tree, global routing and detailed routing stages were run on run E and then on run F, with the flow's own settings for everything after placement. On run E global routing stopped at the turned memory::

    [ERROR DRT-0073] No access point for u_src_ingress.g_memory\[2\].u_mem.u_ram/rd_out[0] (fakeram_256x64). 139 pins have none

On run F every stage finished. Detailed routing went from 7,124 violations in its first pass to 0 in its seventh, so the tiles' pins, the open strips along them and the memories' pins are all reached. After global routing the flow's own report gave setup +47.4 ps and hold +4.3 ps, with 2,608 hold buffers and 308 ps of clock skew. The tile's views carry no clock tree of their own yet, so the skew and the hold buffers say little about the final tree.

Faults found
------------

* The top's 6,715 ``clk`` flops do not fit in 8 chains of 500. The stitch script stops there, so these runs were made with that limit raised to 1,000, and the top's chains held 839 and 840 flops (136 on ``pclk``). ``TOP_SCAN_CHAINS`` must be at least 15 (one ``pclk`` chain and 14 ``clk`` chains).
* With the tile's views, 120 register inputs of the tile links are unconstrained in both modes (``g_tile[*].u_link.ex_word[27..31]`` and ``[59..63]``). The tile ties those ``ex_data`` bits low, so its model has no arc for them.

Not run: timing with extracted parasitics, and sign-off's layout and timing groups. The early sign-off run on run E's layout passed the locks, taps, exceptions and every constraint item (23 of 23) once the tile was given a typical view as well, written from its placed database at TT. With only slow and fast views the run stops, because every macro needs a view for the typical corner. The one failure left is the 120 unconstrained endpoints above.
