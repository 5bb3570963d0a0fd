wre_tile_save_kind: the held word's kind at the tile's pins
===========================================================

A save read of entry 3 answers the tile's held word with kind ``EX_HELD``
and entries 0 to 2 with ``EX_STATE`` (rtl/wre_tile.sv, line 413). The
one-line fault ``read_entry_q[1:1] == 2'd3`` compares a one-bit slice with
3, so the comparison never holds and the held word comes with the state
kind; its data does not change. It passed every landing check at b395c3a.

Why no port of the engine shows it
----------------------------------

The tile link passes a word of either kind as a save answer
(``answer_save`` in rtl/wre_tile_link.sv), and nothing else at the top reads
the kind, so the engine's ports see the same words in the same cycles. The
engine testbench's five runs (``tb/run.sh``, release 1.1's bench on rtl/
with the fault) passed, 5 of 5, in 29.8 s. Release 1.4's patched bench was
not run with the fault. The tile unit bench checks the kind and data of
every save answer at the tile's pins, but the landing checks did not run
it: sign-off dropped it as an extra bench at e904891, because its mutant
build cannot take the bench's ``LANES`` override.

The tile unit bench with the fault
----------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tests/unit/run_tile.sh``, one lane, lint warnings as errors
     - build fails: ``%Warning-WIDTHEXPAND ... wre_tile.sv:413:42: Operator EQ expects 2 bits on the LHS, but LHS's SEL generates 1 bits``
   * - the same with lint warnings not fatal, one and three lanes, seed 1
     - 13,229 passed, 8 failed at one lane (40,776 passed, 16 failed in all), the first ``FAIL edge 2736: iteration 2 commit held word: got kind 2 data 07fcd1a007ef0db2, expected kind 3 data 07fcd1a007ef0db2``
   * - ``make bench-faults``, fault ``save_held_kind``, one lane, seeds 1 to 3
     - each fails at edge 182: ``restore held word: got kind 2 ..., expected kind 3``
   * - unchanged RTL, ``make tile-unit`` (one, two and three lanes, seed 1)
     - 56,657 passed, 0 failed

Change
------

``make tile-unit`` runs the bench at one, two and three lanes from seed 1
with lint warnings as errors, and ``make ci`` runs it (60 s, of which the
runs take 0.04 to 0.09 s each and the rest is three builds). ``make ci``
also plants ``save_held_kind`` (``make bench-faults
BENCH_FAULTS_ONLY=save_held_kind``, 119 s), which first runs the unchanged
copy at one lane from seeds 1 to 3 and then the fault; the fault runs build
with lint warnings not fatal, so that the bench itself must catch it. The
whole ``make bench-faults`` at 8baf673 ended ``14 passed, 0 failed`` in 14
minutes beside the landing checks. No RTL changed.
