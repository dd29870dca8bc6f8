# Brixham-HPF reference model

from collections import namedtuple
from dataclasses import dataclass, field
from pathlib import Path

BINS = 32
COUNT_BITS = 14
COUNT_MAX = (1 << COUNT_BITS) - 1
BEATS = 7
BEAT_BITS = 64
TAG_MODULUS = 16
GATE_LIMIT = 15
WEIGHT_MAX = 31
SUM_BITS = 23
SUM_MAX = 10 * COUNT_MAX * WEIGHT_MAX

# register map
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_FRAME_SIZE = 0x00C
ADDR_THRESHOLD = 0x010
ADDR_FRAME_COUNT = 0x014
ADDR_WEIGHT = 0x020
WEIGHT_REGISTERS = 8

WIDTH_RANGE = range(3, 161)
HEIGHT_RANGE = range(3, 4096)

# source order: center, eight neighbors in raster order, then the previous frame
NEIGHBORS = ((0, 0), (-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))
PREVIOUS_SOURCE = 9

Record = namedtuple("Record", "bins offset peak count total background hclass saturated")
Beat = namedtuple("Beat", "data offset frame sof")
SourceTrace = namedtuple("SourceTrace", "number present shift distance weight_index weight effective")


class ModelError(Exception):
    pass


# Histogram record

def leading_log(value):
    u = value + 1
    m = u.bit_length() - 1
    b = (u >> (m - 1)) & 1 if m > 0 else 0
    return 2 * m + b


def histogram_record(bins, offset):
    if len(bins) != BINS:
        raise ModelError(f"histogram has {len(bins)} bins")
    count = max(bins)
    peak = bins.index(count)
    total = sum(bins)
    background = (total - count) >> 5
    if count <= background:
        hclass = 0
    else:
        hclass = min(15, leading_log(count) - leading_log(background))
    saturated = COUNT_MAX in bins
    return Record(tuple(bins), offset, peak, count, total, background, hclass, saturated)


def shifted(bins, shift):
    return [bins[j + shift] if 0 <= j + shift < BINS else 0 for j in range(BINS)]


def detect(sums):
    value = max(sums)
    return sums.index(value), value


# Settings and registers

@dataclass(frozen=True)
class Settings:
    width: int = 160
    height: int = 120
    temporal: bool = False
    weights: tuple = (16,) * 32
    threshold: int = 0


class Registers:
    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = False
        self.temporal = False
        self.width = 160
        self.height = 120
        self.threshold = 0
        self.weights = [16] * 32

    def write(self, address, data):
        """Apply one 32-bit write; return False where the block answers ERROR."""
        if address & 3 or address > ADDR_WEIGHT + 4 * (WEIGHT_REGISTERS - 1):
            return False
        if address in (ADDR_ID, ADDR_FRAME_COUNT, ADDR_STATUS):
            return True
        if address == ADDR_CTRL:
            self.enable = bool(data & 1)
            self.temporal = bool(data & 2)
            return True
        if address == ADDR_FRAME_SIZE:
            width = data & 0xFF
            height = (data >> 16) & 0xFFF
            if width not in WIDTH_RANGE or height not in HEIGHT_RANGE:
                return False
            self.width, self.height = width, height
            return True
        if address == ADDR_THRESHOLD:
            self.threshold = data & ((1 << SUM_BITS) - 1)
            return True
        if address >= ADDR_WEIGHT:
            base = 4 * ((address - ADDR_WEIGHT) >> 2)
            for n in range(4):
                self.weights[base + n] = (data >> (8 * n)) & 0x1F
            return True
        return False

    def settings(self):
        return Settings(self.width, self.height, self.temporal, tuple(self.weights), self.threshold)


def settings_writes(settings, enable=True):
    """Register writes that set every field of settings, CTRL last so that ENABLE opens the streams."""
    writes = [(ADDR_FRAME_SIZE, (settings.height << 16) | settings.width),
              (ADDR_THRESHOLD, settings.threshold)]
    for j in range(WEIGHT_REGISTERS):
        word = 0
        for n in range(4):
            word |= settings.weights[4 * j + n] << (8 * n)
        writes.append((ADDR_WEIGHT + 4 * j, word))
    writes.append((ADDR_CTRL, int(enable) | (int(settings.temporal) << 1)))
    return writes


def settings_from_writes(writes):
    """Return settings_for(n), the register state after every write (n', address, data) with n' <= n."""
    ordered = sorted(writes, key=lambda write: write[0])
    cache = {}

    def settings_for(index):
        if index not in cache:
            registers = Registers()
            for frame_index, address, data in ordered:
                if frame_index > index:
                    break
                registers.write(address, data)
            if not registers.enable:
                raise ModelError(f"frame {index} starts with ENABLE low")
            cache[index] = registers.settings()
        return cache[index]

    return settings_for


# Frames

@dataclass
class SensorFrame:
    settings: Settings
    tag: int
    pixels: list
    sof_index: int = 0


@dataclass
class CompanionFrame:
    tag: int
    pixels: list


@dataclass
class Outcome:
    results: list
    frames: list
    companions: list
    sen_sync_error: bool
    prv_sync_error: bool
    frame_results: list = field(default_factory=list)
    prv_left: int = 0


# Beats

def histogram_beats(bins, offset, tag, sof):
    word = 0
    for i, count in enumerate(bins):
        word |= count << (COUNT_BITS * i)
    mask = (1 << BEAT_BITS) - 1
    return [Beat((word >> (BEAT_BITS * k)) & mask, offset, tag, sof and k == 0) for k in range(BEATS)]


def frame_beats(tag, pixels):
    beats = []
    for index, (bins, offset) in enumerate(pixels):
        beats += histogram_beats(bins, offset, tag, index == 0)
    return beats


def beats_pixels(beats):
    pixels = []
    for start in range(0, len(beats), BEATS):
        group = beats[start:start + BEATS]
        word = 0
        for k, beat in enumerate(group):
            word |= beat.data << (BEAT_BITS * k)
        bins = tuple((word >> (COUNT_BITS * i)) & COUNT_MAX for i in range(BINS))
        pixels.append((bins, group[0].offset))
    return pixels


# Ingests

def ingest_sensor(beats, settings_for):
    """Assemble frames the way the sensor ingest counts them, starting from reset."""
    frames = []
    error = False
    sof_index = -1
    current = None
    taken = []
    for beat in beats:
        if beat.sof:
            sof_index += 1

        # discard until sof at a frame boundary
        if current is None:
            if not beat.sof:
                error = True
                continue
            settings = settings_for(sof_index)
            current = SensorFrame(settings, beat.frame, [], sof_index)
            taken = []
        elif beat.sof:
            error = True

        taken.append(beat)
        if len(taken) == current.settings.width * current.settings.height * BEATS:
            current.pixels = beats_pixels(taken)
            frames.append(current)
            current = None

    if current is not None:
        raise ModelError(f"sensor stream ends inside frame {current.tag}")
    return frames, error


def pair_companions(frames, beats):
    """Walk the frame descriptors in order and return each frame's companion pixels, or None, and the
    number of previous-frame beats consumed."""
    companions = []
    error = False
    position = 0
    for frame in frames:
        if not frame.settings.temporal:
            companions.append(None)
            continue

        companion = None
        while True:
            # skip to the next sof
            while position < len(beats) and not beats[position].sof:
                position += 1
                error = True
            if position == len(beats):
                raise ModelError(f"frame {frame.tag} waits for a previous-frame sof that never comes")

            distance = (beats[position].frame - frame.tag) % TAG_MODULUS
            if distance == 0:
                count = frame.settings.width * frame.settings.height * BEATS
                taken = beats[position:position + count]
                if len(taken) < count:
                    raise ModelError(f"previous-frame stream ends inside companion {frame.tag}")
                if any(beat.sof for beat in taken[1:]):
                    error = True
                companion = beats_pixels(taken)
                position += count
                break
            if distance >= 8:
                position += 1
                error = True
                continue

            # newer companion: keep the beat for a later frame
            error = True
            break
        companions.append(companion)
    return companions, error, position


# Pooling

def pool_frame(frame, companion=None, observer=None):
    """Return the result words of one frame; companion is None when it runs without temporal pooling."""
    settings = frame.settings
    width, height = settings.width, settings.height
    records = [histogram_record(bins, offset) for bins, offset in frame.pixels]
    previous = None
    if companion is not None:
        previous = [histogram_record(bins, offset) for bins, offset in companion]

    results = []
    for y in range(height):
        for x in range(width):
            center = records[y * width + x]

            # gather the ten sources
            sources = []
            for dx, dy in NEIGHBORS:
                nx, ny = x + dx, y + dy
                inside = 0 <= nx < width and 0 <= ny < height
                sources.append(records[ny * width + nx] if inside else None)
            sources.append(previous[y * width + x] if previous is not None else None)

            # weight, gate and accumulate
            sums = [0] * BINS
            nonzero = 0
            traces = []
            for number, source in enumerate(sources):
                if source is None:
                    traces.append(SourceTrace(number, False, 0, 0, 0, 0, 0))
                    continue
                shift = source.peak - center.peak
                distance = (source.offset + source.peak) - (center.offset + center.peak)
                weight_index = (source.hclass - center.hclass) % 32
                weight = settings.weights[weight_index]
                gate = abs(shift) <= GATE_LIMIT and abs(distance) <= GATE_LIMIT
                effective = weight if gate else 0
                traces.append(SourceTrace(number, True, shift, distance, weight_index, weight, effective))
                if effective == 0:
                    continue
                nonzero += 1
                for j, count in enumerate(shifted(source.bins, shift)):
                    sums[j] += count * effective

            # detect and format
            k, value = detect(sums)
            if value > SUM_MAX:
                raise ModelError("sum exceeds 23 bits")
            word = result_word(
                range_bin=center.offset + k,
                value=value,
                detected=value >= settings.threshold,
                first=(x == 0 and y == 0),
                row_last=(x == width - 1),
                nonzero=nonzero,
                hclass=center.hclass,
                saturated=center.saturated,
            )
            if observer is not None:
                observer(frame, x, y, center, traces, word)
            results.append(word)
    return results


# Result word

RESULT_FIELDS = (
    ("range_bin", 0, 13),
    ("value", 13, 23),
    ("detected", 36, 1),
    ("first", 37, 1),
    ("row_last", 38, 1),
    ("nonzero", 39, 4),
    ("hclass", 43, 4),
    ("saturated", 47, 1),
)


def result_word(**fields):
    word = 0
    for name, low, bits in RESULT_FIELDS:
        value = int(fields[name])
        if value >> bits:
            raise ModelError(f"result field {name} = {value} does not fit {bits} bits")
        word |= value << low
    return word


def decode_result(word):
    return {name: (word >> low) & ((1 << bits) - 1) for name, low, bits in RESULT_FIELDS}


# Whole runs

def simulate(sen_beats, prv_beats, settings_for, observer=None):
    """Run both streams from reset with settings_for(n) giving the settings of the frame started by sof n."""
    frames, sen_error = ingest_sensor(sen_beats, settings_for)
    companions, prv_error, consumed = pair_companions(frames, prv_beats)
    frame_results = [pool_frame(frame, companion, observer) for frame, companion in zip(frames, companions)]
    results = [word for words in frame_results for word in words]
    return Outcome(results, frames, companions, sen_error, prv_error, frame_results, len(prv_beats) - consumed)


def run_frames(frames, companions, observer=None):
    """Return the result words of sensor frames and a previous-frame stream given as whole frames.

    frames is a list of SensorFrame (settings, tag, pixels as (bins, offset) in raster order), and
    companions a list of CompanionFrame (tag, pixels) in stream order.
    """
    sen_beats = []
    for frame in frames:
        sen_beats += frame_beats(frame.tag, frame.pixels)
    prv_beats = []
    for companion in companions:
        prv_beats += frame_beats(companion.tag, companion.pixels)
    return simulate(sen_beats, prv_beats, lambda index: frames[index].settings, observer).results


# Case files

STREAM_END = 1 << 95
WORD_END = 1 << 63


def encode_beat(beat):
    return beat.data | (beat.offset << 64) | ((beat.frame % TAG_MODULUS) << 76) | (int(beat.sof) << 80)


def decode_beat(word):
    return Beat(word & ((1 << 64) - 1), (word >> 64) & 0xFFF, (word >> 76) & 0xF, bool((word >> 80) & 1))


def write_stream_hex(path, beats):
    lines = [f"{encode_beat(beat):024x}" for beat in beats]
    lines.append(f"{STREAM_END:024x}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_results_hex(path, results):
    lines = [f"{word:016x}" for word in results]
    lines.append(f"{WORD_END:016x}")
    Path(path).write_text("\n".join(lines) + "\n")


def write_cfg_hex(path, writes):
    lines = [f"{(index << 44) | (address << 32) | data:016x}" for index, address, data in writes]
    lines.append(f"{WORD_END:016x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_words(path, end):
    words = []
    for line in Path(path).read_text().split():
        word = int(line, 16)
        if word & end:
            return words
        words.append(word)
    raise ModelError(f"{path} has no terminator")


def run_case_dir(directory):
    """Rerun the model from a case's own sen.hex, prv.hex and cfg.hex."""
    directory = Path(directory)
    sen_beats = [decode_beat(word) for word in read_words(directory / "sen.hex", STREAM_END)]
    prv_beats = [decode_beat(word) for word in read_words(directory / "prv.hex", STREAM_END)]
    writes = [((word >> 44) & 0xFFFF, (word >> 32) & 0xFFF, word & 0xFFFFFFFF)
              for word in read_words(directory / "cfg.hex", WORD_END)]
    return simulate(sen_beats, prv_beats, settings_from_writes(writes))
