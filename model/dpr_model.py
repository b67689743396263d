# Missouri-DPR reference model

from dataclasses import dataclass

CODE_MAX = 0xFFFF
WORD48 = 1 << 48
FRACTION_BITS = 32
ONE_CODE = 1 << FRACTION_BITS
Q14_ONE = 1 << 14

BANK_DWELLS = 512
DRIFT_PERIOD = 256

WINDOW_SIZE = 40
TEMPLATE_SIZE = 32
LAG_COUNT = 9
LAG_CENTRE = 4
RASTER_CENTRE = 20
SCAN_SAMPLES = WINDOW_SIZE * WINDOW_SIZE
SAMPLE_COUNT_MAX = 2047
FAIL_RUN_MAX = 15

DAC_PERIOD_NS = 12.5
LINK_PERIOD_NS = 16.0


# Fixed-point helpers

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def wrap48(value):
    return to_signed(value, 48)


def coefficient(raw):
    return to_signed(raw, 18)


def coefficient_raw(value):
    return value & 0x3FFFF


def split48(value):
    value &= WORD48 - 1
    return value & 0xFFFFFFFF, value >> 32


def join48(low, high):
    return wrap48(((high & 0xFFFF) << 32) | (low & 0xFFFFFFFF))


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def saturate_code(value):
    return min(max(value, 0), CODE_MAX)


# Dwell words

@dataclass(frozen=True)
class Dwell:
    x: int
    y: int
    count: int
    blank: int = 0
    last: int = 0
    ref_ok: int = 0

    @property
    def cycles(self):
        return self.count if self.count else 1


def dwell_word(x, y, count, blank=0, last=0, ref_ok=0):
    return ((x & 0xFFFF)
            | (y & 0xFFFF) << 16
            | (count & 0xFFFF) << 32
            | (blank & 1) << 48
            | (last & 1) << 49
            | (ref_ok & 1) << 50)


def unpack_dwell(word, tlast=0):
    return Dwell(x=word & 0xFFFF,
                 y=(word >> 16) & 0xFFFF,
                 count=(word >> 32) & 0xFFFF,
                 blank=(word >> 48) & 1,
                 last=((word >> 49) & 1) | (tlast & 1),
                 ref_ok=(word >> 50) & 1)


def split_sites(words, tlast=None):
    """Group words into sites; a site ends at a dwell with last set or pat_tlast."""
    sites = []
    current = []
    for index, word in enumerate(words):
        dwell = unpack_dwell(word, tlast[index] if tlast else 0)
        current.append(dwell)
        if dwell.last:
            sites.append(current)
            current = []
    if current:
        sites.append(current)
    return sites


def bank_fills(words, tlast=None):
    """Return (bank, first word index, dwell count, ends_site) for every hand-over.

    Words after the last hand-over wait in a bank that is not yet handed over.
    """
    fills = []
    bank = 0
    start = 0
    for index, word in enumerate(words):
        dwell = unpack_dwell(word, tlast[index] if tlast else 0)
        length = index - start + 1
        if dwell.last or length == BANK_DWELLS:
            fills.append((bank, start, length, bool(dwell.last)))
            bank ^= 1
            start = index + 1
    return fills


# Warp and drift offset

def drift_offset(position):
    """Round a 16.32 position to the nearest code, halves toward plus infinity."""
    return (position + (1 << (FRACTION_BITS - 1))) >> FRACTION_BITS


def warp(x, y, matrix, offset_x, offset_y):
    a11, a12, a21, a22 = matrix
    x_out = ((a11 * x + a12 * y) >> 14) + offset_x
    y_out = ((a21 * x + a22 * y) >> 14) + offset_y
    return saturate_code(x_out), saturate_code(y_out)


IDENTITY = (Q14_ONE, 0, 0, Q14_ONE)


@dataclass(frozen=True)
class Played:
    x: int
    y: int
    blank: int
    count: int


def play_dwell(dwell, matrix, position_x, position_y):
    x_out, y_out = warp(dwell.x, dwell.y, matrix,
                        drift_offset(position_x), drift_offset(position_y))
    return Played(x_out, y_out, dwell.blank, dwell.cycles)


def play_site(words, matrix, position_x, position_y, tlast=None):
    """Expected played dwells of a word list with constant predictor positions."""
    played = []
    for index, word in enumerate(words):
        dwell = unpack_dwell(word, tlast[index] if tlast else 0)
        played.append(play_dwell(dwell, matrix, position_x, position_y))
    return played


def dac_word(played):
    return (played.x
            | played.y << 16
            | played.blank << 32
            | played.count << 48)


# DAC cycles

@dataclass(frozen=True)
class DacCycle:
    x: int
    y: int
    blank: int
    strobe: int


def dac_cycles(played, gaps=None, hold=(0, 0)):
    """Expand played dwells into DAC cycles; gaps maps a dwell index to idle cycles before it."""
    gaps = gaps or {}
    cycles = []
    last_x, last_y = hold
    for index, dwell in enumerate(played):

        # hold the last position blanked
        for _ in range(gaps.get(index, 0)):
            cycles.append(DacCycle(last_x, last_y, 1, 0))

        for offset in range(dwell.count):
            cycles.append(DacCycle(dwell.x, dwell.y, dwell.blank,
                                   1 if offset == 0 else 0))
        last_x, last_y = dwell.x, dwell.y
    return cycles


@dataclass
class Segment:
    kind: str
    x: int
    y: int
    blank: int
    count: int
    steady: bool = True


def collapse_dac_cycles(cycles):
    """Split observed DAC cycles into dwells (from each strobe) and gaps.

    A blank dwell followed by an underrun or pause cannot be told apart from a
    longer blank dwell at the ports, so such a gap is merged into the dwell.
    """
    segments = []
    for cycle in cycles:
        current = segments[-1] if segments else None
        if cycle.strobe:
            segments.append(Segment("dwell", cycle.x, cycle.y, cycle.blank, 1))
        elif current and (current.x, current.y, current.blank) == (cycle.x, cycle.y, cycle.blank):
            current.count += 1
        elif current and current.kind == "gap":
            current.count += 1
            current.steady = False
        else:
            segments.append(Segment("gap", cycle.x, cycle.y, cycle.blank, 1))
    return segments


def compare_played(expected, cycles):
    """Check observed cycles against expected dwells.

    Returns the errors, the gaps seen between dwells, and the blank dwells that
    ran longer than their count (a gap merged into them).
    """
    errors = []
    segments = collapse_dac_cycles(cycles)
    visible = 0
    hidden = 0

    # check gaps between dwells
    dwells = []
    for position, segment in enumerate(segments):
        if segment.kind == "dwell":
            dwells.append(segment)
            continue
        if not dwells or all(later.kind == "gap" for later in segments[position + 1:]):
            continue
        visible += 1
        held = (dwells[-1].x, dwells[-1].y, 1) == (segment.x, segment.y, segment.blank)
        if not (held and segment.steady):
            errors.append(f"gap after dwell {len(dwells) - 1} is not blanked at the held position")

    # check dwells in order
    if len(dwells) != len(expected):
        errors.append(f"{len(dwells)} dwells played, {len(expected)} expected")
    for index, (want, got) in enumerate(zip(expected, dwells)):
        if (want.x, want.y, want.blank) != (got.x, got.y, got.blank):
            errors.append(f"dwell {index}: got x={got.x} y={got.y} blank={got.blank}, "
                          f"expected x={want.x} y={want.y} blank={want.blank}")
        elif got.count == want.count:
            continue
        elif want.blank and got.count > want.count:
            if index < len(expected) - 1:
                hidden += 1
        else:
            errors.append(f"dwell {index}: {got.count} cycles, expected {want.count}")
    return errors, visible, hidden


def site_cycles(words, matrix, predictor, gaps=None):
    """DAC cycles of a site with the predictor stepped in every cycle.

    The offset of a cycle is taken after that cycle's step, so a testbench that
    compares with a drifting position must allow for its own fixed latency.
    """
    gaps = gaps or {}
    cycles = []
    last_x, last_y = 0, 0
    for index, word in enumerate(words):
        dwell = unpack_dwell(word)
        for _ in range(gaps.get(index, 0)):
            predictor.step(True)
            cycles.append(DacCycle(last_x, last_y, 1, 0))
        for offset in range(dwell.cycles):
            predictor.step(True)
            last_x, last_y = warp(dwell.x, dwell.y, matrix, *predictor.offsets)
            cycles.append(DacCycle(last_x, last_y, dwell.blank, 1 if offset == 0 else 0))
    return cycles


# Link and underrun estimate

@dataclass
class PlaySchedule:
    start_cycle: list
    underruns: list
    site_start: int
    site_end: int

    @property
    def underrun_register(self):
        return min(len(self.underruns), 0xFFFF)


def link_play_schedule(dwells, dac_period=DAC_PERIOD_NS, link_period=LINK_PERIOD_NS,
                       handover_delay=0.0, release_delay=0.0, ready_time=0.0):
    """Estimate the play of one site fed at full link rate.

    Crossing latencies are left to handover_delay and release_delay (ns), so the
    underrun count is exact only for the timing given here.
    """
    lengths = []
    remaining = len(dwells)
    while remaining:
        lengths.append(min(remaining, BANK_DWELLS))
        remaining -= lengths[-1]

    release = []
    link_time = ready_time
    cycle = None
    site_start = None
    start_cycle = []
    underruns = []
    first = 0
    for chunk, length in enumerate(lengths):

        # fill the bank once it is free
        free = release[chunk - 2] if chunk >= 2 else ready_time
        fill_start = max(link_time, free)
        link_time = fill_start + length * link_period
        handed = link_time + handover_delay
        handed_cycle = -int(-handed // dac_period)

        # start the site at phase 0, or resume after an underrun
        if cycle is None:
            cycle = -(-handed_cycle // DRIFT_PERIOD) * DRIFT_PERIOD
            site_start = cycle
        elif handed_cycle > cycle:
            underruns.append((first, handed_cycle - cycle))
            cycle = handed_cycle

        for dwell in dwells[first:first + length]:
            start_cycle.append(cycle)
            cycle += dwell.cycles
        release.append(cycle * dac_period + release_delay)
        first += length
    return PlaySchedule(start_cycle, underruns, site_start, cycle)


# Reference scan

@dataclass(frozen=True)
class ScanConfig:
    ref_x: int = 0x8000
    ref_y: int = 0x8000
    pitch: int = 1
    dwell: int = 2
    settle: int = 16
    tail: int = 16

    @property
    def dwell_cycles(self):
        return max(self.dwell, 2)

    @property
    def cycles(self):
        """Scan length in the player: settle, raster, tail and return settle."""
        return 2 * self.settle + SCAN_SAMPLES * self.dwell_cycles + self.tail


def raster_pixel(index):
    row = index // WINDOW_SIZE
    column = index % WINDOW_SIZE
    if row % 2:
        column = WINDOW_SIZE - 1 - column
    return row, column


def raster_positions(ref_x, ref_y, pitch):
    positions = []
    for index in range(SCAN_SAMPLES):
        row, column = raster_pixel(index)
        x = (ref_x + (column - RASTER_CENTRE) * pitch) & 0xFFFF
        y = (ref_y + (row - RASTER_CENTRE) * pitch) & 0xFFFF
        positions.append((x, y))
    return positions


def scan_cycles(config, matrix, position_x, position_y, held_back=None):
    """DAC cycles of one reference scan: settle, raster, tail and return settle.

    held_back is the (x, y) of the dwell that the scan was inserted before;
    without it the return settle is left out.
    """
    offset_x = drift_offset(position_x)
    offset_y = drift_offset(position_y)
    warped = [warp(x, y, matrix, offset_x, offset_y)
              for x, y in raster_positions(config.ref_x, config.ref_y, config.pitch)]
    cycles = []

    # settle at the first raster position
    first_x, first_y = warped[0]
    cycles += [DacCycle(first_x, first_y, 1, 0)] * config.settle

    for x, y in warped:
        cycles.append(DacCycle(x, y, 0, 1))
        cycles += [DacCycle(x, y, 0, 0)] * (config.dwell_cycles - 1)

    # tail at the last raster position
    last_x, last_y = warped[-1]
    cycles += [DacCycle(last_x, last_y, 1, 0)] * config.tail

    # settle again at the held-back dwell
    if held_back is not None:
        back_x, back_y = warp(*held_back, matrix, offset_x, offset_y)
        cycles += [DacCycle(back_x, back_y, 1, 0)] * config.settle
    return cycles


def scan_insertions(dwells, interval, scan_length, busy_cycles=0, ref_enable=True):
    """Dwell indices before which a scan is inserted.

    The interval count starts at 0 with the site and runs in every site cycle,
    scans included. busy_cycles defers a due scan for that long after the previous scan ends,
    standing for the correlation and fit.
    """
    inserted = []
    count = 0
    due = False
    busy_until = -1
    cycle = 0

    def advance(cycles):
        nonlocal count, due, cycle
        for _ in range(cycles):
            count += 1
            cycle += 1
            if count >= interval:
                count = 0
                due = due or ref_enable

    for index, dwell in enumerate(dwells):
        if index and due and dwell.ref_ok and cycle >= busy_until:
            inserted.append(index)
            due = False
            advance(scan_length)
            busy_until = cycle + busy_cycles
        advance(dwell.cycles)
    return inserted


# Capture

@dataclass
class Capture:
    count: int
    window: list


def capture(samples):
    """Store samples in arrival order; the window is None unless exactly 1,600 arrived."""
    window = [[0] * WINDOW_SIZE for _ in range(WINDOW_SIZE)]
    for index, sample in enumerate(samples[:SCAN_SAMPLES]):
        row, column = raster_pixel(index)
        window[row][column] = sample & 0xFF
    count = min(len(samples), SAMPLE_COUNT_MAX)
    return Capture(count, window if len(samples) == SCAN_SAMPLES else None)


def window_to_samples(window):
    return [window[row][column] for row, column in map(raster_pixel, range(SCAN_SAMPLES))]


# Correlation

def correlate(template, window):
    surface = [[0] * LAG_COUNT for _ in range(LAG_COUNT)]
    for dy in range(LAG_COUNT):
        for dx in range(LAG_COUNT):
            total = 0
            for i in range(TEMPLATE_SIZE):
                template_row = template[i]
                window_row = window[i + dy]
                total += sum(template_row[j] * window_row[j + dx] for j in range(TEMPLATE_SIZE))
            surface[dy][dx] = total
    return surface


# Fit

@dataclass
class FitResult:
    peak: int = 0
    lag_x: int = 0
    lag_y: int = 0
    sub_x: int = 0
    sub_y: int = 0
    ok: int = 0
    border: int = 0
    low_peak: int = 0
    flat: int = 0
    sample_bad: int = 0
    error_x: int = 0
    error_y: int = 0

    @property
    def updates(self):
        return bool(self.ok or self.border)

    @property
    def flags(self):
        return (self.ok
                | self.border << 1
                | self.low_peak << 2
                | self.flat << 3
                | self.sample_bad << 4)

    @property
    def lag_word(self):
        return self.lag_y << 8 | self.lag_x

    @property
    def sub_word(self):
        return (self.sub_y & 0xFFFF) << 16 | (self.sub_x & 0xFFFF)


def surface_peak(surface):
    """Largest sum, the first in the order dy, then dx, on a tie."""
    best = (0, 0)
    for dy in range(LAG_COUNT):
        for dx in range(LAG_COUNT):
            if surface[dy][dx] > surface[best[0]][best[1]]:
                best = (dy, dx)
    return best


def subpixel(left, centre, right):
    """Return (curvature, shift in 1/256 pixel)."""
    curvature = 2 * centre - left - right
    if curvature <= 0:
        return curvature, 0
    return curvature, trunc_div(128 * (right - left), curvature)


def fit_surface(surface, threshold=0, pitch=1):
    dy, dx = surface_peak(surface)
    peak = surface[dy][dx]
    result = FitResult(peak=peak, lag_x=dx, lag_y=dy)

    # check peak height, then border, then curvature
    if peak < threshold:
        result.low_peak = 1
        return result
    if dx in (0, LAG_COUNT - 1) or dy in (0, LAG_COUNT - 1):
        result.border = 1
        result.error_x = 256 * (dx - LAG_CENTRE) * pitch
        result.error_y = 256 * (dy - LAG_CENTRE) * pitch
        return result
    curvature_x, sub_x = subpixel(surface[dy][dx - 1], peak, surface[dy][dx + 1])
    curvature_y, sub_y = subpixel(surface[dy - 1][dx], peak, surface[dy + 1][dx])
    if curvature_x <= 0 or curvature_y <= 0:
        result.flat = 1
        return result

    result.ok = 1
    result.sub_x = sub_x
    result.sub_y = sub_y
    result.error_x = (256 * (dx - LAG_CENTRE) + sub_x) * pitch
    result.error_y = (256 * (dy - LAG_CENTRE) + sub_y) * pitch
    return result


def shift_to_codes(error_x, error_y, matrix):
    """Turn pre-warp errors d (1/256 code) into output codes c through the warp matrix."""
    a11, a12, a21, a22 = matrix
    return (a11 * error_x + a12 * error_y) >> 14, (a21 * error_x + a22 * error_y) >> 14


def shift_add(coefficient_x, coefficient_y, error_x, error_y):
    """(a * dx + b * dy) >> 14 the way the fit forms one axis, bit by bit.

    For each coefficient bit, dx is added for a bit of a, then dy for a bit of b,
    and the sum is shifted right by one. Bit 17 has negative weight. Returns the
    24-bit result.
    """
    total = 0
    low = 0
    for bit in range(18):
        weight = -1 if bit == 17 else 1
        total += weight * ((coefficient_x >> bit) & 1) * error_x
        total += weight * ((coefficient_y >> bit) & 1) * error_y
        low = (low >> 1) | (total & 1) << 3
        total >>= 1
    return to_signed(total << 4 | low, 24)


def fit_scan(samples, template, threshold=0, pitch=1):
    """Capture, correlate and fit one scan; return (capture, surface or None, result)."""
    captured = capture(samples)
    if captured.window is None:
        return captured, None, FitResult(sample_bad=1)
    surface = correlate(template, captured.window)
    return captured, surface, fit_surface(surface, threshold, pitch)


@dataclass
class FitHistory:
    fail_limit: int = 0
    fail_run: int = 0
    sites_ended: int = 0
    scans_ended: int = 0
    correlations_ended: int = 0
    fits_ended: int = 0
    fit_failed: int = 0
    sample_bad: int = 0
    site_aborted: int = 0

    def end_site(self):
        self.sites_ended = (self.sites_ended + 1) & 0xFF

    def abort_site(self):
        """A site ended by rst_pat_n counts as ended and sets STATUS.site_aborted."""
        self.end_site()
        self.site_aborted = 1

    def record(self, result):
        self.scans_ended = (self.scans_ended + 1) & 0xFF
        if not result.sample_bad:
            self.correlations_ended = (self.correlations_ended + 1) & 0xFF
        self.fits_ended = (self.fits_ended + 1) & 0xFF
        if result.ok:
            self.fail_run = 0
        else:
            self.fail_run = min(self.fail_run + 1, FAIL_RUN_MAX)
            self.fit_failed = 1
        if result.sample_bad:
            self.sample_bad = 1

    def resume(self):
        self.fail_run = 0

    @property
    def pause_request(self):
        return self.fail_limit != 0 and self.fail_run >= self.fail_limit

    @property
    def counts_word(self):
        return (self.sites_ended
                | self.scans_ended << 8
                | self.correlations_ended << 16
                | self.fits_ended << 24)


def fit_registers(result, fail_run=0):
    return {
        "FIT_PEAK": result.peak & 0xFFFFFFFF,
        "FIT_LAG": result.lag_word,
        "FIT_SUB": result.sub_word,
        "FIT_RESULT": result.flags | (fail_run & 0xF) << 8,
    }


# Drift predictor

@dataclass
class Predictor:
    position_x: int = 0
    position_y: int = 0
    rate_x: int = 0
    rate_y: int = 0
    phase: int = 0
    trailing: bool = False

    @property
    def offsets(self):
        return drift_offset(self.position_x), drift_offset(self.position_y)

    def load(self, position_x, position_y, rate_x, rate_y):
        self.position_x = wrap48(position_x)
        self.position_y = wrap48(position_y)
        self.rate_x = wrap48(rate_x)
        self.rate_y = wrap48(rate_y)

    def snapshot(self):
        """LIVE_X_LO .. LIVE_RATE_Y_HI as read at 0x30 to 0x37."""
        words = []
        for value in (self.position_x, self.position_y, self.rate_x, self.rate_y):
            words += split48(value)
        return words

    def step(self, site_active):
        """Advance one clk_dac cycle."""
        if site_active:
            steps = 1
            self.trailing = True
        elif self.trailing:
            steps = 1
        elif self.phase == DRIFT_PERIOD - 1:
            steps = DRIFT_PERIOD
        else:
            steps = 0
        self.position_x = wrap48(self.position_x + steps * self.rate_x)
        self.position_y = wrap48(self.position_y + steps * self.rate_y)
        self.phase = (self.phase + 1) % DRIFT_PERIOD
        if self.phase == 0:
            self.trailing = False

    def update(self, result, alpha_shift, beta_shift, matrix=IDENTITY):
        """Apply a fit outcome: fine update on success, coarse on a border peak.

        matrix is the warp matrix active when the fit ends.
        """
        codes_x, codes_y = shift_to_codes(result.error_x, result.error_y, matrix)
        if result.ok:
            self.position_x = wrap48(self.position_x + (wrap48(codes_x << 24) >> alpha_shift))
            self.position_y = wrap48(self.position_y + (wrap48(codes_y << 24) >> alpha_shift))
            self.rate_x = wrap48(self.rate_x + (wrap48(codes_x << 24) >> beta_shift))
            self.rate_y = wrap48(self.rate_y + (wrap48(codes_y << 24) >> beta_shift))
        elif result.border:
            self.position_x = wrap48(self.position_x + wrap48(codes_x << 24))
            self.position_y = wrap48(self.position_y + wrap48(codes_y << 24))


# Pattern link reset

def cut_site(words, dwell_under_way):
    """Dwells of a site that rst_pat_n cuts while dwell_under_way plays.

    The dwell under way finishes and the site ends, and the words after it are
    discarded. For a cut during an underrun, pass the last dwell played.
    """
    return [unpack_dwell(word) for word in words[:dwell_under_way + 1]]


def activity_schedule(periods):
    """Per-cycle site activity from ('idle', n) and ('site', n) entries.

    A site waits in idle cycles until the drift phase is 0, as the player does.
    """
    activity = []
    for kind, cycles in periods:
        if kind == "site":
            while len(activity) % DRIFT_PERIOD:
                activity.append(False)
            activity += [True] * cycles
        else:
            activity += [False] * cycles
    return activity


def drift_trace(predictor, activity):
    """Positions (x, y) after every cycle of an activity list."""
    trace = []
    for active in activity:
        predictor.step(active)
        trace.append((predictor.position_x, predictor.position_y))
    return trace
