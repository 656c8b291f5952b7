# ============================================================================
# frontend.py : word-level model of the decomposition front end
# ============================================================================

from collections import deque

from model import arithmetic

# ----------------------------------------------------------------------------
# Word fields
# ----------------------------------------------------------------------------

MARKER = 0
HEADER = 1
PAYLOAD = 2
CHECK = 3

CHANNEL_TABLE = 0
CALIBRATION_TABLE = 1
COEFFICIENT_TABLE = 2
KERNEL_TABLE = 3

COEFFICIENT_NAMES = ("kl_t", "kc_t", "kr_t", "kl_b", "kc_b", "kr_b",
                     "lt", "lb", "sx", "ox", "sy", "oy")
COEFFICIENT_RESET = (0, 16384, 0, 0, 16384, 0, 0, 0, 4096, 0, 4096, 0)
COEFFICIENT_WIDTH = (16, 16, 16, 16, 16, 16, 16, 16, 16, 20, 16, 20)


def pair_word(module, row, column, top, bottom):
    return ((top & 0xFFFFF) << 32) | ((bottom & 0xFFFFF) << 12) | (module << 9) | (row << 6) | column


def control_word(kind, payload=0):
    return ((payload & ((1 << 40) - 1)) << 12) | (1 << 11) | (kind << 8)


def header_payload(mask, table, start, count, ignored=0):
    return (mask << 36) | (table << 32) | ((start & 0xFFFF) << 16) | ((ignored & 0x7FF) << 5) | (count & 0x1F)


def packet_words(mask, table, start, values, count=None, junk=0, check=None):
    """Header, payload and CRC words of one packet. junk fills ignored bits."""
    if count is None:
        count = len(values)
    header = header_payload(mask, table, start, count, junk & 0x7FF)
    payloads = [header] + [(((junk >> 3) & 0xFF) << 32) | (value & 0xFFFFFFFF) for value in values]
    if check is None:
        check = arithmetic.packet_crc(payloads)
    words = [control_word(HEADER, header)]
    words += [control_word(PAYLOAD, payload) for payload in payloads[1:]]
    words.append(control_word(CHECK, (((junk >> 5) & 0xFFFFFF) << 16) | (check & 0xFFFF)))
    return words


def is_pair(word):
    return not (word >> 11) & 1


def pair_fields(word):
    return {
        "top": (word >> 32) & 0xFFFFF,
        "bottom": (word >> 12) & 0xFFFFF,
        "module": (word >> 9) & 3,
        "row": (word >> 6) & 7,
        "column": word & 63,
    }


def control_fields(word):
    return (word >> 8) & 7, (word >> 12) & ((1 << 40) - 1)


class UninitializedRead(Exception):
    pass


class TimingDependent(Exception):
    """The stimulus makes the expected results depend on timing."""


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

class Partition:
    def __init__(self, index, reserved=False):
        self.index = index
        self.channel = [None] * 512
        self.calibration = [None] * 2048
        self.bounds = None
        self.reserved = reserved
        self.reset()

    def reset(self):
        self.coefficients = list(COEFFICIENT_RESET)
        self.estimates = [[0] * 8, [0] * 8]
        self.left = None

    def coefficient(self, name):
        address = COEFFICIENT_NAMES.index(name)
        value = self.coefficients[address]
        if name in ("sx", "sy", "lt", "lb"):
            return value
        return arithmetic.signed(value, COEFFICIENT_WIDTH[address])

    def write_coefficient(self, address, value):
        if address < len(COEFFICIENT_NAMES):
            self.coefficients[address] = value & ((1 << COEFFICIENT_WIDTH[address]) - 1)

    def channel_entry(self, channel):
        entry = self.channel[channel]
        if entry is None:
            raise UninitializedRead("partition %d channel %d" % (self.index, channel))
        return entry

    def node(self, i, j):
        value = self.calibration[32 * i + j]
        if value is None:
            raise UninitializedRead("partition %d node (%d, %d)" % (self.index, i, j))
        return value

    def evaluate(self, pair, neighbour, left, bounds=None):
        """Result of one pair. neighbour is the right neighbour's word or None,
        left the kept (row, column, top, bottom) or None. bounds maps (step,
        layer) to a function that replaces the limit of that step, for steps
        gain, crosstalk, leakage, intensity, scatter, position and length
        (layer 0 is the top layer, the first axis or P1)."""
        fields = pair_fields(pair)
        row = fields["row"]
        column = fields["column"]
        channel = 64 * row + column
        unclamped = {}

        def bound(step, layer, default, name=None):
            replacement = (bounds or {}).get((step, layer), default)

            def apply(value):
                unclamped[(name or step, layer)] = value
                return replacement(value)
            return apply

        # offset and gain
        offset_top, gain_top, offset_bottom, gain_bottom = self.channel_entry(channel)
        top = arithmetic.gain_correct(fields["top"], offset_top, gain_top,
                                      bound("gain", 0, arithmetic.sample_range))
        bottom = arithmetic.gain_correct(fields["bottom"], offset_bottom, gain_bottom,
                                         bound("gain", 1, arithmetic.sample_range))
        right_top, right_bottom = top, bottom
        if neighbour is not None:
            near = pair_fields(neighbour)
            offset_top, gain_top, offset_bottom, gain_bottom = self.channel_entry(channel + 1)
            right_top = arithmetic.gain_correct(near["top"], offset_top, gain_top,
                                                bound("gain", 0, arithmetic.sample_range, "right gain"))
            right_bottom = arithmetic.gain_correct(near["bottom"], offset_bottom, gain_bottom,
                                                   bound("gain", 1, arithmetic.sample_range, "right gain"))
        left_used = left is not None and left[0] == row and left[1] == column - 1
        left_top, left_bottom = (left[2], left[3]) if left_used else (top, bottom)

        # crosstalk and leakage
        crossed_top = arithmetic.crosstalk(left_top, top, right_top, self.coefficient("kl_t"),
                                           self.coefficient("kc_t"), self.coefficient("kr_t"),
                                           bound("crosstalk", 0, arithmetic.sample_range))
        crossed_bottom = arithmetic.crosstalk(left_bottom, bottom, right_bottom, self.coefficient("kl_b"),
                                              self.coefficient("kc_b"), self.coefficient("kr_b"),
                                              bound("crosstalk", 1, arithmetic.sample_range))
        clean_top, clean_bottom = arithmetic.leakage(crossed_top, crossed_bottom,
                                                     self.coefficient("lt"), self.coefficient("lb"),
                                                     (bound("leakage", 0, arithmetic.sample_range),
                                                      bound("leakage", 1, arithmetic.sample_range)))

        # scatter
        tile = 2 * (row >> 1) + (column >> 5)
        scatter_top = arithmetic.subtract_scatter(clean_top, self.estimates[0][tile],
                                                  bound("scatter", 0, arithmetic.scatter_floor))
        scatter_bottom = arithmetic.subtract_scatter(clean_bottom, self.estimates[1][tile],
                                                     bound("scatter", 1, arithmetic.scatter_floor))

        # logarithms and grid
        attenuation_top = arithmetic.log_attenuation(scatter_top)
        attenuation_bottom = arithmetic.log_attenuation(scatter_bottom)
        position_x = arithmetic.grid_position(attenuation_top, self.coefficient("sx"),
                                              self.coefficient("ox"), arithmetic.POSITION_MAX_X,
                                              bound("position", 0, lambda value: arithmetic.clamp(
                                                  value, 0, arithmetic.POSITION_MAX_X)))
        position_y = arithmetic.grid_position(attenuation_bottom, self.coefficient("sy"),
                                              self.coefficient("oy"), arithmetic.POSITION_MAX_Y,
                                              bound("position", 1, lambda value: arithmetic.clamp(
                                                  value, 0, arithmetic.POSITION_MAX_Y)))
        start_x, weights_x = arithmetic.window(position_x, 64)
        start_y, weights_y = arithmetic.window(position_y, 32)
        first, second = arithmetic.interpolate(self.node, start_x, weights_x, start_y, weights_y,
                                               (bound("length", 0, arithmetic.length_range),
                                                bound("length", 1, arithmetic.length_range)))
        if self.reserved:
            first = arithmetic.reserve_no_data(first)
            second = arithmetic.reserve_no_data(second)

        # The report takes its own limit, because the design need not clamp the
        # value that it subtracts the scatter from: the floor of 1 hides it there.
        report_top = bound("intensity", 0, arithmetic.sample_range)(unclamped[("leakage", 0)]) >> 4
        report_bottom = bound("intensity", 1, arithmetic.sample_range)(unclamped[("leakage", 1)]) >> 4

        return {
            "data": ((first & 0xFFFF) << 16) | (second & 0xFFFF),
            "tile": tile,
            "intensity": (report_top & 0xFFFF, report_bottom & 0xFFFF),
            "corrected": (top, bottom),
            "neighbours": (left_used, neighbour is not None),
            "crossed": (crossed_top, crossed_bottom),
            "clean": (clean_top, clean_bottom),
            "scatter": (scatter_top, scatter_bottom),
            "attenuation": (attenuation_top, attenuation_bottom),
            "position": (position_x, position_y),
            "start": (start_x, start_y),
            "weights": (weights_x, weights_y),
            "unclamped": unclamped,
        }

    def process(self, pair, neighbour):
        result = self.evaluate(pair, neighbour, self.left, self.bounds)
        fields = pair_fields(pair)
        self.left = (fields["row"], fields["column"]) + result["corrected"]
        return result


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------

class Block:
    def __init__(self, reserved=False):
        self.partitions = [Partition(m, reserved) for m in range(4)]
        self.fifo = deque()
        self.packet = None
        self.kernel_shadow = [0] * 10
        self.kernel_active = [0] * 10
        self.sums = self._empty_sums()
        self.sums_valid = False
        self.released = []
        self.events = []
        self.words = {}

    @staticmethod
    def _empty_sums():
        return [[[0] * arithmetic.TILE_COLUMNS for _ in range(arithmetic.TILE_ROWS)] for _ in range(2)]

    # ------------------------------------------------------------------ input

    def push(self, word, index):
        self.words[index] = {"word": word, "kind": "pair" if is_pair(word) else "control"}
        self.fifo.append((word, index))
        self._advance()

    def _advance(self):
        while self.fifo:
            word, index = self.fifo[0]
            if not is_pair(word):
                self.fifo.popleft()
                self._control(word, index)
                continue
            if self.packet is not None:
                self._discard("pair", index)
            column = word & 63
            if column == 63:
                self._release(word, index, index, None)
            elif len(self.fifo) >= 5:
                follower, follower_index = self.fifo[4]
                neighbour = None
                if is_pair(follower) and (follower >> 6) & 0x3F == (word >> 6) & 0x3F \
                        and follower & 63 == column + 1:
                    neighbour = follower
                self._release(word, index, follower_index, neighbour)
            else:
                break
            self.fifo.popleft()

    def _release(self, word, index, releasing_index, neighbour):
        module = (word >> 9) & 3
        partition = self.partitions[module]
        result = partition.process(word, neighbour)
        fields = pair_fields(word)
        tile_row = fields["row"] >> 1
        tile_column = 2 * module + (fields["column"] >> 5)
        for layer in range(2):
            total = self.sums[layer][tile_row][tile_column] + result["intensity"][layer]
            self.sums[layer][tile_row][tile_column] = min(total, arithmetic.SUM_MAX)
        result["pair_index"] = index
        result["release_index"] = releasing_index
        result["module"] = module
        self.words[index].update(release=releasing_index, module=module, column=fields["column"])
        self.events.append((index, "pair", module, fields["row"], fields["column"]))
        self.released.append(result)

    # ---------------------------------------------------------------- control

    def _control(self, word, index):
        kind, payload = control_fields(word)
        info = self.words[index]
        if kind == MARKER:
            info["kind"] = "marker"
            if self.packet is not None:
                self._discard("marker", index)
            self._view_update(index)
        elif kind == HEADER:
            info["kind"] = "header"
            if self.packet is not None:
                self._discard("header", index)
            self.packet = {"header": payload, "payloads": [], "index": index}
        elif kind == PAYLOAD:
            info["kind"] = "payload"
            if self.packet is None:
                self.events.append((index, "drop", "payload"))
                return
            count = self.packet["header"] & 0x1F
            if len(self.packet["payloads"]) >= min(count, 16):
                self._discard("overrun", index)
                return
            self.packet["payloads"].append(payload)
        elif kind == CHECK:
            info["kind"] = "check"
            if self.packet is None:
                self.events.append((index, "drop", "check"))
                return
            self._close(payload & 0xFFFF, index)
        else:
            info["kind"] = "reserved"
            if self.packet is not None:
                self._discard("reserved", index)
            self.events.append((index, "drop", "reserved"))

    def _discard(self, reason, index):
        self.events.append((index, "discard", reason, self.packet["index"]))
        self.packet = None

    def _close(self, check, index):
        header = self.packet["header"]
        payloads = self.packet["payloads"]
        count = header & 0x1F
        table = (header >> 32) & 0xF
        reason = None
        if not 1 <= count <= 16:
            reason = "count range"
        elif len(payloads) != count:
            reason = "count"
        elif arithmetic.packet_crc([header] + payloads) != check:
            reason = "crc"
        elif table > KERNEL_TABLE:
            reason = "table"
        elif table == CHANNEL_TABLE and count % 2:
            reason = "odd"
        if reason is not None:
            self._discard(reason, index)
            return
        self.packet = None
        self._write(header, payloads, index)
        self.words[index].update(write=True, count=count, table=table)

    def _write(self, header, payloads, index):
        mask = (header >> 36) & 0xF
        table = (header >> 32) & 0xF
        start = (header >> 16) & 0xFFFF
        data = [payload & 0xFFFFFFFF for payload in payloads]
        self.events.append((index, "write", table, mask, start, len(data)))

        if table == KERNEL_TABLE:
            for k, value in enumerate(data):
                address = (start + k) % 16
                if address < 10:
                    self.kernel_shadow[address] = value & 0xFFFF
            return

        for partition in self.partitions:
            if not (mask >> partition.index) & 1:
                continue
            partition.left = None
            self.events.append((index, "clear", partition.index))
            if table == CHANNEL_TABLE:
                for k in range(len(data) // 2):
                    top = data[2 * k]
                    bottom = data[2 * k + 1]
                    partition.channel[(start + k) % 512] = (top >> 16, top & 0xFFFF,
                                                            bottom >> 16, bottom & 0xFFFF)
            elif table == CALIBRATION_TABLE:
                for k, value in enumerate(data):
                    partition.calibration[(start + k) % 2048] = (value >> 16, value & 0xFFFF)
            else:
                for k, value in enumerate(data):
                    partition.write_coefficient((start + k) % 16, value)

    def _view_update(self, index):
        estimates = []
        for layer in range(2):
            if self.sums_valid:
                estimates.append(arithmetic.scatter_estimates(self.sums[layer], self.kernel_active[0:5],
                                                      self.kernel_active[5:10]))
            else:
                estimates.append([[0] * arithmetic.TILE_COLUMNS for _ in range(arithmetic.TILE_ROWS)])
        for partition in self.partitions:
            for layer in range(2):
                for tile in range(8):
                    column = 2 * partition.index + (tile & 1)
                    partition.estimates[layer][tile] = estimates[layer][tile >> 1][column]
            partition.left = None
            self.events.append((index, "clear", partition.index))
        self.events.append((index, "marker", self.sums_valid, estimates))
        self.kernel_active = list(self.kernel_shadow)
        self.sums = self._empty_sums()
        self.sums_valid = True

    # ----------------------------------------------------------------- resets

    def link_reset(self):
        self.fifo.clear()
        if self.packet is not None:
            self.events.append((None, "discard", "reset", self.packet["index"]))
        self.packet = None
        self.sums_valid = False

    def core_reset(self):
        self.fifo.clear()
        if self.packet is not None:
            self.events.append((None, "discard", "reset", self.packet["index"]))
        self.packet = None
        for partition in self.partitions:
            partition.reset()
        self.kernel_shadow = [0] * 10
        self.kernel_active = [0] * 10
        self.sums = self._empty_sums()
        self.sums_valid = False


# ----------------------------------------------------------------------------
# Stimulus runner
# ----------------------------------------------------------------------------

class Run:
    def __init__(self, reserved=False):
        self.segments = [[]]
        self.block = Block(reserved)
        self.pending_at_end = []


def run_stimulus(operations, bounds=None, reserved=False):
    """Expected results of a list of operations (see model.vectors).

    Raises TimingDependent where a reset would make the state after it depend
    on how far the design had got, and ValueError where a wait cannot end.
    bounds maps a partition index to the limits it evaluates with (see
    Partition.evaluate). reserved gives the metal-only revision's results,
    in which no path length is 0xFFFF."""
    run = Run(reserved)
    block = run.block
    for index, limits in (bounds or {}).items():
        block.partitions[index].bounds = limits
    segment_start = 0
    checked = 0
    synced = -1
    uncertain = [None] * 4
    send_index = 0

    for position, operation in enumerate(operations):
        name = operation[0]
        if name == "send":
            block.push(operation[1], send_index)
            send_index += 1

            # a kept left neighbour that a link reset may have left behind
            for event in block.events[checked:]:
                if event[1] == "clear":
                    uncertain[event[2]] = None
                elif event[1] == "pair" and uncertain[event[2]] is not None:
                    if event[4] > 0 and (event[3], event[4] - 1) in uncertain[event[2]]:
                        raise TimingDependent("pair %d may see a left neighbour kept from before the reset"
                                              % event[0])
                    uncertain[event[2]] = None
            checked = len(block.events)
            run.segments[-1].extend(block.released)
            block.released = []

        elif name == "wait_count":
            segment = run.segments[-1]
            if operation[1] > len(segment):
                raise ValueError("WAIT_COUNT %d at operation %d can never end" % (operation[1], position))
            if operation[1] > 0:
                synced = max(synced, segment[operation[1] - 1]["pair_index"])

        elif name == "wait_drain":
            later = [op for op in operations[position + 1:] if op[0] in ("send", "link_reset", "core_reset")]
            if later and later[0][0] == "send":
                raise ValueError("WAIT_DRAIN at operation %d is not at the end of its segment" % position)
            if operation[1] >= 400:
                synced = (block.fifo[0][1] - 1) if block.fifo else send_index - 1
            elif run.segments[-1]:
                synced = max(synced, run.segments[-1][-1]["pair_index"])

        elif name in ("link_reset", "core_reset"):
            for event in block.events[segment_start:]:
                if event[1] in ("write", "marker") and event[0] > synced:
                    raise TimingDependent("%s at operation %d follows the %s of word %d, which may not have "
                                          "taken effect" % (name, position, event[1], event[0]))
            if name == "link_reset":
                uncertain = [_left_candidates(block.events[segment_start:], module, synced, uncertain[module])
                             for module in range(4)]
                block.link_reset()
            else:
                uncertain = [None] * 4
                block.core_reset()
            run.segments.append([])
            segment_start = len(block.events)
            checked = segment_start
            synced = send_index - 1

        elif name not in ("ready", "mark", "comment"):
            raise ValueError("unknown operation %r" % (name,))

    run.pending_at_end = [index for _, index in block.fifo if is_pair(block.words[index]["word"])]
    return run


def _left_candidates(events, module, synced, previous):
    """Pairs of one partition that may be its kept left neighbour at a reset."""
    before = previous
    after = set()
    for event in events:
        if event[0] is None or event[1] not in ("pair", "clear") or event[2] != module:
            continue
        if event[1] == "clear":
            if event[0] <= synced:
                before = None
            continue
        if event[0] <= synced:
            before = {(event[3], event[4])}
        else:
            after.add((event[3], event[4]))
    if before is not None:
        after |= before
    return after or None
