"""Writes the generated testbench cases in tests/cases/ (remade by `make cases`, never edited)."""

import argparse
import os
import pathlib
import sys
import time
from dataclasses import dataclass, field

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import numpy as np  # noqa: E402

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import srch_model as model  # noqa: E402

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
SIGMA = 1.5


@dataclass
class Mark:
    entry: int
    hypothesis: int
    role: str


@dataclass
class Case:
    name: str
    lanes: int
    written: int = 4096
    seed: int = 1
    count: int = 0
    table: list = field(default_factory=lambda: [0] * 256)
    thresholds_active: list = field(default_factory=lambda: [0] * 7)
    thresholds_neighbour: list = field(default_factory=lambda: [0] * 7)
    marks: list = field(default_factory=list)
    samples: np.ndarray = None
    windows: list = None
    notes: list = field(default_factory=list)

    @property
    def c0(self):
        return model.chunk_start(self.written, min(self.written, model.CHIPS_HELD))

    def entry(self, index):
        return model.decode_entry(self.table[index])

    def walk(self, active=None, neighbour=None):
        buffer = model.Buffer(self.samples, self.written)
        return model.walk(buffer, self.table, self.count,
                          active if active is not None else self.thresholds_active,
                          neighbour if neighbour is not None else self.thresholds_neighbour,
                          self.lanes)

    def words(self, survivors=False):
        return [word for window in self.windows for word in window.words(survivors)]

    def passes(self):
        return sum(window.entry.chunks * window.entry.stages for window in self.windows)


# Table and signal helpers

def fill_unused(case, rng):
    """Random disabled entries everywhere the case leaves the table empty."""
    for index in range(256):
        if case.table[index] == 0:
            case.table[index] = int(rng.integers(0, 1 << 31))


def delay_for(case, entry_index, hypothesis):
    return 2 * case.entry(entry_index).start + hypothesis


def amplitude_for(ratio, coherent, rng, mean_noise):
    """Pilot gain on both antennas whose per-stage energy is `ratio` times the noise's."""
    power = ratio * mean_noise / (coherent * 128)
    split = rng.uniform(0.3, 0.7)
    phases = np.exp(2j * np.pi * rng.uniform(size=2))
    return np.sqrt(power) * np.array([np.sqrt(split), np.sqrt(1 - split)]) * phases


def stage_chips(case, first, last):
    return (case.c0 + model.PASS_CHIPS * first, case.c0 + model.PASS_CHIPS * last)


def noisy_samples(case, pilots, rng):
    """pilots: (entry, hypothesis, ratio, stage range or None) placed on the entry's offset."""
    wave = model.noise(case.written, SIGMA, rng)
    for entry_index, hypothesis, ratio, stages in pilots:
        entry = case.entry(entry_index)
        gains = amplitude_for(ratio, entry.coherent, rng, mean_noise=SIGMA ** 2 * 256)
        chips = stage_chips(case, *stages) if stages else None
        wave += model.pilot(case.written, entry.offset, delay_for(case, entry_index, hypothesis),
                            gains, chips=chips)
    return model.quantize(wave)


def noise_energy(case, windows):
    """Mean per-stage energy of the hypotheses at least three away from every pilot."""
    values = []
    for window in windows:
        near = [m.hypothesis for m in case.marks if m.entry == window.entry_index]
        for chunk in window.chunks:
            for lane in range(case.lanes):
                h = chunk.index * case.lanes + lane
                if all(abs(h - p) > 2 for p in near):
                    values.append(chunk.energy[lane, -1] / window.entry.stages)
    return float(np.mean(values))


def drop_stage(window, hypothesis, lanes):
    """Stage at which a hypothesis was dropped, or None when it survived."""
    chunk = window.chunks[hypothesis // lanes]
    alive = chunk.alive[hypothesis % lanes]
    dropped = np.flatnonzero(~alive)
    return int(dropped[0]) if dropped.size else None


def sequential_thresholds(case, windows, entries, factors, mean, floor):
    """Stage thresholds from multiples of the noise energy. The last one lies above `floor`,
    leaves every window at most four survivors, and equals the weakest survivor's energy."""
    stages = len(factors) + 1
    thresholds = [int(f * mean) for f in factors] + [0]
    thresholds += [0] * (7 - len(thresholds))
    candidates = []
    bound = floor
    for window in windows:
        if window.entry_index not in entries:
            continue
        alive = []
        for chunk in window.chunks:
            energy = chunk.energy
            keep = np.ones(case.lanes, dtype=bool)
            for stage in range(stages - 1):
                keep &= energy[:, stage] >= thresholds[stage]
            alive += [int(e) for e in energy[keep, -1]]
        alive.sort(reverse=True)
        if len(alive) > model.PEAKS:
            bound = max(bound, alive[model.PEAKS])
        candidates += alive
    above = [e for e in candidates if e > bound]
    thresholds[stages - 1] = min(above)
    return thresholds


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def check_marks(case):
    windows = {w.entry_index: w for w in case.windows}
    for mark in case.marks:
        window = windows[mark.entry]
        last = window.entry.stages - 1
        stage = drop_stage(window, mark.hypothesis, case.lanes)
        peaks = [h for h, _ in window.peaks]
        where = f"{case.name}: entry {mark.entry} h {mark.hypothesis}"
        if mark.role == "keep":
            check(mark.hypothesis in peaks, f"{where} is not reported")
        elif mark.role == "rise":
            check(stage is not None and stage < last, f"{where} was not dropped early")
        elif mark.role == "fade":
            check(stage is not None and stage >= 1, f"{where} was not dropped after stage 0")
        case.notes.append(f"entry {mark.entry} h {mark.hypothesis} ({mark.role}): "
                          + ("survives" if stage is None else f"dropped at stage {stage}"))


def drop_counts(window, lanes):
    counts = [0] * window.entry.stages
    for chunk in window.chunks:
        alive = np.hstack([np.ones((lanes, 1), dtype=bool), chunk.alive])
        for stage in range(window.entry.stages):
            counts[stage] += int((alive[:, stage] & ~alive[:, stage + 1]).sum())
    return counts


def note_windows(case):
    for window in case.windows:
        entry = window.entry
        case.notes.append(
            f"entry {window.entry_index} seq {window.sequence}: o {entry.offset} t {entry.start} "
            f"n {entry.chunks} S {entry.stages} N {entry.coherent} "
            f"set {'N' if entry.neighbour else 'A'}, dropped by stage "
            f"{drop_counts(window, case.lanes)}, survivors {window.survivor_count}, "
            f"peaks {window.peaks}")


# Cases

def case_basic(lanes):
    case = Case("basic", lanes, seed=11)
    rng = np.random.default_rng(case.seed)
    case.table[0] = model.encode_entry(12, -20, 2, 2, 256)
    case.table[1] = model.encode_entry(40, -8, 3, 2, 256, enable=False)
    case.table[2] = model.encode_entry(40, -8, 3, 2, 256)
    case.table[3] = model.encode_entry(200, 100, 1, 2, 256)
    case.table[4] = model.encode_entry(300, 0, 1, 2, 256)
    case.count = 4
    fill_unused(case, rng)
    h = lanes + 7
    case.marks = [Mark(2, h, "keep")]
    case.samples = noisy_samples(case, [(2, h, 8.0, None)], rng)
    case.windows = case.walk()
    window = case.windows[1]
    check(window.peaks[0][0] == h, "basic: pilot is not the strongest peak")
    return case


def coherent_case(name, lanes, coherent, stages, seed, factors):
    case = Case(name, lanes, seed=seed)
    rng = np.random.default_rng(case.seed)
    offsets = [30, 75, 140, 222, 333]
    starts = [-40, 17, -3, 60, -100]
    for index, (offset, start) in enumerate(zip(offsets, starts)):
        case.table[index] = model.encode_entry(offset, start, 2, stages, coherent,
                                               neighbour=index in (2, 3) and coherent == 256)
    case.count = 5
    fill_unused(case, rng)
    last = stages - 1
    pilots = [
        (0, 3, 5.0, None), (0, 19, 3.0, None),
        (1, 11, 20.0, (last, stages)), (1, 27, 4.0, None),
        (2, 3, 4.0, (0, 1)), (2, 11, 5.0, None), (2, 19, 4.0, None), (2, 27, 6.0, None),
        (3, 5, 3.0, None), (3, 14, 3.5, None), (3, 22, 4.0, None), (3, 30, 4.5, None),
    ]
    roles = {(1, 11): "rise", (2, 3): "fade"}
    case.marks = [Mark(e, h, roles.get((e, h), "keep")) for e, h, _, _ in pilots]
    case.samples = noisy_samples(case, pilots, rng)

    # thresholds from an unthresholded walk
    opened = case.walk([0] * 7, [0] * 7)
    mean = noise_energy(case, opened)
    neighbour = [i for i in range(5) if case.entry(i).neighbour]
    active = [i for i in range(5) if not case.entry(i).neighbour]
    floor = max(int(c.energy[:, -1].max()) for c in opened[4].chunks)
    case.thresholds_active = sequential_thresholds(case, opened, active, factors, mean, floor)
    if neighbour:
        case.thresholds_neighbour = sequential_thresholds(
            case, opened, neighbour, [f * 1.15 for f in factors], mean, floor)
    case.windows = case.walk()
    case.notes.append(f"noise energy per stage {mean:.0f}")

    # the rising pilot would have been reported without the early stages
    rise = opened[1].chunks[11 // lanes].energy[11 % lanes, -1]
    check(rise > case.thresholds_active[last], f"{name}: rising pilot too weak to matter")
    for window in case.windows:
        survivors = sum(len(c.survivors(lanes)) for c in window.chunks)
        check(survivors <= model.PEAKS, f"{name}: entry {window.entry_index} has more than "
                                        "four survivors")
    for stage in range(stages):
        dropped = sum(drop_counts(w, lanes)[stage] for w in case.windows)
        check(dropped > 0, f"{name}: nothing dropped at stage {stage}")
    check(not case.windows[4].peaks, f"{name}: noise window has survivors")
    return case


def case_deal(lanes):
    case = Case("deal", lanes, seed=31)
    rng = np.random.default_rng(case.seed)
    case.table[0] = model.encode_entry(51, -60, 9, 3, 256)
    case.table[1] = model.encode_entry(52, 0, 4, 2, 256, enable=False)
    case.table[2] = model.encode_entry(53, 0, 0, 2, 256)
    case.table[3] = model.encode_entry(99, 25, 6, 2, 512)
    case.table[4] = model.encode_entry(54, 0, 2, 2, 3)
    case.table[5] = model.encode_entry(55, 0, 2, 0, 256)
    case.table[6] = model.encode_entry(170, -5, 5, 4, 128)
    case.table[7] = model.encode_entry(260, 33, 3, 1, 256, neighbour=True)
    case.table[8] = model.encode_entry(261, 0, 2, 2, 256)
    case.count = 8
    fill_unused(case, rng)
    pilots = [(0, 3 * lanes + 5, 8.0, None), (3, 10, 8.0, None), (3, 5 * lanes + 1, 6.0, None),
              (6, 2 * lanes + 2, 8.0, None), (7, lanes + 9, 8.0, None)]
    case.marks = [Mark(e, h, "keep") for e, h, _, _ in pilots]
    case.samples = noisy_samples(case, pilots, rng)
    mean = SIGMA ** 2 * 256
    case.thresholds_active = [int(f * mean) for f in (1.05, 2.4, 3.8, 5.2)] + [0] * 3
    case.thresholds_neighbour = [int(1.3 * mean)] + [0] * 6
    case.windows = case.walk()
    check([w.entry_index for w in case.windows] == [0, 3, 6, 7], "deal: wrong windows opened")
    return case


def case_insertion(lanes):
    case = Case("insertion", lanes, written=4608, seed=41)
    rng = np.random.default_rng(case.seed)
    c0 = case.c0

    # entries whose chunk 0 starts at a chosen phase of a chosen stage
    targets = [(32766, 0), (32767, 0), (0, 0), (32467, 1), (32466, 1)]
    for index, (phase, stage) in enumerate(targets):
        shift = (c0 + model.PASS_CHIPS * stage - phase) % model.PERIOD
        offset, start = divmod(shift, 64)
        if index >= 3:
            offset, start = offset + 1, start - 64
        case.table[index] = model.encode_entry(offset, start, 2, 2, 256)
    case.count = len(targets)
    fill_unused(case, rng)
    pilots = []
    for index in range(case.count):
        h = 6 + 4 * index
        if all(case.entry(i).offset != case.entry(index).offset for i, *_ in pilots):
            pilots.append((index, h, 6.0, None))
    case.marks = []
    for index in range(case.count):
        entry = case.entry(index)
        for source, h, _, _ in pilots:
            if case.entry(source).offset == entry.offset:
                delay = delay_for(case, source, h)
                case.marks.append(Mark(index, delay - 2 * entry.start, "keep"))
    case.samples = noisy_samples(case, pilots, rng)
    case.windows = case.walk()

    # phases of every pass, and where the inserted zero falls in it
    seen = set()
    for window in case.windows:
        for chunk in window.chunks:
            for stage, phase in enumerate(chunk.phases):
                chip = (model.PERIOD - 1 - phase) % model.PERIOD
                if phase in (32766, 32767, 0):
                    seen.add(f"start {phase}")
                if chip < model.PASS_CHIPS:
                    pair = "even" if chip % 2 == 0 else "odd"
                    seen.add(f"zero on {pair} chip")
                    case.notes.append(f"entry {window.entry_index} chunk {chunk.index} stage "
                                      f"{stage}: phi {phase}, inserted zero at chip {chip} "
                                      f"({pair})")
                elif phase in (32766, 32767, 0):
                    case.notes.append(f"entry {window.entry_index} chunk {chunk.index} stage "
                                      f"{stage}: phi {phase}")
    for wanted in ("start 32766", "start 32767", "start 0", "zero on even chip",
                   "zero on odd chip"):
        check(wanted in seen, f"insertion: no pass with {wanted}")
    return case


def case_fullscale(lanes):
    case = Case("fullscale", lanes, seed=51)
    rng = np.random.default_rng(case.seed)
    start = 50
    case.table[0] = model.encode_entry(100, start, 1, 7, 512)
    case.table[1] = model.encode_entry(100, start, 1, 7, 128)
    case.table[2] = model.encode_entry(100, start - lanes // 2, 2, 4, 256)
    case.count = 3
    fill_unused(case, rng)
    c0 = case.c0

    # every 512 chips the pilot turns by 90 degrees, so each sum meets both of its limits
    def gains(chip):
        turn = max(chip - c0, 0) // model.PASS_CHIPS
        return 7 * np.array([1j ** turn, 1j ** (turn + 1)])

    wave = model.pilot(case.written, 100, 2 * start, gains, shape="rectangle")
    case.samples = model.quantize(wave, minus_eight=True)
    case.windows = case.walk()
    fields = model.sample_fields(case.samples, clamp=False)
    case.notes.append(f"samples with -8: {int((fields == -8).sum())} of {fields.size} fields")

    # the aligned lanes reach 14 * N on every sum and sign
    for window, lane, limit in ((case.windows[0], 0, 7168), (case.windows[1], 0, 1792),
                                (case.windows[2], lanes, 3584)):
        chunk = window.chunks[lane // lanes]
        check(chunk.largest_sum == limit, f"fullscale: largest sum {chunk.largest_sum}")
        dumps = chunk.dumps[lane % lanes]
        reached = {(k, int(np.sign(v))) for row in dumps for k, v in enumerate(row)
                   if abs(v) == limit >> model.DUMP_SHIFT}
        check(len(reached) == 8, f"fullscale: limits reached {sorted(reached)}")
        case.notes.append(f"entry {window.entry_index}: largest sum {chunk.largest_sum}, "
                          f"dumps of +-{limit >> 2} on all eight sums and signs, "
                          f"energy {int(chunk.energy[lane % lanes, -1])}")
    top = case.windows[0].peaks
    check(top[0][0] == 0 and top[1][0] == 1 and top[0][1] == top[1][1],
          "fullscale: tie of lanes 0 and 1 not seen")
    return case


def case_workload(lanes):
    case = Case("workload", lanes, seed=61)
    rng = np.random.default_rng(case.seed)
    for index, (offset, start) in enumerate(((7, -30), (88, 12), (301, -77), (450, 5))):
        case.table[index] = model.encode_entry(offset, start, 9, 4, 512)
    case.count = 4
    fill_unused(case, rng)
    pilots = [(0, 2 * lanes + 3, 8.0, None), (1, 7 * lanes + 20, 6.0, None),
              (2, 11, 8.0, None), (2, 8 * lanes + 1, 6.0, None), (3, 4 * lanes + 4, 7.0, None)]
    case.marks = [Mark(e, h, "keep") for e, h, _, _ in pilots]
    case.samples = noisy_samples(case, pilots, rng)
    mean = SIGMA ** 2 * 256
    case.thresholds_active = [int(f * mean) for f in (1.05, 2.4, 3.8, 5.2)] + [0] * 3
    case.windows = case.walk()
    return case


def case_empty(lanes):
    case = Case("empty", lanes, seed=71)
    rng = np.random.default_rng(case.seed)
    case.table[0] = model.encode_entry(20, 0, 2, 3, 256)
    case.table[1] = model.encode_entry(120, -10, 2, 3, 256)
    case.table[2] = model.encode_entry(220, 10, 2, 3, 256)
    case.count = 3
    fill_unused(case, rng)
    pilots = [(1, 9, 6.0, None), (2, 13, 6.0, (0, 1))]
    case.marks = [Mark(1, 9, "keep"), Mark(2, 13, "fade")]
    case.samples = noisy_samples(case, pilots, rng)

    # stage 0 drops every hypothesis of the noise window
    opened = case.walk([0] * 7, [0] * 7)
    mean = noise_energy(case, opened)
    floor = max(int(c.energy[:, 0].max()) for c in opened[0].chunks)
    case.thresholds_active = [floor + 1, int(5 * mean), int(12 * mean)] + [0] * 4
    case.windows = case.walk()
    check(not case.windows[0].peaks and not case.windows[2].peaks, "empty: survivors left")
    check(case.windows[1].peaks, "empty: pilot window has no survivor")
    late = drop_counts(case.windows[2], lanes)
    check(late[-1] > 0, "empty: nothing reached the last stage of entry 2")
    return case


def case_gating(lanes):
    case = Case("gating", lanes, seed=82)
    rng = np.random.default_rng(case.seed)
    groups = lanes // 8
    chunks = model.ENGINES + 1

    # one entry a lane group, each starting 8 hypotheses later on the same pilots
    for group in range(groups):
        case.table[group] = model.encode_entry(140, -30 - 4 * group, chunks, 4, 256)
    case.count = groups
    fill_unused(case, rng)
    pilots = [(0, lanes * chunk, 10.0, None) for chunk in range(1, chunks)]
    case.marks = [Mark(group, lanes * chunk + 8 * group, "keep")
                  for group in range(groups) for chunk in range(1, chunks)]
    case.samples = noisy_samples(case, pilots, rng)

    # stage 0 keeps only the first lane of one group in chunks 1 and up
    opened = case.walk([0] * 7, [0] * 7)
    wanted = {(m.entry, m.hypothesis) for m in case.marks}
    kept, others = [], []
    for window in opened:
        for chunk in window.chunks:
            for lane in range(lanes):
                key = (window.entry_index, chunk.index * lanes + lane)
                (kept if key in wanted else others).append(int(chunk.energy[lane, 0]))
    check(min(kept) > max(others), "gating: stage 0 cannot split the pilots from the rest")
    case.thresholds_active = [int(np.sqrt(min(kept) * max(others)))] + [0] * 6
    case.windows = case.walk()
    for window in case.windows:
        peaks = {h for h, _ in window.peaks}
        check(len(peaks) == chunks - 1 and all((window.entry_index, h) in wanted for h in peaks),
              f"gating: entry {window.entry_index} peaks {window.peaks}")
    return case


def all_cases(lanes):
    cases = [case_basic(lanes),
             coherent_case("coherent128", lanes, 128, 5, 21, (1.1, 2.6, 4.5, 8.0)),
             coherent_case("coherent256", lanes, 256, 4, 22, (1.1, 2.6, 4.5)),
             case_deal(lanes), case_insertion(lanes), case_fullscale(lanes),
             case_workload(lanes), case_empty(lanes), case_gating(lanes)]
    for case in cases:
        if case.marks:
            check_marks(case)
        note_windows(case)
    return cases


# Engine case, driven at the ports of one engine

@dataclass
class EngineChunk:
    slot: int
    stages: int
    coherent: int
    phase: int
    pilots: list
    keep: str = "pilots"
    result: model.Chunk = None
    thresholds: list = None
    pairs: np.ndarray = None


@dataclass
class EngineCase:
    name: str
    lanes: int
    chunks: list
    seed: int = 91
    notes: list = field(default_factory=list)

    def transfers(self):
        """Transfers in drain order: survivors in lane order, then the closing one."""
        words = []
        for chunk in self.chunks:
            for lane in np.flatnonzero(chunk.result.alive[:, -1]):
                words.append(transfer_word(False, chunk.slot, int(lane),
                                           int(chunk.result.energy[lane, -1])))
            words.append(transfer_word(True, chunk.slot, 0, 0))
        return words


def transfer_word(last, slot, lane, energy):
    return int(last) << 48 | (slot & 7) << 40 | (lane & 0x3F) << 32 | (energy & 0xFFFFFFFF)


def command_word(chunk, stage):
    """Jump states, threshold, slot, coherent code, stage and last flag of one pass."""
    phase = (chunk.phase + model.PASS_CHIPS * stage) % model.PERIOD
    state_i, pend_i = model.jump_state(phase, model.POLY_I)
    state_q, pend_q = model.jump_state(phase, model.POLY_Q)
    jump = state_i | pend_i << 15 | state_q << 16 | pend_q << 31
    code = {128: 0, 256: 1, 512: 2}[chunk.coherent]
    control = chunk.slot | code << 3 | stage << 5 | int(stage == chunk.stages - 1) << 8
    return jump | chunk.thresholds[stage] << 32 | control << 64


def engine_chunk(chunk, lanes, rng):
    """Samples, thresholds and the model's result of one stream starting at chip 0."""
    chips = model.PASS_CHIPS * chunk.stages
    written = chips + lanes // 2 + model.WRITER_GUARD
    wave = model.noise(written, SIGMA, rng)
    for lane, ratio in chunk.pilots:
        gains = amplitude_for(ratio, chunk.coherent, rng, mean_noise=SIGMA ** 2 * 256)
        delay = (lane - 2 * chunk.phase) % (2 * model.PERIOD)
        wave += model.pilot(written, 0, delay, gains)
    samples = model.quantize(wave)
    buffer = model.Buffer(samples, written)
    entry = model.Entry(0, -chunk.phase, 1, chunk.stages, chunk.coherent, False)
    half_chips = buffer.half_chips(0, lanes, chips)

    # stage 0 splits the pilots from the rest, or keeps all or nothing
    opened = model.search_chunk(half_chips, entry, 0, 0, [0] * 7, lanes)
    wanted = [lane for lane, _ in chunk.pilots]
    if chunk.keep == "all":
        first = 0
    elif chunk.keep == "none":
        first = int(opened.energy[:, 0].max()) + 1
    else:
        others = [int(opened.energy[lane, 0]) for lane in range(lanes) if lane not in wanted]
        kept = [int(opened.energy[lane, 0]) for lane in wanted]
        check(min(kept) > max(others), f"engine: slot {chunk.slot} pilots do not stand out")
        first = int(np.sqrt(min(kept) * max(others)))
    chunk.thresholds = [first] + [0] * 6
    chunk.result = model.search_chunk(half_chips, entry, 0, 0, chunk.thresholds, lanes)

    # chip words after capture, two a stream pair, even chip low
    fields = model.sample_fields(samples)
    captured = model.pack_samples(*(fields[:, k] for k in range(4)))
    words = model.chip_words(captured).astype(np.uint64)
    count = chips // 2 + lanes // 4
    chunk.pairs = words[0:2 * count:2] | words[1:2 * count:2] << np.uint64(32)


def case_engine(lanes, slots=8):
    """One chunk in every slot of one engine, run back to back and drained in the order they
    end. With two slots the case keeps the gate and drop checks of the eight-slot case and
    leaves out what needs more chunks (see engine_chunks_two)."""
    rng = np.random.default_rng(91)
    groups = lanes // 8
    top = 8 * (groups - 1)
    if slots == 2:
        chunks = engine_chunks_two(top)
        dropped, alive = chunks
    else:
        chunks = engine_chunks_eight(top)
        dropped, alive = chunks[0], chunks[2]
    for chunk in chunks:
        engine_chunk(chunk, lanes, rng)
    case = EngineCase("engine", lanes, chunks)
    check(sorted(c.slot for c in chunks) == list(range(slots)), "engine: not one chunk a slot")
    check(not dropped.result.alive[top:top + 8, 0].any(),
          f"engine: last group survives in slot {dropped.slot}")
    check(alive.result.alive[top:top + 8, -1].any(), f"engine: last group dropped in slot {alive.slot}")
    for chunk in chunks:
        alive_lanes = chunk.result.alive[:, -1]
        case.notes.append(f"slot {chunk.slot}: S {chunk.stages} N {chunk.coherent} phi {chunk.phase}, "
                          f"threshold {chunk.thresholds[0]}, survivors "
                          f"{[int(lane) for lane in np.flatnonzero(alive_lanes)]}")
    return case


def engine_chunks_eight(top):
    return [
        # the last group dropped at stage 0, in a high slot
        EngineChunk(4, 1, 256, 1200, [(3, 10.0), (9, 10.0)]),
        # survivors between dropped lanes, drained across another slot's threshold
        EngineChunk(3, 2, 128, 32700, [(2, 12.0), (6, 12.0), (11, 12.0), (top + 4, 12.0)]),
        # the last group alive into stage 2, read in the low slot of the same name
        EngineChunk(0, 3, 512, 20000, [(top + 2, 10.0), (5, 10.0)]),
        EngineChunk(6, 2, 256, 7, [(12, 12.0)]),
        EngineChunk(1, 1, 256, 32767, [], keep="none"),
        EngineChunk(2, 1, 512, 9000, [], keep="all"),
        EngineChunk(5, 1, 128, 31000, [(17, 12.0)]),
        EngineChunk(7, 3, 128, 16384, [(1, 12.0), (top + 7, 12.0)]),
    ]


def engine_chunks_two(top):
    """The slot 1 chunk takes the roles of the slot 3 and slot 4 chunks of the eight, and the
    slot 0 chunk is the eight's own, so slot 0's stage 2 still runs its last group while
    slot 1's flags hold that group dropped, in every walk.

    Left out against the eight slots:
    * a drain stopped after its first transfer and held across another slot's threshold. The
      bench lets the first drain run out during the last chunk's stage 0 (by pair 57 of its 774
      in the deal run). Its second and third walks run the chunks in opposite orders and hold
      the slot that ends first at its first survivor through the other slot's thresholds;
    * a chunk with no survivor and a chunk in which every lane survives (the longest drain);
    * a one-stage chunk, the 256-chip code and the phases other than 32700 and 20000;
    * slots 2 to 7, so no slot code with bit 1 or 2 set;
    * a queue of more than one waiting slot."""
    return [
        # survivors between dropped lanes, the last group dropped at stage 0, across the code's wrap
        EngineChunk(1, 2, 128, 32700, [(2, 12.0), (6, 12.0), (11, 12.0)]),
        # the last group alive into stage 2
        EngineChunk(0, 3, 512, 20000, [(top + 2, 10.0), (5, 10.0)]),
    ]


def engine_files(case):
    config = [case.lanes, len(case.chunks), len(case.transfers())]
    config += [value for c in case.chunks for value in (c.stages, len(c.pairs))]
    return {
        "config.hex": "".join(f"{v:08x}\n" for v in config),
        "command.hex": "".join(f"{command_word(c, s):032x}\n" for c in case.chunks
                               for s in range(c.stages)),
        "stream.hex": "".join(f"{int(v):016x}\n" for c in case.chunks for v in c.pairs),
        "expect.hex": "".join(f"{v:016x}\n" for v in case.transfers()),
    }


# Files

def case_files(case, survivors=False):
    words = case.words(survivors)
    config = ([case.lanes, case.count] + list(case.thresholds_active)
              + list(case.thresholds_neighbour)
              + [case.written, len(words), len(case.samples)])
    for value in config:
        check(0 <= value < 1 << 32, f"{case.name}: config value {value}")
    return {
        "samples.hex": "".join(f"{int(v):04x}\n" for v in case.samples),
        "table.hex": "".join(f"{int(v):08x}\n" for v in case.table),
        "config.hex": "".join(f"{int(v):08x}\n" for v in config),
        "expect.hex": "".join(f"{int(v):016x}\n" for v in words),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, default=None, help="LANES (default: the package's)")
    parser.add_argument("--out", type=pathlib.Path, default=None, help="default: tests/cases")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in --out instead of writing them")
    parser.add_argument("--survivors", action="store_true",
                        help="survivor count in every header, as the survivor count ECO gives "
                        "it (needs --out outside tests/cases)")
    parser.add_argument("--slots", type=int, choices=(2, 8), default=8,
                        help="energy slots of an engine, one engine case chunk each (default 8, "
                        "the frozen package's; 2 for the area ECO, needs --out outside tests/cases)")
    parser.add_argument("--verbose", action="store_true")
    args = parser.parse_args()

    # The frozen design's cases keep bits 9:0 at 0 and eight slots, so neither ECO's cases go
    # into tests/cases
    if args.out is None:
        if args.survivors:
            parser.error("--survivors needs --out")
        if args.slots != 8:
            parser.error("--slots other than 8 needs --out")
        args.out = CASES_DIR
    if args.survivors and args.out.resolve() == CASES_DIR:
        parser.error("--survivors cannot write into tests/cases")
    if args.slots != 8 and args.out.resolve() == CASES_DIR:
        parser.error("--slots other than 8 cannot write into tests/cases")

    begin = time.perf_counter()
    lanes = args.lanes if args.lanes is not None else model.package_lanes()
    check(lanes % 8 == 0 and 16 <= lanes <= 56, f"LANES {lanes} is not a multiple of 8 in 16..56")
    cases = all_cases(lanes)
    engine = case_engine(lanes, args.slots)
    stale = []
    print(f"LANES {lanes}, SLOTS {args.slots}")
    print(f"{'case':12} {'chips':>6} {'samples':>8} {'windows':>7} {'words':>5} {'passes':>6} "
          f"{'per engine':>10}")
    for case in cases + [engine]:
        files = case_files(case, args.survivors) if case is not engine else engine_files(engine)
        folder = args.out / case.name
        if args.check:
            for name, text in files.items():
                path = folder / name
                if not path.exists() or path.read_text() != text:
                    stale.append(str(path))
        else:
            folder.mkdir(parents=True, exist_ok=True)
            for name, text in files.items():
                (folder / name).write_text(text)
        if case is engine:
            print(f"{case.name:12} {len(case.chunks)} chunks on one engine, "
                  f"{len(case.transfers())} transfers")
        else:
            print(f"{case.name:12} {case.written:6} {len(case.samples):8} {len(case.windows):7} "
                  f"{len(case.words()):5} {case.passes():6} {case.passes() / model.ENGINES:10.1f}")
        if args.verbose:
            for note in case.notes:
                print(f"    {note}")
    print(f"done in {time.perf_counter() - begin:.1f} s")
    if stale:
        print("out of date: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
