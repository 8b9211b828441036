#!/usr/bin/env python3
# ============================================================================
# analog_supply.py  VDDA and VSSA as nets of their own, from the top's LVS
# ============================================================================
"""Reads the layout netlist that sign-off's LVS extracted from the top (the
Magic .ext file of the top cell, with its subcell .ext files beside it) and
the top's DEF, and shows that each analog supply is a net of its own: its
node joins the top's own pin of that name and the PLL's pin of that name,
and nothing else (no other instance pin, no other top pin, no VDD or VSS).

Usage: analog_supply.py TOP_EXT TOP_DEF

The PLL instance is the one whose master has nodes named VDDA, VSSA and
CLK_OUT. Prints one PASS or FAIL line; exits 1 on a failure, a missing or
unread input.
"""
import os
import re
import sys

NAME = "analog supply"
SUPPLIES = ("VDDA", "VSSA")
OTHER_SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def read_def_pins(path):
    """Pin rectangles in um, by pin name, from the PINS section."""
    pins = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        fail(f"no UNITS DISTANCE in {path}")
    units = float(match.group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        fail(f"no PINS section in {path}")
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        # Each PORT: LAYER ... ( x1 y1 ) ( x2 y2 ) then FIXED/PLACED ( X Y ) orient
        for port in re.finditer(
                r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                r"\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry):
            layer, x1, y1, x2, y2, x, y, orient = port.groups()
            if orient != "N":
                fail(f"pin {name.group(1)} has orientation {orient}, which this script does not turn")
            x1, y1, x2, y2, x, y = (int(v) for v in (x1, y1, x2, y2, x, y))
            pins.setdefault(name.group(1), []).append(
                tuple(round(v / units, 3) for v in (x + x1, y + y1, x + x2, y + y2)))
    return pins


class Nodes:
    """Union-find over the node names of one .ext file."""

    def __init__(self):
        self.parent = {}

    def find(self, name):
        self.parent.setdefault(name, name)
        root = name
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[name] != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def join(self, first, second):
        self.parent[self.find(first)] = self.find(second)


def read_ext(path):
    """Scale in um per unit, ports with rectangles, uses and merged nodes."""
    scale = None
    ports = {}
    uses = {}
    nodes = Nodes()
    quoted = re.compile(r'"((?:[^"\\]|\\.)*)"')
    with open(path) as handle:
        for line in handle:
            word = line.split(" ", 1)[0]
            if word == "scale":
                # scale RSCALE CSCALE LSCALE: LSCALE in centimicrons
                scale = float(line.split()[3]) / 100.0
            elif word == "port":
                fields = line.split()
                name = fields[1].strip('"')
                ports[name] = tuple(int(v) for v in fields[3:7])
                nodes.find(name)
            elif word == "use":
                fields = line.split()
                uses[fields[2]] = fields[1]
            elif word in ("merge", "equiv"):
                names = quoted.findall(line)
                if len(names) < 2:
                    fail(f"unread line in {path}: {line.strip()[:80]}")
                nodes.join(names[0], names[1])
            elif word == "node":
                names = quoted.findall(line)
                if not names:
                    fail(f"unread line in {path}: {line.strip()[:80]}")
                nodes.find(names[0])
    if scale is None:
        fail(f"no scale line in {path}")
    return scale, ports, uses, nodes


def master_nodes(folder, master):
    path = os.path.join(folder, master + ".ext")
    if not os.path.exists(path):
        return set()
    names = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("node "):
                names.add(line.split('"')[1])
    return names


def main():
    if len(sys.argv) != 3:
        fail(f"arguments are TOP_EXT TOP_DEF, got {len(sys.argv) - 1}")
    ext_path, def_path = sys.argv[1:]
    for path in (ext_path, def_path):
        if not os.path.exists(path):
            fail(f"missing input {path}")
    pins = read_def_pins(def_path)
    scale, ports, uses, nodes = read_ext(ext_path)
    folder = os.path.dirname(ext_path)

    plls = [instance for instance, master in uses.items()
            if {"VDDA", "VSSA", "CLK_OUT"} <= master_nodes(folder, master)]
    if len(plls) != 1:
        fail(f"expected one instance with VDDA, VSSA and CLK_OUT pins, found {len(plls)}")
    pll = plls[0]

    # Top pins by name, matched to the extracted ports by rectangle
    def port_names(pin):
        found = []
        for rectangle in pins.get(pin, []):
            for port, box in ports.items():
                if all(abs(a * scale - b) < 0.01 for a, b in zip(box, rectangle)):
                    found.append(port)
        return found

    by_port = {}
    for pin in SUPPLIES + OTHER_SUPPLIES:
        if pin not in pins:
            fail(f"no pin {pin} in {def_path}")
        matched = port_names(pin)
        if not matched:
            fail(f"no extracted port lies on the pin {pin}")
        for port in matched:
            by_port[port] = pin

    components = {}
    for name in list(nodes.parent):
        components.setdefault(nodes.find(name), []).append(name)

    problems = []
    summary = []
    for supply in SUPPLIES:
        supply_ports = [port for port, pin in by_port.items() if pin == supply]
        roots = {nodes.find(port) for port in supply_ports}
        if len(roots) != 1:
            problems.append(f"{supply}: its {len(supply_ports)} pin shapes lie on {len(roots)} nodes")
            continue
        members = components[roots.pop()]
        instance_pins = sorted(m for m in members if "/" in m)
        top_pins = sorted({by_port[m] for m in members if m in by_port})
        unknown_ports = sorted(m for m in members if m in ports and m not in by_port)
        wanted = f"{pll}/{supply}"
        others = [m for m in instance_pins if m != wanted]
        if wanted not in instance_pins:
            problems.append(f"{supply}: the PLL pin {wanted} is not on the net")
        if others:
            problems.append(f"{supply}: {len(others)} other instance pins on the net, first {others[0]}")
        if top_pins != [supply]:
            problems.append(f"{supply}: top pins on the net {top_pins}")
        if unknown_ports:
            problems.append(f"{supply}: {len(unknown_ports)} more top ports on the net, first {unknown_ports[0]}")
        summary.append(f"{supply}: {len(members)} node names, pins {', '.join(top_pins + instance_pins)}")
        shown = ", ".join(instance_pins[:4]) + (f" and {len(instance_pins) - 4} more" if len(instance_pins) > 4 else "")
        print(f"  {supply}: top pin {supply} ({len(supply_ports)} shape(s)), instance pins "
              f"{shown or 'none'}, {len(members)} node names")

    print(f"  PLL instance in the extraction: {pll} ({uses[pll]})")
    if problems:
        fail("; ".join(problems))
    print(f"PASS {NAME}: VDDA and VSSA each join only their top pin and the PLL's pin "
          f"({pll}) in the extracted top; " + "; ".join(summary))


if __name__ == "__main__":
    main()
