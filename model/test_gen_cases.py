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
