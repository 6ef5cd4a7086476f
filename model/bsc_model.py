import dataclasses

K = 12
BEAMS = 64
LANES = 8
WORDS_PER_RE = 32
FULL_WORDS = 768
SHORT_WORDS = 384
HISTORY_ENTRIES = 35
SHORT_GROUPS = (136, 273)
FIRST_GROUP_OF_CARRIER_1 = 137
METRIC_MAX = 65535
IQ_WIDTH = 9
METHOD_BFP = 1

TIMING = 1
CONFIG = 2

SYMBOLS_PER_SLOT = 14
SLOTS_PER_SUBFRAME = 2
SUBFRAMES_PER_FRAME = 10
FRAMES = 256


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclasses.dataclass(frozen=True)
class Timing:
    frame: int = 0
    subframe: int = 0
    slot: int = 0
    symbol: int = 0

    def in_range(self):
        return self.subframe < SUBFRAMES_PER_FRAME and self.slot < SLOTS_PER_SUBFRAME and self.symbol < SYMBOLS_PER_SLOT

    def advanced(self):
        if not self.in_range():
            raise ValueError(f"{self} has no defined successor")
        frame, subframe, slot, symbol = self.frame, self.subframe, self.slot, self.symbol + 1
        if symbol == SYMBOLS_PER_SLOT:
            symbol = 0
            slot += 1
        if slot == SLOTS_PER_SUBFRAME:
            slot = 0
            subframe += 1
        if subframe == SUBFRAMES_PER_FRAME:
            subframe = 0
            frame += 1
        if frame == FRAMES:
            frame = 0
        return Timing(frame, subframe, slot, symbol)


@dataclasses.dataclass(frozen=True)
class Settings:
    timing: Timing = Timing()
    metric_shift: int = 20
    history_shift: int = 2
    history_clear: bool = False


@dataclasses.dataclass
class Group:
    words: list
    symbol_start: bool = False
    short: bool = False
    settings: Settings = None


@dataclasses.dataclass(frozen=True)
class LaneWord:
    data: int
    last: bool = False
    control: bool = False
    symbol_start: bool = False


# samples

def sample(word, beam):
    half = word >> (32 * (beam % 2))
    return signed16(half), signed16(half >> 16)


def group_samples(words, beam):
    res = len(words) // WORDS_PER_RE
    return [sample(words[re * WORDS_PER_RE + beam // 2], beam) for re in range(res)]


# block floating point

def exponent(values):
    for e in range(8):
        if all(-256 <= value >> e <= 255 for value in values):
            return e
    raise ValueError("sample outside 16 bits")


def mantissas(values):
    e = exponent(values)
    return e, [value >> e for value in values]


def compress_prb(samples):
    values = []
    for i, q in samples:
        values += [i, q]
    e, parts = mantissas(values)
    bits = 0
    for part in parts:
        bits = (bits << IQ_WIDTH) | (part & 0x1FF)
    return bytes([e]) + bits.to_bytes(27, "big")


def compress_beam(samples, short):
    if short:
        return compress_prb(samples[0:12]) + bytes(4)
    return compress_prb(samples[0:12]) + compress_prb(samples[12:24])


# rank and history

def energy(samples):
    return sum(i * i + q * q for i, q in samples)


def metric(value, shift):
    return min(value >> shift, METRIC_MAX)


def smooth(history, value, shift):
    return history + ((value - history) >> shift)


def select(keys):
    order = sorted(range(BEAMS), key=lambda beam: (-keys[beam], beam))
    return sorted(order[:K])


# section

def header(timing, group, short):
    carrier = 0 if group < FIRST_GROUP_OF_CARRIER_1 else 1
    start_prb = 2 * (group - carrier * FIRST_GROUP_OF_CARRIER_1)
    prb_count = 1 if short else 2
    word = timing.frame << 56
    word |= timing.subframe << 52
    word |= timing.slot << 46
    word |= timing.symbol << 40
    word |= group << 31
    word |= carrier << 30
    word |= start_prb << 21
    word |= prb_count << 19
    word |= K << 12
    word |= IQ_WIDTH << 8
    word |= METHOD_BFP << 4
    return word


def payload_words(payload):
    assert len(payload) % 8 == 0
    return [int.from_bytes(payload[n:n + 8], "big") for n in range(0, len(payload), 8)]


class Slice:
    def __init__(self, lane):
        self.lane = lane
        self.history = [[0] * BEAMS for _ in range(HISTORY_ENTRIES)]
        self.valid = [False] * HISTORY_ENTRIES
        self.started = False
        self.settings = None
        self.index = 0

    def take(self, group):
        if group.symbol_start:
            self.started = True
            self.settings = group.settings
            self.index = 0
            if self.settings.history_clear:
                self.valid = [False] * HISTORY_ENTRIES
        elif not self.started:
            return None
        else:
            self.index += 1

        j = self.index
        if j >= HISTORY_ENTRIES:
            raise ValueError(f"lane {self.lane}: group index {j} past the history")
        length = SHORT_WORDS if group.short else FULL_WORDS
        if len(group.words) != length:
            raise ValueError(f"lane {self.lane}: group of {len(group.words)} words, expected {length}")

        settings = self.settings
        samples = [group_samples(group.words, beam) for beam in range(BEAMS)]
        metrics = [metric(energy(samples[beam]), settings.metric_shift) for beam in range(BEAMS)]
        history = self.history[j] if self.valid[j] else [0] * BEAMS
        keys = [metrics[beam] + history[beam] for beam in range(BEAMS)]
        chosen = select(keys)

        self.history[j] = [smooth(history[beam], metrics[beam], settings.history_shift) for beam in range(BEAMS)]
        self.valid[j] = True

        mask = sum(1 << beam for beam in chosen)
        payload = b"".join(compress_beam(samples[beam], group.short) for beam in chosen)
        g = 8 * j + self.lane
        return [header(settings.timing, g, group.short), mask] + payload_words(payload)

    def run(self, groups):
        sections = []
        for group in groups:
            section = self.take(group)
            if section is not None:
                sections.append(section)
        return sections


# spine

class ControlDecode:
    def __init__(self):
        self.timing = None
        self.previous = None
        self.metric_shift = Settings.metric_shift
        self.history_shift = Settings.history_shift
        self.history_clear = False
        self.first_word = True

    def word(self, data, last):
        if self.first_word:
            kind = field(data, 56, 8)
            if kind == TIMING:
                timing = Timing(field(data, 16, 8), field(data, 12, 4), field(data, 6, 6), field(data, 0, 6))
                if timing.in_range():
                    self.timing = timing
            elif kind == CONFIG:
                self.metric_shift = field(data, 0, 5)
                self.history_shift = field(data, 8, 4)
                self.history_clear = self.history_clear or bool(field(data, 16, 1))
        self.first_word = last

    def symbol_start(self):
        if self.timing is not None:
            timing = self.timing
        elif self.previous is None:
            timing = Timing()
        else:
            timing = self.previous.advanced()
        entry = Settings(timing, self.metric_shift, self.history_shift, self.history_clear)
        self.previous = timing
        self.timing = None
        self.history_clear = False
        return entry


class LanePipe:
    def __init__(self, lane, entries, decode=None):
        self.lane = lane
        self.entries = entries
        self.decode = decode
        self.started = False
        self.taken = 0
        self.index = 0
        self.words = []
        self.symbol_start = False
        self.settings = None
        self.groups = []

    def take(self, word):
        if word.control:
            if self.words:
                raise ValueError(f"lane {self.lane}: control word inside a group")
            if self.decode is not None:
                self.decode.word(word.data, word.last)
            return

        if word.symbol_start:
            if self.words:
                raise ValueError(f"lane {self.lane}: symbol start inside a group")
            if self.decode is not None:
                self.entries.append(self.decode.symbol_start())
            if self.taken >= len(self.entries):
                raise ValueError(f"lane {self.lane}: symbol {self.taken} has no table entry")
            self.settings = self.entries[self.taken]
            self.taken += 1
            self.started = True
            self.index = 0
            self.symbol_start = True
        elif not self.started:
            return

        self.words.append(word.data)
        if word.last:
            g = 8 * self.index + self.lane
            group = Group(self.words, self.symbol_start, g in SHORT_GROUPS)
            if self.symbol_start:
                group.settings = self.settings
            self.groups.append(group)
            self.words = []
            self.symbol_start = False
            self.index += 1


class Top:
    def __init__(self):
        self.decode = ControlDecode()
        self.entries = []
        self.slices = [Slice(lane) for lane in range(LANES)]

    def run(self, lanes):
        sections = []
        for lane in range(LANES):
            decode = self.decode if lane == 0 else None
            pipe = LanePipe(lane, self.entries, decode)
            for word in lanes[lane]:
                pipe.take(word)
            if pipe.words:
                raise ValueError(f"lane {lane}: stream ends inside a group")
            sections.append(self.slices[lane].run(pipe.groups))
        return sections
