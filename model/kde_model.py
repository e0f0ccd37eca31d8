import dataclasses

import numpy as np

PIXELS = 2
DETECTORS = 3
SEGMENTS = 8
GRID = 8
BINS = SEGMENTS * GRID * GRID * GRID
BREAKPOINTS = 7
LEVELS = 46
WORDS = 256
CODES_PER_WORD = 16
LOOKUP_LATENCY = 5
MAX_FRAME_PAIRS = 16384

# ERROR BITS
ERROR_ACC_LENGTH = 1 << 0
ERROR_LKP_LENGTH = 1 << 1
ERROR_DROP = 1 << 2
ERROR_ACC_DISCARD = 1 << 3
ERROR_LKP_DISCARD = 1 << 4

# REGISTER MAP
REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_ERROR = 0x00C
REG_FRAME_PAIRS = 0x010
REG_DROPPED = 0x014
ID_MAGIC = 0x4B44


def gain_address(detector):
    return 0x020 + 4 * detector


def fraction_address(segment):
    return 0x040 + 4 * segment


def seg_pixels_address(segment):
    return 0x080 + 4 * segment


def threshold_address(segment):
    return 0x0C0 + 4 * segment


def breakpoint_address(segment, axis, index):
    return 0x100 + 4 * (24 * segment + 8 * axis + index)


def id_value(smooth_width):
    return (ID_MAGIC << 16) | (LOOKUP_LATENCY << 8) | smooth_width


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def default_breakpoints():
    row = np.array([(i - 3) * 64 for i in range(BREAKPOINTS)], dtype=np.int64)
    return np.tile(row, (SEGMENTS, DETECTORS, 1))


@dataclasses.dataclass
class Config:
    frame_pairs: int = MAX_FRAME_PAIRS
    gain: list = dataclasses.field(default_factory=lambda: [0x400] * DETECTORS)
    fraction: list = dataclasses.field(default_factory=lambda: [0] * SEGMENTS)
    breakpoints: np.ndarray = dataclasses.field(default_factory=default_breakpoints)

    def check(self):
        assert 1 <= self.frame_pairs <= MAX_FRAME_PAIRS
        assert len(self.gain) == DETECTORS and all(0 <= g < 1 << 12 for g in self.gain)
        assert len(self.fraction) == SEGMENTS and all(0 <= f < 1 << 16 for f in self.fraction)
        assert self.breakpoints.shape == (SEGMENTS, DETECTORS, BREAKPOINTS)
        assert self.breakpoints.min() >= -512 and self.breakpoints.max() <= 511

    def register_writes(self, enable=True):
        """AHB writes that load this configuration, then optionally CTRL.enable."""
        self.check()
        writes = [(REG_FRAME_PAIRS, self.frame_pairs)]
        for detector in range(DETECTORS):
            writes.append((gain_address(detector), self.gain[detector]))
        for segment in range(SEGMENTS):
            writes.append((fraction_address(segment), self.fraction[segment]))
        for segment in range(SEGMENTS):
            for axis in range(DETECTORS):
                for index in range(BREAKPOINTS):
                    value = int(self.breakpoints[segment, axis, index]) & 0x3FF
                    writes.append((breakpoint_address(segment, axis, index), value))
        if enable:
            writes.append((REG_CTRL, 1))
        return writes


# NORMALIZER AND QUANTIZER

def normalize(test, ref, gain):
    diff = np.asarray(test, dtype=np.int64) - np.asarray(ref, dtype=np.int64)
    product = diff * np.asarray(gain, dtype=np.int64)
    value = (product + 512) >> 10
    return np.clip(value, -512, 511)


def quantize(value, breakpoints):
    value = np.asarray(value, dtype=np.int64)
    breakpoints = np.asarray(breakpoints, dtype=np.int64)
    return np.sum(breakpoints <= value[..., None], axis=-1)


def make_bin(segment, z, y, x):
    return (segment << 9) | (z << 6) | (y << 3) | x


def split_bin(bin_index):
    return (bin_index >> 9) & 7, (bin_index >> 6) & 7, (bin_index >> 3) & 7, bin_index & 7


def pixel_bins(test, ref, seg, config):
    """Bins of every pixel: test, ref (n, 2, 3), seg (n, 2) -> (n, 2)."""
    test = np.asarray(test, dtype=np.int64)
    ref = np.asarray(ref, dtype=np.int64)
    seg = np.asarray(seg, dtype=np.int64)
    gain = np.asarray(config.gain, dtype=np.int64)
    value = normalize(test, ref, gain)
    index = quantize(value, config.breakpoints[seg])
    return make_bin(seg, index[..., 2], index[..., 1], index[..., 0])


# COUNT BANKS AND LOOKUP WORDS

def bank_map(bin_index):
    """(bank, word, lane) of a bin in its count set."""
    segment, z, y, x = split_bin(bin_index)
    bank = ((y & 1) << 1) | (x >> 2)
    word = (segment << 5) | (z << 2) | (y >> 1)
    lane = x & 3
    return bank, word, lane


def physical_bank(count_set, bank):
    return count_set * 4 + bank


def lookup_map(bin_index):
    """(address, byte) of a bin's code in the lookup copies."""
    segment, z, y, x = split_bin(bin_index)
    address = (segment << 5) | (z << 2) | (y >> 1)
    byte = ((y & 1) << 3) | x
    return address, byte


def count_bank_words(counts):
    """Contents of the four banks of a set: list of 4 lists of 256 64-bit words."""
    banks = [[0] * WORDS for _ in range(4)]
    for bin_index in range(BINS):
        bank, word, lane = bank_map(bin_index)
        banks[bank][word] |= (int(counts[bin_index]) & 0xFFFF) << (16 * lane)
    return banks


def lookup_words(codes):
    """Contents of a lookup copy: 256 words of 128 bits."""
    words = [0] * WORDS
    for bin_index in range(BINS):
        address, byte = lookup_map(bin_index)
        words[address] |= (int(codes[bin_index]) & 0xFF) << (8 * byte)
    return words


def lookup_read(words, bin_index):
    address, byte = lookup_map(bin_index)
    return (words[address] >> (8 * byte)) & 0xFF


# ACCUMULATION, SMOOTHING, LOG CODE, PERCENTILE

def accumulate(bins):
    return np.bincount(np.asarray(bins, dtype=np.int64).ravel(), minlength=BINS).astype(np.int64)


def smooth(counts):
    grid = np.asarray(counts, dtype=np.int64).reshape(SEGMENTS, GRID, GRID, GRID)
    for axis in (1, 2, 3):
        pad = [(1, 1) if a == axis else (0, 0) for a in range(4)]
        padded = np.pad(grid, pad)
        lower = np.take(padded, range(0, GRID), axis=axis)
        upper = np.take(padded, range(2, GRID + 2), axis=axis)
        grid = 2 * grid + lower + upper
    return grid.reshape(BINS)


def log_code_scalar(smoothed):
    smoothed = int(smoothed)
    if smoothed == 0:
        return 0
    exponent = smoothed.bit_length() - 1
    if exponent >= 3:
        mantissa = (smoothed >> (exponent - 3)) & 7
    else:
        mantissa = (smoothed << (3 - exponent)) & 7
    return ((exponent + 1) << 3) | mantissa


def log_code(smoothed):
    smoothed = np.asarray(smoothed, dtype=np.int64)
    exponent = np.full(smoothed.shape, -1, dtype=np.int64)
    for bit in range(40):
        exponent = np.where((smoothed >> bit) != 0, bit, exponent)
    down = (smoothed >> np.maximum(exponent - 3, 0)) & 7
    up = (smoothed << np.maximum(3 - exponent, 0)) & 7
    mantissa = np.where(exponent >= 3, down, up)
    return np.where(smoothed == 0, 0, ((exponent + 1) << 3) | mantissa)


def level_of(code):
    return np.asarray(code, dtype=np.int64) >> 2


def level_histograms(counts, codes):
    """hist[s][L]: raw counts of segment s whose bin has level L."""
    counts = np.asarray(counts, dtype=np.int64)
    levels = level_of(codes)
    hist = np.zeros((SEGMENTS, LEVELS), dtype=np.int64)
    segment = np.arange(BINS) >> 9
    np.add.at(hist, (segment, levels), counts)
    return hist


def threshold_of(hist, fraction):
    total = int(np.sum(hist))
    if total == 0:
        return 0
    cumulative = 0
    for level in range(LEVELS):
        cumulative += int(hist[level])
        if cumulative * 65536 > fraction * total:
            return level
    raise AssertionError("cumulative count never exceeds the fraction")


def thresholds(counts, codes, fractions):
    hist = level_histograms(counts, codes)
    return [threshold_of(hist[s], int(fractions[s])) for s in range(SEGMENTS)]


@dataclasses.dataclass
class FrameResult:
    counts: np.ndarray      # raw count per bin
    smoothed: np.ndarray
    codes: np.ndarray
    thresholds: list        # per segment
    seg_pixels: list        # per segment
    words: list             # lookup copy, 256 x 128 bit

    def lookup_bytes(self):
        table = np.zeros((WORDS, CODES_PER_WORD), dtype=np.int64)
        for address, word in enumerate(self.words):
            table[address] = np.frombuffer(word.to_bytes(16, "little"), dtype=np.uint8)
        return table


def process_frame(bins, config):
    counts = accumulate(bins)
    assert counts.max(initial=0) < 1 << 16
    smoothed = smooth(counts)
    codes = log_code(smoothed)
    seg_pixels = [int(v) for v in counts.reshape(SEGMENTS, -1).sum(axis=1)]
    return FrameResult(counts=counts,
                       smoothed=smoothed,
                       codes=codes,
                       thresholds=thresholds(counts, codes, config.fraction),
                       seg_pixels=seg_pixels,
                       words=lookup_words(codes))


def flag_pixels(frame, bins):
    """Codes and flags of pixels looked up in a frame: bins (n, 2) -> codes, flags."""
    bins = np.asarray(bins, dtype=np.int64)
    table = frame.lookup_bytes()
    address, byte = lookup_map(bins)
    codes = table[address, byte]
    limit = np.asarray(frame.thresholds, dtype=np.int64)[bins >> 9]
    flags = (level_of(codes) < limit).astype(np.int64)
    return codes, flags


# STREAMS

@dataclasses.dataclass
class Stream:
    """Pairs or beats of one stream, in the order offered."""
    test: np.ndarray        # (n, 2, 3)
    ref: np.ndarray         # (n, 2, 3)
    seg: np.ndarray         # (n, 2)
    first: np.ndarray       # (n,)
    last: np.ndarray        # (n,)
    tag: np.ndarray = None  # (n,), lookup only
    gate: np.ndarray = None  # (n,), lookup only: wait for lkp_open before this beat

    def __post_init__(self):
        count = len(self.first)
        if self.tag is None:
            self.tag = np.zeros(count, dtype=np.int64)
        if self.gate is None:
            self.gate = np.zeros(count, dtype=np.int64)

    def __len__(self):
        return len(self.first)

    @staticmethod
    def concatenate(parts):
        fields = ("test", "ref", "seg", "first", "last", "tag", "gate")
        return Stream(**{f: np.concatenate([getattr(p, f) for p in parts]) for f in fields})

    def select(self, index):
        fields = ("test", "ref", "seg", "first", "last", "tag", "gate")
        return Stream(**{f: getattr(self, f)[index] for f in fields})


# FRAME PROTOCOL

@dataclasses.dataclass
class AccumulateResult:
    frames: list            # pair indices of each engine frame, in order
    discarded: list         # pair indices dropped outside a frame
    open_frame: list        # pairs of a frame still open at the end of the stream
    errors: int


def accumulate_protocol(first, last, frame_pairs):
    frames = []
    discarded = []
    errors = 0
    current = None
    for index in range(len(first)):
        if current is None:
            if not first[index]:
                discarded.append(index)
                errors |= ERROR_ACC_DISCARD
                continue
            current = [index]
        else:
            if first[index]:
                errors |= ERROR_ACC_LENGTH
            current.append(index)
        full = len(current) == frame_pairs
        if last[index] or full:
            if bool(last[index]) != full:
                errors |= ERROR_ACC_LENGTH
            frames.append(current)
            current = None
    return AccumulateResult(frames, discarded, current or [], errors)


@dataclasses.dataclass
class Replay:
    accepted: bool
    beats: list
    closed: bool            # ended by marker or count before the stream ended


@dataclasses.dataclass
class LookupResult:
    replays: list
    discarded: list
    errors: int

    @property
    def accepted(self):
        return [r for r in self.replays if r.accepted]

    @property
    def dropped(self):
        return min(sum(1 for r in self.replays if not r.accepted), 0xFFFF)


def lookup_protocol(first, last, gate, frame_pairs):
    """Replays of a lookup stream. A replay is taken as accepted exactly when
    its first beat is gated, that is sent only once lkp_open is high."""
    replays = []
    discarded = []
    errors = 0
    current = None
    for index in range(len(first)):
        if current is None:
            if not first[index]:
                discarded.append(index)
                errors |= ERROR_LKP_DISCARD
                continue
            current = Replay(accepted=bool(gate[index]), beats=[index], closed=False)
            if not current.accepted:
                errors |= ERROR_DROP
        else:
            if first[index]:
                errors |= ERROR_LKP_LENGTH
            current.beats.append(index)
        full = len(current.beats) == frame_pairs
        if last[index] or full:
            if bool(last[index]) != full:
                errors |= ERROR_LKP_LENGTH
            current.closed = True
            replays.append(current)
            current = None
    if current is not None:
        replays.append(current)
    return LookupResult(replays, discarded, errors)


@dataclasses.dataclass
class FlagBeats:
    flag: np.ndarray        # (m, 2)
    code: np.ndarray        # (m, 2)
    seg: np.ndarray         # (m, 2)
    tag: np.ndarray         # (m,)
    first: np.ndarray       # (m,)
    last: np.ndarray        # (m,)
    frame: np.ndarray       # (m,) engine frame, not a port

    def __len__(self):
        return len(self.tag)


@dataclasses.dataclass
class CaseResult:
    config: Config
    accumulate: AccumulateResult
    lookup: LookupResult
    frames: list            # FrameResult per engine frame
    flags: FlagBeats

    @property
    def errors(self):
        return self.accumulate.errors | self.lookup.errors

    @property
    def dropped(self):
        return self.lookup.dropped


def run_case(config, acc, lkp):
    config.check()
    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs)
    lkp_result = lookup_protocol(lkp.first, lkp.last, lkp.gate, config.frame_pairs)

    acc_bins = pixel_bins(acc.test, acc.ref, acc.seg, config)
    frames = [process_frame(acc_bins[pairs], config) for pairs in acc_result.frames]

    accepted = lkp_result.accepted
    if len(accepted) > len(frames):
        raise ValueError("more accepted replays than closed frames")
    lkp_bins = pixel_bins(lkp.test, lkp.ref, lkp.seg, config)
    parts = []
    for number, replay in enumerate(accepted):
        beats = np.asarray(replay.beats, dtype=np.int64)
        codes, flags = flag_pixels(frames[number], lkp_bins[beats])
        first = np.zeros(len(beats), dtype=np.int64)
        first[0] = 1
        last = np.zeros(len(beats), dtype=np.int64)
        if replay.closed:
            last[-1] = 1
        parts.append(FlagBeats(flag=flags,
                               code=codes,
                               seg=lkp.seg[beats],
                               tag=lkp.tag[beats],
                               first=first,
                               last=last,
                               frame=np.full(len(beats), number, dtype=np.int64)))
    if parts:
        flag_beats = FlagBeats(*(np.concatenate([getattr(p, f.name) for p in parts])
                                 for f in dataclasses.fields(FlagBeats)))
    else:
        empty = np.zeros((0, PIXELS), dtype=np.int64)
        none = np.zeros(0, dtype=np.int64)
        flag_beats = FlagBeats(empty, empty, empty, none, none, none, none)
    return CaseResult(config, acc_result, lkp_result, frames, flag_beats)


def expected_error(config, acc, lkp):
    """ERROR register value (sticky bits) after a case has run in full."""
    acc_result = accumulate_protocol(acc.first, acc.last, config.frame_pairs)
    lkp_result = lookup_protocol(lkp.first, lkp.last, lkp.gate, config.frame_pairs)
    return acc_result.errors | lkp_result.errors
