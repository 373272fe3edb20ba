#!/usr/bin/env python3
"""Cell rules for a synthesized netlist; prints the cell count.

usage: check_netlist.py NETLIST
"""
import re
import sys
from collections import Counter

# cells that the scan swap or the layout cannot take
BARRED = [
    (r"^DFF[HL]Qx4_", "flop without a scan twin"),
    (r"^(SDF|DHL|DLL)", "scan flop or latch before the scan swap"),
    (r"^DFF.*_ASAP7_75t_(R|SL)$", "flop that is not LVT"),
    (r"x1p|xp", "size that the platform bars"),
]
# the asynchronous-reset flop serves the reset synchronizers alone
RESET_FLOP = r"^DFFASRHQN"
RESET_SYNC = r"rst[\w.]*\.stage[12]\$"
MACROS = r"^fake"


def instances(text):
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    body = text.split("endmodule")[0]
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            yield match.group(1), match.group(2).lstrip("\\")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip())
    with open(sys.argv[1]) as netlist:
        cells = list(instances(netlist.read()))
    if not cells:
        sys.exit(f"{sys.argv[1]}: no cells found")
    faults = []
    for cell, name in cells:
        for pattern, why in BARRED:
            if re.search(pattern, cell):
                faults.append(f"{name}: {cell}, {why}")
        if re.search(RESET_FLOP, cell) and not re.search(RESET_SYNC, name):
            faults.append(f"{name}: {cell} outside a reset synchronizer")
    kinds = Counter(cell for cell, _ in cells)
    logic = sum(n for cell, n in kinds.items()
                if not re.match(r"^(BUF|TIE|HB)", cell) and not re.search(MACROS, cell))
    flops = sum(n for cell, n in kinds.items() if cell.startswith("DFF"))
    print(f"cells {len(cells)}, without buffers and ties {logic}, flops {flops}")
    for fault in faults[:20]:
        print(f"barred: {fault}")
    if faults:
        sys.exit(f"{len(faults)} barred cells in {sys.argv[1]}")


if __name__ == "__main__":
    main()
