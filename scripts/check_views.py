#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_views.py
# Presence and content of the hand-off views
# ------------------------------------------------------------------------------

import argparse
import os
import re
import sys

MODES = ("func", "shift")
CORNERS = {"ss": 1.60, "tt": 1.80, "ff": 1.95}
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
SUPPLY_LAYER = "met5"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_clock_groups", "set_disable_timing")
SOURCING = re.compile(r"(^|[;{\[])\s*(source|read_sdc|include|load)\s")
MACHINE_PATH = re.compile(r"(^|[\s{\"'\[])/(opt|work|home|tmp|usr|var|etc|root)/")
RULE = re.compile(r"^#\s*[-#=]*\s*$")


def expected_views():
    names = ["cpa.gds", "cpa.lef", "cpa.v", "cpa_pg.v"]
    names += [f"cpa_{corner}.spef" for corner in CORNERS]
    names += [f"cpa_{mode}.sdc" for mode in MODES]
    names += [f"cpa_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    return names


def keepout_fraction(settings):
    with open(settings) as handle:
        match = re.search(r"^\s*set\s+keepout_fraction\s+([0-9.]+)", handle.read(), re.M)
    if not match:
        raise ValueError(f"no keepout_fraction in {settings}")
    return float(match.group(1))


# ------------------------------------------------------------------------------
# GDS and netlists
# ------------------------------------------------------------------------------

def check_gds(path, faults):
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            faults.append("cpa.gds is not a GDSII stream")


def check_netlist(path, faults):
    name = os.path.basename(path)
    with open(path) as handle:
        for line in handle:
            if re.match(r"\s*module\s+cpa\s*\(", line):
                return
    faults.append(f"{name} has no module cpa")


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "shapes": []}
            elif words[0] == "USE" and pin:
                pins[pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if in_obs:
                    obstructions.setdefault(layer, []).append(rect)
                elif pin:
                    pins[pin]["shapes"].append((layer, rect))
    return size, pins, obstructions


def overlaps(first, second):
    return first[0] < second[2] and first[2] > second[0] and first[1] < second[3] and first[3] > second[1]


def covered(rects, x, y):
    return any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects)


def check_lef(path, fraction, faults):
    size, pins, obstructions = read_lef(path)
    if size is None:
        faults.append("cpa.lef has no SIZE")
        return
    width, height = size
    side = width * fraction
    keepout = (0.0, height - side, side, height)

    # Supplies as the grid presents them, and signals on the routing layers
    supply_rects = []
    for name, use in SUPPLIES.items():
        shapes = [rect for layer, rect in pins.get(name, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER]
        if name not in pins or pins[name]["use"] != use or not shapes:
            faults.append(f"cpa.lef has no {name} pin of use {use} on {SUPPLY_LAYER}")
        supply_rects += shapes
    for name, pin in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        if not layers:
            faults.append(f"cpa.lef pin {name} has no shape")
        elif not layers <= set(SIGNAL_LAYERS):
            faults.append(f"cpa.lef pin {name} on {' '.join(sorted(layers - set(SIGNAL_LAYERS)))}")

    # Each routing layer is blocked over the block and open in the keep-out,
    # checked at the centres of a 200 by 200 grid
    steps = 200
    for layer in SIGNAL_LAYERS:
        rects = obstructions.get(layer, [])
        if not rects:
            faults.append(f"cpa.lef has no {layer} obstruction")
            continue
        if any(overlaps(rect, keepout) for rect in rects):
            faults.append(f"cpa.lef {layer} obstruction covers the keep-out")
        open_points = 0
        for column in range(steps):
            x = (column + 0.5) * width / steps
            for row in range(steps):
                y = (row + 0.5) * height / steps
                if not covered([keepout], x, y) and not covered(rects, x, y):
                    open_points += 1
        if open_points:
            faults.append(f"cpa.lef {layer} obstruction leaves {100.0 * open_points / steps ** 2:.1f}% "
                          f"of the block outside the keep-out open")
    if any(overlaps(rect, supply) for rect in obstructions.get(SUPPLY_LAYER, []) for supply in supply_rects):
        faults.append(f"cpa.lef {SUPPLY_LAYER} obstruction covers the supply pins")


# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

def sdc_statements(path):
    """Statements with their first and last line numbers, and comment lines."""
    items = []
    statement = []
    start = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if not statement:
                stripped = text.strip()
                if not stripped:
                    items.append(("blank", number, number, ""))
                    continue
                if stripped.startswith("#"):
                    items.append(("comment", number, number, stripped))
                    continue
                start = number
            statement.append(text)
            if not text.endswith("\\"):
                items.append(("statement", start, number, "\n".join(statement)))
                statement = []
    if statement:
        items.append(("statement", start, start + len(statement) - 1, "\n".join(statement)))
    return items


def reason_above(items, index):
    """The comment paragraph over a run of exceptions that holds item index."""
    index -= 1
    while index >= 0:
        kind, _, _, text = items[index]
        if kind == "statement" and text.split()[0] in EXCEPTIONS:
            index -= 1
            continue
        break
    paragraph = []
    while index >= 0 and items[index][0] == "comment":
        if not RULE.match(items[index][3]):
            paragraph.insert(0, items[index][3].lstrip("#").strip())
        index -= 1
    return " ".join(paragraph)


def check_sdc(path, faults):
    name = os.path.basename(path)
    items = sdc_statements(path)
    clocks = 0
    for index, (kind, start, _, text) in enumerate(items):
        if kind != "statement":
            continue
        command = text.split()[0]
        for number, line in enumerate(text.split("\n"), start):
            code = re.sub(r";\s*#.*$", "", line)
            if SOURCING.search(code):
                faults.append(f"{name} line {number} sources a file: {line.strip()}")
            elif MACHINE_PATH.search(code):
                faults.append(f"{name} line {number} names a path of this machine: {line.strip()}")
        if command == "create_clock":
            clocks += 1
        if command in EXCEPTIONS:
            trailing = re.search(r";\s*#\s*(.+)$", text)
            reason = trailing.group(1) if trailing else reason_above(items, index)
            if len(reason.split()) < 3:
                faults.append(f"{name} line {start} {command} has no reason")
    if clocks == 0:
        faults.append(f"{name} creates no clock")


# ------------------------------------------------------------------------------
# Timing models and parasitics
# ------------------------------------------------------------------------------

def check_lib(path, mode, corner, faults):
    name = os.path.basename(path)
    with open(path) as handle:
        text = handle.read()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"cpa_{mode}_{corner}":
        faults.append(f"{name} is not library cpa_{mode}_{corner}")
    if not re.search(r"^\s*cell\s*\(\s*\"?cpa\"?\s*\)", text, re.M):
        faults.append(f"{name} has no cell cpa")
    voltage = re.search(r"^\s*nom_voltage\s*:\s*([0-9.]+)", text, re.M)
    if not voltage or abs(float(voltage.group(1)) - CORNERS[corner]) > 0.005:
        found = voltage.group(1) if voltage else "none"
        faults.append(f"{name} nom_voltage {found}, not {CORNERS[corner]:.2f} of {corner}")


def spef_capacitance(path):
    """Total net capacitance in pF, or None without a cpa header."""
    design = None
    scale = 1.0
    total = 0.0
    with open(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                continue
            words = line.split()
            if words[0] == "*D_NET":
                total += float(words[2])
            elif words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*C_UNIT":
                value, unit = words[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3}.get(unit.upper(), float("nan"))
    return None if design != "cpa" else total * scale


def check_spefs(directory, faults):
    totals = {}
    for corner in CORNERS:
        total = spef_capacitance(os.path.join(directory, f"cpa_{corner}.spef"))
        if total is None:
            faults.append(f"cpa_{corner}.spef has no design cpa")
            return
        totals[corner] = total
    if not totals["ss"] > totals["tt"] > totals["ff"]:
        figures = ", ".join(f"{corner} {total:.3f} pF" for corner, total in totals.items())
        faults.append(f"SPEF total capacitance does not fall from ss to ff ({figures})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(__file__), "..", "flow", "settings.tcl"))
    arguments = parser.parse_args()

    faults = []
    present = set()
    for name in expected_views():
        path = os.path.join(arguments.views, name)
        if not os.path.isfile(path):
            faults.append(f"missing {name}")
        elif os.path.getsize(path) == 0:
            faults.append(f"empty {name}")
        else:
            present.add(name)

    def path(name):
        return os.path.join(arguments.views, name)

    if "cpa.gds" in present:
        check_gds(path("cpa.gds"), faults)
    for name in ("cpa.v", "cpa_pg.v"):
        if name in present:
            check_netlist(path(name), faults)
    if "cpa.lef" in present:
        check_lef(path("cpa.lef"), keepout_fraction(arguments.settings), faults)
    for mode in MODES:
        if f"cpa_{mode}.sdc" in present:
            check_sdc(path(f"cpa_{mode}.sdc"), faults)
        for corner in CORNERS:
            if f"cpa_{mode}_{corner}.lib" in present:
                check_lib(path(f"cpa_{mode}_{corner}.lib"), mode, corner, faults)
    if all(f"cpa_{corner}.spef" in present for corner in CORNERS):
        check_spefs(arguments.views, faults)

    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"VIEWS FAIL ({len(faults)} faults in {arguments.views})")
        return 1
    print(f"VIEWS PASS ({len(present)} views in {arguments.views})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
