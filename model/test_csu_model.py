# =============================================================================
# test_csu_model.py : known-answer tests of the reference model
# =============================================================================
import hashlib
import os
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import csu_model as m  # noqa: E402
import gen_tile_vectors  # noqa: E402
import gen_top_vectors  # noqa: E402

# Set CSU_MODEL_SELFCHECK=1 to run a case with a deliberately wrong expected
# value; it must fail, which shows that the rounding test can fail.
SELFCHECK = pytest.mark.skipif(not os.environ.get("CSU_MODEL_SELFCHECK"),
                               reason="deliberately wrong case, run with CSU_MODEL_SELFCHECK=1")


# -----------------------------------------------------------------------------
# Package
# -----------------------------------------------------------------------------
def test_package_constants():
    assert m.TRIGGER_LATENCY == 35
    assert m.TILE_LATENCY == 14
    assert m.LANES == 3
    assert m.SLOTS == 11
    assert m.WINDOW == 1408
    assert m.SYNC == 0xC5A7
    assert m.SEED_BASE == 0x9E3779B97F4A7C15


# -----------------------------------------------------------------------------
# Noise
# -----------------------------------------------------------------------------
def test_xorshift64_from_one():
    # Published sequence of xorshift64 (13, 7, 17) from seed 1
    state = 1
    expected = [0x40822041, 0x100041060C011441, 0x9B1E842F6E862629]
    for value in expected:
        state = m.xorshift64(state)
        assert state == value


def test_xorshift64_first_step_by_hand():
    # 1 ^ 1<<13 = 0x2001; ^ 0x2001>>7 = 0x2041; ^ 0x2041<<17 = 0x40822041
    assert m.xorshift64(1) == 0x2041 ^ (0x2041 << 17)


def test_xorshift64_stays_in_64_bits():
    assert m.xorshift64(m.MASK64) < (1 << 64)


def test_noise_draw():
    # 0xDEF + 0xABC + 0x789 + 0x456 = 9354
    assert m.noise(0x0123456789ABCDEF) == 9354 - 8190


def test_noise_limits():
    assert m.noise(0) == -8190
    assert m.noise(0xFFFF_FFFF_FFFF_FFFF) == 8190
    assert m.noise(0xFFFF_0000_0000_0000) == -8190


def test_noise_pair_from_one():
    # d1 = 0x40822041: 0x041 + 0x822 + 0x040 + 0x000 = 2211
    # d2 = 0x100041060C011441: 0x441 + 0x011 + 0x60C + 0x410 = 3694
    w_i, w_q, state = m.noise_pair(1)
    assert (w_i, w_q) == (2211 - 8190, 3694 - 8190)
    assert state == 0x100041060C011441


def test_default_seed():
    assert m.default_seed(0) == 0x9E3779B97F4A7C15
    assert m.default_seed(1) == 0x9E3779B97F4A7C16
    assert m.default_seed(2) == 0x9E3779B97F4A7C17


# -----------------------------------------------------------------------------
# AR(1) update
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("product, expected", [
    (1024, 1),          # +0.5 rounds up
    (-1024, 0),         # -0.5 rounds up
    (1023, 0),
    (-1025, -1),
    (3072, 2),          # +1.5
    (-3072, -1),        # -1.5
    (0, 0),
    pytest.param(1024, 0, marks=SELFCHECK, id="wrong-round-half-down"),
])
def test_round_half_up(product, expected):
    assert m.round_q11(product) == expected


def test_ar1_half_pole():
    # c = 0.5: re = 1024*1, im = 1024*(-1)
    assert m.ar1_update(1024, 0, 1, -1, 0, 0) == (1, 0)
    assert m.ar1_update(1024, 0, 3, -3, 0, 0) == (2, -1)


def test_ar1_complex_pole():
    # c = (0, 1024): re = -1024*x_Q, im = 1024*x_I
    assert m.ar1_update(0, 1024, 10, 4, 5, -7) == (-2 + 5, 5 - 7)


def test_ar1_saturates_both_ends():
    # c = -1.0: re = 2^26 -> 32768, im = -2048*32767 -> -32767 - 8190
    assert m.ar1_update(-2048, 0, -32768, 32767, 0, -8190) == (32767, -32768)
    assert m.ar1_update(2047, 0, 32767, 0, 8190, 0) == (32767, 0)


# -----------------------------------------------------------------------------
# Gain, round and saturate
# -----------------------------------------------------------------------------
def test_gain_shift_zero():
    assert m.apply_gain(3, 0, 5, 0, 0) == (15, 0)
    assert m.apply_gain(40000, 0, 1, 0, 0) == (32767, 0)
    assert m.apply_gain(-40000, 0, 1, 0, 0) == (-32768, 0)


def test_gain_shift_one():
    assert m.round_shift(3, 1) == 2
    assert m.round_shift(-3, 1) == -1
    assert m.round_shift(1, 1) == 1
    assert m.round_shift(-1, 1) == 0


def test_gain_shift_sixty_three():
    assert m.round_shift(1 << 62, 63) == 1
    assert m.round_shift((1 << 62) - 1, 63) == 0
    assert m.round_shift(-(1 << 62), 63) == 0
    assert m.round_shift(-(1 << 62) - 1, 63) == -1
    # Largest products of a 40-bit sum and a 16-bit gain round to zero
    assert m.apply_gain(-(1 << 39), -(1 << 39), -32768, 32767, 63) == (0, 0)


def test_gain_complex():
    # v_I = 100*3 + 200*2 = 700, v_Q = -200 + 600 = 400, shift 2
    assert m.apply_gain(100, 200, 3, -2, 2) == (175, 100)


def test_gain_saturates_at_large_shift():
    assert m.apply_gain((1 << 39) - 1, 0, 32767, 0, 20) == (32767, 0)
    assert m.apply_gain(-(1 << 39), 0, 32767, 0, 20) == (-32768, 0)


def test_decode_gain():
    assert m.decode_gain(m.gain_word(63, -1, 2)) == (63, -1, 2)


# -----------------------------------------------------------------------------
# Packets and parser
# -----------------------------------------------------------------------------
def test_header_layout():
    assert m.header(0x05, 0x1234, 0x01, 0x0002) == 0xC5A7_05_1234_01_0002


def test_arm_sets_count_and_clear():
    model = m.CsuModel()
    model.push_words(m.arm_packet(3, True))
    assert (model.armed, model.count, model.clear) == (True, 3, True)


def test_word_without_sync_dropped():
    model = m.CsuModel()
    words = [0x1234_05_0000_01_0000, 0] + m.arm_packet(0, False)
    model.push_words(words)
    assert model.armed


def test_unknown_opcode_skipped_by_length():
    model = m.CsuModel()
    hidden_arm = m.arm_packet(0, False)[0]
    model.push_words([m.header(0x77, 0, 0, 2), hidden_arm, hidden_arm])
    assert not model.armed
    model.push_words(m.pole_packet(0, [(1, 2)]))
    assert model.poles[0] == (1, 2)


def test_unknown_opcode_does_not_disarm():
    model = m.CsuModel()
    model.push_words(m.arm_packet(0, False) + [m.header(0x00, 0, 0, 0)])
    assert model.armed


def test_odd_steer_word_discarded():
    model = m.CsuModel()
    word = (0x1111_2222_3333_4444 << 64) | 0x5555_6666_7777_8888
    model.push_words(m.steer_packet(1023, [word], odd_word=0xDEAD))
    assert model.steer[1023] == word
    assert model.steer[0] is None
    model.push_words(m.pole_packet(5, [(-1, 1)]))
    assert model.poles[5] == (-1, 1)


def test_steer_index_wraps():
    model = m.CsuModel()
    model.push_words(m.steer_packet(1023, [7, 9]))
    assert model.steer[1023] == 7
    assert model.steer[0] == 9


def test_pole_and_gain_wrap():
    model = m.CsuModel()
    model.push_words(m.pole_packet(31, [(2047, -2048), (-1, 0)]))
    model.push_words(m.gain_packet(15, [(1, 2, 3), (4, 5, 6)]))
    assert model.poles[31] == (2047, -2048)
    assert model.poles[0] == (-1, 0)
    assert model.gains[15] == (1, 2, 3)
    assert model.gains[0] == (4, 5, 6)


def test_zero_seed_replaced():
    model = m.CsuModel()
    model.push_words(m.seed_packet(0, [5, 0, 9, 11]))
    assert model.seeds == [5, m.default_seed(1), 9]


def test_seed_packet_from_start_lane():
    # lanes 1 and 2 loaded, the third word (lane 3) read and skipped
    model = m.CsuModel()
    model.push_words(m.seed_packet(1, [7, 8, 9]) + m.pole_packet(0, [(3, 4)]))
    assert model.seeds == [m.default_seed(0), 7, 8]
    assert model.poles[0] == (3, 4)


def test_command_flush_drops_cut_packet():
    # A GAIN packet cut after two words: the written entries stay, the parser
    # is at header position, so the next packet is read whole.
    model = m.CsuModel()
    model.push_words(m.arm_packet(0, False))
    cut = m.gain_packet(0, [(1, 2, 3), (4, 5, 6), (7, 8, 9)])
    model.push_words(cut[:3])
    model.flush_command()
    model.push_words(m.pole_packet(4, [(5, -6)]) + m.arm_packet(0, True))
    assert model.gains[:3] == [(1, 2, 3), (4, 5, 6), (0, 0, 0)]
    assert model.poles[4] == (5, -6)
    assert model.armed and model.clear


def test_command_flush_without_it_the_packet_takes_the_next_words():
    # the same words without the flush: the POLE header and payload become
    # the GAIN packet's last entry and the ARM header its next header
    model = m.CsuModel()
    cut = m.gain_packet(0, [(1, 2, 3), (4, 5, 6), (7, 8, 9)])
    model.push_words(cut[:3] + m.pole_packet(4, [(5, -6)]))
    assert model.poles[4] == (0, 0)
    assert model.gains[2] == m.decode_gain(m.pole_packet(4, [(5, -6)])[0] & ((1 << 38) - 1))


def test_config_packet_disarms():
    model = m.CsuModel()
    model.push_words(m.arm_packet(0, False))
    model.push_words(m.gain_packet(0, []))
    assert not model.armed


# The next trigger comes at the next edge under the level rule, and after a
# low sample under the edge rule.
@pytest.mark.parametrize("rule, after", [(m.RULE_LEVEL, 11), (m.RULE_EDGE, 12)])
def test_partly_pushed_packet_blocks_triggers(rule, after):
    model = m.CsuModel(rule)
    model.push_words(m.arm_packet(0, False, payload=[1, 2]))
    model.push_words(m.arm_packet(0, False, payload=[1, 2])[:2])
    assert model.config_busy
    assert model.trigger(10) == []
    model.push_words([2])
    assert not model.config_busy
    assert len(model.trigger(after)) == m.BINS * m.CHANNELS


# -----------------------------------------------------------------------------
# Triggers and windows
# -----------------------------------------------------------------------------
def zero_table_model(rule=m.RULE_DEFAULT):
    model = m.CsuModel(rule)
    model.push_words(m.steer_packet(0, [0] * 1024))
    return model


# The refused trigger comes one edge before the taken one under the level
# rule, and two under the edge rule (a high sample just before would leave
# 1,408 without a rising edge).
@pytest.mark.parametrize("rule, refused", [(m.RULE_LEVEL, 1407), (m.RULE_EDGE, 1406)])
def test_trigger_spacing_and_count(rule, refused):
    model = zero_table_model(rule)
    assert model.trigger(5) == []
    model.push_words(m.arm_packet(2, True))
    assert len(model.trigger(100)) == 2048
    assert model.trigger(100 + refused) == []
    assert len(model.trigger(100 + 1408)) == 2048
    assert not model.armed
    assert model.trigger(100 + 2816) == []


def test_triggers_1407_apart_drop_every_second():
    model = zero_table_model()
    model.push_words(m.arm_packet(0, True))
    taken = [bool(model.trigger(50 + 1407 * n)) for n in range(7)]
    assert taken == [True, False, True, False, True, False, True]


def test_triggers_1408_apart_unbroken():
    model = zero_table_model()
    model.push_words(m.arm_packet(0, True))
    for n in range(4):
        model.trigger(50 + 1408 * n)
    edges = sorted({sample.edge for sample in model.samples})
    assert len(edges) == 4 * 128
    assert all(b - a == 11 for a, b in zip(edges, edges[1:]))


@pytest.mark.parametrize("rule, after", [(m.RULE_LEVEL, 1), (m.RULE_EDGE, 2)])
def test_config_waiting_ignores_trigger(rule, after):
    model = zero_table_model(rule)
    model.push_words(m.arm_packet(0, False))
    assert model.trigger(0, config_waiting=True) == []
    assert model.trigger(after) != []


def test_sample_edges():
    model = zero_table_model()
    model.push_words(m.arm_packet(0, True))
    window = model.trigger(1000)
    edges = sorted({sample.edge for sample in window})
    assert edges[0] == 1000 + 35
    assert edges[1] - edges[0] == 11
    assert edges[-1] == 1000 + 35 + 11 * 127
    assert model.drain_edge() == edges[-1]


def test_clear_window_by_hand():
    # Lane 0 seeded with 1: bin 0, angle 0 draws w = (-5979, -4496).
    # Channel 0 steers only angle 0 of range group 0, with A = 1 and gain 1.
    model = zero_table_model()
    model.push_words(m.steer_packet(0, [m.steer_word([(1, 0), (0, 0), (0, 0), (0, 0)])]))
    model.push_words(m.seed_packet(0, [1]))
    model.push_words(m.gain_packet(0, [(0, 1, 0), (0, 1, 0)]))
    model.push_words(m.arm_packet(1, True))
    window = model.trigger(0)
    by_key = {(s.edge, s.channel): (s.i, s.q) for s in window}
    assert by_key[(35, 0)] == (-5979, -4496)
    assert by_key[(35, 1)] == (0, 0)
    assert model.state[0][0] == (-5979, -4496)


def test_slot_angles_interleaved():
    # lane k takes angle 3s + k; lane 2 slot 10 would be angle 32
    assert [m.slot_angle(k, 0) for k in range(3)] == [0, 1, 2]
    assert [m.slot_angle(k, 10) for k in range(3)] == [30, 31, 32]
    issued = sorted(m.slot_angle(k, s) for k in range(m.LANES) for s in range(m.SLOTS)
                    if m.slot_angle(k, s) < m.ANGLES)
    assert issued == list(range(m.ANGLES))


def test_interleaved_draws_by_hand():
    # Every lane seeded with 1: angles 0, 1 and 2 of bin 0 each take the
    # first pair (-5979, -4496); angle 3 is lane 0's second pair.
    model = zero_table_model()
    model.push_words(m.seed_packet(0, [1, 1, 1]))
    model.push_words(m.arm_packet(1, True))
    model.trigger(0)
    first = (2211 - 8190, 3694 - 8190)
    assert [model.state[0][a] for a in range(3)] == [first] * 3
    _, _, state = m.noise_pair(1)
    w_i, w_q, _ = m.noise_pair(state)
    assert model.state[0][3] == (w_i, w_q)


def test_empty_slot_steps_no_generator():
    # a window steps lanes 0 and 1 for 11 patches a bin, lane 2 for 10
    model = zero_table_model()
    model.push_words(m.seed_packet(0, [3, 5, 7]))
    model.push_words(m.arm_packet(0, True))
    model.trigger(0)
    expected = []
    for seed, patches in ((3, 11), (5, 11), (7, 10)):
        for _ in range(2 * patches * m.BINS):
            seed = m.xorshift64(seed)
        expected.append(seed)
    assert model.seeds == expected


def test_steering_layout():
    # Channel 4g + j takes bits 32j+31:32j of word g*256 + r*32 + a
    model = m.CsuModel()
    word = m.steer_word([(1, 2), (3, 4), (-5, 6), (7, -8)])
    model.push_words(m.steer_packet(m.steer_index(3, 7, 31), [word]))
    assert model.coefficient(14, 7, 31) == (-5, 6)
    assert model.coefficient(15, 7, 31) == (7, -8)
    assert model.coefficient(0, 7, 31) is None


def test_undefined_state_gives_undefined_samples():
    model = zero_table_model()
    model.push_words(m.arm_packet(0, False))
    window = model.trigger(0)
    assert all(sample.i is None for sample in window)


# -----------------------------------------------------------------------------
# Tile model
# -----------------------------------------------------------------------------
def tile_bin(x_values, a_values, gain=None):
    slots = []
    for index, (x_data, a_data) in enumerate(zip(x_values, a_values)):
        slots.append(m.TileIn(x_data=x_data, a_data=a_data, mac_valid=1,
                              mac_first=int(index == 0), mac_last=int(index == len(x_values) - 1)))
    if gain is not None:
        slots[0].gain_we = 1
        slots[0].gain_data = gain
    return slots


def test_tile_latency_and_hold():
    lane_x = (m.pack_iq(-1, 0) << 32) | m.pack_iq(2, 3)
    lane_a = (m.pack_iq(4, 0) << 32) | m.pack_iq(1, 1)
    # Each slot: (2+3j)(1+1j) + (-1)(4) = (-1+5j) - 4 = -5+5j; two slots -10+10j
    slots = [m.TileIn(rst_n=0)] + tile_bin([lane_x, lane_x], [lane_a, lane_a], gain=m.gain_word(1, 1, 0))
    slots += [m.TileIn() for _ in range(20)]
    out = tile_run_checked(slots)
    last = 2
    assert out[0].ch_valid is None
    assert [o.ch_valid for o in out[1:]].count(1) == 1
    assert out[last + 14].ch_valid == 1
    assert m.unpack_iq(out[last + 14].ch_data) == (-5, 5)
    assert out[last + 13].ch_data == 0
    assert out[last + 15].ch_valid == 0
    assert out[last + 20].ch_data == out[last + 14].ch_data


def test_tile_gap_slot_adds_nothing():
    x_data = m.pack_iq(1, 0)
    a_data = m.pack_iq(1, 0)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data, x_data, x_data], [a_data] * 3, gain=m.gain_word(0, 1, 0))
    slots[2].mac_valid = 0
    slots += [m.TileIn() for _ in range(16)]
    out = tile_run_checked(slots)
    assert m.unpack_iq(out[3 + 14].ch_data) == (2, 0)


def test_tile_strobes_without_valid_ignored():
    x_data = m.pack_iq(1, 0)
    a_data = m.pack_iq(1, 0)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data] * 3, [a_data] * 3, gain=m.gain_word(0, 1, 0))
    # mac_first and mac_last with mac_valid low, inside the bin and while idle
    slots[2].mac_valid = 0
    slots[2].mac_first = 1
    slots[2].mac_last = 1
    slots += [m.TileIn(mac_last=1, mac_first=1, x_data=x_data, a_data=a_data) for _ in range(2)]
    slots += [m.TileIn() for _ in range(16)]
    out = tile_run_checked(slots)
    assert [o.ch_valid for o in out[1:]].count(1) == 1
    assert out[3 + 14].ch_valid == 1
    assert m.unpack_iq(out[3 + 14].ch_data) == (2, 0)


def test_tile_reset_drops_sample():
    x_data = m.pack_iq(1, 0)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data], [x_data], gain=m.gain_word(0, 1, 0))
    slots += [m.TileIn() for _ in range(5)] + [m.TileIn(rst_n=0)] + [m.TileIn() for _ in range(20)]
    out = tile_run_checked(slots)
    assert all(o.ch_valid == 0 for o in out[1:])


def test_tile_gain_write_in_flight_rejected():
    x_data = m.pack_iq(1, 0)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data], [x_data]) + [m.TileIn(gain_we=1)]
    with pytest.raises(ValueError):
        m.tile_run(slots)


def tile_run_checked(slots):
    out = m.tile_run(slots)
    assert len(out) == len(slots)
    return out


def test_tile_close_strobes_rejected():
    x_data = m.pack_iq(1, 0)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data], [x_data]) + [m.TileIn()] * 2 + tile_bin([x_data], [x_data])
    with pytest.raises(ValueError):
        m.tile_run(slots)
    slots = [m.TileIn(rst_n=0)] + tile_bin([x_data], [x_data]) + [m.TileIn()] * 3 + tile_bin([x_data], [x_data])
    assert len(m.tile_run(slots)) == len(slots)


# -----------------------------------------------------------------------------
# Trigger rules: rising edges only (release 1.2 on, the default) or every high
# sample (releases 1.0 and 1.1)
# -----------------------------------------------------------------------------
LEVEL = m.RULE_LEVEL
EDGE = m.RULE_EDGE


def armed_model(rule):
    model = m.CsuModel(rule)
    model.push_words(m.steer_packet(0, [0] * 1024))
    model.push_words(m.arm_packet(0, True))
    return model


def taken(model):
    return [cycle for cycle, _ in model.windows]


def test_default_rule_is_edge():
    assert m.RULE_DEFAULT == EDGE
    assert m.CsuModel().rule == EDGE
    assert gen_top_vectors.Run("default", 1, 1).rule == EDGE


def test_level_rule_needs_an_output_folder():
    # tests/cases holds the edge rule's vectors: the level rule may not write there
    with pytest.raises(SystemExit):
        gen_top_vectors.main(["--rule", "level"])


def test_unknown_rule_rejected():
    with pytest.raises(ValueError):
        m.CsuModel("toggle")


def test_samples_out_of_order_rejected():
    model = m.CsuModel(EDGE)
    model.trigger(10)
    with pytest.raises(ValueError):
        model.trigger(10)


@pytest.mark.parametrize("rule, expected", [
    (LEVEL, [100, 1508]),      # the sample 1,408 cycles on is taken again
    (EDGE, [100]),
])
def test_pulse_held_2125_cycles(rule, expected):
    model = armed_model(rule)
    model.hold(100, 100 + 2124)
    assert taken(model) == expected


@pytest.mark.parametrize("rule, expected", [
    (LEVEL, [200, 1608, 3016, 4424]),   # from the first sample after the ARM packet
    (EDGE, [4500]),                     # only once trig has fallen and risen
])
def test_trig_high_when_arm_packet_granted(rule, expected):
    model = m.CsuModel(rule)
    model.push_words(m.steer_packet(0, [0] * 1024))
    assert model.hold(100, 199) == []
    model.push_words(m.arm_packet(0, True))
    model.hold(200, 200 + 3 * 1408)
    model.trigger(4500)
    assert taken(model) == expected


@pytest.mark.parametrize("rule, expected", [
    (LEVEL, [100, 1508, 2916]),
    (EDGE, [100, 2916]),        # raised inside the hold-off, so 1,408 is no edge
])
def test_rising_inside_hold_off_then_held_past_it(rule, expected):
    model = armed_model(rule)
    model.trigger(100)
    model.hold(100 + 1407, 100 + 1408)
    model.trigger(100 + 2 * 1408)
    assert taken(model) == expected


@pytest.mark.parametrize("rule, expected", [
    # 1,408 cycles on is the second sample of a run (1408 = 3 * 469 + 1)
    (LEVEL, [100, 1508, 2917, 4325, 5734]),
    # the first run to start 1,408 or more cycles on, every 1,410 cycles
    (EDGE, [100, 1510, 2920, 4330, 5740]),
])
def test_runs_of_two_high_samples_and_one_low(rule, expected):
    model = armed_model(rule)
    for start in range(100, 100 + 5650, 3):
        model.hold(start, start + 1)
    assert taken(model) == expected


@pytest.mark.parametrize("rule", [LEVEL, EDGE])
def test_single_pulses_1408_apart_alike(rule):
    model = armed_model(rule)
    for number in range(4):
        model.trigger(100 + 1408 * number)
    assert taken(model) == [100, 1508, 2916, 4324]


@pytest.mark.parametrize("rule", [LEVEL, EDGE])
def test_toggling_at_every_edge_alike(rule):
    # every high sample follows a low one, so the rules can't be told apart here
    model = armed_model(rule)
    for cycle in range(100, 100 + 4300, 2):
        model.trigger(cycle)
    assert taken(model) == [100, 1508, 2916, 4324]


@pytest.mark.parametrize("rule, expected", [
    (LEVEL, [401, 1809, 3300]),
    (EDGE, [3300]),
])
def test_trig_high_through_reset(rule, expected):
    model = m.CsuModel(rule)
    model.hold(100, 200)
    model.reset()
    # the capture register was cleared, so the first sample after reset rises
    assert model.rising(300)
    assert model.hold(300, 400) == []
    model.push_words(m.steer_packet(0, [0] * 1024) + m.arm_packet(0, True))
    model.hold(401, 3000)
    model.trigger(3300)
    assert taken(model) == expected


@pytest.mark.parametrize("rule", [LEVEL, EDGE])
def test_hold_equals_one_sample_at_a_time(rule):
    pattern = [(100, 2300), (2302, 2302), (2304, 2400), (4000, 9000)]
    spans = armed_model(rule)
    samples = armed_model(rule)
    for first, last in pattern:
        spans.hold(first, last)
        for cycle in range(first, last + 1):
            samples.trigger(cycle)
    assert taken(spans) == taken(samples)
    assert spans.samples == samples.samples


# -----------------------------------------------------------------------------
# Tile vectors
# -----------------------------------------------------------------------------
@pytest.mark.parametrize("name", sorted(gen_tile_vectors.RUNS))
def test_tile_vectors_current(name):
    text, _, samples = gen_tile_vectors.generate(name)
    path = gen_tile_vectors.CASES / f"tile_{name}.mem"
    assert samples > 0
    assert path.read_text() == text, f"{path} is stale: run model/gen_tile_vectors.py"


# -----------------------------------------------------------------------------
# Top vectors: tests/cases holds the edge rule's output
# -----------------------------------------------------------------------------
CASES = gen_top_vectors.ROOT / "tests" / "cases"
LEVEL_SUMS = Path(__file__).resolve().parent / "level_rule_vectors.sha256"
EDGE_CASE_RUNS = ("triggers", "resets", "stream")
# runs that hold the command port's cases of a reset that one domain alone
# sees, which the level rule (releases 1.0 and 1.1) leaves out
COMMAND_PORT_RUNS = ("resets", "reset_phases")
DIFFERING = {("triggers", 2): "held past the hold-off",
             ("triggers", 6): "pulse held for 2,125 cycles",
             ("triggers", 7): "trig high when the ARM packet is granted",
             ("resets", 8): "trig high through reset",
             ("stream", 8): "runs of two high samples and one low"}


def write_rule(folder, rule):
    """Every run of the top's vectors under one rule, into `folder`."""
    saved = gen_top_vectors.OUT_DIR
    gen_top_vectors.OUT_DIR = folder
    try:
        for run in gen_top_vectors.RUNS.values():
            run(rule)
    finally:
        gen_top_vectors.OUT_DIR = saved
    return folder


@pytest.fixture(scope="module")
def edge_cases(tmp_path_factory):
    return write_rule(tmp_path_factory.mktemp("edge"), m.RULE_EDGE)


@pytest.fixture(scope="module")
def level_cases(tmp_path_factory):
    return write_rule(tmp_path_factory.mktemp("level"), m.RULE_LEVEL)


@pytest.mark.parametrize("name", sorted(gen_top_vectors.RUNS))
def test_top_vectors_current(name, edge_cases):
    for kind in ("script.hex", "words.hex", "expect.hex", "cases.txt"):
        path = CASES / f"top_{name}_{kind}"
        assert path.is_file(), f"{path} is missing: run model/gen_top_vectors.py {name}"
        assert path.read_bytes() == (edge_cases / path.name).read_bytes(), \
            f"{path} is stale: run model/gen_top_vectors.py {name}"


def test_top_vectors_no_other_files(edge_cases):
    # tests/cases holds the edge rule's top files, no more and no fewer
    written = sorted(path.name for path in edge_cases.iterdir())
    assert len(written) == 4 * len(gen_top_vectors.RUNS)
    assert sorted(path.name for path in CASES.glob("top_*")) == written


def test_level_rule_writes_release_1_1_vectors(level_cases):
    # release 1.1's tests/cases, byte for byte, and no other file
    sums = {}
    for line in LEVEL_SUMS.read_text().splitlines():
        if line.startswith("#"):
            continue
        digest, name = line.split()
        sums[name] = digest
    assert len(sums) == 3 * len(gen_top_vectors.RUNS)
    assert sorted(path.name for path in level_cases.iterdir()) == sorted(sums)
    for name, digest in sums.items():
        assert hashlib.sha256((level_cases / name).read_bytes()).hexdigest() == digest, \
            f"{name}: the level rule no longer writes release 1.1's file"


def test_leak_check_reports_a_leak_that_changes_nothing(monkeypatch):
    # a variant equal to the model must be reported as unseen
    words = gen_top_vectors.full_config(gen_top_vectors.random.Random(5))[0] + m.arm_packet(0, True)
    assert gen_top_vectors.leak_sensitivity(words, 1) is None
    monkeypatch.setattr(gen_top_vectors, "ValueLeak", m.CsuModel)
    assert gen_top_vectors.leak_sensitivity(words, 1) == "non-zero x unseen in window 0 bin 0"


# -----------------------------------------------------------------------------
# The edge rule's vectors against the level rule's
# -----------------------------------------------------------------------------
def read_phases(folder, name):
    phases = {}
    for line in (folder / f"top_{name}_cases.txt").read_text().splitlines():
        if line.startswith("//"):
            continue
        number, verdict, case = line.split(maxsplit=2)
        phases[int(number)] = (verdict, case)
    return phases


@pytest.mark.parametrize("name", sorted(set(gen_top_vectors.RUNS) - set(EDGE_CASE_RUNS) - set(COMMAND_PORT_RUNS)))
def test_edge_rule_leaves_other_runs_alike(edge_cases, level_cases, name):
    # only the generator's line differs from the level rule's vectors
    for kind in ("script", "words", "expect"):
        level = (level_cases / f"top_{name}_{kind}.hex").read_text().splitlines()
        edge = (edge_cases / f"top_{name}_{kind}.hex").read_text().splitlines()
        assert "--rule edge" in edge[0] and "--rule" not in level[0]
        assert edge[1:] == level[1:]
    assert all(verdict == "alike" for verdict, _ in read_phases(edge_cases, name).values())


def test_edge_rule_differing_phases(edge_cases):
    differing = {}
    for name in EDGE_CASE_RUNS:
        for number, (verdict, case) in read_phases(edge_cases, name).items():
            if verdict == "differs":
                differing[(name, number)] = case
    assert differing == DIFFERING
    assert read_phases(edge_cases, "stream")[2] == ("alike", "single-cycle pulses 1,408 apart, back to back")


@pytest.mark.parametrize("name", EDGE_CASE_RUNS)
def test_edge_rule_vectors_differ_from_level_rule(edge_cases, level_cases, name):
    level = (level_cases / f"top_{name}_script.hex").read_text().splitlines()
    edge = (edge_cases / f"top_{name}_script.hex").read_text().splitlines()
    assert edge[1:] != level[1:]
    assert any(line.startswith(f"{gen_top_vectors.OP_TRIG_LEVEL:02x}") for line in edge) == (name != "stream")


def test_edge_rule_window_counts(edge_cases):
    # the last line of an expect file is its trailer, which counts the windows
    counts = {}
    for name in EDGE_CASE_RUNS:
        trailer = (edge_cases / f"top_{name}_expect.hex").read_text().splitlines()[-1]
        counts[name] = int(trailer[-8:], 16) & 0xFFFF
    assert counts == {"triggers": 11, "resets": 12, "stream": 24}


def test_edge_rule_extends_reset_phases(edge_cases, level_cases):
    # The command port's cases follow the level rule's run: its entries,
    # words and windows come first, unchanged, and every phase is alike.
    for kind, head in (("script", 4), ("words", 2), ("expect", 2)):
        level = (level_cases / f"top_reset_phases_{kind}.hex").read_text().splitlines()
        edge = (edge_cases / f"top_reset_phases_{kind}.hex").read_text().splitlines()
        body = level[head:-1]
        assert len(edge) > len(level)
        assert edge[head:head + len(body)] == body, kind
    phases = read_phases(edge_cases, "reset_phases")
    assert all(verdict == "alike" for verdict, _ in phases.values())
    assert sorted(n for n in phases if n >= 30) == list(range(30, 36))
