import math
from dataclasses import dataclass, field

POINTS = 32
FRAME_BEATS = 1024
PIXEL_MASK = 0xFFF
LFSR_SEED = 0xACE1
CORR_MAX = (1 << 24) - 1
PEAK_SCALE = 12                          # lane peak is p * 2**(E - PEAK_SCALE)
ERRORS_MAX = 0xFFFF
LANES = 4


# ARITHMETIC PRIMITIVES

def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat16(x):
    return max(-32768, min(32767, x))


def bitrev(k):
    return int(format(k, "05b")[::-1], 2)


def twiddle_table():
    table = []
    for n in range(POINTS):
        angle = 2 * math.pi * n / POINTS
        table.append((math.floor(16384 * math.cos(angle) + 0.5),
                      math.floor(-16384 * math.sin(angle) + 0.5)))
    return table


TWIDDLE = twiddle_table()


def cmul(a, w):
    return (a[0] * w[0] - a[1] * w[1], a[0] * w[1] + a[1] * w[0])


def conj(w):
    return (w[0], -w[1])


def largest_component(grid):
    return max(max(abs(i), abs(q)) for row in grid for i, q in row)


def pass_maximum(grid, dropped_bits=0):
    """mF or mT. dropped_bits is a test hook: it clears those bits of every
    magnitude, as a stuck bit of the lane's magnitude OR would."""
    return max(max(abs(i) & ~dropped_bits, abs(q) & ~dropped_bits) for row in grid for i, q in row)


def transpose(grid):
    return [[grid[r][c] for r in range(POINTS)] for c in range(POINTS)]


# FORWARD TRANSFORM

def forward_stage(x, s):
    h = 16 >> s
    y = list(x)
    for i in range(POINTS):
        if i & h:
            continue
        j = i % h
        a = x[i]
        b = x[i + h]
        y[i] = (sat16((a[0] + b[0] + 1) >> 1), sat16((a[1] + b[1] + 1) >> 1))
        diff_i, diff_q = cmul((a[0] - b[0], a[1] - b[1]), TWIDDLE[j << s])
        y[i + h] = (sat16(rnd(diff_i, 15)), sat16(rnd(diff_q, 15)))
    return y


def forward_2d(points):
    """Rows then columns. Returns F in position order and the ten pass outputs."""
    grid = [list(row) for row in points]
    passes = []
    for s in range(5):
        grid = [forward_stage(row, s) for row in grid]
        passes.append(grid)
    for s in range(5):
        grid = transpose([forward_stage(column, s) for column in transpose(grid)])
        passes.append(grid)
    return grid, passes


def tile_mean(tile):
    return (sum(sum(row) for row in tile) + 512) >> 10


def tile_points(tile, mean):
    return [[(8 * (p - mean), 0) for p in row] for row in tile]


# PRODUCT

def product_exponent(mF, mT, template_valid):
    if template_valid:
        return mF.bit_length() + mT.bit_length() - 14
    return 2 * mF.bit_length() - 14


def normalize(x, S):
    if S > 0:
        return sat16(rnd(x, S))
    return sat16(x << -S)


def product(F, T, S):
    """F * conj(T) scaled by 2**-S. Pass T = F when the template is not valid."""
    result = []
    for f_row, t_row in zip(F, T):
        row = []
        for (fr, fi), (tr, ti) in zip(f_row, t_row):
            pr = fr * tr + fi * ti
            pi = fi * tr - fr * ti
            row.append((normalize(pr, S), normalize(pi, S)))
        result.append(row)
    return result


# INVERSE TRANSFORM

def pass_exponent(m):
    if m >= 16384:
        return 2
    if m >= 8192:
        return 1
    return 0


def inverse_stage(x, s, e):
    h = 1 << s
    y = list(x)
    for i in range(POINTS):
        if i & h:
            continue
        j = i % h
        tr, ti = cmul(x[i + h], conj(TWIDDLE[j << (4 - s)]))
        t = (rnd(tr, 14), rnd(ti, 14))
        a = x[i]
        y[i] = (sat16(rnd(a[0] + t[0], e)), sat16(rnd(a[1] + t[1], e)))
        y[i + h] = (sat16(rnd(a[0] - t[0], e)), sat16(rnd(a[1] - t[1], e)))
    return y


def inverse_2d(points):
    """Columns then rows. Returns the natural-order result, the ten pass
    exponents and the ten pass outputs."""
    grid = [list(row) for row in points]
    exponents = []
    passes = []
    for s in range(5):
        e = pass_exponent(largest_component(grid))
        grid = transpose([inverse_stage(column, s, e) for column in transpose(grid)])
        exponents.append(e)
        passes.append(grid)
    for s in range(5):
        e = pass_exponent(largest_component(grid))
        grid = [inverse_stage(row, s, e) for row in grid]
        exponents.append(e)
        passes.append(grid)
    return grid, exponents, passes


# PEAK SEARCH AND FIT

def correlation_values(surface):
    return [[point[0] for point in row] for row in surface]


def find_peak(values):
    """Largest value in index order 32 * row + column; a tie keeps the lower index."""
    best_index = 0
    best_value = values[0][0]
    for index in range(1, POINTS * POINTS):
        value = values[index // POINTS][index % POINTS]
        if value > best_value:
            best_index = index
            best_value = value
    return best_index, best_value


def fraction(low, peak, high):
    den = low - 2 * peak + high
    if den >= 0:
        return 0
    num = 128 * (low - high)
    quotient = abs(num) // abs(den)
    if (num < 0) != (den < 0):
        quotient = -quotient
    return quotient


def signed_shift(k):
    return k if k < 16 else k - 32


@dataclass
class Fit:
    p: int
    l: int
    r: int
    u: int
    d: int
    frac_x: int
    frac_y: int
    sx: int
    sy: int
    dx: int
    dy: int


def parabolic_fit(values, index):
    rp, cp = divmod(index, POINTS)
    p = values[rp][cp]
    l = values[rp][(cp - 1) % POINTS]
    r = values[rp][(cp + 1) % POINTS]
    u = values[(rp - 1) % POINTS][cp]
    d = values[(rp + 1) % POINTS][cp]
    frac_x = fraction(l, p, r)
    frac_y = fraction(u, p, d)
    sx = signed_shift(cp)
    sy = signed_shift(rp)
    return Fit(p, l, r, u, d, frac_x, frac_y, sx, sy,
               256 * sx + frac_x, 256 * sy + frac_y)


def lane_peak(p, E):
    p = max(p, 0)
    if E >= PEAK_SCALE:
        return min(CORR_MAX, p << (E - PEAK_SCALE))
    return p >> (PEAK_SCALE - E)


# TEMPLATE UPDATE

def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def ramp_index(u, v, sx, sy):
    return -(u * sx + v * sy) % POINTS


def dither(state, q, k):
    mask = (1 << k) - 1
    rq_i = ((state & 0xFF) ^ (q & 0xFF)) & mask
    rq_q = (((state >> 8) & 0xFF) ^ ((q >> 2) & 0xFF)) & mask
    return rq_i, rq_q


def align(F, sx, sy):
    """F times the phase ramp that removes the integer shift (Fa, position order)."""
    aligned = []
    for r in range(POINTS):
        row = []
        for c in range(POINTS):
            n = ramp_index(bitrev(c), bitrev(r), sx, sy)
            ar, ai = cmul(F[r][c], TWIDDLE[n])
            row.append((sat16(rnd(ar, 14)), sat16(rnd(ai, 14))))
        aligned.append(row)
    return aligned


def blend(aligned, T, k, lfsr):
    result = []
    for r in range(POINTS):
        row = []
        for c in range(POINTS):
            q = 32 * bitrev(r) + bitrev(c)
            rq_i, rq_q = dither(lfsr, q, k)
            (fa_i, fa_q), (t_i, t_q) = aligned[r][c], T[r][c]
            row.append((sat16(t_i + ((fa_i - t_i + rq_i) >> k)),
                        sat16(t_q + ((fa_q - t_q + rq_q) >> k))))
        result.append(row)
    return result


# LANE

def zero_grid():
    return [[(0, 0)] * POINTS for _ in range(POINTS)]


@dataclass
class LaneState:
    template: list = field(default_factory=zero_grid)
    template_valid: bool = False
    template_max: int = 0                # mT
    lfsr: int = LFSR_SEED

    def after_bist(self):
        # March C- ends on all-zero words
        return LaneState(zero_grid(), False, self.template_max, self.lfsr)


@dataclass
class LaneFrame:
    tile: list
    mean: int
    gain: int
    freeze: bool
    template_valid: bool                 # at the start of the frame
    forward_passes: list
    F: list
    mF: int
    template_in: list                    # T as the product reads it
    S: int
    product: list
    exponents: list                      # e of the ten inverse passes
    E: int
    inverse_passes: list
    surface: list
    peak_index: int
    peak_value: int
    fit: Fit
    dx: int
    dy: int
    peak: int
    aligned: list
    lfsr: int                            # state used by the update
    state: LaneState                     # after the frame


def run_lane(tile, state, gain, freeze, dropped_bits=0):
    """One frame of one lane. tile is 32 rows of 32 pixels; state is not changed."""
    mean = tile_mean(tile)
    F, forward_passes = forward_2d(tile_points(tile, mean))
    mF = pass_maximum(F, dropped_bits)

    valid = state.template_valid
    S = product_exponent(mF, state.template_max, valid)
    template_in = state.template if valid else F
    prod = product(F, template_in, S)

    surface, exponents, inverse_passes = inverse_2d(prod)
    E = S + sum(exponents)
    values = correlation_values(surface)
    peak_index, peak_value = find_peak(values)
    fit = parabolic_fit(values, peak_index)

    if valid:
        dx, dy, peak = fit.dx, fit.dy, lane_peak(fit.p, E)
    else:
        dx, dy, peak = 0, 0, 0

    aligned = align(F, fit.sx, fit.sy)
    if not valid:
        template, template_max = F, mF
    elif freeze:
        template, template_max = state.template, state.template_max
    else:
        template = blend(aligned, state.template, gain, state.lfsr)
        template_max = pass_maximum(template, dropped_bits)

    # Every frame has its update pass, so the LFSR also steps when the pass
    # loads the template or leaves a frozen one alone.
    new_state = LaneState(template, True, template_max, lfsr_step(state.lfsr))

    return LaneFrame(tile, mean, gain, freeze, valid, forward_passes, F, mF, template_in, S, prod,
                     exponents, E, inverse_passes, surface, peak_index, peak_value,
                     fit, dx, dy, peak, aligned, state.lfsr, new_state)


# PIXEL PORT

def split_frame(beats):
    """1024 beats of tdata to the four lanes' tiles, each 32 rows of 32 pixels."""
    tiles = [[[0] * POINTS for _ in range(POINTS)] for _ in range(LANES)]
    for n, data in enumerate(beats):
        row = n // 16
        group = n % 16
        lane = 2 * (row >= 32) + (group >= 8)
        for i in range(4):
            tiles[lane][row % 32][4 * (n % 8) + i] = (data >> (12 * i)) & PIXEL_MASK
    return tiles


def tile_words(tile):
    """Tile buffer contents, 256 words of four pixels."""
    words = []
    for address in range(256):
        row, group = divmod(address, 8)
        word = 0
        for i in range(4):
            word |= tile[row][4 * group + i] << (12 * i)
        words.append(word)
    return words


def tile_from_words(words):
    return [[(words[8 * row + c // 4] >> (12 * (c % 4))) & PIXEL_MASK for c in range(POINTS)]
            for row in range(POINTS)]


def frame_beats(image):
    """A 64x64 image to 1024 tdata words in raster order."""
    beats = []
    for n in range(FRAME_BEATS):
        row, group = divmod(n, 16)
        word = 0
        for i in range(4):
            word |= (image[row][4 * group + i] & PIXEL_MASK) << (12 * i)
        beats.append(word)
    return beats


class PixelPort:
    def __init__(self):
        self.frame = []
        self.in_frame = False
        self.in_stray_run = False
        self.errors = 0

    def count_error(self):
        self.errors = min(ERRORS_MAX, self.errors + 1)

    def beat(self, tuser, tdata):
        """Returns the frame's 1024 beats on the committing beat, else None."""
        if tuser:
            if self.in_frame:
                self.count_error()
            self.frame = [tdata]
            self.in_frame = True
            self.in_stray_run = False
        elif self.in_frame:
            self.frame.append(tdata)
        else:
            if not self.in_stray_run:
                self.count_error()
            self.in_stray_run = True
            return None

        if len(self.frame) == FRAME_BEATS:
            committed = self.frame
            self.frame = []
            self.in_frame = False
            return committed
        return None

    def bist(self):
        if self.in_frame:
            self.count_error()
        self.frame = []
        self.in_frame = False

        # beats after BIST are dropped without an error until the next tuser
        self.in_stray_run = True


# CENTROID

def divide_toward_zero(num, den):
    quotient = abs(num) // abs(den)
    return quotient if (num < 0) == (den < 0) else -quotient


def centroid(lanes):
    """lanes holds (dx, dy, peak) of the four lanes."""
    total = sum(peak for _, _, peak in lanes)
    if total == 0:
        return 0, 0, 0
    dx = divide_toward_zero(sum(peak * dx for dx, _, peak in lanes), total)
    dy = divide_toward_zero(sum(peak * dy for _, dy, peak in lanes), total)
    return dx, dy, min(CORR_MAX, total >> 2)


def pack_result(dx, dy, confidence):
    return ((dx & 0xFFFFF) << 44) | ((dy & 0xFFFFF) << 24) | (confidence & CORR_MAX)


# TOP

@dataclass
class FrameResult:
    number: int
    lanes: list                          # LaneFrame of lanes 0 to 3
    dx: int
    dy: int
    confidence: int
    trk_data: int


class Tracker:
    def __init__(self, dropped_bits=None):
        self.reset()

        # test hook, per lane, for pass_maximum
        self.dropped_bits = dropped_bits or [0] * LANES

    def reset(self):
        self.port = PixelPort()
        self.lanes = [LaneState() for _ in range(LANES)]
        self.frame_number = 0

    def memory_bist(self):
        self.port.bist()
        self.lanes = [state.after_bist() for state in self.lanes]

    @property
    def frame_errors(self):
        return self.port.errors

    def run_frame(self, beats, gain, freeze):
        tiles = split_frame(beats)
        frames = [run_lane(tile, state, gain, freeze, dropped)
                  for tile, state, dropped in zip(tiles, self.lanes, self.dropped_bits)]
        self.lanes = [frame.state for frame in frames]
        dx, dy, confidence = centroid([(f.dx, f.dy, f.peak) for f in frames])
        result = FrameResult(self.frame_number, frames, dx, dy, confidence,
                             pack_result(dx, dy, confidence))
        self.frame_number = (self.frame_number + 1) % 256
        return result

    def stream(self, beats, gain, freeze):
        """beats holds (tuser, tdata) pairs. Returns the committed frames' results."""
        results = []
        for tuser, tdata in beats:
            committed = self.port.beat(tuser, tdata)
            if committed is not None:
                results.append(self.run_frame(committed, gain, freeze))
        return results
