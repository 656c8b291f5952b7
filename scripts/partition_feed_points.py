#!/usr/bin/env python3
# ============================================================================
# partition_feed_points.py : supply feed points of the partition
# ============================================================================

import argparse
import os
import re
import sys
from decimal import Decimal

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARTITION_PDN = "flow/scripts/pdn.tcl"
TOP_PDN = "flow/scripts/top_pdn.tcl"

# Settings of each partition: the released one and the eight-multiplier grade
CONFIGS = {"released": "flow/partition/config.mk", "m8": "flow/partition_m8/config.mk"}
NAMES = {"released": "dfe_partition", "m8": "dfe_partition_m8"}

# Partition rows in the released top floorplan (runs t06 to t11): the south
# row ends at this height and u_partition0, placed R0, starts at the next.
SOUTH_ROW_TOP = "1211.28"
NORTH_ROW_BOTTOM = "1251.18"

# Grid and margins of the top floorplan, for the grade's rows
SITE = 480
ROW = 3780
TOP_CORE_MARGIN = 2880
CHANNEL = 40000

# The power grid generator starts every strap set with the ground net.
NETS = ("VSS", "VDD")


def nanometres(text):
    return int(Decimal(text) * 1000)


def microns(value):
    text = f"{Decimal(value) / 1000:f}"
    if "." not in text:
        text += ".0"
    return text


def read(path):
    with open(os.path.join(PROJECT, path)) as handle:
        return handle.read()


def find(pattern, path):
    match = re.search(pattern, read(path), re.MULTILINE)
    if not match:
        sys.exit(f"{path}: no match for {pattern}")
    return match.groups()


# ----------------------------------------------------------------------------
# Partition TopMetal1 straps
# ----------------------------------------------------------------------------
# Vertical straps from the core's west edge plus the offset, one net every
# half pitch, as long as the whole strap lies inside the core.
def partition_straps(config):
    width, pitch, offset = find(
        r"^add_pdn_stripe -grid core -layer TopMetal1 -width (\S+) -pitch (\S+) -offset (\S+)$", PARTITION_PDN)
    core = find(r"^export CORE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)$", config)
    width, pitch, offset = nanometres(width), nanometres(pitch), nanometres(offset)
    core_x0, core_y0, core_x1, core_y1 = (nanometres(value) for value in core)

    straps = {net: [] for net in NETS}
    centre = core_x0 + offset
    index = 0
    while centre + width // 2 <= core_x1:
        straps[NETS[index % 2]].append(centre)
        centre += pitch // 2
        index += 1
    return straps, (core_y0, core_y1)


# ----------------------------------------------------------------------------
# Partition rows of the grade top
# ----------------------------------------------------------------------------
# The grade top's die follows from the partition outline by the top's rules
# (flow/top/config.mk): W = 300 + 2.5 P, or 1.6 times two partitions, the
# channel, the 60 um south band and the core margins where that is wider, on
# the site grid, and W / 1.6 high. The north row ends one partition below
# the core's top, on the row grid (top_floorplan.tcl), and the south row
# ends one channel below it.
def grade_rows(config):
    die = find(r"^export DIE_AREA\s*=\s*(\S+) (\S+) (\S+) (\S+)$", config)
    width = nanometres(die[2]) - nanometres(die[0])
    height = nanometres(die[3]) - nanometres(die[1])
    die_width = max(300000 + 5 * width // 2, 16 * (2 * height + CHANNEL + 60000 + 2 * TOP_CORE_MARGIN) // 10)
    die_width = -(-die_width // SITE) * SITE
    die_height = die_width * 10 // 16
    core_y1 = die_height - TOP_CORE_MARGIN
    north = TOP_CORE_MARGIN + ROW * ((core_y1 - height - TOP_CORE_MARGIN) // ROW)
    return north - CHANNEL, north


# ----------------------------------------------------------------------------
# Top TopMetal2 straps
# ----------------------------------------------------------------------------
# Horizontal pairs at the strap pitch, one pair centred on the middle of the
# horizontal channel. The straps repeat over the whole core, so only their
# phase matters here.
def top_strap_phases(rows):
    values = {}
    for name in ("width", "space", "pitch"):
        (values[name],) = find(rf"^set tm2_{name} (\S+)$", TOP_PDN)
    width, space, pitch = (nanometres(values[name]) for name in ("width", "space", "pitch"))
    middle = sum(rows) // 2
    first = middle - (width + space) // 2
    return {"VSS": first % pitch, "VDD": (first + width + space) % pitch}, pitch


# ----------------------------------------------------------------------------
# Crossings in the partition's own coordinates
# ----------------------------------------------------------------------------
# A point is taken where a TopMetal2 strap's centre line crosses a TopMetal1
# strap of the same net inside the partition's core rows.
def feed_points(grade):
    config = CONFIGS[grade]
    if grade == "released":
        rows = (nanometres(SOUTH_ROW_TOP), nanometres(NORTH_ROW_BOTTOM))
    else:
        rows = grade_rows(config)
    straps, (core_y0, core_y1) = partition_straps(config)
    phases, pitch = top_strap_phases(rows)
    origin_y = rows[1]

    points = {}
    for net in NETS:
        start = (phases[net] - origin_y) % pitch
        heights = [y for y in range(start, core_y1 + 1, pitch) if y >= core_y0]
        points[net] = [(x, y) for x in straps[net] for y in heights]
    return points


def write_header(grade, handle):
    rule = "# " + "=" * 76
    print(rule, file=handle)
    if grade == "released":
        print("# dfe_partition.power.toml : supply feed points of the partition", file=handle)
        print(rule, file=handle)
        print("# Generated by scripts/partition_feed_points.py (make feed-points) from", file=handle)
    else:
        print(f"# {NAMES[grade]}.power.toml : supply feed points of the grade partition", file=handle)
        print(rule, file=handle)
        print(f"# Generated by scripts/partition_feed_points.py --grade {grade} (make", file=handle)
        print(f"# feed-points-{grade}) from the power grids of both levels and the", file=handle)
        print("# partition rows of the grade top, which follow from the partition outline.", file=handle)
        print("# Edit the generator, not this file.", file=handle)
        print("[power]", file=handle)
        return
    print("# the power grids of both levels and the partition rows of the top.", file=handle)
    print("# Edit the generator, not this file.", file=handle)
    print("[power]", file=handle)


def write(points, grade, handle):
    write_header(grade, handle)
    for net in ("VDD", "VSS"):
        entries = [f'["TopMetal1", {microns(x)}, {microns(y)}]' for x, y in points[net]]
        print(f"sources.{net} = [", file=handle)
        for first in range(0, len(entries), 4):
            print("  " + ", ".join(entries[first:first + 4]) + ",", file=handle)
        print("]", file=handle)


def main():
    parser = argparse.ArgumentParser(description="Supply feed points of dfe_partition for sign-off.")
    parser.add_argument("--output", help="TOML file to write (default: standard output)")
    parser.add_argument("--grade", choices=sorted(CONFIGS), default="released",
                        help="partition and top grids of the release or of a grade (default: released)")
    arguments = parser.parse_args()

    points = feed_points(arguments.grade)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            write(points, arguments.grade, handle)
    else:
        write(points, arguments.grade, sys.stdout)


if __name__ == "__main__":
    main()
