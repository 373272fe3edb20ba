"""Components, rows and die of a DEF, and macro sizes from LEF files, for the layout checks."""

import re

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class CheckError(Exception):
    """A file that the check needs is missing or can't be read."""


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError("%s %s can't be read (%s)" % (what, path, error.strerror))


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not section:
        raise CheckError("DEF %s has no units or no COMPONENTS section" % path)
    units = int(units.group(1))
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[words[1]] = {
            "master": words[2],
            "x": int(place.group(1)) / units if place else None,
            "y": int(place.group(2)) / units if place else None,
            "orient": place.group(3) if place else None,
        }
    if len(components) != int(section.group(1)):
        raise CheckError("DEF %s declares %s components and holds %d" % (path, section.group(1), len(components)))
    rows = [(int(x) / units, int(y) / units, int(count), int(step) / units) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return {"components": components, "rows": rows}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = read_text(path, "LEF")
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes
