"""Bit-exact reference model of the pilot search over a frozen sample buffer."""

import pathlib
import re
from dataclasses import dataclass, field

import numpy as np

# Sizes of the search
PERIOD = 32768
CHIPS_HELD = 4096
WRITER_GUARD = 16
PASS_CHIPS = 512
MAX_STAGES = 7
PEAKS = 4
ENGINES = 4
SUM_BITS = 14
DUMP_SHIFT = 2
COHERENT = {0: 128, 1: 256, 2: 512}

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "common" / "srch_pkg.sv"


# Package parameters

def _sv_number(text):
    text = text.strip().replace("_", "")
    sized = re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text)
    if sized:
        return int(sized.group(3), {"b": 2, "d": 10, "h": 16}[sized.group(2)])
    return int(text)


def read_package(path=PACKAGE):
    """Returns the localparams of the package as a dict of integers."""
    values = {}
    pattern = re.compile(r"localparam\s+(?:int|logic\s*\[[^\]]*\])\s+(\w+)\s*=\s*([^;]+);")
    for name, value in pattern.findall(pathlib.Path(path).read_text()):
        try:
            values[name] = _sv_number(value)
        except ValueError:
            pass
    return values


def package_lanes(path=PACKAGE):
    return read_package(path)["LANES"]


# Short codes
#
# Physical Layer Standard for cdma2000 Spread Spectrum Systems (3GPP2 C.S0002),
# forward link, section "Quadrature Spreading". Polynomials are held as the 15
# coefficients below x^15, bit j for x^j.

POLY_I = (1 << 13) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 5) | 1
POLY_Q = (1 << 12) | (1 << 11) | (1 << 10) | (1 << 6) | (1 << 5) | (1 << 4) | (1 << 3) | 1
STATE_MASK = (1 << 15) - 1


def parity(value):
    return bin(value).count("1") & 1


def times_x(state, poly):
    state <<= 1
    if state >> 15:
        state = (state & STATE_MASK) ^ poly
    return state


def multiply(a, b, poly):
    product = 0
    for bit in range(14, -1, -1):
        product = times_x(product, poly)
        if b >> bit & 1:
            product ^= a
    return product


def x_power(p, poly):
    """x^p mod P(x) by square and multiply over the 15 bits of p, as the mask unit does."""
    result = 1
    for bit in range(14, -1, -1):
        result = multiply(result, result, poly)
        if p >> bit & 1:
            result = times_x(result, poly)
    return result


def m_sequence(poly):
    """a(0) ... a(32766) from the recurrence a(n+15) = sum of c_j a(n+j), with a(-14..-1) = 0, a(0) = 1."""
    taps = [j for j in range(15) if poly >> j & 1]
    a = [0] * 14 + [1]
    for n in range(32767 - 1):
        bit = 0
        for j in taps:
            bit ^= a[n + j]
        a.append(bit)
    return np.array(a[14:], dtype=np.uint8)


def output_mask(poly):
    a = m_sequence(poly)
    return sum(int(a[j]) << j for j in range(15))


def short_code(poly):
    """Chip bits for phases 0 ... 32767, the inserted zero at phase 32767."""
    return np.append(m_sequence(poly), np.uint8(0))


CODE_I = short_code(POLY_I)
CODE_Q = short_code(POLY_Q)
MASK_I = output_mask(POLY_I)
MASK_Q = output_mask(POLY_Q)

# Chip bit 0 is +1 and bit 1 is -1
SIGN_I = (1 - 2 * CODE_I.astype(np.int32))
SIGN_Q = (1 - 2 * CODE_Q.astype(np.int32))


def jump_state(p, poly):
    """(state, pending) of the generator that outputs phase p next."""
    p %= PERIOD
    if p == PERIOD - 1:
        return 1, 1
    return x_power(p, poly), 0


@dataclass
class PnGenerator:
    """Short-code generator of the engine, stepped one or two chips at a time."""

    poly: int
    mask: int
    state: int
    pending: int

    @classmethod
    def at_phase(cls, p, poly, mask):
        state, pending = jump_state(p, poly)
        return cls(poly, mask, state, pending)

    def step(self):
        if self.pending:
            self.pending = 0
            return 0
        bit = parity(self.state & self.mask)
        self.state = times_x(self.state, self.poly)
        self.pending = int(self.state == 1)
        return bit

    def step_pair(self):
        even = self.step()
        return even, self.step()


# Capture and chip words

def sample_fields(samples, clamp=True):
    """Splits 16-bit samples into I0, Q0, I1, Q1 (columns), -8 taken as -7 unless clamp is off."""
    samples = np.asarray(samples, dtype=np.int64)
    fields = np.stack([(samples >> shift) & 0xF for shift in (0, 4, 8, 12)], axis=-1)
    fields = np.where(fields >= 8, fields - 16, fields)
    if clamp:
        fields = np.maximum(fields, -7)
    return fields.astype(np.int32)


def pack_samples(i0, q0, i1, q1):
    words = [np.asarray(v, dtype=np.int64) & 0xF for v in (i0, q0, i1, q1)]
    return (words[0] | words[1] << 4 | words[2] << 8 | words[3] << 12).astype(np.uint16)


def chip_words(samples):
    """Chip word of every chip, late sample in bits 31:16."""
    samples = np.asarray(samples, dtype=np.uint32)
    return samples[0::2] | samples[1::2] << 16


def chip_phase(chip):
    return chip % PERIOD


# Set table

@dataclass(frozen=True)
class Entry:
    offset: int
    start: int
    chunks: int
    stages: int
    coherent: int
    neighbour: bool


def decode_entry(word):
    """The entry's window, or None when the entry opens no window."""
    if not word >> 31 & 1:
        return None
    chunks = word >> 19 & 0x1F
    stages = word >> 24 & 0x7
    code = word >> 27 & 0x3
    if chunks == 0 or stages == 0 or code not in COHERENT:
        return None
    start = word >> 9 & 0x3FF
    if start >= 512:
        start -= 1024
    return Entry(word & 0x1FF, start, chunks, stages, COHERENT[code], bool(word >> 29 & 1))


def encode_entry(offset, start, chunks, stages, coherent, neighbour=False, enable=True):
    """Entry word; coherent is the length in chips (128, 256, 512) or the raw code 3."""
    code = {128: 0, 256: 1, 512: 2}.get(coherent, coherent)
    return ((offset & 0x1FF) | (start & 0x3FF) << 9 | (chunks & 0x1F) << 19
            | (stages & 0x7) << 24 | (code & 0x3) << 27 | int(neighbour) << 29
            | int(enable) << 31)


# Chunk start and pass phases

def chunk_start(written, fill):
    """c0 of a chunk started with w chips written and fill chips held."""
    lowest = max(written - (CHIPS_HELD - WRITER_GUARD), written - fill)
    return lowest + (lowest & 1)


def stream_fits(c0, stages, lanes, written):
    return c0 + PASS_CHIPS * stages + lanes // 2 <= written - WRITER_GUARD


def pass_phase(c0, entry, chunk, stage, lanes):
    """phi(s), the code phase loaded for a stage of a chunk."""
    return (chip_phase(c0) + PASS_CHIPS * stage - 64 * entry.offset - entry.start
            - chunk * lanes // 2) % PERIOD


# Correlation

class SumOverflow(ArithmeticError):
    pass


def coherent_dumps(contributions, coherent):
    """Dumps of per-chip contributions (..., chips); the running sums must stay in 14 bits."""
    shape = contributions.shape
    blocks = contributions.reshape(shape[:-1] + (shape[-1] // coherent, coherent))
    running = np.cumsum(blocks, axis=-1, dtype=np.int64)
    limit = 1 << (SUM_BITS - 1)
    if running.size and (running.max() >= limit or running.min() < -limit):
        raise SumOverflow("coherent sum leaves its 14-bit range")
    return running[..., -1] >> DUMP_SHIFT, np.abs(running).max(initial=0)


@dataclass
class Chunk:
    index: int
    phases: list
    dumps: np.ndarray = field(repr=False)
    energy: np.ndarray = field(repr=False)
    alive: np.ndarray = field(repr=False)
    largest_sum: int = 0

    def survivors(self, lanes):
        return [(self.index * lanes + int(lane), int(self.energy[lane, -1]))
                for lane in np.flatnonzero(self.alive[:, -1])]


@dataclass
class Window:
    entry_index: int
    sequence: int
    entry: Entry
    c0: int
    chunks: list
    peaks: list

    @property
    def survivor_count(self):
        return sum(int(chunk.alive[:, -1].sum()) for chunk in self.chunks)

    def words(self, survivors=False):
        """Header and peak words; the header carries the survivor count only when asked to."""
        count = self.survivor_count if survivors else 0
        words = [header_word(self.entry_index, self.sequence, len(self.peaks), count)]
        words += [peak_word(rank, self.entry_index, int(h), int(energy))
                  for rank, (h, energy) in enumerate(self.peaks)]
        return words


class Buffer:
    """Captured half-chip samples of chips 0 ... written-1 (index 2c on time, 2c+1 late)."""

    def __init__(self, samples, written=None, clamp=True):
        samples = np.asarray(samples)
        if written is None:
            written = len(samples) // 2
        if len(samples) < 2 * written:
            raise ValueError("fewer samples than chips written")
        self.written = written
        self.fill = min(written, CHIPS_HELD)
        self.fields = sample_fields(samples[:2 * written], clamp)

    def half_chips(self, c0, lanes, chips):
        first, last = c0, c0 + chips + lanes // 2
        if first < self.written - self.fill or last > self.written - WRITER_GUARD:
            raise ValueError(f"chips {first}..{last - 1} are not all held")
        index = 2 * c0 + np.arange(lanes)[:, None] + 2 * np.arange(chips)[None, :]
        return self.fields[index]


def despread(samples, code_i, code_q):
    """Sample times the conjugate code; columns I0, Q0, I1, Q1 in and out."""
    i0, q0, i1, q1 = (samples[..., k] for k in range(4))
    return np.stack([i0 * code_i + q0 * code_q, q0 * code_i - i0 * code_q,
                     i1 * code_i + q1 * code_q, q1 * code_i - i1 * code_q], axis=-1)


def search_chunk(samples, entry, chunk, c0, thresholds, lanes):
    """One chunk from the half-chip samples of its stream (lanes, chips, 4)."""
    chips = PASS_CHIPS * entry.stages
    phases = [pass_phase(c0, entry, chunk, stage, lanes) for stage in range(entry.stages)]
    code_phase = (phases[0] + np.arange(chips)) % PERIOD
    products = despread(samples, SIGN_I[code_phase][None, :], SIGN_Q[code_phase][None, :])

    # dumps per lane and sum, over the whole chunk
    dumps, largest = coherent_dumps(np.moveaxis(products, -1, 1), entry.coherent)
    dumps = np.moveaxis(dumps, 1, -1)
    dump_energy = (dumps.astype(np.int64) ** 2).sum(axis=-1)
    partial = np.cumsum(dump_energy, axis=1)
    if partial.size and partial.max() >= 1 << 32:
        raise OverflowError("partial energy leaves 32 bits")

    # thresholds at each stage's last dump
    per_stage = PASS_CHIPS // entry.coherent
    energy = partial[:, per_stage - 1::per_stage]
    alive = np.empty(energy.shape, dtype=bool)
    living = np.ones(lanes, dtype=bool)
    for stage in range(entry.stages):
        living &= energy[:, stage] >= thresholds[stage]
        alive[:, stage] = living
    return Chunk(chunk, phases, dumps, energy, alive, int(largest))


def strongest(survivors, count=PEAKS):
    return sorted(survivors, key=lambda item: (-item[1], item[0]))[:count]


def search_window(buffer, entry, c0, thresholds, lanes, entry_index=0, sequence=0):
    samples = buffer.half_chips(c0, lanes, PASS_CHIPS * entry.stages)
    chunks = [search_chunk(samples, entry, j, c0, thresholds, lanes) for j in range(entry.chunks)]
    survivors = [item for chunk in chunks for item in chunk.survivors(lanes)]
    return Window(entry_index, sequence, entry, c0, chunks, strongest(survivors))


def walk(buffer, table, count, thresholds_active, thresholds_neighbour, lanes, first_sequence=0):
    """Every window of one walk of entries 0 ... count-1 over a frozen buffer."""
    c0 = chunk_start(buffer.written, buffer.fill)
    windows = []
    sequence = first_sequence
    for index in range(count):
        entry = decode_entry(int(table[index]))
        if entry is None:
            continue
        if not stream_fits(c0, entry.stages, lanes, buffer.written):
            raise ValueError(f"entry {index} does not fit in the buffer")
        thresholds = thresholds_neighbour if entry.neighbour else thresholds_active
        windows.append(search_window(buffer, entry, c0, thresholds, lanes, index,
                                     sequence % 65536))
        sequence += 1
    return windows


def expected_results(samples, table, count, thresholds_active, thresholds_neighbour,
                     written, lanes, survivors=False):
    """Result words of one walk (CTRL = RUN | ONCE) after `written` chips were stored."""
    buffer = Buffer(samples, written)
    windows = walk(buffer, table, count, thresholds_active, thresholds_neighbour, lanes)
    return [word for window in windows for word in window.words(survivors)]


# Result words

SURVIVOR_BITS = 10


def header_word(entry_index, sequence, peaks, survivors=0):
    if not 0 <= survivors < 1 << SURVIVOR_BITS:
        raise ValueError(f"survivor count {survivors} does not fit in {SURVIVOR_BITS} bits")
    return (1 << 63 | (peaks & 0x7) << 60 | (entry_index & 0xFF) << 52 | (sequence & 0xFFFF) << 36
            | survivors)


def peak_word(rank, entry_index, hypothesis, energy):
    return ((rank & 0x7) << 60 | (entry_index & 0xFF) << 52 | (hypothesis & 0xFFF) << 32
            | (energy & 0xFFFFFFFF))


def decode_word(word):
    word = int(word)
    if word >> 63:
        return {"header": True, "peaks": word >> 60 & 7, "entry": word >> 52 & 0xFF,
                "sequence": word >> 36 & 0xFFFF, "zero": word >> 10 & ((1 << 26) - 1),
                "survivors": word & ((1 << SURVIVOR_BITS) - 1)}
    return {"header": False, "rank": word >> 60 & 7, "entry": word >> 52 & 0xFF,
            "zero": word >> 44 & 0xFF, "hypothesis": word >> 32 & 0xFFF,
            "energy": word & 0xFFFFFFFF}


# Pilot signals for test cases

def code_values(phase):
    phase = np.asarray(phase) % PERIOD
    return SIGN_I[phase] + 1j * SIGN_Q[phase]


def pilot(written, offset, delay, amplitude, shape="triangle", chips=None):
    """Complex half-chip samples of one pilot on both antennas.

    The code phase at half-chip sample m is floor((m - delay) / 2) - 64 * offset, so the
    pilot peaks at hypothesis h = delay - 2 * t of a window that starts at t. With the
    triangle pulse a sample between two chips carries their mean. The amplitude is a pair
    or a function of the chip, and `chips` limits the pilot to a range of chips.
    """
    m = np.arange(2 * written)
    base = (m - delay) >> 1
    value = code_values(base - 64 * offset).astype(complex)
    if shape == "triangle":
        between = (m - delay) & 1 == 1
        value[between] = (value[between] + code_values(base[between] + 1 - 64 * offset)) / 2
    chip = m >> 1
    if callable(amplitude):
        gains = np.array([amplitude(c) for c in range(written)])[chip]
    else:
        gains = np.broadcast_to(np.asarray(amplitude, dtype=complex), (2 * written, 2))
    wave = value[:, None] * gains
    if chips is not None:
        wave[(chip < chips[0]) | (chip >= chips[1])] = 0
    return wave


def quantize(wave, minus_eight=False):
    """4-bit samples from complex antenna samples; -7 is sent as -8 when asked."""
    parts = [wave[:, 0].real, wave[:, 0].imag, wave[:, 1].real, wave[:, 1].imag]
    parts = [np.clip(np.rint(p), -8, 7).astype(np.int64) for p in parts]
    if minus_eight:
        parts = [np.where(p == -7, -8, p) for p in parts]
    return pack_samples(*parts)


def noise(written, sigma, rng):
    return sigma * (rng.standard_normal((2 * written, 2)) + 1j * rng.standard_normal((2 * written, 2)))
