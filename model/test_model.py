#!/usr/bin/env python3
import argparse
import sys
import traceback

import numpy as np

import trk_model as model

POINTS = model.POINTS
BITREV = [model.bitrev(k) for k in range(POINTS)]


# HELPERS

def to_complex(grid):
    return np.array([[complex(i, q) for i, q in row] for row in grid])


def to_points(array):
    return [[(int(round(z.real)), int(round(z.imag))) for z in row] for row in array]


def numpy_spectrum(points):
    """Forward transform of the model's scaling, in the model's position order."""
    spectrum = np.fft.fft2(to_complex(points)) / 1024
    return spectrum[np.ix_(BITREV, BITREV)]


def texture(seed):
    """Random bright points on a dark tile. The sharp autocorrelation peak keeps
    rounding out of the fit."""
    rng = np.random.default_rng(seed)
    tile = rng.integers(0, 200, (POINTS, POINTS))
    tile.flat[rng.choice(POINTS * POINTS, 40, replace=False)] = rng.integers(2000, 4096, 40)
    return tile


def loaded_state(tile):
    return model.run_lane(tile.tolist(), model.LaneState(), 3, False).state


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# FORWARD TRANSFORM

def test_forward_impulse():
    points = [[(0, 0)] * POINTS for _ in range(POINTS)]
    points[5][9] = (32000, -12000)
    F, _ = model.forward_2d(points)
    error = np.abs(to_complex(F) - numpy_spectrum(points)).max()
    check(error <= 2, f"impulse error {error:.2f}")


def test_forward_constant():
    points = [[(12000, -7000)] * POINTS for _ in range(POINTS)]
    F, _ = model.forward_2d(points)
    check(F[0][0] == (12000, -7000), f"DC {F[0][0]}")
    check(all(F[r][c] == (0, 0) for r in range(POINTS) for c in range(POINTS) if (r, c) != (0, 0)),
          "energy outside DC")


def test_forward_exponential():
    y, x = np.mgrid[0:POINTS, 0:POINTS]
    wave = 20000 * np.exp(2j * np.pi * (3 * x + 11 * y) / POINTS)
    points = to_points(wave)
    F, _ = model.forward_2d(points)
    model_spectrum = to_complex(F)
    error = np.abs(model_spectrum - numpy_spectrum(points)).max()
    check(error <= 4, f"exponential error {error:.2f}")
    bin_value = model_spectrum[BITREV[11]][BITREV[3]]
    check(abs(bin_value - 20000) <= 4, f"bin (u 3, v 11) holds {bin_value}")


def test_forward_pixels():
    tile = texture(1).tolist()
    points = model.tile_points(tile, model.tile_mean(tile))
    F, _ = model.forward_2d(points)
    error = np.abs(to_complex(F) - numpy_spectrum(points)).max()
    check(error <= 4, f"pixel tile error {error:.2f}")


# INVERSE TRANSFORM

def test_round_trip_exact():
    # frequencies on multiples of 8 use only the twiddles 1 and -j, so every
    # step is exact and the inverse returns the input scaled by 2**-sum(e)
    y, x = np.mgrid[0:POINTS, 0:POINTS]
    signal = (12288 * np.exp(2j * np.pi * (8 * x + 16 * y) / POINTS)
              + 8192 * np.exp(2j * np.pi * (24 * x) / POINTS) - 4096 * (1 + 1j))
    points = to_points(signal)
    F, _ = model.forward_2d(points)
    result, exponents, _ = model.inverse_2d(F)
    check(sum(exponents) > 0, "no pass exponent used")
    expected = to_complex(points) / 2 ** sum(exponents)
    check(np.array_equal(to_complex(result), expected), "round trip not exact")


def test_round_trip():
    rng = np.random.default_rng(2)
    y, x = np.mgrid[0:POINTS, 0:POINTS]
    signal = sum(rng.uniform(2000, 5000) * np.exp(2j * np.pi * (u * x + v * y) / POINTS + 1j * rng.uniform(0, 6.3))
                 for u, v in [(0, 0), (1, 2), (5, 30), (17, 9), (31, 31)])
    points = to_points(signal)
    F, _ = model.forward_2d(points)
    result, exponents, _ = model.inverse_2d(F)
    restored = to_complex(result) * 2 ** sum(exponents)
    limit = np.abs(signal).max() / 32
    error = np.abs(restored - to_complex(points)).max()
    check(error <= limit, f"round trip error {error:.1f} over {limit:.1f}")

    # the inverse alone against numpy, from the same F
    natural = np.zeros((POINTS, POINTS), complex)
    natural[np.ix_(BITREV, BITREV)] = to_complex(F)
    ideal = np.fft.ifft2(natural) * 1024 / 2 ** sum(exponents)
    error = np.abs(to_complex(result) - ideal).max()
    check(error <= 8, f"inverse error {error:.1f} against numpy")


def test_inverse_exponents():
    points = [[(0, 0)] * POINTS for _ in range(POINTS)]
    points[0][0] = (16384, 0)
    _, exponents, _ = model.inverse_2d(points)
    check(exponents[0] == 2, f"first pass exponent {exponents[0]} for m = 16384")
    points[0][0] = (16383, 0)
    _, exponents, _ = model.inverse_2d(points)
    check(exponents[0] == 1, f"first pass exponent {exponents[0]} for m = 16383")


# SHIFT AND TEMPLATE UPDATE

SHIFTS = [(0, 0), (3, -5), (-7, 2), (1, 1), (15, -16), (-16, 15)]


def test_whole_pixel_shift():
    tile = texture(3)
    state = loaded_state(tile)
    for sx, sy in SHIFTS:
        shifted = np.roll(tile, (sy, sx), (0, 1))
        frame = model.run_lane(shifted.tolist(), state, 3, False)
        check((frame.dx, frame.dy) == (256 * sx, 256 * sy),
              f"shift ({sx}, {sy}) gives dx {frame.dx} dy {frame.dy}")


def gaussian_spot(x0, y0, sigma=3.0, peak=1000, background=40):
    rows, columns = np.mgrid[0:POINTS, 0:POINTS]
    spot = peak * np.exp(-((columns - x0) ** 2 + (rows - y0) ** 2) / (2 * sigma ** 2))
    return np.rint(spot + background).astype(int)


def test_sub_pixel_steps():
    # The dim spot of the second review round: sigma 3 pixels, 1000 counts.
    # The block exponents must keep the fit's denominator large, so that
    # quarter-pixel moves give distinct offsets near 64 and 128.
    state = loaded_state(gaussian_spot(16.0, 16.0))
    offsets = []
    for step in (0.0, 0.25, 0.5):
        frame = model.run_lane(gaussian_spot(16.0 + step, 16.0).tolist(), state, 3, False)
        denominator = frame.fit.l - 2 * frame.fit.p + frame.fit.r
        check(-denominator >= 256, f"step {step}: denominator {denominator} too small for 1/256 pixel")
        offsets.append(frame.dx)
    check(offsets[0] == 0, f"still spot gives dx {offsets[0]}")
    check(offsets[0] < offsets[1] < offsets[2], f"offsets {offsets} do not follow the steps")
    check(32 <= offsets[1] <= 96 and 96 <= offsets[2] <= 160, f"offsets {offsets} not near 64 and 128")


def test_spot_on_background():
    # A sigma-2 spot over a 1000-count background, drawn at each position, so the
    # background enters at the edges. The parabola through the sampled Gaussian
    # correlation (sigma 2.8 pixels) is off by at most 1.5/256 pixel and the
    # model's rounding adds about 2/256, so 8/256 (0.03 pixel) is the limit.
    state = loaded_state(gaussian_spot(16.0, 16.0, 2.0, 1000, 1000))
    readings = []
    for step in (0.25, 0.5, 1.0, 2.0, 3.0):
        along_x = model.run_lane(gaussian_spot(16.0 + step, 16.0, 2.0, 1000, 1000).tolist(), state, 3, False)
        along_y = model.run_lane(gaussian_spot(16.0, 16.0 + step, 2.0, 1000, 1000).tolist(), state, 3, False)
        readings.append((step, along_x.dx, along_x.dy, along_y.dx, along_y.dy))
    bad = [r for r in readings
           if max(abs(r[1] - 256 * r[0]), abs(r[2]), abs(r[3]), abs(r[4] - 256 * r[0])) > 8]
    check(not bad, "readings off by more than 8/256 pixel (step: dx dy along x, dx dy along y): "
          + ", ".join(f"{step}: {x_dx} {x_dy}, {y_dx} {y_dy}" for step, x_dx, x_dy, y_dx, y_dy in bad))


def test_update_gain_zero_is_aligned_frame():
    tile = texture(4)
    state = loaded_state(tile)
    for sx, sy in SHIFTS:
        shifted = np.roll(tile, (sy, sx), (0, 1))
        frame = model.run_lane(shifted.tolist(), state, 0, False)
        check(frame.state.template == frame.aligned, f"k = 0 template differs from Fa at ({sx}, {sy})")
        error = np.abs(to_complex(frame.state.template) - to_complex(state.template)).max()
        # two forward transforms of up to 4 LSB error each and the ramp's rounding
        check(error <= 9, f"aligned spectrum of shift ({sx}, {sy}) is {error:.1f} off the unshifted one")


def test_load_and_freeze():
    tile = texture(5)
    first = model.run_lane(tile.tolist(), model.LaneState(), 3, True)
    check(first.state.template == first.F and first.state.template_valid, "a frozen lane did not load")
    check(first.state.template_max == first.mF, "mT after the load")
    check((first.dx, first.dy, first.peak) == (0, 0, 0), "a loading lane reports a result")
    second = model.run_lane(np.roll(tile, 2, 1).tolist(), first.state, 3, True)
    check(second.state.template == first.state.template, "frozen template changed")
    check(second.state.lfsr == model.lfsr_step(first.state.lfsr), "LFSR not stepped in a frozen frame")


# DITHER

def run_blend(start, target, k, frames):
    T = [[(start, start)] * POINTS for _ in range(POINTS)]
    aligned = [[(target, target)] * POINTS for _ in range(POINTS)]
    lfsr = model.LFSR_SEED
    means = []
    for _ in range(frames):
        T = model.blend(aligned, T, k, lfsr)
        lfsr = model.lfsr_step(lfsr)
        means.append((np.mean([p[0] for row in T for p in row]), np.mean([p[1] for row in T for p in row])))
    return means


def test_dither_first_step_is_exact():
    means = run_blend(100, 131, 5, 1)
    check(means[0] == (100 + 31 / 32, 100 + 31 / 32), f"first mean step {means[0]}")
    means = run_blend(131, 100, 5, 1)
    check(means[0] == (131 - 31 / 32, 131 - 31 / 32), f"first mean step down {means[0]}")


def test_dither_follows_difference():
    means = run_blend(100, 131, 5, 80)
    check(all(100 < i <= 131 and 100 < q <= 131 for i, q in means), "mean left the range")
    check(min(means[-1]) > 125, f"mean after 80 frames {means[-1]}")
    expected = 131 - 31 * (31 / 32) ** 80
    check(abs(means[-1][0] - expected) < 1.5, f"mean {means[-1][0]:.2f} against {expected:.2f}")
    check(run_blend(100, 131, 0, 1)[0] == (131, 131), "k = 0 does not reach Fa")


def test_lfsr():
    check(model.lfsr_step(0xACE1) == 0x59C3, f"step of ACE1 gives {model.lfsr_step(0xACE1):04x}")
    state = model.LFSR_SEED
    for period in range(1, 70000):
        state = model.lfsr_step(state)
        if state == model.LFSR_SEED:
            break
    check(period == 65535, f"LFSR period {period}")


def test_template_length():
    # mT of 16 is set by its bit of weight 16 alone
    import make_cases
    state = model.run_lane(make_cases.stripes(100, 104), model.LaneState(), 3, True).state
    check(state.template_max == 16, f"mT {state.template_max} after a load of 4-count stripes")
    frame = model.run_lane(make_cases.stripes(0, 4095), state, 3, True)
    check(frame.S == frame.mF.bit_length() + 5 - 14, f"S {frame.S} for mF {frame.mF} and mT 16")
    check(model.largest_component(frame.product) < 32767, "product saturates")


# PEAK SEARCH AND FIT

def test_tie_keeps_lower_index():
    values = [[0] * POINTS for _ in range(POINTS)]
    for first, second in [(5, 17), (17, 5), (100, 101), (0, 1023), (62, 63), (31, 543)]:
        grid = [row[:] for row in values]
        grid[first // POINTS][first % POINTS] = 900
        grid[second // POINTS][second % POINTS] = 900
        index, value = model.find_peak(grid)
        check((index, value) == (min(first, second), 900), f"tie {first} {second} gives {index}")


def test_tie_in_lane():
    tile = texture(6)
    state = loaded_state(tile)
    repeated = np.tile(tile[:, 8:24], (1, 2))
    frame = model.run_lane(repeated.tolist(), state, 3, False)
    values = np.array(model.correlation_values(frame.surface))
    winners = np.flatnonzero(values == values.max())
    check(len(winners) == 2 and winners[1] - winners[0] == 16, f"maxima at {winners}")
    check(frame.peak_index == winners[0], f"index {frame.peak_index} wins over {winners}")


def test_fraction():
    check(model.fraction(10, 20, 13) == 22, "positive quotient not truncated")
    check(model.fraction(13, 20, 10) == -22, "negative quotient not truncated toward zero")
    check(model.fraction(0, 100, 100) == 128, "half-pixel fraction")
    check(model.fraction(-5, 0, 5) == 0, "zero denominator")
    check(model.fraction(7, 7, 7) == 0, "flat neighbourhood")
    check(model.fraction(30, 10, 40) == 0, "positive denominator")


def test_zero_and_flat_tiles():
    state = loaded_state(texture(7))
    for level in (0, 2000, 4095):
        frame = model.run_lane([[level] * POINTS for _ in range(POINTS)], state, 3, False)
        values = {v for row in model.correlation_values(frame.surface) for v in row}
        check(frame.mF == 0 and values == {0}, f"tile of {level} gives a surface other than zero")
        check((frame.peak_index, frame.dx, frame.dy, frame.peak) == (0, 0, 0, 0),
              f"tile of {level} gives index {frame.peak_index}, dx {frame.dx}, dy {frame.dy}, peak {frame.peak}")


def test_lane_peak_scale():
    check(model.lane_peak(1000, 12) == 1000, "E 12")
    check(model.lane_peak(1000, 15) == 8000, "E 15")
    check(model.lane_peak(1000, 9) == 125, "E 9")
    check(model.lane_peak(32767, -10) == 0, "E -10")
    check(model.lane_peak(-40, 14) == 0, "negative peak")
    check(model.lane_peak(30000, 22) == (1 << 24) - 1, "clamp")


# CENTROID AND PORT

def test_centroid():
    check(model.centroid([(5, 5, 0)] * 4) == (0, 0, 0), "zero sum")
    dx, dy, confidence = model.centroid([(-300, 100, 3), (-301, 101, 0), (-299, 99, 1), (0, 0, 0)])
    check((dx, dy, confidence) == (-299, 99, 1), f"centroid {dx} {dy} {confidence}")
    check(model.centroid([(0, 0, 1 << 24)] * 4)[2] == (1 << 24) - 1, "confidence clamp")
    check(model.pack_result(-1, 2, 3) == 0xFFFFF00002000003, "packing")


def test_split():
    image = [[(y * 64 + x) & 0xFFF for x in range(64)] for y in range(64)]
    tiles = model.split_frame(model.frame_beats(image))
    for lane in range(4):
        top, left = 32 * (lane // 2), 32 * (lane % 2)
        check(all(tiles[lane][r][c] == image[top + r][left + c] for r in range(POINTS) for c in range(POINTS)),
              f"lane {lane} tile")
        check(model.tile_from_words(model.tile_words(tiles[lane])) == tiles[lane], f"lane {lane} tile words")


def test_framing():
    port = model.PixelPort()
    commits = 0
    stream = ([1] + [0] * 1023) + ([1] + [0] * 699) + ([1] + [0] * 1023) + [0] * 76 + ([1] + [0] * 1023)
    for tuser in stream:
        commits += port.beat(tuser, 0) is not None
    check((commits, port.errors) == (3, 2), f"{commits} commits, {port.errors} errors")
    port.beat(1, 0)
    port.bist()
    check(port.errors == 3, "a partial frame at BIST is not counted")
    port.beat(0, 0)
    port.beat(0, 0)
    check(port.errors == 3, "beats after BIST are counted")
    port.beat(1, 0)
    port.beat(0, 0)
    port.beat(1, 0)
    check(port.errors == 4, "a cut frame after BIST is not counted")


def test_case_checks_reject_bad_case():
    import make_cases
    case = make_cases.corners()
    good = make_cases.frame_stream(make_cases.scene(0.3, 0.2, 3))
    case.beats[3 * 1024:4 * 1024] = good
    case.run(model.Tracker())
    try:
        make_cases.check_corners(case)
    except make_cases.CaseError:
        return
    raise AssertionError("corner checks accepted a case without a tie")


def test_case_checks_reject_static_workload():
    import make_cases
    case = make_cases.Case("workload", 3, False)
    for _ in range(4):
        case.frame(make_cases.scene(0.5, 0.5, 1), "static")
    case.run(model.Tracker())
    try:
        make_cases.check_workload(case)
    except make_cases.CaseError:
        return
    raise AssertionError("workload checks accepted a static source")


def test_case_checks_reject_short_mbist():
    import make_cases
    pre, post = make_cases.mbist()
    post.beats = post.beats[:2 * model.FRAME_BEATS]
    post.labels = post.labels[:2]
    tracker = model.Tracker()
    pre.run(tracker)
    tracker.memory_bist()
    post.run(tracker)
    try:
        make_cases.check_mbist(pre, post)
    except make_cases.CaseError:
        return
    raise AssertionError("BIST checks accepted a case that cannot show the LFSR")


def test_case_checks_reject_wide_template():
    import make_cases
    case = make_cases.faint_load()
    loading = make_cases.place(make_cases.scene(0.0, 0.0, 0), make_cases.SOUTH_EAST, make_cases.stripes(100, 108))
    case.beats[:model.FRAME_BEATS] = make_cases.frame_stream(loading)
    case.run(model.Tracker())
    try:
        make_cases.check_faint_load(case)
    except make_cases.CaseError:
        return
    raise AssertionError("faint_load checks accepted a template whose mT has six bits")


# FAULTS

def wrong_ramp_index(u, v, sx, sy):
    return (u * sx + v * sy) % POINTS


def no_mean(tile):
    return 0


def last_of_ties(values):
    best_index, best_value = 0, values[0][0]
    for index in range(POINTS * POINTS):
        value = values[index // POINTS][index % POINTS]
        if value >= best_value:
            best_index, best_value = index, value
    return best_index, best_value


exact_pass_maximum = model.pass_maximum


def pass_maximum_without_bit_4(grid, dropped_bits=0):
    return exact_pass_maximum(grid, dropped_bits | 16)


FAULTS = {
    "exponent-bit4": ("pass_maximum", pass_maximum_without_bit_4),
    "ramp-sign": ("ramp_index", wrong_ramp_index),
    "tie-last": ("find_peak", last_of_ties),
    "no-mean": ("tile_mean", no_mean),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--fault", choices=sorted(FAULTS),
                        help="run against a model with this error, which must fail")
    parser.add_argument("-k", metavar="TEXT", default="", help="run only tests whose name contains TEXT")
    args = parser.parse_args()

    if args.fault:
        name, replacement = FAULTS[args.fault]
        setattr(model, name, replacement)

    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item) and args.k in name]
    passed = failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            detail = str(error) if isinstance(error, AssertionError) else traceback.format_exc()
            print(f"FAIL {name}: {detail}")
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
