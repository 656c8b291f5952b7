# ============================================================================
# arithmetic.py : partition arithmetic and packet CRC
# ============================================================================

import math

SAMPLE_MAX = (1 << 20) - 1
SUM_MAX = (1 << 24) - 1
POSITION_MAX_X = 63 * 4096 - 1
POSITION_MAX_Y = 31 * 4096 - 1

# Every entry lies at least 0.009 from a rounding boundary, so double precision is exact here.
LOG_TABLE = tuple(math.floor(4096 * math.log2(1 + i / 32) + 0.5) for i in range(33))


def clamp(value, low, high):
    return max(low, min(high, value))


def sample_range(value):
    return clamp(value, 0, SAMPLE_MAX)


def length_range(value):
    return clamp(value, 0, 65535)


# The output framer reads 0xFFFF in a path-length field as no data. The
# revision of the grade gives such a length as 0xFFFE.
NO_DATA = 0xFFFF


def reserve_no_data(length):
    return NO_DATA - 1 if length == NO_DATA else length


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


# ----------------------------------------------------------------------------
# CRC-16/CCITT
# ----------------------------------------------------------------------------

def crc16_update(crc, value, width):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def crc16_bytes(data):
    crc = 0xFFFF
    for byte in data:
        crc = crc16_update(crc, byte, 8)
    return crc


def packet_crc(payloads):
    crc = 0xFFFF
    for payload in payloads:
        crc = crc16_update(crc, payload, 40)
    return crc


# ----------------------------------------------------------------------------
# Corrections
# ----------------------------------------------------------------------------

# Each step takes the limit that it applies as an argument, so that a test
# generator can move one limit and see which results depend on it.

def gain_correct(sample, offset, gain, bound=sample_range):
    return bound(((sample - offset) * gain + 8192) >> 14)


def crosstalk(left, centre, right, tap_left, tap_centre, tap_right, bound=sample_range):
    total = tap_left * left + tap_centre * centre + tap_right * right
    return bound((total + 8192) >> 14)


def leakage(top, bottom, leak_top, leak_bottom, bounds=(sample_range, sample_range)):
    corrected_top = bounds[0](top - ((leak_top * bottom + 32768) >> 16))
    corrected_bottom = bounds[1](bottom - ((leak_bottom * top + 32768) >> 16))
    return corrected_top, corrected_bottom


def scatter_floor(value):
    return max(value, 1)


def subtract_scatter(value, estimate, bound=scatter_floor):
    return bound(value - 16 * estimate)


# ----------------------------------------------------------------------------
# Logarithm
# ----------------------------------------------------------------------------

def log_attenuation(value):
    if not 1 <= value <= SAMPLE_MAX:
        raise ValueError("log input out of range: %d" % value)
    lead = value.bit_length() - 1
    fraction = (value << (19 - lead)) & 0x7FFFF
    index = fraction >> 14
    remainder = (fraction >> 6) & 0xFF
    step = LOG_TABLE[index + 1] - LOG_TABLE[index]
    logarithm = 4096 * lead + LOG_TABLE[index] + ((step * remainder) >> 8)
    return 81920 - logarithm


# ----------------------------------------------------------------------------
# Grid position and weights
# ----------------------------------------------------------------------------

def grid_position(attenuation, scale, offset, position_max, bound=None):
    if bound is None:
        return clamp(((attenuation * scale) >> 12) + offset, 0, position_max)
    return bound(((attenuation * scale) >> 12) + offset)


def cubic_weights(fraction):
    square = (fraction * fraction) >> 12
    cube = (square * fraction) >> 12
    weight_a = (-cube + 2 * square - fraction) >> 1
    weight_b = (3 * cube - 5 * square + 8192) >> 1
    weight_c = (-3 * cube + 4 * square + fraction) >> 1
    weight_d = (cube - square) >> 1
    return weight_a, weight_b, weight_c, weight_d


def window(position, nodes):
    lower = position >> 12
    weight_a, weight_b, weight_c, weight_d = cubic_weights(position & 4095)
    if lower == 0:
        return 0, (weight_a + weight_b, weight_c, weight_d, 0)
    if lower == nodes - 2:
        return nodes - 4, (0, weight_a, weight_b, weight_c + weight_d)
    return lower - 1, (weight_a, weight_b, weight_c, weight_d)


# ----------------------------------------------------------------------------
# Interpolation
# ----------------------------------------------------------------------------

def interpolate(node, start_x, weights_x, start_y, weights_y, bounds=(length_range, length_range)):
    """node(i, j) returns the pair (N1, N2) of calibration node (i, j)."""
    lengths = []
    for part in range(2):
        rows = []
        for a in range(4):
            total = 0
            for b in range(4):
                total += weights_y[b] * node(start_x + a, start_y + b)[part]
            rows.append((total + 2048) >> 12)
        total = sum(weights_x[a] * rows[a] for a in range(4))
        lengths.append(bounds[part]((total + 2048) >> 12))
    return lengths[0], lengths[1]


# ----------------------------------------------------------------------------
# Scatter estimates
# ----------------------------------------------------------------------------

TILE_ROWS = 4
TILE_COLUMNS = 8


def scatter_estimates(sums, horizontal, vertical):
    """sums[r][c] over the 4 x 8 tile grid of one layer, taps in Q0.16."""
    rows = []
    for r in range(TILE_ROWS):
        row = []
        for c in range(TILE_COLUMNS):
            total = 0
            for k in range(5):
                column = c + k - 2
                if 0 <= column < TILE_COLUMNS:
                    total += horizontal[k] * sums[r][column]
            row.append(total >> 16)
        rows.append(row)

    estimates = []
    for r in range(TILE_ROWS):
        row = []
        for c in range(TILE_COLUMNS):
            total = 0
            for k in range(5):
                source = r + k - 2
                if 0 <= source < TILE_ROWS:
                    total += vertical[k] * rows[source][c]
            row.append(min((total >> 16) >> 6, 65535))
        estimates.append(row)
    return estimates
