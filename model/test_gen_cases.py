import random

import che_model as model
import gen_cases


def test_committed_vectors_match_the_model(tmp_path):
    gen_cases.generate(tmp_path)
    for name in gen_cases.CASES:
        for suffix in (".in.hex", ".out.hex"):
            committed = gen_cases.CASES_DIRECTORY / f"{name}{suffix}"
            assert committed.read_text() == (tmp_path / f"{name}{suffix}").read_text(), committed.name


def test_vector_file_layout():
    for name in gen_cases.CASES:
        for suffix, digits in ((".in.hex", 20), (".out.hex", 9)):
            lines = (gen_cases.CASES_DIRECTORY / f"{name}{suffix}").read_text().splitlines()
            assert lines[0] == gen_cases.HEADER
            assert int(lines[1], 16) == len(lines) - 2
            assert {len(line) for line in lines[1:]} == {digits}


def test_closing_beats_pair_with_first_estimates():
    for name in gen_cases.CASES:
        inputs = gen_cases.read_hex(gen_cases.CASES_DIRECTORY / f"{name}.in.hex")
        outputs = gen_cases.read_hex(gen_cases.CASES_DIRECTORY / f"{name}.out.hex")
        closing = sum((value >> 67) & 1 for value in inputs)
        first = [value for value in outputs if (value >> 35) & 1]
        assert closing == len(first) > 0
        assert all((value >> 32) & 3 == 1 for value in first)


def test_designed_slot_reaches_its_correlation():
    generator = random.Random(3)
    reference = gen_cases.reference_slot(generator, 0, 900)
    target = (-(3 << 22), 123457)
    current = gen_cases.designed_slot(generator, reference, 1, target, 400)
    assert model.correlate(current, reference) == target
    following = gen_cases.designed_slot(generator, current, 0, (5 << 20, -(1 << 20)), 300)
    assert model.correlate(following, current) == (5 << 20, -(1 << 20))


def test_tightest_threshold_is_the_margin():
    generator = random.Random(4)
    reference = gen_cases.reference_slot(generator, 0, 2000)
    current = gen_cases.designed_slot(generator, reference, 1, (1 << 30, 1 << 29), 1000)
    level = gen_cases.tightest_threshold(current, reference)
    energy = model.slot_energy(current)
    energy_previous = model.slot_energy(reference)
    cr, ci = model.correlate(current, reference)
    assert model.continuity_pass(level, energy, energy_previous, cr, ci)
    assert not model.continuity_pass(level + 1, energy, energy_previous, cr, ci)


def test_boundary_targets_are_shift_sensitive():
    for cr, ci in gen_cases.boundary_targets(random.Random(5)):
        shift = max(0, (abs(cr) | abs(ci)).bit_length() - 20)
        assert gen_cases.vector_angle_shifted(cr, ci, shift) == model.vector_angle(cr, ci)
        assert gen_cases.vector_angle_shifted(cr, ci, shift + 1) != model.vector_angle(cr, ci)


def test_complement_table_flips_every_bit():
    table = gen_cases.random_table(random.Random(6))
    complement = gen_cases.complement_table(table)
    for row, other in zip(table, complement):
        for value, flipped in zip(row, other):
            assert -2048 <= flipped <= 2047
            assert (value & 0xFFF) ^ (flipped & 0xFFF) == 0xFFF


def test_full_precision_pair_sits_on_the_bound():
    reference, current, level = gen_cases.full_precision_pair(random.Random(7))
    energy = model.slot_energy(current)
    energy_previous = model.slot_energy(reference)
    cr, ci = model.correlate(current, reference)
    magnitude = cr * cr + ci * ci
    assert energy < 1 << 16 and energy_previous < 1 << 16
    assert (magnitude - 1) << 32 < level * level * energy * energy_previous <= magnitude << 32
    assert model.continuity_pass(level, energy, energy_previous, cr, ci)
    assert not model.continuity_pass(level + 1, energy, energy_previous, cr, ci)
