Engine interface
================

The engine steps up to twelve subnets of a torn power-electronics network in lockstep, one per solver tile, and relaxes their interface waveforms window by window (Gauss-Jacobi waveform relaxation). You load the models and the initial conditions over APB, stream source samples in on the west edge, and take committed interface waveforms out on the east edge. This document gives what is seen at the ports and registers, fully enough to verify the engine from it. The numbers and rules that a testbench needs are stated here once.

It describes release 1.2. Release 1.2 adds the register ``UNCONVERGED`` (address 0x001C), made by a functional ECO on the routed layout of release 1.1; nothing else at the ports or in the registers differs. In releases 1.0 and 1.1 address 0x001C is not a register address, and an access to it ends with ``apb_pslverr``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Drives
   * - ``clk``
     - 1.11 GHz (900.9 ps) in function, 100 MHz in scan shift
     - everything but the APB slave
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - the APB slave and its side of the request handshake
   * - ``rst_n``
     - active low, asserted asynchronously, released through a two-flop synchronizer on ``clk``
     - the compute domain
   * - ``presetn``
     - active low, asserted asynchronously, released through a two-flop synchronizer on ``pclk``
     - the APB slave

``pclk`` can be stopped while no access is in progress and neither reset is low. Each reset must be held low for at least 30 ns (three ``pclk`` periods) with both clocks running. That length lets the ``pclk`` side clear a pending request at one of its edges before the compute domain leaves reset, so that a request dropped by a reset can never act after it.

A reset of the compute domain (``rst_n`` alone) does the following.

* ``src_ready`` and ``res_valid`` fall in the cycle in which ``rst_n`` falls, without waiting for a clock edge, and stay low until the compute domain has left reset. No stream word is taken or given during reset.
* The engine stops. Source words that were received but not yet used are discarded, and so are result words not yet sent. The window count, the flags, ``UNCONVERGED``, the cycle counters and ``LIMIT`` return to their reset values.
* The coefficients, the coupling and threshold memory and the window-start memory keep their contents. After a reset while the engine is stopped you can start again without rewriting the configuration. After a reset in a run the window-start memory can hold words of two successive commits, because the save that follows a commit can still run after the window's header is offered. Rewrite it before you start again.
* The APB side holds its own copy of the compute reset, asserted at once and released two ``pclk`` edges after ``rst_n`` rises. While it is asserted every access ends with ``apb_pslverr`` after two wait states, and an access already waiting for the compute domain is dropped and ends with ``apb_pslverr``. Such an access has no effect, unless the compute domain had already carried it out by the third ``clk`` edge after ``rst_n`` fell, while its reset was still on its way to the registers. An access that starts in the first ``pclk`` cycle after ``rst_n`` rises therefore ends with ``apb_pslverr``, and one that starts three ``pclk`` cycles or more after it is served.

A reset of the APB domain (``presetn`` alone) clears the APB slave. The compute domain runs on, and both streams are unaffected. An access in progress when ``presetn`` falls is abandoned, and a write in it may or may not take effect. An access that starts in the first ``pclk`` cycle after ``presetn`` rises is served normally, with wait states.

Both resets together act as each of them alone.

Top ports
---------

Every functional port is registered beside its pin. Inputs are sampled on the rising edge of their clock and outputs change after it.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - compute clock
   * - ``pclk``
     - in
     - 1
     -
     - south
     - APB clock
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - compute reset, active low
   * - ``presetn``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``src_valid``
     - in
     - 1
     - ``clk``
     - west
     - source word offered
   * - ``src_ready``
     - out
     - 1
     - ``clk``
     - west
     - source word taken when both are high at an edge
   * - ``src_data``
     - in
     - 64
     - ``clk``
     - west
     - source word
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - east
     - result word offered
   * - ``res_ready``
     - in
     - 1
     - ``clk``
     - east
     - result word taken when both are high at an edge
   * - ``res_data``
     - out
     - 64
     - ``clk``
     - east
     - result word
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 14
     - ``pclk``
     - south
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - south
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - south
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - south
     - error, valid with ``apb_pready``
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable; 0 in function
   * - ``scan_in``
     - in
     - 99
     - both
     - south
     - scan chain inputs
   * - ``scan_out``
     - out
     - 99
     - both
     - south
     - scan chain outputs

The source stream follows the usual valid and ready rules. A word is taken at a rising edge of ``clk`` at which ``src_valid`` and ``src_ready`` are both high. ``src_ready`` may fall at any time, and it may rise without ``src_valid``. ``src_valid`` may also fall, and ``src_data`` change, before a word is taken. The result stream obeys the same rules in the other direction, and in addition ``res_valid``, once high, stays high with ``res_data`` unchanged until the word is taken (reset aside).

Numbers and words
-----------------

States, source samples and interface values are 27-bit two's complement numbers with 20 fraction bits (range -64.0 to just under +64.0). Coefficients are 18-bit two's complement numbers with 16 fraction bits (range -2.0 to just under +2.0).

A 64-bit word carries two values, the first in bits [26:0] and the second in bits [58:32]. The other bits are 0 in every word the engine sends and are ignored in every word it receives. Values are not sign-extended into bits [31:27] and [63:59].

Subnet model
------------

Tile ``t`` (0 to 11) steps the discretized state-space model

.. code-block:: text

   x[k+1] = A x[k] + B u[k]
   y[k]   = C x[k] + D u[k]

with six states ``x0`` to ``x5``, the input vector ``u = (s0, s1, v0, v1)`` of two source samples and two interface inputs, and two interface outputs ``y0`` and ``y1``. The model is held as 80 coefficients in eight rows of ten terms. Row ``r`` (0 to 5) gives ``x_r[k+1]``, row 6 gives ``y0[k]`` and row 7 gives ``y1[k]``. Term ``j`` multiplies ``x_j`` for ``j`` from 0 to 5, ``s0`` for 6, ``s1`` for 7, ``v0`` for 8 and ``v1`` for 9. Coefficient index ``i = 10 r + j``.

Each row is computed exactly. Every product of a value and a coefficient is exact (45 bits, 36 fraction bits), and the ten products are summed exactly in 48 bits. The sum is then shifted right by 16 bits with rounding to nearest, ties to even, and saturated to the 27-bit range. A result that saturates sets the saturation flag of the iteration. Every ``x`` and ``y`` is such a rounded value.

Ports and coupling
------------------

Interface port ``p = 2 t + n`` is output ``y_n`` of tile ``t``. Interface input ``q = 2 t + n`` is input ``v_n`` of tile ``t``. Coupling entry ``q`` names one source port (0 to 23) and an enable bit. An enabled input takes the waveform of its source port, and a disabled input is 0. One port can feed any number of inputs, including inputs of its own tile.

Each port also has a held value, which stands for the port's waveform before the current window. The host writes the initial held values with the initial states, and every commit replaces each held value by the port's last output ``y[31]``.

Windows and iterations
----------------------

A window is 32 steps. Window ``w`` (0, 1, 2 and so on since reset) uses source words ``384 w`` to ``384 w + 383`` of the source stream. Iteration ``i`` (1, 2, ...) of a window runs every tile over the 32 steps from the window-start state, and

* in iteration 1, input ``q`` at every step is the held value of its source port,
* in iteration ``i`` > 1, input ``q`` at step ``k`` is its source port's ``y[k]`` from iteration ``i - 1``.

For every port ``p`` and step ``k`` the engine computes the change, the magnitude of the difference between ``y[k]`` of this iteration and ``y[k]`` of the previous one (the held value in iteration 1), as a 27-bit unsigned number. The difference of two 27-bit values never exceeds 2^27 - 1, so the change is exact and never wraps. The port exceeds its threshold if its change is greater than its threshold at any step of the iteration. After the iteration,

* if no port exceeds its threshold, the window is committed as converged,
* else if ``i`` equals the limit, the window is committed as not converged,
* otherwise the tiles go back to the window-start state and iteration ``i + 1`` runs.

A commit makes the last iteration's ``x[32]`` the next window's start state and every port's ``y[31]`` its held value, saves both in the window-start memory, and sends the window's results. A limit of 0 acts as 1.

Source stream
-------------

Source word ``n`` of window ``w`` carries ``s0`` and ``s1`` of tile ``n mod 12`` at step ``n div 12``, so the words of a window come step by step, tile 0 first. The engine buffers two windows. A window starts only when all 384 of its words are in, and ``src_ready`` stays low while both window buffers are full. Source words may arrive while the engine is stopped. They are kept across a stop and lost at a reset of the compute domain.

Result stream
-------------

For each committed window the engine sends one header word and then 384 data words. Data word ``n`` carries ``y0`` and ``y1`` of tile ``n mod 12`` at step ``n div 12`` of the committed iteration.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - [31:0]
     - window number ``w``, which wraps to 0 after 2^32 - 1
   * - [47:32]
     - iterations run for the window
   * - [48]
     - not converged: some port exceeded its threshold in the committed iteration
   * - [49]
     - saturated: some row saturated in the committed iteration
   * - [63:50]
     - 0

Windows are sent in order, and results are never lost or reordered. The tiles hold the results of up to two committed windows, and the output queue can hold up to nine more words, the last of the window before them. While ``res_ready`` is low the engine keeps computing, but a step that would overwrite results not yet read into the output queue waits, also within a window. A window whose first step waits for the result stream has already started, so a stop written then takes effect after that window.

Operation
---------

To run the engine:

1. Write the coefficients of every tile, the 24 coupling entries, the 24 thresholds and ``LIMIT``.
2. Write the 48 words of the window-start memory: the initial states and the initial held values.
3. Write 1 to ``CTRL.start``.
4. Stream source words in and take results out.
5. Write 1 to ``CTRL.stop`` to stop.

A start loads all 48 words of the window-start memory into the tiles, copies the coupling list and the thresholds into the engine, and runs windows as their source words arrive. A stop takes effect at the next window boundary: after the save that follows a commit, or at once while the engine waits for a window's source words. The window-start memory then holds the last committed window's end state and held values, so that a new start continues where the run stopped. You can also rewrite any part of the configuration while the engine is stopped, and a start then runs from it. Results of a committed window are sent also after the engine has stopped.

A start while the engine runs and a stop while it is stopped have no effect. A write of 1 to both bits while stopped starts the engine and stops it at the first window boundary.

Throughput
----------

A subnet step takes 39 cycles of ``clk`` (three lanes). An iteration takes at most 32 steps plus 64 cycles (1,312 cycles), restore or commit included, whenever the next window's source words are in and the result stream is not held. The specification's bounds are 48 cycles a step and 1,600 cycles an iteration. ``ITER_CYCLES`` and ``STEP_CYCLES`` report the largest figures seen since the last start, which sets both to 0, leaving out cycles spent waiting for source words or for the result stream. An iteration is counted from its first step to the first step of the next iteration. A committed iteration that no other iteration follows, because the engine stops or waits for source words, is counted to the cycle in which the next window's first step would start if its words were in, so every committed iteration reads the same (1,261 cycles at three lanes).

APB
---

The slave follows APB3 (the AMBA APB Protocol Specification, version 2.0, chapter 3). Every access has at least one wait state, because it crosses to ``clk`` and back through two-flop synchronizers. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle in which ``apb_pready`` is high. Addresses are byte addresses of 32-bit registers. ``apb_pprot`` and ``apb_pstrb`` are not provided.

An access ends with ``apb_pslverr`` and has no effect in these cases:

* the compute domain is in reset (see Clocks and resets),
* ``apb_paddr`` is not a register address below, or bits [1:0] are not 0,
* a write to a read-only register,
* a write to ``LIMIT``, ``COUPLING``, ``THRESHOLD``, ``START`` or ``COEF`` while the engine runs,
* a read of ``COUPLING``, ``THRESHOLD`` or ``START`` while the engine runs.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - W
     - 0
     - [0] start, [1] stop (write 1); reads 0
   * - 0x0004
     - ``STATUS``
     - R
     - 0
     - [0] running, [1] stop pending, [2] waiting for source words, [3] result words pending
   * - 0x0008
     - ``FLAGS``
     - R/W1C
     - 0
     - [0] a row saturated in some iteration, [1] a window was committed not converged
   * - 0x000C
     - ``LIMIT``
     - R/W
     - 16
     - [7:0] iteration limit
   * - 0x0010
     - ``WINDOWS``
     - R
     - 0
     - [31:0] windows committed since reset, wrapping to 0 after 2^32 - 1
   * - 0x0014
     - ``ITER_CYCLES``
     - R
     - 0
     - [31:0] largest iteration length since the last start, in ``clk`` cycles
   * - 0x0018
     - ``STEP_CYCLES``
     - R
     - 0
     - [15:0] largest step length since the last start, in ``clk`` cycles
   * - 0x001C
     - ``UNCONVERGED``
     - R/W1C
     - 0
     - [23:0] port p exceeded its threshold in the committed iteration of a window that was committed not converged; [31:24] read 0
   * - 0x0400 + 4 q
     - ``COUPLING[q]``
     - R/W
     - kept
     - [4:0] source port, [5] enable; q = 0 to 23
   * - 0x0500 + 4 p
     - ``THRESHOLD[p]``
     - R/W
     - kept
     - [26:0] threshold, unsigned, 20 fraction bits; p = 0 to 23
   * - 0x0800 + 8 m
     - ``START[m].low``
     - R/W
     - kept
     - bits [31:0] of window-start word m; m = 0 to 47
   * - 0x0804 + 8 m
     - ``START[m].high``
     - R/W
     - kept
     - bits [63:32] of window-start word m
   * - 0x2000 + 0x200 t + 4 i
     - ``COEF[t][i]``
     - W
     - kept
     - [17:0] coefficient i of tile t; t = 0 to 11, i = 0 to 79; reads 0

``STATUS.running`` is set by a start and cleared when a stop takes effect. ``STATUS[2]`` is 1 while the engine runs and waits between windows for the next window's source words, and 0 while a window is computed and while the engine is stopped. When a stop ends such a wait, ``STATUS[2]`` falls one ``clk`` cycle after ``STATUS.running``. ``FLAGS`` and ``UNCONVERGED`` bits are cleared by writing 1; a write of 0 to a bit leaves it as it is. ``COUPLING`` entries with a source port above 23 act as disabled. Bits of a register that are not listed read 0 and are ignored on write.

Reads of ``COEF`` return 0 without an error, also while the engine runs. Coefficients that were never written are unknown after power-up, so write all 960 before the first start.

The window-start memory holds 48 words. Word ``3 t + m`` (m = 0 to 2) holds states ``x_(2m)`` and ``x_(2m+1)`` of tile ``t``, and word ``36 + t`` holds the held values of ports ``2 t`` and ``2 t + 1``. A write of ``START[m].low`` is kept in a staging register, which keeps its value through both resets, and a write of ``START[m].high`` writes the whole word, with the staged low half. Write the low half first. A read of either half returns the memory word, and bits [31:27] and [63:59] read back as written. The tiles ignore those bits, and a commit writes them as 0.

Shared resources
----------------

Where requests can meet on one resource, the outcome is as follows.

* Source memories. Stream writes and sample reads share the three single-port source memories. Sample reads go first, and stream words wait in a small buffer, so at the port this shows only as ``src_ready`` low for a few cycles. A read never touches a window that is still being written.
* Window-start memory. The start load, the save at a commit, the restore and APB accesses use it one after the other. APB accesses are refused while the engine runs, and the engine uses the memory only while it runs.
* Coupling and threshold memory. It serves APB while stopped and the copy into the engine at a start.
* Waveform memory of a tile. Its write port takes each step's outputs. Its read port takes exchange reads (the previous iteration's outputs for the neighbours, which the tile also keeps as the values to compare against) and drain reads (committed outputs for the result stream) in different cycles, by a fixed schedule. An iteration never writes an entry whose committed outputs are not yet sent.
* Register file of a tile. Its write ports are fixed by source: ports 0 and 1 for lane results and port 2 for loads, and no entry is written by two ports in one cycle.
* APB during a run. Status reads, ``FLAGS``, ``UNCONVERGED`` and ``CTRL`` accesses are served. Configuration accesses are refused as listed above.

Ports behind a commit that was not converged
--------------------------------------------

``UNCONVERGED`` names the ports that kept changing when a window had to be committed because its iteration limit ran out.

* When a window is committed not converged (bit 48 of its result header is 1), bit p of ``UNCONVERGED`` is set for each port p that exceeded its threshold in the committed iteration (see Windows and iterations). Such a commit sets at least one bit. The bits are set at the same ``clk`` edge as ``FLAGS[1]``, so a read that sees ``FLAGS[1]`` set by a commit also sees that commit's bits, and the reverse.
* A window committed as converged sets no bit, and a restore sets none.
* Bits accumulate over windows and over runs: a start, a stop and the end of a run leave them as they are. Only a write of 1 to a bit, or a compute reset, clears it.
* Accesses never end with ``apb_pslverr`` while the compute domain is out of reset, and have the same wait states as those to ``FLAGS``.

Where a commit and an access meet, in the ``clk`` cycle in which the compute domain carries out the access:

* A write of 1 to bit p in the cycle in which a commit sets bit p: the set wins, and bit p stays 1. Bits that the write clears and the commit does not set are cleared.
* A write of 1 to bit p that is carried out one cycle or more after the commit clears it; one carried out before the commit's cycle is followed by the set.
* A read in the cycle in which a commit sets bits returns the value from before that commit; the next read returns the bits set.
* A write of 1 to a bit of ``FLAGS`` in the cycle in which a commit sets that bit leaves it set, as for ``UNCONVERGED``. A write to ``FLAGS`` does not touch ``UNCONVERGED``, and a write to ``UNCONVERGED`` does not touch ``FLAGS``.

After a reset:

* Compute reset (``rst_n``): ``UNCONVERGED`` reads 0 until the next commit that is not converged. The register is cleared by the third ``clk`` edge after ``rst_n`` falls, as every register of the top's compute domain is (the tiles' registers one edge later), so a commit in the first two edges can still set bits. An access that starts in the first ``pclk`` cycle after ``rst_n`` rises ends with ``apb_pslverr`` and has no effect, as for every register; one that starts three ``pclk`` cycles or more after it is served, and a read returns 0.
* APB reset (``presetn``) alone: ``UNCONVERGED`` keeps its bits, and a run goes on setting them. An access that starts in the first ``pclk`` cycle after ``presetn`` rises is served normally, and a read returns the bits as they stand. A write in progress when ``presetn`` falls may or may not take effect.

Tile link
---------

Each tile is joined to the top by one point-to-point link, registered at both ends. The signals below are internal to the engine. They are given here because the tile is hardened on its own and must be verified at its pins.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir
     - Width
     - Function
   * - ``ld_valid``, ``ld_kind``, ``ld_index``, ``ld_data``
     - top to tile
     - 1, 3, 7, 64
     - load word, by kind: 0 a coefficient (index 0 to 79), 1 a state word (0 to 2), 2 the held values, 3 the two source samples or 4 the two interface inputs of an input bank (index bit 0)
   * - ``seq_step``, ``seq_step_index``, ``seq_bank``
     - top to tile
     - 1, 5, 1
     - start step k, which reads input bank k mod 2 and writes waveform entry 32 b + k of bank b
   * - ``seq_read``, ``seq_read_kind``, ``seq_read_entry``
     - top to tile
     - 1, 2, 6
     - read request, by kind: 0 exchange from memory, 1 exchange from the held values, 2 drain or 3 save (state word 0 to 2, held word 3)
   * - ``seq_commit``
     - top to tile
     - 1
     - copy the last outputs into the held values; sent with the convergence decision, after the change word of step 31
   * - ``seq_iter_start``
     - top to tile
     - 1
     - clear the iteration's saturation flag
   * - ``seq_run``
     - top to tile
     - 1
     - the engine runs
   * - ``ex_valid``, ``ex_kind``, ``ex_data``
     - tile to top
     - 1, 3, 64
     - export word, by kind: 0 exchange, 1 drain, 2 state, 3 held or 4 change
   * - ``tile_sat``
     - tile to top
     - 1
     - a row saturated in this iteration
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - both
     -
     - clock, synchronous reset, scan

Let E0 be the edge at which the tile captures ``seq_step``. The step lasts 10 ceil(8 / ``LANES``) + 8 cycles, plus one at three lanes (88, 48 and 39 cycles at one, two and three lanes). The change word is on ``ex`` after edge E0 + 10 ceil(2 / ``LANES``) + 6 (E0 + 26 at one lane, E0 + 16 at two or three) without a request. It carries the change magnitudes of ``y0`` and ``y1`` as 27-bit unsigned numbers in bits [26:0] and [58:32]. A read captured at edge E is answered on ``ex`` after edge E + 2. A load word captured at E is written over the next two cycles, so the top spaces words to one tile by at least two cycles, and the last load for a step is captured by E0 - 3. A state load writes the state bank that step 0 reads, so an iteration after loads starts at step 0. The top captures state loads only after the running step has ended, because the step's own state writes would overwrite an earlier load. The top issues at most one read a cycle, never lets an answer meet the change word, and sends coefficient loads only while stopped.

``rst_n`` must be held low for at least one ``clk`` cycle. ``ex_valid`` falls at the first edge that samples it low, and every other flip-flop with a reset, the valid bit of every pipeline stage among them, is cleared at the next edge.
