# Reference model checks

import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import wre_model as wre
from wre_model import (
    PORTS,
    STATES,
    STEPS,
    TILES,
    WINDOW_WORDS,
    coef_from_real,
    value_from_real,
)

ONE = value_from_real(1.0)
COEF_ONE = coef_from_real(1.0)


def half_lsb_products(count):
    return [coef_from_real(0.5)] * count, [1] * count


def constant_source(windows, samples):
    """samples maps a tile to (s0, s1) as reals; other tiles get 0."""
    words = []
    for _ in range(windows):
        for step in range(STEPS):
            for tile in range(TILES):
                s0, s1 = samples.get(tile, (0.0, 0.0))
                words.append(wre.pack_word(value_from_real(s0), value_from_real(s1)))
    return words


# Two tiles coupled through their first ports:
#   port 0 = s0 + 0.5 v0, with v0 of tile 0 taken from port 2
#   port 2 = 0.5 v0,      with v0 of tile 1 taken from port 0
# With s0 = 1.0 and held values 0 the ports run
#   iteration 1: 1.0, 0.0    iteration 2: 1.0, 0.5
#   iteration 3: 1.25, 0.5   iteration 4: 1.25, 0.625
def two_tile_config(threshold=0.2, limit=16):
    config = wre.Config()
    config.coefficients[0][66] = COEF_ONE
    config.coefficients[0][68] = coef_from_real(0.5)
    config.coefficients[1][68] = coef_from_real(0.5)
    config.coupling = [(0, False)] * PORTS
    config.coupling[0] = (2, True)
    config.coupling[2] = (0, True)
    config.thresholds = [value_from_real(threshold)] * PORTS
    config.limit = limit
    return config


def first_data_word(results, window, tile):
    return wre.unpack_word(results[window * (WINDOW_WORDS + 1) + 1 + tile])


# Arithmetic
def test_round_shift_ties_to_even():
    print("rounding ties to even")
    assert wre.round_shift(0x8000) == 0
    assert wre.round_shift(0x18000) == 2
    assert wre.round_shift(0x28000) == 2
    assert wre.round_shift(-0x8000) == 0
    assert wre.round_shift(-0x18000) == -2
    assert wre.round_shift(-0x28000) == -2
    assert wre.round_shift(0x8001) == 1
    assert wre.round_shift(-0x8001) == -1
    assert wre.round_shift(0x7FFF) == 0
    assert wre.round_shift(-0x7FFF) == 0


def test_row_is_rounded_once():
    print("one rounding per row")
    coefs, values = half_lsb_products(1)
    assert wre.row_result(coefs, values) == (0, False)
    coefs, values = half_lsb_products(2)
    assert wre.row_result(coefs, values) == (1, False)
    coefs, values = half_lsb_products(3)
    assert wre.row_result(coefs, values) == (2, False)


def test_row_products():
    print("exact products")
    assert wre.row_result([COEF_ONE], [ONE]) == (ONE, False)
    assert wre.row_result([coef_from_real(-0.25)], [value_from_real(3.0)]) == (value_from_real(-0.75), False)
    coefs = [coef_from_real(0.5), coef_from_real(-1.5), COEF_ONE]
    values = [value_from_real(2.0), value_from_real(1.0), value_from_real(-0.5)]
    assert wre.row_result(coefs, values) == (value_from_real(-1.0), False)


def test_row_saturates():
    print("saturation after rounding")
    big = value_from_real(63.0)
    assert wre.row_result([coef_from_real(1.5)], [big]) == (wre.VALUE_MAX, True)
    assert wre.row_result([coef_from_real(-1.5)], [big]) == (wre.VALUE_MIN, True)
    assert wre.row_result([COEF_ONE], [wre.VALUE_MAX]) == (wre.VALUE_MAX, False)
    assert wre.row_result([COEF_ONE], [wre.VALUE_MIN]) == (wre.VALUE_MIN, False)

    # VALUE_MAX + 1/2 LSB rounds up to 2^26, because VALUE_MAX is odd
    coefs = [COEF_ONE, coef_from_real(0.5)]
    assert wre.row_result(coefs, [wre.VALUE_MAX, 1]) == (wre.VALUE_MAX, True)

    # Ten extreme products still sum exactly
    assert wre.row_result([wre.COEF_MIN] * 10, [wre.VALUE_MIN] * 10) == (wre.VALUE_MAX, True)


def test_change_is_unsigned():
    print("unsigned change")
    assert wre.change(value_from_real(60.0), value_from_real(-60.0)) == 120 << 20
    assert wre.change(value_from_real(-60.0), value_from_real(60.0)) == 120 << 20
    assert wre.change(wre.VALUE_MAX, wre.VALUE_MIN) == wre.CHANGE_MAX
    assert wre.change(5, 5) == 0


def test_words():
    print("word packing")
    word = wre.pack_word(value_from_real(-1.0), value_from_real(0.5))
    assert word == 0x0008000007F00000
    assert wre.unpack_word(word) == (value_from_real(-1.0), value_from_real(0.5))
    assert wre.unpack_word(word | 0xF8000000_F8000000) == wre.unpack_word(word)
    assert wre.header_word(5, 3, True, False) == 0x0001000300000005
    assert wre.header_word(0, 1, False, True) == 0x0002000100000000


# APB
def test_apb_map_and_errors():
    print("APB map")
    engine = wre.Engine()
    assert engine.apb_read(wre.ADDR_LIMIT) == (16, True)
    assert engine.apb_write(wre.ADDR_LIMIT, 0x1FF)
    assert engine.apb_read(wre.ADDR_LIMIT) == (0xFF, True)
    assert engine.apb_read(wre.ADDR_CTRL) == (0, True)
    assert engine.apb_read(wre.coef_address(3, 7)) == (0, True)

    # Unmapped, misaligned and read-only
    assert not engine.apb_write(0x0020, 1)
    assert not engine.apb_write(wre.ADDR_LIMIT + 2, 1)
    assert not engine.apb_write(wre.coef_address(0, 80), 1)
    assert not engine.apb_write(wre.coupling_address(24), 1)
    assert not engine.apb_write(wre.ADDR_STATUS, 1)
    assert not engine.apb_write(wre.ADDR_WINDOWS, 1)
    assert engine.apb_read(0x0020) == (0, False)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (0, True)

    # Release 1.1 has no register at 0x001C
    older = wre.Engine(release=(1, 1))
    assert not older.apb_write(wre.ADDR_UNCONVERGED, 1)
    assert older.apb_read(wre.ADDR_UNCONVERGED) == (0, False)

    # Fields
    assert engine.apb_write(wre.coupling_address(3), 0xFFFFFFFF)
    assert engine.apb_read(wre.coupling_address(3)) == (0x3F, True)
    assert engine.apb_write(wre.threshold_address(3), 0xFFFFFFFF)
    assert engine.apb_read(wre.threshold_address(3)) == (wre.CHANGE_MAX, True)
    assert engine.apb_write(wre.coef_address(11, 79), 0x20000)
    assert engine.coef_memory[11][79] == wre.COEF_MIN


def test_start_word_staging():
    print("START low is staged until high")
    engine = wre.Engine()
    engine.apply([(wre.start_address(4, False), 0x11111111)])
    assert engine.apb_read(wre.start_address(4, False)) == (0, True)
    engine.apply([(wre.start_address(4, True), 0x22222222)])
    assert engine.read_start_memory()[4] == 0x22222222_11111111
    assert engine.apb_read(wre.start_address(4, False)) == (0x11111111, True)


def test_configuration_locked_while_running():
    print("configuration refused while running")
    engine = wre.Engine()
    engine.start()
    assert engine.apb_read(wre.ADDR_STATUS) == (wre.STATUS_RUNNING | wre.STATUS_WAITING, True)
    for address in (wre.ADDR_LIMIT, wre.coupling_address(0), wre.threshold_address(0),
                    wre.start_address(0, False), wre.coef_address(0, 0)):
        assert not engine.apb_write(address, 1)
    for address in (wre.coupling_address(0), wre.threshold_address(0), wre.start_address(0, True)):
        assert engine.apb_read(address) == (0, False)
    assert engine.apb_read(wre.ADDR_LIMIT) == (16, True)
    assert engine.apb_write(wre.ADDR_FLAGS, 3)
    engine.stop()
    assert engine.apb_read(wre.ADDR_STATUS) == (0, True)
    assert engine.apb_write(wre.ADDR_LIMIT, 2)


def test_apb_write_order():
    print("APB write order")
    config = two_tile_config()
    writes = config.apb_writes()
    assert len(writes) == TILES * 80 + PORTS + PORTS + 1 + 2 * 48
    assert writes[0][0] == wre.coef_address(0, 0)
    assert writes[TILES * 80][0] == wre.coupling_address(0)
    assert writes[TILES * 80 + PORTS][0] == wre.threshold_address(0)
    assert writes[TILES * 80 + 2 * PORTS] == (wre.ADDR_LIMIT, 16)
    assert writes[-2][0] == wre.start_address(47, False)
    assert writes[-1][0] == wre.start_address(47, True)


# Networks
def test_two_tiles_converge():
    print("two tiles converge in 4 iterations")
    results, engine = wre.simulate(two_tile_config(), constant_source(2, {0: (1.0, 0.0)}))
    first, second = engine.trace
    assert [it.changes[0] for it in first.iterations] == [ONE, 0, ONE // 4, 0]
    assert [it.changes[2] for it in first.iterations] == [0, ONE // 2, 0, ONE // 8]
    assert results[0] == wre.header_word(0, 4, False, False)
    assert first_data_word(results, 0, 0) == (value_from_real(1.25), 0)
    assert first_data_word(results, 0, 1) == (value_from_real(0.625), 0)

    # Window 1 starts from held values 1.25 and 0.625
    assert len(second.iterations) == 1
    assert results[WINDOW_WORDS + 1] == wre.header_word(1, 1, False, False)
    assert first_data_word(results, 1, 0) == (value_from_real(1.3125), 0)
    assert first_data_word(results, 1, 1) == (value_from_real(0.625), 0)
    held = engine.read_start_memory()[36:38]
    assert held == [wre.pack_word(value_from_real(1.3125), 0), wre.pack_word(value_from_real(0.625), 0)]
    assert engine.apb_read(wre.ADDR_WINDOWS) == (2, True)
    assert engine.apb_read(wre.ADDR_FLAGS) == (0, True)


def test_threshold_is_strict():
    print("a change equal to the threshold passes")
    _, engine = wre.simulate(two_tile_config(threshold=0.25), constant_source(1, {0: (1.0, 0.0)}))
    assert len(engine.trace[0].iterations) == 3


def test_limit_commits_unconverged():
    print("limit 3 commits iteration 3 unconverged")
    results, engine = wre.simulate(two_tile_config(limit=3), constant_source(2, {0: (1.0, 0.0)}))
    assert results[0] == wre.header_word(0, 3, True, False)
    assert first_data_word(results, 0, 0) == (value_from_real(1.25), 0)
    assert first_data_word(results, 0, 1) == (value_from_real(0.5), 0)
    assert results[WINDOW_WORDS + 1] == wre.header_word(1, 1, False, False)
    assert engine.apb_read(wre.ADDR_FLAGS) == (wre.FLAG_NOT_CONVERGED, True)


def test_unconverged_ports():
    print("UNCONVERGED names the ports of commits at the limit")
    # Limit 1 commits iteration 1, in which port 0 changes by 1.0 and port 2 by 0
    config = two_tile_config(limit=1)
    engine = wre.Engine()
    engine.apply(config.apb_writes())
    results = engine.run(constant_source(1, {0: (1.0, 0.0)}))
    assert results[0] == wre.header_word(0, 1, True, False)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (1 << 0, True)

    # Limit 2 commits iteration 2, in which only port 2 changes (by 0.5)
    engine.apply(wre.limit_writes(2) + wre.start_writes(config.start))
    engine.run(constant_source(1, {0: (1.0, 0.0)}))
    assert engine.trace[-1].committed.exceeded[:3] == [False, False, True]
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == ((1 << 0) | (1 << 2), True)
    assert engine.apb_read(wre.ADDR_FLAGS) == (wre.FLAG_NOT_CONVERGED, True)

    # Write of 0, of bits 31:24, then one bit; FLAGS is a separate register
    assert engine.apb_write(wre.ADDR_UNCONVERGED, 0)
    assert engine.apb_write(wre.ADDR_UNCONVERGED, 0xFF000000)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (0b101, True)
    assert engine.apb_write(wre.ADDR_UNCONVERGED, 1 << 0)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (1 << 2, True)
    assert engine.apb_write(wre.ADDR_FLAGS, wre.FLAG_NOT_CONVERGED)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (1 << 2, True)

    # A converged window sets none, and served while running
    engine.apply(wre.limit_writes(16) + wre.start_writes(config.start))
    engine.start()
    assert engine.send_source(constant_source(1, {0: (1.0, 0.0)})) == WINDOW_WORDS
    assert not engine.trace[-1].not_converged
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (1 << 2, True)
    assert engine.apb_write(wre.ADDR_UNCONVERGED, 0xFFFFFFFF)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (0, True)
    engine.stop()

    # A compute reset clears the register
    engine.apply(wre.limit_writes(1) + wre.start_writes(config.start))
    engine.run(constant_source(1, {0: (1.0, 0.0)}))
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (1 << 0, True)
    engine.set_rst_n(0)
    assert not engine.apb_write(wre.ADDR_UNCONVERGED, 1)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (0, False)
    engine.set_rst_n(1)
    assert engine.apb_read(wre.ADDR_UNCONVERGED) == (0, True)


def test_limit_zero_acts_as_one():
    print("limit 0 runs one iteration")
    results, _ = wre.simulate(two_tile_config(limit=0), constant_source(1, {0: (1.0, 0.0)}))
    assert results[0] == wre.header_word(0, 1, True, False)


def test_coupling_disable_and_high_source():
    print("disabled input and source above 23 read 0")
    source = constant_source(1, {0: (1.0, 0.0)})
    config = two_tile_config(limit=1)
    config.start = wre.start_words_from([[0] * STATES] * TILES, [ONE] * PORTS)
    results, _ = wre.simulate(config, source)
    assert first_data_word(results, 0, 0) == (value_from_real(1.5), 0)
    config.coupling[0] = (2, False)
    config.coupling[2] = (24, True)
    results, _ = wre.simulate(config, source)
    assert first_data_word(results, 0, 0) == (ONE, 0)
    assert first_data_word(results, 0, 1) == (0, 0)


# x0[k+1] = 0.5 x0[k] + s0 from 0 with s0 = 1.0 reaches 2 - 2^-20 at step 21.
# Half of that is a tie that rounds to the even 2^20, so x0 lands on 2.0,
# where truncation would stay at 2 - 2^-20 for good.
def test_state_recurrence_rounds_to_even():
    print("state recurrence")
    config = wre.Config()
    config.coefficients[0][0] = coef_from_real(0.5)
    config.coefficients[0][6] = COEF_ONE
    config.coefficients[0][60] = COEF_ONE
    config.thresholds = [wre.CHANGE_MAX] * PORTS
    results, engine = wre.simulate(config, constant_source(1, {0: (1.0, 0.0)}))
    outputs = engine.trace[0].committed.outputs[0]
    assert outputs[21] == 2 * ONE - 1
    assert outputs[22] == 2 * ONE
    assert engine.read_start_memory()[0] == wre.pack_word(2 * ONE, 0)
    assert engine.read_start_memory()[1] == 0
    assert outputs[0] == 0
    assert engine.read_start_memory()[36] == wre.pack_word(2 * ONE, 0)


def test_header_flags_follow_committed_iteration():
    print("saturation only in iteration 1")
    # Port 0 = 1.9 v0 from port 2, port 2 = s0; held port 2 is 40.0
    config = wre.Config()
    config.coefficients[0][68] = coef_from_real(1.9)
    config.coefficients[1][66] = COEF_ONE
    config.coupling = [(0, False)] * PORTS
    config.coupling[0] = (2, True)
    config.thresholds = [0] * PORTS
    held = [0] * PORTS
    held[2] = value_from_real(40.0)
    config.start = wre.start_words_from([[0] * STATES] * TILES, held)
    results, engine = wre.simulate(config, constant_source(1, {1: (10.0, 0.0)}))
    assert [it.saturated for it in engine.trace[0].iterations] == [True, False, False]
    assert results[0] == wre.header_word(0, 3, False, False)
    assert engine.apb_read(wre.ADDR_FLAGS) == (wre.FLAG_SATURATED, True)
    assert engine.apb_write(wre.ADDR_FLAGS, wre.FLAG_SATURATED)
    assert engine.apb_read(wre.ADDR_FLAGS) == (0, True)


# Runs
def test_restart_matches_uninterrupted_run():
    print("stop and start again")
    config = two_tile_config(limit=3)
    source = constant_source(4, {0: (1.0, 0.0)})
    straight, _ = wre.simulate(config, source)
    engine = wre.Engine()
    engine.apply(config.apb_writes())
    split = engine.run(source[:WINDOW_WORDS]) + engine.run(source[WINDOW_WORDS:])
    assert split == straight
    assert wre.split_header(split[WINDOW_WORDS + 1])["window"] == 1


def test_start_and_stop_together():
    print("start and stop in one write")
    config = two_tile_config()
    source = constant_source(2, {0: (1.0, 0.0)})
    engine = wre.Engine()
    engine.apply(config.apb_writes())
    assert engine.send_source(source) == 2 * WINDOW_WORDS
    assert engine.send_source(source[:1]) == 0
    engine.apply([(wre.ADDR_CTRL, wre.CTRL_START | wre.CTRL_STOP)])
    assert not engine.running
    assert len(engine.take_results()) == WINDOW_WORDS + 1
    assert len(engine.source_buffer) == WINDOW_WORDS

    # A stop while stopped does nothing; the kept words run at the next start
    engine.stop()
    engine.start()
    assert wre.split_header(engine.take_results()[0])["window"] == 1


def test_reset_keeps_memories():
    print("rst_n keeps coefficients, coupling, thresholds and START")
    config = two_tile_config(limit=2)
    source = constant_source(1, {0: (1.0, 0.0)})
    engine = wre.Engine()
    engine.apply(config.apb_writes())
    first = engine.run(source)
    engine.start()
    engine.send_source(source[:100])
    engine.set_rst_n(0)
    assert not engine.apb_write(wre.ADDR_LIMIT, 2)
    assert engine.apb_read(wre.ADDR_STATUS) == (0, False)
    engine.set_rst_n(1)
    assert engine.apb_read(wre.ADDR_LIMIT) == (16, True)
    assert engine.apb_read(wre.ADDR_WINDOWS) == (0, True)
    assert engine.apb_read(wre.ADDR_FLAGS) == (0, True)
    assert engine.source_buffer == []
    assert engine.apb_read(wre.coupling_address(0)) == (0x22, True)

    # Run again from the first run's start words with the reset limit
    engine.apply(wre.start_writes(config.start) + wre.limit_writes(2))
    assert engine.run(source) == first


def test_generated_cases_are_current(tmp_path):
    print("tests/cases matches the generator")
    generator = Path(__file__).resolve().parent / "gen_cases.py"
    cases = Path(__file__).resolve().parent.parent / "tests" / "cases"
    if not cases.is_dir():
        pytest.fail("tests/cases is missing")
    subprocess.run([sys.executable, str(generator), "--out", str(tmp_path)], check=True)
    written = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    for name in written:
        assert (cases / name).is_file(), f"{name} is not committed"
        assert (tmp_path / name).read_bytes() == (cases / name).read_bytes(), f"{name} differs"

    # A stale apb_S.hex would add a segment that the generator no longer writes
    for folder in {name.parent for name in written if name.parent != Path(".")}:
        committed = sorted(p.name for p in (cases / folder).glob("*.hex"))
        assert committed == sorted(p.name for p in (tmp_path / folder).glob("*.hex")), folder
