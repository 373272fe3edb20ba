#!/usr/bin/env python3
"""Share of SLVT cells (masters ending _SL) per level and over the whole hierarchy, from the final DEFs."""

import argparse
import re
import sys

from layout_files import PHYSICAL, CheckError, read_def

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def count(path):
    """SLVT and all standard cells of one level; fill, tap and decap cells, macros and blocks left out."""
    masters = [c["master"] for c in read_def(path)["components"].values()]
    cells = [m for m in masters if STANDARD.search(m) and not PHYSICAL.match(m)]
    if not cells:
        raise CheckError("DEF %s holds no standard cell" % path)
    return sum(m.endswith("_SL") for m in cells), len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--limit", type=float, default=25.0, help="percent of the cells")
    parser.add_argument("--label", default="final")
    args = parser.parse_args()

    try:
        top = count(args.top_def)
        partition = count(args.partition_def)
    except CheckError as error:
        print("FAIL slvt %s" % error)
        return 1
    whole = (top[0] + args.partitions * partition[0], top[1] + args.partitions * partition[1])

    failed = False
    for name, (slvt, cells) in (("pewee_sfd", top), ("sfd_lane", partition), ("all", whole)):
        share = 100.0 * slvt / cells
        verdict = "FAIL" if share > args.limit else "PASS"
        failed |= verdict == "FAIL"
        print("%s slvt %s slvt_pct %.1f limit %.0f (%s, %d of %d cells)" % (verdict, name, share, args.limit,
                                                                          args.label, slvt, cells))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
