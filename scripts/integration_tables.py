#!/usr/bin/env python3
# =============================================================================
# integration_tables.py - integration note tables from a run's views
# =============================================================================

import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
MACRO = "mspa_top"
ENGINE = "mspa_engine"
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
EDGES = ("west", "east", "south", "north")

parser = argparse.ArgumentParser(description="Write the generated tables of the integration notes.")
parser.add_argument("--handoff", default=str(PROJECT_DIR / "build/handoff"))
parser.add_argument("--report", required=True, help="the top's sign-off report.json")
parser.add_argument("--engine-report", required=True, help="the engine's sign-off report.json")
parser.add_argument("--flat-timing", default=str(PROJECT_DIR / "build/own/logs/flat_timing.log"),
                    help="log of the flat_timing own check")
parser.add_argument("--views-sdc", default=str(PROJECT_DIR / "constraints/mspa_top.func.sdc"),
                    help="the SDC that the functional timing views were written from")
parser.add_argument("--run", required=True, help="run name, such as MS8")
parser.add_argument("--out", required=True)
args = parser.parse_args()

handoff = Path(args.handoff)
check_dir = handoff / "check"
run_name = args.run


def stop(message):
    sys.exit(f"integration_tables: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        stop(f"missing {path}")
    return path.read_text(errors="replace")


def view(name):
    return handoff / name


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def number(value, digits=3):
    return f"{value:.{digits}f}"


def coordinate(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def thousands(value):
    return f"{value:,}"


# =============================================================================
# Table text
# =============================================================================

sections = {}
CELL_WIDTH = 56


def table(section, lead, title, header, rows):
    if not rows:
        stop(f"table '{title}' has no rows")
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    for row in cells:
        if len(row) != len(header):
            stop(f"table '{title}': a row of {len(row)} cells under {len(header)} columns")
        if not row[0]:
            stop(f"table '{title}': a row without its first cell")

    # Long cells wrap onto continuation lines, which a simple table marks by
    # a blank first cell, so the first column never wraps.
    lines = []
    for row in cells[1:]:
        wrapped = [[row[0]]] + [textwrap.wrap(cell, CELL_WIDTH, break_on_hyphens=False) or [""]
                                for cell in row[1:]]
        for index in range(max(len(parts) for parts in wrapped)):
            lines.append([parts[index] if index < len(parts) else "" for parts in wrapped])
    widths = [max(len(row[column]) for row in [cells[0]] + lines) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return "   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    text = [paragraph_text(lead), "", f".. table:: {title}", "", rule, line(cells[0]), rule]
    text += [line(row) for row in lines] + [rule, ""]
    sections.setdefault(section, []).append("\n".join(text))


def paragraph_text(text):
    return "\n".join(textwrap.wrap(text, 78, break_on_hyphens=False))


def paragraph(section, text):
    sections.setdefault(section, []).append(paragraph_text(text) + "\n")


def words(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


# =============================================================================
# LEF
# =============================================================================

def to_float(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        stop(f"{path} line {line_number}: '{text}' is not a number")


def read_lef(path):
    text = read(path)
    macro = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obs = False
    in_units = False
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        fields = line.rstrip(";").split()
        if not fields:
            continue
        key = fields[0]
        if in_units:
            if line == "END UNITS":
                in_units = False
            elif key != "DATABASE":
                stop(f"{path} line {line_number}: unparsed '{line}'")
            continue
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") or line == "END LIBRARY":
            continue
        if key == "UNITS":
            in_units = True
        elif key == "MACRO":
            macro = {"name": fields[1]}
        elif macro is None:
            stop(f"{path} line {line_number}: '{line}' outside a macro")
        elif key in ("CLASS", "FOREIGN", "ORIGIN", "SITE", "SYMMETRY") and pin is None and not in_obs:
            macro[key.lower()] = " ".join(fields[1:])
        elif key == "SIZE" and pin is None:
            macro["size"] = (to_float(path, line_number, fields[1]), to_float(path, line_number, fields[3]))
        elif key == "PIN":
            pin = {"name": fields[1], "direction": "", "use": "SIGNAL", "shapes": []}
            layer = None
        elif key == "OBS":
            in_obs = True
            layer = None
        elif key in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pin[key.lower()] = fields[1]
        elif key == "PORT" and pin is not None:
            layer = None
        elif key == "LAYER":
            layer = fields[1]
        elif key == "RECT":
            if layer is None:
                stop(f"{path} line {line_number}: a rectangle without its layer")
            if len(fields) != 5:
                stop(f"{path} line {line_number}: unparsed '{line}'")
            box = tuple(to_float(path, line_number, value) for value in fields[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(box)
            elif pin is not None:
                pin["shapes"].append((layer, box))
            else:
                stop(f"{path} line {line_number}: a rectangle outside a pin or obstruction")
        elif key == "END":
            if pin is not None and len(fields) == 2 and fields[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif in_obs and len(fields) == 1:
                in_obs = False
            elif pin is not None and len(fields) == 1:
                layer = None
            elif len(fields) == 2 and fields[1] == macro["name"]:
                pass
            else:
                stop(f"{path} line {line_number}: unparsed '{line}'")
        else:
            stop(f"{path} line {line_number}: unparsed '{line}'")
    if macro is None or macro["name"] != MACRO:
        stop(f"{path} holds no macro {MACRO}")
    if "size" not in macro:
        stop(f"{path}: the macro has no SIZE")
    if not pins:
        stop(f"{path}: the macro has no pins")
    for name, pin in pins.items():
        if not pin["shapes"]:
            stop(f"{path}: pin {name} has no shape")
    return macro, pins, obstructions


def edges_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = []
    if x0 <= 0.0:
        sides.append("west")
    if x1 >= width:
        sides.append("east")
    if y0 <= 0.0:
        sides.append("south")
    if y1 >= height:
        sides.append("north")
    return sides


macro, lef_pins, obstructions = read_lef(view(f"{MACRO}.lef"))
width, height = macro["size"]

# =============================================================================
# Outline
# =============================================================================

rows = [("class", macro.get("class", "none")),
        ("size", f"{width:.2f} x {height:.2f} µm"),
        ("origin", macro.get("origin", "not given, so (0, 0)")),
        ("site", macro.get("site", "none")),
        ("symmetry", macro.get("symmetry", "none"))]
if not obstructions:
    stop(f"{view(MACRO + '.lef')}: no obstruction")
extents = {}
for layer, boxes in obstructions.items():
    extent = (min(box[0] for box in boxes), min(box[1] for box in boxes),
              max(box[2] for box in boxes), max(box[3] for box in boxes))
    extents.setdefault(extent, []).append(layer)
for extent, layers in extents.items():
    x0, y0, x1, y1 = extent
    rows.append(("obstruction", f"{', '.join(layers)}, x = {coordinate(x0)} to {coordinate(x1)} µm, "
                                f"y = {coordinate(y0)} to {coordinate(y1)} µm"))
table("outline", f"The abstract ``{MACRO}.lef`` of run {run_name} describes the macro as listed below.",
      f"Macro abstract, run {run_name}", ("Item", "Value"), rows)

# =============================================================================
# Signal pins
# =============================================================================

supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
signals = {name: pin for name, pin in lef_pins.items() if name not in supplies}
placed = {}
for name, pin in signals.items():
    layers = sorted({layer for layer, _ in pin["shapes"]})
    sides = sorted({side for _, box in pin["shapes"] for side in edges_of(box, width, height)})
    if len(sides) != 1:
        stop(f"signal pin {name} lies on {'+'.join(sides) or 'no edge'}, one edge expected")
    x0, y0, x1, y1 = pin["shapes"][0][1]
    along = (y0 + y1) / 2 if sides[0] in ("west", "east") else (x0 + x1) / 2
    placed[name] = {"edge": sides[0], "layer": "+".join(layers), "along": along,
                    "direction": pin["direction"]}

counts = {}
for pin in placed.values():
    counts[(pin["edge"], pin["layer"])] = counts.get((pin["edge"], pin["layer"]), 0) + 1
rows = [(edge, layer, counts[(edge, layer)]) for edge in EDGES for layer in sorted({key[1] for key in counts})
        if (edge, layer) in counts]
empty = [edge for edge in EDGES if not any(key[0] == edge for key in counts)]
table("pins", f"The {len(placed)} signal pins of run {run_name} are counted by edge and layer below.",
      f"Signal pins by edge and layer, run {run_name}", ("Edge", "Layer", "Pins"), rows)
if empty:
    paragraph("pins", f"The {words(empty)} {'edge has' if len(empty) == 1 else 'edges have'} "
                      f"no signal pin in run {run_name}.")

GROUPS = (
    (r"^lane_(?:clk|data)(\d)(?:\[|$)", "lane {}"),
    (r"^core_clk$", "core clock"),
    (r"^lane_rst_n$", "lane reset"),
    (r"^beam(\d)_", "beam {}"),
    (r"^reg_(?:clk|req|we|ack)$", "register controls"),
    (r"^reg_addr\[", "register address"),
    (r"^reg_(?:wdata|rdata)\[", "register data"),
    (r"^(?:core_rst_n|reg_rst_n|epoch)$", "south controls"),
    (r"^scan_(?:in|out)\[", "scan data"),
    (r"^(?:scan_en|test_mode)$", "test controls"),
)


def bus_names(names):
    buses = {}
    for name in sorted(names, key=natural):
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    labels = []
    for base, bits in buses.items():
        if bits == [None]:
            labels.append(f"``{base}``")
        elif None in bits:
            stop(f"pin {base} is both a bus and a single pin")
        elif sorted(bits) == list(range(min(bits), max(bits) + 1)):
            labels.append(f"``{base}[{max(bits)}:{min(bits)}]``")
        else:
            labels += [f"``{base}[{bit}]``" for bit in bits]
    return ", ".join(labels)


groups = {}
for name in placed:
    matches = [(rule, match) for rule, (pattern, _) in enumerate(GROUPS)
               for match in [re.match(pattern, name)] if match]
    if len(matches) != 1:
        stop(f"signal pin {name} falls into {len(matches)} port groups, one expected")
    rule, match = matches[0]
    key = (rule, int(match.group(1)) if match.groups() else -1)
    groups.setdefault(key, []).append(name)
for rule, (_, label) in enumerate(GROUPS):
    if not any(key[0] == rule for key in groups):
        stop(f"no signal pin falls into the port group '{label.format('N')}'")

rows = []
for key in sorted(groups):
    names = groups[key]
    positions = []
    for edge in EDGES:
        along = [placed[name]["along"] for name in names if placed[name]["edge"] == edge]
        if along:
            axis = "y" if edge in ("west", "east") else "x"
            span = f"{min(along):.2f}" if len(along) == 1 else f"{min(along):.2f} to {max(along):.2f}"
            positions.append((edge, f"{axis} = {span}"))
    rows.append((bus_names(names), len(names), ", ".join(edge for edge, _ in positions),
                 "; ".join(span for _, span in positions)))
table("pins", f"The ports of run {run_name} are grouped as below, with the span of the pin centers "
              "along their edge in µm.",
      f"Port groups and their edge, run {run_name}", ("Ports", "Pins", "Edge", "Position (µm)"), rows)

# =============================================================================
# Supply pins
# =============================================================================

rows = []
others = []
for name in sorted(supplies):
    pin = supplies[name]
    layers = sorted({layer for layer, _ in pin["shapes"]})
    straps = sorted({(box[1], box[3]) for _, box in pin["shapes"] if box[0] <= 0.0 and box[2] >= width})
    stubs = 0
    for layer, box in pin["shapes"]:
        if box[0] <= 0.0 and box[2] >= width:
            continue
        if (box[0] <= 0.0 or box[2] >= width) and (box[1], box[3]) in straps:
            stubs += 1
        else:
            others.append((name, layer, box))
    if not straps:
        stop(f"supply pin {name} has no shape across the full width")
    widths = sorted({round(top - bottom, 3) for bottom, top in straps})
    pitches = sorted({round(straps[index + 1][0] - straps[index][0], 3) for index in range(len(straps) - 1)})
    pitch = "-" if not pitches else (coordinate(pitches[0]) if len(pitches) == 1 else
                                     f"{coordinate(pitches[0])} to {coordinate(pitches[-1])}")
    rows.append((name, pin["use"].lower(), "+".join(layers), len(straps),
                 "/".join(coordinate(value) for value in widths), pitch, coordinate(straps[0][0]),
                 coordinate(straps[-1][0]), stubs))
table("supplies", f"The supply pins of run {run_name} are listed below. A strap spans the full width of "
                  "the macro, and it is placed by the lower edge of its shape. An edge shape is a shorter "
                  "pin shape at the end of a strap.",
      f"Supply pins, run {run_name}",
      ("Net", "Use", "Layer", "Straps", "Width (µm)", "Pitch (µm)", "First (y, µm)", "Last (y, µm)",
       "Edge shapes"), rows)
if others:
    listed = [f"{name} on {layer} at x = {coordinate(box[0])} to {coordinate(box[2])} µm, "
              f"y = {coordinate(box[1])} to {coordinate(box[3])} µm" for name, layer, box in others]
    paragraph("supplies", f"The supply pins of run {run_name} also hold {len(others)} "
                          f"{'shape' if len(others) == 1 else 'shapes'} that reach neither edge: "
                          + "; ".join(listed) + ".")

# =============================================================================
# Sign-off reports
# =============================================================================


def read_report(path, level):
    try:
        report = json.loads(read(path))
    except json.JSONDecodeError as error:
        stop(f"{path} is not JSON: {error}")
    for key in ("name", "verdict", "release", "figures", "checks"):
        if key not in report:
            stop(f"{path} has no '{key}'")
    if report["name"] != level:
        stop(f"{path} is the report of {report['name']}, {level} expected")
    return report


def figure(report, path, key):
    if key not in report["figures"]:
        stop(f"{path} has no figure {key}")
    return float(report["figures"][key])


def item(report, path, check, name):
    items = report["checks"].get(check, {}).get("items", [])
    found = [entry for entry in items if entry.get("name") == name]
    if len(found) != 1:
        stop(f"{path}: {len(found)} items {check} {name}, one expected")
    return found[0]


top_report = read_report(args.report, MACRO)
engine_report = read_report(args.engine_report, ENGINE)

rows = []
for level, report in ((MACRO, top_report), (ENGINE, engine_report)):
    statuses = {}
    for name, check in report["checks"].items():
        if "status" not in check:
            stop(f"the {level} report has no status for {name}")
        statuses.setdefault(check["status"], []).append(name)
    open_checks = [f"{name} ({status})" for status in sorted(statuses) if status not in ("pass", "n/a")
                   for name in statuses[status]]
    rows.append((f"``{level}``", "release" if report["release"] else "regular", report["verdict"],
                 len(statuses.get("pass", [])), ", ".join(open_checks) or "none"))
table("signoff", f"The sign-off reports read for run {run_name} are listed below with every check that "
                 "did not pass.",
      f"Sign-off reports, run {run_name}", ("Level", "Run", "Verdict", "Passed", "Not passed"), rows)

# =============================================================================
# Liberty
# =============================================================================

def read_liberty(path):
    # {pin: {"min": [values], "max": [values]}} of the clock tree arcs, and the
    # pins of the cell
    text = read(path)
    stack = []
    pins = {}
    trees = {}
    timing = None
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.strip()
        if not line:
            continue
        group = re.match(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$', line)
        if group:
            kind, name = group.groups()
            stack.append((kind, name))
            if kind == "pin":
                pins[name] = True
            elif kind == "timing":
                timing = {"type": None, "values": []}
            continue
        if line == "}":
            if not stack:
                stop(f"{path} line {line_number}: a closing brace too many")
            kind, _ = stack.pop()
            if kind == "timing":
                owners = [name for group_kind, name in stack if group_kind == "pin"]
                if not owners:
                    stop(f"{path} line {line_number}: a timing group outside a pin")
                pin = owners[-1]
                match = re.match(r"(min|max)_clock_tree_path$", timing["type"] or "")
                if match:
                    if not timing["values"]:
                        stop(f"{path}: clock tree arc of {pin} without values")
                    trees.setdefault(pin, {"min": [], "max": []})[match.group(1)] += timing["values"]
                timing = None
            continue
        # OpenSTA writes the cell area without its semicolon.
        attribute = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        if attribute:
            if timing is not None and attribute.group(1) == "timing_type":
                timing["type"] = attribute.group(2)
            continue
        complex_attribute = re.match(r"^(\w+)\s*\((.*)\)\s*;$", line)
        if complex_attribute:
            if (timing is not None and complex_attribute.group(1) == "values"
                    and stack[-1][0] in ("cell_rise", "cell_fall")):
                timing["values"] += [float(value) for value in re.findall(r"-?[\d.]+(?:e[-+]?\d+)?",
                                                                          complex_attribute.group(2))]
            continue
        stop(f"{path} line {line_number}: unparsed '{line}'")
    if stack:
        stop(f"{path} ends inside the group {stack[-1][0]}")
    if not pins:
        stop(f"{path} holds no pin")
    return pins, trees


liberty_trees = {}
for corner in CORNERS:
    for mode, suffix in (("func", ""), ("shift", "_shift")):
        _, trees = read_liberty(view(f"{MACRO}_{corner}{suffix}.lib"))
        if not trees:
            stop(f"{view(f'{MACRO}_{corner}{suffix}.lib')} has no clock tree arc")
        liberty_trees[(mode, corner)] = trees

# =============================================================================
# Clocks
# =============================================================================

clocks = sorted({match.group(1) for key in top_report["figures"]
                 for match in [re.match(rf"clock_arrival_(\w+?)_func_{CORNERS['slow']}_ns$", key)] if match},
                key=natural)
if "core_clk" not in clocks:
    stop(f"{args.report} has no clock arrival figure of core_clk")
SKEW = re.compile(r"^([\d.e-]+) ns \(at most ([\d.]+)\), .* at [\d.]+, mean ([\d.]+); (\d+) of (\d+) "
                  r"port registers over$")


def clock_row(level, report, path, mode, clock, corner):
    arrival = figure(report, path, f"clock_arrival_{clock}_{mode}_{CORNERS[corner]}_ns")
    entry = item(report, path, "clocks", f"port_skew/{mode}/{CORNERS[corner]}/{clock}")
    match = SKEW.match(entry.get("text", ""))
    if not match:
        stop(f"{path}: unparsed clocks item '{entry.get('text', '')}'")
    if level == MACRO:
        tree = liberty_trees[(mode, corner)].get(clock)
        if tree is None or not tree["min"] or not tree["max"]:
            stop(f"{view(MACRO + '_' + corner + ('_shift' if mode == 'shift' else '') + '.lib')} "
                 f"has no clock tree arcs of {clock}")
        tree_text = f"{min(tree['min']):.3f} to {max(tree['max']):.3f}"
    else:
        tree_text = "not handed off"
    return (f"``{clock}``", level if mode == "func" else f"{level}, shift", corner, tree_text,
            number(arrival), match.group(5), number(float(match.group(1))), match.group(2),
            entry["status"].upper())


rows = []
for clock in clocks:
    for corner in CORNERS:
        rows.append(clock_row(MACRO, top_report, args.report, "func", clock, corner))
for corner in CORNERS:
    rows.append(clock_row(MACRO, top_report, args.report, "shift", "core_clk", corner))
for corner in CORNERS:
    rows.append(clock_row(ENGINE, engine_report, args.engine_report, "func", "core_clk", corner))
table("clocks", f"The clock arrival that the block presents in run {run_name} is listed below. The tree "
                "arcs are the lowest and highest clock tree path of the pin in the Liberty view of its mode. "
                "The mean arrival and the skew are those of sign-off's ``clocks`` check over the port registers "
                "of the clock's domain, as that check counts them.",
      f"Clock arrival presented, run {run_name}",
      ("Clock", "Level", "Corner", "Tree arcs (ns)", "Mean arrival (ns)", "Port registers",
       "Port skew (ns)", "Limit (ns)", "Verdict"), rows)

flat_log = read(args.flat_timing)
INSERTION = re.compile(r"^(PASS|FAIL) flat_timing (\w+) insertion: ([\d.]+) ns at (\S+) \(limit ([\d.]+) ns\), "
                       r"(\d+) top and (\d+) engine sinks$")
SKEW_FLAT = re.compile(r"^(PASS|FAIL) flat_timing (\w+) skew: ([\d.]+) ns from ([\d.]+) to ([\d.]+) ns "
                       r"\(limit ([\d.]+) ns\); top ([\d.]+) to ([\d.]+) ns, engines ([\d.]+) to ([\d.]+) ns$")
insertions = {}
skews = {}
for line in flat_log.splitlines():
    if re.match(r"^(PASS|FAIL) flat_timing \w+ insertion:", line):
        match = INSERTION.match(line)
        if not match:
            stop(f"{args.flat_timing}: unparsed line '{line}'")
        insertions[match.group(2)] = match.groups()
    elif re.match(r"^(PASS|FAIL) flat_timing \w+ skew:", line):
        match = SKEW_FLAT.match(line)
        if not match:
            stop(f"{args.flat_timing}: unparsed line '{line}'")
        skews[match.group(2)] = match.groups()
if not re.search(r"^flat_timing: \d+ of \d+ items passed$", flat_log, re.MULTILINE):
    stop(f"{args.flat_timing} has no closing count, so the check stopped early")
rows = []
for corner in CORNERS:
    if corner not in insertions and corner not in skews:
        continue
    if corner not in insertions or corner not in skews:
        stop(f"{args.flat_timing} has only one of the insertion and skew items at the {corner} corner")
    insertion, skew = insertions[corner], skews[corner]
    rows.append((corner, skew[3], skew[4], skew[2], f"{skew[6]} to {skew[7]}", f"{skew[8]} to {skew[9]}",
                 f"{thousands(int(insertion[5]))} and {thousands(int(insertion[6]))}",
                 "PASS" if insertion[0] == skew[0] == "PASS" else "FAIL"))
if not rows:
    stop(f"{args.flat_timing} has no insertion item")
table("clocks", f"The ``core_clk`` insertion from the pin to every register and SRAM of both levels was "
                f"measured in run {run_name} by the ``flat_timing`` check on both final netlists with their "
                "parasitics, with each sink taken midway between its early and late arrival.",
      f"core_clk insertion presented at the pin, run {run_name}",
      ("Corner", "Earliest (ns)", "Latest (ns)", "Skew (ns)", "Top (ns)", "Engines (ns)",
       "Top and engine sinks", "Verdict"), rows)

# =============================================================================
# Static drop
# =============================================================================

DROP = re.compile(r"^([\d.e-]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.-]+), ([\d.-]+)\)$")
rows = []
for level, report, path in ((MACRO, top_report, args.report), (ENGINE, engine_report, args.engine_report)):
    entries = [entry for entry in report["checks"].get("ir", {}).get("items", [])
               if entry.get("name", "").startswith("drop/")]
    if not entries:
        stop(f"{path} has no drop item in its ir check")
    for entry in sorted(entries, key=lambda entry: entry["name"]):
        match = DROP.match(entry.get("text", ""))
        if not match:
            stop(f"{path}: unparsed ir item '{entry.get('text', '')}'")
        rows.append((f"``{level}``", entry["name"].split("/", 1)[1], number(float(match.group(1))),
                     match.group(3), match.group(2), f"{match.group(4)} ({match.group(5)}, {match.group(6)})",
                     entry["status"].upper()))
table("drop", f"The static drop of each rail inside the block, with ideal supplies at its own pins, "
                  f"was measured by sign-off's ``ir`` check of run {run_name} as below.",
      f"Static drop inside the block, run {run_name}",
      ("Level", "Net", "Drop (%)", "Drop (mV)", "Limit (%)", "Worst at (x, y µm)", "Verdict"), rows)

# =============================================================================
# Netlists
# =============================================================================

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK", "Z", "COUT", "SUM", "A_DOUT"}
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\]"
                   r"|(\d+)|(\S)")


class Netlist:
    def __init__(self, path, module, submodules=None):
        text = read(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(rf"\bmodule\s+{module}\b(.*?)\bendmodule\b", text, re.DOTALL)
        if not match:
            stop(f"{path} holds no module {module}")
        self.path = path
        self.ports = {}
        self.ranges = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.submodules = submodules or {}
        statement = []
        for token in TOKEN.finditer(match.group(1)):
            if token.group(7) == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if statement:
            stop(f"{path}: text after the last statement of {module}")
        if not self.cells:
            stop(f"{path}: module {module} has no instance")

    def bits(self, tokens, position):
        # The bits of one expression, most significant first, and the position after it
        token = tokens[position]
        if token.group(1) is not None:
            return [token.group(1)], position + 1
        if token.group(2) is not None:
            name = token.group(2)
            if position + 1 < len(tokens) and tokens[position + 1].group(4) is not None:
                select = tokens[position + 1]
                high = int(select.group(4))
                low = int(select.group(5)) if select.group(5) is not None else high
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 2
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 1
            return [name], position + 1
        if token.group(3) is not None:
            return [token.group(3)], position + 1
        if token.group(7) == "{":
            bits = []
            position += 1
            while tokens[position].group(7) != "}":
                more, position = self.bits(tokens, position)
                bits += more
                if tokens[position].group(7) == ",":
                    position += 1
            return bits, position + 1
        stop(f"{self.path}: unparsed expression at '{token.group(0)}'")

    def statement(self, tokens):
        if not tokens:
            return
        keyword = tokens[0].group(2)
        if keyword == "module" or keyword is None and tokens[0].group(7) == "(":
            return
        if keyword in ("input", "output", "inout", "wire"):
            position = 1
            bus = None
            if position < len(tokens) and tokens[position].group(4) is not None:
                bus = (int(tokens[position].group(4)), int(tokens[position].group(5)))
                position += 1
            for token in tokens[position:]:
                if token.group(7) == ",":
                    continue
                name = token.group(1) or token.group(2)
                if name is None:
                    stop(f"{self.path}: unparsed declaration '{' '.join(t.group(0) for t in tokens)}'")
                if bus:
                    self.ranges[name] = bus
                if keyword != "wire":
                    self.ports[name] = keyword
            return
        if keyword == "assign":
            stop(f"{self.path}: assign statements are not read ('{' '.join(t.group(0) for t in tokens[:6])}')")
        cell = tokens[0].group(2)
        name = tokens[1].group(1) or tokens[1].group(2)
        if cell is None or name is None or tokens[2].group(7) != "(" or tokens[-1].group(7) != ")":
            stop(f"{self.path}: unparsed statement '{' '.join(t.group(0) for t in tokens[:8])}'")
        connections = {}
        position = 3
        end = len(tokens) - 1
        while position < end:
            if tokens[position].group(7) == ",":
                position += 1
                continue
            if tokens[position].group(7) != "." or tokens[position + 2].group(7) != "(":
                stop(f"{self.path}: unparsed connection of {name} at '{tokens[position].group(0)}'")
            pin = tokens[position + 1].group(2)
            position += 3
            bits = []
            if tokens[position].group(7) != ")":
                bits, position = self.bits(tokens, position)
            if tokens[position].group(7) != ")":
                stop(f"{self.path}: unparsed connection {name}.{pin}")
            position += 1
            if cell in self.submodules:
                high, low = self.submodules[cell].ranges.get(pin, (None, None))
                names = [pin] if high is None else [f"{pin}[{bit}]" for bit in
                                                     range(high, low + (-1 if high >= low else 1),
                                                           -1 if high >= low else 1)]
                if len(names) != len(bits) and bits:
                    stop(f"{self.path}: {name}.{pin} has {len(bits)} bits, {len(names)} expected")
                direction = self.submodules[cell].ports.get(pin)
                if direction is None:
                    stop(f"{self.path}: {cell} has no port {pin}")
                output = direction == "output"
            else:
                names = [pin] if len(bits) <= 1 else [f"{pin}[{bit}]" for bit in range(len(bits) - 1, -1, -1)]
                output = pin in OUTPUT_PINS
            for pin_name, net in zip(names, bits):
                connections[pin_name] = net
                if output:
                    if net in self.drivers:
                        stop(f"{self.path}: net {net} has two drivers")
                    self.drivers[net] = (name, pin_name)
        self.cells[name] = cell
        self.pins[name] = connections

    def scan_flops(self):
        return {name for name, pins in self.pins.items() if "SCD" in pins}


BUFFER = re.compile(r"^sg13g2_(buf|dlygate\w*|clkbuf)_\d+$")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)_\d+$")
LATCH = re.compile(r"^sg13g2_dl\w*q_\d+$")


def trace(netlist, out_port, chains=None):
    # Backwards from an output to the input port that feeds it
    net = out_port
    found = {"flops": set(), "latches": 0, "inverters": 0, "engines": [], "order": []}
    seen = set()
    while True:
        if netlist.ports.get(re.sub(r"\[\d+\]$", "", net)) == "input":
            found["start"] = net
            return found
        if net not in netlist.drivers:
            stop(f"{netlist.path}: chain of {out_port} reaches net {net}, which has no driver")
        name, pin = netlist.drivers[net]
        if name in seen:
            stop(f"{netlist.path}: chain of {out_port} runs in a loop at {name}")
        seen.add(name)
        cell = netlist.cells[name]
        pins = netlist.pins[name]
        if chains is not None and cell in chains:
            if pin not in chains[cell]:
                stop(f"{netlist.path}: chain of {out_port} leaves {name} at {pin}, which ends no chain")
            inner = chains[cell][pin]
            found["engines"].append((name, pin, inner))
            found["order"].append(f"{name} (``{inner['start']}``)")
            net = pins.get(inner["start"])
        elif "SCD" in pins and pin == "Q":
            found["flops"].add(name)
            if not found["order"] or found["order"][-1] != "top flops":
                found["order"].append("top flops")
            net = pins["SCD"]
        elif LATCH.match(cell) and pin == "Q":
            found["latches"] += 1
            net = pins.get("D")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            found["inverters"] += 1
            net = pins.get("A")
        else:
            stop(f"{netlist.path}: chain of {out_port} is driven by {cell} {name} at {pin}")
        if net is None:
            stop(f"{netlist.path}: chain of {out_port} ends at {name}, which has no input net")
        if re.match(r"^\d+'", net):
            stop(f"{netlist.path}: chain of {out_port} ends at {name}, whose input is tied to {net}")


engine_netlist = Netlist(view(f"{ENGINE}.v"), ENGINE)
top_netlist = Netlist(view(f"{MACRO}.v"), MACRO, {ENGINE: engine_netlist})

engine_outputs = sorted((f"scan_out[{bit}]" for bit in range(min(engine_netlist.ranges["scan_out"]),
                                                              max(engine_netlist.ranges["scan_out"]) + 1))
                        if "scan_out" in engine_netlist.ranges else [], key=natural)
if not engine_outputs:
    stop(f"{engine_netlist.path}: {ENGINE} has no scan_out bus")
engine_chains = {}
for port in engine_outputs:
    chain = trace(engine_netlist, port)
    if chain["engines"]:
        stop(f"{engine_netlist.path}: chain of {port} runs through a macro")
    engine_chains[port] = chain
engine_used = set().union(*(chain["flops"] for chain in engine_chains.values()))
engine_flops = engine_netlist.scan_flops()

top_outputs = sorted((f"scan_out[{bit}]" for bit in range(min(top_netlist.ranges.get("scan_out", (0, 0))),
                                                           max(top_netlist.ranges.get("scan_out", (-1, -1))) + 1)),
                     key=natural)
if not top_outputs:
    stop(f"{top_netlist.path}: {MACRO} has no scan_out bus")
top_flops = top_netlist.scan_flops()
top_used = set()
engine_uses = {}
rows = []
lengths = {}
for port in top_outputs:
    chain = trace(top_netlist, port, {ENGINE: engine_chains})
    if chain["start"] != port.replace("scan_out", "scan_in"):
        stop(f"{top_netlist.path}: {port} is fed from {chain['start']}")
    overlap = chain["flops"] & top_used
    if overlap:
        stop(f"{top_netlist.path}: {len(overlap)} flops are on more than one chain, first {sorted(overlap)[0]}")
    top_used |= chain["flops"]
    engine_count = 0
    for name, pin, inner in chain["engines"]:
        engine_uses.setdefault(name, []).append(pin)
        engine_count += len(inner["flops"])
        chain["latches"] += inner["latches"]
        chain["inverters"] += inner["inverters"]
    length = engine_count + len(chain["flops"])
    lengths[port] = length
    rows.append((port.split("[")[1].rstrip("]"), f"``{chain['start']}``, ``{port}``",
                 ", ".join(reversed(chain["order"])),
                 thousands(engine_count), thousands(len(chain["flops"])), chain["latches"], chain["inverters"],
                 thousands(length)))
for name, used in engine_uses.items():
    if len(used) != len(set(used)):
        stop(f"{top_netlist.path}: a chain of {name} is on two top chains")
table("scan", f"The scan chains of run {run_name} were traced in the final netlists ``{MACRO}.v`` and "
              f"``{ENGINE}.v``, from each ``scan_out`` bit back through buffers, inverters, lockup latches "
              f"and the ``SCD`` pin of each scan flop, and through the engine's own chains, to a ``scan_in`` "
              "bit. They are listed below.",
      f"Scan chains, run {run_name}",
      ("Chain", "Ports", "Path from scan_in", "Engine flops", "Top flops", "Lockup latches",
       "Inverters", "Flops"), rows)

# The period is taken from the shift SDC files as handed off, which must
# agree at every corner.
shift_periods = {}
for corner in CORNERS:
    path = view(f"{MACRO}_{corner}.shift.sdc")
    found = re.findall(r"^create_clock\s+-name\s+\{?core_clk\}?\s+-period\s+([\d.]+)", read(path), re.MULTILINE)
    if len(found) != 1:
        stop(f"{path} has {len(found)} core_clk periods, one expected")
    shift_periods[corner] = float(found[0])
if len(set(shift_periods.values())) != 1:
    stop("the shift SDC files give core_clk periods of "
         + ", ".join(f"{period:g} ns ({corner})" for corner, period in shift_periods.items()))
shift_period = shift_periods["slow"]
longest = max(lengths.values())
unused_top = len(top_flops - top_used)
unused_engine = len(engine_flops - engine_used)
paragraph("scan", f"In run {run_name} the chains hold {thousands(len(top_used))} of the "
                  f"{thousands(len(top_flops))} scan flops of the top and {thousands(len(engine_used))} of the "
                  f"{thousands(len(engine_flops))} of the engine netlist"
                  + (", and every engine copy is on two top chains" if all(len(used) == 2 for used in
                                                                             engine_uses.values()) else "")
                  + f". The longest chain holds {thousands(longest)} flops, so a pattern needs "
                  f"{thousands(longest)} shift cycles, {longest * shift_period / 1000:.1f} µs at the shift "
                  f"period of {shift_period:g} ns, which ``{MACRO}_<corner>.shift.sdc`` gives at every corner."
                  + (f" {unused_top} scan flops of the top and {unused_engine} of the engine are on no chain."
                     if unused_top or unused_engine else ""))

# =============================================================================
# Views as read
# =============================================================================


def stale(path, sources):
    newest = max((Path(source).stat().st_mtime for source in sources if Path(source).is_file()), default=0)
    if path.stat().st_mtime < newest:
        stop(f"{path} is older than the views it reads, so make handoff-check must run again")


def report_file(name, sources):
    path = check_dir / name
    text = read(path)
    stale(path, sources)
    problems = re.search(r"^problems:\n(.*)\Z", text, re.MULTILINE | re.DOTALL)
    if not problems:
        stop(f"{path} has no problems section")
    listed = [line for line in problems.group(1).splitlines() if line.strip()]
    if not listed:
        stop(f"{path}: the problems section is empty")
    return text, ([] if listed == ["none"] else listed)


def field(path, text, pattern):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        stop(f"{path}: no line matches '{pattern}'")
    return match


def verdict(problems):
    if not problems:
        return "PASS"
    return f"FAIL, {len(problems)} {'problem' if len(problems) == 1 else 'problems'}"


rows = []
lef_report = check_dir / "lef.rpt"
text, problems = report_file("lef.rpt", [view(f"{MACRO}.lef"), view(f"{MACRO}.v")])
facts = {key: field(lef_report, text, rf"^{key}\s+(.*)$").group(1)
         for key in ("macro", "class", "size", "origin", "site", "symmetry", "pins", "obstructions")}
size = re.match(r"([\d.]+) x ([\d.]+) um$", facts["size"])
if not size:
    stop(f"{lef_report}: unparsed size '{facts['size']}'")
if abs(float(size.group(1)) - width) > 0.005 or abs(float(size.group(2)) - height) > 0.005:
    stop(f"{lef_report} reads {facts['size']}, the LEF holds {width} x {height} um")
obstruction_layers = facts["obstructions"].split(",")
pin_counts = re.match(r"(\d+) \((\d+) signal, (\d+) supply\)$", facts["pins"])
if not pin_counts:
    stop(f"{lef_report}: unparsed pin count '{facts['pins']}'")
pin_count = f"{pin_counts.group(1)} pins ({pin_counts.group(2)} signal, {pin_counts.group(3)} supply)"
rows.append(("LEF", "OpenROAD", f"``{facts['macro']}``, ``{facts['class']}``, "
                                f"{float(size.group(1)):.2f} x {float(size.group(2)):.2f} µm, origin "
                                f"{facts['origin']}, site {facts['site']}, symmetry {facts['symmetry']}, "
                                f"{pin_count}, obstructions on {len(obstruction_layers)} layers",
             verdict(problems)))

liberty_rows = {}
for corner in CORNERS:
    name = f"lib_{corner}.rpt"
    path = check_dir / name
    sources = [view(f"{MACRO}_{corner}.lib"), view(f"{MACRO}.v"), view(f"{ENGINE}.v"),
               view(f"{MACRO}_{corner}.spef"), view(f"{ENGINE}_{corner}.spef"), Path(args.views_sdc)]
    text, problems = report_file(name, sources)
    liberty = field(path, text, r"^Liberty (\S+)$").group(1)
    if Path(liberty).resolve() != view(f"{MACRO}_{corner}.lib").resolve():
        stop(f"{path} reads {liberty}, not {view(f'{MACRO}_{corner}.lib')}")
    parasitics = field(path, text, r"^flat parasitics: (\d+) unannotated drivers, (\d+) partially unannotated "
                                   r"drivers")
    conditions = field(path, text, r"^load ([\d.]+) pF in the SDC, index point ([\d.]+) pF; driver (\S+)")
    tolerance = float(field(path, text, r"^tolerance ([\d.]+) ns$").group(1))
    section = re.search(r"^Worst difference per port group \(Liberty less flat\):\n(.*?)\n\n", text,
                        re.MULTILINE | re.DOTALL)
    if not section:
        stop(f"{path} has no section of the worst difference per port group")
    lines = section.group(1).splitlines()
    if not lines or not lines[0].startswith("group "):
        stop(f"{path}: the port group section has no header")
    groups_read = []
    for line in lines[1:]:
        match = re.match(r"^(.+?)\s+(\d+) (\S+)\s+(\S+)\s+(\S+)\s+(rise|fall)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+"
                         r"([+-][\d.]+)$", line)
        if not match:
            stop(f"{path}: unparsed port group line '{line}'")
        groups_read.append(match.groups())
    if not groups_read:
        stop(f"{path}: the port group section is empty")
    arcs = sum(int(group[1]) for group in groups_read)
    every = re.search(r"^Every arc:\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL)
    if not every:
        stop(f"{path} has no list of every arc")
    if len(every.group(1).splitlines()) != arcs:
        stop(f"{path}: the port groups count {arcs} arcs, the list holds {len(every.group(1).splitlines())}")
    outside = []
    other = []
    for problem in problems:
        match = re.match(r"^(\S+) \S+ \S+ (rise|fall): Liberty -?[\d.]+ ns, flat -?[\d.]+ ns$", problem)
        if match:
            if match.group(1) not in outside:
                outside.append(match.group(1))
        else:
            other.append(problem)
    liberty_rows[corner] = {"groups": groups_read, "tolerance": tolerance, "outside": outside, "other": other,
                            "arcs": arcs, "count": len(problems)}
    rows.append((f"Liberty {corner}", "OpenSTA",
                 f"{arcs} port arcs against flat timing at {conditions.group(2)} pF, flat parasitics with "
                 f"{thousands(int(parasitics.group(1)))} unannotated and {parasitics.group(2)} partially "
                 f"unannotated drivers", verdict(problems)))


def project_path(name):
    path = Path(name)
    return path if path.is_absolute() else PROJECT_DIR / path


def slack_text(value):
    try:
        return number(float(value))
    except ValueError:
        return value


def sdc_row(mode, corner):
    name = f"sdc_{mode}_{corner}.rpt"
    path = check_dir / name
    sdc = view(f"{MACRO}_{corner}.{mode}.sdc")
    text, problems = report_file(name, [sdc, view(f"{MACRO}.v"), view(f"{MACRO}_{corner}.spef")])
    read_sdc = field(path, text, r"^SDC\s+(\S+)$").group(1)
    if Path(read_sdc).resolve() != sdc.resolve():
        stop(f"{path} reads {read_sdc}, not {sdc}")
    origin = field(path, text, r"^written from\s+(\S+), mode (\w+), corner (\w+)$")
    if origin.group(2, 3) != (mode, corner):
        stop(f"{path} is the report of mode {origin.group(2)}, corner {origin.group(3)}")

    # The writing session's figures come from make handoff, so a report
    # older than they are is stale as well.
    figures = project_path(field(path, text, r"^figures\s+(\S+)$").group(1))
    stale(path, [figures, Path(f"{figures}.inputs")])

    held = [entry.split(" ", 1) for entry in field(path, text, r"^case analysis\s+(.+)$").group(1).split(", ")]
    if any(len(entry) != 2 for entry in held):
        stop(f"{path}: unparsed case analysis '{', '.join(' '.join(entry) for entry in held)}'")
    references = re.findall(r"^references\s+(.+)$", text, re.MULTILINE)
    if not references:
        stop(f"{path} has no references line")
    if references == ["none"]:
        references = []
    setup = field(path, text, r"^worst setup\s+(\S+)\s+(\S+)$").groups()
    hold = field(path, text, r"^worst hold\s+(\S+)\s+(\S+)$").groups()
    endpoints = field(path, text, r"^endpoints\s+(\d+)\s+(\d+)$").groups()
    clocks = re.search(r"^clocks written:\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL)
    if not clocks:
        stop(f"{path} has no list of the clocks written")
    for line in clocks.group(1).splitlines():
        if not re.match(r"^clock \S+ period [\d.]+ waveform \S+ sources \S* propagated [01]$", line):
            stop(f"{path}: unparsed clock line '{line}'")

    clock_count = len(clocks.group(1).splitlines())
    read_text = (f"from ``{origin.group(1)}``, {clock_count} {'clock' if clock_count == 1 else 'clocks'}, "
                 + ", ".join(f"``{port}`` {value}" for port, value in held)
                 + f", {len(references)} reference {'pin' if len(references) == 1 else 'pins'}, "
                 f"{thousands(int(endpoints[1]))} endpoints with worst setup {slack_text(setup[1])} and hold "
                 f"{slack_text(hold[1])} ns read alone, {slack_text(setup[0])} and {slack_text(hold[0])} ns "
                 "written")
    return (f"SDC {mode} {corner}", "OpenSTA", read_text, verdict(problems)), problems


sdc_problems = []
for mode in ("func", "shift"):
    for corner in CORNERS:
        row, problems = sdc_row(mode, corner)
        rows.append(row)
        if problems:
            sdc_problems.append(f"At the {corner} corner of run {run_name} the SDC check of the {mode} mode "
                                f"lists {len(problems)} {'problem' if len(problems) == 1 else 'problems'}, the "
                                f"first being ``{problems[0].strip()}``.")

gds_report = check_dir / "gds.rpt"
text, problems = report_file("gds.rpt", [view(f"{MACRO}.gds")])
gds = field(gds_report, text, r"^GDS (\S+)$").group(1)
if Path(gds).resolve() != view(f"{MACRO}.gds").resolve():
    stop(f"{gds_report} reads {gds}, not {view(MACRO + '.gds')}")
top_cell = field(gds_report, text, r"^top cell (\S+)$").group(1)
cell_count = field(gds_report, text, r"^cells (\d+)$").group(1)
box = field(gds_report, text, r"^bounding box (\S+) (\S+) (\S+) (\S+) um$")
layers = re.search(r"^layer    name\n(.*?)\n\n", text, re.MULTILINE | re.DOTALL)
if not layers:
    stop(f"{gds_report} has no layer list")
placed_cells = []
for match in re.finditer(r"^(\S+)\s+(real|ghost|absent)\s+(\S+)\s+(\S+)\s+\S+\s+\S+$", text, re.MULTILINE):
    placed_cells.append(f"``{match.group(1)}`` ({match.group(4)} placed)")
if not placed_cells:
    stop(f"{gds_report} has no cell lines")
rows.append(("GDS", "KLayout", f"top cell ``{top_cell}``, {cell_count} cells, "
                               f"{', '.join(placed_cells)}, {len(layers.group(1).splitlines())} layers, "
                               f"{float(box.group(3)) - float(box.group(1)):.2f} x "
                               f"{float(box.group(4)) - float(box.group(2)):.2f} µm", verdict(problems)))
table("views", f"``make handoff-check`` read the views of run {run_name} as listed below. Each SDC file "
               "was read alone on the top's netlist and SPEF and compared with the session that wrote it.",
      f"Views of run {run_name} as read", ("View", "Tool", "Read", "Verdict"), rows)
if sdc_problems:
    paragraph("views", " ".join(sdc_problems))

read_views = {f"{MACRO}.lef", f"{MACRO}.v", f"{ENGINE}.v", f"{MACRO}.gds"}
for corner in CORNERS:
    read_views |= {f"{MACRO}_{corner}.lib", f"{MACRO}_{corner}.spef", f"{ENGINE}_{corner}.spef",
                   f"{MACRO}_{corner}.func.sdc", f"{MACRO}_{corner}.shift.sdc"}
unread = sorted(path.name for path in handoff.iterdir() if path.is_file() and path.name not in read_views)
if unread:
    text = f"``make handoff-check`` does not open {words(f'``{name}``' for name in unread)}."
    if any(name.endswith("_shift.lib") for name in unread):
        text += " These notes read the shift Liberty views only for their clock tree arcs."
    paragraph("views", text)

ARCS = {"rising_edge": "clock to output", "setup_rising": "setup", "hold_rising": "hold",
        "setup_falling": "setup, falling edge", "hold_falling": "hold, falling edge"}
for corner in CORNERS:
    entry = liberty_rows[corner]
    rows = []
    for group, arcs, port, clock, arc, transition, liberty, flat, diff in entry["groups"]:
        if arc not in ARCS:
            stop(f"{check_dir / f'lib_{corner}.rpt'}: unknown arc type {arc}")
        rows.append((group, arcs, f"``{port}``", clock, ARCS[arc], transition, liberty, flat, diff))
    table("liberty", f"The worst difference of each port group at the {corner} corner of run {run_name} is "
                     "listed below (Liberty less flat).",
          f"Liberty against flat timing, {corner} corner, run {run_name}",
          ("Group", "Arcs", "Port", "Clock", "Arc", "Transition", "Liberty (ns)", "Flat (ns)", "Diff (ns)"),
          rows)
    if entry["outside"] or entry["other"]:
        text = f"At the {corner} corner of run {run_name}"
        if entry["outside"]:
            text += (f", {entry['count'] - len(entry['other'])} of the {entry['arcs']} arcs differ from flat "
                     f"timing by more than the tolerance of {entry['tolerance']:g} ns. They are arcs of "
                     f"{words(f'``{port}``' for port in entry['outside'])}.")
        if entry["other"]:
            text += (f"{' The report' if entry['outside'] else ', the report'} also lists {len(entry['other'])} "
                     f"other {'problem' if len(entry['other']) == 1 else 'problems'}, the first being "
                     f"'{entry['other'][0]}'.")
        paragraph("liberty", text)
    else:
        paragraph("liberty", f"At the {corner} corner of run {run_name} every arc agrees within "
                             f"{entry['tolerance']:g} ns.")

# =============================================================================
# Output
# =============================================================================

ORDER = ("outline", "pins", "clocks", "supplies", "drop", "scan", "signoff", "views", "liberty")
output = [".. " + "=" * 75,
          ".. integration_tables.rst -- generated tables of the integration notes",
          ".. " + "=" * 75,
          "..",
          f".. Written by scripts/integration_tables.py from run {run_name}. Do not edit",
          ".. by hand; run make integration-tables instead.",
          ""]
for section in ORDER:
    if section not in sections:
        stop(f"no table for the section {section}")
    output += [f".. begin {section}", ""] + sections[section] + [f".. end {section}", ""]
out = Path(args.out)
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(output))
print(f"integration_tables: {out} written from run {run_name}, "
      f"{sum(text.count('.. table::') for parts in sections.values() for text in parts)} tables")
