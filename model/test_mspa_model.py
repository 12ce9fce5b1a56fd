# ===========================================================================
# test_mspa_model.py -- self-tests of the engine reference model
# ===========================================================================

import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mspa_model import (  # noqa: E402
    ACTIVE, ARM, ARM_CLEAR, ESTIMATOR, KMAX, QUEUE_DEPTH, STATUS, EngineModel, combine, cosine,
    filter_table, lane_byte, run_engine, sine, sine_quarter, split_byte,
)

WRAP = 1 << 32


# ---------------------------------------------------------------------------
# Stimulus helpers
# ---------------------------------------------------------------------------


def noise(seed):
    def stream(count):
        assert 0 <= count < WRAP
        value = (count * 2654435761 + seed * 40503) & 0xFFFFFFFF
        return (value >> 13) & 0xFF
    return stream


def slot_words(start, delay=0, fraction=0, delay_rate=0, delay_curve=0,
               phase=0, phase_rate=0, phase_curve=0):
    return [start & 0xFFFFFFFF,
            (delay << 19) | (fraction << 13), delay_rate & 0xFFFFFFFF, delay_curve & 0xFFFFFFFF,
            phase & 0xFFFFFFFF, phase_rate & 0xFFFFFFFF, phase_curve & 0xFFFFFFFF]


def load(model, antenna, slot, words):
    assert model.write_slot(antenna, slot, words)
    assert model.arm(antenna, slot)


def wrap_signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ---------------------------------------------------------------------------
# Tables and sample format
# ---------------------------------------------------------------------------


def lagrange_weight(tap, phase):
    t = 1 + Fraction(phase, 64)
    nodes = [node for node in range(4) if node != tap]
    weight = Fraction(256)
    for node in nodes:
        weight *= (t - node) / Fraction(tap - node)
    whole = int(abs(weight) + Fraction(1, 2))
    return whole if weight >= 0 else -whole


def test_filter_table_matches_lagrange():
    table = filter_table()
    assert len(table) == 64
    for phase, row in enumerate(table):
        assert row == [lagrange_weight(tap, phase) for tap in range(4)]
        assert all(-512 <= weight < 512 for weight in row)
    assert table[0] == [0, 256, 0, 0]
    assert table[32] == [-16, 144, 144, -16]


def test_filter_rows_sum_to_scale():
    # Rounding each tap alone leaves 22 of the 64 rows at 255 or 257.
    table = filter_table()
    for phase, row in enumerate(table):
        assert abs(sum(row) - 256) <= 1
        if phase:
            assert row == table[64 - phase][::-1]
    assert sum(1 for row in table if sum(row) == 256) == 42


def test_sine_symmetry():
    quarter = sine_quarter()
    assert quarter[0] == 0
    assert quarter[64] == 511
    for index in range(256):
        assert sine(index) == -sine((index + 128) & 255)
        assert sine(index) == sine((128 - index) & 255)
        assert cosine(index) == sine((index + 64) & 255)


def test_lane_byte_round_trip():
    for i in range(-8, 8):
        for q in range(-8, 8):
            byte = lane_byte(i, q)
            assert 0 <= byte < 256
            assert byte >> 4 == i & 0xF
            assert split_byte(byte) == (i, q)


# ---------------------------------------------------------------------------
# Delay, interpolation and rotation
# ---------------------------------------------------------------------------


@pytest.mark.parametrize("delay", [0, 5, 37, 1000, KMAX])
def test_constant_delay_single_antenna(delay):
    count = 4000
    stream = noise(1)
    model = EngineModel(shift=0)
    load(model, 2, 0, slot_words(0, delay=delay))
    model.epoch([0, 0, count, 0], 0b0100)

    streams = [None, None, stream, None]
    for n, (beam_i, beam_q) in enumerate(run_engine(model, streams, delay + 40)):
        if n < delay + 3:
            assert (beam_i, beam_q) == (0, 0)
        else:
            i, q = split_byte(stream(count + n - delay - 1))
            assert (beam_i, beam_q) == (16 * i, 16 * q)


@pytest.mark.parametrize("shift, scale", [(0, 64), (1, 32), (2, 16), (3, 8)])
def test_constant_delay_four_antennas(shift, scale):
    counts = [500, 9000, 123456, 77]
    delays = [3, 11, 0, 7]

    # Antenna a reads count c - k_a at sample n, so every stream is offset to
    # present the same sequence and the four copies add coherently.
    reference = noise(9)
    streams = [lambda c, a=a: reference((c - counts[a] + delays[a]) & 0xFFFFFFFF)
               for a in range(4)]
    model = EngineModel(shift=shift)
    for antenna in range(4):
        load(model, antenna, 1, slot_words(0, delay=delays[antenna]))
    model.epoch(counts, 0xF)

    first = max(delays) + 3
    outputs = run_engine(model, streams, first + 50)
    for n in range(first, first + 50):
        i, q = split_byte(reference(n - 1))
        expected = (max(-128, min(127, scale * i)), max(-128, min(127, scale * q)))
        assert outputs[n] == expected


def test_delay_clamp_and_fraction():
    model = EngineModel()
    load(model, 0, 0, slot_words(0, delay=8191, fraction=17))
    load(model, 1, 0, slot_words(0, delay=KMAX, fraction=17))
    load(model, 2, 0, slot_words(0, delay=KMAX + 1))
    model.epoch([0, 0, 0, 0], 0b0111)
    model.step([noise(1)] * 4)
    trace = model.trace()
    assert (trace["k"][0], trace["u"][0]) == (KMAX, 0)
    assert (trace["k"][1], trace["u"][1]) == (KMAX, 17)
    assert (trace["k"][2], trace["u"][2]) == (KMAX, 0)


def test_half_sample_interpolation():
    stream = noise(5)
    model = EngineModel(shift=0)
    load(model, 0, 0, slot_words(0, delay=2, fraction=32))
    model.epoch([100, 0, 0, 0], 1)
    run_engine(model, [stream] * 4, 10)
    trace = model.trace()
    position = 100 + 9 - 2
    taps = [split_byte(stream(position - j))[0] for j in range(4)]
    expected = (-16 * taps[0] + 144 * taps[1] + 144 * taps[2] - 16 * taps[3] + 8) >> 4
    assert trace["u"][0] == 32
    assert trace["fI"][0] == expected


def test_delay_polynomial_stepping():
    model = EngineModel()
    curve = 3 << 16
    load(model, 0, 0, slot_words(0, delay=4, delay_rate=1 << 29, delay_curve=curve))
    model.epoch([0, 0, 0, 0], 1)
    for t in range(300):
        model.step([noise(1)] * 4)
        x0 = (4 << 35) + t * (1 << 29) + 3 * t * (t - 1) // 2
        trace = model.trace()
        assert model.polynomials[0].delay[0] == x0 + (1 << 29) + 3 * t
        assert trace["k"][0] == min(x0 >> 35, KMAX)
        assert trace["u"][0] == (x0 >> 29) & 63


def test_negative_delay_wraps_to_clamp():
    model = EngineModel()
    load(model, 0, 0, slot_words(0, delay=1, delay_rate=-(1 << 31)))
    model.epoch([0, 0, 0, 0], 1)
    delays = []
    for _ in range(18):
        model.step([noise(1)] * 4)
        delays.append((model.trace()["k"][0], model.trace()["u"][0]))
    assert delays[:3] == [(1, 0), (0, 60), (0, 56)]
    assert delays[16:] == [(0, 0), (KMAX, 0)]


def test_phase_polynomial_and_rotation():
    stream = noise(6)
    model = EngineModel(shift=0)
    rate = 1 << 30
    load(model, 0, 0, slot_words(0, phase=0x40000000, phase_rate=rate, phase_curve=-(1 << 8)))
    model.epoch([0, 0, 0, 0], 1)
    x0 = 0x40000000 << 16
    x1 = rate << 16
    for _ in range(200):
        model.step([stream] * 4)
        trace = model.trace()
        assert trace["phi"][0] == x0 >> 32
        x0 = (x0 + (x1 >> 8)) & ((1 << 48) - 1)
        x1 -= 1 << 8

        if trace["takes_part"][0]:
            index = trace["theta"][0] >> 8
            c, s = cosine(index), sine(index)
            f_i, f_q = trace["fI"][0], trace["fQ"][0]
            assert trace["yI"][0] == (f_i * c + f_q * s + 256) >> 9
            assert trace["yQ"][0] == (f_q * c - f_i * s + 256) >> 9


def test_quarter_turn_rotation():
    stream = noise(7)
    model = EngineModel(shift=0)
    load(model, 0, 0, slot_words(0, delay=1, phase=0x40000000))
    model.epoch([50, 0, 0, 0], 1)
    outputs = run_engine(model, [stream] * 4, 30)
    for n in range(4, 30):
        i, q = split_byte(stream(50 + n - 2))
        expected_i = max(-128, min(127, (16 * q * 511 + 256) >> 9))
        expected_q = max(-128, min(127, (-16 * i * 511 + 256) >> 9))
        assert outputs[n] == (expected_i, expected_q)


def test_combiner_rounding_and_saturation():
    assert [combine(value, 0) for value in (-129, -128, 127, 128)] == [-128, -128, 127, 127]
    assert [combine(value, 1) for value in (-3, -2, -1, 1, 3)] == [-1, -1, 0, 1, 2]
    assert [combine(value, 2) for value in (-6, -2, 1, 2, 5, 6)] == [-1, 0, 0, 1, 1, 2]
    assert [combine(value, 3) for value in (-1028, 1019, 1020, -4)] == [-128, 127, 127, 0]


# ---------------------------------------------------------------------------
# Segments
# ---------------------------------------------------------------------------


def test_segment_switch_at_start_sample():
    model = EngineModel()
    load(model, 0, 0, slot_words(0, delay=2, phase=0x1000))
    model.epoch([0, 0, 0, 0], 1)
    run_engine(model, [noise(1)] * 4, 10)
    load(model, 0, 1, slot_words(50, delay=10, phase=0x12340000))
    assert model.armed == {(0, 1)}

    for n in range(10, 60):
        model.step([noise(1)] * 4)
        trace = model.trace()
        if n < 50:
            assert trace["k"][0] == 2
            assert model.active_slot[0] == 0
        else:
            assert trace["k"][0] == 10
            assert model.active_slot[0] == 1
        if n == 50:
            assert trace["phi"][0] == 0x1234
    assert model.armed == set()
    assert model.status_late == [False] * 4


def test_first_segment_loads_at_start_time():
    model = EngineModel(start_time=100)
    load(model, 1, 0, slot_words(103, delay=4))
    model.epoch([0, 5000, 0, 0], 0b0010)
    assert model.n == 100
    assert model.newest_needed_word(1) == (4900 + 100) >> 3
    run_engine(model, [noise(1)] * 4, 3)
    assert not model.loaded[1]
    assert model.newest_needed_word(1) == (4900 + 103 - 4) >> 3
    model.step([noise(1)] * 4)
    assert model.loaded[1]
    assert model.trace()["k"][1] == 4


def test_late_segment():
    model = EngineModel()
    load(model, 3, 0, slot_words(0, delay=6))
    model.epoch([0, 0, 0, 1 << 20], 0b1000)
    run_engine(model, [noise(1)] * 4, 20)

    load(model, 3, 1, slot_words(15, delay=99))
    model.step([noise(1)] * 4)
    assert model.status_late == [False, False, False, True]
    assert model.armed == set()
    assert model.trace()["k"][3] == 6
    assert model.active_slot[3] == 0
    assert model.read_register(STATUS) == 0x80


def test_late_threshold_is_half_the_count_range():
    model = EngineModel()
    load(model, 0, 0, slot_words(0))
    model.epoch([0, 0, 0, 0], 1)
    model.step([noise(1)] * 4)
    load(model, 0, 1, slot_words((1 << 31)))
    model.step([noise(1)] * 4)
    assert model.armed == {(0, 1)}
    assert not model.status_late[0]

    model.disarm(0, 1)
    load(model, 0, 1, slot_words((1 << 31) + 2))
    model.step([noise(1)] * 4)
    assert model.armed == set()
    assert model.status_late[0]


def test_refused_writes_and_arms():
    model = EngineModel()
    words = slot_words(40, delay=3)
    load(model, 1, 0, words)

    assert not model.write_slot(1, 0, slot_words(40, delay=9))
    assert model.status_refused == [False, True, False, False]
    assert model.read_slot(1, 0) == words

    model.status_refused[1] = False
    assert not model.arm(1, 1)
    assert model.status_refused[1]
    assert model.armed == {(1, 0)}
    assert model.write_slot(1, 1, slot_words(80))
    assert model.arm(2, 1)

    model.write_register(STATUS, 0xF)
    model.epoch([0, 0, 0, 0], 0b0010)
    run_engine(model, [noise(1)] * 4, 41)
    assert model.active_slot[1] == 0
    assert not model.write_slot(1, 0, slot_words(0))
    assert model.status_refused == [False, True, False, False]
    assert model.write_slot(1, 1, slot_words(90))
    assert model.write_register(0x40 + 0x20 + 20, 5)
    assert not model.write_register(0x40 + 20, 5)


def test_disarm_and_register_view():
    model = EngineModel()
    model.write_slot(0, 1, slot_words(30))
    model.write_register(ARM, 0b10)
    assert model.read_register(ARM) == 0b10
    model.write_register(ARM_CLEAR, 0b10)
    assert model.read_register(ARM) == 0
    assert model.write_slot(0, 1, slot_words(31))

    model.write_register(ESTIMATOR, 0xFF23)
    assert model.read_register(ESTIMATOR) == 0xFF21
    assert (model.estimator_step, model.estimator_enable) == (0xFF, True)


def test_no_loading_while_stopped():
    model = EngineModel()
    load(model, 0, 0, slot_words(0))
    with pytest.raises(RuntimeError):
        model.step([noise(1)] * 4)
    assert model.armed == {(0, 0)}
    assert model.newest_needed_word(0) == 0


# ---------------------------------------------------------------------------
# Epochs
# ---------------------------------------------------------------------------


def test_start_epoch():
    model = EngineModel(start_time=1000)
    for antenna in range(4):
        load(model, antenna, 0, slot_words(1000, delay=antenna))
    model.epoch([10, 20, 30, 40], 0b1011)
    assert model.running
    assert model.n == 1000
    assert model.origin == [(10 - 1000) % WRAP, (20 - 1000) % WRAP, 0, (40 - 1000) % WRAP]
    assert model.admit == [10, 20, 0, 40]
    assert model.read_register(ACTIVE) == 0x100 | 0b1011 << 9

    run_engine(model, [noise(1)] * 4, 5)
    assert model.loaded == [True] * 4
    model.trim[0] = 77

    for antenna in range(4):
        model.drop(antenna)
    assert not model.running
    model.set_control(start_time=7)
    model.epoch([100, 200, 300, 400], 0b0100)
    assert model.n == 7
    assert model.origin[2] == 293
    assert model.admit[2] == 300
    assert model.loaded == [False] * 4
    assert model.trim == [0] * 4


def test_returning_antenna():
    stream = noise(3)
    model = EngineModel(start_time=0)
    for antenna in range(4):
        load(model, antenna, 0, slot_words(0, delay=antenna))
    model.epoch([1000, 2000, 3000, 0], 0b1111)
    run_engine(model, [stream] * 4, 100)

    model.drop(0)
    model.drop(1)
    run_engine(model, [stream] * 4, 50)
    model.trim[0] = 123
    assert model.n == 150

    # Antennas 2 and 3 stay valid and their counts disagree by one sample.
    # The lower-numbered one sets the time of the returning antennas.
    model.epoch([5000, 6001, 3150, 151], 0b1111)
    elapsed = 3150 - 3000
    assert model.n == 150
    assert model.origin[2:] == [3000, 0]
    assert model.origin[0] == 5000 - elapsed
    assert model.origin[1] == 6001 - elapsed
    assert model.admit == [5000, 6001, 3000, 0]
    assert model.loaded == [True] * 4
    assert model.trim[0] == 123

    taking_part = []
    for _ in range(10):
        model.step([stream] * 4)
        taking_part.append(model.trace()["takes_part"][0])
    assert taking_part == [False, False, False, True, True, True, True, True, True, True]


def test_epoch_without_reference_is_a_start():
    model = EngineModel()
    load(model, 0, 0, slot_words(0))
    model.epoch([10, 0, 0, 0], 0b0001)
    run_engine(model, [noise(1)] * 4, 20)
    model.epoch([40, 50, 0, 0], 0b0010)
    assert model.n == 0
    assert model.origin[1] == 50
    assert model.loaded[0] is False


# ---------------------------------------------------------------------------
# Phase estimator
# ---------------------------------------------------------------------------


def estimator_run(enable, offset, samples=1200, step=64, length=4):
    stream = noise(11)
    model = EngineModel(shift=2, estimator_enable=enable,
                        estimator_length=length, estimator_step=step)
    for antenna in range(4):
        phase = offset if antenna == 3 else 0
        load(model, antenna, 0, slot_words(0, delay=2, phase=phase << 16))
    model.epoch([0, 0, 0, 0], 0xF)
    history = []
    for _ in range(samples):
        model.step([stream] * 4)
        trace = model.trace()
        history.append(list(trace["trim"]))
    return model, history


def test_estimator_pulls_misphased_antenna():
    offset = 0x1800
    model, history = estimator_run(True, offset)
    errors = [abs(wrap_signed(offset + trim[3] - trim[0])) for trim in history]
    assert errors[0] == offset
    assert max(errors[-200:]) <= 4 * 64
    assert model.trim[3] != 0


def test_estimator_disabled_keeps_trims():
    model, history = estimator_run(False, 0x1800, samples=300)
    assert all(trim == [0, 0, 0, 0] for trim in history)


@pytest.mark.parametrize("length, size", [(4, 16), (2, 16), (5, 32), (15, 1024)])
def test_estimator_one_block_delay(length, size):
    model, history = estimator_run(True, 0x1800, samples=size * 4, step=64, length=length)
    block_trims = [history[size * block] for block in range(4)]
    assert block_trims[0] == [0] * 4
    assert block_trims[1] == [0] * 4
    assert block_trims[2][3] == 0x10000 - 64
    for block in range(4):
        assert all(history[size * block + t] == block_trims[block] for t in range(size))


def test_estimator_accumulator_floor_shift():
    stream = noise(12)
    model = EngineModel(estimator_enable=True, estimator_length=10)
    for antenna in range(2):
        load(model, antenna, 0, slot_words(0, delay=1, phase=(antenna * 0x2345) << 16))
    model.epoch([0, 0, 0, 0], 0b0011)
    expected = [0, 0]
    for _ in range(200):
        model.step([stream] * 4)
        trace = model.trace()
        for antenna in range(2):
            if trace["takes_part"][antenna]:
                product = (trace["yQ"][antenna] * trace["sum_i"]
                           - trace["yI"][antenna] * trace["sum_q"])
                expected[antenna] += product // 64
    assert model.accumulator[:2] == expected
    assert model.accumulator[1] != 0


def test_samples_issued_before_a_start_are_not_accumulated():
    stream = noise(18)
    old = [slot_words(0, delay=1), slot_words(0, delay=2, phase=0x2345 << 16)]
    new = [slot_words(0, delay=3, phase=0x1111 << 16), slot_words(0, delay=1, phase=0x5432 << 16)]
    counts = [900, 910, 920, 930]

    restarted = EngineModel(estimator_enable=True, estimator_length=4, estimator_step=64)
    for antenna in (0, 1):
        load(restarted, antenna, 0, old[antenna])
    restarted.epoch([0, 0, 0, 0], 0b0011)
    run_engine(restarted, [stream] * 4, 40)
    restarted.set_port_ready(False)
    issued = run_engine(restarted, [stream] * 4, 6)
    assert restarted.accumulator[0] != 0 and restarted.accumulator[1] != 0

    # antennas 2 and 3 replace 0 and 1, so the epoch is a start
    fresh = EngineModel(estimator_enable=True, estimator_length=4, estimator_step=64)
    for model in (restarted, fresh):
        for antenna in (2, 3):
            load(model, antenna, 0, new[antenna - 2])
        model.epoch(counts, 0b1100)
    assert restarted.n == 0
    assert restarted.accumulator == [0] * 4
    assert restarted.previous_accumulator == [0] * 4
    assert [beam for _, beam in restarted.set_port_ready(True)] == issued

    for _ in range(100):
        assert restarted.step([stream] * 4) == fresh.step([stream] * 4)
        assert restarted.trim == fresh.trim
        assert restarted.trim[:2] == [0, 0]
    assert fresh.trim[2:] != [0, 0]


# ---------------------------------------------------------------------------
# Count wrap
# ---------------------------------------------------------------------------


def test_counts_wrap_modulo_2_32():
    stream = noise(13)
    start_time = WRAP - 20
    count = WRAP - 6
    delay = 9
    model = EngineModel(start_time=start_time, shift=0)
    load(model, 0, 0, slot_words(start_time, delay=delay))
    load(model, 1, 0, slot_words(5, delay=0))
    model.epoch([count, 17, 0, 0], 0b0011)
    assert model.origin[0] == (count - start_time) % WRAP

    streams = [stream, noise(14), None, None]
    for step in range(60):
        n = (start_time + step) % WRAP
        beam = model.step(streams)
        trace = model.trace()
        assert trace["n"] == n
        assert trace["m"][0] == (count + step - delay) % WRAP
        assert model.loaded[1] == (step >= 25)
        if step < delay + 3:
            assert trace["takes_part"] == [False] * 4
            continue
        i, q = split_byte(stream((count + step - delay - 1) % WRAP))
        assert (trace["fI"][0], trace["fQ"][0]) == (16 * i, 16 * q)
        if step < 25:
            assert beam == (16 * i, 16 * q)

    assert model.n == 40
    assert model.newest_needed_word(0) == ((count + 60 - delay) % WRAP) >> 3


def test_newest_needed_word_wraps_at_2_29():
    model = EngineModel()
    load(model, 0, 0, slot_words(0, delay=16))
    model.epoch([8, 0, 0, 0], 1)
    assert model.newest_needed_word(0) == ((8 - 16) % WRAP) >> 3
    assert model.newest_needed_word(0) == (1 << 29) - 1
    assert model.oldest_needed_word(0) == (1 << 29) - 2


# ---------------------------------------------------------------------------
# Discard and overrun
# ---------------------------------------------------------------------------


def test_discard_steps_like_an_issued_sample():
    stream = noise(15)
    kept = EngineModel(estimator_enable=True, estimator_length=4)
    dropped = EngineModel(estimator_enable=True, estimator_length=4)
    for model in (kept, dropped):
        load(model, 0, 0, slot_words(0, delay=1, delay_rate=1 << 27))
        load(model, 1, 0, slot_words(0, delay=3, phase=0x3000 << 16))
        model.epoch([0, 0, 0, 0], 0b0011)
    for n in range(100):
        first = kept.step([stream] * 4)
        second = dropped.step([stream] * 4, discard=20 <= n < 60)
        assert first == second
    assert kept.trim == dropped.trim
    assert not kept.status_overrun
    assert dropped.status_overrun


def test_left_out_antenna():
    stream = noise(16)
    model = EngineModel()
    for antenna in range(2):
        load(model, antenna, 0, slot_words(0))
    model.epoch([0, 0, 0, 0], 0b0011)
    run_engine(model, [stream] * 4, 5)
    model.step([stream] * 4, left_out=(1,))
    assert model.trace()["takes_part"][:2] == [True, False]
    assert model.status_overrun


# ---------------------------------------------------------------------------
# Beam FIFOs
# ---------------------------------------------------------------------------


def test_queued_samples_survive_stop_and_start():
    stream = noise(17)
    model = EngineModel(start_time=500)
    for antenna in range(4):
        load(model, antenna, 0, slot_words(500, delay=antenna + 2))
    model.epoch([100, 200, 300, 400], 0xF)
    run_engine(model, [stream] * 4, 10)
    assert model.queue == []

    model.set_port_ready(False)
    old = run_engine(model, [stream] * 4, QUEUE_DEPTH)
    assert not model.room()
    with pytest.raises(RuntimeError):
        model.step([stream] * 4)
    assert model.n == 500 + 10 + QUEUE_DEPTH

    for antenna in range(4):
        model.drop(antenna)
    assert not model.running
    assert [beam for _, beam in model.queue] == old

    for antenna in range(4):
        load(model, antenna, 1, slot_words(500, delay=1))
    model.epoch([1100, 1200, 1300, 1400], 0xF)
    assert model.n == 500
    assert len(model.queue) == QUEUE_DEPTH

    first = model.deliver(8)
    new = run_engine(model, [stream] * 4, 8)
    assert not model.room()
    rest = model.set_port_ready(True)
    assert [beam for _, beam in first + rest] == old + new
    assert [n for n, _ in first + rest] == list(range(510, 510 + QUEUE_DEPTH)) + list(range(500, 508))
    assert model.queue == []
