"""Self-tests of the reference model and of the generated cases."""

import contextlib
import io
import pathlib
import sys
import traceback

import numpy as np

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
import gen_cases  # noqa: E402
import srch_model as model  # noqa: E402

SAMPLE_PHASES = [32760, 32761, 32762, 32763, 32764, 32765, 32766, 32767, 0, 1, 2, 3,
                 255, 4096, 16383, 16384, 32000]


# Short codes

def test_package_parameters():
    package = model.read_package()
    assert package["POLY_I"] == model.POLY_I
    assert package["POLY_Q"] == model.POLY_Q
    assert package["MASK_I"] == model.MASK_I == 0x5C95
    assert package["MASK_Q"] == model.MASK_Q == 0x5D79
    lanes = package["LANES"]
    assert lanes % 8 == 0 and 16 <= lanes <= 56


def test_sequence_shape():
    for code in (model.CODE_I, model.CODE_Q):
        assert len(code) == model.PERIOD
        assert int(code.sum()) == 16384
        assert code[0] == 1
        assert not code[32753:].any()
        assert code[32752] == 1
        ones = np.flatnonzero(code[:32767])
        gaps = np.diff(ones) - 1
        assert gaps.max() == 13
        assert ones[0] + 32767 - ones[-1] - 1 == 14


def test_period_is_32767():
    for poly in (model.POLY_I, model.POLY_Q):
        state, steps = model.times_x(1, poly), 1
        while state != 1:
            state, steps = model.times_x(state, poly), steps + 1
        assert steps == 32767


def test_mask_parity_reproduces_sequence():
    for poly, mask, code in ((model.POLY_I, model.MASK_I, model.CODE_I),
                             (model.POLY_Q, model.MASK_Q, model.CODE_Q)):
        state = 1
        for p in range(32767):
            assert model.parity(state & mask) == code[p], p
            state = model.times_x(state, poly)


def test_square_and_multiply():
    rng = np.random.default_rng(3)
    phases = SAMPLE_PHASES + [int(p) for p in rng.integers(0, 32768, 40)]
    for poly in (model.POLY_I, model.POLY_Q):
        powers = [1]
        for _ in range(32767):
            powers.append(model.times_x(powers[-1], poly))
        for p in phases:
            assert model.x_power(p, poly) == powers[p], p
        assert model.x_power(32767, poly) == 1


def test_jump_and_stepping_agree():
    rng = np.random.default_rng(4)
    phases = SAMPLE_PHASES + [int(p) for p in rng.integers(0, 32768, 20)]
    for p in phases:
        gen_i = model.PnGenerator.at_phase(p, model.POLY_I, model.MASK_I)
        gen_q = model.PnGenerator.at_phase(p, model.POLY_Q, model.MASK_Q)
        bits_i, bits_q = [], []
        for _ in range(300):
            bits_i += gen_i.step_pair()
            bits_q += gen_q.step_pair()
            assert gen_i.pending == gen_q.pending
        chips = (p + np.arange(600)) % model.PERIOD
        assert bits_i == list(model.CODE_I[chips]), p
        assert bits_q == list(model.CODE_Q[chips]), p


def test_jump_state_at_insertion():
    assert model.jump_state(32767, model.POLY_I) == (1, 1)
    assert model.jump_state(0, model.POLY_Q) == (1, 0)
    assert model.jump_state(32766, model.POLY_I)[1] == 0
    gen = model.PnGenerator.at_phase(32766, model.POLY_I, model.MASK_I)
    assert gen.step() == 0 and gen.pending == 1 and gen.state == 1
    assert gen.step() == 0 and gen.pending == 0 and gen.state == 1
    assert gen.step() == 1


# Capture and arithmetic

def test_capture():
    sample = 0x8F71
    assert model.sample_fields([sample]).tolist() == [[1, 7, -1, -7]]
    assert model.sample_fields([sample], clamp=False).tolist() == [[1, 7, -1, -8]]
    assert model.sample_fields([0x8888]).tolist() == [[-7, -7, -7, -7]]
    words = model.chip_words([0x1234, 0xABCD, 0x0001, 0x0002])
    assert words.tolist() == [0xABCD1234, 0x00020001]
    assert model.pack_samples(1, 7, -1, -8) == sample


def test_despread():
    sample = np.array([[3, -2, -7, 5]])
    out = model.despread(sample, np.array([-1]), np.array([1]))
    product = (3 - 2j) * np.conj(-1 + 1j)
    assert out[0, 0] == product.real and out[0, 1] == product.imag
    assert out.tolist() == [[-5, -1, 12, 2]]


def test_dump_rounds_down():
    for total, dump in ((5, 1), (-5, -2), (-4, -1), (-1, -1), (7168, 1792), (-7168, -1792)):
        contributions = np.zeros((1, 128), dtype=np.int64)
        contributions[0, 0] = total
        assert model.coherent_dumps(contributions, 128)[0][0, 0] == dump


def test_sums_stay_in_14_bits():
    dumps, largest = model.coherent_dumps(np.full((1, 512), 14), 512)
    assert dumps[0, 0] == 1792 and largest == 7168
    dumps, largest = model.coherent_dumps(np.full((1, 512), -14), 512)
    assert dumps[0, 0] == -1792

    # unclamped -8 against all-minus chips is the input that would wrap
    try:
        model.coherent_dumps(np.full((1, 512), 16), 512)
    except model.SumOverflow:
        pass
    else:
        raise AssertionError("8192 accepted as a 14-bit sum")


# Independent chunk model, one lane and one chip at a time with wrapping 14-bit sums

def wrap14(value):
    return ((value + 8192) & 0x3FFF) - 8192


def slow_fields(sample):
    values = []
    for shift in (0, 4, 8, 12):
        field = sample >> shift & 0xF
        field = field - 16 if field & 8 else field
        values.append(max(field, -7))
    return values


def slow_chunk(samples, entry, chunk, c0, thresholds, lanes):
    energy = [0] * lanes
    alive = [True] * lanes
    for stage in range(entry.stages):
        phase = (c0 + 512 * stage - 64 * entry.offset - entry.start - chunk * lanes // 2) % 32768
        gen_i = model.PnGenerator.at_phase(phase, model.POLY_I, model.MASK_I)
        gen_q = model.PnGenerator.at_phase(phase, model.POLY_Q, model.MASK_Q)
        sums = [[0] * 4 for _ in range(lanes)]
        for k in range(0, 512, 2):
            pair = zip(gen_i.step_pair(), gen_q.step_pair())
            for offset, (bit_i, bit_q) in enumerate(pair):
                chip_k = k + offset
                code_i, code_q = 1 - 2 * bit_i, 1 - 2 * bit_q
                for lane in range(lanes):
                    chip = c0 + 512 * stage + chip_k + lane // 2
                    i0, q0, i1, q1 = slow_fields(int(samples[2 * chip + lane % 2]))
                    terms = (i0 * code_i + q0 * code_q, q0 * code_i - i0 * code_q,
                             i1 * code_i + q1 * code_q, q1 * code_i - i1 * code_q)
                    sums[lane] = [wrap14(s + t) for s, t in zip(sums[lane], terms)]
                if (chip_k + 1) % entry.coherent == 0:
                    for lane in range(lanes):
                        energy[lane] += sum((s >> 2) ** 2 for s in sums[lane])
                        sums[lane] = [0] * 4
        alive = [a and e >= thresholds[stage] for a, e in zip(alive, energy)]
    return [(chunk * lanes + lane, energy[lane]) for lane in range(lanes) if alive[lane]]


def small_case(lanes=16, seed=5):
    rng = np.random.default_rng(seed)
    written = 4200
    wave = model.noise(written, 2.0, rng)
    wave += model.pilot(written, 77, 2 * -9 + 21, (0.9, 0.5j))
    samples = model.quantize(wave)
    entry = model.Entry(offset=77, start=-9, chunks=2, stages=2, coherent=128, neighbour=False)
    return samples, entry, written, lanes


def test_fast_model_matches_slow_model():
    samples, entry, written, lanes = small_case()
    buffer = model.Buffer(samples, written)
    c0 = model.chunk_start(written, buffer.fill)
    opened = model.search_window(buffer, entry, c0, [0] * 7, lanes)
    energy = np.sort(np.concatenate([c.energy[:, 0] for c in opened.chunks]))
    thresholds = [int(energy[len(energy) // 2]), int(2.2 * energy[len(energy) // 2])] + [0] * 5
    window = model.search_window(buffer, entry, c0, thresholds, lanes)
    for chunk in window.chunks:
        slow = slow_chunk(samples, entry, chunk.index, c0, thresholds, lanes)
        assert chunk.survivors(lanes) == slow
        assert 0 < len(slow) < lanes
    assert window.peaks[0][0] == 21


def test_threshold_rule():
    samples, entry, written, lanes = small_case()
    buffer = model.Buffer(samples, written)
    c0 = model.chunk_start(written, buffer.fill)
    opened = model.search_window(buffer, entry, c0, [0] * 7, lanes).chunks[0]
    first, final = opened.energy[:, 0], opened.energy[:, 1]

    # equal energy stays, one less is dropped
    lane = int(np.argsort(first)[lanes // 2])
    level = int(first[lane])
    chunk = model.search_window(buffer, entry, c0, [level, 0] + [0] * 5, lanes).chunks[0]
    assert chunk.alive[lane, 0]
    assert not (chunk.alive[:, 0] & (first < level)).any()
    chunk = model.search_window(buffer, entry, c0, [level + 1, 0] + [0] * 5, lanes).chunks[0]
    assert not chunk.alive[lane, 0]

    # a dropped hypothesis stays dropped even when it ends above the last threshold
    weak_first = np.argsort(first)[: lanes // 2]
    lane = int(weak_first[np.argmax(final[weak_first])])
    chunk = model.search_window(buffer, entry, c0, [int(first[lane]) + 1, int(final[lane])]
                                + [0] * 5, lanes).chunks[0]
    assert not chunk.alive[lane, 1]


def test_clean_pilot_energy():
    written, lanes = 4096, 16
    wave = model.pilot(written, 5, 2 * 3 + 6, (2, 0))
    entry = model.Entry(offset=5, start=3, chunks=1, stages=1, coherent=256, neighbour=False)
    buffer = model.Buffer(model.quantize(wave), written)
    window = model.search_window(buffer, entry, model.chunk_start(written, 4096), [0] * 7, lanes)
    assert window.peaks[0] == (6, 2 * 256 ** 2)


def test_strongest_order():
    survivors = [(9, 50), (3, 70), (4, 50), (12, 90), (1, 50), (30, 10)]
    assert model.strongest(survivors) == [(12, 90), (3, 70), (1, 50), (4, 50)]
    assert model.strongest([]) == []


# Table, words and the walk

def test_entry_fields():
    word = model.encode_entry(0x1A5, -512, 31, 7, 512, neighbour=True)
    assert word == (0x1A5 | 0x200 << 9 | 31 << 19 | 7 << 24 | 2 << 27 | 1 << 29 | 1 << 31)
    assert model.decode_entry(word) == model.Entry(0x1A5, -512, 31, 7, 512, True)
    assert model.decode_entry(model.encode_entry(0, 511, 1, 1, 128)).start == 511
    assert model.decode_entry(model.encode_entry(0, -1, 1, 1, 256)).start == -1
    for word in (model.encode_entry(3, 0, 2, 2, 256, enable=False),
                 model.encode_entry(3, 0, 0, 2, 256),
                 model.encode_entry(3, 0, 2, 0, 256),
                 model.encode_entry(3, 0, 2, 2, 3)):
        assert model.decode_entry(word) is None


def test_result_words():
    assert model.header_word(5, 0x1234, 3) == 0xB051234000000000
    assert model.header_word(0xFF, 0, 0) == 0x8FF0000000000000
    assert model.header_word(5, 0x1234, 3, 3) == 0xB051234000000003
    assert model.header_word(0xFF, 0xFFFF, 4, 744) == 0xCFFFFFF0000002E8
    fields = model.decode_word(0xCFFFFFF0000002E8)
    assert (fields["peaks"], fields["survivors"], fields["zero"]) == (4, 744, 0)
    assert model.decode_word(0x8000000000000400)["zero"] == 1
    try:
        model.header_word(0, 0, 4, 1024)
    except ValueError:
        pass
    else:
        raise AssertionError("a survivor count of 1024 accepted")
    assert model.peak_word(2, 0x7F, 0x6C7, 0xDEADBEEF) == 0x27F006C7DEADBEEF
    fields = model.decode_word(0x27F006C7DEADBEEF)
    assert (fields["rank"], fields["entry"], fields["hypothesis"], fields["energy"]) == \
        (2, 0x7F, 0x6C7, 0xDEADBEEF)


def test_chunk_start():
    assert model.chunk_start(4096, 4096) == 16
    assert model.chunk_start(4097, 4096) == 18
    assert model.chunk_start(5000, 4096) == 920
    assert model.chunk_start(3000, 3000) == 0
    assert model.chunk_start(5000, 1001) == 4000
    assert model.stream_fits(16, 7, 56, 4096)
    assert not model.stream_fits(16, 7, 56, 3643)


def test_walk_order_and_sequence():
    samples, entry, written, lanes = small_case()
    table = [0] * 256
    table[0] = model.encode_entry(77, -9, 1, 1, 256)
    table[1] = model.encode_entry(77, -9, 1, 1, 256, enable=False)
    table[2] = model.encode_entry(77, -9, 0, 1, 256)
    table[3] = model.encode_entry(77, -9, 1, 1, 3)
    table[4] = model.encode_entry(77, -9, 1, 1, 128)
    table[5] = model.encode_entry(77, -9, 1, 1, 512)
    words = model.expected_results(samples, table, 5, [0] * 7, [0] * 7, written, lanes)
    headers = [model.decode_word(w) for w in words if w >> 63]
    assert [(h["entry"], h["sequence"], h["peaks"]) for h in headers] == [(0, 0, 4), (4, 1, 4)]
    assert len(words) == 10
    peaks = [model.decode_word(w) for w in words[1:5]]
    assert [p["rank"] for p in peaks] == [0, 1, 2, 3]
    assert all(p["entry"] == 0 and p["zero"] == 0 for p in peaks)
    energies = [p["energy"] for p in peaks]
    assert energies == sorted(energies, reverse=True)


# Survivor count

def pilot_comb():
    """Six clean pilots of one offset, spread over three chunks of 24 lanes."""
    written, lanes = 4096, 24
    hypotheses = [6, 17, 30, 41, 52, 66]
    entry = model.Entry(offset=5, start=3, chunks=3, stages=2, coherent=256, neighbour=False)
    wave = sum(model.pilot(written, entry.offset, 2 * entry.start + h, (1, 0)) for h in hypotheses)
    buffer = model.Buffer(model.quantize(wave), written)
    return buffer, entry, hypotheses, lanes


def comb_window(thresholds):
    buffer, entry, hypotheses, lanes = pilot_comb()
    c0 = model.chunk_start(buffer.written, buffer.fill)
    return model.search_window(buffer, entry, c0, thresholds + [0] * 5, lanes, 3, 9)


def test_survivor_count_of_pilots():
    # stage 0 energies of the pilots lie above 25,000 and the rest below 11,000, the final
    # ones above 59,000 and below 21,000
    _, _, hypotheses, lanes = pilot_comb()
    window = comb_window([18000, 40000])
    survivors = [h for chunk in window.chunks for h, _ in chunk.survivors(lanes)]
    assert survivors == hypotheses
    assert window.survivor_count == 6
    header = model.decode_word(window.words(survivors=True)[0])
    assert (header["peaks"], header["survivors"], header["zero"]) == (4, 6, 0)
    assert header["entry"] == 3 and header["sequence"] == 9
    assert window.words(survivors=True)[1:] == window.words()[1:]
    assert model.decode_word(window.words()[0])["survivors"] == 0

    # pilots dropped at stage 0 do not count, though their final energy passes stage 1
    window = comb_window([28000, 40000])
    assert sorted(h for h, _ in window.peaks) == [17, 41, 52]
    assert window.survivor_count == 3
    assert model.decode_word(window.words(survivors=True)[0])["peaks"] == 3
    opened = comb_window([0, 40000])
    assert opened.survivor_count == 6


def test_survivor_count_none():
    window = comb_window([1 << 31, 0])
    assert window.survivor_count == 0 and window.peaks == []
    words = window.words(survivors=True)
    assert words == window.words() == [model.header_word(3, 9, 0, 0)]


def test_survivor_count_at_its_cap():
    samples, _, written, _ = small_case()
    lanes = 24
    buffer = model.Buffer(samples, written)
    entry = model.Entry(offset=77, start=-9, chunks=31, stages=1, coherent=128, neighbour=False)
    window = model.search_window(buffer, entry, model.chunk_start(written, buffer.fill), [0] * 7, lanes)
    assert window.survivor_count == 31 * lanes == 744
    header = model.decode_word(window.words(survivors=True)[0])
    assert (header["peaks"], header["survivors"], header["zero"]) == (4, 744, 0)


def test_survivor_count_matches_slow_model():
    samples, entry, written, lanes = small_case()
    buffer = model.Buffer(samples, written)
    c0 = model.chunk_start(written, buffer.fill)
    opened = model.search_window(buffer, entry, c0, [0] * 7, lanes)
    energy = np.sort(np.concatenate([c.energy[:, 0] for c in opened.chunks]))
    thresholds = [int(energy[len(energy) // 3]), int(1.5 * energy[len(energy) // 2])] + [0] * 5
    window = model.search_window(buffer, entry, c0, thresholds, lanes)
    slow = sum(len(slow_chunk(samples, entry, j, c0, thresholds, lanes)) for j in range(entry.chunks))
    assert window.survivor_count == slow > model.PEAKS
    assert model.decode_word(window.words(survivors=True)[0])["survivors"] == slow


def test_survivor_cases():
    lanes = model.package_lanes()
    for case in gen_cases.all_cases(lanes):
        frozen = gen_cases.case_files(case)
        counted = gen_cases.case_files(case, survivors=True)
        assert sorted(frozen) == sorted(counted)
        for name in frozen:
            if name != "expect.hex":
                assert frozen[name] == counted[name], (case.name, name)
        old = [int(line, 16) for line in frozen["expect.hex"].split()]
        new = [int(line, 16) for line in counted["expect.hex"].split()]
        assert [word & ~0x3FF if word >> 63 else word for word in new] == old, case.name
        headers = [model.decode_word(word) for word in new if word >> 63]
        assert len(headers) == len(case.windows)
        for header, window in zip(headers, case.windows):
            assert header["survivors"] == window.survivor_count <= window.entry.chunks * lanes
            assert header["peaks"] == min(model.PEAKS, header["survivors"]), case.name
            assert header["zero"] == 0
        config = [int(line, 16) for line in counted["config.hex"].split()]
        samples = [int(line, 16) for line in counted["samples.hex"].split()]
        table = [int(line, 16) for line in counted["table.hex"].split()]
        assert model.expected_results(samples, table, config[1], config[2:9], config[9:16],
                                      config[16], lanes, survivors=True) == new, case.name


def test_survivor_cases_stay_out_of_tests_cases():
    saved = sys.argv
    try:
        for options in (["--survivors"], ["--survivors", "--out", str(gen_cases.CASES_DIR)]):
            sys.argv = ["gen_cases.py"] + options
            try:
                with contextlib.redirect_stderr(io.StringIO()):
                    gen_cases.main()
            except SystemExit as stop:
                assert stop.code == 2, options
            else:
                raise AssertionError(f"gen_cases.py {' '.join(options)} wrote cases")
    finally:
        sys.argv = saved


# Generated cases

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def test_cases_agree_with_model():
    lanes = model.package_lanes()
    expected = {case.name: gen_cases.case_files(case) for case in gen_cases.all_cases(lanes)}
    assert set(expected) == {"basic", "coherent128", "coherent256", "deal", "insertion",
                             "fullscale", "workload", "empty", "gating"}
    for name, files in expected.items():
        folder = gen_cases.CASES_DIR / name
        assert folder.is_dir(), f"{folder} is missing, run make cases"
        assert sorted(p.name for p in folder.iterdir()) == sorted(files), folder
        for file_name, text in files.items():
            assert (folder / file_name).read_text() == text, f"{folder / file_name} is stale"

        config = read_hex(folder / "config.hex")
        samples = read_hex(folder / "samples.hex")
        table = read_hex(folder / "table.hex")
        expect = read_hex(folder / "expect.hex")
        assert len(config) == 19 and len(table) == 256
        assert config[0] == lanes, f"{name} made for LANES {config[0]}"
        written = config[16]
        assert written % 2 == 0 and written >= 4096
        assert config[17] == len(expect) and config[18] == len(samples) == 2 * written
        words = model.expected_results(samples, table, config[1], config[2:9], config[9:16],
                                       written, lanes)
        assert words == expect, name


def run_all():
    failures = 0
    for name, test in sorted(globals().items()):
        if name.startswith("test_") and callable(test):
            try:
                test()
                print(f"pass  {name}")
            except Exception:
                failures += 1
                print(f"FAIL  {name}")
                traceback.print_exc()
    print(f"{failures} failed" if failures else "all passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(run_all())
