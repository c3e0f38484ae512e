#!/usr/bin/env python3
# Layout figures of the documents

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Reuse the view check's Liberty and reference readers without leaving
# a bytecode cache in the work tree.
ROOT = Path(__file__).resolve().parent.parent
sys.dont_write_bytecode = True
sys.path.insert(0, str(ROOT / "scripts"))
import check_views

CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "pclk")
MODEL_CORNERS = ("slow", "typical", "fast")
SITE_UM = (0.054, 0.270)
SUPPLY_V = 0.70
HALO_UM = 1.08
INSERTION_BUDGET_PS = 350.0
WORD_SLOT_CYCLES = 2 * 128 * 32 * 4
TILE_BUDGET_CYCLES = 33936
ROOT_GATE = "u_gate_process.g_root.u_cell"

# Levels, by hand-off folder name
LEVELS = {
    "reva": {"signoff": "xtc_reva", "log": "signoff-reva.log", "flow": "reva"},
    "revb": {"signoff": "xtc_revb", "log": "signoff-revb.log", "flow": "revb"},
    "revb_eco1": {"signoff": "xtc_revb_eco1", "log": "signoff-revb-eco1.log", "flow": "eco1/work"},
    "reva_1100": {"signoff": "xtc_reva_1100", "log": "signoff-reva-1100.log", "flow": "reva_1100"},
}


class Missing(Exception):
    pass


def show(path):
    if isinstance(path, str):
        return path
    relative = os.path.relpath(path)
    return str(path) if relative.startswith("..") else relative


def emit(level, label, text, *sources):
    print(f"{level} {label} {text}  [{', '.join(show(source) for source in sources)}]", flush=True)


def progress(message):
    print(f"doc_figures: {message}", file=sys.stderr, flush=True)


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise Missing(f"{show(path)} is missing or empty")
    return path


def read_lines(path):
    # Level logs can hold stray control bytes where a tee was cut, so the
    # text is split on them as strings would.
    text = need(path).read_bytes().decode("utf-8", "replace")
    return [line for line in re.split(r"[\r\n\x00-\x08\x0b\x0c\x0e-\x1f]+", text) if line]


def match_one(lines, pattern, path, what):
    found = [match for match in (re.search(pattern, line) for line in lines) if match]
    if len(found) != 1:
        raise Missing(f"{show(path)} has {len(found)} lines of {what}, expected one")
    return found[0]


def match_all(lines, pattern, path, what, count):
    found = [match for match in (re.search(pattern, line) for line in lines) if match]
    if len(found) != count:
        raise Missing(f"{show(path)} has {len(found)} lines of {what}, expected {count}")
    return found


def parse(pattern, text, where):
    match = re.match(pattern, text)
    if match is None:
        raise Missing(f"{where}: cannot read {text!r}")
    return match


def newer(product, *sources):
    for source in sources:
        if need(product).stat().st_mtime < need(source).stat().st_mtime:
            raise Missing(f"{show(product)} is older than {show(source)}, so it is not of this run")


# Sign-off report

class Report:
    def __init__(self, build, level):
        self.path = need(build / "signoff" / LEVELS[level]["signoff"] / "report.json")
        try:
            data = json.loads(self.path.read_text())
        except ValueError as error:
            raise Missing(f"{show(self.path)} is not JSON ({error})")
        for key in ("figures", "checks"):
            if not isinstance(data.get(key), dict):
                raise Missing(f"{show(self.path)} has no {key} section")
        self.figures = data["figures"]
        self.checks = data["checks"]

    def figure(self, name):
        value = self.figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{show(self.path)} has no figure {name}")
        return float(value)

    def item(self, check, name):
        entry = self.checks.get(check)
        items = entry.get("items") if isinstance(entry, dict) else None
        if not isinstance(items, list):
            raise Missing(f"{show(self.path)} has no items of the {check} check")
        texts = [row.get("text") for row in items if isinstance(row, dict) and row.get("name") == name]
        if len(texts) != 1 or not isinstance(texts[0], str):
            raise Missing(f"{show(self.path)} has no item {name} in the {check} check")
        return texts[0]


# Figures from the sign-off report

def outline(level, report):
    die = (report.figure("die_width_um"), report.figure("die_height_um"))
    core = (report.figure("core_width_um"), report.figure("core_height_um"))
    sites = core[0] / SITE_UM[0]
    rows = core[1] / SITE_UM[1]
    if abs(sites - round(sites)) > 1e-6 or abs(rows - round(rows)) > 1e-6:
        raise Missing(f"{show(report.path)}: core {core[0]} x {core[1]} um is not whole sites and rows")
    margins = ((die[0] - core[0]) / 2, (die[1] - core[1]) / 2)
    emit(level, "outline", f"die {die[0]:.3f} x {die[1]:.3f} um, core {core[0]:.3f} x {core[1]:.3f} um, "
         f"{round(sites):,} sites x {round(rows)} rows, margins {margins[0]:.3f} / {margins[1]:.3f} um",
         report.path)
    return die, core


def utilization(level, report, build):
    core = report.figure("core_area_um2")
    routed = report.figure("utilisation_pct")
    emit(level, "utilization routed", f"{routed:.1f}%, design area {routed * core / 100:,.0f} um2 "
         f"over a core of {core:,.0f} um2", report.path)

    # Placement, from the flow's own report of the design area
    path = build / LEVELS[level]["flow"] / "logs/asap7/xtc/base/3_2_place_iop.log"
    lines = read_lines(path)
    match = match_one(lines, r"^Design area (\d+) um\^2 (\d+)% utilization", path, "the design area")
    area = float(match[1])
    emit(level, "utilization placed", f"{100 * area / core:.1f}%, design area {area:,.0f} um2 "
         f"(the flow rounds it to {match[2]}%)", path, report.path)


def clock_arrival(level, report):
    for clock in CLOCKS:
        for corner in CORNERS:
            mean = 1000 * report.figure(f"clock_arrival_{clock}_func_{corner}_ns")
            name = f"port_skew/func/{corner}/{clock}"
            text = report.item("clocks", name)
            match = parse(r"([-0-9.e]+) ns \(at most ([-0-9.e]+)\), (\S+) at [-0-9.e]+, mean [-0-9.e]+;",
                          text, f"{show(report.path)} {name}")
            emit(level, f"clock_arrival {clock} {corner}",
                 f"mean {mean:.1f} spread {1000 * float(match[1]):.1f} ps "
                 f"(limit {round(1000 * float(match[2]), 2):g} ps, farthest {match[3]})", report.path)


def power(level, report, grid):
    total = report.figure("power_mw")
    macros = report.figure("macro_power_mw")
    emit(level, "power", f"{total:.2f} mW over the load window, {macros:.2f} mW of it in the macros "
         f"({100 * macros / total:.0f}%)", report.path)
    if not grid:
        return

    # Supply current and its density for the grid estimate
    current = total / SUPPLY_V
    in_macros = macros / SUPPLY_V
    macro_area = report.figure("macro_area_um2")
    logic_area = report.figure("core_area_um2") - macro_area
    emit(level, "power current", f"{current:.1f} mA a rail at {SUPPLY_V:.2f} V, {in_macros:.1f} mA in the "
         f"macros, {1000 * in_macros / macro_area:.1f} uA/um2 over a macro and "
         f"{1000 * (current - in_macros) / logic_area:.1f} uA/um2 over the logic", report.path)


def ir_drop(level, report):
    for rail in ("VDD", "VSS"):
        name = f"drop/{rail}"
        text = report.item("ir", name)
        match = parse(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)",
                      text, f"{show(report.path)} {name}")
        emit(level, f"ir_drop {rail}", f"{float(match[1]):.2f}% {float(match[3]):.1f} mV "
             f"(limit {match[2]}%), worst at {match[4]} ({match[5]}, {match[6]})", report.path)


def tile_cycles(level, report):
    cycles = report.figure("bench_tile_cycles")
    period = report.figure("period_clk_core_ns")
    text = report.item("goals", "bench_tile_cycles")
    limit = float(parse(r"[0-9.]+ \(at most ([0-9.]+)\)", text, f"{show(report.path)} goals")[1])
    emit(level, "tile_cycles", f"{cycles:,.0f} at {1000 * period:.0f} ps ({cycles * period / 1000:.2f} us); "
         f"{cycles - WORD_SLOT_CYCLES:,.0f} beyond the {WORD_SLOT_CYCLES:,} word-slot cycles, "
         f"{TILE_BUDGET_CYCLES - cycles:,.0f} left of the {TILE_BUDGET_CYCLES:,} budget, "
         f"{limit - cycles:,.0f} under the {limit:,.0f} limit", report.path)


# Figures from the level log and the flow's logs

def clock_tree(level, build):
    path = build / "logs" / LEVELS[level]["log"]
    lines = read_lines(path)
    latest = match_one(lines, r"^clock: insertion ([0-9.]+) ps at (\S+)", path, "clock insertion")
    earliest = match_one(lines, r"^clock: shortest ([0-9.]+) ps at (\S+)", path, "shortest insertion")
    skew = match_one(lines, r"^clock: skew ([0-9.]+) ps", path, "clock skew")

    # The root gate's latency is only in the skew report of check_clock.tcl,
    # as the target of clk_core's worst pair, which has been the root gate
    # on every layout so far.
    gate = match_one(lines, rf"^\s*-([0-9.]+) target latency {re.escape(ROOT_GATE)}/CLK", path,
                     f"target latency at {ROOT_GATE}")
    emit(level, "clock_tree clk_core SS", f"pin to root gate {float(gate[1]):.1f} ps, insertion latest "
         f"{float(latest[1]):.1f} ps ({latest[2]}), earliest {float(earliest[1]):.1f} ps ({earliest[2]}), "
         f"skew {float(skew[1]):.1f} ps, {INSERTION_BUDGET_PS - float(latest[1]):.1f} ps left of the "
         f"{INSERTION_BUDGET_PS:.0f} ps budget", path)


def macro_power(level, build):
    path = build / "logs" / LEVELS[level]["log"]
    found = match_all(read_lines(path), r"^macro: (\S+)\s+(fakeram\S+)\s+([0-9.]+) mW, at least", path,
                      "macro power", 18)
    values = [float(match[3]) for match in found]
    emit(level, "macro_power", f"{min(values):.3f} to {max(values):.3f} mW a macro over the load window "
         f"({len(values)} macros)", path)


def pins(level, build):
    path = build / "logs" / LEVELS[level]["log"]
    lines = read_lines(path)
    reference = match_one(lines, r"^pins: reading (\S+/2_floorplan\.odb)", path, "the reference database")
    fixed = match_one(lines, r"^pins: (\d+) of (\d+) fixed pins in place", path, "fixed pins")
    east = match_one(lines, r"^pins: (\d+) east pins checked on the new edge, (\d+) moved along it", path,
                     "east pins")
    order = match_one(lines, r"^pins: east pins (keep|do not keep) their order", path, "east pin order")
    verdict = match_one(lines, r"^pins: (all checks passed|.*FAIL.*)", path, "the pin verdict")
    emit(level, "pins", f"{fixed[1]} of {fixed[2]} west and north pins in place, {east[2]} of {east[1]} "
         f"east pins moved along the edge, order {'kept' if order[1] == 'keep' else 'changed'}, "
         f"{verdict[1]} (against {show(Path(reference[1]))})", path)


def global_route(level, build):
    path = build / LEVELS[level]["flow"] / "logs/asap7/xtc/base/5_1_grt.log"
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if "Final congestion report" in line]
    if not starts:
        raise Missing(f"{show(path)} has no final congestion report")
    match = match_one(lines[starts[-1]:starts[-1] + 16], r"^M7\s+(\d+)\s+(\d+)\s+([0-9.]+)%", path,
                      "M7 in the final congestion report")
    emit(level, "global_route M7", f"{match[3]}% of its resources ({match[2]} of {match[1]})", path)


def macros(level, build, die, core):
    flow = build / LEVELS[level]["flow"]
    floorplan = flow / "logs/asap7/xtc/base/2_2_floorplan_macro.log"
    layout = flow / "results/asap7/xtc/eco/6_final.def"

    # Read each macro's box at the floorplan
    boxes = {}
    for match in match_all(read_lines(floorplan), r"MPL-0035\] Macro (\S+) placed\. Bounding box "
                           r"\(([-0-9.]+)um, ([-0-9.]+)um\), \(([-0-9.]+)um, ([-0-9.]+)um\)",
                           floorplan, "macro placement", 18):
        boxes[match[1].replace("\\", "")] = [float(value) for value in match.groups()[1:]]

    # Check that the routed database keeps them there
    units = None
    placed = {}
    with need(layout).open(errors="replace") as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found[1])
            found = re.match(r"\s*-\s+(\S+)\s+(fakeram\S*)\s+\+\s+(?:FIXED|PLACED)\s+"
                             r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                placed[found[1].replace("\\", "")] = (found[2], int(found[3]), int(found[4]))
            if line.startswith("END COMPONENTS"):
                break
    if units is None or len(placed) != 18 or set(placed) != set(boxes):
        raise Missing(f"{show(layout)} does not place the 18 macros of {show(floorplan)}")
    for name, (master, x, y) in placed.items():
        if abs(x / units - boxes[name][0]) > 5e-4 or abs(y / units - boxes[name][1]) > 5e-4:
            raise Missing(f"{show(layout)} places {name} at ({x / units}, {y / units}), not where "
                          f"{show(floorplan)} put it")
    banks = sorted(box for name, box in boxes.items() if placed[name][0] == "fakeram_256x64")
    stores = {name: box for name, box in boxes.items() if placed[name][0] == "fakeram7_128x64"}
    if len(banks) != 16 or len(stores) != 2:
        raise Missing(f"{show(layout)} has {len(banks)} banks and {len(stores)} stores, not 16 and 2")

    # Rows, band, channels and gaps
    left = (die[0] - core[0]) / 2
    right = left + core[0]
    middle = die[1] / 2
    north = [box for box in banks if box[1] > middle]
    south = [box for box in banks if box[1] < middle]
    if sorted(len(row) for row in (north, south)) != [8, 8] or len({box[1] for box in north}) != 1 \
            or len({box[1] for box in south}) != 1:
        raise Missing(f"{show(floorplan)}: the banks do not stand in two rows of eight")
    emit(level, "macros rows", f"north row at y = {north[0][1]:.3f} um, south row at y = {south[0][1]:.3f} um, "
         f"middle band {north[0][1] - south[0][3]:.3f} um high", floorplan, layout)
    for row, row_banks in (("north", north), ("south", south)):
        pairs = [row_banks[index:index + 2] for index in range(0, 8, 2)]
        channels = [pair[1][0] - pair[0][2] for pair in pairs]
        edges = [left] + [edge for pair in pairs for edge in (pair[0][0], pair[1][2])] + [right]
        gaps = [edges[index + 1] - edges[index] for index in range(0, 10, 2)]
        west = " ".join(f"{pair[0][0]:.3f}" for pair in pairs)
        spaces = " ".join(f"{gap:.3f}" for gap in gaps)
        emit(level, f"macros {row}", f"pairs' west banks at x = {west} um, channels {min(channels):.3f} to "
             f"{max(channels):.3f} um, gaps from west to east {spaces} um ({min(gaps) - 2 * HALO_UM:.3f} um "
             f"of rows between keep-outs at the narrowest)", floorplan, layout)
    for name in sorted(stores):
        box = stores[name]
        emit(level, f"macros {name.split('.')[1]}", f"at ({box[0]:.3f}, {box[1]:.3f}) um, "
             f"{100 * (box[0] - left) / core[0]:.1f}% of the core width", floorplan, layout)


def scan(level, build):
    path = build / "scan" / f"{level}_final" / "sim.log"
    lines = read_lines(path)
    found = match_all(lines, r"^\s*(\d)\s+(\d+)\s+([01])\s+(\d+)\s+([01])\s+(pass|fail)$", path,
                      "chain results", 8)
    match_one(lines, r"^SCAN PASS$", path, "SCAN PASS")
    for match in found:
        clock = "pclk" if match[1] == "7" else "clk_core"
        emit(level, f"scan chain {match[1]}", f"{match[4]} flops, {clock}, "
             f"output {'inverted' if match[5] == '1' else 'true'}, {match[6]}", path)


# Hand-off views

def views(level, build):
    folder = build / "handoff" / level
    check = build / "handoff" / f"{level}.check"
    feed = ROOT / "signoff" / f"{LEVELS[level]['signoff']}.toml"
    database = build / LEVELS[level]["flow"] / "results/asap7/xtc/eco/6_final.odb"
    newer(check / "layout.txt", folder / "xtc.lef", database)

    # Run the view check again, which only reads, for its own summary lines
    progress(f"checking the views in {show(folder)}")
    command = [sys.executable, str(ROOT / "scripts/check_views.py"), str(folder), str(check), str(feed)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        problems = [line for line in lines if "FAIL" in line] or result.stderr.strip().splitlines()[-3:]
        raise Missing(f"the view check of {show(folder)} fails: {'; '.join(problems[:3]) or 'no output'}")
    output = f"the output of check_views.py on {show(folder)}"
    match_one(lines, r"^check: PASS every view", output, "its PASS")
    arcs = {}
    for match in match_all(lines, r"^check: (func|shift) (slow|typical|fast): (\d+) arcs within ([0-9.]+) ps of "
                           r"the layout's timing; earliest output change ([0-9.]+) ps before the model's "
                           r"clock-to-output \((\S+) (rise|fall)\)$", output, "model comparisons", 6):
        arcs[match[1], match[2]] = match
    worst = max(arcs.values(), key=lambda match: float(match[4]))
    counts = {mode: " ".join(arcs[mode, corner][3] for corner in MODEL_CORNERS) for mode in ("func", "shift")}
    emit(level, "views_check", f"PASS, every arc within {worst[4]} ps ({worst[1]} {worst[2]}), comparisons "
         f"func {counts['func']}, shift {counts['shift']} (slow typical fast)", folder, check)
    for corner, tag in (("slow", "SS"), ("fast", "FF")):
        match = arcs["func", corner]
        emit(level, f"views_early_output func {tag}", f"{match[5]} ps earlier than the model's "
             f"clock-to-output ({match[6]} {match[7]})", check / f"func_{corner}.txt")
    for match in match_all(lines, r"^check: xtc_(func|shift)\.sdc: (.*)$", output, "SDC clocks", 2):
        emit(level, f"views_sdc {match[1]}", match[2], folder / f"xtc_{match[1]}.sdc")


def liberty_pin(path, name):
    library = check_views.read_liberty(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise Missing(f"{show(path)} does not hold one cell")
    for pin in check_views.liberty_pins(cells[0]):
        if pin.name == name:
            return pin
    raise Missing(f"{show(path)} has no pin {name}")


def liberty_arc(pin, related, kind, path):
    for timing in pin.find("timing"):
        if timing.attributes.get("related_pin") == [related] and timing.attributes.get("timing_type") == [kind]:
            return {table.kind: table for table in timing.groups}
    raise Missing(f"{show(path)} has no {kind} arc of {pin.name} from {related}")


def raw_model(level, build):
    raw = build / "doc_figures_tmp" / level
    folder = build / "handoff" / level
    check = build / "handoff" / f"{level}.check"
    database = build / LEVELS[level]["flow"] / "results/asap7/xtc/eco/6_final.odb"
    model = raw / "xtc_func_slow_raw.lib"
    resets = raw / "shift_slow_resets.txt"
    for product in (model, resets):
        if not product.is_file():
            raise Missing(f"{show(product)} is missing; write it with --raw (scripts/raw_model.tcl, "
                          f"about a minute a mode on one thread)")
        newer(product, database, folder / "xtc.spef")

    # Output table of apb_pslverr as write_timing_model leaves it
    # A timer reads the table at its load plus the pin's capacitance,
    # which is the port net's lumped capacitance.
    try:
        pin = liberty_pin(model, "apb_pslverr")
        capacitance = float(pin.attributes["capacitance"][0])
        arc = liberty_arc(pin, "pclk", "rising_edge", model)
        delay = check_views.table_value(arc["cell_rise"], 10.0 + capacitance, model)
        slew = check_views.table_value(arc["rise_transition"], 10.0 + capacitance, model)
        reference = check_views.read_reference(need(check / "func_slow.txt"))
    except (check_views.Unparsed, KeyError, ValueError, IndexError) as error:
        raise Missing(f"cannot read {show(model)} or {show(check / 'func_slow.txt')}: {error!r}")
    layout = reference["output"].get(("apb_pslverr", "rise", "pclk", "rise"))
    pin_slew = reference["slew"].get(("apb_pslverr", "rise"))
    if layout is None or pin_slew is None:
        raise Missing(f"{show(check / 'func_slow.txt')} has no rise output or slew of apb_pslverr")
    emit(level, "apb_pslverr func SS", f"port net {capacitance:.2f} fF on the model pin; raw rise table "
         f"{delay:.1f} ps at 10 fF (read at 10 fF plus the pin), layout {layout[0]:.1f} ps; raw rise "
         f"transition {slew:.1f} ps, pin {pin_slew:.1f} ps", model, check / "func_slow.txt")

    # Setup arc of rst_core_n in shift and the register behind it
    path = folder / "xtc_shift_slow.lib"
    try:
        arc = liberty_arc(liberty_pin(need(path), "rst_core_n"), "clk_core", "setup_rising", path)
        values = {data: check_views.table_value(arc[f"{data}_constraint"], 10.0, path)
                  for data in ("rise", "fall")}
    except (check_views.Unparsed, KeyError, ValueError, IndexError) as error:
        raise Missing(f"cannot read the rst_core_n arc of {show(path)}: {error!r}")
    ends = {}
    for line in read_lines(resets):
        words = line.split()
        if len(words) == 6 and words[:2] == ["setup", "rst_core_n"] and words[3] == "clk_core":
            ends[words[2]] = (float(words[4]), words[5])
    for data, value in values.items():
        if data not in ends:
            raise Missing(f"{show(resets)} has no {data} arc of rst_core_n to clk_core")
        if abs(ends[data][0] - value) > 1.0:
            raise Missing(f"{show(resets)} gives {ends[data][0]:.1f} ps for the {data} arc of rst_core_n, "
                          f"the model {value:.1f} ps")
    if ends["rise"][1] == ends["fall"][1]:
        where = f"both at {ends['rise'][1]}"
    else:
        where = f"at {ends['rise'][1]} and {ends['fall'][1]}"
    emit(level, "rst_core_n_setup shift SS", f"to clk_core rise {values['rise']:.1f} ps, fall "
         f"{values['fall']:.1f} ps, {where}", path, resets)


def write_raw(level, build):
    raw = build / "doc_figures_tmp" / level
    if "FLOW_HOME" not in os.environ:
        raise Missing("FLOW_HOME is not set, so the raw models cannot be written")
    raw.mkdir(parents=True, exist_ok=True)
    database = build / LEVELS[level]["flow"] / "results/asap7/xtc/eco/6_final.odb"
    environment = dict(os.environ, RAW_DB=str(database), RAW_VIEWS=str(build / "handoff" / level), RAW_OUT=str(raw))
    for mode in ("func", "shift"):
        log = raw / f"{mode}.log"
        progress(f"writing the raw {mode} model of {level}, log in {show(log)}")
        with log.open("w") as handle:
            command = ["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/raw_model.tcl")]
            status = subprocess.call(command, env=dict(environment, RAW_MODE=mode), stdout=handle,
                                     stderr=subprocess.STDOUT)
        if status != 0:
            raise Missing(f"scripts/raw_model.tcl failed in mode {mode}, see {show(log)}")


def main():
    parser = argparse.ArgumentParser(description="Print the layout figures that doc/integration.rst and "
                                     "doc/spec.rst quote, with the file each is read from.")
    parser.add_argument("--build", type=Path, default=ROOT / "build", help="build folder of the run")
    parser.add_argument("--raw", action="store_true",
                        help="write revision A's raw SS models first (two OpenROAD sessions on one thread)")
    args = parser.parse_args()
    build = args.build

    try:
        if args.raw:
            write_raw("reva", build)

        progress("revision A")
        report = Report(build, "reva")
        die, core = outline("reva", report)
        utilization("reva", report, build)
        global_route("reva", build)
        macros("reva", build, die, core)
        clock_arrival("reva", report)
        clock_tree("reva", build)
        power("reva", report, grid=True)
        macro_power("reva", build)
        ir_drop("reva", report)
        scan("reva", build)
        tile_cycles("reva", report)
        views("reva", build)
        raw_model("reva", build)
        print()

        progress("revision B")
        report = Report(build, "revb")
        die, core = outline("revb", report)
        utilization("revb", report, build)
        macros("revb", build, die, core)
        clock_arrival("revb", report)
        clock_tree("revb", build)
        pins("revb", build)
        scan("revb", build)
        tile_cycles("revb", report)
        views("revb", build)
        print()

        progress("revision B with ECO 1")
        scan("revb_eco1", build)
        views("revb_eco1", build)
        print()

        progress("the 1.1 GHz grade")
        report = Report(build, "reva_1100")
        clock_arrival("reva_1100", report)
        power("reva_1100", report, grid=False)
        tile_cycles("reva_1100", report)
        views("reva_1100", build)
    except Missing as error:
        print(f"doc_figures: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
