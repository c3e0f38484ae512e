#!/usr/bin/env python3
# Hand-off view check

import re
import sys
import tomllib
from pathlib import Path

TOLERANCE_PS = 5.0
EXACT_UM = 1e-6
MODES = ["func", "shift"]
CORNERS = ["slow", "typical", "fast"]

failures = []


def fail(message):
    failures.append(message)
    print(f"check: FAIL {message}", flush=True)


def note(message):
    print(f"check: {message}", flush=True)


class Unparsed(Exception):
    pass


# Layout facts and timing references

def read_layout(path):
    facts = {"die": None, "pins": {}, "straps": [], "cells": {}, "layers": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "die":
            facts["die"] = tuple(float(value) for value in words[1:5])
        elif words[0] == "pin":
            name, direction, use, layer = words[1:5]
            pin = facts["pins"].setdefault(name, {"direction": direction, "use": use, "shapes": []})
            pin["shapes"].append((layer, tuple(float(value) for value in words[5:9])))
        elif words[0] == "strap":
            facts["straps"].append((words[1], words[2], tuple(float(value) for value in words[3:7])))
        elif words[0] == "cells":
            facts["cells"][words[1]] = int(words[2])
        elif words[0] == "layer":
            facts["layers"].append(words[1])
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    if facts["die"] is None or not facts["pins"] or not facts["straps"] or not facts["cells"]:
        raise Unparsed(f"{path} lacks the die, pins, straps or cells")
    return facts


def read_reference(path):
    reference = {"load": None, "constraint": {}, "output": {}, "combinational": {}, "slew": {},
                 "latency": {}, "unannotated": {}}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if words[0] == "load":
            reference["load"] = float(words[1])
        elif words[0] == "constraint":
            port, kind, data, clock, edge, value = words[1:7]
            reference["constraint"][(port, kind, data, clock, edge)] = float(value)
        elif words[0] == "output":
            port, data, clock, edge, latest, earliest = words[1:7]
            reference["output"][(port, data, clock, edge)] = (float(latest), float(earliest))
        elif words[0] == "combinational":
            source, port, data, value = words[1:5]
            reference["combinational"][(source, port, data)] = float(value)
        elif words[0] == "slew":
            port, data, value = words[1:4]
            reference["slew"][(port, data)] = float(value)
        elif words[0] == "latency":
            clock, edge, low, high = words[1:5]
            reference["latency"][(clock, edge)] = (float(low), float(high))
        elif words[0] == "unannotated":
            reference["unannotated"][words[1]] = int(words[2])
        else:
            raise Unparsed(f"{path}:{number}: {line}")
    if reference["load"] is None or not reference["constraint"] or not reference["output"]:
        raise Unparsed(f"{path} lacks the load, input constraints or outputs")
    return reference


# LEF

def read_lef(path):
    lef = {"size": None, "origin": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    section = "top"
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        if section == "top":
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE") or line == "END UNITS":
                continue
            if head == "MACRO":
                if words[1] != "xtc":
                    raise Unparsed(f"{path}:{number}: macro {words[1]} is not xtc")
                section = "macro"
                continue
            if line == "END LIBRARY":
                continue
        elif section == "macro":
            if head in ("CLASS", "FOREIGN", "SYMMETRY"):
                continue
            if head == "ORIGIN":
                lef["origin"] = (float(words[1]), float(words[2]))
                continue
            if head == "SIZE" and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
                continue
            if head == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                if words[1] in lef["pins"]:
                    raise Unparsed(f"{path}:{number}: pin {words[1]} appears twice")
                lef["pins"][words[1]] = pin
                section = "pin"
                continue
            if head == "OBS":
                section = "obs"
                continue
            if line == "END xtc":
                section = "top"
                continue
        elif section == "pin":
            if head == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if head == "USE":
                pin["use"] = words[1]
                continue
            if head == "PORT":
                section = "port"
                continue
            if head == "END" and len(words) == 2 and words[1] in lef["pins"]:
                section = "macro"
                continue
        elif section == "port":
            if head == "LAYER":
                layer = words[1]
                continue
            if head == "RECT" and layer and len(words) == 5:
                pin["shapes"].append((layer, tuple(float(value) for value in words[1:5])))
                continue
            if line == "END":
                section = "pin"
                layer = None
                continue
        elif section == "obs":
            if head == "LAYER":
                layer = words[1]
                continue
            if head == "RECT" and layer and len(words) == 5:
                lef["obstructions"].append((layer, tuple(float(value) for value in words[1:5])))
                continue
            if line == "END":
                section = "macro"
                layer = None
                continue
        raise Unparsed(f"{path}:{number}: {raw}")
    if lef["size"] is None:
        raise Unparsed(f"{path} has no SIZE")
    return lef


def same_box(first, second):
    return all(abs(a - b) <= EXACT_UM for a, b in zip(first, second))


def inside(inner, outer):
    return (inner[0] >= outer[0] - EXACT_UM and inner[1] >= outer[1] - EXACT_UM
            and inner[2] <= outer[2] + EXACT_UM and inner[3] <= outer[3] + EXACT_UM)


def overlap(first, second):
    return min(first[2], second[2]) - max(first[0], second[0]) > EXACT_UM and \
        min(first[3], second[3]) - max(first[1], second[1]) > EXACT_UM


def check_lef(path, layout, feeds):
    lef = read_lef(path)
    die = layout["die"]
    size = (die[2] - die[0], die[3] - die[1])
    if abs(lef["size"][0] - size[0]) > EXACT_UM or abs(lef["size"][1] - size[1]) > EXACT_UM:
        fail(f"LEF size {lef['size'][0]} x {lef['size'][1]} differs from the die, {size[0]} x {size[1]}")
    if lef["origin"] != (0.0, 0.0):
        fail(f"LEF origin is {lef['origin']}, not 0 0")

    # Compare each signal pin
    moved = 0
    for name, pin in layout["pins"].items():
        view = lef["pins"].get(name)
        if view is None:
            fail(f"LEF has no pin {name}")
            continue
        if view["direction"] != pin["direction"] or view["use"] != pin["use"]:
            fail(f"LEF pin {name} is {view['direction']} {view['use']}, the layout's {pin['direction']} {pin['use']}")
        expected = sorted(pin["shapes"])
        found = sorted(view["shapes"])
        if len(expected) != len(found) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(expected, found)):
            fail(f"LEF pin {name} is {found}, the layout has {expected}")
            moved += 1
    extra = set(lef["pins"]) - set(layout["pins"]) - {"VDD", "VSS"}
    for name in sorted(extra):
        fail(f"LEF pin {name} is not a port of the layout")
    note(f"LEF: {len(layout['pins']) - moved} of {len(layout['pins'])} signal pins match the layout")

    # Compare the supply pins with the straps and the feed points
    straps = {"VDD": [], "VSS": []}
    for net, layer, box in layout["straps"]:
        straps.setdefault(net, []).append(box)
    pins_on = {}
    for rail, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        view = lef["pins"].get(rail)
        if view is None:
            fail(f"LEF has no supply pin {rail}")
            continue
        if view["use"] != use or view["direction"] != "INOUT":
            fail(f"LEF pin {rail} is {view['direction']} {view['use']}, not INOUT {use}")
        shapes = []
        for layer, box in view["shapes"]:
            if layer != "M9":
                fail(f"LEF pin {rail} has a shape on {layer}, not M9")
            elif not any(inside(box, strap) for strap in straps[rail]):
                fail(f"LEF pin {rail} shape {box} is on no {rail} strap of the layout")
            shapes.append(box)
        pins_on[rail] = shapes
        points = feeds[rail]
        for x, y in points:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in shapes):
                fail(f"feed point ({x}, {y}) of {rail} is on no {rail} pin of the LEF")
        for box in shapes:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points):
                fail(f"LEF pin {rail} shape {box} holds no feed point")
        note(f"LEF: {rail} has {len(shapes)} M9 pin shapes for {len(points)} feed points")

    # Compare the obstructions
    obstructed = {}
    for layer, box in lef["obstructions"]:
        obstructed.setdefault(layer, []).append(box)
    whole = (0.0, 0.0, size[0], size[1])
    for layer in layout["layers"][:-1]:
        if not any(same_box(box, whole) for box in obstructed.get(layer, [])):
            fail(f"LEF does not obstruct {layer} over the whole block")
    top = layout["layers"][-1]
    pin_boxes = [box for shapes in pins_on.values() for box in shapes]
    for box in obstructed.get(top, []):
        if any(overlap(box, pin) for pin in pin_boxes):
            fail(f"LEF obstruction {box} on {top} covers a supply pin")
        if not any(inside(box, strap) for boxes in straps.values() for strap in boxes):
            fail(f"LEF obstruction {box} on {top} is on no strap")
    uncovered = 0
    for rail, boxes in straps.items():
        for strap in boxes:
            pieces = sorted((box[1], box[3]) for box in obstructed.get(top, []) + pins_on.get(rail, [])
                            if abs(box[0] - strap[0]) <= EXACT_UM and abs(box[2] - strap[2]) <= EXACT_UM)
            reach = strap[1]
            for low, high in pieces:
                if low > reach + EXACT_UM:
                    break
                reach = max(reach, high)
            if reach < strap[3] - EXACT_UM:
                fail(f"LEF leaves {rail} strap {strap} on {top} open above y = {reach}")
                uncovered += 1
    note(f"LEF: {len(layout['layers']) - 1} layers obstructed whole, "
         f"{len(straps['VDD']) + len(straps['VSS']) - uncovered} {top} straps covered by pins and obstructions")


# Liberty

class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = path.read_text().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    opening = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
    simple = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
    complex_ = re.compile(r'^(\w+)\s*\((.*)\)\s*;$')
    stack = []
    top = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        match = opening.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip())
            if stack:
                stack[-1].groups.append(group)
            elif top is None:
                top = group
            else:
                raise Unparsed(f"{path}:{number}: second library group")
            stack.append(group)
            continue
        if line == "}":
            if not stack:
                raise Unparsed(f"{path}:{number}: unbalanced brace")
            stack.pop()
            continue
        if not stack:
            raise Unparsed(f"{path}:{number}: {raw}")
        match = complex_.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
            continue
        match = simple.match(line)
        if match:
            stack[-1].attributes.setdefault(match.group(1), []).append(match.group(2))
            continue
        raise Unparsed(f"{path}:{number}: {raw}")
    if stack or top is None or top.kind != "library":
        raise Unparsed(f"{path} is not one closed library group")
    return top


def numbers(value):
    return [float(item) for item in value.strip().strip('"').replace('"', "").split(",")]


def table_value(group, load, path):
    if "index_2" in group.attributes:
        raise Unparsed(f"{path}: two-dimensional {group.kind} table")
    values = numbers(group.attributes["values"][0])
    if group.name == "scalar":
        return values[0]
    index = numbers(group.attributes["index_1"][0])
    if len(index) != len(values) or not index[0] <= load <= index[-1]:
        raise Unparsed(f"{path}: {group.kind} table does not span {load} fF")
    for position in range(1, len(index)):
        if load <= index[position]:
            low, high = index[position - 1], index[position]
            share = (load - low) / (high - low)
            return values[position - 1] + share * (values[position] - values[position - 1])
    raise Unparsed(f"{path}: {group.kind} table lookup failed")


def liberty_pins(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group
        elif group.kind == "bus":
            yield from group.find("pin")


def check_liberty(path, mode, corner, layout, reference):
    library = read_liberty(path)
    label = f"{mode} {corner}"
    if library.attributes.get("time_unit") != ["1ps"] or library.attributes.get("capacitive_load_unit") != ["1,fF"]:
        fail(f"{path.name} is not in ps and fF")
    cells = library.find("cell")
    if len(cells) != 1 or cells[0].name != "xtc":
        fail(f"{path.name} does not hold exactly the cell xtc")
        return
    cell = cells[0]

    # Compare the pin list with the layout
    pins = {pin.name: pin for pin in liberty_pins(cell)}
    for name, pin in layout["pins"].items():
        view = pins.get(name)
        if view is None:
            fail(f"{path.name} has no pin {name}")
        elif view.attributes.get("direction", [""])[0].upper() != pin["direction"]:
            fail(f"{path.name} pin {name} is {view.attributes.get('direction')}, the layout's {pin['direction']}")
    for name in sorted(set(pins) - set(layout["pins"])):
        fail(f"{path.name} pin {name} is not a signal port of the layout")
    supplies = {group.name: group.attributes.get("pg_type", [""])[0] for group in cell.find("pg_pin")}
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"{path.name} supplies are {supplies}, not VDD and VSS pg_pins")

    # Compare every arc with the timing reference
    # A timer adds an output pin's own capacitance to the load it reads
    # the pin's tables at.
    seen = {"constraint": set(), "output": set(), "combinational": set(), "slew": set(), "latency": set()}
    worst = 0.0
    compared = 0

    def compare(kind, key, found, expected, what):
        nonlocal worst, compared
        compared += 1
        seen[kind].add(key)
        difference = found - expected
        worst = max(worst, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            fail(f"{path.name} {what} is {found:.1f} ps, the layout times {expected:.1f} ps ({difference:+.1f})")

    def compare_slew(table, name, data, load):
        key = (name, data)
        expected = reference["slew"].get(key)
        if expected is None:
            fail(f"{path.name} has a {data} transition on {name} that the layout does not report")
            return
        compare("slew", key, table_value(table, load, path), expected,
                f"{data} transition of {name} at {reference['load']} fF")

    for name, pin in pins.items():
        load = reference["load"]
        if pin.attributes.get("direction", [""])[0] == "output":
            load += float(pin.attributes.get("capacitance", ["0"])[0])
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", [""])[0]
            related = timing.attributes.get("related_pin", [""])[0]
            check = re.fullmatch(r"(setup|hold)_(rising|falling)", kind)
            launch = re.fullmatch(r"(rising|falling)_edge", kind)
            tree = re.fullmatch(r"(min|max)_clock_tree_path", kind)
            if launch or kind == "combinational":
                for table in timing.groups:
                    data = {"rise_transition": "rise", "fall_transition": "fall"}.get(table.kind)
                    if data is not None:
                        compare_slew(table, name, data, load)
            if check:
                edge = "rise" if check.group(2) == "rising" else "fall"
                for table in timing.groups:
                    data = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table.kind)
                    if data is None:
                        raise Unparsed(f"{path}: {table.kind} in a {kind} arc of {name}")
                    key = (name, check.group(1), data, related, edge)
                    expected = reference["constraint"].get(key)
                    if expected is None:
                        fail(f"{path.name} has a {kind} {data} arc of {name} to {related} that the layout does not time")
                        continue
                    compare("constraint", key, table_value(table, load, path), expected,
                            f"{check.group(1)} of {name} ({data}) to {related}")
            elif launch:
                edge = "rise" if launch.group(1) == "rising" else "fall"
                for table in timing.groups:
                    data = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if data is None:
                        continue
                    key = (name, data, related, edge)
                    expected = reference["output"].get(key)
                    if expected is None:
                        fail(f"{path.name} has a {kind} {data} arc of {name} from {related} that the layout does not time")
                        continue
                    compare("output", key, table_value(table, load, path), expected[0],
                            f"clock-to-output of {name} ({data}) from {related} at {reference['load']} fF")
            elif kind == "combinational":
                for table in timing.groups:
                    data = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if data is None:
                        continue
                    key = (related, name, data)
                    expected = reference["combinational"].get(key)
                    if expected is None:
                        fail(f"{path.name} has a combinational {data} arc from {related} to {name} that the layout does not time")
                        continue
                    compare("combinational", key, table_value(table, load, path), expected,
                            f"delay from {related} to {name} ({data}) at {reference['load']} fF")
            elif tree:
                for table in timing.groups:
                    edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table.kind)
                    if edge is None:
                        raise Unparsed(f"{path}: {table.kind} in a {kind} arc of {name}")
                    key = (name, edge)
                    expected = reference["latency"].get(key)
                    if expected is None:
                        fail(f"{path.name} has a clock latency of {name} ({edge}) that the layout does not report")
                        continue
                    side = 0 if tree.group(1) == "min" else 1
                    seen["latency"].add(key)
                    compare("latency", (key, side), table_value(table, load, path), expected[side],
                            f"{tree.group(1)} clock latency of {name} ({edge})")
            else:
                fail(f"{path.name} has a {kind or 'untyped'} arc on {name}, which the check does not cover")
    timed = {key[0] for key in reference["output"]} | {key[1] for key in reference["combinational"]}
    expected_slews = {key for key in reference["slew"] if key[0] in timed}
    for kind in ("constraint", "output", "combinational", "latency"):
        for key in sorted(set(reference[kind]) - seen[kind]):
            fail(f"{path.name} lacks the {kind} arc {' '.join(key)} that the layout times")
    for key in sorted(expected_slews - seen["slew"]):
        fail(f"{path.name} lacks the {key[1]} transition of {key[0]}, an output the layout times")

    # Report the earliest clock-to-output against the model's
    early = max((latest - earliest, key) for key, (latest, earliest) in reference["output"].items())
    note(f"{label}: {compared} arcs within {worst:.2f} ps of the layout's timing; earliest output change "
         f"{early[0]:.1f} ps before the model's clock-to-output ({early[1][0]} {early[1][1]})")


# Netlist

def check_netlist(path, layout):
    text = path.read_text()
    module = re.search(r"^module (\S+)", text, re.M)
    if module is None or module.group(1) != "xtc":
        fail(f"{path.name} has no module xtc")
        return
    ports = set()
    cells = {}
    instance = re.compile(r"^\s+([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;")
    for line in text.splitlines():
        match = declaration.match(line)
        if match:
            kind, high, low, name = match.groups()
            name = name.lstrip("\\")
            if high is None:
                ports.add(name)
            else:
                bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
                ports.update(f"{name}[{bit}]" for bit in bits)
            continue
        match = instance.match(line)
        if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    if ports != set(layout["pins"]):
        fail(f"{path.name} ports differ from the layout's signal pins: "
             f"{sorted(ports ^ set(layout['pins']))[:6]}")
    total = sum(cells.values())
    expected = sum(layout["cells"].values())
    for master in sorted(set(cells) | set(layout["cells"])):
        if cells.get(master, 0) != layout["cells"].get(master, 0):
            fail(f"{path.name} has {cells.get(master, 0)} {master}, the layout {layout['cells'].get(master, 0)}")
    note(f"netlist: {total} cells of {len(cells)} types, the layout {expected} without fill, decap and taps")


# SPEF, SDC and GDS

def check_spef(path, references):
    head = path.open().read(4096)
    if '*DESIGN "xtc"' not in head or "*T_UNIT" not in head or "*C_UNIT" not in head:
        fail(f"{path.name} has no SPEF header for xtc")
    nets = sum(1 for line in path.open() if line.startswith("*D_NET"))
    if nets == 0:
        fail(f"{path.name} holds no net")
    loaded = {name for reference in references for name, loads in reference["unannotated"].items() if loads}
    for name in sorted(loaded):
        fail(f"{path.name} leaves out {name}, which drives a load")
    missing = max(len(reference["unannotated"]) for reference in references)
    note(f"SPEF: {nets} nets, {missing} drivers without parasitics, none of them with a load")


def check_sdc(path):
    text = path.read_text()
    clocks = re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", text, re.M)
    if "current_design xtc" not in text or not clocks:
        fail(f"{path.name} has no clocks for xtc")
    else:
        note(f"{path.name}: " + ", ".join(f"{name} at {period} ps" for name, period in clocks))


def check_gds(path, layout):
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout Python module is missing, so the GDS is unchecked")
        return
    library = db.Layout()
    library.read(str(path))
    tops = [cell.name for cell in library.top_cells()]
    if tops != ["xtc"]:
        fail(f"{path.name} has top cells {tops}, not xtc alone")
        return
    box = library.top_cell().dbbox()
    die = layout["die"]
    bounds = (box.left, box.bottom, box.right, box.top)
    if not inside(bounds, (0.0, 0.0, die[2] - die[0], die[3] - die[1])):
        fail(f"{path.name} spans {bounds}, beyond the die")
    note(f"GDS: top cell xtc, {box.width():.3f} x {box.height():.3f} um")


def main():
    if len(sys.argv) != 4:
        print("usage: check_views.py VIEWS REFERENCES FEED_TOML")
        return 2
    views, references, feed = (Path(argument) for argument in sys.argv[1:])
    note(f"views in {views} against {references}")

    # Find every view
    names = ["xtc.gds", "xtc.lef", "xtc.v", "xtc.spef"] + [f"xtc_{mode}.sdc" for mode in MODES] + \
        [f"xtc_{mode}_{corner}.lib" for mode in MODES for corner in CORNERS]
    for name in names:
        path = views / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name} is missing or empty")
    if failures:
        return 1

    try:
        layout = read_layout(references / "layout.txt")
        sources = tomllib.loads(feed.read_text())["power"]["sources"]
        feeds = {rail: [(float(x), float(y)) for layer, x, y in sources[rail]] for rail in ("VDD", "VSS")}
        check_lef(views / "xtc.lef", layout, feeds)
        timing = {}
        for mode in MODES:
            for corner in CORNERS:
                timing[mode, corner] = read_reference(references / f"{mode}_{corner}.txt")
                check_liberty(views / f"xtc_{mode}_{corner}.lib", mode, corner, layout, timing[mode, corner])
        check_netlist(views / "xtc.v", layout)
        check_spef(views / "xtc.spef", timing.values())
        for mode in MODES:
            check_sdc(views / f"xtc_{mode}.sdc")
        check_gds(views / "xtc.gds", layout)
    except (Unparsed, OSError, KeyError, ValueError, IndexError) as error:
        fail(f"cannot read the views or references: {error}")

    if failures:
        note(f"FAIL {len(failures)} problems in {views}")
        return 1
    note(f"PASS every view in {views} matches its layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
