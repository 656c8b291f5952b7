# ============================================================================
# timing.py : latency-check flags and run-time estimate of a case
# ============================================================================

from collections import deque

CORE_PERIOD_NS = 8.474
LINK_PERIOD_NS = 10.416
LINK_TO_CORE = LINK_PERIOD_NS / CORE_PERIOD_NS

# ----------------------------------------------------------------------------
# Latency-check flags
# ----------------------------------------------------------------------------

# Core cycles after its trigger transfer by which a word's work is surely done
# at a low input rate: a pair's result has left the output register (46 + 1),
# a view update has ended (4 + 300) and a packet has been written.
PAIR_DONE = 50
MARKER_DONE = 400
WRITE_DONE = 400
CONTROL_DONE = 12
RESET_SETTLE = 60
CROSSING_MARGIN = 3


def latency_flags(operations, run):
    """True for each result whose releasing transfer finds the FIFO otherwise
    empty, the pipeline idle and out_ready high, judged from the gaps alone."""
    earliest = []
    segment_first = []
    ready_clean = []
    clean = True
    time = 0.0
    segment_start = 0
    for operation in operations:
        if operation[0] == "send":
            time += (operation[2] + 1) * LINK_TO_CORE
            earliest.append(time)
            segment_first.append(segment_start)
            ready_clean.append(clean)
        elif operation[0] in ("link_reset", "core_reset"):
            segment_start = len(earliest)
        elif operation[0] == "ready" and (operation[1], operation[2]) != (100, 0):
            clean = False

    flags = []
    for segment in run.segments:
        flags.append([False] * len(segment))
    position_of = {}
    for number, segment in enumerate(run.segments):
        for position, result in enumerate(segment):
            position_of[result["pair_index"]] = (number, position)

    busy_until = 0.0
    latest_release = -1
    current_first = None
    for index in range(len(earliest)):
        if segment_first[index] != current_first:
            current_first = segment_first[index]
            busy_until = (earliest[index] + RESET_SETTLE) if current_first > 0 else 0.0
            latest_release = -1
        info = run.block.words[index]
        if info["kind"] == "pair":
            if index not in position_of:
                continue
            release = info["release"]
            number, position = position_of[index]
            if ready_clean[release] and earliest[release] >= busy_until + CROSSING_MARGIN:
                flags[number][position] = True
            busy_until = max(busy_until, earliest[release] + PAIR_DONE)
            latest_release = max(latest_release, release)
        else:
            trigger = earliest[max(index, latest_release)]
            cost = CONTROL_DONE
            if info["kind"] == "marker":
                cost = MARKER_DONE
            elif info.get("write"):
                cost = WRITE_DONE
            busy_until = max(busy_until, trigger + cost)
    return flags


# ----------------------------------------------------------------------------
# Run-time estimate
# ----------------------------------------------------------------------------

PIPELINE_LATENCY = 38
PAIR_INTERVAL = 7
UPDATE_CYCLES = 300
FIFO_DEPTH = 16
RESULT_CREDITS = 8


def estimate(operations, run, limit=3000000):
    """Approximate core-cycle schedule of a case: total cycles and the
    throughput window, if the case marks one."""
    words = run.block.words
    totals = [len(segment) for segment in run.segments]
    received = [0]
    segment = 0

    fifo = deque()
    results = deque()
    partition_next = [0] * 4
    partition_count = [0] * 4
    dealer_busy = 0
    core_blocked = 0
    link_blocked_ns = 0.0
    link_edge_ns = 0.0
    idle = 0
    send_index = 0
    pointer = 0
    drain_until = None
    ready_percent = 100
    ready_low_until = 0
    random_state = 1
    window = {}
    pending_mark = None
    popped_at = []

    cycle = 0
    while True:
        now_ns = cycle * CORE_PERIOD_NS

        # stimulus thread
        while pointer < len(operations):
            operation = operations[pointer]
            name = operation[0]
            if name in ("comment",):
                pointer += 1
            elif name == "mark":
                pending_mark = operation[1]
                pointer += 1
            elif name == "ready":
                ready_percent = operation[1]
                ready_low_until = cycle + operation[2]
                pointer += 1
            elif name == "wait_count":
                if received[segment] < operation[1]:
                    break
                pointer += 1
            elif name == "wait_drain":
                if drain_until is None:
                    if received[segment] < totals[segment]:
                        break
                    drain_until = cycle + operation[1]
                if cycle < drain_until:
                    break
                drain_until = None
                pointer += 1
            elif name == "link_reset":
                fifo.clear()
                link_blocked_ns = now_ns + (operation[1] + 6) * LINK_PERIOD_NS
                segment += 1
                received.append(0)
                pointer += 1
            elif name == "core_reset":
                fifo.clear()
                results.clear()
                partition_count = [0] * 4
                partition_next = [0] * 4
                dealer_busy = 0
                core_blocked = cycle + operation[1] + 6
                link_blocked_ns = now_ns + (operation[1] + 6) * CORE_PERIOD_NS + 4 * LINK_PERIOD_NS
                segment += 1
                received.append(0)
                pointer += 1
            else:
                break
        if pointer >= len(operations) and not results and cycle >= dealer_busy:
            stuck = fifo and words[fifo[0]]["kind"] == "pair" and words[fifo[0]].get("release") is None
            if not fifo or stuck:
                break

        # link side
        while link_edge_ns <= now_ns:
            link_edge_ns += LINK_PERIOD_NS
            if pointer >= len(operations) or operations[pointer][0] != "send" or now_ns < link_blocked_ns:
                continue
            if idle < operations[pointer][2]:
                idle += 1
                continue
            if len(fifo) >= FIFO_DEPTH:
                continue
            fifo.append(send_index)
            if pending_mark is not None:
                window[pending_mark] = cycle
                pending_mark = None
            send_index += 1
            pointer += 1
            idle = 0

        # core side
        if cycle >= core_blocked:
            random_state = (random_state * 1103515245 + 12345) & 0x7FFFFFFF
            ready = cycle >= ready_low_until and (random_state >> 8) % 100 < ready_percent
            if results and results[0][0] <= cycle and ready:
                _, module, number = results.popleft()
                partition_count[module] -= 1
                if number < len(received):
                    received[number] += 1
                popped_at.append(cycle)
            if cycle >= dealer_busy and fifo:
                head = fifo[0]
                info = words[head]
                if info["kind"] == "pair":
                    release = info.get("release")
                    module = info.get("module")
                    if release is not None and release < send_index and cycle >= partition_next[module] \
                            and partition_count[module] < RESULT_CREDITS:
                        fifo.popleft()
                        partition_next[module] = cycle + PAIR_INTERVAL
                        partition_count[module] += 1
                        results.append((cycle + PIPELINE_LATENCY, module, segment))
                        dealer_busy = cycle + 1
                elif info["kind"] == "marker":
                    if len(results) <= 1:
                        fifo.popleft()
                        dealer_busy = cycle + UPDATE_CYCLES
                elif info.get("write"):
                    if len(results) <= 1:
                        fifo.popleft()
                        dealer_busy = cycle + info["count"] + 6
                else:
                    fifo.popleft()
                    dealer_busy = cycle + 1

        cycle += 1
        if cycle > limit:
            raise RuntimeError("estimate did not finish: operation %d of %d" % (pointer, len(operations)))

    figure = None
    if 1 in window and 2 in window:
        start_cycle = window[1]
        end_cycle = window[2]
        count = sum(1 for moment in popped_at if start_cycle <= moment < end_cycle)
        figure = (count, end_cycle - start_cycle, count / (end_cycle - start_cycle) * 1000 / CORE_PERIOD_NS)
    return {"cycles": cycle, "window": figure}
