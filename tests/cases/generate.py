#!/usr/bin/env python3
# ============================================================================
# generate.py : top-level test cases from the reference model
# ============================================================================

import math
import os
import random
import sys

CASES_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(CASES_DIRECTORY)))

from model import arithmetic
from model import frontend
from model import timing
from model import vectors

# ----------------------------------------------------------------------------
# Detector, object and calibration
# ----------------------------------------------------------------------------

AIR = (780000, 560000)
WATER = (0.20, 0.17)
BONE = (0.60, 0.30)
HARDENING = 0.03
LENGTH_CODES_PER_CM = 500
COLUMN_PITCH_CM = 0.09
SCATTER_FRACTION = (0.012, 0.010)
CROSSTALK = (0.020, 0.018)
LEAKAGE = (0.015, 0.012)

AXIS_X = (7.78, -1.556)
AXIS_Y = (5.0, -2.5)

KERNEL = [700, 2100, 3400, 2200, 800, 900, 2300, 3300, 2000, 700]
KERNEL_WIDE = [3000, 5200, 6100, 5600, 2600, 2500, 4200, 5000, 4400, 2300]
KERNEL_NARROW = [0, 1500, 6800, 900, 0, 300, 1200, 7400, 1600, 0]

SAMPLE_MAX = arithmetic.SAMPLE_MAX
RESERVED = frontend.control_word(5, 0x5A5A5A5A5A)


def fixed(value, bits):
    return int(round(value * (1 << bits)))


def coefficient_values(taps_top, taps_bottom, leak, axis_x, axis_y):
    """Payloads of the twelve coefficient registers, two's complement."""
    values = [tap & 0xFFFF for tap in taps_top] + [tap & 0xFFFF for tap in taps_bottom]
    values += [leak[0], leak[1], axis_x[0], axis_x[1] & 0xFFFFF, axis_y[0], axis_y[1] & 0xFFFFF]
    return values


IDENTITY_TAPS = (0, 16384, 0)


class Detector:
    def __init__(self, seed):
        rng = random.Random(seed)

        # channel offsets and gains, shared by the four modules
        self.channel = []
        for channel in range(512):
            offset_top = min(max(int(rng.gauss(1800, 300)), 200), 4000)
            offset_bottom = min(max(int(rng.gauss(1500, 250)), 200), 4000)
            gain_top = fixed(min(max(rng.gauss(1.0, 0.04), 0.85), 1.2), 14)
            gain_bottom = fixed(min(max(rng.gauss(1.0, 0.035), 0.85), 1.2), 14)
            self.channel.append((offset_top, gain_top, offset_bottom, gain_bottom))
        self.channel[77] = (self.channel[77][0], fixed(1.27, 14)) + self.channel[77][2:]
        self.channel[301] = self.channel[301][:3] + (fixed(0.78, 14),)

        # crosstalk, leakage and grid mapping of each partition
        self.coefficients = []
        for module in range(4):
            taps = []
            for layer in range(2):
                alpha = CROSSTALK[layer] * (1 + rng.uniform(-0.1, 0.1))
                side = -alpha / (1 - 2 * alpha)
                taps.append((fixed(side * (1 + rng.uniform(-0.05, 0.05)), 14),
                             fixed(1 / (1 - 2 * alpha), 14),
                             fixed(side * (1 + rng.uniform(-0.05, 0.05)), 14)))
            leak = (fixed(LEAKAGE[0] * (1 + rng.uniform(-0.08, 0.08)), 16),
                    fixed(LEAKAGE[1] * (1 + rng.uniform(-0.08, 0.08)), 16))
            axis_x = (fixed(AXIS_X[0] * (1 + rng.uniform(-0.01, 0.01)), 12),
                      fixed(AXIS_X[1] + rng.uniform(-0.05, 0.05), 12))
            axis_y = (fixed(AXIS_Y[0] * (1 + rng.uniform(-0.01, 0.01)), 12),
                      fixed(AXIS_Y[1] + rng.uniform(-0.05, 0.05), 12))
            self.coefficients.append(coefficient_values(taps[0], taps[1], leak, axis_x, axis_y))

        self.calibration = [self.node(address >> 5, address & 31) for address in range(2048)]

    @staticmethod
    def node(i, j):
        """Water and bone path lengths at node (i, j), smooth and monotonic."""
        attenuation = []
        for layer, (position, (scale, offset)) in enumerate(((i, AXIS_X), (j, AXIS_Y))):
            log_units = (position - offset) / scale
            air = 20 - math.log2(AIR[layer])
            value = (log_units - air) * math.log(2)
            attenuation.append(value + HARDENING * value * value)
        determinant = WATER[0] * BONE[1] - BONE[0] * WATER[1]
        water = (BONE[1] * attenuation[0] - BONE[0] * attenuation[1]) / determinant
        bone = (WATER[0] * attenuation[1] - WATER[1] * attenuation[0]) / determinant
        words = []
        for length in (water, bone):
            code = length * LENGTH_CODES_PER_CM
            width = 150.0
            soft = width * math.log1p(math.exp(code / width)) if code < 40 * width else code
            words.append(min(int(round(soft)), 65535))
        return (words[0] << 16) | words[1]


class Scene:
    """Two-material phantom seen through the detector, one frame a view."""

    def __init__(self, detector, seed):
        self.detector = detector
        self.seed = seed

    def frame(self, view):
        rng = random.Random("%s-%d" % (self.seed, view))
        angle = 0.35 + 0.61 * view
        primary = [[[None] * 256 for _ in range(8)] for _ in range(2)]
        for row in range(8):
            semi_a = 9.0 * (1 + 0.015 * (row - 3.5))
            semi_b = 6.0
            width = math.sqrt((semi_a * math.cos(angle)) ** 2 + (semi_b * math.sin(angle)) ** 2)
            centre = 1.2 * math.cos(angle) + 0.5 * math.sin(angle)
            insert = 2.5 * math.cos(angle + 0.4) + 1.0 * math.sin(angle + 0.4)
            for column in range(256):
                offset = (column - 127.5) * COLUMN_PITCH_CM
                water = 0.0
                if abs(offset - centre) < width:
                    water = 2 * semi_a * semi_b / width ** 2 * math.sqrt(width ** 2 - (offset - centre) ** 2)
                bone = 0.0
                if abs(offset - insert) < 1.5:
                    bone = 2 * math.sqrt(1.5 ** 2 - (offset - insert) ** 2)
                for layer in range(2):
                    linear = WATER[layer] * water + BONE[layer] * bone
                    measured = (math.sqrt(1 + 4 * HARDENING * linear) - 1) / (2 * HARDENING)
                    scatter = SCATTER_FRACTION[layer] * AIR[layer] * math.exp(-((column - 128) / 120.0) ** 2)
                    primary[layer][row][column] = AIR[layer] * math.exp(-measured) + scatter

        samples = [[[None] * 64 for _ in range(8)] for _ in range(4)]
        for module in range(4):
            for row in range(8):
                mixed = []
                for layer in range(2):
                    alpha = CROSSTALK[layer]
                    line = primary[layer][row][64 * module:64 * module + 64]
                    mixed.append([(1 - 2 * alpha) * line[c] + alpha * (line[max(c - 1, 0)] + line[min(c + 1, 63)])
                                  for c in range(64)])
                for column in range(64):
                    top = mixed[0][column] + LEAKAGE[0] * mixed[1][column]
                    bottom = mixed[1][column] + LEAKAGE[1] * mixed[0][column]
                    offset_top, gain_top, offset_bottom, gain_bottom = self.detector.channel[64 * row + column]
                    raw = []
                    for value, offset, gain in ((top, offset_top, gain_top), (bottom, offset_bottom, gain_bottom)):
                        value += rng.gauss(0, math.sqrt(value) + 25)
                        raw.append(min(max(int(round(offset + value * 16384 / gain)), 0), SAMPLE_MAX))
                    samples[module][row][column] = tuple(raw)
        return samples


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

class Stimulus:
    def __init__(self):
        self.operations = [("ready", 100, 0)]
        self.markers = 0

    def comment(self, text):
        self.operations.append(("comment", text))

    def send(self, words, gap=0, first_gap=None):
        for position, word in enumerate(words):
            pause = first_gap if (position == 0 and first_gap is not None) else gap
            self.operations.append(("send", word, pause))

    def packet(self, mask, table, start, values, gap=0, **options):
        words = frontend.packet_words(mask, table, start, values, **options)
        self.send(words, gap)
        return words

    def marker(self, gap=0):
        self.markers += 1
        self.send([frontend.control_word(frontend.MARKER, (0x7E11 << 24) | self.markers)], gap)

    def pairs(self, frame, cells, gap=0, first_gap=None, modules=range(4)):
        words = [frontend.pair_word(m, row, column, *frame[m][row][column]) for row, column in cells for m in modules]
        self.send(words, gap, first_gap)
        return words

    def add(self, *operation):
        self.operations.append(operation)

    def probe(self):
        """Model state once every word so far has been taken."""
        flush = [("send", frontend.control_word(4), 0)] * 4
        return frontend.run_stimulus(self.operations + flush).block

    def sends(self):
        return sum(1 for operation in self.operations if operation[0] == "send")


def cells(rows, columns):
    return [(row, column) for row in rows for column in columns]


def load_tables(stimulus, detector, coefficients=None, kernel=KERNEL):
    stimulus.comment("channel table, all partitions")
    for start in range(0, 512, 8):
        values = []
        for offset_top, gain_top, offset_bottom, gain_bottom in detector.channel[start:start + 8]:
            values += [(offset_top << 16) | gain_top, (offset_bottom << 16) | gain_bottom]
        stimulus.packet(0xF, frontend.CHANNEL_TABLE, start, values)
    stimulus.comment("calibration table, all partitions")
    for start in range(0, 2048, 16):
        stimulus.packet(0xF, frontend.CALIBRATION_TABLE, start, detector.calibration[start:start + 16])
    stimulus.comment("coefficients of each partition and scatter kernel")
    for module, values in enumerate(coefficients or detector.coefficients):
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values)
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, kernel)


def channel_values(entries):
    values = []
    for offset_top, gain_top, offset_bottom, gain_bottom in entries:
        values += [(offset_top << 16) | gain_top, (offset_bottom << 16) | gain_bottom]
    return values


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(detector):
    scene = Scene(detector, "workload")
    stimulus = Stimulus()
    load_tables(stimulus, detector)
    all_cells = cells(range(8), range(64))

    stimulus.comment("view 0")
    stimulus.marker()
    stimulus.pairs(scene.frame(0), all_cells)

    stimulus.comment("view 1, throughput window over its pairs 256 to 1,983")
    stimulus.marker()
    frame = scene.frame(1)
    stimulus.pairs(frame, all_cells[:64])
    stimulus.add("mark", vectors.WINDOW_START)
    stimulus.pairs(frame, all_cells[64:496])
    stimulus.add("mark", vectors.WINDOW_END)
    stimulus.pairs(frame, all_cells[496:])

    stimulus.comment("view 2, first two rows")
    stimulus.marker()
    stimulus.pairs(scene.frame(2), cells(range(2), range(64)))
    stimulus.add("wait_drain", 0)
    return stimulus, "three views at the full link rate with a throughput window", {}


def case_latency(detector):
    scene = Scene(detector, "latency")
    stimulus = Stimulus()
    load_tables(stimulus, detector)
    gap = 44

    stimulus.comment("view 0: row starts, a tile boundary and the end of the view, %d idle link cycles a word" % gap)
    stimulus.marker(gap=255)
    frame = scene.frame(0)
    stimulus.pairs(frame, cells([0], range(6)), gap=gap, first_gap=255)
    stimulus.pairs(frame, cells([3], range(30, 34)), gap=gap)
    stimulus.pairs(frame, cells([7], range(58, 64)), gap=gap)

    stimulus.comment("view 1: a short row, then column-63 pairs alone")
    stimulus.marker(gap=255)
    frame = scene.frame(1)
    stimulus.pairs(frame, cells([5], range(56, 64)), gap=gap, first_gap=255)
    stimulus.pairs(frame, [(row, 63) for row in range(8) if row != 5], gap=gap)
    stimulus.add("wait_drain", 0)
    return stimulus, "low input rate, latency checked on every pair whose FIFO is otherwise empty", {}


def case_config(detector):
    scene = Scene(detector, "config")
    stimulus = Stimulus()
    load_tables(stimulus, detector)
    rng = random.Random("config")
    expect = {}

    def scaled(entries, factor, shift):
        return [(min(o + shift, 65535), min(int(g * factor), 65535), min(ob + shift, 65535),
                 min(int(gb * factor), 65535)) for o, g, ob, gb in entries]

    # view 0, row 0 with loads in mid-row
    stimulus.comment("view 0, kernel K1, loads in mid-row")
    stimulus.marker()
    frame = scene.frame(0)
    stimulus.pairs(frame, cells([0], range(0, 21)))
    stimulus.comment("channel entries 21-28, partitions 0 and 2")
    stimulus.packet(0x5, frontend.CHANNEL_TABLE, 21, channel_values(scaled(detector.channel[21:29], 1.06, 250)))
    stimulus.pairs(frame, cells([0], range(21, 30)))
    stimulus.comment("calibration packet with a bad CRC")
    stimulus.packet(0xF, frontend.CALIBRATION_TABLE, 32, [0] * 16, check=0xBEEF)
    stimulus.pairs(frame, cells([0], range(30, 40)))

    probe = stimulus.probe()
    used = {}
    for module in range(4):
        for column in range(40, 64):
            pair = frontend.pair_word(module, 0, column, *frame[module][0][column])
            result = probe.partitions[module].evaluate(pair, None, None)
            start_x, start_y = result["start"]
            for a in range(4):
                key = (start_x + a, start_y // 16)
                used[key] = used.get(key, 0) + 1
    node_i, half = max(sorted(used), key=lambda key: used[key])
    start = 32 * node_i + 16 * half
    stimulus.comment("calibration nodes %d-%d in use, all partitions" % (start, start + 15))
    stimulus.packet(0xF, frontend.CALIBRATION_TABLE, start,
                    [((v >> 16) * 103 // 100 << 16) | ((v & 0xFFFF) * 97 // 100)
                     for v in detector.calibration[start:start + 16]])
    stimulus.pairs(frame, cells([0], range(40, 50)))
    stimulus.comment("leakage and top taps of partition 3")
    values = list(detector.coefficients[3])
    values[0] = (values[0] - 120) & 0xFFFF
    values[6] = values[6] + 700
    values[7] = values[7] + 500
    stimulus.packet(0x8, frontend.COEFFICIENT_TABLE, 0, values[:8])
    stimulus.pairs(frame, cells([0], range(50, 56)))
    stimulus.comment("kernel K2 in mid-view")
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL_WIDE)
    stimulus.pairs(frame, cells([0], range(56, 64)))

    # loads between views
    stimulus.comment("between views: channel entries 64-71 of partitions 0 and 1, coefficients with junk bits")
    stimulus.packet(0x3, frontend.CHANNEL_TABLE, 64, channel_values(scaled(detector.channel[64:72], 0.95, -150)))
    for module in range(4):
        values = list(detector.coefficients[module])
        values[1] = (values[1] + 60 * (module + 1)) & 0xFFFF
        values[4] = (values[4] - 40 * (module + 1)) & 0xFFFF
        values = [value | (rng.randrange(1, 1 << width) << (32 - width))
                  for value, width in zip(values, [16] * 9 + [12, 16, 12])]
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values, junk=rng.randrange(1 << 29))
    stimulus.comment("calibration addresses 2040-2047 and 0-7, channel entries 508-511 and 0-3")
    stimulus.packet(0xF, frontend.CALIBRATION_TABLE, 2040,
                    [v + 0x00050003 for v in detector.calibration[2040:2048] + detector.calibration[0:8]])
    stimulus.packet(0xF, frontend.CHANNEL_TABLE, 508,
                    channel_values(scaled(detector.channel[508:512] + detector.channel[0:4], 1.02, 100)))

    # view 1, row 1 with malformed packets in mid-row
    stimulus.comment("view 1, estimates from K1, malformed packets in mid-row")
    stimulus.marker()
    frame = scene.frame(1)
    good = list(detector.coefficients[1])
    stimulus.pairs(frame, cells([1], range(0, 6)))
    stimulus.comment("count 4 with 3 payload words")
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 6, [0, 0, 0], count=4)
    stimulus.pairs(frame, cells([1], range(6, 11)))
    stimulus.comment("count 2 with 3 payload words")
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 6, [0, 0, 0], count=2)
    stimulus.pairs(frame, cells([1], range(11, 16)))
    stimulus.comment("pair inside a packet")
    words = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 0, [0] * 6)
    inside = frontend.pair_word(0, 1, 16, *frame[0][1][16])
    stimulus.send(words[:4] + [inside] + words[4:])
    stimulus.pairs(frame, [(1, 16)], modules=range(1, 4))
    stimulus.pairs(frame, cells([1], range(17, 21)))
    stimulus.comment("reserved words outside and inside a packet")
    stimulus.send([RESERVED])
    words = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 6, [0, 0])
    stimulus.send(words[:2] + [frontend.control_word(7, 1)] + words[2:])
    stimulus.pairs(frame, cells([1], range(21, 26)))
    stimulus.comment("odd channel-table count")
    stimulus.packet(0xF, frontend.CHANNEL_TABLE, 100, [0x00001000] * 3)
    stimulus.pairs(frame, cells([1], range(26, 31)))
    stimulus.comment("payload and CRC words outside a packet")
    stimulus.send([frontend.control_word(frontend.PAYLOAD, 0x12345678), frontend.control_word(frontend.CHECK, 0xFFFF)])
    stimulus.pairs(frame, cells([1], range(31, 36)))
    stimulus.comment("header inside a packet, the second packet sets partition 1 scales")
    good[8] = good[8] + 300
    good[10] = good[10] - 200
    first = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 0, [0] * 3)
    second = frontend.packet_words(0x2, frontend.COEFFICIENT_TABLE, 8, good[8:12])
    stimulus.send(first[:2] + second)
    stimulus.pairs(frame, cells([1], range(36, 41)))
    stimulus.comment("table code 5, count 0 and count 17")
    stimulus.packet(0xF, 5, 0, [0])
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 0, [], count=0)
    stimulus.pairs(frame, cells([1], range(41, 46)))
    stimulus.packet(0xF, frontend.CALIBRATION_TABLE, 0, [0] * 17, count=17)
    stimulus.pairs(frame, cells([1], range(46, 51)))
    stimulus.comment("mask 0 packet, addresses 10-13 of which 12 and 13 have no register")
    stimulus.packet(0x0, frontend.COEFFICIENT_TABLE, 0, [0] * 12)
    stimulus.packet(0x4, frontend.COEFFICIENT_TABLE, 10, [good[10] + 150, good[11] - 2000, 0x1234, 0x5678])
    stimulus.pairs(frame, cells([1], range(51, 64)))
    stimulus.comment("kernel K3 just before the marker, written at addresses 8-11 and 0-7")
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 8, KERNEL_NARROW[8:10] + [0xFFFF, 0xFFFF])
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL_NARROW[0:8])

    stimulus.comment("view 2, estimates from K2, ends at a marker inside a packet")
    stimulus.marker()
    frame = scene.frame(2)
    stimulus.pairs(frame, cells([2], range(0, 32)))
    words = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 0, [0] * 4)
    stimulus.send(words[:3] + [frontend.control_word(frontend.MARKER)] + words[3:])
    stimulus.comment("view 3, estimates from K3")
    frame = scene.frame(3)
    stimulus.pairs(frame, cells([2], range(32, 64)) + cells([3], range(64)))
    stimulus.comment("view 4, estimates from K3")
    stimulus.marker()
    stimulus.pairs(scene.frame(4), cells([7], range(64)) + cells([0], range(8)) + [(0, 63)])
    stimulus.add("wait_drain", 0)

    expect["discards"] = {"crc", "count", "overrun", "pair", "reserved", "odd", "header", "table",
                          "count range", "marker"}
    expect["drops"] = {"payload", "check", "reserved"}
    return stimulus, "table loads between views and in mid-row, malformed packets, kernel updates", expect


def case_resets(detector):
    scene = Scene(detector, "resets")
    stimulus = Stimulus()
    load_tables(stimulus, detector)
    hold = 16

    stimulus.comment("views 0 and 1")
    stimulus.marker()
    stimulus.pairs(scene.frame(0), cells([0], range(64)))
    stimulus.marker()
    frame = scene.frame(1)
    stimulus.pairs(frame, cells([1], range(50)))
    stimulus.add("wait_count", 256 + 100)
    stimulus.comment("link reset in mid-view with pairs in flight")
    stimulus.add("link_reset", hold)
    stimulus.pairs(frame, cells([2], range(64)))
    stimulus.comment("view 2 has zero estimates")
    stimulus.marker()
    stimulus.pairs(scene.frame(2), cells([3], range(64)))
    stimulus.comment("view 3, link reset after 5 of 16 payload words")
    stimulus.marker()
    frame = scene.frame(3)
    stimulus.pairs(frame, cells([4], range(40)))
    stimulus.add("wait_count", 512 + 100)
    probe = stimulus.probe()
    start = 0
    for column in range(40, 64):
        result = probe.partitions[0].evaluate(frontend.pair_word(0, 5, column, *frame[0][5][column]), None, None)
        start = 32 * (result["start"][0] + 1) + 16 * (result["start"][1] // 16)
    broken = frontend.packet_words(0xF, frontend.CALIBRATION_TABLE, start, [0x00010001] * 16)
    stimulus.send(broken[:6])
    stimulus.add("link_reset", hold)
    stimulus.comment("rest of the interrupted packet, to be dropped")
    stimulus.send(broken[6:])
    stimulus.pairs(frame, cells([5], range(64)))
    stimulus.comment("view 4 has zero estimates, core reset in mid-view")
    stimulus.marker()
    frame = scene.frame(4)
    stimulus.pairs(frame, cells([6], range(48)))
    stimulus.add("wait_count", 256 + 100)
    stimulus.add("core_reset", hold)

    stimulus.comment("pairs with reset coefficients")
    stimulus.pairs(frame, cells([6], range(16)))
    stimulus.comment("coefficients and kernel again, tables kept")
    for module, values in enumerate(detector.coefficients):
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values)
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL)
    stimulus.marker()
    frame = scene.frame(5)
    stimulus.pairs(frame, cells([7], range(64)))
    stimulus.marker()
    stimulus.pairs(scene.frame(6), cells([0], range(24)))
    stimulus.add("wait_count", 64 + 256 + 10)
    stimulus.comment("core reset after 4 of 12 payload words")
    broken = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 0, [0x4000] * 12)
    stimulus.send(broken[:5])
    stimulus.add("core_reset", hold)
    stimulus.comment("rest of the interrupted packet, to be dropped")
    stimulus.send(broken[5:])
    for module, values in enumerate(detector.coefficients):
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values)
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL)
    stimulus.comment("view 6 after the core reset has zero estimates, view 7 uses them")
    stimulus.marker()
    stimulus.pairs(scene.frame(7), cells([0], range(64)))
    stimulus.marker()
    stimulus.pairs(scene.frame(8), cells([1], range(16)) + [(1, 63)])
    stimulus.add("wait_drain", 0)
    return stimulus, "link and core resets alone, in mid-view and in mid-packet", {}


def case_backpressure(detector):
    scene = Scene(detector, "backpressure")
    stimulus = Stimulus()
    load_tables(stimulus, detector)

    stimulus.comment("view 0 with out_ready high 30% of cycles")
    stimulus.add("ready", 30, 0)
    stimulus.marker()
    frame = scene.frame(0)
    stimulus.pairs(frame, cells([0], range(64)))
    stimulus.comment("stall, then a packet while results wait")
    stimulus.add("ready", 100, 255)
    stimulus.pairs(frame, cells([1], range(20)))
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 6, [detector.coefficients[0][6] + 100])
    stimulus.add("ready", 50, 200)
    stimulus.pairs(frame, cells([1], range(20, 64)))
    stimulus.add("ready", 8, 0)
    stimulus.pairs(frame, cells([2], range(16)))

    stimulus.comment("view 1 with stalls at the marker")
    stimulus.add("ready", 70, 255)
    stimulus.marker()
    frame = scene.frame(1)
    stimulus.pairs(frame, cells([4], range(32)))
    stimulus.add("ready", 90, 255)
    stimulus.pairs(frame, cells([4], range(32, 64)))
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL_WIDE)
    stimulus.add("ready", 5, 255)
    stimulus.pairs(frame, cells([5], range(32)))
    stimulus.add("ready", 60, 255)
    stimulus.pairs(frame, cells([5], range(32, 64)))

    stimulus.comment("view 2 with out_ready high")
    stimulus.marker()
    stimulus.add("ready", 100, 0)
    stimulus.pairs(scene.frame(2), cells([6], range(64)))
    stimulus.add("wait_drain", 0)
    return stimulus, "random out_ready and long stalls", {}


def find_sample(entry, target, layer=0):
    """Raw sample whose unit-crosstalk, leakage-free correction has the given
    log attenuation, or None."""
    offset, gain = entry[2 * layer], entry[2 * layer + 1]
    low, high = 1, SAMPLE_MAX
    while low < high:
        middle = (low + high) // 2
        if arithmetic.log_attenuation(middle) > target:
            low = middle + 1
        else:
            high = middle
    value = low
    while value <= SAMPLE_MAX and arithmetic.log_attenuation(value) == target:
        guess = offset + (value * 16384) // gain
        for sample in range(guess - 3, guess + 4):
            if 0 <= sample <= SAMPLE_MAX and arithmetic.gain_correct(sample, offset, gain) == value:
                return sample
        value += 1
    return None


def case_edges(detector):
    scene = Scene(detector, "edges")
    stimulus = Stimulus()
    rng = random.Random("edges")
    low_edge = coefficient_values(IDENTITY_TAPS, IDENTITY_TAPS, (0, 0), (4096, -4096), (4096, -4096))
    high_edge = coefficient_values(IDENTITY_TAPS, IDENTITY_TAPS, (0, 0),
                                   (4096, 63 * 4096 - 1 - 4096), (4096, 31 * 4096 - 1 - 4096))
    coefficients = [low_edge, high_edge, detector.coefficients[2], detector.coefficients[3]]
    load_tables(stimulus, detector, coefficients, kernel=[0, 0, 8192, 0, 0, 0, 0, 8192, 0, 0])
    expect = {"positions": []}

    # positions on both axes: attenuation targets and the positions they give
    targets = {
        0: [(4096, 4096, 0, 0), (5325, 5325, 1229, 1229), (2000, 5325, 0, 1229), (5325, 2000, 1229, 0),
            (10240, 8191, 6144, 4095), (8191, 10240, 4095, 6144)],
        1: [(2049, 2049, 256000, 124928), (4096, 4096, 258047, 126975), (6000, 2049, 258047, 124928),
            (2049, 6000, 256000, 126975), (1, 1, 253952, 122880), (4095, 4095, 258046, 126974)],
    }
    edge_cells = [(0, 0), (7, 63), (0, 31), (7, 32), (0, 63), (7, 0), (3, 31), (4, 32), (1, 62), (6, 1)]
    others = [(row, column) for row in range(8) for column in range(64) if (row, column) not in edge_cells]
    placed = []
    for module, wanted in targets.items():
        free = edge_cells + others
        for target_x, target_y, position_x, position_y in wanted:
            for cell in free:
                entry = detector.channel[64 * cell[0] + cell[1]]
                top = find_sample(entry, target_x, 0)
                bottom = find_sample(entry, target_y, 1)
                if top is not None and bottom is not None:
                    free.remove(cell)
                    placed.append(frontend.pair_word(module, cell[0], cell[1], top, bottom))
                    expect["positions"].append((placed[-1], (position_x, position_y)))
                    break
            else:
                raise RuntimeError("no cell reaches attenuations %d, %d" % (target_x, target_y))

    # calibration nodes that force both path lengths to clamp for two pairs of partition 3
    probe = stimulus.probe()
    clamp_pairs = [frontend.pair_word(3, 2, 17, 300000, 200000), frontend.pair_word(3, 5, 44, 40000, 90000)]
    for pair in clamp_pairs:
        result = probe.partitions[3].evaluate(pair, None, None)
        (start_x, start_y), (weights_x, weights_y) = result["start"], result["weights"]
        stimulus.comment("calibration window at node (%d, %d) of partition 3, both lengths clamp"
                         % (start_x, start_y))
        for a in range(4):
            values = []
            for b in range(4):
                positive = weights_x[a] * weights_y[b] > 0
                values.append(0xFFFF0000 if positive else 0x0000FFFF)
            stimulus.packet(0x8, frontend.CALIBRATION_TABLE, 32 * (start_x + a) + start_y, values)
        expect["positions"].append((pair, result["position"]))
    expect["clamped"] = clamp_pairs

    stimulus.comment("view A: zero estimates, grid positions at the table edges")
    stimulus.marker()
    stimulus.send(placed[:6])
    stimulus.send([frontend.control_word(4)] * 4)
    stimulus.send(placed[6:])
    stimulus.send([frontend.control_word(4)] * 4)
    stimulus.send(clamp_pairs[:1] + [RESERVED] * 4 + clamp_pairs[1:] + [RESERVED] * 4)

    stimulus.comment("samples at 0 and full scale, clamps in crosstalk and leakage")
    full = SAMPLE_MAX
    extremes = [(0, 0), (full, full), (0, full), (full, 0), (1, 1), (full - 1, 5)]
    words = []
    for index, (top, bottom) in enumerate(extremes):
        words.append(frontend.pair_word(2 + index % 2, 1 + index, 10 + index, top, bottom))
    stimulus.send(words + [RESERVED] * 4)
    stimulus.comment("dark pair between bright neighbours, partition 2")
    stimulus.send([frontend.pair_word(2, 3, 20, full, full), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(2, 3, 21, 0, 0), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(2, 3, 22, full, full)] + [RESERVED] * 4)

    stimulus.comment("neighbour patterns: one module alone, other module, other row, column 63")
    frame = scene.frame(0)
    stimulus.send([frontend.pair_word(2, 4, column, *frame[2][4][column]) for column in range(10, 16)])
    stimulus.send([frontend.pair_word(3, 5, 20, *frame[3][5][20]), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(2, 5, 21, *frame[2][5][21])])
    stimulus.send([frontend.pair_word(3, 5, 30, *frame[3][5][30]), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(3, 6, 31, *frame[3][6][31])])
    stimulus.send([frontend.pair_word(0, 2, 40, *frame[0][2][40]), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(0, 2, 42, *frame[0][2][42])])
    stimulus.send([frontend.pair_word(1, 6, 62, *frame[1][6][62]), RESERVED, RESERVED, RESERVED,
                   frontend.pair_word(1, 6, 63, *frame[1][6][63]), frontend.pair_word(1, 7, 0, *frame[1][7][0]),
                   frontend.pair_word(1, 7, 0, *frame[1][7][0])])
    stimulus.pairs(frame, cells([7], range(60, 64)))

    stimulus.comment("sums of tile 0 of every partition saturate, kernel for the next view in mid-view")
    tile_cells = cells([0, 1], range(32))
    bright = []
    for count in range(300):
        row, column = tile_cells[count % 64]
        for module in range(4):
            bright.append(frontend.pair_word(module, row, column, full - rng.randrange(64), full - rng.randrange(64)))
    stimulus.send(bright[:600])
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, [65535] * 10)
    stimulus.send(bright[600:])
    stimulus.pairs(frame, cells([1], range(32, 64)))

    stimulus.comment("view B: tile 0 estimates from saturated sums, bright tile 7")
    stimulus.marker()
    frame = scene.frame(1)
    stimulus.pairs(frame, cells([0], range(0, 64, 3)))
    tile_cells = cells([6, 7], range(32, 64))
    stimulus.send([frontend.pair_word(m, row, column, full - rng.randrange(4096), full - rng.randrange(4096))
                   for row, column in tile_cells for m in range(4)])

    stimulus.comment("view C: estimates saturate")
    stimulus.marker()
    frame = scene.frame(2)
    grid = [(row, column) for row in range(8) for column in (0, 31, 32, 63)]
    stimulus.pairs(frame, grid)
    stimulus.send([frontend.pair_word(m, 4, 5, full, full) for m in range(4)] + [RESERVED] * 4)
    stimulus.add("wait_drain", 0)
    return stimulus, "table, grid, sample and estimate edges", expect


CASES = [
    ("workload", case_workload),
    ("latency", case_latency),
    ("config", case_config),
    ("resets", case_resets),
    ("backpressure", case_backpressure),
    ("edges", case_edges),
]


# ----------------------------------------------------------------------------
# Checks of the generated stimulus
# ----------------------------------------------------------------------------

def check_intent(name, run, expect):
    events = run.block.events
    if "discards" in expect:
        seen = {event[2] for event in events if event[1] == "discard"}
        missing = expect["discards"] - seen
        if missing:
            raise RuntimeError("%s: no packet discarded for %s" % (name, ", ".join(sorted(missing))))
        seen = {event[2] for event in events if event[1] == "drop"}
        missing = expect["drops"] - seen
        if missing:
            raise RuntimeError("%s: no word dropped for %s" % (name, ", ".join(sorted(missing))))
    results = {}
    for segment in run.segments:
        for result in segment:
            results.setdefault(run.block.words[result["pair_index"]]["word"], result)
    for pair, position in expect.get("positions", []):
        if results[pair]["position"] != tuple(position):
            raise RuntimeError("%s: pair %013x at %s, not %s" % (name, pair, results[pair]["position"], position))
    for pair in expect.get("clamped", []):
        if results[pair]["data"] != 0xFFFF0000:
            raise RuntimeError("%s: pair %013x gives %08x" % (name, pair, results[pair]["data"]))


def summary(name, stimulus, run, flags, schedule):
    sends = stimulus.sends()
    pairs = sum(1 for info in run.block.words.values() if info["kind"] == "pair")
    results = sum(len(segment) for segment in run.segments)
    flagged = sum(sum(segment) for segment in flags)
    line = "%-13s %6d words %5d pairs %5d results %4d flagged %3d segments %7d cycles" % (
        name, sends, pairs, results, flagged, len(run.segments), schedule["cycles"])
    if schedule["window"]:
        count, cycles, rate = schedule["window"]
        line += "  window %d results in %d cycles (%.1f M/s)" % (count, cycles, rate)
    return line


def main():
    detector = Detector("tieke-dfe")
    lines = []
    for name, build in CASES:
        stimulus, title, expect = build(detector)
        run = frontend.run_stimulus(stimulus.operations)
        if run.pending_at_end:
            raise RuntimeError("%s: pairs %s are never released" % (name, run.pending_at_end))
        check_intent(name, run, expect)
        flags = timing.latency_flags(stimulus.operations, run)
        schedule = timing.estimate(stimulus.operations, run)
        stimulus_path, expected_path = vectors.write_case(CASES_DIRECTORY, name, stimulus.operations, run,
                                                          flags, title)

        # read the files back and replay them
        replay = frontend.run_stimulus(vectors.read_stimulus(stimulus_path))
        if vectors.read_entries(expected_path) != vectors.expected_entries(replay, flags):
            raise RuntimeError("%s: files do not replay to their expected results" % name)
        lines.append(summary(name, stimulus, run, flags, schedule))
        print(lines[-1])


if __name__ == "__main__":
    main()
