import cmath
import math
import random

import pytest

import che_model as model


def channel_slot(phase_turns, amplitude=4000, seed=1, noise=0, delays=(3, 11)):
    """512 estimates of a smooth two-path channel rotated by phase_turns."""
    generator = random.Random(seed)
    rotation = cmath.exp(2j * math.pi * phase_turns)
    estimates = []
    for k in range(model.SLOT_ESTIMATES):
        value = amplitude * (0.8 * cmath.exp(-2j * math.pi * k * delays[0] / 512) + 0.4 * cmath.exp(-2j * math.pi * k * delays[1] / 512))
        value *= rotation
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        estimates.append((round(value.real), round(value.imag)))
    return estimates


def random_slot(seed, amplitude=4000):
    generator = random.Random(seed)
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude)) for _ in range(model.SLOT_ESTIMATES)]


def zero_slot():
    return [(0, 0)] * model.SLOT_ESTIMATES


def config(length, threshold, table=None, count=model.CONFIG_BEATS):
    return model.configuration_beats(length, threshold, table or model.identity_table(), count)


def slots(*estimate_lists):
    beats = []
    for estimates in estimate_lists:
        beats += model.slot_beats(estimates)
    return beats


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def smoothing_table():
    return [[900 if t == s else 60 - 5 * abs(t - s) for s in range(8)] for t in range(8)]


# continuity test and zero energy

def test_zero_energy_passes_at_zero_threshold():
    assert model.continuity_pass(0, 0, 0, 0, 0)
    bundle = [channel_slot(0), zero_slot(), zero_slot(), channel_slot(0.01)]
    result = model.run(config(4, 0) + slots(*bundle))
    assert [(bundle.length, bundle.reason, bundle.flags) for bundle in result.bundles] == [(4, model.REASON_LENGTH, 0b1111)]
    assert result.bundles[0].phases == [0, 0, 0, 0]


@pytest.mark.parametrize("threshold", [1, 30000, 65535])
def test_zero_energy_fails_at_nonzero_threshold(threshold):
    assert not model.continuity_pass(threshold, 0, 0, 0, 0)
    assert not model.continuity_pass(threshold, 0, 10 ** 9, 0, 0)
    assert not model.continuity_pass(threshold, 10 ** 9, 0, 0, 0)
    result = model.run(config(4, threshold) + slots(channel_slot(0), zero_slot()))
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(1, model.REASON_CONTINUITY)]


def test_small_energy_fails_against_large_energy():
    energy = 1 << 40
    assert model.continuity_pass(1, energy, energy, energy, 0)
    assert not model.continuity_pass(1, energy, (1 << 24) - 1, 1 << 32, 0)


def test_threshold_equality_passes():
    energy = 1 << 15
    cr = 1 << 14
    threshold = 1 << 15
    assert model.continuity_pass(threshold, energy, energy, cr, 0)
    assert not model.continuity_pass(threshold + 1, energy, energy, cr, 0)


def test_delta_is_zero_when_correlation_is_zero():
    assert model.vector_angle(0, 0) == 0
    even = [(3000, -2000) if k % 2 == 0 else (0, 0) for k in range(512)]
    odd = [(0, 0) if k % 2 == 0 else (1000, 2500) for k in range(512)]
    assert model.correlate(odd, even) == (0, 0)
    result = model.run(config(2, 0) + slots(even, odd))
    assert result.bundles[0].phases == [0, 0]
    assert model.run(config(2, 0) + slots(zero_slot(), zero_slot())).bundles[0].phases == [0, 0]


# CORDIC

def test_vectoring_angle_matches_atan2():
    generator = random.Random(7)
    vectors = [(1 << 30, 0), (-(1 << 30), 0), (0, 1 << 30), (0, -(1 << 30)), (-(1 << 30), -1), (-(1 << 30), 1)]
    for _ in range(5000):
        angle = generator.uniform(-math.pi, math.pi)
        magnitude = 2 ** generator.uniform(20, 41)
        vectors.append((int(magnitude * math.cos(angle)), int(magnitude * math.sin(angle))))
    for cr, ci in vectors:
        expected = math.atan2(ci, cr) / (2 * math.pi) * 65536
        error = (model.vector_angle(cr, ci) - expected + 32768) % 65536 - 32768
        assert abs(error) <= 1.5, (cr, ci)


def test_vectoring_angle_on_axes():
    for magnitude in (1 << 20, 1 << 30, (1 << 41) - 1):
        assert model.vector_angle(magnitude, 0) == 0
        assert model.vector_angle(-magnitude, 0) == -32768
        assert model.vector_angle(0, magnitude) == 16384
        assert model.vector_angle(0, -magnitude) == -16384


def test_rotation_matches_cos_sin():
    for theta in range(0, 1 << 20, 97):
        cosine, sine = model.rotate(theta)
        angle = theta / (1 << 20) * 2 * math.pi
        assert abs(cosine - 16384 * math.cos(angle)) <= 4, theta
        assert abs(sine - 16384 * math.sin(angle)) <= 4, theta
        assert -16384 <= cosine <= 16384 and -16384 <= sine <= 16384


def test_rotation_table_conjugates_negative_steps():
    table = model.rotation_table(12345)
    assert table[0] == (16384, 0)
    for m in range(1, 8):
        assert table[-m] == (table[m][0], -table[m][1])
        assert table[m] == model.rotate(12345 * m)


# fit

@pytest.mark.parametrize("length", range(2, 9))
def test_fit_matches_least_squares(length):
    generator = random.Random(length)
    for _ in range(300):
        phases = [0]
        for _ in range(length - 1):
            phases.append(phases[-1] + generator.randint(-32768, 32767))
        c16, d20 = model.fit_line(phases)
        mean_s = (length - 1) / 2
        mean_p = sum(phases) / length
        slope = sum((s - mean_s) * (p - mean_p) for s, p in enumerate(phases)) / sum((s - mean_s) ** 2 for s in range(length))
        intercept = mean_p - slope * mean_s
        assert abs(d20 - slope * 16) <= 1
        assert abs(c16 - intercept) <= 1


def test_fit_of_one_slot_is_zero():
    assert model.fit_line([0]) == (0, 0)


# fold, combining, rounding

def test_identity_weights_give_input_back():
    bundle = [channel_slot(0.07 * s, amplitude=9000, seed=s, noise=40) for s in range(4)]
    result = model.run(config(4, 40000) + slots(*bundle))
    assert result.bundles[0].d20 != 0
    estimates = [beat for beat in result.bundles[0].beats if beat[1] != model.TUSER_REPORT]
    expected = [model.pack_estimate(i, q) for slot in bundle for i, q in slot]
    assert [beat[0] for beat in estimates] == expected


def test_fold_keeps_wiener_weight_at_zero_offset():
    table = [[(-2048 + 37 * (8 * t + s)) % 4096 - 2048 for s in range(8)] for t in range(8)]
    weights = model.fold_weights(table, 23456, 8)
    for t in range(8):
        assert weights[t][t] == (table[t][t], 0)


def test_fold_saturates_to_twelve_bits():
    table = [[-2048] * 8 for _ in range(8)]
    weights = model.fold_weights(table, 1 << 19, 2)
    assert weights[1][0] == (2047, 0)
    assert weights[0][1] == (2047, 0)
    assert weights[0][0] == (-2048, 0)


@pytest.mark.parametrize("value, expected", [
    (512, 1), (511, 0), (-512, 0), (-513, -1), (1536, 2), (-1536, -1), (0, 0), (1024, 1),
    (32767 * 1024 + 511, 32767), (32767 * 1024 + 512, 32767), (1 << 31, 32767),
    (-32768 * 1024, -32768), (-32768 * 1024 - 513, -32768), (-(1 << 31), -32768),
])
def test_round_ties_toward_plus_infinity_and_saturate(value, expected):
    assert model.round_saturate(value) == expected


def test_combined_output_saturates():
    table = [[2047] * 8 for _ in range(8)]
    big = [(30000, -30000)] * 512
    result = model.run(config(2, 0, table) + slots(big, big))
    first = result.egress[0][0]
    assert model.to_signed(first, 16) == 32767
    assert model.to_signed(first >> 16, 16) == -32768


def test_combining_against_float():
    table = smoothing_table()
    bundle = [channel_slot(0.05 + 0.02 * s, seed=s, noise=30) for s in range(4)]
    result = model.run(config(4, 50000, table) + slots(*bundle))
    weights = result.bundles[0].weights
    for t in range(4):
        for k in (0, 17, 511):
            value = sum(complex(*weights[t][s]) * complex(*bundle[s][k]) for s in range(4)) / 1024
            word = result.egress[t * 512 + k][0]
            assert abs(model.to_signed(word, 16) - value.real) <= 0.5
            assert abs(model.to_signed(word >> 16, 16) - value.imag) <= 0.5


# framing

def test_short_slot_is_dropped_and_closes():
    good = [channel_slot(0.01 * s) for s in range(3)]
    beats = config(8, 0) + slots(*good[:2]) + model.slot_beats(good[2], tlast_at=100, count=101) + slots(good[2])
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(2, model.REASON_MALFORMED)]
    assert result.closing.index(True) == 17 + 512 + 100


def test_slot_start_with_tlast_is_malformed():
    beats = config(8, 0) + slots(channel_slot(0)) + [(123, 1, 1)]
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(1, model.REASON_MALFORMED)]
    assert result.closing[-1]


def test_long_slot_is_dropped_and_trailing_beats_ignored():
    good = [channel_slot(0.01 * s) for s in range(2)]
    beats = config(8, 0) + slots(good[0]) + model.slot_beats(good[1], tlast_at=299, count=300) + slots(good[1])
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(1, model.REASON_MALFORMED)]
    assert result.closing.index(True) == 17 + 256 + 255


def test_start_inside_slot_begins_new_slot():
    good = [channel_slot(0.01 * s) for s in range(3)]
    beats = config(2, 0) + slots(good[0]) + model.slot_beats(good[1], count=50) + slots(good[1], good[2])
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(1, model.REASON_MALFORMED), (2, model.REASON_LENGTH)]
    assert result.closing.index(True) == 17 + 256 + 50


def test_configuration_header_inside_slot():
    good = [channel_slot(0.01 * s) for s in range(3)]
    beats = config(8, 0) + slots(good[0], good[1]) + model.slot_beats(good[2], count=30) + config(2, 0) + slots(good[0], good[1])
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(2, model.REASON_MALFORMED), (2, model.REASON_LENGTH)]


def test_configuration_header_closes_open_bundle():
    good = [channel_slot(0.01 * s) for s in range(3)]
    beats = config(8, 0) + slots(*good) + config(2, 0, count=5) + slots(*good)
    result = model.run(beats)
    assert [(bundle.length, bundle.reason) for bundle in result.bundles] == [(3, model.REASON_CONFIGURATION)]
    assert result.closing.index(True) == 17 + 3 * 256


@pytest.mark.parametrize("count", [1, 2, 16, 18, 40])
def test_wrong_length_configuration_keeps_old_table(count):
    old = smoothing_table()
    new = [[(300 * (t + 1) - 100 * s) for s in range(8)] for t in range(8)]
    bundle = [channel_slot(0.03 * s) for s in range(2)]
    reference = model.run(config(2, 0, old) + slots(*bundle))
    result = model.run(config(2, 0, old) + config(4, 100, new, count=count) + slots(*bundle))
    assert result.egress == reference.egress


@pytest.mark.parametrize("length", [0, 1, 3, 5, 6, 7, 9, 15])
def test_invalid_length_is_dropped(length):
    table = smoothing_table()
    bundle = [channel_slot(0.03 * s) for s in range(2)]
    reference = model.run(config(2, 0) + slots(*bundle))
    result = model.run(config(2, 0) + config(length, 0, table) + slots(*bundle))
    assert result.egress == reference.egress


def test_only_configuration_header_tuser_is_read():
    table = smoothing_table()
    packet = config(2, 0, table)
    packet = [packet[0]] + [(word, model.TUSER_SLOT_START, tlast) for word, _, tlast in packet[1:]]
    bundle = [channel_slot(0.03 * s) for s in range(2)]
    assert model.run(packet + slots(*bundle)).egress == model.run(config(2, 0, table) + slots(*bundle)).egress


def test_beats_outside_packets_are_dropped():
    bundle = [channel_slot(0.03 * s) for s in range(2)]
    junk = [(0xFFFF_FFFF_FFFF_FFFF, 0, 1), (0x1234, 0, 0), (0, 0, 0)]
    reference = model.run(config(2, 0) + slots(*bundle))
    result = model.run(junk + config(2, 0) + junk + slots(bundle[0]) + junk + slots(bundle[1]) + junk)
    assert result.egress == reference.egress


def test_configuration_applies_from_next_bundle():
    first = smoothing_table()
    second = [[1024 - 100 * abs(t - s) for s in range(8)] for t in range(8)]
    bundle = [channel_slot(0.02 * s, seed=s, noise=20) for s in range(4)]
    result = model.run(config(4, 0, first) + slots(*bundle[:2]) + config(2, 0, second) + slots(*bundle[2:]))
    assert [bundle.length for bundle in result.bundles] == [2, 2]
    alone_first = model.run(config(2, 0, first) + slots(*bundle[:2]))
    alone_second = model.run(config(2, 0, second) + slots(*bundle[2:]))
    assert result.bundles[0].beats[:-4] == alone_first.bundles[0].beats[:-4]
    assert result.bundles[1].beats == alone_second.bundles[0].beats


def test_reset_configuration():
    configuration = model.CheModel().configuration
    assert (configuration.length, configuration.threshold) == (8, 0)
    assert configuration.table == model.identity_table()


# bundles and reports

def test_continuity_failure_of_last_slot_closes_and_opens():
    first = [channel_slot(0.01 * s, seed=s, noise=20) for s in range(3)]
    second = [channel_slot(0.3 + 0.02 * s, amplitude=6000, seed=10 + s, noise=20, delays=(40, 97)) for s in range(4)]
    result = model.run(config(4, 60000) + slots(*first, *second))
    assert [(bundle.length, bundle.reason, bundle.flags) for bundle in result.bundles] == [
        (3, model.REASON_CONTINUITY, 0b111), (4, model.REASON_LENGTH, 0b1110)]
    assert result.bundles[1].phases[1] != 0
    assert [index for index, closes in enumerate(result.closing) if closes] == [17 + 4 * 256 - 1, 17 + 7 * 256 - 1]


def test_continuity_failure_mid_bundle():
    good = [channel_slot(0.01 * s) for s in range(2)]
    result = model.run(config(8, 50000) + slots(good[0], random_slot(3), good[1]) + config(2, 0))
    assert [(bundle.length, bundle.reason, bundle.flags) for bundle in result.bundles] == [
        (1, model.REASON_CONTINUITY, 0b1), (1, model.REASON_CONTINUITY, 0b0), (1, model.REASON_CONFIGURATION, 0b0)]


def test_report_fields():
    deltas = [0, 3000, 3100, -200, 32767, -32768, 1234, 5]
    bundle = model.Bundle(model.Configuration(8, 0, model.identity_table()), slots=[zero_slot()] * 8,
                          energies=[0] * 8, deltas=deltas)
    closed = model.close_bundle(bundle, model.REASON_LENGTH)
    words = [beat[0] for beat in closed.beats[-10:]]
    assert [beat[1:] for beat in closed.beats[-10:]] == [(2, 0)] * 9 + [(2, 1)]
    assert field(words[0], 0, 4) == 8
    assert field(words[0], 4, 2) == 0
    assert field(words[0], 8, 8) == 0xFF
    assert field(words[0], 6, 2) == 0 and field(words[0], 16, 16) == 0
    phases = [sum(deltas[:s + 1]) for s in range(8)]
    c16, d20 = model.fit_line(phases)
    assert field(words[1], 0, 16) == c16 % 65536
    assert field(words[1], 16, 16) == ((d20 + 8) >> 4) % 65536
    for s in range(8):
        assert field(words[2 + s], 0, 16) == phases[s] % 65536
        assert field(words[2 + s], 16, 16) == math.floor(c16 + d20 * s / 16 + 0.5) % 65536


def test_report_beats_follow_estimates():
    bundle = [channel_slot(0.1 * s, seed=s, noise=10) for s in range(2)]
    result = model.run(config(2, 30000) + slots(*bundle))
    beats = result.egress
    assert len(beats) == 2 * 512 + 4
    assert [beat[1] for beat in beats[:1024:512]] == [1, 1]
    assert [beat[2] for beat in beats[511:1024:512]] == [1, 1]
    assert sum(beat[2] for beat in beats) == 3
    assert [beat[1] for beat in beats[1024:]] == [2] * 4
    assert field(beats[1024][0], 8, 8) == 0b11
    assert result.first_estimate == [True] + [False] * (len(beats) - 1)
    c16 = field(beats[1025][0], 0, 16)
    d16 = model.to_signed(field(beats[1025][0], 16, 16), 16)
    assert abs(d16 - 6554) <= 40
    assert abs(model.to_signed(c16, 16)) <= 40


def test_phase_accumulates_beyond_half_turn():
    bundle = [channel_slot(0.15 * s, seed=s) for s in range(8)]
    result = model.run(config(8, 60000) + slots(*bundle))
    phases = result.bundles[0].phases
    assert phases[7] > 32768
    assert abs(phases[7] - round(1.05 * 65536)) <= 8
    word = result.bundles[0].beats[-1][0]
    assert field(word, 0, 16) == phases[7] % 65536
