#!/usr/bin/env python3
# Brixham-HPF model self-checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hpf_model as model  # noqa: E402

failures = 0


def check(name, condition, detail=""):
    global failures
    if condition:
        print(f"ok    {name}")
    else:
        failures += 1
        print(f"FAIL  {name} {detail}")


def flat(level, peak=None, count=0):
    bins = [level] * model.BINS
    if peak is not None:
        bins[peak] = count
    return tuple(bins)


def single(peak, count=1000, level=10):
    return flat(level, peak, count)


def frame_of(histograms, width, height, settings=None, tag=0):
    settings = settings or model.Settings(width, height, False, (16,) * 32, 0)
    return model.SensorFrame(settings, tag, list(histograms))


# L(v) by hand: u = v + 1, leading one at m, bit m-1 below it
expected = {0: 0, 1: 2, 2: 3, 3: 4, 5: 5, 9: 6, 96: 13, 120: 13, 1000: 19, 15871: 27, 16383: 28}
for value, result in expected.items():
    check(f"L({value}) = {result}", model.leading_log(value) == result, f"got {model.leading_log(value)}")

# class by hand: S = 31 x 10 + 1000 = 1310, B = 310 >> 5 = 9, class = L(1000) - L(9) = 19 - 6
record = model.histogram_record(single(7), 100)
check("record of peak 1000 on background 10", (record.peak, record.count, record.total, record.background,
                                              record.hclass) == (7, 1000, 1310, 9, 13), str(record))

# class 0 when P <= B, which needs an empty histogram
record = model.histogram_record(flat(0), 0)
check("empty histogram has class 0 and peak 0", (record.hclass, record.peak) == (0, 0), str(record))

# class 0 with P > B when both round to the same L (120 against 96)
record = model.histogram_record(flat(100, 3, 120), 0)
check("P = 120, B = 96 gives class 0", (record.background, record.hclass) == (96, 0), str(record))

# class clamps at 15 and a full bin marks saturation
record = model.histogram_record(flat(0, 31, model.COUNT_MAX), 0)
check("lone full bin gives class 15, saturated", (record.hclass, record.saturated) == (15, True), str(record))
check("16382 is not saturated", not model.histogram_record(flat(0, 2, 16382), 0).saturated)

# lowest index among equal maxima
bins = list(single(9))
bins[4] = 1000
check("peak tie takes the lower bin", model.histogram_record(tuple(bins), 0).peak == 4)

# shift with zero fill at both ends
ramp = tuple(100 + i for i in range(model.BINS))
check("shift +3 fills the top three bins with 0",
      model.shifted(ramp, 3) == [103 + i for i in range(29)] + [0, 0, 0])
check("shift -2 fills the bottom two bins with 0",
      model.shifted(ramp, -2) == [0, 0] + [100 + i for i in range(30)])
check("shift 0 is the identity", model.shifted(ramp, 0) == list(ramp))

# argmax tie in the pooled sums
check("detector takes the lowest index of equal sums", model.detect([0, 5, 9, 1, 9, 9]) == (2, 9))
twin = list(single(9, 2000))
twin[4] = 2000
pixels = [(tuple(twin), 300)] * 9
center = model.decode_result(model.pool_frame(frame_of(pixels, 3, 3))[4])
check("pooled tie reports offset + lower bin", (center["range_bin"], center["value"]) == (304, 9 * 2000 * 16),
      str(center))

# gate edges: shift and distance at exactly 15 pass, 16 gate
for shift, passes in ((15, True), (-15, True), (16, False), (-16, False)):
    center_peak = 16 if shift < 0 else 0
    histograms = [(single(center_peak), 500)] * 9
    histograms[5] = (single(center_peak + shift), 500 - shift)
    traces = []
    model.pool_frame(frame_of(histograms, 3, 3), observer=lambda *args: traces.append(args))
    source = traces[4][4][5]
    check(f"shift {shift:+d} with distance 0 {'passes' if passes else 'is gated'}",
          (source.shift, source.distance, source.effective > 0) == (shift, 0, passes), str(source))
for distance, passes in ((15, True), (-15, True), (16, False), (-16, False)):
    histograms = [(single(10), 500)] * 9
    histograms[5] = (single(10), 500 + distance)
    traces = []
    model.pool_frame(frame_of(histograms, 3, 3), observer=lambda *args: traces.append(args))
    source = traces[4][4][5]
    check(f"distance {distance:+d} with shift 0 {'passes' if passes else 'is gated'}",
          (source.shift, source.distance, source.effective > 0) == (0, distance, passes), str(source))

# weight index is the class difference mod 32
weights = tuple(range(32))
histograms = [(single(10, 1000), 500)] * 9
histograms[5] = (single(10, 60), 500)
traces = []
settings = model.Settings(3, 3, False, weights, 0)
model.pool_frame(frame_of(histograms, 3, 3, settings), observer=lambda *args: traces.append(args))
low = model.histogram_record(single(10, 60), 0).hclass
high = model.histogram_record(single(10, 1000), 0).hclass
check("weight index of a weaker neighbor wraps below 32",
      traces[4][4][5].weight_index == (low - high) % 32 and traces[4][4][5].weight_index > 16,
      str(traces[4][4][5]))

# largest sum: ten saturated sources at weight 31
full = (model.COUNT_MAX,) * model.BINS
strong = model.Settings(3, 3, True, (31,) * 32, model.SUM_MAX)
words = model.run_frames([model.SensorFrame(strong, 0, [(full, 100)] * 9)],
                         [model.CompanionFrame(0, [(full, 100)] * 9)])
center = model.decode_result(words[4])
check("10 x 16383 x 31 = 5,078,730 fits 23 bits", model.SUM_MAX == 5078730 and model.SUM_MAX < 1 << 23)
check("all-saturated center reaches the maximum and detects at equality",
      (center["value"], center["nonzero"], center["detected"]) == (5078730, 10, 1), str(center))
corner = model.decode_result(words[0])
check("corner has four frame sources and the previous frame",
      (corner["value"], corner["nonzero"], corner["first"]) == (5 * 16383 * 31, 5, 1), str(corner))

# result word layout
word = model.result_word(range_bin=4126, value=5078730, detected=1, first=0, row_last=1, nonzero=10, hclass=15,
                         saturated=1)
check("result word packs every field", word == 4126 | 5078730 << 13 | 1 << 36 | 1 << 38 | 10 << 39 | 15 << 43 | 1 << 47)

# pairing by frame number
size = model.Settings(3, 3, True, (16,) * 32, 0)
off = model.Settings(3, 3, False, (16,) * 32, 0)


def pixels_for(seed):
    return [(single((seed + i) % 20, 900 + 10 * seed), 700 + seed) for i in range(9)]


def pairing(frames, companions):
    sen = []
    for settings, tag in frames:
        sen += model.frame_beats(tag, pixels_for(tag))
    prv = []
    for tag, seed in companions:
        prv += model.frame_beats(tag, pixels_for(seed + 40))
    outcome = model.simulate(sen, prv, lambda index: frames[index][0])
    return [companion and companion[0][1] for companion in outcome.companions], outcome.prv_sync_error


def marker(seed):
    return 740 + seed


taken, error = pairing([(size, 5)], [(4, 4), (5, 5)])
check("older companion (d = 15) is discarded", taken == [marker(5)] and error)
taken, error = pairing([(size, 5)], [(13, 13), (5, 5)])
check("companion at d = 8 counts as older", taken == [marker(5)] and error)
taken, error = pairing([(size, 5), (size, 12)], [(12, 12)])
check("companion at d = 7 is newer: the frame runs without it and the next frame takes it",
      taken == [None, marker(12)] and error)
taken, error = pairing([(size, 15), (size, 0)], [(15, 15), (0, 0)])
check("frame numbers wrap from 15 to 0", taken == [marker(15), marker(0)] and not error)
taken, error = pairing([(off, 3), (size, 4)], [(3, 3), (4, 4)])
check("stale companion of a temporal-off frame is discarded by the next frame", taken == [None, marker(4)] and error)
taken, error = pairing([(off, 3), (off, 4)], [])
check("temporal-off frames need no previous-frame stream", taken == [None, None] and not error)

# resynchronization of the sensor stream
base = model.Settings(3, 3, False, (16,) * 32, 0)
first = model.frame_beats(0, pixels_for(1))
second = model.frame_beats(1, pixels_for(2))
frames, error = model.ingest_sensor(first[10:] + first + second, lambda index: base)
check("beats before the first sof are discarded", [frame.tag for frame in frames] == [0, 1] and error)
glitch = list(first)
glitch[17] = glitch[17]._replace(sof=True)
frames, error = model.ingest_sensor(glitch, lambda index: base)
check("sof on a later beat is ignored", len(frames) == 1 and frames[0].pixels == pixels_for(1) and error)
lost = list(first)
lost[0] = lost[0]._replace(sof=False)
frames, error = model.ingest_sensor(lost + second, lambda index: base)
check("frame without sof on its first beat is dropped", [frame.tag for frame in frames] == [1] and error)
frames, error = model.ingest_sensor(first[:14] + second + second, lambda index: base)
check("sof inside a frame continues that frame and drops the rest of the new one",
      [frame.tag for frame in frames] == [0, 1] and frames[0].pixels[2:] == pixels_for(2)[:7] and error)

# registers
registers = model.Registers()
check("FRAME_SIZE out of range is refused and leaves the register",
      not registers.write(model.ADDR_FRAME_SIZE, 161 | 5 << 16) and (registers.width, registers.height) == (160, 120))
check("unmapped and unaligned addresses are refused",
      not registers.write(0x018, 0) and not registers.write(0x022, 0) and not registers.write(0x040, 0))
table = tuple((7 * i + 3) % 32 for i in range(32))
for address, data in model.settings_writes(model.Settings(40, 8, True, table, 123)):
    registers.write(address, data)
check("settings survive the register encoding",
      registers.settings() == model.Settings(40, 8, True, table, 123) and registers.enable)

# beat encoding
beats = model.histogram_beats(ramp, 4095, 9, True)
check("beat encoding round trip", [model.decode_beat(model.encode_beat(beat)) for beat in beats] == beats)
check("bins straddle beats", model.beats_pixels(beats) == [(ramp, 4095)])

print(f"{failures} failures")
sys.exit(1 if failures else 0)
