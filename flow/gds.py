import argparse
import fnmatch
import os
import re
import subprocess
import sys

import klayout.db as db

SETTINGS = r"""
source [lindex $argv 0]
puts "macros $macro_masters"
puts "blocks $block_masters"
"""

VT_FLAVOURS = ["R", "L", "SL"]


def read_settings(path):
    out = subprocess.run(["tclsh", "/dev/stdin", path], input=SETTINGS, capture_output=True,
                         text=True, check=True).stdout
    settings = {}
    for line in out.splitlines():
        key, _, rest = line.partition(" ")
        settings[key] = rest.split()
    return settings


def signal_via_count(def_path):
    """Vias on the regular nets of the DEF, as the router left them."""
    with open(def_path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        return 0
    tokens = re.findall(r"\)\s+([A-Za-z_]\S*)", section.group(1))
    return sum(1 for token in tokens if token not in ("NEW", "RECT", "MASK", "VIRTUAL"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--allow-empty", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    flow = os.path.dirname(os.path.abspath(__file__))
    settings = read_settings(os.path.join(flow, args.design + ".cfg.tcl"))
    platform = os.path.abspath(args.platform)

    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in VT_FLAVOURS]
    lefs += [os.path.join(platform, "lef", master + ".lef") for master in settings["macros"]]
    lefs += [os.path.abspath(os.path.join(args.views, master + ".lef")) for master in settings["blocks"]]
    cell_gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in VT_FLAVOURS]
    cell_gds += [path for path in (os.path.join(platform, "gds", master + ".gds") for master in settings["macros"])
                 if os.path.exists(path)]
    block_gds = [os.path.abspath(os.path.join(args.build, master, "final.gds")) for master in settings["blocks"]]
    for path in lefs + cell_gds + block_gds:
        if not os.path.exists(path):
            sys.exit(f"gds: missing {path}")

    # the technology's layer map and DEF options; every cell comes from a layout, none from LEF shapes
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_path), options)
    top = layout.top_cell()
    if top is None or top.name != args.design:
        sys.exit(f"gds: the DEF's top cell is not {args.design}")

    # Cell layouts fill the empty cells that the DEF left. A partition's GDS brings copies of the
    # standard cells already read, which are skipped.
    for path in cell_gds:
        layout.read(path)
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for path in block_gds:
        layout.read(path, block_options)

    # every cell in use has a layout, except those allowed to stay empty
    empty = []
    used = set()
    stack = [top.cell_index()]
    while stack:
        index = stack.pop()
        if index in used:
            continue
        used.add(index)
        stack.extend(layout.cell(index).each_child_cell())
    for index in used:
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if not any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.allow_empty):
                empty.append(cell.name)
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {sorted(empty)[:5]}")

    # signal vias: at least as many cuts between M1 and M5 as the DEF's regular nets name vias
    wanted = signal_via_count(args.def_path)
    cuts = 0
    for via_layer in (21, 25, 35, 45):
        index = layout.find_layer(via_layer, 0)
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                cuts += 1
                shapes.next()
    if wanted == 0 or cuts < wanted:
        sys.exit(f"gds: {cuts} via cuts for the {wanted} vias of the signal nets")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(used)} cells, {cuts} via cuts for {wanted} signal vias, "
          f"empty by design: {sorted(layout.cell(i).name for i in used if layout.cell(i).is_empty())}")


if __name__ == "__main__":
    main()
