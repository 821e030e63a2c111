import re
from dataclasses import dataclass
from pathlib import Path


def read_frac_bits(default=10):
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "tie_pkg.sv"
    try:
        text = package.read_text()
    except OSError:
        return default
    match = re.search(r"FRAC_BITS\s*=\s*(\d+)", text)
    if match is None:
        return default
    return int(match.group(1))


FRAC_BITS = read_frac_bits()

MASK32 = (1 << 32) - 1
SAMPLES_PER_WORD = 8
SAMPLE_BITS = 12
KEPT_PER_WORD = 4
QUIET_WORDS = 1024
MAX_RUN = 31
HISTORY_BITS = 7
HISTORY_MASK = (1 << HISTORY_BITS) - 1
TABLE_ENTRIES = 128
COUNT_FROZEN = 4095
RING_SLOTS = 64
U_MIN = 0x020000
U_MAX = 0xFFFFFF
COUNTER_MAX = MASK32

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_THRESHOLD = 0x008
REG_UNIT_INTERVAL = 0x00C
REG_LOOP_GAIN = 0x010
REG_TIE_LIMIT = 0x014
REG_DDJ_LIMIT = 0x018
REG_TIE_SCALE = 0x01C
REG_RING_CTRL = 0x020
REG_MARK_CTRL = 0x8004

COUNTER_NAMES = (
    "edge_count",
    "lost_words",
    "dropped_crossings",
    "mark_count",
    "clipped_count",
    "long_run_count",
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def interpolate(num, den, frac_bits=FRAC_BITS):
    full = (1 << frac_bits) - 1
    if num >= den:
        return full
    return min(full, (num << frac_bits) // den)


def stamp(word, index, quotient, frac_bits=FRAC_BITS):
    return (((SAMPLES_PER_WORD * word + index) << frac_bits) - quotient) % (1 << (51 + frac_bits))


def loop_time(word, index, quotient, frac_bits=FRAC_BITS):
    return (((SAMPLES_PER_WORD * word + index) << 16) - (quotient << (16 - frac_bits))) & MASK32


def run_length(distance, unit):
    half = unit >> 1
    if distance >= MAX_RUN * unit + half:
        return None
    if distance < unit + half:
        return 1
    return 1 + min(MAX_RUN - 1, (distance - half) // unit)


def shift_history(history, count, run, polarity):
    previous_level = 0 if polarity else 1
    shift = min(run, HISTORY_BITS)
    fill = (1 << shift) - 1 if previous_level else 0
    return ((history << shift) | fill) & HISTORY_MASK, min(count + run, HISTORY_BITS)


def scale_tie(tie_frac, scale):
    if scale == 0:
        rounded = tie_frac
    else:
        rounded = (tie_frac + (1 << (scale - 1))) >> scale
    clipped_value = saturate(rounded, 10)
    return clipped_value, clipped_value != rounded


def ddj_break(count, total, limit, min_count):
    return count > min_count and abs(total) > limit * count


def pack_entry(count, total, squares):
    return (count << 52) | ((total & ((1 << 22) - 1)) << 30) | squares


def unpack_entry(entry):
    return entry >> 52, to_signed(entry >> 30, 22), entry & ((1 << 30) - 1)


@dataclass
class LaneConfig:
    thr_lo: int = 0x700
    thr_hi: int = 0x900
    unit_interval: int = 0x040000
    kp: int = 4
    ki: int = 10
    tie_limit: int = 0x3FFFF
    ddj_limit: int = 0x3FF
    ddj_min_count: int = 0xFFF
    tie_scale: int = 0

    def registers(self, lane):
        base = lane << 12
        return [
            (base | REG_THRESHOLD, (self.thr_hi << 16) | self.thr_lo),
            (base | REG_UNIT_INTERVAL, self.unit_interval),
            (base | REG_LOOP_GAIN, (self.ki << 8) | self.kp),
            (base | REG_TIE_LIMIT, self.tie_limit),
            (base | REG_DDJ_LIMIT, (self.ddj_min_count << 16) | self.ddj_limit),
            (base | REG_TIE_SCALE, self.tie_scale),
        ]


@dataclass
class Crossing:
    word: int
    index: int
    polarity: int
    quotient: int
    quiet: bool


class Detector:
    def __init__(self, thr_lo, thr_hi, frac_bits=FRAC_BITS):
        self.thr_lo = thr_lo
        self.thr_hi = thr_hi
        self.frac_bits = frac_bits
        self.restart()

    def restart(self):
        self.known = False
        self.level = 0
        self.previous = 0
        self.last_crossing_word = None

    def word(self, word, samples):
        found = []
        for index, sample in enumerate(samples):
            previous = self.previous
            self.previous = sample
            if not self.known:
                if sample >= self.thr_hi:
                    self.known = True
                    self.level = 1
                elif sample <= self.thr_lo:
                    self.known = True
                    self.level = 0
                continue
            if self.level == 0 and sample >= self.thr_hi:
                self.level = 1
                found.append((index, 1, interpolate(sample - self.thr_hi, sample - previous, self.frac_bits)))
            elif self.level == 1 and sample <= self.thr_lo:
                self.level = 0
                found.append((index, 0, interpolate(self.thr_lo - sample, previous - sample, self.frac_bits)))

        if not found:
            return [], 0

        # words strictly between the two crossing words
        quiet = (self.last_crossing_word is not None
                 and word - self.last_crossing_word - 1 >= QUIET_WORDS)
        self.last_crossing_word = word
        kept = [Crossing(word, index, polarity, quotient, quiet and position == 0)
                for position, (index, polarity, quotient) in enumerate(found[:KEPT_PER_WORD])]
        return kept, len(found) - len(kept)


class Loop:
    def __init__(self, config):
        self.config = config
        self.arm()

    def arm(self):
        self.position = 0
        self.unit = self.config.unit_interval
        self.error = 0
        self.valid = False
        self.history = 0
        self.history_count = 0

    def step(self, time, polarity, restart=False):
        if restart or not self.valid:
            self.position = time
            self.error = 0
            self.valid = True
            self.history_count = 0
            return {"kind": "restart", "run": 0, "tie": 0, "tie_valid": False}

        distance = (time - self.position) & MASK32
        run = run_length(distance, self.unit)
        if run is None:
            self.position = time
            self.error = 0
            self.history = 0 if polarity else HISTORY_MASK
            self.history_count = HISTORY_BITS
            return {"kind": "long", "run": 0, "tie": 0, "tie_valid": False}

        ideal = (self.position + run * self.unit) & MASK32
        tie = to_signed(time - ideal, 32)
        self.position = (ideal + (self.error >> self.config.kp)) & MASK32
        self.unit = max(U_MIN, min(U_MAX, self.unit + (self.error >> self.config.ki)))
        self.error = tie
        self.history, self.history_count = shift_history(self.history, self.history_count, run, polarity)
        return {"kind": "normal", "run": run, "tie": tie, "tie_valid": True}


class Lane:
    def __init__(self, config, lane=0, frac_bits=FRAC_BITS, word_offset=0, ts_valid=True):
        self.config = config
        self.lane = lane
        self.frac_bits = frac_bits
        self.word_offset = word_offset
        self.ts_valid = ts_valid
        self.detector = Detector(config.thr_lo, config.thr_hi, frac_bits)
        self.loop = Loop(config)
        self.arm()

    def arm(self):
        self.detector.restart()
        self.loop.arm()
        self.word_count = 0
        self.table = [0] * TABLE_ENTRIES
        self.ring = [0] * RING_SLOTS
        self.ring_pointer = 0
        self.ring_writes = 0
        self.ring_frozen = False
        self.tie_clipped = False
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.edges = []
        self.records = []
        self.marks = []
        self.crossings_per_word = {}

    def count(self, name, amount=1):
        self.counters[name] = min(COUNTER_MAX, self.counters[name] + amount)

    def release_ring(self):
        self.ring_frozen = False

    def run(self, words):
        for samples in words:
            self.word(samples)

    def word(self, samples):
        word = self.word_count
        self.word_count += 1
        kept, dropped = self.detector.word(word, samples)
        total = len(kept) + dropped
        self.crossings_per_word[total] = self.crossings_per_word.get(total, 0) + 1
        if dropped:
            self.count("dropped_crossings", dropped)
        for crossing in kept:
            self.edge(crossing)

    def edge(self, crossing):
        frac_bits = self.frac_bits
        config = self.config
        time = loop_time(crossing.word, crossing.index, crossing.quotient, frac_bits)
        timestamp = stamp(crossing.word + self.word_offset, crossing.index, crossing.quotient, frac_bits)
        step = self.loop.step(time, crossing.polarity, crossing.quiet)
        self.count("edge_count")
        if step["kind"] == "long":
            self.count("long_run_count")

        tie_frac = step["tie"] >> (16 - frac_bits)
        tie18 = saturate(tie_frac, 18) if step["tie_valid"] else 0
        pattern = self.loop.history
        tie_mark = step["tie_valid"] and abs(tie18) > config.tie_limit

        # pattern statistics
        eligible = step["tie_valid"] and self.loop.history_count == HISTORY_BITS
        tie10, clipped = scale_tie(tie_frac, config.tie_scale)
        updated = False
        ddj_mark = False
        if eligible:
            count, total, squares = unpack_entry(self.table[pattern])
            if count < COUNT_FROZEN:
                updated = True
                count += 1
                total += tie10
                squares += tie10 * tie10
                self.table[pattern] = pack_entry(count, total, squares)
                ddj_mark = ddj_break(count, total, config.ddj_limit, config.ddj_min_count)
                if clipped:
                    self.count("clipped_count")
                    self.tie_clipped = True

        # edge ring
        mark = tie_mark or ddj_mark
        record = ((crossing.polarity << 63)
                  | (int(step["tie_valid"]) << 62)
                  | (int(self.ts_valid) << 61)
                  | (int(tie_mark) << 60)
                  | (int(ddj_mark) << 59)
                  | (pattern << 52)
                  | ((tie18 & ((1 << 18) - 1)) << 34)
                  | (timestamp & ((1 << 34) - 1)))
        self.records.append(record)
        if not self.ring_frozen:
            self.ring[self.ring_pointer] = record
            self.ring_pointer = (self.ring_pointer + 1) % RING_SLOTS
            self.ring_writes += 1
            if mark:
                self.ring_frozen = True

        # mark beat
        if mark:
            self.count("mark_count")
            beat = ((self.lane << 61)
                    | (int(tie_mark) << 60)
                    | (int(ddj_mark) << 59)
                    | (int(self.ts_valid) << 58)
                    | (crossing.polarity << 57)
                    | (pattern << 50)
                    | ((timestamp >> (frac_bits - 8)) & ((1 << 50) - 1)))
            self.marks.append(beat)

        self.edges.append({
            "word": crossing.word,
            "index": crossing.index,
            "polarity": crossing.polarity,
            "quotient": crossing.quotient,
            "time": time,
            "stamp": timestamp,
            "kind": step["kind"],
            "run": step["run"],
            "tie": step["tie"],
            "tie_valid": step["tie_valid"],
            "tie18": tie18,
            "pattern": pattern,
            "eligible": eligible,
            "updated": updated,
            "tie10": tie10,
            "clipped": clipped,
            "tie_mark": tie_mark,
            "ddj_mark": ddj_mark,
            "unit": self.loop.unit,
        })

    def counter_values(self):
        return [self.counters[name] for name in COUNTER_NAMES]

    def ring_written(self):
        return min(self.ring_writes, RING_SLOTS)

    def status_bits(self):
        return (self.ring_pointer << 8) | (int(self.tie_clipped) << 6) | (int(self.ring_frozen) << 4)
