#!/usr/bin/env python3
"""A netlist with one fault put in on purpose, for the bad cases of the simulation checks.

Edits (one a case):
  tie_scan_input N       the scan input of the Nth scan flop, in file order, is tied to 0
  bypass_scan_flops N    the Nth scan flop whose chain predecessors are scan flops takes the scan input
                         of the flop two places before it, so that its chain is two flops shorter
  tie_output PORT VALUE  the output port loses its driver and is tied to VALUE
"""
import argparse
import pathlib
import re
import sys

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);$", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = dict(PIN.findall(match.group(3)))
        yield match, match.group(1), match.group(2).strip(), pins


def replace_pin(text, match, pin, net):
    body = match.group(0)
    new_body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net})", body)
    if count != 1:
        sys.exit(f"FAIL no pin {pin} on {match.group(2).strip()}")
    return text[:match.start()] + new_body + text[match.end():]


def scan_source(net, drivers):
    """The scan flop whose output reaches NET through buffers, or None."""
    while net in drivers:
        master, name, pins = drivers[net]
        if SCAN_FLOP.match(master):
            return name, pins
        if not BUFFER.match(master):
            return None
        net = pins.get("A")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("edit", nargs="+")
    args = parser.parse_args()
    text = pathlib.Path(args.netlist).read_text()
    kind = args.edit[0]

    if kind == "tie_scan_input":
        wanted = int(args.edit[1])
        flops = [item for item in instances(text) if SCAN_FLOP.match(item[1])]
        if len(flops) < wanted:
            sys.exit(f"FAIL only {len(flops)} scan flops")
        match, master, name, pins = flops[wanted - 1]
        text = replace_pin(text, match, "SI", "1'b0")
        print(f"scan input of {name} tied to 0")

    elif kind == "bypass_scan_flops":
        wanted = int(args.edit[1])
        drivers = {}
        for match, master, name, pins in instances(text):
            for pin in ("QN", "Y"):
                if pin in pins:
                    drivers[pins[pin]] = (master, name, pins)
        found = 0
        for match, master, name, pins in instances(text):
            if not SCAN_FLOP.match(master):
                continue
            previous = scan_source(pins["SI"], drivers)
            before = previous and scan_source(previous[1]["SI"], drivers)
            if before:
                found += 1
                if found == wanted:
                    text = replace_pin(text, match, "SI", before[1]["SI"])
                    print(f"{name} takes the scan input of {before[0]}, bypassing it and {previous[0]}")
                    break
        else:
            sys.exit(f"FAIL only {found} scan flops with two scan flops before them")

    elif kind == "tie_output":
        port, value = args.edit[1], args.edit[2]
        for match, master, name, pins in instances(text):
            pin = next((pin for pin, net in pins.items() if net == port and pin in ("Y", "QN", "Q")), None)
            if pin:
                text = replace_pin(text, match, pin, f"{port}_undriven")
                break
        else:
            sys.exit(f"FAIL no cell drives {port}")
        end = text.rindex("endmodule")
        text = text[:end] + f" wire {port}_undriven;\n assign {port} = 1'b{value};\n" + text[end:]
        print(f"{port} taken from {name}.{pin} and tied to {value}")

    else:
        sys.exit(f"FAIL unknown edit {kind}")

    pathlib.Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
