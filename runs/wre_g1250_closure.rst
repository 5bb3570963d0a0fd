wre_g1250: closing release 1.2's engine at 800 ps
=================================================

The speed grade builds release 1.2's function (rtl/ with eco/rtl.patch) at 800 ps with the grade's constraints (constraints/\*_g1250\*.sdc: 24 ps setup uncertainty, 800 ps bounds between the clocks), in release 1.2's outline and with its pins. ``make GRADE=g1250`` runs every stage in build/g1250. No RTL change was needed: the tile met after the first route, and every miss at the top lay on port paths, whose causes were in the layout flow.

Trials
------

Each row is one run of both levels from synthesis to the ECO stage, judged on the flow's own reports and on scripts/class_slacks.tcl, which times the routed level one corner at a time as sign-off does.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tile setup, hold (flow)
     - Top setup after tree, routed (flow)
     - Outcome
   * - wre_g1250_r01_trial
     - the grade's constraints, tile outline kept (``floorplan.py --die``)
     - +47.4, +6.5 ps
     - -43.8 ps, not routed
     - global routing stopped (GRT-0232): 2,653 overflow beside the source memory ``u_src_ingress.g_memory[0]``
   * - wre_g1250_r02_long_nets
     - nets between ports and tiles on M5 to M7 before the first repair (tools/hooks/long_nets.tcl); the tile's outputs held to 40 ps slew
     - +67.4, +7.2 ps
     - +4.7 ps, +22.5 ps
     - routed, 0 router violations; the pins had moved (263 of 418 against release 1.2)
   * - wre_g1250_r03_release_pins
     - every pin from release 1.2's LEF (flow/pins_from_lef.tcl)
     - unchanged
     - +9.7 ps routed
     - frozen check passes; sign-off slack -3.4 ps at SS on 2 ends (``src_data[57]``)
   * - wre_g1250_r04_margin30
     - flow setup margin 30 ps, and an ECO that may take out buffers
     - unchanged
     - +1.3 ps routed
     - worse, and no hold buffer was taken out; dropped
   * - wre_g1250_r05_trim_hold
     - ECO takes surplus hold buffers off ends under 50 ps (flow/trim_hold.tcl)
     - unchanged
     - +9.7 ps to +21.3 ps in the ECO, 204 buffers out
     - sign-off slack +12.8 ps at SS (``src_valid`` to ``u_src_ingress.ready_q``), hold +5.3 ps at FF
   * - wre_g1250_r06_port_margin
     - the compute ports' budgets 30 ps tighter in the layout flow (``SDC_PORT_MARGIN``)
     - unchanged
     - +10.9 ps routed, with the margin
     - worst class +39.5 ps at SS by class_slacks.tcl, hold +7.5 ps at FF; kept

Causes and fixes
----------------

In r01 the top missed on the paths between the scan ports and the tiles, which run up to 230 um from the south edge to the tiles. Repair planned their repeaters on the platform's average signal wire (0.032 ohm/um), and the extra buffers that it then needed crowded the channel beside the source memories until global routing overflowed. The upper layers have under half that resistance (M7 0.0125 ohm/um), and with the 169 nets between ports and tiles held to M5 to M7 from the first repair on, the top met after the tree and routed. In the same run the tile's outputs were held to 40 ps of slew, because in r01 a delay cell drove ``scan_out[1]`` into the top's long wire at 189 ps. The tile's clock-to-``scan_out`` arc did not shorten by it (264 ps in r01, 292 ps in r02 with a larger load at the top), so the gain is the top's.

r02 let the pin placer move the pins, which a drop-in cannot take. r03 places each pin where release 1.2's committed LEF has it. Sign-off then found two ends 3.4 ps short, both behind the source stream's data inputs. The path from ``src_data[5]`` held seven hold buffers, about 300 ps at SS, with 92 ps of hold slack to spare at FF: each stage had padded hold against its own parasitics and its own reference register for the ports, and no stage took padding out.

r04 tried to recover this with more setup margin in every stage and an ECO allowed to take out buffers. The repair left hold buffers alone, and the larger margin made the routed top worse, so the change was dropped. r05 removes the surplus at its cause: on every end under 50 ps at SS the ECO stage takes out single-fanout hold buffers of the path while the end keeps the hold margin plus 10 ps at both corners, and judges hold again afterwards. 204 buffers came out, and sign-off's slack rose to +12.8 ps.

The flow loads both corners together, and the signoff helper then counts the ports from one register for both, while sign-off counts them from the slow corner's own mean register. On the source stream the flow read 27.7 ps where sign-off read -3.4 ps. r06 gives the compute ports' budgets a 30 ps margin in the flow only, so that every stage repairs these paths against sign-off's view. With it the classes read:

.. list-table:: Worst setup slack at SS by class, scripts/class_slacks.tcl on the routed levels (ps)
   :header-rows: 1

   * - Class
     - Release 1.2 at 900.9 ps
     - Grade at 800 ps
   * - tile: lanes' accumulate
     - +78.5
     - +84.6
   * - tile: multiplier and product
     - +67.5
     - +69.9
   * - tile: register-file read, write, bypass groups
     - +265.2, +291.2, +126.4
     - +164.8, +228.7, +71.1
   * - tile: link inputs, link outputs
     - +110.9, +221.5
     - +86.5, +217.8
   * - tile: scan ports, waveform memory
     - +236.1, +276.5
     - +203.4, +247.0
   * - top: convergence decision
     - +96.0
     - +83.7
   * - top: tile links and scan ports
     - +74.9
     - +39.5
   * - top: stream ports
     - +74.9
     - +64.0
   * - top: paths through the memories
     - +119.2
     - +43.9

The grade's synthesis, given 800 ps, built faster lane arithmetic, so the tile's accumulate and multiplier classes have more slack at 800 ps than release 1.2's had at 900.9 ps.

Sign-off
--------

r06 is the grade's layout: tile final.def sha256 9ab4b5c6, top a297375d, both rebuilt byte for byte from synthesis. Its whole sign-off (runs wre_tile_g1250_signoff and wre_engine_g1250_signoff, figures in runs/signoff.csv) passed every check of both levels, except the top's ``rebuilt`` before views/1.3 were committed. The figures against release 1.2's:

.. list-table:: Release 1.3 against release 1.2, from sign-off and ``make GRADE=g1250 flat-timing``
   :header-rows: 1

   * - Figure
     - Release 1.2 (900.9 ps)
     - Release 1.3 (800 ps)
   * - setup at SS: tile, top, flat
     - +71.9, +77.1, +55.3 ps
     - +73.7, +43.2, +35.8 ps
   * - hold at FF: tile, top, flat
     - +6.6, +5.35, +5.7 ps
     - +6.9, +7.6, +7.15 ps
   * - timing exceptions: top, tile
     - 13, 1
     - 13, 1
   * - SLVT share: tile, top
     - 2.3%, 8.8%
     - 1.5%, 9.0%
   * - cell area: tile, top
     - 2,372.7, 6,656.8 um2
     - 2,415.6, 6,749.7 um2
   * - cells: tile, top
     - 13,810, 49,409
     - 14,187, 51,169
   * - hold buffers: tile (share of its cell area), top
     - 995 (2.53%), 4,367
     - 1,178 (2.90%), 5,741
   * - wire length: tile, top
     - 73,104, 636,105 um
     - 72,109, 646,899 um
   * - power at TT, computing: tile, engine
     - 7.26, 110.93 mW
     - 8.06, 122.10 mW
   * - step and iteration
     - 39 and 1,286 cycles, 35.1 and 1,158.6 ns
     - 39 and 1,286 cycles, 31.2 and 1,028.8 ns

The cell counts, SLVT shares and hold buffers are counted in the routed DEFs (cells without taps and fillers; hold buffers are the instances named ``hold*``). The power rises with the clock for the same work per cycle (7.26 mW x 900.9/800 = 8.18 mW for the tile). The top has 1,374 more hold buffers than release 1.2. In r06 the ECO stage took only 5 out, because with the port margin the stages before it had already kept the port paths' setup, and the padding that remains costs no end its setup.

After this record's figures, ``signoff run --release`` passed on both levels (runs wre_tile_g1250_release and wre_engine_g1250_release_c660646, 29 and 32 checks), a second DRC draw (``--seed 2``) found 0 violations on both (runs wre_tile_g1250_drc_seed2 and wre_engine_g1250_drc_seed2), ``make GRADE=g1250 ir-split keepout-rating`` passed (0.974% on ``VDD``, 0.919% on ``VSS``, keep-out 95.4% and 93.6%), and ``make signoff`` on a fresh clone rebuilt both layouts byte for byte (run wre_signoff_463c702).
