# ============================================================================
# test_model.py : hand-computed checks of the reference model
# ============================================================================

import unittest

from model import arithmetic
from model import frontend


def marker():
    return frontend.control_word(frontend.MARKER)


def flat_block(node=lambda i, j: (100 * i + 10 * j, 7 * i + 300 * j)):
    """Block with unity channel tables and a linear calibration table."""
    block = frontend.Block()
    for partition in block.partitions:
        partition.channel = [(0, 16384, 0, 16384)] * 512
        partition.calibration = [node(address >> 5, address & 31) for address in range(2048)]
    return block


def feed(block, words):
    start = len(block.words)
    for offset, word in enumerate(words):
        block.push(word, start + offset)
    results = block.released
    block.released = []
    return results


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

class ArithmeticTest(unittest.TestCase):
    def test_reserved_no_data(self):
        self.assertEqual(arithmetic.reserve_no_data(65535), 65534)
        self.assertEqual(arithmetic.reserve_no_data(65534), 65534)
        self.assertEqual(arithmetic.reserve_no_data(65533), 65533)
        self.assertEqual(arithmetic.reserve_no_data(0), 0)

    def test_crc_check_value(self):
        self.assertEqual(arithmetic.crc16_bytes(b"123456789"), 0x29B1)

    def test_crc_of_packet_is_bitwise(self):
        payload = 0x31_3233_3435
        self.assertEqual(arithmetic.packet_crc([payload]), arithmetic.crc16_bytes(b"12345"))

    def test_log_table_ends(self):
        self.assertEqual(arithmetic.LOG_TABLE[0], 0)
        self.assertEqual(arithmetic.LOG_TABLE[16], 2396)
        self.assertEqual(arithmetic.LOG_TABLE[31], 4003)
        self.assertEqual(arithmetic.LOG_TABLE[32], 4096)

    def test_log_values(self):
        self.assertEqual(arithmetic.log_attenuation(1), 81920)
        self.assertEqual(arithmetic.log_attenuation(3), 81920 - 4096 - 2396)
        self.assertEqual(arithmetic.log_attenuation(1 << 16), 4 * 4096)
        self.assertEqual(arithmetic.log_attenuation(1 << 19), 4096)
        # n = 16, k = 16, r = 212, step 122: 65536 + 2396 + 101
        self.assertEqual(arithmetic.log_attenuation(100000), 81920 - 68033)
        # n = 19, k = 31, r = 255, step 93: 77824 + 4003 + 92
        self.assertEqual(arithmetic.log_attenuation(arithmetic.SAMPLE_MAX), 1)
        with self.assertRaises(ValueError):
            arithmetic.log_attenuation(0)

    def test_weights(self):
        self.assertEqual(arithmetic.cubic_weights(0), (0, 4096, 0, 0))
        self.assertEqual(arithmetic.cubic_weights(2048), (-256, 2304, 2304, -256))
        # t2 = 368, t3 = 110
        self.assertEqual(arithmetic.cubic_weights(1229), (-302, 3341, 1185, -129))
        # t2 = 4094, t3 = 4093
        self.assertEqual(arithmetic.cubic_weights(4095), (0, 0, 4096, -1))

    def test_edge_folding(self):
        self.assertEqual(arithmetic.window(0, 64), (0, (4096, 0, 0, 0)))
        self.assertEqual(arithmetic.window(1229, 64), (0, (3039, 1185, -129, 0)))
        self.assertEqual(arithmetic.window(4096, 64), (0, (0, 4096, 0, 0)))
        self.assertEqual(arithmetic.window(5 * 4096 + 2048, 64), (4, (-256, 2304, 2304, -256)))
        self.assertEqual(arithmetic.window(62 * 4096 + 2048, 64), (60, (0, -256, 2304, 2048)))
        self.assertEqual(arithmetic.window(63 * 4096 - 1, 64), (60, (0, 0, 0, 4095)))
        self.assertEqual(arithmetic.window(1229, 32), (0, (3039, 1185, -129, 0)))
        self.assertEqual(arithmetic.window(30 * 4096 + 2048, 32), (28, (0, -256, 2304, 2048)))
        self.assertEqual(arithmetic.window(31 * 4096 - 1, 32), (28, (0, 0, 0, 4095)))

    def test_position_clamps(self):
        self.assertEqual(arithmetic.grid_position(100, 4096, -4096, arithmetic.POSITION_MAX_X), 0)
        self.assertEqual(arithmetic.grid_position(81920, 65535, 0, arithmetic.POSITION_MAX_X), 63 * 4096 - 1)
        self.assertEqual(arithmetic.grid_position(8192, 6144, 100, arithmetic.POSITION_MAX_Y), 12388)

    def test_corrections(self):
        self.assertEqual(arithmetic.gain_correct(66536, 1000, 16384), 65536)
        self.assertEqual(arithmetic.gain_correct(10, 1000, 16384), 0)
        self.assertEqual(arithmetic.gain_correct(arithmetic.SAMPLE_MAX, 0, 20000), arithmetic.SAMPLE_MAX)
        # -328 * 60000 + 17040 * 65536 - 328 * 70000 = 1074093440
        self.assertEqual(arithmetic.crosstalk(60000, 65536, 70000, -328, 17040, -328), 65557)
        # 983 * 262144 rounds to 3932, 786 * 65557 to 786
        self.assertEqual(arithmetic.leakage(65557, 262144, 983, 786), (61625, 261358))
        self.assertEqual(arithmetic.subtract_scatter(1000, 70), 1)

    def test_interpolation_of_linear_table(self):
        def node(i, j):
            return 100 * i + 10 * j, 7 * i + 300 * j
        start_x, weights_x = arithmetic.window(4 * 4096 + 2048, 64)
        start_y, weights_y = arithmetic.window(2 * 4096, 32)
        # 100 * 4.5 + 20 = 470 and 7 * 4.5 + 600 = 631.5 rounded up
        self.assertEqual(arithmetic.interpolate(node, start_x, weights_x, start_y, weights_y), (470, 632))

    def test_interpolation_clamps(self):
        def node(i, j):
            return (65535, 0) if i == 3 else (0, 65535)
        start_y, weights_y = arithmetic.window(0, 32)
        start_x, weights_x = arithmetic.window(3 * 4096, 64)
        self.assertEqual(arithmetic.interpolate(node, start_x, weights_x, start_y, weights_y), (65535, 0))
        # slot weights -256, 2304, 2304, -256 from node 3
        start_x, weights_x = arithmetic.window(4 * 4096 + 2048, 64)
        self.assertEqual(arithmetic.interpolate(node, start_x, weights_x, start_y, weights_y), (0, 65535))

    def test_estimates(self):
        sums = [[0] * 8 for _ in range(4)]
        sums[1][3] = 4194304
        horizontal = [0, 16384, 32768, 16384, 0]
        vertical = [0, 0, 32768, 0, 0]
        estimates = arithmetic.scatter_estimates(sums, horizontal, vertical)
        self.assertEqual(estimates[1][2:5], [8192, 16384, 8192])
        self.assertEqual(sum(map(sum, estimates)), 32768)

    def test_estimates_round_down(self):
        sums = [[0] * 8 for _ in range(4)]
        sums[2][4] = 262153
        # H = 262148, V = 262143, so E = 4095 where rounding would give 4096
        estimates = arithmetic.scatter_estimates(sums, [0, 0, 65535, 0, 0], [0, 0, 65535, 0, 0])
        self.assertEqual(estimates[2][4], 4095)

    def test_estimates_at_grid_edge_and_saturation(self):
        sums = [[0] * 8 for _ in range(4)]
        sums[0][0] = 65536
        estimates = arithmetic.scatter_estimates(sums, [0, 0, 32768, 65535, 0], [0, 0, 32768, 0, 0])
        # H[0][0] = 32768, H[0][1] = 0 (tap h[3] reads column 2), V = H / 2
        self.assertEqual(estimates[0][0], 256)
        self.assertEqual(estimates[0][1], 0)
        sums[0][0] = arithmetic.SUM_MAX
        estimates = arithmetic.scatter_estimates(sums, [65535] * 5, [65535] * 5)
        self.assertEqual(estimates[0][0], 65535)


# ----------------------------------------------------------------------------
# Partition and block
# ----------------------------------------------------------------------------

class PairTest(unittest.TestCase):
    def test_hand_worked_pair(self):
        block = flat_block()
        partition = block.partitions[1]
        partition.channel[3 * 64 + 40] = (1000, 16384, 500, 16384)
        # c = 65536 and 262144, so at = 16384 and ab = 8192: node (4, 2)
        result = partition.process(frontend.pair_word(1, 3, 40, 66536, 262644), None)
        self.assertEqual(result["data"], (420 << 16) | 628)
        self.assertEqual(result["tile"], 3)
        self.assertEqual(result["intensity"], (4096, 16384))
        self.assertEqual(result["start"], (3, 1))

    def test_hand_worked_pair_with_fraction(self):
        block = flat_block()
        partition = block.partitions[0]
        partition.write_coefficient(9, 2048)
        result = partition.process(frontend.pair_word(0, 0, 0, 65536, 262144), None)
        self.assertEqual(result["position"], (18432, 8192))
        self.assertEqual(result["data"], (470 << 16) | 632)

    def test_neighbours_and_leakage(self):
        block = flat_block()
        partition = block.partitions[2]
        for address, value in enumerate((65208, 17040, 65208, 0, 16384, 0, 983, 786)):
            partition.write_coefficient(address, value)
        partition.left = (5, 9, 60000, 262144)
        neighbour = frontend.pair_word(2, 5, 11, 70000, 262144)
        result = partition.process(frontend.pair_word(2, 5, 10, 65536, 262144), neighbour)
        self.assertEqual(result["neighbours"], (True, True))
        self.assertEqual(result["crossed"], (65557, 262144))
        self.assertEqual(result["clean"], (61625, 261358))
        self.assertEqual(partition.left, (5, 10, 65536, 262144))

    def test_values_before_limits(self):
        block = flat_block()
        partition = block.partitions[0]
        partition.channel[0] = (1000, 32768, 0, 16384)
        # 2 * (600000 - 1000) = 1198000 before the gain limit
        result = partition.evaluate(frontend.pair_word(0, 0, 0, 600000, 5), None, None)
        self.assertEqual(result["unclamped"][("gain", 0)], 1198000)
        self.assertEqual(result["corrected"], (arithmetic.SAMPLE_MAX, 5))
        self.assertEqual(result["unclamped"][("scatter", 1)], 5)
        self.assertEqual(result["intensity"], (65535, 0))

    def test_moved_limit(self):
        block = flat_block()
        partition = block.partitions[0]
        pair = frontend.pair_word(0, 0, 0, 3000, 1)
        nominal = partition.evaluate(pair, None, None)
        self.assertEqual(nominal["scatter"], (3000, 1))
        moved = partition.evaluate(pair, None, None, {("scatter", 1): lambda value: max(value, 2)})
        self.assertEqual(moved["scatter"], (3000, 2))
        self.assertNotEqual(moved["data"], nominal["data"])
        partition.bounds = {("gain", 0): lambda value: min(max(value, 0), 2999)}
        self.assertEqual(partition.process(pair, None)["corrected"], (2999, 1))

    def test_reserved_no_data(self):
        # every node at (65535, 65533), so that each length equals its node
        block = flat_block(lambda i, j: (65535, 65533))
        partition = block.partitions[0]
        pair = frontend.pair_word(0, 0, 0, 65536, 262144)
        self.assertEqual(partition.evaluate(pair, None, None)["data"], 0xFFFFFFFD)
        partition.reserved = True
        self.assertEqual(partition.evaluate(pair, None, None)["data"], 0xFFFEFFFD)

        # at x = 4.5 the slot weights are -256, 2304, 2304, -256 from node 3,
        # so the length that is 65535 away from node 3 overflows and the
        # other is negative
        for field, data in ((0, 0xFFFE0000), (1, 0x0000FFFE)):
            block = flat_block(lambda i, j: tuple(65535 if (part == field) != (i == 3) else 0 for part in range(2)))
            partition = block.partitions[0]
            partition.write_coefficient(9, 2048)
            partition.reserved = True
            result = partition.evaluate(frontend.pair_word(0, 0, 0, 65536, 262144), None, None)
            self.assertEqual(result["unclamped"][("length", field)], 69631)
            self.assertEqual(result["unclamped"][("length", 1 - field)], -4096)
            self.assertEqual(result["data"], data)

    def test_signed_offset_register(self):
        partition = frontend.Partition(0)
        partition.write_coefficient(9, 0xABCFFFFF)
        self.assertEqual(partition.coefficient("ox"), -1)
        partition.write_coefficient(0, 0x1234FFFE)
        self.assertEqual(partition.coefficient("kl_t"), -2)

    def test_unloaded_table_is_an_error(self):
        block = frontend.Block()
        with self.assertRaises(frontend.UninitializedRead):
            feed(block, [frontend.pair_word(0, 0, 63, 1000, 1000)])


class StreamTest(unittest.TestCase):
    def test_right_neighbour_is_fourth_word(self):
        block = flat_block()
        words = [frontend.pair_word(m, 0, 5, 5000, 5000) for m in range(4)]
        words += [frontend.pair_word(0, 0, 6, 5000, 5000), frontend.pair_word(1, 0, 7, 5000, 5000),
                  frontend.pair_word(2, 1, 6, 5000, 5000), marker()]
        results = feed(block, words)
        self.assertEqual([r["neighbours"][1] for r in results], [True, False, False, False])
        self.assertEqual([r["release_index"] for r in results], [4, 5, 6, 7])
        self.assertEqual(len(block.fifo), 4)

    def test_column_63_leaves_at_once(self):
        block = flat_block()
        results = feed(block, [frontend.pair_word(3, 7, 63, 5000, 5000)])
        self.assertEqual(results[0]["release_index"], 0)
        self.assertEqual(results[0]["neighbours"], (False, False))

    def test_left_neighbour_rules(self):
        block = flat_block()
        words = [frontend.pair_word(0, 2, c, 5000, 5000) for c in (3, 4, 6, 7)]
        words += frontend.packet_words(0x1, frontend.COEFFICIENT_TABLE, 12, [0])
        words += [frontend.pair_word(0, 2, 8, 5000, 5000)]
        words += frontend.packet_words(0x2, frontend.COEFFICIENT_TABLE, 12, [0])
        words += frontend.packet_words(0xF, frontend.KERNEL_TABLE, 0, [1])
        words += [frontend.pair_word(0, 2, 9, 5000, 5000), marker(), frontend.pair_word(0, 2, 10, 5000, 5000)]
        words += [marker()] * 4
        results = feed(block, words)
        self.assertEqual([r["neighbours"][0] for r in results], [False, True, False, True, False, True, False])

    def test_packet_acceptance(self):
        cases = {
            "good": (frontend.packet_words(0xF, 2, 6, [7]), True),
            "crc": (frontend.packet_words(0xF, 2, 6, [7], check=0x1234), False),
            "short": (frontend.packet_words(0xF, 2, 6, [7], count=2), False),
            "long": (frontend.packet_words(0xF, 2, 6, [7, 8], count=1), False),
            "zero": (frontend.packet_words(0xF, 2, 6, [], count=0), False),
            "table": (frontend.packet_words(0xF, 4, 6, [7]), False),
            "odd": (frontend.packet_words(0xF, 0, 6, [7, 8, 9]), False),
            "even": (frontend.packet_words(0xF, 0, 6, [7, 8]), True),
            "junk": (frontend.packet_words(0xF, 2, 6, [7], junk=(1 << 29) - 1), True),
        }
        for name, (words, accepted) in cases.items():
            block = frontend.Block()
            feed(block, words)
            wrote = any(event[1] == "write" for event in block.events)
            self.assertEqual(wrote, accepted, name)

    def test_word_inside_packet(self):
        block = flat_block()
        packet = frontend.packet_words(0xF, 2, 6, [7, 7])
        pair = frontend.pair_word(0, 0, 63, 5000, 5000)
        for intruder in (pair, marker(), frontend.control_word(5, 0)):
            feed(block, packet[:2] + [intruder] + packet[2:])
            self.assertEqual(block.partitions[0].coefficients[6], 0)
        feed(block, packet[:2] + packet)
        self.assertEqual(block.partitions[0].coefficients[6], 7)

    def test_addresses_wrap_and_ignore(self):
        block = frontend.Block()
        feed(block, frontend.packet_words(0x4, 1, 2046, [1, 2, 3]))
        self.assertEqual(block.partitions[2].calibration[0], (0, 3))
        self.assertIsNone(block.partitions[1].calibration[0])
        feed(block, frontend.packet_words(0x4, 0, 511, [0x00010002, 0x00030004, 5, 6]))
        self.assertEqual(block.partitions[2].channel[511], (1, 2, 3, 4))
        self.assertEqual(block.partitions[2].channel[0], (0, 5, 0, 6))
        feed(block, frontend.packet_words(0x4, 2, 10, [0x11, 0x22, 0x33]))
        self.assertEqual(block.partitions[2].coefficients[10:], [0x11, 0x22])

    def test_left_neighbour_needs_same_row(self):
        block = flat_block()
        results = feed(block, [frontend.pair_word(0, 2, 5, 5000, 5000), frontend.pair_word(0, 3, 6, 5000, 5000),
                               frontend.pair_word(0, 3, 7, 5000, 5000)] + [marker()] * 4)
        self.assertEqual([r["neighbours"][0] for r in results], [False, False, True])

    def test_sums_saturate(self):
        block = flat_block()
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF)] * 256)
        self.assertEqual(block.sums[0][0][1], 256 * 65535)
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF)] * 2)
        self.assertEqual(block.sums[1][0][1], arithmetic.SUM_MAX)

    def test_kernel_addresses(self):
        block = frontend.Block()
        feed(block, frontend.packet_words(0x0, frontend.KERNEL_TABLE, 8, [1, 2, 3, 4]))
        self.assertEqual(block.kernel_shadow, [0] * 8 + [1, 2])
        self.assertEqual(block.kernel_active, [0] * 10)

    def test_kernel_becomes_active_at_marker(self):
        block = flat_block()
        feed(block, [marker()])
        feed(block, frontend.packet_words(0x0, 3, 0, [0, 0, 65535, 0, 0, 0, 0, 65535, 0, 0]))
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF)])
        feed(block, [marker()])
        self.assertEqual(block.partitions[0].estimates[0][0], 0)
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF)])
        feed(block, [marker()])
        # S = 65535, H = 65534, V = 65533, E = V >> 6
        self.assertEqual(block.partitions[0].estimates[0][1], 1023)

    def test_resets(self):
        block = flat_block()
        feed(block, frontend.packet_words(0xF, 2, 6, [983, 786]))
        feed(block, frontend.packet_words(0x0, 3, 0, [0, 0, 65535, 0, 0, 0, 0, 65535, 0, 0]) + [marker()])
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF)])
        packet = frontend.packet_words(0xF, 2, 8, [8192])
        feed(block, packet[:1])
        block.link_reset()
        feed(block, packet[1:] + [marker()])
        self.assertEqual(block.partitions[0].coefficients[6:9], [983, 786, 4096])
        self.assertEqual(block.partitions[0].estimates, [[0] * 8, [0] * 8])
        feed(block, [frontend.pair_word(0, 0, 63, 0xFFFFF, 0xFFFFF), marker()])
        self.assertNotEqual(block.partitions[0].estimates[0][1], 0)
        block.core_reset()
        self.assertEqual(block.partitions[0].coefficients, list(frontend.COEFFICIENT_RESET))
        self.assertEqual(block.partitions[0].estimates, [[0] * 8, [0] * 8])
        self.assertEqual(block.kernel_active, [0] * 10)
        self.assertEqual(block.partitions[0].channel[0], (0, 16384, 0, 16384))


def flat_load():
    words = []
    for start in range(0, 512, 8):
        words += frontend.packet_words(0xF, frontend.CHANNEL_TABLE, start, [16384] * 16)
    for start in range(0, 2048, 16):
        words += frontend.packet_words(0xF, frontend.CALIBRATION_TABLE, start, [start] * 16)
    return [("send", word, 0) for word in words]


class RunnerTest(unittest.TestCase):
    def test_reset_after_unsettled_write_is_refused(self):
        operations = [("send", word, 0) for word in frontend.packet_words(0xF, 2, 6, [1])]
        operations.append(("link_reset", 16))
        with self.assertRaises(frontend.TimingDependent):
            frontend.run_stimulus(operations)
        operations.insert(-1, ("wait_drain", 400))
        self.assertEqual(len(frontend.run_stimulus(operations).segments), 2)

    def test_kept_left_neighbour_after_link_reset_is_refused(self):
        padding = [("send", frontend.control_word(4), 0)] * 4
        operations = flat_load() + [("send", frontend.pair_word(0, 0, 62, 1000, 1000), 0)] + padding
        operations += [("wait_count", 1), ("link_reset", 16)]
        for column, refused in ((63, True), (0, False)):
            with self.subTest(column=column):
                trial = operations + [("send", frontend.pair_word(0, 0, column, 1000, 1000), 0)] + padding
                if refused:
                    with self.assertRaises(frontend.TimingDependent):
                        frontend.run_stimulus(trial)
                else:
                    run = frontend.run_stimulus(trial)
                    self.assertEqual([len(segment) for segment in run.segments], [1, 1])

    def test_revision_option_reaches_every_partition(self):
        self.assertFalse(any(p.reserved for p in frontend.run_stimulus([]).block.partitions))
        self.assertTrue(all(p.reserved for p in frontend.run_stimulus([], reserved=True).block.partitions))

    def test_unreachable_wait_is_refused(self):
        operations = [("send", frontend.pair_word(0, 0, 5, 1, 1), 0), ("wait_count", 1)]
        with self.assertRaises(ValueError):
            frontend.run_stimulus(operations)


if __name__ == "__main__":
    unittest.main()
