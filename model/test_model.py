#!/usr/bin/env python3
# Reference model self-test

import random
import sys
from pathlib import Path

import dpr_model as model
import gen_cases

failures = []
checks = 0


def check(condition, message):
    global checks
    checks += 1
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}")


def equal(got, expected, message):
    if got == expected or not (isinstance(got, list) and isinstance(expected, list)):
        check(got == expected, f"{message}: got {got!r}, expected {expected!r}")
        return

    # report the first difference of a long list
    if len(got) != len(expected):
        check(False, f"{message}: {len(got)} entries, expected {len(expected)}")
        return
    index = next(index for index, (left, right) in enumerate(zip(got, expected)) if left != right)
    check(False, f"{message}: entry {index} is {got[index]!r}, expected {expected[index]!r}")


def section(title):
    print(title)


# Dwell words

def test_dwell_words():
    section("dwell words")
    word = model.dwell_word(0x1234, 0xABCD, 7, blank=1, ref_ok=1) | 0xFFF8 << 48
    dwell = model.unpack_dwell(word)
    equal((dwell.x, dwell.y, dwell.count, dwell.blank, dwell.last, dwell.ref_ok),
          (0x1234, 0xABCD, 7, 1, 0, 1), "fields with reserved bits set")
    equal(model.unpack_dwell(model.dwell_word(1, 2, 0)).cycles, 1, "count 0 plays as 1")
    equal(model.unpack_dwell(model.dwell_word(1, 2, 65535)).cycles, 65535, "count 65535")
    equal(model.unpack_dwell(model.dwell_word(1, 2, 3), tlast=1).last, 1, "pat_tlast sets last")

    # two sites, the first ended by pat_tlast
    words = [model.dwell_word(index, 0, 1) for index in range(700)]
    tlast = [0] * 700
    tlast[599] = 1
    words[-1] |= 1 << 49
    sites = model.split_sites(words, tlast)
    equal([len(site) for site in sites], [600, 100], "site split")
    equal(model.bank_fills(words, tlast),
          [(0, 0, 512, False), (1, 512, 88, True), (0, 600, 100, True)], "bank fills")


# Warp

def test_warp():
    section("warp")
    identity = model.IDENTITY
    equal(model.warp(1000, 0, identity, 2, 0), (1002, 0), "identity x=1000 px=2")
    check(model.warp(1000, 0, identity, 2, 0)[0] != (16384 * 1000) >> (14 + 2),
          "shift binds after the offset add")

    # floor of a negative half
    half = model.coefficient(0x02000)
    minus_half = model.coefficient(0x3E000)
    equal(minus_half, -8192, "18-bit coefficient sign")
    equal(model.warp(3, 0, (half, 0, 0, half), 10, 0), (11, 0), "0.5 * 3 floors to 1")
    equal(model.warp(3, 0, (minus_half, 0, 0, minus_half), 10, 10), (8, 10), "-0.5 * 3 floors to -2")

    # cross terms on both axes
    matrix = (model.coefficient(0x3C000), model.Q14_ONE, model.Q14_ONE // 4, model.coefficient(0x3F000))
    equal(model.warp(100, 300, matrix, 5, 1000), (205, 950), "negative and cross terms")

    # saturation at both ends
    equal(model.warp(65535, 0, identity, 1, 0), (65535, 0), "saturate high")
    equal(model.warp(0, 0, identity, -1, -32768), (0, 0), "saturate low")
    equal(model.warp(0, 65535, (0, model.coefficient(0x20000), 0, 0), 0, 0), (0, 0), "most negative coefficient")
    equal(model.warp(65535, 65535, (0x1FFFF, 0x1FFFF, 0, 0), 0, 0), (65535, 0), "most positive coefficients")

    # drift offset rounding
    half_code = 1 << 31
    equal(model.drift_offset(2 * model.ONE_CODE + half_code), 3, "+2.5 rounds up")
    equal(model.drift_offset(-2 * model.ONE_CODE - half_code), -2, "-2.5 rounds up")
    equal(model.drift_offset(2 * model.ONE_CODE + half_code - 1), 2, "just below +2.5 rounds down")
    equal(model.drift_offset(-2 * model.ONE_CODE - half_code - 1), -3, "just below -2.5 rounds down")
    equal(model.drift_offset(model.wrap48((1 << 47) - 1)), 32768, "largest position")

    # played dwell word
    played = model.play_dwell(model.unpack_dwell(model.dwell_word(10, 20, 0, blank=1)),
                              identity, model.ONE_CODE, -model.ONE_CODE)
    equal(model.dac_word(played), 1 << 48 | 1 << 32 | 19 << 16 | 11, "dac word")


# Reference raster

def test_raster():
    section("reference raster")
    positions = model.raster_positions(0x8000, 0x8000, 3)
    equal(positions[0], (0x8000 - 60, 0x8000 - 60), "first dwell")
    equal(positions[39], (0x8000 + 57, 0x8000 - 60), "end of row 0")
    equal(positions[40], (0x8000 + 57, 0x8000 - 57), "row 1 starts at column 39")
    equal(positions[79], (0x8000 - 60, 0x8000 - 57), "row 1 ends at column 0")
    equal(positions[20 * 40 + 20], (0x8000, 0x8000), "centre pixel")
    equal(model.raster_positions(5, 65530, 1)[0], (65521, 65510), "low wrap modulo 65,536")
    equal(model.raster_positions(65530, 65530, 1)[1560], (13, 13), "high wrap modulo 65,536")
    equal(model.raster_positions(65530, 65530, 1)[1599], (65510, 13), "last dwell at column 0")

    # settle, raster and tail cycles
    config = model.ScanConfig(pitch=2, dwell=1, settle=5, tail=7)
    cycles = model.scan_cycles(config, model.IDENTITY, 3 * model.ONE_CODE, 0)
    equal(len(cycles), 5 + 1600 * 2 + 7, "scan length with dwell raised to 2")
    equal(cycles[0], model.DacCycle(0x8000 - 40 + 3, 0x8000 - 40, 1, 0), "settle at the first position")
    equal(cycles[5], model.DacCycle(0x8000 - 40 + 3, 0x8000 - 40, 0, 1), "first raster dwell")
    equal(cycles[6].strobe, 0, "strobe in the first cycle only")
    equal(cycles[-1], model.DacCycle(0x8000 - 40 + 3, 0x8000 + 38, 1, 0), "tail at the last position")
    equal(sum(cycle.strobe for cycle in cycles), 1600, "one strobe per raster dwell")

    # return settle at the held-back dwell
    cycles = model.scan_cycles(config, model.IDENTITY, 3 * model.ONE_CODE, 0, held_back=(0x1234, 0x4321))
    equal(len(cycles), config.cycles, "scan length with the return settle")
    equal(len(cycles), 5 + 1600 * 2 + 7 + 5, "return settle of REF_SETTLE cycles")
    equal(cycles[-6], model.DacCycle(0x8000 - 40 + 3, 0x8000 + 38, 1, 0), "tail ends at the last position")
    equal(cycles[-5:], [model.DacCycle(0x1234 + 3, 0x4321, 1, 0)] * 5, "return settle blanked at the held-back dwell")
    half = model.coefficient(0x02000)
    cycles = model.scan_cycles(config, (half, 0, 0, half), 0, 0, held_back=(101, 7))
    equal(cycles[-1], model.DacCycle(50, 3, 1, 0), "return settle position is warped")
    quiet = model.ScanConfig(settle=0, tail=3)
    cycles = model.scan_cycles(quiet, model.IDENTITY, 0, 0, held_back=(9, 9))
    equal((len(cycles), quiet.cycles, cycles[-1].x), (1600 * 2 + 3, 1600 * 2 + 3, 0x8000 - 20),
          "no return settle when REF_SETTLE is 0")


# Capture

def test_capture():
    section("capture")
    generator = random.Random(7)
    window = [[generator.randint(0, 255) for _ in range(40)] for _ in range(40)]
    samples = model.window_to_samples(window)
    equal(samples[40], window[1][39], "sample 40 is row 1 column 39")
    captured = model.capture(samples)
    equal((captured.count, captured.window), (1600, window), "round trip")

    equal(model.capture(samples[:-1]).count, 1599, "lost sample count")
    check(model.capture(samples[:-1]).window is None, "lost sample gives no window")
    equal(model.capture(samples + [9]).count, 1601, "extra sample count")
    check(model.capture(samples + [9]).window is None, "extra sample gives no window")
    equal(model.capture(samples * 2).count, 2047, "count saturates")
    result = model.fit_scan(samples[:-1], gen_cases.mark_template())[2]
    equal((result.flags, result.peak, result.lag_word, result.sub_word, result.error_x),
          (0x10, 0, 0, 0, 0), "sample_bad fit")


# Correlation

def test_correlation():
    section("correlation")
    zero_template = [[0] * 32 for _ in range(32)]
    window = [[(row * 40 + column) % 251 for column in range(40)] for row in range(40)]

    # a single template pixel copies the window
    template = [row[:] for row in zero_template]
    template[0][0] = 1
    surface = model.correlate(template, window)
    equal(surface, [[window[dy][dx] for dx in range(9)] for dy in range(9)], "unit pixel at (0, 0)")

    # one pixel each meets at one lag
    template = [row[:] for row in zero_template]
    template[5][7] = 2
    point = [[0] * 40 for _ in range(40)]
    point[9][12] = 3
    surface = model.correlate(template, point)
    equal(surface[4][5], 6, "point pair value")
    equal(sum(map(sum, surface)), 6, "point pair elsewhere zero")

    # full scale stays within 26 bits
    full = [[255] * 40 for _ in range(40)]
    surface = model.correlate([[255] * 32 for _ in range(32)], full)
    equal(surface[8][8], 1024 * 255 * 255, "full scale")
    check(surface[8][8] < 1 << 26, "full scale below 2^26")


# Fit

def parabola_surface():
    # P has its vertex at dx = 4.25 and Q at dy = 3.6
    def along_x(d):
        return -16 * (4 * d - 17) ** 2

    def along_y(d):
        return -25 * (5 * d - 18) ** 2

    return [[100000 + along_x(dx) + along_y(dy) for dx in range(9)] for dy in range(9)]


def test_fit():
    section("fit")
    surface = parabola_surface()
    result = model.fit_surface(surface, 0, 1)
    equal((result.lag_x, result.lag_y), (4, 4), "parabola peak lag")
    equal(result.sub_x, 64, "x vertex +0.25 px")
    equal(result.sub_y, -102, "y vertex -0.4 px truncated toward zero")
    equal((result.error_x, result.error_y, result.flags), (64, -102, 1), "errors at pitch 1")
    result = model.fit_surface(surface, 0, 3)
    equal((result.error_x, result.error_y), (192, -306), "errors at pitch 3")

    # shifted lag
    shifted = [[surface[min(dy + 2, 8)][max(dx - 1, 0)] for dx in range(9)] for dy in range(9)]
    result = model.fit_surface(shifted, 0, 1)
    equal((result.lag_x, result.lag_y, result.error_x, result.error_y), (5, 2, 320, -614), "shifted lag")

    # threshold
    peak = result.peak
    equal(model.fit_surface(shifted, peak, 1).ok, 1, "threshold equal to the peak passes")
    low = model.fit_surface(shifted, peak + 1, 1)
    equal((low.flags, low.error_x, low.error_y, low.sub_word, low.lag_word),
          (4, 0, 0, 0, 0x205), "threshold above the peak")

    # ties and border
    uniform = [[500] * 9 for _ in range(9)]
    result = model.fit_surface(uniform, 0, 2)
    equal((result.lag_x, result.lag_y, result.flags), (0, 0, 2), "uniform surface is a border peak at (0, 0)")
    equal((result.error_x, result.error_y), (-2048, -2048), "coarse error at pitch 2")
    tie = [[0] * 9 for _ in range(9)]
    tie[3][7] = tie[3][2] = tie[6][1] = 9
    equal(model.surface_peak(tie), (3, 2), "first of equal values in dy, dx order")
    edge = [row[:] for row in tie]
    edge[5][8] = 10
    result = model.fit_surface(edge, 0, 1)
    equal((result.flags, result.error_x, result.error_y), (2, 1024, 256), "border at dx 8")
    equal(model.fit_surface(edge, 11, 1).flags, 4, "low peak wins over border")

    # curvature of the first maximum is always positive
    generator = random.Random(8)
    flats = 0
    for _ in range(3000):
        levels = generator.randint(1, 4)
        surface = [[generator.randint(0, levels) for _ in range(9)] for _ in range(9)]
        flats += model.fit_surface(surface).flat
    equal(flats, 0, "no flat outcome over random surfaces")
    equal(model.subpixel(10, 10, 10), (0, 0), "zero curvature")

    # register words
    registers = model.fit_registers(model.FitResult(peak=5, lag_x=3, lag_y=6, sub_x=-2, sub_y=100, ok=1), 0)
    equal(registers, {"FIT_PEAK": 5, "FIT_LAG": 0x603, "FIT_SUB": 0x0064FFFE, "FIT_RESULT": 1}, "register words")


def test_mark_shift():
    section("mark shift")
    template = gen_cases.mark_template()
    equal(model.surface_peak(model.correlate(template, gen_cases.mark_window(0, 0, noise=0))),
          (4, 4), "centred mark peaks at lag (4, 4)")
    for offset_x, offset_y in ((0.30, -0.20), (-0.45, 0.10), (0.15, 0.40), (1.25, -0.60), (-2.35, 2.80), (-3.2, -1.1)):
        window = gen_cases.mark_window(offset_x, offset_y, seed=21)
        result = model.fit_scan(model.window_to_samples(window), template)[2]
        fitted_x = result.error_x / 256
        fitted_y = result.error_y / 256
        print(f"  offset ({offset_x:+.2f}, {offset_y:+.2f}) px fitted ({fitted_x:+.3f}, {fitted_y:+.3f})")
        equal(result.ok, 1, f"fit ok at ({offset_x}, {offset_y})")
        check(abs(fitted_x - offset_x) < 0.05 and abs(fitted_y - offset_y) < 0.05,
              f"fitted shift ({fitted_x:.3f}, {fitted_y:.3f}) near ({offset_x}, {offset_y})")

    # pitch scales the error in codes
    window = gen_cases.mark_window(0.3, -0.2, seed=21)
    single = model.fit_scan(model.window_to_samples(window), template, 0, 1)[2]
    triple = model.fit_scan(model.window_to_samples(window), template, 0, 3)[2]
    equal((triple.error_x, triple.error_y), (3 * single.error_x, 3 * single.error_y), "pitch 3 error")


# Shift to DAC codes

def test_shift_codes():
    section("shift to DAC codes")
    equal(model.shift_to_codes(-2048, 777, model.IDENTITY), (-2048, 777), "identity keeps d")
    matrix = (model.coefficient(0x04400), model.coefficient(0x3F800), model.coefficient(0x00C00), model.Q14_ONE)
    equal(model.shift_to_codes(300, -200, matrix), (343, -144), "worked example")
    half = model.coefficient(0x02000)
    equal(model.shift_to_codes(-3, 3, (half, 0, 0, half)), (-2, 1), "arithmetic shift floors")

    # the fit's shift-add against the products, at the corners and at random
    largest = 1152 * 255
    corners = [0, 1, -1, 0x1FFFF, -0x20000, 0x04000, 0x3FFF]
    errors = [0, 1, -1, largest, -largest, 255, -256 * 1024]
    mismatches = 0
    for a in corners:
        for b in corners:
            for dx in errors:
                for dy in errors:
                    mismatches += model.shift_add(a, b, dx, dy) != ((a * dx + b * dy) >> 14)
    generator = random.Random(9)
    for _ in range(20000):
        a = generator.randint(-0x20000, 0x1FFFF)
        b = generator.randint(-0x20000, 0x1FFFF)
        dx = generator.randint(-largest, largest)
        dy = generator.randint(-largest, largest)
        mismatches += model.shift_add(a, b, dx, dy) != ((a * dx + b * dy) >> 14)
    equal(mismatches, 0, "shift-add equals (a dx + b dy) >>> 14 in 24 bits")
    check(abs((-0x20000 * -largest * 2) >> 14) < 1 << 23, "largest result fits 24 bits")


# Predictor

def test_predictor():
    section("predictor update")
    predictor = model.Predictor()
    predictor.update(model.FitResult(ok=1, error_x=64, error_y=-102), 2, 6)
    equal(predictor.position_x, 1 << 28, "x position += (64 << 24) >>> 2")
    equal(predictor.position_y, -102 << 22, "y position += (-102 << 24) >>> 2")
    equal(predictor.rate_x, 1 << 24, "x rate += (64 << 24) >>> 6")
    equal(predictor.rate_y, -102 << 18, "y rate += (-102 << 24) >>> 6")

    # arithmetic shift rounds toward minus infinity
    predictor = model.Predictor()
    predictor.update(model.FitResult(ok=1, error_x=-1, error_y=1), 30, 63)
    equal((predictor.position_x, predictor.position_y), (-1, 0), "shift by 30")
    equal((predictor.rate_x, predictor.rate_y), (-1, 0), "shift by 63")

    # border moves the position only
    predictor = model.Predictor(rate_x=7)
    predictor.update(model.FitResult(border=1, lag_x=8, lag_y=0, error_x=1024 * 3, error_y=-1024 * 3), 5, 5)
    equal(predictor.offsets, (12, -12), "coarse move at pitch 3")
    equal((predictor.rate_x, predictor.rate_y), (7, 0), "coarse move keeps the rate")

    # updates go through the warp matrix
    rotate = (0, model.coefficient(0x3C000), model.Q14_ONE, 0)
    predictor = model.Predictor()
    predictor.update(model.FitResult(border=1, error_x=1024, error_y=0), 0, 0, rotate)
    equal(predictor.offsets, (0, 4), "border move turned by the matrix")
    predictor = model.Predictor()
    matrix = (model.coefficient(0x04400), model.coefficient(0x3F800), model.coefficient(0x00C00), model.Q14_ONE)
    predictor.update(model.FitResult(ok=1, error_x=300, error_y=-200), 4, 8, matrix)
    equal((predictor.position_x, predictor.position_y), (343 << 20, -144 << 20), "fine update in output codes")
    equal((predictor.rate_x, predictor.rate_y), (343 << 16, -144 << 16), "rate update in output codes")

    # failed fits change nothing
    predictor = model.Predictor(position_x=5, rate_y=9)
    for result in (model.FitResult(low_peak=1), model.FitResult(flat=1), model.FitResult(sample_bad=1)):
        predictor.update(result, 0, 0)
    equal((predictor.position_x, predictor.position_y, predictor.rate_x, predictor.rate_y), (5, 0, 0, 9),
          "no update on failure")
    equal([model.FitResult(**{name: 1}).updates for name in ("ok", "border", "low_peak", "flat", "sample_bad")],
          [True, True, False, False, False], "outcomes that update")

    # 48-bit wrap and register halves
    predictor = model.Predictor(position_x=(1 << 47) - 1)
    predictor.update(model.FitResult(ok=1, error_x=1), 0, 0)
    equal(predictor.position_x, -(1 << 47) + (1 << 24) - 1, "position wraps at 48 bits")
    equal(model.split48(-1), (0xFFFFFFFF, 0xFFFF), "split -1")
    equal(model.join48(0, 0x8000), -(1 << 47), "join sign")
    predictor = model.Predictor()
    predictor.load(model.join48(1, 2), model.join48(3, 4), model.join48(5, 6), model.join48(7, 8))
    equal(predictor.snapshot(), [1, 2, 3, 4, 5, 6, 7, 8], "snapshot words")

    # fail run and pause
    history = model.FitHistory(fail_limit=3)
    for _ in range(2):
        history.record(model.FitResult(border=1))
    check(not history.pause_request, "no pause after two failures")
    history.record(model.FitResult(sample_bad=1))
    check(history.pause_request, "pause after three failures")
    for _ in range(20):
        history.record(model.FitResult(low_peak=1))
    equal(history.fail_run, 15, "fail run saturates")
    equal(history.counts_word, 23 << 24 | 22 << 16 | 23 << 8, "counts")
    history.record(model.FitResult(ok=1))
    history.end_site()
    equal((history.fit_failed, history.sample_bad), (1, 1), "sticky failure flags")
    equal(history.fail_run, 0, "success clears the fail run")
    equal(history.counts_word & 0xFF, 1, "sites ended")
    history.fail_run = 3
    history.resume()
    check(not history.pause_request, "resume clears the pause")

    # a site cut by rst_pat_n
    words = [model.dwell_word(index, index, 2) for index in range(10)]
    equal([dwell.x for dwell in model.cut_site(words, 3)], [0, 1, 2, 3], "cut site ends after the dwell under way")
    history = model.FitHistory()
    history.abort_site()
    equal((history.counts_word & 0xFF, history.site_aborted), (1, 1), "cut site counts and sets site_aborted")


def test_drift():
    section("drift predictor")
    rate = 3 * (1 << 20) + 5

    # idle, then a site from the next phase 0, then idle again
    activity = model.activity_schedule([("idle", 300), ("site", 1000), ("idle", 500)])
    equal(activity.index(True), 512, "site waits for phase 0")
    trace = model.drift_trace(model.Predictor(rate_x=rate, rate_y=-rate), activity)
    equal(trace[254][0], 0, "nothing before phase 255")
    equal(trace[255][0], 256 * rate, "256 times the rate at phase 255")
    equal(trace[511][0], 512 * rate, "second idle period")
    equal(trace[512][0], 513 * rate, "first site cycle")
    equal(trace[1511][0], 1512 * rate, "last site cycle")
    equal(trace[1535][0], 1536 * rate, "rate per cycle until phase 0")
    equal(trace[1536][0], 1536 * rate, "idle again at phase 0")
    equal(trace[1790][0], 1536 * rate, "hold until phase 255")
    equal(trace[1791][0], 1792 * rate, "idle step")
    equal(trace[1791][1], -1792 * rate, "negative rate")

    # every period boundary sees rate times cycles whatever the activity
    generator = random.Random(9)
    periods = []
    for _ in range(20):
        periods.append((generator.choice(("idle", "site")), generator.randint(1, 900)))
    activity = model.activity_schedule(periods)
    activity += [False] * (-len(activity) % 256)
    trace = model.drift_trace(model.Predictor(rate_x=rate), activity)
    check(all(trace[end - 1][0] == end * rate for end in range(256, len(activity) + 1, 256)),
          "drift at every period boundary")

    # a blank dwell inside a site drifts like any other
    dwells = [model.Dwell(0, 0, 10), model.Dwell(0, 0, 50, blank=1), model.Dwell(0, 0, 10)]
    site_cycles = sum(dwell.cycles for dwell in dwells)
    trace = model.drift_trace(model.Predictor(rate_x=rate), [True] * site_cycles)
    equal(trace[-1][0], 70 * rate, "blank dwell drifts by its length")

    # the offset steps inside a dwell
    predictor = model.Predictor(position_x=model.ONE_CODE // 2 - 3 * (1 << 20), rate_x=1 << 20)
    cycles = model.site_cycles([model.dwell_word(100, 200, 5, last=1)], model.IDENTITY, predictor)
    equal([cycle.x for cycle in cycles], [100, 100, 101, 101, 101], "offset steps at +0.5 code")
    equal([cycle.strobe for cycle in cycles], [1, 0, 0, 0, 0], "one strobe per dwell")


# Underrun

def test_underrun():
    section("count-1 underrun")
    words, matrix, position_x, position_y = gen_cases.site_count1()
    dwells = [model.unpack_dwell(word) for word in words]
    schedule = model.link_play_schedule(dwells)
    print(f"  estimate: start cycle {schedule.site_start}, {len(schedule.underruns)} underruns "
          f"{[index for index, _ in schedule.underruns]}")
    equal([index for index, _ in schedule.underruns], [512, 1024, 1536, 2048, 2560],
          "underruns at bank boundaries")
    equal(schedule.site_start % 256, 0, "site starts at phase 0")

    # underrun gaps hold the position blanked and lose nothing
    played = model.play_site(words, matrix, position_x, position_y)
    gaps = dict(schedule.underruns)
    cycles = model.dac_cycles(played, gaps)
    equal(len(cycles), 3000 + sum(gaps.values()), "cycle count")
    resume = 512 + gaps[512]
    equal(cycles[512], model.DacCycle(played[511].x, played[511].y, 1, 0), "underrun holds the last position")
    equal(cycles[resume], model.DacCycle(played[512].x, played[512].y, 0, 1), "resume with the next dwell")
    errors, visible, hidden = model.compare_played(played, cycles)
    equal((errors, visible, hidden), ([], 5, 0), "no dwell lost or repeated")

    # a lost and a repeated dwell are caught
    lost = model.dac_cycles(played[:700] + played[701:], gaps)
    check(model.compare_played(played, lost)[0], "lost dwell detected")
    repeated = model.dac_cycles(played[:700] + [played[700]] + played[700:], gaps)
    check(model.compare_played(played, repeated)[0], "repeated dwell detected")

    # a gap after a blank dwell is merged into it
    blank_run = [model.Played(1, 1, 0, 2), model.Played(2, 2, 1, 3), model.Played(3, 3, 0, 1)]
    errors, visible, hidden = model.compare_played(blank_run, model.dac_cycles(blank_run, {2: 4}))
    equal((errors, visible, hidden), ([], 0, 1), "gap hidden behind a blank dwell")
    moved = model.dac_cycles(played[:3], {}) + [model.DacCycle(0, 0, 1, 0)] + model.dac_cycles(played[3:6], {})
    check(model.compare_played(played[:6], moved)[0], "gap away from the held position detected")
    equal(schedule.underrun_register, 5, "UNDERRUNS value")


def test_scan_insertion():
    section("scan insertion")
    dwells = [model.Dwell(0, 0, 10, ref_ok=index in (7, 8, 30)) for index in range(40)]
    equal(model.scan_insertions(dwells, 25, 10), [7, 8, 30], "scan at the next ref_ok dwell")
    equal(model.scan_insertions(dwells, 25, 10, busy_cycles=50), [7, 30], "busy correlator defers")
    equal(model.scan_insertions(dwells, 25, 10, ref_enable=False), [], "REF_EN clear")


# Generated files

def read_hex(name):
    lines = (Path(gen_cases.CASE_DIR) / name).read_text().splitlines()
    check(lines[0] == gen_cases.HEADER, f"{name} header")
    return [int(line, 16) for line in lines[1:]]


def test_case_files():
    section("case files")
    if not Path(gen_cases.CASE_DIR, "template.hex").exists():
        check(False, "tests/cases not generated")
        return
    template_bytes = read_hex("template.hex")
    template = [template_bytes[row * 32:row * 32 + 32] for row in range(32)]
    equal(template, gen_cases.mark_template(), "template.hex")

    for name, _, _, _ in gen_cases.FIT_CASES:
        samples = read_hex(f"scan_{name}.hex")
        surface = read_hex(f"surface_{name}.hex")
        fit = read_hex(f"fit_{name}.hex")
        pitch = read_hex(f"pitch_{name}.hex")[0]
        equal((len(samples), len(surface), len(fit)), (1600, 81, 7), f"{name} file lengths")
        _, computed, result = model.fit_scan(samples, template, fit[4], pitch)
        equal(surface, [value for row in computed for value in row], f"surface_{name}")
        expected = [result.peak, result.lag_word, result.sub_word, result.flags, fit[4],
                    result.error_x & 0xFFFFFFFF, result.error_y & 0xFFFFFFFF]
        equal(fit, expected, f"fit_{name}")
        print(f"  {name}: flags {result.flags:05b} lag ({result.lag_y}, {result.lag_x}) "
              f"error ({result.error_y}, {result.error_x}) at pitch {pitch}")

    for name, _ in gen_cases.SITE_CASES:
        words = read_hex(f"site_{name}.hex")
        config = read_hex(f"cfg_{name}.hex")
        matrix = tuple(model.coefficient(value) for value in config[:4])
        position_x = model.join48(config[4], config[5])
        position_y = model.join48(config[6], config[7])
        played = model.play_site(words, matrix, position_x, position_y)
        equal(read_hex(f"dac_{name}.hex"), [model.dac_word(dwell) for dwell in played], f"dac_{name}")
        lasts = [index for index, word in enumerate(words) if word >> 49 & 1]
        equal(lasts, [len(words) - 1], f"site_{name} last flag")

    # coverage of the warp cases
    raw = read_hex("dac_warp.hex")
    for axis, shift in (("x", 0), ("y", 16)):
        codes = [word >> shift & 0xFFFF for word in raw]
        check(0 in codes and 0xFFFF in codes, f"warp case saturates {axis} at both ends")
    equal(len(raw), 1000, "warp case length")
    config = read_hex("cfg_warp.hex")
    matrix = [model.coefficient(value) for value in config[:4]]
    floored = 0
    for word in read_hex("site_warp.hex"):
        dwell = model.unpack_dwell(word)
        for first, second in ((matrix[0], matrix[1]), (matrix[2], matrix[3])):
            total = first * dwell.x + second * dwell.y
            floored += total < 0 and total % model.Q14_ONE != 0
    check(floored > 100, f"warp case has {floored} negative sums that floor")
    count1 = read_hex("site_count1.hex")
    check(all(word >> 32 & 0xFFFF == 1 and not word >> 48 & 1 for word in count1), "count1 unblanked count 1")
    long_counts = [word >> 32 & 0xFFFF for word in read_hex("site_long.hex")]
    equal((long_counts.count(0), max(long_counts)), (1, 300), "long case counts")


def main():
    test_dwell_words()
    test_warp()
    test_raster()
    test_capture()
    test_correlation()
    test_fit()
    test_mark_shift()
    test_shift_codes()
    test_predictor()
    test_drift()
    test_underrun()
    test_scan_insertion()
    test_case_files()

    if failures:
        print(f"MODEL TEST FAIL: {len(failures)} of {checks} checks failed")
        return 1
    print(f"MODEL TEST PASS: {checks} checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
