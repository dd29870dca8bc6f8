#!/usr/bin/env python3
# Brixham-HPF test case generator

import argparse
import random
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hpf_model as model  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent


# Histograms

def make_histogram(rng, peak, amplitude, background, spread=True):
    bins = [rng.randint(0, background) for _ in range(model.BINS)]
    if amplitude == 0:
        return tuple(bins)
    if spread:
        for neighbor in (peak - 1, peak + 1):
            if 0 <= neighbor < model.BINS:
                bins[neighbor] = max(bins[neighbor], amplitude * rng.randint(15, 55) // 100)
    bins[peak] = amplitude
    return tuple(bins)


def random_amplitude(rng, background):
    low = background + 40
    return min(model.COUNT_MAX, int(low * (model.COUNT_MAX / low) ** rng.random()))


class Scene:
    """Two surfaces at different ranges, split by a sloped edge, seen through per-pixel zoom windows."""

    def __init__(self, rng, width, height, base=1200):
        self.width = width
        self.height = height
        self.near = base + rng.randint(0, 20)
        self.far = self.near + rng.randint(18, 60)
        self.slope = rng.uniform(-1.5, 1.5)
        self.cut = rng.uniform(0.3, 0.7) * width
        self.tilt = rng.uniform(-0.4, 0.4)

    def pixels(self, rng, frame_number=0):
        pixels = []
        for y in range(self.height):
            for x in range(self.width):
                surface = self.near if x + self.slope * y < self.cut + frame_number else self.far
                distance = int(surface + self.tilt * x) + rng.randint(-3, 3)
                pixels.append(self.pixel(rng, distance))
        return pixels

    @staticmethod
    def pixel(rng, distance):
        background = rng.randint(0, 300)
        draw = rng.random()
        if draw < 0.03:
            return make_histogram(rng, 0, 0, rng.randint(0, 3)), max(0, distance - 16)
        peak = rng.randint(0, 31) if draw < 0.18 else 16 + rng.randint(-8, 8)
        amplitude = model.COUNT_MAX if draw > 0.94 else random_amplitude(rng, background)
        bins = list(make_histogram(rng, peak, amplitude, background))

        # tie two maxima now and then, so the peak is the lower index
        if 0.90 < draw <= 0.94:
            other = peak + rng.choice((-5, -3, 2, 4))
            if 0 <= other < model.BINS:
                bins[other] = amplitude
        return tuple(bins), max(0, min(4095, distance - peak))


def weight_table(rng, zeros=0.3, center=16):
    weights = [0] * 32
    weights[0] = center
    for index in range(1, 32):
        if index == 16:
            weights[index] = rng.randint(0, 31)
        elif rng.random() < zeros:
            weights[index] = 0
        else:
            weights[index] = rng.choice((4, 8, 12, 16, 20, 24, 31, rng.randint(1, 31)))
    return tuple(weights)


def median_threshold(settings, pixels, companion=None):
    values = []
    for frame_pixels, frame_companion in zip(pixels, companion or [None] * len(pixels)):
        frame = model.SensorFrame(replace(settings, threshold=0), 0, frame_pixels)
        values += [model.decode_result(word)["value"] for word in model.pool_frame(frame, frame_companion)]
    values.sort()
    return values[len(values) // 2]


# Case assembly

class Case:
    def __init__(self, name):
        self.name = name
        self.sen = []
        self.prv = []
        self.writes = []
        self.settings = None
        self.expected_frames = None

    def frame_index(self):
        return sum(1 for beat in self.sen if beat.sof)

    def configure(self, settings):
        index = self.frame_index()
        new = model.settings_writes(settings)
        if self.settings is None:
            changed = new
        else:
            old = dict(model.settings_writes(self.settings))
            changed = [(address, data) for address, data in new if old[address] != data]
        self.writes += [(index, address, data) for address, data in changed]
        self.settings = settings

    def frame(self, settings, tag, pixels):
        self.configure(settings)
        self.sen += model.frame_beats(tag, pixels)

    def companion(self, tag, pixels):
        self.prv += model.frame_beats(tag, pixels)


class Coverage:
    """Counts gate edges and source outcomes through the model's observer."""

    def __init__(self):
        self.counts = Counter()
        self.results = 0

    def __call__(self, frame, x, y, center, traces, word):
        self.results += 1
        fields = model.decode_result(word)
        self.counts["detected"] += fields["detected"]
        self.counts["saturated"] += fields["saturated"]
        for trace in traces:
            if not trace.present:
                continue
            group = "prv" if trace.number == model.PREVIOUS_SOURCE else "nbr"
            if trace.number == 0:
                continue
            shift_in = abs(trace.shift) <= model.GATE_LIMIT
            distance_in = abs(trace.distance) <= model.GATE_LIMIT
            if abs(trace.shift) in (15, 16) and distance_in:
                self.counts[f"{group} shift {trace.shift:+d}"] += 1
            if abs(trace.distance) in (15, 16) and shift_in:
                self.counts[f"{group} dist {trace.distance:+d}"] += 1
            if not shift_in:
                self.counts["gated by shift"] += 1
            elif not distance_in:
                self.counts["gated by distance"] += 1
            elif trace.weight == 0:
                self.counts["zero weight"] += 1

    def edges(self, group):
        return [f"{group} {kind} {value:+d}" for kind in ("shift", "dist") for value in (15, -15, 16, -16)]


# Cases

def case_basic():
    rng = random.Random(1101)
    case = Case("basic")
    scene = Scene(rng, 16, 6)
    frames = [scene.pixels(rng, number) for number in range(3)]
    settings = model.Settings(16, 6, False, weight_table(rng), 0)
    settings = replace(settings, threshold=median_threshold(settings, frames))
    for tag, pixels in enumerate(frames):
        case.frame(settings, tag, pixels)
    return case


def edge_pixel(rng):
    peak = rng.choice((0, 1, 8, 15, 16, 16, 17, 23, 30, 31))
    offset = 1000 + rng.choice((0, 0, 0, 1, -1, 15, -15, 16, -16, 31, -31))
    background = rng.randint(0, 200)
    amplitude = rng.choice((model.COUNT_MAX, random_amplitude(rng, background)))
    return make_histogram(rng, peak, amplitude, background), offset


def edge_companion(rng, pixels):
    """Previous-frame pixels whose shift or distance to the center sits on the gate edges."""
    companion = []
    for bins, offset in pixels:
        center = model.histogram_record(bins, offset)
        shift = rng.choice((15, -15, 16, -16, 0, rng.randint(-3, 3)))
        distance = rng.choice((15, -15, 16, -16, rng.randint(-3, 3)))
        if rng.random() < 0.5:
            shift, distance = distance, shift
        if not 0 <= center.peak + shift < model.BINS:
            shift = -shift
        peak = center.peak + shift
        background = rng.randint(0, 200)
        histogram = make_histogram(rng, peak, random_amplitude(rng, background), background)
        companion.append((histogram, center.offset + center.peak + distance - peak))
    return companion


def case_temporal():
    rng = random.Random(2202)
    case = Case("temporal")
    width, height = 12, 5
    frames = [[edge_pixel(rng) for _ in range(width * height)] for _ in range(4)]
    companions = [edge_companion(rng, pixels) for pixels in frames]
    weights = tuple(rng.randint(4, 31) for _ in range(32))
    settings = model.Settings(width, height, True, weights, 0)
    settings = replace(settings, threshold=median_threshold(settings, frames, companions))
    for number, (pixels, companion) in enumerate(zip(frames, companions)):
        case.frame(settings, 5 + number, pixels)
        case.companion(5 + number, companion)
    return case


def case_workload():
    rng = random.Random(3303)
    case = Case("workload")
    width, height = 40, 8
    scene = Scene(rng, width, height)
    series = [scene.pixels(rng, number) for number in range(5)]
    weights = weight_table(rng, zeros=0.1, center=16)
    settings = model.Settings(width, height, True, weights, 0)
    settings = replace(settings, threshold=median_threshold(settings, series[1:], series[:-1]))
    for number in range(4):
        case.frame(settings, number, series[number + 1])
        case.companion(number, series[number])
    return case


def case_heights():
    rng = random.Random(4404)
    case = Case("heights")
    sizes = [(160, 3), (3, 4), (3, 4), (3, 4), (3, 5), (3, 5), (3, 5), (160, 4), (160, 4), (160, 5), (3, 121),
             (3, 121), (3, 4)]
    weights = weight_table(rng, zeros=0.2)
    frames = [Scene(rng, width, height).pixels(rng) for width, height in sizes]
    threshold = 0
    for (width, height), pixels in zip(sizes[:2], frames[:2]):
        threshold = max(threshold, median_threshold(model.Settings(width, height, False, weights), [pixels]))
    for tag, ((width, height), pixels) in enumerate(zip(sizes, frames)):
        case.frame(model.Settings(width, height, False, weights, threshold), tag % 16, pixels)
    return case


def case_settings():
    rng = random.Random(5505)
    case = Case("settings")
    plan = [
        (10, 4, True, weight_table(rng, zeros=0.2)),
        (8, 5, True, weight_table(rng, zeros=0.4, center=31)),
        (8, 5, False, weight_table(rng, zeros=0.2, center=0)),
        (12, 3, True, None),
        (12, 3, True, None),
        (6, 6, False, weight_table(rng, zeros=0.6, center=8)),
    ]
    frames = []
    for number, (width, height, temporal, weights) in enumerate(plan):
        if weights is None:
            weights = frames[0][0].weights if number == 3 else (7,) + frames[-1][0].weights[1:]
        scene = Scene(rng, width, height)
        pixels = scene.pixels(rng)
        companion = scene.pixels(rng, 1) if temporal else None
        settings = model.Settings(width, height, temporal, weights, 0)
        threshold = median_threshold(settings, [pixels], [companion])
        threshold = {2: model.SUM_MAX + 1, 3: 0}.get(number, threshold)
        frames.append((replace(settings, threshold=threshold), pixels, companion))

    # make sure every frame's results depend on its own weights and threshold
    for number in range(1, len(frames)):
        settings, pixels, companion = frames[number]
        own = model.pool_frame(model.SensorFrame(settings, 0, pixels), companion)
        for other in (frames[number - 1][0], frames[(number + 1) % len(frames)][0]):
            borrowed = replace(settings, weights=other.weights, threshold=other.threshold)
            if model.pool_frame(model.SensorFrame(borrowed, 0, pixels), companion) == own:
                raise SystemExit(f"settings: frame {number} does not depend on its own settings")

    for tag, (settings, pixels, companion) in enumerate(frames):
        case.frame(settings, tag, pixels)
        if companion is not None:
            case.companion(tag, companion)
    return case


def case_pairing():
    rng = random.Random(6606)
    case = Case("pairing")
    width, height = 6, 4
    weights = weight_table(rng, zeros=0.1)

    def pixels():
        return Scene(rng, width, height).pixels(rng)

    def companion(tag, size=(width, height)):
        case.companion(tag, Scene(rng, *size).pixels(rng))

    threshold = median_threshold(model.Settings(width, height, False, weights), [pixels() for _ in range(3)])

    def frame(tag, temporal=True):
        case.frame(model.Settings(width, height, temporal, weights, threshold), tag, pixels())

    # two older companions, the second of another size, before the frame's own
    companion(11)
    companion(12, (5, 3))
    companion(13)
    frame(13)

    # newer companion: frame 14 runs without temporal pooling, 15 takes it
    companion(15)
    frame(14)
    frame(15)

    # stale companion of a temporal-off frame, discarded by the next temporal frame
    companion(0)
    frame(0, temporal=False)
    companion(1)
    frame(1)

    # d = 8 counts as older, d = 7 as newer, and the number wraps past 15
    companion(10)
    companion(2)
    frame(2)
    companion(10)
    frame(3)
    frame(10)
    companion(11)
    frame(11)
    case.expected_frames = [(13, True), (14, False), (15, True), (0, False), (1, True), (2, True), (3, False),
                            (10, True), (11, True)]
    return case


def case_resync():
    rng = random.Random(7707)
    case = Case("resync")
    width, height = 6, 3
    scenes = [Scene(rng, width, height).pixels(rng) for _ in range(9)]
    settings = model.Settings(width, height, True, weight_table(rng, zeros=0.1), 0)
    settings = replace(settings, threshold=median_threshold(settings, scenes))
    case.configure(settings)
    sensor = [model.frame_beats(tag, pixels) for tag, pixels in enumerate(scenes)]

    def sof_at(stream, position):
        stream[position] = stream[position]._replace(sof=True)

    # sensor: a fragment before the first sof, frame 0 intact
    case.sen += sensor[8][-10:]
    case.sen += sensor[0]

    # frame 2 restarts inside frame 1, and its sof is ignored
    case.sen += sensor[1][:5 * model.BEATS]
    case.sen += sensor[2]

    # frame 3 with a sof on beat 3 of pixel 7
    glitch = list(sensor[3])
    sof_at(glitch, 7 * model.BEATS + 3)
    case.sen += glitch

    # frame 4 loses its sof and is dropped
    lost = list(sensor[4])
    lost[0] = lost[0]._replace(sof=False)
    case.sen += lost
    case.sen += sensor[5]

    # frame 6 carries its sof on beat 2, so it is taken two beats late
    late = list(sensor[6])
    late[0] = late[0]._replace(sof=False)
    sof_at(late, 2)
    case.sen += late
    case.sen += sensor[7]
    case.sen += sensor[8]

    # previous-frame stream: a fragment, then companions 0 to 8 with faults
    companions = [model.frame_beats(tag, Scene(rng, width, height).pixels(rng)) for tag in range(9)]
    case.prv += companions[5][3:6]
    for tag, stream in enumerate(companions):
        stream = list(stream)
        if tag == 1:
            sof_at(stream, 3 * model.BEATS + 4)
        if tag == 3:
            stream[0] = stream[0]._replace(sof=False)
        if tag == 6:
            stream = stream[:12 * model.BEATS]
        case.prv += stream
    case.expected_frames = [(0, True), (1, True), (3, False), (5, True), (6, True), (8, True)]
    return case


def case_reset():
    rng = random.Random(8808)
    case = Case("reset")
    width, height = 6, 4
    scene = Scene(rng, width, height)
    series = [scene.pixels(rng, number) for number in range(6)]
    settings = model.Settings(width, height, True, weight_table(rng, zeros=0.15), 0)
    settings = replace(settings, threshold=median_threshold(settings, series[1:], series[:-1]))
    for number in range(5):
        case.companion(number, series[number])
        case.frame(settings, number, series[number + 1])
    return case


def case_extremes():
    rng = random.Random(9909)
    case = Case("extremes")
    full = (model.COUNT_MAX,) * model.BINS
    top = tuple(model.COUNT_MAX if i == 31 else 0 for i in range(model.BINS))
    empty = (0,) * model.BINS
    strongest = model.Settings(3, 3, True, (31,) * 32, model.SUM_MAX)

    # every source saturated in every bin: the center sum reaches its maximum
    case.frame(strongest, 0, [(full, 2000)] * 9)
    case.companion(0, [(full, 2000)] * 9)

    # peak in the last bin at the largest offset, threshold out of reach
    case.frame(replace(strongest, temporal=False, threshold=(1 << 23) - 1), 1, [(top, 4095)] * 9)

    # all weights zero with threshold zero
    pixels = Scene(rng, 3, 3).pixels(rng)
    case.frame(model.Settings(3, 3, False, (0,) * 32, 0), 2, pixels)

    # empty histograms at offset zero
    case.frame(model.Settings(3, 3, False, (16,) * 32, 1), 3, [(empty, 0)] * 9)

    # alternating far peaks and offsets, all gated apart from the center
    alternating = [(top, 0) if (x + y) % 2 else (full[:1] + (0,) * 31, 4095) for y in range(3) for x in range(4)]
    case.frame(model.Settings(4, 3, True, (31,) * 32, 0), 4, alternating)
    case.companion(4, [(top, 4095)] * 12)
    return case


def case_mixed():
    rng = random.Random(10010)
    case = Case("mixed")
    previous = {}
    for tag in range(14):
        width, height = rng.randint(3, 40), rng.randint(3, 10)
        while width * height > 320:
            height -= 1
        temporal = rng.random() < 0.6
        scene = Scene(rng, width, height, base=rng.randint(0, 4000))
        pixels = scene.pixels(rng)
        settings = model.Settings(width, height, temporal, weight_table(rng, zeros=rng.uniform(0, 0.5),
                                                                        center=rng.randint(0, 31)), 0)
        companion = None
        if temporal:
            companion = previous.get((width, height)) or scene.pixels(rng, 1)
            case.companion(tag % 16, companion)
        threshold = median_threshold(settings, [pixels], [companion])
        threshold = max(0, threshold + rng.randint(-threshold // 4, threshold // 4))
        case.frame(replace(settings, threshold=threshold), tag % 16, pixels)
        previous[(width, height)] = pixels
    return case


CASES = {
    "basic": case_basic,
    "temporal": case_temporal,
    "workload": case_workload,
    "heights": case_heights,
    "settings": case_settings,
    "pairing": case_pairing,
    "resync": case_resync,
    "reset": case_reset,
    "extremes": case_extremes,
    "mixed": case_mixed,
}

EDGE_CASES = ("temporal",)


# Output

def write_case(case, out):
    directory = out / case.name
    directory.mkdir(parents=True, exist_ok=True)
    coverage = Coverage()
    outcome = model.simulate(case.sen, case.prv, model.settings_from_writes(case.writes), coverage)

    # check the frames and pairings that the case was built for
    if case.expected_frames is not None:
        taken = [(frame.tag, companion is not None) for frame, companion in zip(outcome.frames, outcome.companions)]
        if taken != case.expected_frames:
            raise SystemExit(f"{case.name}: frames taken {taken}, expected {case.expected_frames}")

    # every beat must be taken, and a write for frame n > 0 needs every sof to start a frame
    if outcome.prv_left:
        raise SystemExit(f"{case.name}: {outcome.prv_left} previous-frame beats are never taken")
    sofs = sum(1 for beat in case.sen if beat.sof)
    if any(index > 0 for index, _, _ in case.writes) and sofs != len(outcome.frames):
        raise SystemExit(f"{case.name}: writes for later frames with {sofs} sof beats and {len(outcome.frames)} frames")

    # write the four files, then read them back through the model
    model.write_stream_hex(directory / "sen.hex", case.sen)
    model.write_stream_hex(directory / "prv.hex", case.prv)
    model.write_results_hex(directory / "res.hex", outcome.results)
    model.write_cfg_hex(directory / "cfg.hex", case.writes)
    if model.run_case_dir(directory).results != outcome.results:
        raise SystemExit(f"{case.name}: results differ after reading the files back")
    return outcome, coverage


def main():
    parser = argparse.ArgumentParser(description="Write the Brixham-HPF test cases.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    print(f"{'case':<10} {'frames':>6} {'pixels':>7} {'sen':>6} {'prv':>6} {'results':>7} {'cfg':>4} "
          f"{'detected':>8} {'sen_err':>7} {'prv_err':>7}")
    total = 0
    for name in arguments.cases:
        case = CASES[name]()
        outcome, coverage = write_case(case, arguments.out)
        pixels = len(outcome.results)
        total += pixels
        temporal = sum(1 for companion in outcome.companions if companion is not None)
        print(f"{name:<10} {len(outcome.frames):>6} {pixels:>7} {len(case.sen):>6} {len(case.prv):>6} "
              f"{len(outcome.results):>7} {len(case.writes):>4} {coverage.counts['detected']:>8} "
              f"{int(outcome.sen_sync_error):>7} {int(outcome.prv_sync_error):>7}")
        gated = ", ".join(f"{key} {coverage.counts[key]}"
                          for key in ("gated by shift", "gated by distance", "zero weight", "saturated"))
        print(f"           {temporal} of {len(outcome.frames)} frames with a companion, {gated}")

        # check that the gate edges were reached
        if name in EDGE_CASES:
            for group in ("nbr", "prv"):
                hits = {key: coverage.counts[key] for key in coverage.edges(group)}
                print("           " + ", ".join(f"{key} {count}" for key, count in hits.items()))
                missing = [key for key, count in hits.items() if count == 0]
                if missing:
                    raise SystemExit(f"{name}: gate edges not reached: {', '.join(missing)}")

        if pixels > 15000:
            raise SystemExit(f"{name}: {pixels} pixels is over the 15,000 budget of one case")
    print(f"total {total} pixels in {len(arguments.cases)} cases, written to {arguments.out}")
    if total > 60000:
        raise SystemExit("total is over the 60,000 pixel budget")


if __name__ == "__main__":
    main()
