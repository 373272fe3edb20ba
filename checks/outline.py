#!/usr/bin/env python3
"""Partition utilization (cells and macros over the core) and the channels between the partition instances at the top."""

import argparse
import glob
import os
import sys

from layout_files import PHYSICAL, CheckError, read_def, read_lef_sizes

ROW_HEIGHT = 0.27
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]


def utilization(def_path, sizes):
    """Standard cells (no fill, tap or decap) and macros over the core that the rows span."""
    layout = read_def(def_path)
    if not layout["rows"]:
        raise CheckError("DEF %s has no rows" % def_path)
    x1 = min(r[0] for r in layout["rows"])
    x2 = max(r[0] + r[2] * r[3] for r in layout["rows"])
    y1 = min(r[1] for r in layout["rows"])
    y2 = max(r[1] for r in layout["rows"]) + ROW_HEIGHT
    used = 0.0
    for name, component in layout["components"].items():
        master = component["master"]
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise CheckError("no LEF gives the size of %s (%s)" % (master, name))
        width, height, _ = sizes[master]
        used += width * height
    return 100.0 * used / ((x2 - x1) * (y2 - y1))


def channels(def_path, partition_size):
    """Gaps between neighbouring partition instances, west to east."""
    components = read_def(def_path)["components"]
    boxes = []
    for name in LANES:
        if name not in components or components[name]["x"] is None:
            raise CheckError("%s is not placed in %s" % (name, def_path))
        c = components[name]
        width, height = partition_size
        if c["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((c["x"], c["y"], c["x"] + width, c["y"] + height, name))
    boxes.sort()
    gaps = []
    for west, east in zip(boxes, boxes[1:]):
        if min(west[3], east[3]) <= max(west[1], east[1]):
            raise CheckError("%s and %s are not side by side" % (west[4], east[4]))
        gaps.append((east[0] - west[2], west[4], east[4]))
    return gaps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--target", type=float, default=62.0, help="percent")
    parser.add_argument("--tolerance", type=float, default=2.0, help="points")
    parser.add_argument("--channel-limit", type=float, default=10.0, help="um")
    parser.add_argument("--label", default="final")
    args = parser.parse_args()

    lefs = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += sorted(glob.glob(os.path.join(args.platform, "lef", "fake*.lef")))
    try:
        if not lefs:
            raise CheckError("no cell LEF in %s" % args.platform)
        sizes = read_lef_sizes(lefs)
        partition = read_lef_sizes([args.partition_lef]).get("sfd_lane")
        if not partition:
            raise CheckError("LEF %s has no macro sfd_lane" % args.partition_lef)
        share = utilization(args.partition_def, sizes)
        gaps = channels(args.top_def, partition[:2])
    except CheckError as error:
        print("FAIL outline %s" % error)
        return 1

    failed = False
    verdict = "PASS" if abs(share - args.target) <= args.tolerance else "FAIL"
    failed |= verdict == "FAIL"
    print("%s outline partition_utilization_pct %.1f limit %.0f+-%.0f (%s, %s)" % (
        verdict, share, args.target, args.tolerance, args.label, args.partition_def))
    for gap, west, east in gaps:
        verdict = "PASS" if 0.0 <= gap <= args.channel_limit else "FAIL"
        failed |= verdict == "FAIL"
        print("%s outline channel_um %.2f limit %.0f (%s, %s to %s)" % (verdict, gap, args.channel_limit,
                                                                        args.label, west, east))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
