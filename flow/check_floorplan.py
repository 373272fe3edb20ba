#!/usr/bin/env python3
"""Holds a placed layout and the flow settings to the floorplan and scan rules of the specification."""

import argparse
import fnmatch
import glob
import os
import re
import subprocess
import sys

FLOW = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(FLOW)
BUFFERS = r"(BUF|INV|HB\d|CKINV)"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# settings as plain lines, read by Tcl itself
DUMP_SETTINGS = r"""
source [lindex $argv 0]
foreach name [lsort [info vars]] {
  if {[array exists $name] || $name in {argv argv0 argc tcl_interactive env auto_path}} continue
  puts "var $name [string map {\n { }} [set $name]]"
}
foreach group $pin_groups { puts "pins [lindex $group 0] [lindex $group 1] [join [lindex $group 2] { }]" }
foreach domain $scan_domains { puts "domain [lindex $domain 0] [lindex $domain 2] [join [lindex $domain 1] { }]" }
if {[info exists macro_row]} {
  foreach group $macro_row { foreach entry [lrange $group 1 end] { puts "macro $entry" } }
}
if {[info exists macro_pairs]} {
  foreach pair $macro_pairs { puts "pair $pair" }
}
"""


def read_settings(path):
    out = subprocess.run(["tclsh", "/dev/stdin", path], input=DUMP_SETTINGS, capture_output=True,
                         text=True, check=True).stdout
    settings = {"pins": [], "domains": [], "macros": [], "pairs": []}
    for line in out.splitlines():
        kind, _, rest = line.partition(" ")
        words = rest.split()
        if kind == "var":
            settings[words[0]] = " ".join(words[1:])
        elif kind == "pins":
            settings["pins"].append((words[0], words[1], words[2:]))
        elif kind == "domain":
            settings["domains"].append((words[0], int(words[1]), words[2:]))
        elif kind == "macro":
            settings["macros"].append(tuple(words))
        elif kind == "pair":
            settings["pairs"].append(tuple(words))
    return settings


def read_lefs(paths):
    """Size, class and pins (direction, shapes) of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+(?: \w+)?)", body).group(1)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", body, re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                use = re.search(r"USE (\w+)", pin_body)
                pins[pin] = (direction.group(1) if direction else "INOUT", rects,
                             use.group(1) if use else "SIGNAL")
            masters[name] = {"w": float(size.group(1)), "h": float(size.group(2)), "class": kind,
                             "pins": pins}
    return masters


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(n), int(step) / units) for x, y, n, step in
            re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+))?", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = {"master": master, "status": status,
                                "x": int(x) / units if x else None, "y": int(y) / units if y else None,
                                "dbu": (int(x), int(y)) if x else None, "orient": orient}
    pins = {}
    for entry in section("PINS").split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+)", entry)
        if not match:
            continue
        layers = re.findall(r"LAYER (\S+)", entry)
        place = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        use = re.search(r"USE (\w+)", entry)
        pins[match.group(1)] = {"net": match.group(2), "layers": layers,
                                "use": use.group(1) if use else "SIGNAL",
                                "x": int(place.group(1)) / units if place else None,
                                "y": int(place.group(2)) / units if place else None}
    nets = {}
    for entry in section("NETS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section("SPECIALNETS")))
    special = {}
    for entry in section("SPECIALNETS").split(";"):
        match = re.search(r"- (\S+)", entry)
        if match:
            head = entry.split("+")[0]
            special[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", head)
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "special_layers": special_layers, "special_nets": special, "units": units}


def layer_number(layer):
    return int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0


def pin_edge(master, orient):
    """Edge of the placed macro that holds its signal pins."""
    xs, ys = [], []
    for direction, rects, use in master["pins"].values():
        if use == "SIGNAL":
            for x1, y1, x2, y2 in rects:
                xs.append((x1 + x2) / 2)
                ys.append((y1 + y2) / 2)
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    w, h = master["w"], master["h"]
    edge = min((x, "west"), (w - x, "east"), (y, "south"), (h - y, "north"))[1]
    flips = {"N": {}, "FN": {"west": "east", "east": "west"}, "FS": {"south": "north", "north": "south"},
             "S": {"west": "east", "east": "west", "south": "north", "north": "south"},
             "W": {"west": "south", "south": "east", "east": "north", "north": "west"},
             "E": {"west": "north", "north": "east", "east": "south", "south": "west"},
             "FW": {"west": "south", "south": "west", "east": "north", "north": "east"},
             "FE": {"west": "north", "north": "west", "east": "south", "south": "east"}}
    return flips[orient].get(edge, edge)


def footprint(component, master):
    w, h = master["w"], master["h"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        w, h = h, w
    return component["x"], component["y"], component["x"] + w, component["y"] + h


class Checker:
    def __init__(self):
        self.results = []

    def check(self, name, ok, detail):
        self.results.append((name, bool(ok), detail))

    def report(self):
        for name, ok, detail in self.results:
            print("%s %-22s %s" % ("PASS" if ok else "FAIL", name, detail))
        failed = [name for name, ok, _ in self.results if not ok]
        print("%d checks, %d failed" % (len(self.results), len(failed)))
        return 1 if failed or not self.results else 0


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, p) or fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in patterns)


def run(design, settings, layout, unplaced, masters, limits_layer, only):
    checker = Checker()
    die = layout["die"]
    comps = layout["components"]
    row_x = [r[0] for r in layout["rows"]] + [r[0] + r[2] * r[3] for r in layout["rows"]]
    row_y = [r[1] for r in layout["rows"]]
    core = (min(row_x), min(row_y), max(row_x), max(row_y) + 0.27)
    blocks = {n: c for n, c in comps.items() if masters[c["master"]]["class"].startswith("BLOCK")}
    cells = {n: c for n, c in comps.items() if n not in blocks}
    wanted = lambda group: not only or group in only

    def std_area(components):
        return sum(masters[c["master"]]["w"] * masters[c["master"]]["h"] for c in components.values()
                   if not c["master"].startswith("TAPCELL") and not masters[c["master"]]["class"].startswith("BLOCK"))

    # utilization: cells, taps and macros over the core, as the routed partition will have them; before
    # placement the cells after scan are scaled by the growth that the flow allows for
    if wanted("utilization"):
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        macro_area = sum(masters[c["master"]]["w"] * masters[c["master"]]["h"] for c in blocks.values())
        cell_area = sum(masters[c["master"]]["w"] * masters[c["master"]]["h"] for c in cells.values())
        placed = (cell_area + macro_area) / core_area
        if "target_utilization" in settings:
            target = float(settings["target_utilization"])
            growth = float(settings["layout_growth"])
            if unplaced:
                before = (std_area(unplaced["components"]) * growth + macro_area) / core_area
                checker.check("utilization", abs(before - target) <= 0.01,
                              "%.1f%% expected when routed, target %.0f%%" % (100 * before, 100 * target))
            checker.check("utilization_placed", target - 0.08 <= placed <= target + 0.01,
                          "%.1f%% placed with taps and macros, within %.0f%% to %.0f%%"
                          % (100 * placed, 100 * target - 8, 100 * target + 1))
        else:
            free = core_area - macro_area
            placed = std_area(cells) / free
            checker.check("utilization_placed", placed <= 0.75, "%.1f%% of the strip placed, at most 75%%" % (100 * placed))

    # keep-outs: halos around macros and blocks, every cell in the core
    if wanted("keepout"):
        boxes = []
        for name, comp in blocks.items():
            master = masters[comp["master"]]
            x1, y1, x2, y2 = footprint(comp, master)
            is_block = comp["master"] in settings.get("block_masters", "").split()
            hx = float(settings["block_halo"]) if is_block else float(settings["macro_halo_x"])
            hy = float(settings["block_halo"]) if is_block else float(settings["macro_halo_y"])
            boxes.append((name, x1 - hx + 0.001, y1 - hy + 0.001, x2 + hx - 0.001, y2 + hy - 0.001))
        intruders, outside, unplaced_cells = [], [], []
        for name, comp in cells.items():
            if comp["x"] is None:
                unplaced_cells.append(name)
                continue
            x1, y1, x2, y2 = footprint(comp, masters[comp["master"]])
            if x1 < core[0] - 1e-3 or y1 < core[1] - 1e-3 or x2 > core[2] + 1e-3 or y2 > core[3] + 1e-3:
                outside.append(name)
            for box in boxes:
                if x1 < box[3] and x2 > box[1] and y1 < box[4] and y2 > box[2]:
                    intruders.append("%s in the halo of %s" % (name, box[0]))
        checker.check("keepout_halos", not intruders, "%d cells in halos %s" % (len(intruders), intruders[:3]))
        checker.check("cells_in_core", not outside and not unplaced_cells,
                      "%d outside the core, %d unplaced" % (len(outside), len(unplaced_cells)))

    # pins: each group on its edge and span
    if wanted("pins"):
        mid = (die[0] + die[2]) / 2
        width = die[2] - die[0]
        spans = {"all": (die[0], die[2]), "clock_gap": (mid - 0.1 * width, mid + 0.1 * width),
                 "pattern": (mid - 0.15 * width, mid + 0.15 * width),
                 "fail": (mid - 0.25 * width, mid + 0.25 * width)}
        for index, name in enumerate(settings.get("partitions", "").split()):
            if name in comps:
                x1, y1, x2, y2 = footprint(comps[name], masters[comps[name]["master"]])
                spans["lane%d" % index] = (x1, x2)
        signal_pins = {n: p for n, p in layout["pins"].items() if p["use"] == "SIGNAL"}
        grouped = set()
        for edge, span, patterns in settings["pins"]:
            names = [n for n in signal_pins if matches(re.sub(r"\[\d+\]$", "", n), patterns) or matches(n, patterns)]
            grouped.update(names)
            low, high = spans.get(span, (die[0], die[2]))
            wrong = []
            for name in names:
                pin = signal_pins[name]
                if pin["x"] is None:
                    wrong.append(name + " unplaced")
                    continue
                on_edge = {"north": abs(pin["y"] - die[3]) < 1.0, "south": abs(pin["y"] - die[1]) < 1.0,
                           "west": abs(pin["x"] - die[0]) < 1.0, "east": abs(pin["x"] - die[2]) < 1.0}[edge]
                along = pin["x"] if edge in ("north", "south") else low
                if not on_edge or not low - 0.5 <= along <= high + 0.5:
                    wrong.append("%s at %.1f %.1f" % (name, pin["x"], pin["y"]))
            checker.check("pins_%s_%s" % (edge, span), names and not wrong,
                          "%d pins, %d misplaced %s" % (len(names), len(wrong), wrong[:3]))
        loose = sorted(set(signal_pins) - grouped)
        checker.check("pins_grouped", not loose, "%d pins in no group %s" % (len(loose), loose[:3]))

    # macros: orientation, south edge, pin edges facing logic
    if wanted("macros"):
        macros = {n: c for n, c in blocks.items() if c["master"] in settings["macro_masters"].split()}
        for name, comp in sorted(macros.items()):
            master = masters[comp["master"]]
            x1, y1, x2, y2 = footprint(comp, master)
            edge = pin_edge(master, comp["orient"])
            problems = []
            if abs(y1 - core[1]) > 0.01:
                problems.append("not flush with the south core edge (y %.2f)" % y1)
            # pins of the kit's memories sit on the M4 track grid from the macro's origin
            if abs(comp["y"] / 0.048 - round(comp["y"] / 0.048)) > 1e-3:
                problems.append("pins off the M4 tracks (y %.3f)" % comp["y"])
            if comp["orient"] not in ("N", "FN", "S", "FS"):
                problems.append("turned by 90 degrees (%s)" % comp["orient"])
            # 5 um in front of the pin edge must be core without another macro
            depth = 5.0
            front = {"west": (x1 - depth, y1, x1, y2), "east": (x2, y1, x2 + depth, y2),
                     "south": (x1, y1 - depth, x2, y1), "north": (x1, y2, x2, y2 + depth)}[edge]
            if front[0] < core[0] or front[1] < core[1] or front[2] > core[2] or front[3] > core[3]:
                problems.append("pins (%s) face the die edge" % edge)
            for other, other_comp in blocks.items():
                if other != name:
                    ox1, oy1, ox2, oy2 = footprint(other_comp, masters[other_comp["master"]])
                    if front[0] < ox2 and front[2] > ox1 and front[1] < oy2 and front[3] > oy1:
                        problems.append("pins (%s) face %s" % (edge, other))
            checker.check("macro " + name, not problems, "%s %s pins %s; %s" % (comp["master"], comp["orient"], edge,
                                                                                "; ".join(problems) or "ok"))
        if settings["pairs"]:
            order = []
            for west, east in settings["pairs"]:
                for pattern, facing in ((west, "east"), (east, "west")):
                    found = [n for n in macros if matches(n, [pattern])]
                    if len(found) != 1:
                        checker.check("macro_order", False, "%s matches %d macros" % (pattern, len(found)))
                        return checker
                    comp = macros[found[0]]
                    order.append((comp["x"], found[0], pin_edge(masters[comp["master"]], comp["orient"]), facing))
            names = [entry[1] for entry in order]
            checker.check("macro_order", names == [n for _, n, _, _ in sorted(order)],
                          "west to east " + " ".join(n.split(".")[0] for _, n, _, _ in sorted(order)))
            facing = [n for _, n, edge, want in order if edge != want]
            checker.check("macro_pairs_face", not facing, "%d macros not facing their pair %s" % (len(facing), facing))
        if "core_clock_macros" in settings:
            clocks = [p for n, p in layout["pins"].items() if n == "core_clk" and p["x"] is not None]
            near = settings["core_clock_macros"].split()
            far = []
            for name, comp in macros.items():
                x1, _, x2, _ = footprint(comp, masters[comp["master"]])
                limit = (die[2] - die[0]) / (3 if comp["master"] in near else 2.2)
                if clocks and abs((x1 + x2) / 2 - clocks[0]["x"]) > limit:
                    far.append(name)
            checker.check("macros_near_clock", clocks and not far,
                          "%d macros far from core_clk (FIFOs within a third of the width, others 45%%) %s"
                          % (len(far), far))

    # outline: 5:1 at the top, partitions in lane order along the north edge
    if wanted("outline"):
        aspect = float(settings["top_aspect"])
        width, height = die[2] - die[0], die[3] - die[1]
        if settings.get("partitions"):
            checker.check("outline_aspect", abs(width / height - aspect) <= 0.01 * aspect,
                          "%.1f x %.1f um, %.3f:1" % (width, height, width / height))
            boxes = [footprint(comps[n], masters[comps[n]["master"]]) for n in settings["partitions"].split()]
            gaps = [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
            north = [die[3] - b[3] for b in boxes]
            # the partitions sit under the margin and the band of SerDes port buffers, and no deeper
            north_limit = float(settings["top_margin"]) + float(settings.get("port_band", 0.0)) + 2.16
            checker.check("partitions", all(0 < g <= 10.0 for g in gaps) and all(n <= north_limit for n in north)
                          and all(comps[n]["orient"] == "N" for n in settings["partitions"].split()),
                          "channels %s um, %s um below the north edge" % (
                              " ".join("%.1f" % g for g in gaps), " ".join("%.1f" % n for n in north)))
        else:
            # four of these in a row, the channels and the strip give the top's aspect
            margin = float(settings["top_margin"])
            top_w = 4 * width + 3 * float(settings["top_channel"]) + 2 * margin
            top_h = height + float(settings["top_strip"]) + 2 * margin
            checker.check("outline_aspect", abs(top_w / top_h - aspect) <= 0.02 * aspect,
                          "%.1f x %.1f um, a top of %.1f x %.1f um (%.2f:1)" % (width, height, top_w, top_h,
                                                                          top_w / top_h))

    # scan chains: count, domains, ends, exclusions
    if wanted("scan"):
        check_scan(checker, settings, layout, masters)

    # macros and partitions: inside the core, apart, on the manufacturing grid, fixed
    if wanted("legal"):
        check_legal(checker, settings, layout, masters, blocks)

    # every supply pin of every instance on VDD or VSS
    if wanted("supply"):
        check_supply(checker, layout, masters)

    # routing layers and supply pins
    if wanted("layers"):
        top = settings["max_routing_layer"]
        checker.check("max_layer_setting", top == limits_layer, "flow %s, limits %s" % (top, limits_layer))
        high = [n for n, p in layout["pins"].items() if p["use"] == "SIGNAL"
                and any(layer_number(layer) > layer_number(top) for layer in p["layers"])]
        checker.check("signal_pin_layers", not high, "%d pins above %s %s" % (len(high), top, high[:3]))
        supply = [p for p in layout["pins"].values() if p["use"] in ("POWER", "GROUND")]
        supply_layer = settings.get("supply_pin_layer")
        if supply_layer:
            bad = [l for p in supply for l in p["layers"] if l != supply_layer]
            checker.check("supply_pins", supply and not bad, "%d supply pins, layers %s" % (
                len(supply), sorted({l for p in supply for l in p["layers"]})))
        grid_top = max(layer_number(l) for l in layout["special_layers"]) if layout["special_layers"] else 0
        checker.check("grid_layers", 0 < grid_top <= layer_number(top), "grid up to M%d" % grid_top)
    return checker


def check_legal(checker, settings, layout, masters, blocks):
    die = layout["die"]
    margin = float(settings.get("core_margin", settings.get("top_margin", "0")))
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    boxes = {name: footprint(comp, masters[comp["master"]]) for name, comp in blocks.items()
             if comp["x"] is not None}
    unplaced = sorted(set(blocks) - set(boxes))
    outside = [name for name, (x1, y1, x2, y2) in sorted(boxes.items())
               if x1 < core[0] - 1e-3 or y1 < core[1] - 1e-3 or x2 > core[2] + 1e-3 or y2 > core[3] + 1e-3]
    checker.check("macros_in_core", not outside and not unplaced,
                  "%d blocks outside the core %s, %d unplaced %s" % (len(outside), outside[:3], len(unplaced),
                                                                     unplaced[:3]))
    names = sorted(boxes)
    overlaps = []
    for index, first in enumerate(names):
        a = boxes[first]
        for second in names[index + 1:]:
            b = boxes[second]
            if a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3:
                overlaps.append("%s and %s" % (first, second))
    checker.check("macros_apart", not overlaps, "%d overlapping pairs %s" % (len(overlaps), overlaps[:3]))
    step = round(float(settings["manufacturing_grid"]) * layout["units"])
    off_grid = [name for name, comp in sorted(blocks.items())
                if comp["dbu"] is not None and (step < 1 or comp["dbu"][0] % step or comp["dbu"][1] % step)]
    checker.check("macros_on_grid", not off_grid, "%d blocks off the %s um grid %s" % (
        len(off_grid), settings["manufacturing_grid"], off_grid[:3]))
    loose = ["%s %s" % (name, comp["status"]) for name, comp in sorted(blocks.items()) if comp["status"] != "FIXED"]
    checker.check("macros_fixed", not loose, "%d of %d blocks not FIXED %s" % (len(loose), len(blocks), loose[:3]))


def check_supply(checker, layout, masters):
    connected = {}
    everywhere = {}
    for net, terms in list(layout["special_nets"].items()) + list(layout["nets"].items()):
        for inst, pin in terms:
            if inst == "*":
                everywhere[pin] = net
            elif inst != "PIN":
                connected[(inst, pin)] = net
    wrong = []
    count = 0
    for name, comp in layout["components"].items():
        for pin, (direction, rects, use) in masters[comp["master"]]["pins"].items():
            if use not in ("POWER", "GROUND"):
                continue
            count += 1
            want = "VDD" if use == "POWER" else "VSS"
            net = connected.get((name, pin), everywhere.get(pin))
            if net != want:
                wrong.append("%s/%s on %s" % (name, pin, net or "nothing"))
    checker.check("supply_connections", count and not wrong, "%d of %d supply pins not on VDD or VSS %s" % (
        len(wrong), count, wrong[:3]))


def check_scan(checker, settings, layout, masters):
    comps = layout["components"]
    nets = layout["nets"]
    exclude = settings["scan_exclude"].split()
    pin_net = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}

    def direction(inst, pin):
        if inst == "PIN":
            return "OUTPUT"
        master = masters[comps[inst]["master"]]
        return master["pins"].get(pin, ("INOUT",))[0]

    def sequential(inst):
        return re.match(r"(SDF|DFF|ASYNC|DLL|DHL|ICG)", comps[inst]["master"]) or \
            masters[comps[inst]["master"]]["class"].startswith("BLOCK")

    # functional clock ports behind a clock pin, through combinational cells
    clock_ports = {c for _, _, clocks in settings["domains"] for c in clocks}
    memo = {}

    def clocks_of(net, depth=0):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and pin in clock_ports:
                found.add(pin)
            elif inst != "PIN" and direction(inst, pin) == "OUTPUT" and not sequential(inst) and depth < 60:
                for in_pin, (pin_dir, _, use) in masters[comps[inst]["master"]]["pins"].items():
                    if pin_dir == "INPUT" and (inst, in_pin) in pin_net:
                        found |= clocks_of(pin_net[(inst, in_pin)], depth + 1)
        memo[net] = found
        return found

    def domain_of(inst):
        clocks = clocks_of(pin_net.get((inst, "CLK"), ""))
        names = [name for name, _, domain_clocks in settings["domains"] if clocks & set(domain_clocks)]
        return names[0] if len(names) == 1 else "mixed(%s)" % ",".join(sorted(clocks))

    loads = {}
    for net, terms in nets.items():
        loads[net] = [(i, p) for i, p in terms if i != "PIN" and direction(i, p) == "INPUT"]
    chains = []
    base = int(settings["scan_port_base"])
    total = sum(count for _, count, _ in settings["domains"])
    expected = [name for name, count, _ in settings["domains"] for _ in range(count)]
    def next_stop(net):
        """SI pins and scan output ports behind a net, through buffers and inverters."""
        found, frontier, seen = [], [net], set()
        while frontier:
            net = frontier.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += [("PIN", p) for i, p in nets.get(net, []) if i == "PIN" and p.startswith("scan_out")]
            for inst, pin in loads.get(net, []):
                if pin == "SI":
                    found.append((inst, pin))
                elif re.match(BUFFERS, comps[inst]["master"]):
                    frontier.append(pin_net.get((inst, "Y")))
        return found

    for index in range(total):
        port = "scan_in[%d]" % (base + index)
        net = port_net.get(port)
        flops, end = [], None
        while net is not None and len(flops) <= len(comps):
            stops = next_stop(net)
            if len(stops) != 1:
                end = "%d branches" % len(stops) if stops else None
                break
            inst, pin = stops[0]
            if inst == "PIN":
                end = pin
                break
            flops.append(inst)
            net = pin_net.get((inst, "QN"))
        chains.append((port, flops, end))
    in_chain = {f for _, flops, _ in chains for f in flops}
    scan_flops = {n for n, c in comps.items() if c["master"].startswith("SDF")}
    plain = [n for n, c in comps.items() if re.match(r"DFF[HL]QN", c["master"]) and not matches(n, exclude)]
    checker.check("scan_swapped", not plain, "%d functional flops without scan %s" % (len(plain), plain[:3]))
    checker.check("scan_chain_count", len([c for c in chains if c[1]]) == total,
                  "%d chains with flops of %d" % (len([c for c in chains if c[1]]), total))
    for (port, flops, end), want in zip(chains, expected):
        domains = {domain_of(f) for f in flops}
        problems = []
        if end != port.replace("scan_in", "scan_out"):
            problems.append("ends at %s" % end)
        if domains != {want}:
            problems.append("domains %s, want %s" % (sorted(domains), want))
        excluded = [f for f in flops if matches(f, exclude)]
        if excluded:
            problems.append("holds excluded flops %s" % excluded[:2])
        if flops and re.search(r"stage1\$", flops[-1]):
            problems.append("ends on a synchronizer's first stage")
        checker.check("chain " + port, flops and not problems, "%d flops %s; %s" % (len(flops), want,
                                                                                   "; ".join(problems) or "ok"))
    missing = sorted(scan_flops - in_chain)
    checker.check("scan_all_stitched", not missing, "%d scan flops in no chain %s" % (len(missing), missing[:3]))

    # scan enable: every SE pin behind a buffer tree of bounded fanout from the port
    enable = port_net.get(settings["scan_enable_port"])
    fanout = int(settings["scan_enable_fanout"])
    reached, worst, frontier = set(), 0, [enable]
    while frontier:
        net = frontier.pop()
        worst = max(worst, len(loads.get(net, [])))
        for inst, pin in loads.get(net, []):
            if pin == "SE":
                reached.add(inst)
            elif re.match(BUFFERS, comps[inst]["master"]):
                frontier.append(pin_net.get((inst, "Y")))
    checker.check("scan_enable_tree", reached == scan_flops and worst <= 2 * fanout,
                  "%d of %d SE pins reached, largest fanout %d" % (len(reached), len(scan_flops), worst))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", help="sfd_lane or pewee_sfd")
    parser.add_argument("--def", dest="def_path", help="placed DEF")
    parser.add_argument("--unplaced-def", help="DEF after scan, before placement, for the utilization target")
    parser.add_argument("--views", help="folder of the partition's LEF, for the top")
    parser.add_argument("--case", help="a test case folder: design, settings.tcl, placed.def, only")
    args = parser.parse_args()

    only = []
    if args.case:
        design = open(os.path.join(args.case, "design")).read().strip()
        settings_path = os.path.join(args.case, "settings.tcl")
        def_path = os.path.join(args.case, "placed.def")
        unplaced_path = None
        views = args.case
        only = open(os.path.join(args.case, "only")).read().split()
    else:
        design, def_path, unplaced_path, views = args.design, args.def_path, args.unplaced_def, args.views
        settings_path = os.path.join(FLOW, design + ".cfg.tcl")
    settings = read_settings(settings_path)
    lefs = [os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs += [os.path.join(PLATFORM, "lef", m + ".lef") for m in settings["macro_masters"].split()]
    lefs += [os.path.join(views, m + ".lef") for m in settings.get("block_masters", "").split()]
    masters = read_lefs(lefs)
    tech = open(os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")).read()
    settings["manufacturing_grid"] = re.search(r"MANUFACTURINGGRID ([\d.]+)", tech).group(1)
    layout = read_def(def_path)
    unplaced = read_def(unplaced_path) if unplaced_path else None
    limits = open(os.path.join(ROOT, "signoff", design + ".limits.toml")).read()
    limits_layer = re.search(r'top_layer = "(\w+)"', limits).group(1)
    checker = run(design, settings, layout, unplaced, masters, limits_layer, only)
    sys.exit(checker.report())


if __name__ == "__main__":
    main()
