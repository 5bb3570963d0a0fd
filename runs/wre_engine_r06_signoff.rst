Top r06: the re-closed top signed off
=====================================

Run r06 is the top of floorplan A (runs/wre_engine_r05_keepout.rst) built from the RTL of commit 7160fe3, in which the window sequencer sends the commit with the convergence decision. The keep-out stands in the south-west hub slot at (110.400, 78.435) to (150.400, 118.435) um, and tile 7 is mirrored. The tile is the routed tile of runs/wre_tile_r05_routed.rst, unchanged (``final.def`` sha256 6bdad2f1). The routed top is ``final.def`` sha256 2e30099b, built by ``make THREADS=8 wre_engine-final`` at commit 6c2261a. The whole sign-off runs with ``--record`` were made at 7b63783 (tile) and 19ca73e (top), and the project's own checks and the release runs at 12d2e70, all on the same two layouts.

Flow and ECO stage
------------------

Detailed routing ended with 0 violations. The flow's final report gave setup +53.7 ps at SS and hold +7.3 ps at FF, with 4,669 hold buffers (4.34% of the top's cell area, 3,015 of them on scan paths only). The ECO stage read the routed database with the parasitics of both corners and found nothing to repair (build/wre_engine/eco.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup WNS at SS (ps)
     - 53.7
     - 53.7
   * - hold WNS at FF (ps)
     - 7.3
     - 7.3
   * - slew, capacitance and fanout violations
     - 0, 0, 0
     - 0, 0, 0
   * - router violations
     - 0
     - 0
   * - cells resized, added, moved; nets routed
     - 0
     - 0

Sign-off
--------

Both whole runs with ``--record`` end in SIGNOFF PASS: the tile with 28 checks, the top with 31, among them ``levels``, ``goals``, ``rebuilt`` and ``faults``. The release runs (``signoff run --release``, each into a folder of its own) at 12d2e70 on the same layouts pass too, with 29 and 32 checks. From the top's release run::

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  lvs          7 of 7 items passed, 409 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  mutants      2 of 2 items passed, 1890 s
   PASS  drc          3 of 3 items passed, 1968 s
           note: the deck ran on 191 of the die's 952 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       3 of 3 items passed, 340 s
   SIGNOFF PASS wre_engine: 32 passed; not applicable: frozen, antenna

and from the tile's::

   SIGNOFF PASS wre_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - setup slack at SS (ps)
     - +78.9
     - +65.2
   * - hold slack at FF (ps)
     - +6.8
     - +7.3
   * - ``clk`` arrival at the registers, SS, TT, FF (ps)
     - 151 at SS
     - 359, 268, 217
   * - power at TT, workload (mW)
     - 13.2
     - 195.9, the twelve tiles included
   * - static IR drop
     - 0.376% (``VDD``)
     - 1.548% (``VSS``)
   * - die area (um2)
     - 3,943.9
     - 93,288.7
   * - placed cells, cell area (um2)
     - 14,089, 2,393.4
     - 50,043, 6,644.2
   * - wire length (um)
     - 
     - 629,678

Convergence decision
--------------------

``scripts/decision_slack.tcl`` times the decision's own stages on the routed top with the flow's parasitics and the tile's views. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Setup at SS
     - Hold at FF
   * - port flags
     - ``u_conv_check.flags``
     - 113.4
     - 16.3
   * - decision
     - ``u_conv_check.exceeded``, ``u_window_seq.committing``, ``restoring``
     - 312.7
     - 19.9
   * - commands
     - ``u_window_seq.cmd_commit``, ``cmd_read_all``
     - 228.7
     - 20.3
   * - link
     - ``g_tile[*].u_link.seq_commit``, ``seq_read``
     - 135.9
     - 8.9
   * - tile pins
     - ``seq_*`` inputs of the tiles
     - 331.5
     - 47.4

The slowest stage is the port flags, +113.4 ps at SS. The testbench's decision monitor counts 7 cycles at most for a restore and for a commit (tb/README.rst).

Hold endpoints
--------------

The ten worst hold endpoints of each level at FF in ``func``, from ``make checks``. The top's list is the top with the tile's views, as its sign-off times it (``build/checks/flat/abstract.func.fast.hold_endpoints.tsv``). The tile's list is ``build/checks/hold_endpoints.wre_tile.func.fast.tsv``.

.. list-table:: Top
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Startpoint
     - Endpoint
   * - 7.3
     - port
     - ``apb_pwdata[19]``
     - ``u_apb_slave.pwdata_q[19]``
   * - 7.4
     - port
     - ``apb_pwdata[25]``
     - ``u_apb_slave.pwdata_q[25]``
   * - 7.4
     - scan
     - ``g_tile[7].u_link.ld_kind[2]``
     - ``g_tile[5].u_link.ex_high[11]``
   * - 7.5
     - scan
     - ``u_conv_check.g_capture[4].change0[16]``
     - ``u_conv_check.g_capture[4].change0[18]``
   * - 7.6
     - port
     - ``apb_pwdata[27]``
     - ``u_apb_slave.pwdata_q[27]``
   * - 7.8
     - scan
     - ``u_csr.ack_rdata[18]``
     - ``u_csr.ack_rdata[22]``
   * - 7.8
     - scan
     - ``u_csr.cfg_wdata[9]``
     - ``u_window_seq.threshold_data[17]``
   * - 7.9
     - scan
     - ``u_conv_check.g_capture[4].change0[20]``
     - ``u_conv_check.g_capture[4].change0[22]``
   * - 8.0
     - scan
     - ``u_csr.start_wdata[57]``
     - ``u_csr.start_wdata[48]``
   * - 8.2
     - scan
     - ``u_csr.write_data[18]``
     - ``u_res_egress.header[0][30]``

.. list-table:: Tile
   :header-rows: 1

   * - Slack (ps)
     - Class
     - Startpoint
     - Endpoint
   * - 7.3
     - scan
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[4].g_entry.value[10]``
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[8].g_entry.value[12]``
   * - 7.3
     - scan
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[3].g_entry.value[14]``
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[7].g_entry.value[3]``
   * - 7.3
     - scan
     - ``g_lane[2].u_coef_bank.g_dot[1].g_term[3].g_entry.value[14]``
     - ``g_lane[2].u_coef_bank.g_dot[1].g_term[5].g_entry.value[14]``
   * - 7.5
     - scan
     - ``u_regfile.g_entry[12].value[17]``
     - ``u_regfile.g_entry[23].value[25]``
   * - 7.5
     - scan
     - ``u_regfile.g_entry[8].value[18]``
     - ``u_regfile.g_entry[7].value[20]``
   * - 7.8
     - scan
     - ``g_lane[1].u_coef_bank.g_dot[1].g_term[0].g_entry.value[8]``
     - ``g_lane[1].u_coef_bank.g_dot[0].g_term[0].g_entry.value[8]``
   * - 7.9
     - scan
     - ``g_lane[2].u_coef_bank.g_dot[1].g_term[0].g_entry.value[6]``
     - ``g_lane[2].u_coef_bank.g_dot[0].g_term[4].g_entry.value[6]``
   * - 7.9
     - scan
     - ``g_lane[1].u_coef_bank.g_dot[2].g_term[7].g_entry.value[6]``
     - ``g_lane[1].u_coef_bank.g_dot[2].g_term[3].g_entry.value[4]``
   * - 8.0
     - scan
     - ``g_lane[2].u_coef_bank.g_dot[1].g_term[3].g_entry.value[2]``
     - ``g_lane[2].u_coef_bank.g_dot[1].g_term[5].g_entry.value[2]``
   * - 8.1
     - scan
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[7].g_entry.value[15]``
     - ``g_lane[0].u_coef_bank.g_dot[2].g_term[8].g_entry.value[15]``

Every endpoint is a flop's data (``D``) or scan input (``SI``). The scan rows are shift paths from one flop's ``QN`` to the next flop's ``SI``, which ``func`` times too because its case analysis holds only ``scan_en``. The port rows are the APB write data against its input budget on ``pclk``. None rests on an exception: the tile's constraints set no false path, multicycle path or delay bound (sign-off counts 0 excepted endpoints in the tile), and the top's only remove the hold checks of the ``clk`` to ``pclk`` crossings and of the reset ports (``set_false_path -hold``), and bound their setup with ``set_max_delay``, while every path above starts and ends on one clock at a port or register that no exception names.

Flat timing reads one endpoint of the top worse than the top's own view: ``scan_in[5]`` into ``u_res_egress.fifo_word[2][17]/SI`` at +6.3 ps. The port budgets count from the mean clock arrival, and in the flat view that mean takes in the tiles' registers, so this input's budget moves by about 1 ps. The other nine of the flat list are the tiles' ``coef_bank`` scan paths at +7.3 ps, the tile's own worst endpoint in every copy.

Own checks
----------

``make checks`` at 12d2e70 passes every item:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - top layout
     - SLVT 8.1% of 50,043 cells, 418 pins on their edges, 12 channels of 11.88 to 11.93 um, keep-out 40 x 40 um with 0 instances, 0 of 51,332 signal nets' and 0 of 114,526 supply shapes inside on M1 to M7, its centre 36.8 um west and 41.0 um south of the die centre, 99 scan chains of at most 472 flops
   * - flat timing
     - setup +75.03 ps at SS, hold +6.33 ps at FF, in both modes (doc/checks.rst)
   * - IR split
     - tile 0.376% and 0.356%, top 1.388% (``VDD``, at ``g_tile[6]``) and 1.548% (``VSS``, at the coupling memory), sums 1.764% and 1.904% of the rail
   * - keep-out rating
     - 93.7% of the warmest position with sign-off's power, 96.5% with the memories at their specified power (bar 90%); the warmest 120 um neighbourhood is centred 3 um from the keep-out's centre in both

Not checked
-----------

* Sign-off's DRC of the top ran on a sample of 191 of the die's 952 windows. One other draw (``signoff run -j 4 --seed 2 --only drc``, at commit 0bbe43d on the same layouts) ran on another 191-window sample and found 0 violations, as the same draw did on 36 of the tile's 48 windows. How far the two draws overlap was not worked out, and the rest of the windows were not run.
* The decision stages were timed with the flow's parasitics and the tile's views, not flat.
* The keep-out rating is power density, not temperature (doc/plan.rst, Keep-out).
