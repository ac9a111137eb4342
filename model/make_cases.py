#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys

import trk_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
SIZE = 64


# SCENE

# x, y, sigma, amplitude
BLOBS = [
    (14.0, 12.0, 3.0, 1800.0),
    (47.0, 18.0, 4.0, 1500.0),
    (18.0, 47.0, 3.5, 1600.0),
    (44.0, 44.0, 3.0, 2000.0),
    (30.0, 30.0, 6.0, 900.0),
]


def noise(frame, x, y, amplitude):
    h = (frame * 0x85EBCA77 + y * 0xC2B2AE3D + x * 0x27D4EB2F + 0x165667B1) & 0xFFFFFFFF
    h ^= h >> 15
    h = (h * 0x2C1B3C6D) & 0xFFFFFFFF
    h ^= h >> 12
    h = (h * 0x297A2D39) & 0xFFFFFFFF
    h ^= h >> 15
    return h % (2 * amplitude + 1) - amplitude


def scene(offset_x, offset_y, frame, noise_amplitude=12):
    """The source moved by (offset_x, offset_y) pixels, with noise of its own per frame."""
    image = []
    for y in range(SIZE):
        row = []
        for x in range(SIZE):
            source_x = x - offset_x
            source_y = y - offset_y
            value = 400.0 + 6.0 * source_x + 4.0 * source_y
            for blob_x, blob_y, sigma, amplitude in BLOBS:
                distance = (source_x - blob_x) ** 2 + (source_y - blob_y) ** 2
                value += amplitude * math.exp(-distance / (2 * sigma * sigma))
            value = math.floor(value + 0.5) + noise(frame, x, y, noise_amplitude)
            row.append(max(0, min(model.PIXEL_MASK, value)))
        image.append(row)
    return image


def uniform(value):
    return [[value] * SIZE for _ in range(SIZE)]


def period_16(image):
    """Repeat columns 8 to 23 of every 32-column tile, so each tile row repeats
    after 16 columns."""
    return [[row[32 * (x // 32) + 8 + x % 16] for x in range(SIZE)] for row in image]


def quadrant(image, lane, change):
    """Apply change to every pixel of the tile that lane takes."""
    rows = range(32 * (lane // 2), 32 * (lane // 2) + 32)
    columns = range(32 * (lane % 2), 32 * (lane % 2) + 32)
    result = [list(row) for row in image]
    for y in rows:
        for x in columns:
            result[y][x] = max(0, min(model.PIXEL_MASK, change(result[y][x])))
    return result


def place(image, lane, tile):
    """Replace the tile that lane takes."""
    top, left = 32 * (lane // 2), 32 * (lane % 2)
    result = [list(row) for row in image]
    for r in range(32):
        result[top + r][left:left + 32] = tile[r]
    return result


def flat_tile(value):
    return [[value] * 32 for _ in range(32)]


def faint_pair(offset):
    """Two pixels one count above a 100-count tile, moved by offset columns."""
    tile = flat_tile(100)
    for column in (6, 20):
        tile[21][(column + offset) % 32] += 1
    return tile


def step_tile(step):
    """A 100-count tile whose east half is step counts brighter."""
    return [[100 + (step if x >= 16 else 0) for x in range(32)] for _ in range(32)]


def squares():
    """16x16 squares of 0 and 4095, the largest energy a tile can hold."""
    return [[4095 * ((x // 16 + y // 16) % 2) for x in range(32)] for y in range(32)]


def stripes(low, high, offset=0):
    """Columns of low and high counts in turn, moved by offset columns."""
    return [[high if (x + offset) % 2 == 0 else low for x in range(32)] for _ in range(32)]


def waves(offset_x, offset_y):
    """Cosines of period 4 along both axes, moved by (offset_x, offset_y) pixels."""
    image = []
    for y in range(SIZE):
        row = []
        for x in range(SIZE):
            value = (2048.0 + 1000.0 * math.cos(math.pi * (x - offset_x) / 2)
                     + 1000.0 * math.cos(math.pi * (y - offset_y) / 2))
            row.append(max(0, min(model.PIXEL_MASK, math.floor(value + 0.5))))
        image.append(row)
    return image


def frame_stream(image):
    beats = model.frame_beats(image)
    return [(1 if n == 0 else 0, data) for n, data in enumerate(beats)]


# CASES

class Case:
    def __init__(self, name, gain, freeze):
        self.name = name
        self.gain = gain
        self.freeze = freeze
        self.beats = []
        self.labels = []                 # one per committed frame
        self.results = []
        self.errors = 0
        self.errors_expected = None

    def frame(self, image, label):
        self.beats += frame_stream(image)
        self.labels.append(label)

    def run(self, tracker):
        self.results = tracker.stream(self.beats, self.gain, self.freeze)
        if len(self.results) != len(self.labels):
            raise RuntimeError(f"{self.name}: {len(self.results)} results for {len(self.labels)} frames")
        self.errors = tracker.frame_errors


def workload():
    case = Case("workload", 3, False)
    track = [(0.0, 0.0), (0.6, 0.3), (1.4, -0.2), (2.3, -0.9), (3.1, -1.6),
             (2.5, -2.8), (1.2, -3.3), (-0.4, -2.7), (-1.8, -1.5), (-2.6, 0.4)]
    for n, (x, y) in enumerate(track):
        case.frame(scene(x, y, n), f"source at ({x:+.1f}, {y:+.1f})")
    return case


def corners():
    case = Case("corners", 3, False)
    case.frame(scene(0.0, 0.0, 0), "normal, loads the templates")
    case.frame(scene(3.2, 2.1, 1), "peak position, source at (+3.2, +2.1)")
    case.frame(scene(-4.2, -5.2, 2), "peak position, source at (-4.2, -5.2)")
    case.frame(period_16(scene(0.3, 0.2, 3)), "tie between two equal maxima, tile rows repeat after 16 columns")
    case.frame(scene(-1.3, 0.1, 4), "peak on the tile edge, source at (-1.3, +0.1)")
    case.frame(uniform(0), "all-zero frame")
    case.frame(uniform(1500), "flat frame")
    case.frame(scene(1.2, -2.1, 7), "normal")
    return case


def framing():
    case = Case("framing", 3, False)
    case.frame(scene(0.0, 0.0, 0), "good frame")

    cut = frame_stream(scene(5.0, 5.0, 1))[:700]
    case.beats += cut

    case.frame(scene(0.8, -0.6, 2), "good frame after a frame cut at 700 beats")

    case.frame(scene(1.7, -1.1, 3), "1024 beats of an 1100-beat frame")
    stray = frame_stream(scene(-3.0, 2.0, 4))[:76]
    case.beats += [(0, data) for _, data in stray]

    case.frame(scene(2.2, -0.3, 5), "good frame after 76 stray beats")
    case.frame(scene(1.5, 0.9, 6), "good frame")
    case.errors_expected = 2
    return case


def gain():
    case = Case("gain", 6, True)
    track = [(0.0, 0.0), (-1.4, 0.7), (-2.3, 1.8), (0.9, 3.2)]
    for n, (x, y) in enumerate(track):
        label = "loads the templates, which are not valid" if n == 0 else "template frozen"
        case.frame(scene(x, y, n), f"{label}, source at ({x:+.1f}, {y:+.1f})")
    return case


# In result 4 lane 3 sees the scene divided by 32, a nearly dark tile whose
# texture still gives mF of five bits. A flat tile would enter as zeros.
SOUTH_EAST = 3
FAINT_SHIFT = 5


def blend():
    case = Case("blend", 4, False)
    track = [(0.0, 0.0), (0.7, -0.4), (1.5, -0.9), (2.2, -0.3), (2.8, 0.5), (3.1, 1.2)]
    for n, (x, y) in enumerate(track):
        image = scene(x, y, n)
        label = "loads the templates" if n == 0 else "tracks"
        if n == 4:
            image = quadrant(image, SOUTH_EAST, lambda p: p >> FAINT_SHIFT)
            label = f"lane 3's tile faint (every pixel divided by {1 << FAINT_SHIFT})"
        case.frame(image, f"{label}, source at ({x:+.1f}, {y:+.1f})")
    return case


def halfpixel():
    case = Case("halfpixel", 3, True)
    case.frame(waves(0.0, 0.0), "loads the templates")
    for x, y in [(0.5, 0.5), (-0.5, -0.5), (-0.5, 0.5)]:
        case.frame(waves(x, y), f"waves moved by ({x:+.1f}, {y:+.1f})")
    return case


def exponents():
    case = Case("exponents", 3, False)
    for n, (x, y, shift) in enumerate([(0.0, 0.0, 0), (0.7, -0.4, 3), (0.7, -0.4, 3)]):
        image = place(scene(x, y, n), 0, flat_tile(100))
        image = place(image, 1, faint_pair(shift))
        image = place(image, 2, squares())
        label = "loads the templates" if n == 0 else f"lane 1's pixels moved by {shift} columns"
        if n == 2:
            image = place(image, 3, step_tile(8))
            label += ", lane 3 a step of 8 counts"
        case.frame(image, f"{label}, source at ({x:+.1f}, {y:+.1f})")
    return case


# Lane 3's template is loaded from columns of 100 and 104 counts. Its mT is
# 16, so the bit of weight 16 alone sets the template's length.
LENGTH_BIT = 16


def faint_load():
    case = Case("faint_load", 3, True)
    track = [(0.0, 0.0), (0.7, -0.4), (1.5, -0.9), (2.2, -0.3)]
    for n, (x, y) in enumerate(track):
        if n == 0:
            tile = stripes(100, 104)
            label = "loads the templates, lane 3 columns of 100 and 104 counts"
        else:
            tile = stripes(0, 4095, n)
            label = f"template frozen, lane 3 columns of 0 and 4095 counts moved by {n}"
        case.frame(place(scene(x, y, n), SOUTH_EAST, tile), f"{label}, source at ({x:+.1f}, {y:+.1f})")
    return case


def mbist():
    pre = Case("mbist_pre", 3, False)
    pre.frame(scene(0.0, 0.0, 0), "loads the templates")
    pre.frame(scene(1.3, 0.6, 1), "normal")
    post = Case("mbist_post", 3, False)
    post.frame(scene(2.1, -0.8, 2), "after memory BIST, loads the templates again")
    post.frame(scene(0.4, -1.9, 3), "normal")
    post.frame(scene(-0.7, -1.1, 4), "normal, the template holds a dithered update")
    return pre, post


def build_cases():
    tracker = model.Tracker()
    cases = []
    for make in (workload, corners, framing, gain, blend, halfpixel, exponents, faint_load):
        case = make()
        tracker.reset()
        case.run(tracker)
        cases.append(case)

    pre, post = mbist()
    tracker.reset()
    pre.run(tracker)
    tracker.memory_bist()
    post.run(tracker)
    cases += [pre, post]
    return cases


# CHECKS

class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


def values_of(lane):
    return model.correlation_values(lane.surface)


def check_workload(case):
    offsets = [(r.dx, r.dy) for r in case.results]
    require(case.results[0].confidence == 0, "workload: first frame has a confidence")
    require(all(r.confidence > 0 for r in case.results[1:]), "workload: zero confidence after the first frame")
    require(all(a != b for a, b in zip(offsets[1:], offsets[2:])), "workload: offsets repeat")


def peak_position(lane):
    return divmod(lane.peak_index, model.POINTS)


def check_corners(case):
    notes = [[] for _ in case.results]
    results = case.results

    require(all(not lane.template_valid for lane in results[0].lanes), "corners: frame 0 finds a valid template")
    require(results[0].trk_data == 0, "corners: frame 0 gives a result")

    # peak in both points of a word, for pairing along a row or a column
    seen = set()
    for number in (1, 2):
        for index, lane in enumerate(results[number].lanes):
            row, column = peak_position(lane)
            found = [f"row {'odd' if row % 2 else 'even'}",
                     f"row {'below 16' if row < 16 else 'from 16'}",
                     f"column {'odd' if column % 2 else 'even'}",
                     f"column {'below 16' if column < 16 else 'from 16'}"]
            seen.update(found)
            notes[number].append(f"lane {index} peak at row {row} column {column}: " + ", ".join(found))
    for axis in ("column", "row"):
        for kind in ("odd", "even", "below 16", "from 16"):
            require(f"{axis} {kind}" in seen, f"corners: no peak at {axis} {kind}")
    notes[2].append("results 1 and 2 together place a peak at an odd and an even row and column, "
                    "and below and from 16 on each axis")

    # exact tie
    ties = 0
    for index, lane in enumerate(results[3].lanes):
        values = values_of(lane)
        flat = [v for row in values for v in row]
        best = max(flat)
        winners = [n for n, v in enumerate(flat) if v == best]
        if len(winners) == 2 and lane.peak_index == winners[0]:
            ties += 1
            notes[3].append(f"lane {index} maxima {best} at indices {winners[0]} and {winners[1]}, "
                            f"{lane.peak_index} wins")
    require(ties > 0, "corners: no lane with a tie of exactly two maxima")

    # wrapped neighbour
    wraps = 0
    for index, lane in enumerate(results[4].lanes):
        row, column = peak_position(lane)
        if column == 31 and lane.fit.frac_x != 0:
            wraps += 1
            notes[4].append(f"lane {index} peak at column 31, r read at column 0 ({lane.fit.r}), "
                            f"frac_x {lane.fit.frac_x}")
        if row == 31 and lane.fit.frac_y != 0:
            wraps += 1
            notes[4].append(f"lane {index} peak at row 31, d read at row 0 ({lane.fit.d}), "
                            f"frac_y {lane.fit.frac_y}")
    require(wraps > 0, "corners: no peak on the last row or column")

    # all-zero and flat
    for lane in results[5].lanes:
        require(lane.mF == 0 and lane.peak == 0 and lane.dx == 0 and lane.dy == 0, "corners: all-zero lane")
        require(all(v == 0 for row in values_of(lane) for v in row), "corners: all-zero surface")
    require(results[5].trk_data == 0, "corners: all-zero frame gives a result")
    notes[5].append("every surface is zero, every lane peak is 0, the peak sum is 0")

    for lane in results[6].lanes:
        require(lane.mean == 1500 and lane.mF == 0, "corners: flat tile keeps a spectrum")
        require(all(v == 0 for row in values_of(lane) for v in row), "corners: flat frame gives a surface other than zero")
        require(lane.peak_index == 0 and lane.dx == 0 and lane.dy == 0 and lane.peak == 0, "corners: flat lane result")
    require(results[6].dx == 0 and results[6].dy == 0 and results[6].confidence == 0, "corners: flat frame result")
    notes[6].append("every tile mean is 1500, every surface is zero, peak index 0, den 0, every lane peak is 0")

    require(results[7].confidence > 0, "corners: last frame has no confidence")
    return notes


def check_framing(case):
    require(case.errors == case.errors_expected, f"framing: {case.errors} frame errors")
    require(len(case.results) == 5, "framing: not five results")


def check_gain(case):
    templates = [[lane.state.template for lane in r.lanes] for r in case.results]
    require(all(t == templates[0] for t in templates), "gain: frozen template changed")
    require(all(r.confidence > 0 for r in case.results[1:]), "gain: zero confidence")


def check_blend(case):
    require(case.results[0].trk_data == 0, "blend: frame 0 gives a result")
    require(all(r.confidence > 0 for r in case.results[1:]), "blend: zero confidence")
    faint = case.results[4].lanes[SOUTH_EAST]
    require(faint.mF.bit_length() == 5 and faint.peak > 0, f"blend: faint lane has mF {faint.mF} and peak {faint.peak}")

    # the same frames with the workload's gain
    other = Case("blend", 3, False)
    other.beats = case.beats
    other.labels = case.labels
    other.run(model.Tracker())
    require(any(a.trk_data != b.trk_data for a, b in zip(case.results, other.results)),
            "blend: no result depends on GAIN_K")
    notes = [[] for _ in case.results]
    notes[4].append(f"lane 3: m {faint.mean}, mF {faint.mF}, mT {case.results[3].lanes[SOUTH_EAST].state.template_max}, "
                    f"S {faint.S}, E {faint.E}, peak {faint.peak}")
    return notes


def check_halfpixel(case):
    notes = [[] for _ in case.results]
    require(case.results[0].trk_data == 0, "halfpixel: frame 0 gives a result")
    for number, (sign_x, sign_y) in [(1, (1, 1)), (2, (-1, -1)), (3, (-1, 1))]:
        for index, lane in enumerate(case.results[number].lanes):
            fit = lane.fit
            require(lane.peak > 0, "halfpixel: lane peak 0")
            require(fit.frac_x == 128 * sign_x and fit.frac_y == 128 * sign_y,
                    f"halfpixel: result {number} lane {index} fractions {fit.frac_x} {fit.frac_y}")
            require((fit.r if sign_x > 0 else fit.l) == fit.p and (fit.d if sign_y > 0 else fit.u) == fit.p,
                    f"halfpixel: result {number} lane {index} has no neighbour equal to its peak")
        first = case.results[number].lanes[0]
        notes[number].append(f"every lane: maximum {first.fit.p} at index {first.peak_index}, "
                             f"frac_x {first.fit.frac_x}, frac_y {first.fit.frac_y}")
    return notes


def check_exponents(case):
    first, second, third = case.results
    require(first.trk_data == 0, "exponents: frame 0 gives a result")
    flat, faint, squared, normal = second.lanes
    require(first.lanes[0].E == -14 and flat.E == -14 and flat.peak == 0, "exponents: flat lane")
    require(faint.E <= -11 and faint.fit.p > 0 and faint.peak == 0,
            f"exponents: faint lane has E {faint.E}, p {faint.fit.p}, peak {faint.peak}")
    require(squared.E == 16 and squared.peak > 0, f"exponents: lane of squares has E {squared.E}")
    require(normal.peak > 0, "exponents: scene lane peak 0")
    step = third.lanes[3]
    require(step.mF.bit_length() == 5 and step.peak > 0,
            f"exponents: step lane has mF {step.mF}, peak {step.peak}")
    notes = [[] for _ in case.results]
    for frame in (1, 2):
        for index, lane in enumerate(case.results[frame].lanes):
            notes[frame].append(f"lane {index}: mF {lane.mF}, S {lane.S}, E {lane.E}, p {lane.fit.p}, peak {lane.peak}")
    return notes


def saturated(grid):
    return any(abs(value) >= 32767 for row in grid for point in row for value in point)


def check_faint_load(case):
    loading = case.results[0].lanes[SOUTH_EAST]
    require(case.results[0].trk_data == 0, "faint_load: frame 0 gives a result")
    require(loading.state.template_max == LENGTH_BIT and model.pass_maximum(loading.F, LENGTH_BIT) == 0,
            f"faint_load: lane 3 loads a template with mT {loading.state.template_max}")
    for result in case.results[1:]:
        lane = result.lanes[SOUTH_EAST]
        require(lane.template_valid and lane.state.template_max == LENGTH_BIT and lane.peak > 0,
                f"faint_load: lane 3 in result {result.number} has mT {lane.state.template_max}, "
                f"peak {lane.peak}")
        require(not saturated(lane.product), f"faint_load: product saturates in result {result.number}")

    # the same frames with lane 3's template length taken without the bit of weight 16
    faulty = Case(case.name, case.gain, case.freeze)
    faulty.beats = case.beats
    faulty.labels = case.labels
    faulty.run(model.Tracker([0, 0, 0, LENGTH_BIT]))
    for good, bad in zip(case.results[1:], faulty.results[1:]):
        require(saturated(bad.lanes[SOUTH_EAST].product),
                f"faint_load: product does not saturate without bit 4 in result {good.number}")
        require(good.trk_data != bad.trk_data, f"faint_load: result {good.number} does not depend on bit 4")

    notes = [[] for _ in case.results]
    notes[0].append(f"lane 3: mF {loading.mF}, mT {loading.state.template_max}, "
                    f"mT {faulty.results[0].lanes[SOUTH_EAST].state.template_max} without bit 4")
    for n, (good, bad) in enumerate(zip(case.results, faulty.results)):
        if n == 0:
            continue
        lane, wrong = good.lanes[SOUTH_EAST], bad.lanes[SOUTH_EAST]
        notes[n].append(f"lane 3: mF {lane.mF}, S {lane.S}, E {lane.E}, p {lane.fit.p}, peak {lane.peak}")
        notes[n].append(f"without bit 4: S {wrong.S}, E {wrong.E}, p {wrong.fit.p}, peak {wrong.peak}, "
                        f"trk_data {bad.trk_data:016x}")
    return notes


def check_mbist(pre, post):
    require(pre.results[1].confidence > 0, "mbist: no confidence before BIST")
    require(all(not lane.template_valid for lane in post.results[0].lanes), "mbist: template valid after BIST")
    require(post.results[0].trk_data == 0, "mbist: first frame after BIST gives a result")
    require(post.results[0].number == 2, "mbist: frame number restarted")
    require(all(r.confidence > 0 for r in post.results[1:]), "mbist: no confidence after BIST")

    # the same run with the LFSR wrongly back at its seed after BIST
    tracker = model.Tracker()
    pre_again, post_again = mbist()
    pre_again.run(tracker)
    tracker.memory_bist()
    for lane in tracker.lanes:
        lane.lfsr = model.LFSR_SEED
    post_again.run(tracker)
    expected = [r.trk_data for r in post.results]
    reseeded = [r.trk_data for r in post_again.results[:len(expected)]]
    require(expected != reseeded, "mbist: no result shows the LFSR going on")


def check(cases):
    named = {case.name: case for case in cases}
    check_workload(named["workload"])
    notes = {"corners": check_corners(named["corners"])}
    check_framing(named["framing"])
    check_gain(named["gain"])
    notes["blend"] = check_blend(named["blend"])
    notes["halfpixel"] = check_halfpixel(named["halfpixel"])
    notes["exponents"] = check_exponents(named["exponents"])
    notes["faint_load"] = check_faint_load(named["faint_load"])
    check_mbist(named["mbist_pre"], named["mbist_post"])
    return notes


# OUTPUT

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def lanes_text(case, notes):
    lines = [f"{case.name}: GAIN_K {case.gain}, TEMPLATE_FREEZE {int(case.freeze)}", ""]
    for n, result in enumerate(case.results):
        lines.append(f"result {n}, frame number {result.number}: {case.labels[n]}")
        for note in notes[n] if notes else []:
            lines.append(f"  {note}")
        lines.append(f"  trk_data {result.trk_data:016x}  dx {result.dx}  dy {result.dy}  "
                     f"confidence {result.confidence}")
        lines.append("  lane  valid      dx      dy      peak    E  row  column")
        for index, lane in enumerate(result.lanes):
            row, column = peak_position(lane)
            lines.append(f"  {index:4d}  {int(lane.template_valid):5d}  {lane.dx:6d}  {lane.dy:6d}  "
                         f"{lane.peak:8d}  {lane.E:3d}  {row:3d}  {column:6d}")
        lines.append("")
    if case.errors_expected is not None:
        lines.append(f"FRAME_ERRORS {case.errors}")
    return lines


def write_case(directory, case, notes):
    write_lines(directory / f"{case.name}.stim.hex",
                [f"{(tuser << 48) | data:013x}" for tuser, data in case.beats])
    write_lines(directory / f"{case.name}.expect.hex",
                [f"{result.trk_data:016x}" for result in case.results])
    if case.errors_expected is not None:
        write_lines(directory / f"{case.name}.errors.hex", [f"{case.errors:04x}"])
    write_lines(directory / f"{case.name}.lanes.txt", lanes_text(case, notes))


# LANE DUMPS

def point_lines(grid):
    return [f"{i & 0xFFFF:04x}{q & 0xFFFF:04x}" for row in grid for i, q in row]


def write_lane_dump(directory, lane):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "tile.hex", [f"{w:012x}" for w in model.tile_words(lane.tile)])
    for n, grid in enumerate(lane.forward_passes):
        write_lines(directory / f"forward{n}.hex", point_lines(grid))
    write_lines(directory / "template_in.hex", point_lines(lane.template_in))
    write_lines(directory / "product.hex", point_lines(lane.product))
    for n, grid in enumerate(lane.inverse_passes):
        write_lines(directory / f"inverse{n}.hex", point_lines(grid))
    write_lines(directory / "aligned.hex", point_lines(lane.aligned))
    write_lines(directory / "template_out.hex", point_lines(lane.state.template))
    fit = lane.fit
    summary = [
        f"gain {lane.gain}",
        f"freeze {int(lane.freeze)}",
        f"template_valid {int(lane.template_valid)}",
        f"m {lane.mean}",
        f"mF {lane.mF}",
        f"S {lane.S}",
        f"e {' '.join(str(e) for e in lane.exponents)}",
        f"E {lane.E}",
        f"peak_index {lane.peak_index}",
        f"peak_value {lane.peak_value}",
        f"p {fit.p}",
        f"l {fit.l}",
        f"r {fit.r}",
        f"u {fit.u}",
        f"d {fit.d}",
        f"frac_x {fit.frac_x}",
        f"frac_y {fit.frac_y}",
        f"sx {fit.sx}",
        f"sy {fit.sy}",
        f"dx {lane.dx}",
        f"dy {lane.dy}",
        f"peak {lane.peak}",
        f"lfsr_in {lane.lfsr:04x}",
        f"mT_out {lane.state.template_max}",
    ]
    write_lines(directory / "summary.txt", summary)


def dump(directory, cases, names):
    for case in cases:
        if names and case.name not in names:
            continue
        for n, result in enumerate(case.results):
            for index, lane in enumerate(result.lanes):
                write_lane_dump(directory / case.name / f"result{n}" / f"lane{index}", lane)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--dump", nargs="*", metavar="CASE",
                        help="also write each lane's intermediate values of these cases (all if none named)")
    parser.add_argument("--dump-dir", type=pathlib.Path, default=ROOT / "build" / "model" / "dump")
    args = parser.parse_args()

    cases = build_cases()
    unknown = set(args.dump or []) - {case.name for case in cases}
    if unknown:
        print(f"make_cases: no case named {', '.join(sorted(unknown))}", file=sys.stderr)
        return 1
    try:
        notes = check(cases)
    except CaseError as error:
        print(f"make_cases: {error}", file=sys.stderr)
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    for case in cases:
        write_case(args.out, case, notes.get(case.name))
        print(f"{case.name}: {len(case.beats)} beats, {len(case.results)} results, "
              f"{case.errors} frame errors")

    if args.dump is not None:
        dump(args.dump_dir, cases, set(args.dump))
        print(f"lane dumps in {args.dump_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
