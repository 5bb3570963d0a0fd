bench_time: the testbench's run time in sign-off
================================================

Release 1.2's testbench (eco/design.json, built from the patched sources in build/eco/src) has five runs. Sign-off's bench check builds it once with Verilator and starts the runs from the project's root, side by side, as many at a time as ``-j`` allows. Every run ends with Verilator's summary, and the check adds up the processor time given there::

   - Verilator: cpu 12.384 s on 1 threads; allocated 11 MB

The sum is the figure ``rtl_simulation_s`` of the bench check in report.json (``checks.bench.figures``). It is printed on the console only with ``-v`` and is not kept in runs/signoff.csv. When the sum is over 40 s, the check adds a note and still passes::

   PASS  bench        9 of 9 items passed, 103 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow

The 40 s is fixed in sign-off, and this note is the only use that sign-off makes of the time. The ``"seconds": 40`` of the bench table in design.json is not read. A copy of the configuration whose design description said ``"seconds": 1`` passed design and bench with no note at 37.6 s (bench_time_seconds_1), and a copy that listed each of the five runs twice passed with the note at 67 s (bench_time_twice). A note does not fail a release either, since ``--release`` only turns open items into failures.

A run fails on time only when it does not finish, which none of the runs below came near: the longest took 18.1 s.

Measurements
------------

Every run was ``signoff run signoff/wre_engine_eco.toml --only bench -j 4`` at 342b7cf, each with its own ``--out`` folder, except the two ``-j 1`` runs. All ended in ``PASS  bench  9 of 9 items passed``. The quiet runs were started at the load averages shown, and the rise comes from their own build and runs. During the loaded runs the one-minute load average was sampled every 5 s, and its mean is given with the highest sample in parentheses. The load came from place-and-route, DRC, timing and compile jobs of other builds on the same 15 cores.

.. list-table:: Processor time of each run, in seconds
   :header-rows: 1

   * - Run
     - ``-j``
     - Load average
     - reset_sweep seed 1
     - reset_sweep seed 2
     - saturate
     - stop
     - workload
     - Total
     - Note
   * - release run at 961bf09
     -
     - not recorded
     - 1.22
     - 1.31
     - 7.26
     - 10.58
     - 10.01
     - 30.4
     - none
   * - bench_time_quiet_1
     - 4
     - 0.2 to 2.9
     - 1.39
     - 1.75
     - 7.32
     - 12.38
     - 10.93
     - 33.8
     - none
   * - bench_time_quiet_2
     - 4
     - 2.8 to 4.9
     - 1.28
     - 1.57
     - 7.05
     - 11.88
     - 10.43
     - 32.2
     - none
   * - bench_time_load_1
     - 4
     - 4.4 (7.4)
     - 1.97
     - 1.94
     - 10.36
     - 17.83
     - 13.74
     - 45.8
     - 46 s
   * - bench_time_load_2
     - 4
     - 7.6 (8.3)
     - 2.04
     - 2.29
     - 9.63
     - 16.28
     - 15.07
     - 45.3
     - 45 s
   * - bench_time_load_3
     - 4
     - 11.0 (12.5)
     - 1.59
     - 1.49
     - 9.43
     - 13.18
     - 13.49
     - 39.2
     - none
   * - bench_time_load_4
     - 4
     - 13.6 (14.6)
     - 1.68
     - 2.15
     - 10.53
     - 14.16
     - 12.02
     - 40.5
     - 41 s
   * - bench_time_load_j1_1
     - 1
     - 10.1 (12.1)
     - 1.52
     - 2.18
     - 9.14
     - 12.79
     - 13.69
     - 39.3
     - none
   * - bench_time_load_j1_2
     - 1
     - 13.8 (15.2)
     - 1.54
     - 2.19
     - 9.76
     - 18.08
     - 12.05
     - 43.6
     - 44 s

Wall time equals processor time within 0.2 s in every run, so the runs were not held off the cores. The time still grows by up to 40% under load, because every run shares caches and memory with whatever else is running, its own side-by-side runs included. The five programs of bench_time_load_2, started directly from their ``.cmd`` files at a load average of about 7, took 38.4 s in all one at a time and 49.2 s all at once. Sign-off with ``-j 1`` gave no steady gain over ``-j 4`` at the same load, however (39.3 and 43.6 s against 39.2 and 40.5 s).

Margin
------

No margin was found that the project can take without changing what is tested.

* Splitting an entry of ``plusargs`` cannot lower a sum over the runs. It adds one more reset and configuration of the engine, and the testbench seeds its random stream once per run from ``+seed``, so the tests after the split would see other stimulus than they do now.
* Sign-off has no setting for Verilator's options. It builds at ``-O1`` with up to four output groups, and the bench table takes only defines and a timescale, which cannot make the locked testbench faster.
* Changing ``seconds`` in design.json changes nothing, as bench_time_seconds_1 shows. The value 40 can stay, because it matches sign-off's own figure.

The item is therefore listed as it stands:

   The testbench's five runs take 32 to 34 s of processor time in sign-off on a quiet machine and 39 to 46 s beside place-and-route jobs (load average 4 to 14 on 15 cores), against sign-off's aim of 40 s. Over 40 s the bench check passes with a note. The runs and seeds are fixed by the locked testbench.

Not run: gatesim and mutants, which repeat the runs many times, so their wall time under load was not measured. Only two quiet repeats were made, and their load was read before and after each run rather than sampled.
