#!/usr/bin/env python3
"""Holds a level's final stage report to its targets: no router violation and no negative slack in
any scene, unless signoff/pending lists the miss under the sign-off check that will see it."""
import argparse
import re
import sys


def pending_keys(path):
    keys = []
    with open(path) as file:
        for line in file:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    return any(key == f"{level}:{check}" or key.startswith(f"{level}:{check}:") for key in keys)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="final stage report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    violations = None
    slacks = []
    slack_line = re.compile(r"^(\S+) (max|min) +(\S+) +slack +(-?[0-9.]+) ps +(\S+)$")
    other_line = re.compile(r"^(\S+ (max|min) tns|\S+ clock|cells |global route|repaired|timing on|detailed route)")
    with open(args.report) as file:
        for line in file:
            line = line.rstrip("\n")
            match = re.match(r"^routing violations: (\d+)$", line)
            if match:
                violations = int(match.group(1))
                continue
            match = slack_line.match(line)
            if match:
                slacks.append((match.group(1), match.group(2), match.group(3), float(match.group(4)), match.group(5)))
                continue
            if not other_line.match(line):
                print(f"FAIL {args.level} route: unread line in {args.report}: {line}")
                return 1

    failed = False
    if violations is None or not slacks:
        print(f"FAIL {args.level} route: no violation count or no slack in {args.report}")
        return 1
    if violations > 0:
        ok = listed(keys, args.level, "routing")
        failed |= not ok
        print(f"{'listed' if ok else 'FAIL'} {args.level} routing: {violations} router violations")
    else:
        print(f"ok {args.level} routing: no router violation")
    worst = min(slacks, key=lambda item: item[3])
    for scene, delay, clock, slack, endpoint in slacks:
        if slack < 0:
            ok = listed(keys, args.level, "slack")
            failed |= not ok
            print(f"{'listed' if ok else 'FAIL'} {args.level} slack: {scene} {delay} {clock} {slack:.1f} ps at {endpoint}")
    if worst[3] >= 0:
        print(f"ok {args.level} slack: worst {worst[3]:.1f} ps ({worst[0]} {worst[1]} {worst[2]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
