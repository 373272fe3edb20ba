#!/usr/bin/env python3
"""Verdict of one loading run of the hand-off files, from its log, or of the hand-off GDS against sign-off's."""

import argparse
import hashlib
import json
import os
import re
import sys

# A warning of the loading run passes only if the session with the source constraints gave the same
# one (the kit's Liberty, clocks without a common period, a partition pin that is no endpoint), and
# never if it names a missing object.
WARNING = re.compile(r"^(Warning|Error) (\d+): (?:(\S+) line \d+, )?(.*)$")
MISSING = re.compile(r"not found|not defined|no such|cannot find|unknown", re.IGNORECASE)


def warning_key(line):
    """The warning without the place in an SDC or script, which differs between the two sessions."""
    match = WARNING.match(line)
    if not match:
        return line
    kind, number, where, text = match.groups()
    if where and not where.endswith((".sdc", ".tcl")):
        text = f"{where}: {text}"
    return f"{kind} {number}: {text}"


def verdict(ok, head, text):
    print(f"{'PASS' if ok else 'FAIL'} {head} {text}")
    return ok


def read_slacks(path):
    slacks = {"setup": {}, "hold": {}}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 2)
            if len(fields) != 3 or fields[0] not in slacks:
                raise ValueError(f"{path}:{number}: unparsed line {line.strip()!r}")
            slacks[fields[0]][fields[2].strip()] = float(fields[1])
    return slacks


def sign_off_figure(figures_path, key):
    if not os.path.exists(figures_path):
        return None, f"no sign-off figure, {figures_path} does not exist"
    with open(figures_path) as channel:
        figures = json.load(channel).get("figures", {})
    if key not in figures:
        return None, f"no sign-off figure, {figures_path} has no {key}"
    value = figures[key]
    if isinstance(value, dict):
        value = value.get("value")
    if not isinstance(value, (int, float)):
        return None, f"sign-off figure {key} in {figures_path} is not a number"
    return float(value), ""


def check_gds(args):
    head = f"handoff {args.level} gds"
    if not os.path.exists(args.figures):
        return verdict(False, head, f"{args.figures} does not exist, so the GDS that sign-off read is unknown")
    with open(args.figures) as channel:
        inputs = json.load(channel).get("inputs", {})
    # A top's sign-off also reads each hardened block's GDS: the level's own is the one in its folder.
    read = {name: digest for name, digest in inputs.items()
            if name.endswith(".gds") and os.path.basename(os.path.dirname(name)) == args.level}
    if len(read) != 1:
        return verdict(False, head, f"{args.figures} lists {len(read)} GDS inputs of {args.level}, not one")
    name, digest = next(iter(read.items()))
    if not os.path.exists(args.gds):
        return verdict(False, head, f"{args.gds} does not exist")
    sha = hashlib.sha256()
    with open(args.gds, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            sha.update(block)
    return verdict(sha.hexdigest() == digest, head,
                   f"{args.gds} {'equals' if sha.hexdigest() == digest else 'differs from'} the {name} that sign-off read")


def check_run(args):
    head = f"handoff {args.level} {args.mode} {args.corner}"
    text = open(args.log, errors="replace").read() if os.path.exists(args.log) else ""
    lines = text.splitlines()
    ok = True

    # load: the session ran to its end and gave no warning that the source constraints did not give
    markers = {name: [line for line in lines if line.startswith(f"handoff {name}")]
               for name in ("linked", "spef read", "sdc read", "parasitics", "worst setup", "worst hold", "end")}
    missing = [name for name, found in markers.items() if len(found) != 1]
    problems = []
    source_lines = []
    if args.source_log and os.path.exists(args.source_log):
        source_lines = open(args.source_log, errors="replace").read().splitlines()
    else:
        problems.append(f"no log of the session with the source constraints ({args.source_log})")
    known = {warning_key(line) for line in source_lines if line.startswith("Warning")}
    for line in lines:
        if not re.match(r"^(Warning|Error|handoff stopped)", line):
            continue
        if line.startswith("Warning") and warning_key(line) in known and not MISSING.search(line):
            continue
        problems.append(line)
    if args.status != 0 or missing or problems:
        reasons = []
        if args.status != 0:
            reasons.append(f"exit {args.status}")
        if missing:
            reasons.append(f"no {', '.join(missing)} line")
        if problems:
            reasons.append(f"{len(problems)} warnings or errors, first: {problems[0]}")
        ok &= verdict(False, f"{head} load", f"{'; '.join(reasons)} (see {args.log})")
    else:
        ok &= verdict(True, f"{head} load", markers["linked"][0].split(" ", 2)[2] + ", no warning that the source constraints did not give")

    # parasitics: every driver with loads annotated
    found = re.match(r"handoff parasitics unannotated (\d+) partial (\d+) dangling (\d+)$",
                     markers["parasitics"][0]) if len(markers["parasitics"]) == 1 else None
    if not found:
        ok &= verdict(False, f"{head} parasitics", f"no annotation counts in {args.log}")
    else:
        unannotated, partial, dangling = map(int, found.groups())
        ok &= verdict(unannotated + partial == 0, f"{head} parasitics",
                      f"{unannotated} drivers with loads unannotated, {partial} partly; {dangling} drivers without a load")

    # setup and hold: worst slack against sign-off's figure of the mode and corner
    for kind in ("setup", "hold"):
        found = re.match(rf"handoff worst {kind} (-?[0-9.]+)$",
                         markers[f"worst {kind}"][0]) if len(markers[f"worst {kind}"]) == 1 else None
        if not found:
            ok &= verdict(False, f"{head} {kind}", f"no worst {kind} slack in {args.log}")
            continue
        loaded = float(found.group(1))
        figure, reason = sign_off_figure(args.figures, f"{kind}_slack_{args.mode}_{args.corner}_ns")
        if figure is None:
            ok &= verdict(False, f"{head} {kind}", f"{loaded:.6f} ns loaded, {reason}")
            continue
        difference = (loaded - figure) * 1000
        ok &= verdict(abs(difference) <= args.tolerance_ps, f"{head} {kind}",
                      f"{loaded:.6f} ns loaded, sign-off {figure:.6f} ns, difference {difference:+.1f} ps "
                      f"(at most {args.tolerance_ps:g})")

    # endpoints: every end timed as the source constraints time it
    try:
        reference = read_slacks(args.reference)
        loaded = read_slacks(args.loaded)
    except (OSError, ValueError) as error:
        verdict(False, f"{head} endpoints", str(error))
        return False
    faults = []
    worst = 0.0
    counts = []
    for kind in ("setup", "hold"):
        ends = reference[kind].keys() | loaded[kind].keys()
        only_source = sorted(reference[kind].keys() - loaded[kind].keys())
        only_loaded = sorted(loaded[kind].keys() - reference[kind].keys())
        if only_source:
            faults.append(f"{len(only_source)} {kind} ends untimed, first {only_source[0]}")
        if only_loaded:
            faults.append(f"{len(only_loaded)} {kind} ends timed only here, first {only_loaded[0]}")
        for end in ends & reference[kind].keys() & loaded[kind].keys():
            difference = abs(loaded[kind][end] - reference[kind][end]) * 1000
            if difference > worst:
                worst = difference
            if difference > args.tolerance_ps:
                faults.append(f"{kind} slack of {end} {loaded[kind][end]:.6f} ns, source {reference[kind][end]:.6f} ns")
        counts.append(f"{len(reference[kind])} {kind}")
    summary = f"{' and '.join(counts)} ends of the source constraints, largest difference {worst:.1f} ps"
    if faults:
        ok &= verdict(False, f"{head} endpoints", f"{summary}; {len(faults)} faults, first: {faults[0]}")
    else:
        ok &= verdict(True, f"{head} endpoints", summary)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode")
    parser.add_argument("--corner")
    parser.add_argument("--log")
    parser.add_argument("--status", type=int, default=0)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--reference")
    parser.add_argument("--loaded")
    parser.add_argument("--source-log", help="log of the session with the source constraints")
    parser.add_argument("--tolerance-ps", type=float, default=5.0)
    parser.add_argument("--gds")
    args = parser.parse_args()
    if not args.gds:
        for name in ("mode", "corner", "log", "reference", "loaded"):
            if getattr(args, name) is None:
                parser.error(f"--{name} is needed")
    try:
        ok = check_gds(args) if args.gds else check_run(args)
    except (OSError, ValueError) as error:
        place = "gds" if args.gds else f"{args.mode} {args.corner}"
        ok = verdict(False, f"handoff {args.level} {place}", f"stopped: {error}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
