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


def load_tables(stimulus, detector, coefficients=None, kernel=KERNEL, calibration=None):
    stimulus.comment("channel table, all partitions")
    for start in range(0, 512, 8):
        values = []
        for offset_top, gain_top, offset_bottom, gain_bottom in detector.channel[start:start + 8]:
            values += [(offset_top << 16) | gain_top, (offset_bottom << 16) | gain_bottom]
        stimulus.packet(0xF, frontend.CHANNEL_TABLE, start, values)
    stimulus.comment("calibration table, all partitions")
    for start in range(0, 2048, 16):
        stimulus.packet(0xF, frontend.CALIBRATION_TABLE, start, (calibration or detector.calibration)[start:start + 16])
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
    stimulus.pairs(frame, cells([1], range(11, 13)))
    stimulus.comment("count 2 with 3 payload words, CRC over the header and the first 2")
    header = frontend.header_payload(0xF, frontend.COEFFICIENT_TABLE, 1, 2)
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 1, [0x2000, 0x2000, 0x2000], count=2,
                    check=arithmetic.packet_crc([header, 0x2000, 0x2000]))
    stimulus.pairs(frame, cells([1], range(13, 16)))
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


# Eight cells in every tile, in row-major order
COVER_CELLS = cells(range(8), (3, 10, 17, 24, 35, 42, 49, 56))


def estimate_probes(stimulus, detector, state, alternative, every_layer=True):
    """One pair in each tile of every partition whose result differs between
    the estimates of state, which the pair must use, and alternative ones, in
    each layer where the two differ. every_layer asks for both layers of every
    tile to differ."""
    words = []
    for tile in range(8):
        row = 2 * (tile >> 1) + (tile & 1)
        column = 32 * (tile & 1) + 5 + tile
        entry = detector.channel[64 * row + column]
        for module in range(4):
            partition = state.partitions[module]
            nominal = [layer[tile] for layer in partition.estimates]
            other = [layer[tile] for layer in alternative[module]]
            layers = [layer for layer in range(2) if other[layer] != nominal[layer]]
            if every_layer and len(layers) < 2:
                raise RuntimeError("partition %d tile %d: estimates %s and %s do not differ in both layers"
                                   % (module, tile, nominal, other))
            if not layers:
                continue
            for margin in (1500, 3000, 6000, 12000, 24000, 48000):
                samples = [next(iter(raw_samples(entry[2 * layer], entry[2 * layer + 1],
                                                 16 * max(nominal[layer], other[layer]) + margin)), None)
                           for layer in range(2)]
                if None in samples:
                    continue
                pair = frontend.pair_word(module, row, column, *samples)
                data = partition.evaluate(pair, None, None)["data"]
                seen = True
                for layer in layers:
                    partition.estimates[layer][tile] = other[layer]
                    seen = seen and partition.evaluate(pair, None, None)["data"] != data
                    partition.estimates[layer][tile] = nominal[layer]
                if seen:
                    words.append(pair)
                    break
            else:
                raise RuntimeError("no pair of partition %d shows the estimates of tile %d" % (module, tile))
    stimulus.send(words)


def view_estimates(block, kernel):
    """Estimates that a marker would write to each partition with the given kernel."""
    grids = [arithmetic.scatter_estimates(block.sums[layer], kernel[0:5], kernel[5:10]) for layer in range(2)]
    return [[[grids[layer][tile >> 1][2 * module + (tile & 1)] for tile in range(8)] for layer in range(2)]
            for module in range(4)]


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

    # Results of pairs released before a link reset must still leave, also
    # when they wait at a stalled output.
    stimulus.comment("one partition alone at the full link rate, then a stalled output and a link reset")
    stimulus.pairs(frame, cells([6], range(40)), modules=[0])
    stimulus.add("ready", 100, 255)
    stimulus.add("link_reset", hold)

    stimulus.comment("view 4 has zero estimates and covers every tile")
    stimulus.marker()
    stimulus.pairs(scene.frame(4), COVER_CELLS)
    stimulus.comment("view 5 has estimates in every tile, core reset in mid-view")
    stimulus.marker()
    frame = scene.frame(5)
    stimulus.pairs(frame, cells([6], range(48)))
    stimulus.add("wait_count", 256 + 100)
    before = stimulus.probe()
    stimulus.add("core_reset", hold)

    stimulus.comment("pairs in every tile before the first marker, which must see zero estimates")
    estimate_probes(stimulus, detector, stimulus.probe(),
                    [partition.estimates for partition in before.partitions])
    stimulus.comment("pairs with reset coefficients")
    stimulus.pairs(frame, cells([6], range(16)))
    stimulus.comment("coefficients and kernel again, tables kept")
    for module, values in enumerate(detector.coefficients):
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values)
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL)
    stimulus.comment("view 6 has zero estimates and covers every tile, view 7 has estimates")
    stimulus.marker()
    stimulus.pairs(scene.frame(6), COVER_CELLS)
    stimulus.marker()
    stimulus.pairs(scene.frame(7), cells([0], range(24)))

    # A kernel write that stays in the crossing-bus capture register must not
    # reach the kernel again after the reset, which clears it.
    stimulus.comment("kernel K2, then partitions 0 and 2 alone, so that the crossing bus last carried a kernel write")
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL_WIDE)
    stimulus.pairs(scene.frame(7), cells([0], range(24, 32)), modules=[0, 2])
    stimulus.add("wait_count", 32 + 64 + 256 + 96 + 8)
    before = stimulus.probe()
    stimulus.comment("core reset after 4 of 12 payload words")
    broken = frontend.packet_words(0xF, frontend.COEFFICIENT_TABLE, 0, [0x4000] * 12)
    stimulus.send(broken[:5])
    stimulus.add("core_reset", hold)
    stimulus.comment("rest of the interrupted packet, to be dropped")
    stimulus.send(broken[5:])
    stimulus.comment("pairs in every tile before the first marker, which must see zero estimates")
    estimate_probes(stimulus, detector, stimulus.probe(),
                    [partition.estimates for partition in before.partitions])
    for module, values in enumerate(detector.coefficients):
        stimulus.packet(1 << module, frontend.COEFFICIENT_TABLE, 0, values)
    stimulus.comment("kernel taps 0 to 8 only, tap 9 stays at its reset value of zero")
    stimulus.packet(0xF, frontend.KERNEL_TABLE, 0, KERNEL[:9])
    stimulus.comment("view 8 after the core reset has zero estimates and covers every tile, view 9 uses them")
    stimulus.marker()
    stimulus.pairs(scene.frame(8), COVER_CELLS)
    state = stimulus.probe()
    kept = list(state.kernel_active)
    kept[9] = KERNEL_WIDE[9]
    alternative = view_estimates(state, kept)
    stimulus.marker()
    stimulus.comment("pairs that see tap 9 if the reset left it at K2's value")
    estimate_probes(stimulus, detector, stimulus.probe(), alternative, every_layer=False)
    stimulus.pairs(scene.frame(9), cells([1], range(16)) + [(1, 63)])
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

    # With one partition alone, a stalled output lets both west entries of the
    # east merger fill, so that two results of one tile are merged, and summed,
    # in consecutive cycles.
    stimulus.comment("view 3: partition 0 alone in tiles 0 and 1 with out_ready high 20% of cycles")
    stimulus.add("ready", 20, 0)
    stimulus.marker()
    first = stimulus.sends()
    stimulus.pairs(scene.frame(3), cells([0, 1], range(64)), modules=[0])
    alternative = lost_report(stimulus, first)
    stimulus.comment("view 4: pairs that tell the sums of view 3 from sums that lost one report")
    stimulus.add("ready", 100, 0)
    stimulus.marker()
    estimate_probes(stimulus, detector, stimulus.probe(), alternative, every_layer=False)
    stimulus.pairs(scene.frame(4), cells([0], range(64)))
    stimulus.add("wait_drain", 0)
    return stimulus, "random out_ready and long stalls, one partition alone at a stalled output", {}


def lost_report(stimulus, first):
    """Estimates that the next marker would write if tile 0 of partition 0 had
    lost its smallest report among the pairs sent from SEND index first on."""
    flush = [("send", frontend.control_word(4), 0)] * 4
    run = frontend.run_stimulus(stimulus.operations + flush)
    state = run.block
    smallest = [None, None]
    for result in run.segments[-1]:
        info = state.words[result["pair_index"]]
        if result["pair_index"] < first or info["module"] != 0 or info["column"] >= 32 or (info["word"] >> 7) & 3:
            continue
        for layer in range(2):
            value = result["intensity"][layer]
            if smallest[layer] is None or value < smallest[layer]:
                smallest[layer] = value
    for layer in range(2):
        state.sums[layer][0][0] -= smallest[layer]
    return view_estimates(state, state.kernel_active)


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


# ----------------------------------------------------------------------------
# Limits of the partition arithmetic
# ----------------------------------------------------------------------------

# Lower limit, upper limit of each layer or axis (None where no value reaches
# it) and the register width of a value that passes a missing limit.
LIMITS = {
    "gain": (0, (SAMPLE_MAX, SAMPLE_MAX), 0xFFFFF),
    "crosstalk": (0, (SAMPLE_MAX, SAMPLE_MAX), 0xFFFFF),
    "intensity": (0, (None, None), 0xFFFFF),
    "scatter": (1, (None, None), None),
    "position": (0, (arithmetic.POSITION_MAX_X, arithmetic.POSITION_MAX_Y), None),
    "length": (0, (65535, 65535), 0xFFFF),
}
KINDS = ("at", "inside", "beyond")


def limit_value(step, layer, side, kind):
    """Value before the limit: at it, one code inside it or one code beyond it."""
    low, highs, _ = LIMITS[step]
    edge = highs[layer] if side == "high" else low
    inward = -1 if side == "high" else 1
    return {"at": edge, "inside": edge + inward, "beyond": edge - inward}[kind]


def moved_limit(step, layer, side, kind):
    """The limit as a test of the given kind must notice it moved: one code
    inward for a value at the limit, two codes inward with the limit value kept
    for a value one code inside, and missing for a value beyond, which then
    wraps to the register width (one code inward where there is no width)."""
    low, highs, mask = LIMITS[step]
    high = highs[layer]

    def standard(value):
        value = max(value, low)
        return value if high is None else min(value, high)

    if kind == "beyond" and mask is not None:
        if side == "high":
            return lambda value: value & mask if value > high else standard(value)
        return lambda value: value & mask if value < low else standard(value)
    if kind == "inside":
        if side == "high":
            return lambda value: high if value >= high - 1 else standard(value)
        return lambda value: low if value <= low + 1 else standard(value)
    if side == "high":
        return lambda value: min(standard(value), high - 1)
    return lambda value: max(standard(value), low + 1)


def limit_seen(partition, pair, neighbour, test, name=None):
    """True when the pair's value before the tested limit is the test's value
    and its result changes with the limit moved."""
    step, layer, side, kind = test
    nominal = partition.evaluate(pair, neighbour, None)
    if nominal["unclamped"].get((name or step, layer)) != limit_value(*test):
        return False
    if step == "intensity":
        return True
    moved = partition.evaluate(pair, neighbour, None, {(step, layer): moved_limit(*test)})
    return moved["data"] != nominal["data"]


def raw_samples(offset, gain, target):
    """Raw samples whose offset and gain give target before the limit."""
    guess = offset + (target * 16384) // gain
    return [x for x in range(guess - 4, guess + 5)
            if 0 <= x <= SAMPLE_MAX and ((x - offset) * gain + 8192) >> 14 == target]


def value_with_attenuation(target):
    """Smallest value whose log attenuation is at most target."""
    low, high = 1, SAMPLE_MAX
    while low < high:
        middle = (low + high) // 2
        if arithmetic.log_attenuation(middle) > target:
            low = middle + 1
        else:
            high = middle
    return low


def alternating_node(i, j):
    """Node with steep, overshoot-free interpolation between nodes 8,768 and 56,768."""
    first = 32768 + 14000 * (-1) ** i + 10000 * (-1) ** j
    second = 32768 + 10000 * (-1) ** i - 14000 * (-1) ** j
    return (first << 16) | second


def model_partition(detector, calibration, coefficients):
    partition = frontend.Partition(0)
    partition.channel = list(detector.channel)
    partition.calibration = [(value >> 16, value & 0xFFFF) for value in calibration]
    for address, value in enumerate(coefficients):
        partition.write_coefficient(address, value)
    return partition


def tune_window(start, weights, targets):
    """Node words of a 4 x 4 window that give each path length its target
    before the limit, from the window's start and slot weights."""
    (start_x, start_y), (weights_x, weights_y) = start, weights
    products = {(a, b): weights_x[a] * weights_y[b] for a in range(4) for b in range(4)}
    tuned = max(sorted(products), key=lambda slot: products[slot])
    halves = []
    for target in targets:
        high = target > 32768
        values = {slot: 65535 if (product > 0) == high else 0 for slot, product in products.items()}

        def before_limit(value):
            values[tuned] = value
            node = lambda i, j: (values[(i - start_x, j - start_y)],) * 2
            return arithmetic.interpolate(node, start_x, weights_x, start_y, weights_y,
                                          (lambda v: v, lambda v: v))[0]

        low, top = 0, 65535
        if not before_limit(low) <= target <= before_limit(top):
            raise RuntimeError("window at %s cannot reach %d" % (start, target))
        while low < top:
            middle = (low + top) // 2
            if before_limit(middle) < target:
                low = middle + 1
            else:
                top = middle
        if before_limit(low) != target:
            raise RuntimeError("window at %s skips %d" % (start, target))
        halves.append(dict(values))
    return {(start_x + a, start_y + b): (halves[0][(a, b)] << 16) | halves[1][(a, b)]
            for a in range(4) for b in range(4)}


class LimitPlan:
    """Test pairs of one phase. Every partition gets the same words, and no
    test pair has a kept left neighbour or an unplanned right one."""

    def __init__(self, stimulus, partition, rng):
        self.stimulus = stimulus
        self.partition = partition
        self.cells = [(row, column) for row in range(8) for column in range(63)]
        rng.shuffle(self.cells)
        self.last_row = None
        self.tests = []

    def entry(self, cell):
        return self.partition.channel[64 * cell[0] + cell[1]]

    def free_cells(self):
        return [cell for cell in self.cells if cell[0] != self.last_row]

    def emit(self, test, cell, samples, right=None, name=None):
        row, column = cell
        pair = frontend.pair_word(0, row, column, *samples)
        self.stimulus.send([pair | (module << 9) for module in range(4)])
        if right is not None:
            neighbour = frontend.pair_word(0, row, column + 1, *right)
            self.stimulus.send([neighbour | (module << 9) for module in range(4)])
        self.last_row = row
        if cell in self.cells:
            self.cells.remove(cell)
        self.tests.append((test, pair, name))

    def place(self, test, candidates, name=None):
        """candidates(cell) yields (top, bottom, right) sample sets."""
        for cell in self.free_cells():
            for top, bottom, right in candidates(cell):
                neighbour = None if right is None else frontend.pair_word(0, cell[0], cell[1] + 1, *right)
                pair = frontend.pair_word(0, cell[0], cell[1], top, bottom)
                if limit_seen(self.partition, pair, neighbour, test, name):
                    self.emit(test, cell, (top, bottom), right, name)
                    return
        raise RuntimeError("no pair tests %s" % (test,))


def layer_samples(layer, own, other):
    return (own, other) if layer == 0 else (other, own)


def exact_samples(entry, layer, values):
    """Raw samples of one layer of a channel for each reachable value."""
    offset, gain = entry[2 * layer], entry[2 * layer + 1]
    for value in values:
        for sample in raw_samples(offset, gain, value)[:1]:
            yield sample


def gain_candidates(plan, layer, side, target):
    other = 1 - layer
    sensing = range(SAMPLE_MAX - 12, SAMPLE_MAX - 1) if side == "high" else range(1800, 2300, 9)

    def candidates(cell):
        entry = plan.entry(cell)
        for own in exact_samples(entry, layer, [target]):
            for count, partner in enumerate(exact_samples(entry, other, sensing)):
                if count < 6:
                    yield layer_samples(layer, own, partner) + (None,)
    return candidates


def crosstalk_candidates(plan, layer, side, target):
    other = 1 - layer

    def candidates(cell):
        entry = plan.entry(cell)
        right_entry = plan.partition.channel[64 * cell[0] + cell[1] + 1]
        centres = [SAMPLE_MAX, SAMPLE_MAX - 3] if side == "high" else [1000, 1003, 1011]
        sensing = range(SAMPLE_MAX - 10, SAMPLE_MAX - 1, 2) if side == "high" else range(1900, 2100, 13)
        for centre in centres:
            for own in exact_samples(entry, layer, [centre]):
                right_values = [3 * centre + 1 - 2 * target, 3 * centre - 2 * target]
                for right_own in exact_samples(right_entry, layer, [v for v in right_values if 0 <= v <= SAMPLE_MAX]):
                    for value in sensing:
                        partner = list(exact_samples(entry, other, [value]))
                        right_partner = list(exact_samples(right_entry, other, [value]))
                        if partner and right_partner:
                            yield (layer_samples(layer, own, partner[0])
                                   + (layer_samples(layer, right_own, right_partner[0]),))
    return candidates


def intensity_candidates(plan, layer):
    other = 1 - layer
    leak = lambda value: (65535 * value + 32768) >> 16

    def candidates(cell):
        entry = plan.entry(cell)
        for value in range(3000, 3100, 7):
            for partner in exact_samples(entry, other, [value]):
                for own in exact_samples(entry, layer, [leak(value) - 1]):
                    yield layer_samples(layer, own, partner) + (None,)
    return candidates


def attenuation_candidates(plan, layer, own_values, other_attenuations):
    """Samples with the tested layer at exact values and the other layer at
    one of the given attenuations."""
    other = 1 - layer

    def candidates(cell):
        entry = plan.entry(cell)
        for own in exact_samples(entry, layer, own_values):
            for attenuation in other_attenuations:
                for partner in exact_samples(entry, other, [value_with_attenuation(attenuation)]):
                    yield layer_samples(layer, own, partner) + (None,)
    return candidates


def case_limits(detector):
    stimulus = Stimulus()
    rng = random.Random("limits")
    expect = {"limits": []}
    calibration = [alternating_node(address >> 5, address & 31) for address in range(2048)]

    # phases: low position offsets, high position offsets, crosstalk and leakage
    axis_low = (4096, -20000)
    axis_high_x = (4096, arithmetic.POSITION_MAX_X - 20000)
    axis_high_y = (4096, arithmetic.POSITION_MAX_Y - 20000)
    plain = coefficient_values(IDENTITY_TAPS, IDENTITY_TAPS, (0, 0), axis_low, axis_low)
    high = coefficient_values(IDENTITY_TAPS, IDENTITY_TAPS, (0, 0), axis_high_x, axis_high_y)
    mixing_taps = (8192, 16384, -8192)
    mixing = coefficient_values(mixing_taps, mixing_taps, (65535, 65535), (4096, -24576), (4096, 40960))

    # path-length limits: windows tuned to give each limit value before the limit
    plain_partition = model_partition(detector, calibration, plain)
    length_targets = [(65534, -1), (65535, 0), (65536, 1), (-1, 65534), (0, 65535), (1, 65536)]
    length_places = [(3, 3), (3, 9), (8, 3), (8, 9), (13, 3), (13, 9)]
    length_pairs = []
    windows = {}
    cells = iter([(row, column) for row in range(0, 8, 2) for column in range(5, 60, 9)])
    for targets, (node_x, node_y) in zip(length_targets, length_places):
        while True:
            cell = next(cells)
            entry = plain_partition.channel[64 * cell[0] + cell[1]]
            wanted = [value_with_attenuation(node_x * 4096 + 1024 + 20000),
                      value_with_attenuation(node_y * 4096 + 2048 + 20000)]
            samples = [next(iter(exact_samples(entry, layer, [value, value + 1, value + 2])), None)
                       for layer, value in enumerate(wanted)]
            if None in samples:
                continue
            pair = frontend.pair_word(0, cell[0], cell[1], *samples)
            result = plain_partition.evaluate(pair, None, None)
            if result["start"] != (node_x - 1, node_y - 1):
                continue
            windows.update(tune_window(result["start"], result["weights"], targets))
            length_pairs.append((pair, targets))
            break
    for (i, j), value in windows.items():
        calibration[32 * i + j] = value

    load_tables(stimulus, detector, [plain] * 4, kernel=KERNEL, calibration=calibration)
    plain_partition = model_partition(detector, calibration, plain)

    stimulus.comment("view A: zero estimates, path-length limits in every partition")
    stimulus.marker()
    plan = LimitPlan(stimulus, plain_partition, rng)
    for pair, targets in length_pairs:
        for length, target in enumerate(targets):
            side = "high" if target > 32768 else "low"
            kind = {65535: "at", 65534: "inside", 65536: "beyond", 0: "at", 1: "inside", -1: "beyond"}[target]
            test = ("length", length, side, kind)
            if not limit_seen(plain_partition, pair, None, test):
                raise RuntimeError("path-length pair %013x does not test %s" % (pair, test))
            plan.tests.append((test, pair, None))
        fields = frontend.pair_fields(pair)
        plan.emit(plan.tests[-1][0], (fields["row"], fields["column"]), (fields["top"], fields["bottom"]))
        plan.tests.pop()

    stimulus.comment("lower position limits and the scatter floor")
    interior = [30000, 36000, 42000, 48000, 54000]
    for layer in range(2):
        for kind in KINDS:
            test = ("position", layer, "low", kind)
            target = value_with_attenuation(limit_value(*test) + 20000)
            if arithmetic.log_attenuation(target) != limit_value(*test) + 20000:
                raise RuntimeError("no value has attenuation %d" % (limit_value(*test) + 20000))
            plan.place(test, attenuation_candidates(plan, layer, [target], interior))
        for kind in KINDS:
            test = ("scatter", layer, "low", kind)
            plan.place(test, attenuation_candidates(plan, layer, [limit_value(*test)], interior))
    expect["limits"] += plan.tests

    stimulus.comment("upper position limits")
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 0, high)
    plan.partition = model_partition(detector, calibration, high)
    plan.tests = []
    for layer in range(2):
        for kind in KINDS:
            test = ("position", layer, "high", kind)
            attenuation = limit_value(*test) - (arithmetic.POSITION_MAX_X, arithmetic.POSITION_MAX_Y)[layer] + 20000
            target = value_with_attenuation(attenuation)
            if arithmetic.log_attenuation(target) != attenuation:
                raise RuntimeError("no value has attenuation %d" % attenuation)
            plan.place(test, attenuation_candidates(plan, layer, [target], [4000, 6000, 8000, 10000]))
    expect["limits"] += plan.tests

    stimulus.comment("gain, crosstalk and report limits, seen through a leakage of one between the layers")
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 0, mixing)
    plan.partition = model_partition(detector, calibration, mixing)
    plan.tests = []
    for layer in range(2):
        for side in ("high", "low"):
            for kind in KINDS:
                test = ("gain", layer, side, kind)
                plan.place(test, gain_candidates(plan, layer, side, limit_value(*test)))
                test = ("crosstalk", layer, side, kind)
                plan.place(test, crosstalk_candidates(plan, layer, side, limit_value(*test)))
        test = ("intensity", layer, "low", "beyond")
        plan.place(test, intensity_candidates(plan, layer), name="leakage")
    expect["limits"] += plan.tests

    stimulus.comment("rounding of gain, crosstalk and leakage at both edges of a half code")
    rounding = coefficient_values(ROUNDING_TAPS, ROUNDING_TAPS, (ROUNDING_LEAK, ROUNDING_LEAK), (4096, 45920), (4096, 45920))
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 0, rounding)
    plan.partition = model_partition(detector, calibration, rounding)
    plan.tests = []
    for layer in range(2):
        for step in ("gain", "crosstalk", "leakage"):
            for edge in ("low", "high"):
                for count in range(3):
                    place_rounding(plan, step, layer, edge)
    expect["rounding"] = plan.tests

    stimulus.comment("view B: estimates from the sums of view A, one pair in each tile")
    stimulus.marker()
    stimulus.packet(0xF, frontend.COEFFICIENT_TABLE, 0, plain)
    for tile in range(8):
        row = 2 * (tile >> 1) + (tile & 1)
        column = 32 * (tile & 1) + 7 + 3 * tile
        entry = detector.channel[64 * row + column]
        samples = [next(exact_samples(entry, layer, range(30000, 30100))) for layer in range(2)]
        stimulus.send([frontend.pair_word(module, row, column, *samples) for module in range(4)])
    stimulus.send([RESERVED] * 4)
    stimulus.add("wait_drain", 0)
    return stimulus, "limits of every arithmetic step, at, inside and beyond each, and rounding edges, in every partition", expect


# Taps and leakage with odd sums, so that every rounding remainder can be reached
ROUNDING_TAPS = (0, 17061, -1023)
ROUNDING_LEAK = 4099


def rounding_remainder(step, totals):
    """Remainder of a step's sum before its shift, and the shift's modulus."""
    if step == "leakage":
        return (totals + 32768) % 65536, 65536
    return (totals + 8192) % 16384, 16384


def place_rounding(plan, step, layer, edge):
    """A pair whose sum before the rounding shift of one step lies at the low
    or the high edge of its remainder range, so that an error of a few codes
    in the product moves the result by one, and whose result shows that."""
    other = 1 - layer
    kl, kc, kr = ROUNDING_TAPS
    isolated = kl + kc + kr
    target = 0 if edge == "low" else None
    shift = (lambda value: arithmetic.sample_range(value - 1)) if edge == "low" else \
        (lambda value: arithmetic.sample_range(value + 1))
    if step == "leakage":
        # z falls as the leakage product rises
        shift = (lambda value: arithmetic.sample_range(value + 1)) if edge == "low" else \
            (lambda value: arithmetic.sample_range(value - 1))
    corrected_value = lambda value: (isolated * value + 8192) >> 14

    def candidates(cell):
        entry = plan.entry(cell)
        offset, gain = entry[2 * layer], entry[2 * layer + 1]
        partner = list(exact_samples(entry, other, [3000, 3001, 3002]))[:1]
        if step == "gain":
            for difference in range(1000, 6000):
                remainder, modulus = rounding_remainder(step, difference * gain)
                if remainder == (0 if edge == "low" else modulus - 1) and offset + difference <= SAMPLE_MAX:
                    for sample in partner:
                        yield layer_samples(layer, offset + difference, sample) + (None,)
        elif step == "crosstalk":
            right_entry = plan.partition.channel[64 * cell[0] + cell[1] + 1]
            inverse = pow(kr % 16384, -1, 16384)
            for centre in range(1200, 3000, 37):
                own = list(exact_samples(entry, layer, [centre]))
                if not own:
                    continue
                wanted = 0 if edge == "low" else 16383
                base = ((wanted - 8192 - (kl + kc) * centre) * inverse) % 16384
                for right in range(base, SAMPLE_MAX, 16384):
                    value = ((kl + kc) * centre + kr * right + 8192) >> 14
                    if not 800 <= value <= 6000:
                        continue
                    right_own = list(exact_samples(right_entry, layer, [right]))
                    right_partner = list(exact_samples(right_entry, other, [3000, 3001, 3002]))[:1]
                    if right_own and partner and right_partner:
                        yield (layer_samples(layer, own[0], partner[0])
                               + (layer_samples(layer, right_own[0], right_partner[0]),))
        else:
            inverse = pow(ROUNDING_LEAK, -1, 65536)
            wanted = 0 if edge == "low" else 65535
            base = ((wanted - 32768) * inverse) % 65536
            for crossed in range(base, SAMPLE_MAX, 65536):
                if crossed < 20000:
                    continue
                values = [v for v in range(crossed * 16384 // isolated - 2, crossed * 16384 // isolated + 3)
                          if corrected_value(v) == crossed]
                leak = (ROUNDING_LEAK * crossed + 32768) >> 16
                own_values = [v for v in range((leak + 2000) * 16384 // isolated - 2,
                                               (leak + 2000) * 16384 // isolated + 3)]
                for sample in exact_samples(entry, other, values):
                    for own in exact_samples(entry, layer, own_values):
                        yield layer_samples(layer, own, sample) + (None,)

    for cell in plan.free_cells():
        for top, bottom, right in candidates(cell):
            pair = frontend.pair_word(0, cell[0], cell[1], top, bottom)
            neighbour = None if right is None else frontend.pair_word(0, cell[0], cell[1] + 1, *right)
            result = plan.partition.evaluate(pair, neighbour, None)
            corrected = result["corrected"]
            if step == "gain":
                entry = plan.entry(cell)
                totals = (frontend.pair_fields(pair)[("top", "bottom")[layer]] - entry[2 * layer]) \
                    * entry[2 * layer + 1]
            elif step == "crosstalk":
                right_value = result["unclamped"][("right gain", layer)]
                totals = (kl + kc) * corrected[layer] + kr * right_value
            else:
                totals = ROUNDING_LEAK * result["crossed"][other]
            remainder, modulus = rounding_remainder(step, totals)
            if remainder != (0 if edge == "low" else modulus - 1):
                continue
            moved = plan.partition.evaluate(pair, neighbour, None, {(step, layer): shift})
            if moved["data"] != result["data"]:
                plan.emit(("rounding", step, layer, edge), cell, (top, bottom), right)
                plan.tests[-1] = plan.tests[-1][:2] + (result["data"],)
                return
    raise RuntimeError("no pair has its %s sum of layer %d at the %s rounding edge" % (step, layer, edge))


def check_rounding(name, run, tests):
    """Each rounding pair gives, in every partition, the result it was chosen with."""
    results = {}
    for segment in run.segments:
        for result in segment:
            results.setdefault(run.block.words[result["pair_index"]]["word"], result)
    for test, pair, data in tests:
        for module in range(4):
            if results.get(pair | (module << 9), {}).get("data") != data:
                raise RuntimeError("%s: pair %013x of partition %d left %s" % (name, pair, module, test))


def check_limits(name, operations, run, tests):
    """Every test pair meets its value, and every tested limit, moved in any
    one partition, changes the results."""
    results = {}
    for segment in run.segments:
        for result in segment:
            results.setdefault(run.block.words[result["pair_index"]]["word"], result)
    for test, pair, limit_name in tests:
        step, layer, _, _ = test
        for module in range(4):
            result = results.get(pair | (module << 9), {"unclamped": {}})
            if result["unclamped"].get((limit_name or step, layer)) != limit_value(*test):
                raise RuntimeError("%s: pair %013x of partition %d misses %s" % (name, pair, module, test))
    check_limits_seen(name, operations, run, sorted({test for test, _, _ in tests}))


def check_limits_seen(name, operations, run, tests):
    nominal = [[result["data"] for result in segment] for segment in run.segments]
    for test in tests:
        step, layer, _, _ = test
        for module in range(4):
            moved = frontend.run_stimulus(operations, {module: {(step, layer): moved_limit(*test)}})
            if [[result["data"] for result in segment] for segment in moved.segments] == nominal:
                raise RuntimeError("%s: partition %d does not show %s" % (name, module, test))


# ----------------------------------------------------------------------------
# Metal-only revision
# ----------------------------------------------------------------------------

REVISION_DIRECTORY = os.path.join(CASES_DIRECTORY, "revision")

# Path lengths before the revision's rule, first and second, one window each.
# 65,536 is an overflow that the limit clamps to 65,535.
ORDINARY_LENGTH = 12345
RESERVE_TARGETS = [(length, ORDINARY_LENGTH) for length in (65533, 65534, 65535, 65536)] \
    + [(ORDINARY_LENGTH, length) for length in (65533, 65534, 65535, 65536)] \
    + [(length, length) for length in (65533, 65534, 65535, 65536)] \
    + [(65535, 65536), (65536, 65535)]

# Window starts on both axes that the plain coefficients reach
RESERVE_STARTS = [(x, y) for x in (0, 4, 8, 12) for y in (0, 4, 8, 12)]


def add_reserve_tests(stimulus):
    """Pairs whose path lengths lie at 65,533 to 65,536 before the rule, in
    one field or both, added before the case's closing wait. Each is sent once
    to an idle output, so that its result goes to the partition's port
    straight from the interpolator, and then twice at the full link rate into
    a stalled output, so that its later results wait in a result entry."""
    drain = stimulus.operations.pop()
    if drain != ("wait_drain", 0):
        raise RuntimeError("the case does not end with its closing wait")

    stimulus.comment("view C, then view D with zero estimates, because view C has no pairs")
    stimulus.marker()
    stimulus.marker()
    state = stimulus.probe()
    partition = state.partitions[0]
    for other in state.partitions[1:]:
        if (other.coefficients, other.estimates) != (partition.coefficients, partition.estimates):
            raise RuntimeError("the partitions differ before the path-length tests")
    if any(any(layer) for layer in partition.estimates):
        raise RuntimeError("the path-length tests see non-zero estimates")

    # one window per target pair, each found from a pair a quarter node into x
    # and half a node into y, as the length limits of view A are
    tests = []
    windows = {}
    free_cells = iter([(row, column) for row in range(1, 8, 2) for column in range(5, 60, 9)])
    for targets, (start_x, start_y) in zip(RESERVE_TARGETS, RESERVE_STARTS):
        while True:
            cell = next(free_cells)
            entry = partition.channel[64 * cell[0] + cell[1]]
            wanted = [value_with_attenuation((start_x + 1) * 4096 + 1024 + 20000),
                      value_with_attenuation((start_y + 1) * 4096 + 2048 + 20000)]
            samples = [next(iter(exact_samples(entry, layer, [value, value + 1, value + 2])), None)
                       for layer, value in enumerate(wanted)]
            if None in samples:
                continue
            pair = frontend.pair_word(0, cell[0], cell[1], *samples)
            result = partition.evaluate(pair, None, None)
            if result["start"] != (start_x, start_y):
                continue
            windows.update(tune_window(result["start"], result["weights"], targets))
            tests.append((pair, targets))
            break

    stimulus.comment("calibration windows of the path-length tests at the no-data code")
    for i in sorted({i for i, _ in windows}):
        for j in sorted(j for node_i, j in windows if node_i == i and (i, j - 1) not in windows):
            values = []
            while (i, j + len(values)) in windows:
                values.append(windows[(i, j + len(values))])
            stimulus.packet(0xF, frontend.CALIBRATION_TABLE, 32 * i + j, values)

    stimulus.comment("path lengths at 65,533 to 65,536 before the rule, each pair alone at an idle output")
    for pair, _ in tests:
        stimulus.send([pair | (module << 9) for module in range(4)] + [RESERVED] * 4, first_gap=30)

    stimulus.comment("the same pairs twice at the full link rate while the output stalls for 255 cycles")
    stimulus.add("ready", 100, 255)
    for repeat in range(2):
        stimulus.send([pair | (module << 9) for pair, _ in tests for module in range(4)])
    stimulus.send([RESERVED] * 4)
    stimulus.operations.append(drain)
    return tests


def check_reserve_tests(name, run, tests):
    """Every result of a test pair has its target lengths before the rule."""
    seen = {}
    for segment in run.segments:
        for result in segment:
            word = run.block.words[result["pair_index"]]["word"]
            seen.setdefault(word, []).append(result)
    for pair, targets in tests:
        for module in range(4):
            results = seen.get(pair | (module << 9), [])
            if len(results) != 3:
                raise RuntimeError("%s: pair %013x of partition %d gives %d results, not 3"
                                   % (name, pair, module, len(results)))
            for result in results:
                before = tuple(result["unclamped"][("length", field)] for field in range(2))
                if before != targets:
                    raise RuntimeError("%s: pair %013x of partition %d has lengths %s before the rule, not %s"
                                       % (name, pair, module, before, targets))


def reserved_entry(entry):
    """An expected-results entry of a released case with the revision's rule applied."""
    if entry >> 60 != vectors.RESULT:
        return entry
    first = arithmetic.reserve_no_data((entry >> 16) & 0xFFFF)
    second = arithmetic.reserve_no_data(entry & 0xFFFF)
    return (entry & ~0xFFFFFFFF) | (first << 16) | second


LENGTH_KINDS = {65533: "65,533", 65534: "65,534", 65535: "exact 65,535"}


def length_kind(length):
    if length > 65535:
        return "clamped"
    return LENGTH_KINDS.get(length)


def reserve_counts(run):
    """Results of a case by their lengths before the rule (65,533, 65,534,
    exactly 65,535 or clamped to it), in the first field alone, the second
    alone or both, as one line."""
    counts = {}
    for segment in run.segments:
        for result in segment:
            kinds = [length_kind(result["unclamped"][("length", field)]) for field in range(2)]
            if kinds[0] and kinds[1]:
                key = ("both", "%s and %s" % tuple(kinds))
            elif kinds[0]:
                key = ("first", kinds[0])
            elif kinds[1]:
                key = ("second", kinds[1])
            else:
                continue
            counts[key] = counts.get(key, 0) + 1
    if not counts:
        return "no path length at 65,533 or above"
    places = []
    for place in ("first", "second", "both"):
        items = ["%s %d" % (kind, count) for (where, kind), count in sorted(counts.items()) if where == place]
        if items:
            places.append("%s: %s" % (place, ", ".join(items)))
    return "; ".join(places)


CASES = [
    ("workload", case_workload),
    ("latency", case_latency),
    ("config", case_config),
    ("resets", case_resets),
    ("backpressure", case_backpressure),
    ("edges", case_edges),
    ("limits", case_limits),
]


# ----------------------------------------------------------------------------
# Checks of the generated stimulus
# ----------------------------------------------------------------------------

def check_intent(name, run, expect, reserved=False):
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
    clamped = (arithmetic.reserve_no_data(65535) if reserved else 65535) << 16
    for pair in expect.get("clamped", []):
        if results[pair]["data"] != clamped:
            raise RuntimeError("%s: pair %013x gives %08x" % (name, pair, results[pair]["data"]))


def summary(name, stimulus, run, flags, schedule):
    sends = stimulus.sends()
    pairs = sum(1 for info in run.block.words.values() if info["kind"] == "pair")
    results = sum(len(segment) for segment in run.segments)
    flagged = sum(sum(segment) for segment in flags)
    line = "%-21s %6d words %5d pairs %5d results %4d flagged %3d segments %7d cycles" % (
        name, sends, pairs, results, flagged, len(run.segments), schedule["cycles"])
    if schedule["window"]:
        count, cycles, rate = schedule["window"]
        line += "  window %d results in %d cycles (%.1f M/s)" % (count, cycles, rate)
    return line


def write_checked(directory, name, stimulus, run, title, reserved=False):
    """Writes a case, reads the files back and replays them. Returns the
    expected-results entries."""
    flags = timing.latency_flags(stimulus.operations, run)
    schedule = timing.estimate(stimulus.operations, run)
    stimulus_path, expected_path = vectors.write_case(directory, name, stimulus.operations, run, flags, title)
    replay = frontend.run_stimulus(vectors.read_stimulus(stimulus_path), reserved=reserved)
    entries = vectors.read_entries(expected_path)
    if entries != vectors.expected_entries(replay, flags):
        raise RuntimeError("%s: files do not replay to their expected results" % name)
    label = os.path.normpath(os.path.join(os.path.relpath(directory, CASES_DIRECTORY), name))
    print(summary(label, stimulus, run, flags, schedule))
    return entries


def main():
    detector = Detector("tieke-dfe")
    os.makedirs(REVISION_DIRECTORY, exist_ok=True)
    for name, build in CASES:
        stimulus, title, expect = build(detector)
        run = frontend.run_stimulus(stimulus.operations)
        if run.pending_at_end:
            raise RuntimeError("%s: pairs %s are never released" % (name, run.pending_at_end))
        check_intent(name, run, expect)
        if "limits" in expect:
            check_limits(name, stimulus.operations, run, expect["limits"])
            check_rounding(name, run, expect["rounding"])
        released = write_checked(CASES_DIRECTORY, name, stimulus, run, title)

        # The revision's case is the released one with the rule, and the
        # limits case gains the path-length tests at the no-data code. The
        # released results must stay as they were, but for the rule.
        tests = add_reserve_tests(stimulus) if "limits" in expect else []
        run = frontend.run_stimulus(stimulus.operations, reserved=True)
        if run.pending_at_end:
            raise RuntimeError("%s: pairs %s are never released" % (name, run.pending_at_end))
        check_intent(name, run, expect, reserved=True)
        check_reserve_tests(name, run, tests)
        entries = write_checked(REVISION_DIRECTORY, name, stimulus, run,
                                title + ", with the metal-only revision's rule", reserved=True)
        results = [entry for entry in entries if entry >> 60 == vectors.RESULT]
        released = [reserved_entry(entry) for entry in released if entry >> 60 == vectors.RESULT]
        if results[:len(released)] != released:
            raise RuntimeError("%s: the revision's results differ from the released ones by more than the rule"
                               % name)
        print("%-21s %s" % ("", reserve_counts(run)))


if __name__ == "__main__":
    main()
