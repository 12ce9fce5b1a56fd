#!/usr/bin/env python3
# =============================================================================
# handoff_check.py - hand-off views opened in their own tools
# =============================================================================

import argparse
import filecmp
import os
import re
import tomllib
from pathlib import Path

from checklib import KIT, PROJECT_DIR, Checker, run

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
KLAYOUT_TECH = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
MACRO = "mspa_top"
ENGINE = "mspa_engine"

# The views differ from flat timing by the engine's own timing view, which
# the top's Liberty was written with, and by the port wires, which the
# Liberty's load axis replaces. 0.05 ns is the hold uncertainty of every
# clock, the least margin that the constraints give a port path.
TOLERANCE = 0.05

# Test controls of each mode, as sign-off holds them
MODES = {"func": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"}}

# A hand-off SDC read alone must time exactly as the session that wrote it.
# The figures are printed to 0.01 ps, and 0.1 ps leaves room for rounding.
SLACK_TOLERANCE = 1e-4

parser = argparse.ArgumentParser(description="Open each hand-off view in the tool that reads it.")
parser.add_argument("--views", default=str(PROJECT_DIR / "build/handoff"))
parser.add_argument("--work", default=None, help="reports; default VIEWS/check")
parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
parser.add_argument("--modes", nargs="+", default=list(MODES), choices=list(MODES))
parser.add_argument("--tolerance", type=float, default=TOLERANCE, help="ns, Liberty against flat timing")
parser.add_argument("--views-sdc", default=str(PROJECT_DIR / "constraints/mspa_top.func.sdc"),
                    help="the SDC that the functional timing views were written from")
parser.add_argument("--sdc-figures", default=str(PROJECT_DIR / "build/top/handoff_sdc"),
                    help="figures of the sessions that wrote the hand-off SDC files")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

checker = Checker("handoff")
views = Path(args.views).resolve()
work = Path(args.work).resolve() if args.work else views / "check"
work.mkdir(parents=True, exist_ok=True)
os.environ["TMPDIR"] = "/tmp"


def view(name):
    return views / name


def tool_errors(text):
    return [line for line in text.splitlines()
            if re.match(r"(\[ERROR|Error|ERROR)\b", line) or "Traceback" in line]


def missing(item, paths):
    absent = [str(path) for path in paths if not Path(path).is_file()]
    if absent:
        checker.fail(item, "missing " + ", ".join(absent))
    return bool(absent)


def write_report(name, lines):
    path = work / name
    path.write_text("\n".join(lines) + "\n")
    return path


# =============================================================================
# Liberty text
# =============================================================================

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_0-9.\-+\[\]!]+|[(){}:;,]')


def parse_liberty(path):
    # Groups as (type, arguments, attributes, children). Raises ValueError on
    # text that does not close as Liberty must.
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise ValueError("the file ends inside a group")
        token = tokens[position]
        if expected and token != expected:
            raise ValueError(f"'{expected}' expected at token {position}, found '{token}'")
        position += 1
        return token

    def group(kind, arguments):
        attributes = {}
        children = []
        while True:
            token = take()
            if token == "}":
                return (kind, arguments, attributes, children)
            name = token
            token = take()
            if token == ":":
                values = []
                while tokens[position] != ";":
                    values.append(take().strip('"'))
                take(";")
                attributes[name] = " ".join(values)
            elif token == "(":
                values = []
                while tokens[position] != ")":
                    value = take()
                    if value != ",":
                        values.append(value.strip('"'))
                take(")")
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    children.append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        take(";")
                    attributes.setdefault(name, []).append(values)
            else:
                raise ValueError(f"unexpected '{token}' after '{name}' at token {position}")

    kind = take()
    take("(")
    arguments = []
    while tokens[position] != ")":
        arguments.append(take().strip('"'))
    take(")")
    take("{")
    library = group(kind, arguments)
    if position != len(tokens):
        raise ValueError(f"text after the library group at token {position}")
    return library


def numbers(values):
    return [float(number) for value in values for number in value.replace('"', "").split(",") if number.strip()]


def liberty_arcs(library, load):
    # {(port, clock, type, transition): value} at the index point nearest the
    # load, pin directions, and the index point taken
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [MACRO]:
        raise ValueError(f"cells {[cell[1] for cell in cells]}, only {MACRO} expected")
    arcs = {}
    directions = {}
    index_point = None
    pins = []
    for child in cells[0][3]:
        if child[0] == "pin":
            pins.append(child)
        elif child[0] == "bus":
            pins += [member for member in child[3] if member[0] == "pin"]
    for pin in pins:
        name = pin[1][0]
        directions[name] = pin[2].get("direction", "")
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            clock = timing[2].get("related_pin", "")
            kind = timing[2].get("timing_type", "")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for table in timing[3]:
                transition = {"cell_rise": "rise", "cell_fall": "fall",
                              "rise_constraint": "rise", "fall_constraint": "fall"}.get(table[0])
                if transition is None:
                    continue
                values = numbers(table[2]["values"][0])
                if "index_1" in table[2]:
                    axis = numbers(table[2]["index_1"][0])
                    nearest = min(range(len(axis)), key=lambda index: abs(axis[index] - load))
                    index_point = axis[nearest]
                    value = values[nearest]
                elif len(values) == 1:
                    value = values[0]
                else:
                    raise ValueError(f"{name} {kind} {table[0]}: a table without its index")
                arcs[(name, clock, kind, transition)] = value
    return arcs, directions, index_point


def port_group(name):
    rules = (
        (r"beam\d_[iq]\[", "beam data out"),
        (r"beam\d_valid", "beam valid out"),
        (r"beam\d_ready", "beam ready in"),
        (r"lane_data", "lane data in"),
        (r"reg_(req|we|addr|wdata)", "register port in"),
        (r"reg_(ack|rdata)", "register port out"),
        (r"scan_in", "scan in"),
        (r"scan_out", "scan out"),
        (r"(scan_en|test_mode)", "test controls"),
        (r"_rst_n", "resets"),
        (r"epoch", "epoch in"),
    )
    for pattern, group in rules:
        if re.search(pattern, name):
            return group
    return "other"


# =============================================================================
# LEF in OpenROAD
# =============================================================================

def edge_of(box, width, height):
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


def verilog_ports(path):
    text = Path(path).read_text(errors="replace")
    match = re.search(rf"\bmodule\s+{MACRO}\b(.*?)\bendmodule\b", text, re.DOTALL)
    if not match:
        return None
    ports = {}
    for direction, width, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", match.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(number) for number in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_lef():
    lef = view(f"{MACRO}.lef")
    kit_lefs = [PLATFORM / "lef/sg13g2_tech.lef", PLATFORM / "lef/sg13g2_stdcell.lef"]
    kit_lefs += [KIT / f"sg13g2_sram/lef/{name}.lef" for name in SRAMS]
    if missing("lef", [lef, view(f"{MACRO}.v")] + kit_lefs):
        return None
    driver = work / "lef.tcl"
    driver.write_text("\n".join([
        f"set ::view(kit_lefs) {{{' '.join(str(path) for path in kit_lefs)}}}",
        f"set ::view(lef) {{{lef}}}",
        f"set ::view(macro) {MACRO}",
        f"source {PROJECT_DIR / 'scripts/handoff_lef.tcl'}",
    ]) + "\n")
    text = run(checker, "lef", ["openroad", "-no_init", "-no_splash", "-exit", str(driver)],
               work / "lef.log", 600)
    if text is None:
        return None
    problems = [f"tool error: {line}" for line in tool_errors(text)]
    if "LEF done" not in text:
        problems.append("the session stopped before its last line")

    facts = {}
    shapes = []
    for line in text.splitlines():
        if not line.startswith("LEF "):
            continue
        fields = line.split()
        if fields[1] == "shape" and len(fields) == 10:
            shapes.append((fields[2], fields[3], fields[4], fields[5],
                           tuple(float(number) for number in fields[6:10])))
        elif fields[1] == "pin_without_shape":
            problems.append(f"pin {fields[2]} has no shape")
        elif fields[1] in ("macro", "class", "size", "origin", "site", "symmetry", "obstructions", "missing"):
            facts[fields[1]] = fields[2:]
        elif fields[1] != "done":
            problems.append(f"unparsed line '{line}'")
    if "missing" in facts:
        problems.append(f"no macro {MACRO} after reading the LEF")
        checker.fail("lef", "; ".join(problems))
        return None
    try:
        width, height = (float(number) for number in facts["size"])
    except (KeyError, ValueError):
        checker.fail("lef", "; ".join(problems + ["no size read"]))
        return None

    pins = {}
    for name, direction, use, layer, box in shapes:
        pin = pins.setdefault(name, {"direction": direction, "use": use, "layers": set(), "edges": set()})
        pin["layers"].add(layer)
        pin["edges"].update(edge_of(box, width, height))

    if facts.get("class") != ["BLOCK"]:
        problems.append(f"class {' '.join(facts.get('class', ['none']))}, BLOCK expected")
    if facts.get("origin") != ["0.0", "0.0"]:
        problems.append(f"origin {' '.join(facts.get('origin', []))}")
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in pins.items() if name not in supplies}
    for name, pin in signals.items():
        if not pin["edges"]:
            problems.append(f"pin {name} touches no edge")
        elif len(pin["edges"]) > 1:
            problems.append(f"pin {name} on {'+'.join(sorted(pin['edges']))}")
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        problems.append(f"supply pins {sorted(supplies)}, one POWER and one GROUND expected")
    if not facts.get("obstructions"):
        problems.append("no obstruction")

    netlist = verilog_ports(view(f"{MACRO}.v"))
    if not netlist:
        problems.append(f"no module {MACRO} in {view(MACRO + '.v')}")
    else:
        directions = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
        for name in sorted(set(netlist) - set(signals)):
            problems.append(f"netlist port {name} has no LEF pin")
        for name in sorted(set(signals) - set(netlist)):
            problems.append(f"LEF pin {name} is not a netlist port")
        for name in sorted(set(signals) & set(netlist)):
            if directions[netlist[name]] != signals[name]["direction"]:
                problems.append(f"pin {name} is {signals[name]['direction']} in the LEF, "
                                f"{netlist[name]} in the netlist")

    lines = [f"macro        {' '.join(facts.get('macro', []))}",
             f"class        {' '.join(facts.get('class', []))}",
             f"size         {width:.3f} x {height:.3f} um",
             f"origin       {' '.join(facts.get('origin', []))}",
             f"site         {' '.join(facts.get('site', []))}",
             f"symmetry     {' '.join(facts.get('symmetry', []))}",
             f"pins         {len(pins)} ({len(signals)} signal, {len(supplies)} supply)",
             f"obstructions {' '.join(facts.get('obstructions', []))}", "",
             f"{'pin':<16} {'direction':<9} {'use':<7} {'layer':<10} edge"]
    for name in sorted(pins, key=lambda name: [int(part) if part.isdigit() else part
                                              for part in re.split(r"(\d+)", name)]):
        pin = pins[name]
        lines.append(f"{name:<16} {pin['direction']:<9} {pin['use']:<7} "
                     f"{','.join(sorted(pin['layers'])):<10} {','.join(sorted(pin['edges'])) or '-'}")
    lines += ["", "problems:"] + (problems or ["none"])
    report = write_report("lef.rpt", lines)

    supply_text = ", ".join(f"{name} {pin['use'].lower()} on {','.join(sorted(pin['layers']))}"
                            for name, pin in sorted(supplies.items()))
    detail = (f"{' '.join(facts.get('macro', []))} class {' '.join(facts.get('class', []))}, "
              f"{width:.2f} x {height:.2f} um, {len(signals)} signal pins, {supply_text}, "
              f"obstructions on {','.join(facts.get('obstructions', []))}")
    if problems:
        detail += f"; {len(problems)} problems, first: {problems[0]}"
    checker.check("lef", not problems, f"{detail} (report {report})")
    return width, height


# =============================================================================
# Liberty in OpenSTA, against flat timing
# =============================================================================

def sdc_conditions(path):
    text = Path(path).read_text(errors="replace")
    load = re.search(r"^\s*set_load\s+([\d.]+)", text, re.MULTILINE)
    driver = re.search(r"set_driving_cell\s+-lib_cell\s+(\S+)", text)
    if not load or not driver:
        return None
    return float(load.group(1)), driver.group(1)


def read_in_sta(corner, liberty):
    driver = work / f"lib_{corner}.tcl"
    driver.write_text("\n".join([
        f"read_liberty {liberty}",
        f"set cells [get_lib_cells */{MACRO}]",
        'puts "STA cells [llength $cells]"',
        f"foreach pin [get_lib_pins */{MACRO}/*] {{",
        '  puts "STA pin [get_name $pin] [get_property $pin direction]"',
        "}",
    ]) + "\n")
    return run(checker, f"{corner} lib", ["sta", "-no_splash", "-no_init", "-exit", str(driver)],
               work / f"lib_{corner}.log", 600)


def flat_session(corner, arcs, load):
    cells, macros = CORNERS[corner]
    liberty = [PLATFORM / f"lib/sg13g2_stdcell_{cells}.lib"]
    liberty += [KIT / f"sg13g2_sram/lib/{name}_{macros}.lib" for name in SRAMS]
    inputs = {
        "top_netlist": view(f"{MACRO}.v"),
        "engine_netlist": view(f"{ENGINE}.v"),
        "top_spef": view(f"{MACRO}_{corner}.spef"),
        "engine_spef": view(f"{ENGINE}_{corner}.spef"),
        "sdc": Path(args.views_sdc).resolve(),
    }
    if missing(f"{corner} lib", list(inputs.values()) + liberty):
        return None
    by_port = {}
    for (port, clock, kind, _transition) in arcs:
        match = re.match(r"(setup|hold)_(rising|falling)$", kind)
        if match:
            entry = f"{clock} {match.group(1)} {match.group(2)}"
            by_port.setdefault(port, [])
            if entry not in by_port[port]:
                by_port[port].append(entry)
    arc_dict = " ".join(f"{{{port}}} {{{' '.join(entries)}}}" for port, entries in sorted(by_port.items()))
    settings = dict(inputs, corner=corner, liberty=" ".join(str(path) for path in liberty),
                    load=load, engines="u_engine0 u_engine1 u_engine2 u_engine3",
                    reports=work, arcs=arc_dict)
    driver = work / f"flat_{corner}.tcl"
    lines = [f"set ::view({key}) {{{value}}}" for key, value in settings.items()]
    lines.append(f"source {PROJECT_DIR / 'scripts/handoff_ports.tcl'}")
    driver.write_text("\n".join(lines) + "\n")
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(driver)]
    return run(checker, f"{corner} lib", command, work / f"flat_{corner}.log", args.timeout, cwd=PROJECT_DIR)


def check_liberty(corner):
    item = f"{corner} lib"
    liberty = view(f"{MACRO}_{corner}.lib")
    sdc = Path(args.views_sdc).resolve()
    if missing(item, [liberty, sdc]):
        return
    conditions = sdc_conditions(sdc)
    if conditions is None:
        checker.fail(item, f"no set_load or set_driving_cell in {sdc}")
        return
    load, driving_cell = conditions

    text = read_in_sta(corner, liberty)
    if text is None:
        return
    problems = [f"sta: {line}" for line in tool_errors(text)]
    if problems:
        checker.fail(item, f"{liberty} not read by sta: {problems[0]} (log {work / f'lib_{corner}.log'})")
        return
    try:
        library = parse_liberty(liberty)
        arcs, directions, index_point = liberty_arcs(library, load)
    except (ValueError, IndexError, KeyError) as error:
        checker.fail(item, f"{liberty} not read: {error}")
        return
    if not arcs or index_point is None:
        checker.fail(item, f"no port arcs in {liberty}")
        return
    sta_pins = dict(re.findall(r"^STA pin (\S+) (\S+)$", text, re.MULTILINE))
    if "STA cells 1" not in text:
        problems.append(f"sta did not find the cell {MACRO}")
    # sta lists each bus as well as its bits
    bits = {name for name in sta_pins if not re.search(r"\[\d+\]$", name) and
            not any(other.startswith(name + "[") for other in sta_pins)} | \
           {name for name in sta_pins if re.search(r"\[\d+\]$", name)}
    if bits != set(directions):
        problems.append(f"sta reads {len(bits)} pins, the text holds {len(directions)}")
    for name in sorted(bits & set(directions)):
        if sta_pins[name] != directions[name]:
            problems.append(f"{name} is {sta_pins[name]} in sta, {directions[name]} in the text")

    text = flat_session(corner, arcs, index_point)
    if text is None:
        return
    problems += [f"flat: {line}" for line in tool_errors(text)]
    if "DONE ports" not in text:
        problems.append("the flat session stopped before its last line")
    flat = {}
    reached = set()
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("PORT output ") and len(fields) == 7:
            flat[(fields[2], fields[3], fields[4], fields[5])] = (float(fields[6]), "")
        elif line.startswith("PORT input ") and len(fields) == 8:
            flat[(fields[2], fields[3], fields[4], fields[5])] = (float(fields[6]), fields[7])
        elif line.startswith("REACH ") and len(fields) == 4:
            reached.add((fields[1], fields[2], "setup" if fields[3] == "max" else "hold"))
        elif line.startswith(("PORT ", "REACH ")):
            problems.append(f"unparsed line '{line}'")

    # Ports on both sides
    flat_ports = set(re.findall(r"^PORTLIST (\S+)", text, re.MULTILINE))
    liberty_ports = {name for name in directions if name not in ("VDD", "VSS")}
    for name in sorted(liberty_ports - flat_ports):
        problems.append(f"{name} is in the Liberty, not in the netlist")
    for name in sorted(flat_ports - liberty_ports):
        problems.append(f"{name} is in the netlist, not in the Liberty")
    if not flat_ports:
        problems.append("the flat session listed no port")

    rows = []
    for key in sorted(set(arcs) | set(flat)):
        port, clock, kind, transition = key
        if key not in flat:
            problems.append(f"{port} {clock} {kind} {transition}: no flat path")
            continue
        if key not in arcs:
            problems.append(f"{port} {clock} {kind} {transition}: no Liberty arc")
            continue
        value, endpoint = flat[key]
        rows.append((port_group(port), port, clock, kind, transition, arcs[key], value,
                     arcs[key] - value, endpoint))
    for port, clock, check in sorted(reached):
        if not any(key[0] == port and key[1] == clock and key[2].startswith(check) for key in arcs):
            problems.append(f"{port} reaches {clock} in flat timing, and the Liberty has no {check} arc")

    over = [row for row in rows if abs(row[7]) > args.tolerance]
    for row in over:
        problems.append(f"{row[1]} {row[2]} {row[3]} {row[4]}: Liberty {row[5]:.3f} ns, "
                        f"flat {row[6]:.3f} ns")

    annotation = work / f"annotation_{corner}.rpt"
    counts = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers",
                        annotation.read_text() if annotation.is_file() else "")
    if len(counts) != 2:
        problems.append(f"no annotation counts in {annotation}")
    parasitics = ", ".join(f"{number} {kind} drivers" for number, kind in counts)

    lines = [f"Liberty {liberty}", f"flat parasitics: {parasitics} (list in {annotation})",
             f"load {load} pF in the SDC, index point {index_point} pF; "
             f"driver {driving_cell} (setup and hold arcs are scalar)",
             f"tolerance {args.tolerance} ns", "", "Worst difference per port group (Liberty less flat):",
             f"{'group':<18} {'arcs':>5} {'port':<16} {'clock':<10} {'arc':<15} {'edge':<5} "
             f"{'Liberty':>8} {'flat':>8} {'diff':>7}"]
    groups = sorted({row[0] for row in rows})
    for group in groups:
        members = [row for row in rows if row[0] == group]
        worst = max(members, key=lambda row: abs(row[7]))
        lines.append(f"{group:<18} {len(members):>5} {worst[1]:<16} {worst[2]:<10} {worst[3]:<15} "
                     f"{worst[4]:<5} {worst[5]:>8.3f} {worst[6]:>8.3f} {worst[7]:>+7.3f}")
    lines += ["", "Every arc:"]
    for row in sorted(rows, key=lambda row: (row[0], row[1], row[2], row[3], row[4])):
        lines.append(f"{row[1]:<16} {row[2]:<10} {row[3]:<15} {row[4]:<5} {row[5]:>8.3f} {row[6]:>8.3f} "
                     f"{row[7]:>+7.3f} {row[8]}")
    lines += ["", "problems:"] + (problems or ["none"])
    report = write_report(f"lib_{corner}.rpt", lines)

    worst = max(rows, key=lambda row: abs(row[7])) if rows else None
    detail = (f"{MACRO} with {len(directions)} pins read by sta, {len(rows)} arcs against flat timing "
              f"at {index_point} pF")
    if worst:
        detail += f", worst {worst[7]:+.3f} ns at {worst[1]} {worst[3]} (tolerance {args.tolerance} ns)"
    if problems:
        detail += f"; {len(problems)} problems, first: {problems[0]}"
    checker.check(item, not problems and bool(rows), f"{detail} (report {report})")


# =============================================================================
# SDC in OpenSTA, against the session that wrote it
# =============================================================================

SDC_COMMAND = re.compile(r"(set_\w+|create_\w+|current_design|group_path)$")
SDC_GETTERS = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells",
               "get_lib_pins", "list", "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def sdc_text_problems(path, mode):
    # Braced words are object names, which may hold $ and [, so each command
    # is scanned with them blanked.
    text = path.read_text(errors="replace")
    problems = []
    held = {}
    if re.search(r"signoff", text, re.IGNORECASE):
        problems.append("names signoff")
    for match in re.finditer(r"(?:^|[\s{\"'\[])((?:/[\w.+-]+){2,})", text):
        problems.append(f"holds the path {match.group(1)}")
    if str(PROJECT_DIR) in text:
        problems.append(f"holds the project folder {PROJECT_DIR}")
    for line in text.replace("\\\n", " ").splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        bare = re.sub(r"\{[^{}]*\}", "{}", line)
        command = bare.split()[0]
        if not SDC_COMMAND.match(command):
            problems.append(f"'{command}' is not an SDC command: {line[:80]}")
        for word in re.findall(r"\[\s*([^\s\]]+)", bare):
            if word not in SDC_GETTERS:
                problems.append(f"'[{word}' is not an object query: {line[:80]}")
        if "$" in bare:
            problems.append(f"reads a Tcl variable: {line[:80]}")
    for port, value in MODES[mode].items():
        found = re.findall(rf"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{{?{port}\}}?\]", text, re.MULTILINE)
        held[port] = ",".join(found) or "free"
        if found != [value]:
            problems.append(f"{port} held at {held[port]}, {value} expected in {mode}")
    return problems, held


def signoff_mode_problems(mode, source_sdc):
    # The generator reads each mode with the variables that sign-off always
    # sets and at the kit's three corners, so a mode with variables or
    # corners of its own in the sign-off configuration would be written
    # wrongly.
    config = tomllib.loads((PROJECT_DIR / "signoff/mspa_top.toml").read_text())
    included = config.get("include", [])
    problems = []
    for name in [included] if isinstance(included, str) else included:
        if "corner" in tomllib.loads((PROJECT_DIR / name).read_text()):
            problems.append(f"{name} sets [[corner]] entries, which the generator does not read")
    if "corner" in config:
        problems.append("signoff/mspa_top.toml sets [[corner]] entries, which the generator does not read")
    entries = [entry for entry in config.get("mode", []) if entry.get("name") == mode]
    if len(entries) != 1:
        return problems + [f"signoff/mspa_top.toml has {len(entries)} [[mode]] entries named {mode}"]
    if entries[0].get("sdc") != [source_sdc]:
        problems.append(f"sign-off reads {entries[0].get('sdc')} in {mode}, the SDC was written from {source_sdc}")
    extra = sorted(set(entries[0]) - {"name", "sdc"})
    if extra:
        problems.append(f"the {mode} [[mode]] entry sets {', '.join(extra)}, which the generator does not read")
    return problems


def read_figures(path):
    clocks, worst, endpoints = [], {}, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[0] == "clock":
            clocks.append(line)
        elif fields[0] == "worst" and len(fields) == 7:
            worst[fields[1]] = (fields[2], float(fields[4]), int(fields[6]))
        elif fields[0] == "endpoint" and len(fields) == 4:
            endpoints[fields[1]] = (fields[2], fields[3])
        else:
            raise ValueError(f"unparsed line '{line}'")
    if not clocks or set(worst) != {"max", "min"} or not endpoints:
        raise ValueError("no clocks, worst slacks or endpoints")
    return clocks, worst, endpoints


def same_slack(written, read):
    if "unconstrained" in (written, read):
        return written == read
    return abs(float(written) - float(read)) <= SLACK_TOLERANCE


def check_sdc(mode, corner):
    item = f"{mode} {corner} sdc"
    sdc = view(f"{MACRO}_{corner}.{mode}.sdc")
    written = Path(args.sdc_figures) / f"{mode}_{corner}.figures"
    inputs_listing = Path(f"{written}.inputs")
    netlist = view(f"{MACRO}.v")
    spef = view(f"{MACRO}_{corner}.spef")
    if missing(item, [sdc, written, inputs_listing, netlist, spef]):
        return
    inputs = {}
    for line in inputs_listing.read_text().splitlines():
        key, _, value = line.partition(" ")
        inputs.setdefault(key, []).append(value)
    libraries = inputs.get("liberty", [])
    problems = []
    if inputs.get("mode") != [mode] or inputs.get("corner") != [corner]:
        problems.append(f"{inputs_listing} is of mode {inputs.get('mode')}, corner {inputs.get('corner')}")
    if not libraries or len(inputs.get("source_sdc", [])) != 1 or len(inputs.get("spef", [])) != 1:
        checker.fail(item, f"no Liberty files, source SDC or SPEF listed in {inputs_listing}")
        return
    if missing(item, libraries + inputs["spef"]):
        return
    source_sdc = inputs["source_sdc"][0]
    text_problems, held = sdc_text_problems(sdc, mode)
    problems += text_problems
    problems += signoff_mode_problems(mode, source_sdc)
    if not filecmp.cmp(inputs["spef"][0], spef, shallow=False):
        problems.append(f"written on {inputs['spef'][0]}, read on {spef}, which differs")

    read_figures_path = work / f"sdc_{mode}_{corner}.figures"
    read_figures_path.unlink(missing_ok=True)
    settings = {"liberty": " ".join(libraries), "netlist": netlist, "sdc": sdc, "spef": spef,
                "figures": read_figures_path}
    driver = work / f"sdc_{mode}_{corner}.tcl"
    lines = [f"set ::view({key}) {{{value}}}" for key, value in settings.items()]
    lines.append(f"source {PROJECT_DIR / 'scripts/handoff_sdc_read.tcl'}")
    driver.write_text("\n".join(lines) + "\n")
    command = ["sta", "-no_splash", "-no_init", "-threads", str(args.threads), "-exit", str(driver)]
    text = run(checker, item, command, work / f"sdc_{mode}_{corner}.log", args.timeout)
    if text is None:
        return
    problems += [f"sta: {line}" for line in tool_errors(text)]
    reading = re.search(r"^BEGIN read_sdc$(.*?)^END read_sdc$", text, re.MULTILINE | re.DOTALL)
    if not reading:
        problems.append("the session stopped while it read the SDC")
    else:
        problems += [f"read_sdc: {line.strip()}" for line in reading.group(1).splitlines()
                     if re.search(r"warning|error", line, re.IGNORECASE)]
    if "DONE sdc" not in text:
        problems.append("the session stopped before its last line")

    try:
        clocks_written, worst_written, endpoints_written = read_figures(written)
        clocks_read, worst_read, endpoints_read = read_figures(read_figures_path)
    except (OSError, ValueError) as error:
        checker.fail(item, "; ".join(problems + [f"figures not read: {error}"]))
        return
    for line in sorted(set(clocks_written) ^ set(clocks_read)):
        problems.append(f"{'written' if line in clocks_written else 'read'} only: {line}")
    for side, check in (("max", "setup"), ("min", "hold")):
        slack_written, tns_written, count_written = worst_written[side]
        slack_read, tns_read, count_read = worst_read[side]
        if not same_slack(slack_written, slack_read) or abs(tns_written - tns_read) > SLACK_TOLERANCE \
                or count_written != count_read:
            problems.append(f"{check}: worst {slack_written}, TNS {tns_written:.5f}, {count_written} violations "
                            f"written; worst {slack_read}, TNS {tns_read:.5f}, {count_read} violations read")
    for name in sorted(set(endpoints_written) ^ set(endpoints_read)):
        problems.append(f"endpoint {name} only {'written' if name in endpoints_written else 'read'}")
    differing = [name for name in sorted(set(endpoints_written) & set(endpoints_read))
                 if not all(map(same_slack, endpoints_written[name], endpoints_read[name]))]
    for name in differing[:20]:
        problems.append(f"endpoint {name}: setup and hold {' '.join(endpoints_written[name])} written, "
                        f"{' '.join(endpoints_read[name])} read")
    if len(differing) > 20:
        problems.append(f"{len(differing) - 20} more endpoints differ")

    references = sorted(set(re.findall(r"-reference_pin \[get_pins \{([^}]*)\}\]", sdc.read_text())))
    lines = [f"SDC            {sdc}", f"written from   {source_sdc}, mode {mode}, corner {corner}",
             "case analysis  " + ", ".join(f"{port} {value}" for port, value in held.items()),
             f"figures        {written}", f"read on        {netlist}", f"               {spef}"]
    lines += [f"liberty        {library}" for library in libraries]
    lines += [f"references     {name}" for name in references] or ["references     none"]
    lines += ["", f"{'':<16} {'written':>12} {'read':>12}"]
    for side, check in (("max", "setup"), ("min", "hold")):
        lines.append(f"{'worst ' + check:<16} {worst_written[side][0]:>12} {worst_read[side][0]:>12}")
        lines.append(f"{'TNS ' + check:<16} {worst_written[side][1]:>12.5f} {worst_read[side][1]:>12.5f}")
        lines.append(f"{'violations ' + check:<16} {worst_written[side][2]:>12} {worst_read[side][2]:>12}")
    lines.append(f"{'endpoints':<16} {len(endpoints_written):>12} {len(endpoints_read):>12}")
    lines += ["", "clocks written:"] + clocks_written
    lines += ["", "problems:"] + (problems or ["none"])
    report = write_report(f"sdc_{mode}_{corner}.rpt", lines)
    detail = (f"{len(clocks_read)} clocks, " + ", ".join(f"{port} {value}" for port, value in held.items()) + ", "
              f"{len(references)} reference pins, worst setup {worst_read['max'][0]} and hold "
              f"{worst_read['min'][0]} ns over {len(endpoints_read)} endpoints read alone, against "
              f"{worst_written['max'][0]} and {worst_written['min'][0]} ns written, "
              f"{len(differing)} endpoints differ")
    if problems:
        detail += f"; {len(problems)} problems, first: {problems[0]}"
    checker.check(item, not problems, f"{detail} (report {report})")


# =============================================================================
# GDS in KLayout
# =============================================================================

GDS_SCRIPT = r'''
import re
import sys
import klayout.db as db

gds, properties = sys.argv[1], sys.argv[2]
names = {}
for name, source in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+/\d+)", open(properties).read()):
    names.setdefault(source, name)

layout = db.Layout()
layout.read(gds)
top_cells = layout.top_cells()
print("GDS dbu", layout.dbu)
print("GDS top", " ".join(cell.name for cell in top_cells))
print("GDS cells", layout.cells())
top = top_cells[0]
box = top.dbbox()
print("GDS bbox", box.left, box.bottom, box.right, box.top)
for name in sys.argv[3:]:
    index = layout.cell_by_name(name) if layout.has_cell(name) else None
    if index is None:
        print("GDS cell", name, "absent")
        continue
    cell = layout.cell(index)
    shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
    shapes += cell.child_instances()
    placed = sum(1 for _ in cell.each_parent_inst())
    print("GDS cell", name, "ghost" if cell.is_ghost_cell() else "real", shapes, placed,
          cell.dbbox().width(), cell.dbbox().height())
for info in sorted(layout.layer_infos(), key=lambda info: (info.layer, info.datatype)):
    source = f"{info.layer}/{info.datatype}"
    print("GDS layer", source, names.get(source, "unknown"))
print("GDS done")
'''


def check_gds(lef_size):
    gds = view(f"{MACRO}.gds")
    properties = KLAYOUT_TECH / "sg13g2.lyp"
    if missing("gds", [gds, properties]):
        return
    python = os.environ.get("PYTHON_EXE", "python3")
    script = work / "gds.py"
    script.write_text(GDS_SCRIPT)
    text = run(checker, "gds", [python, str(script), str(gds), str(properties), ENGINE] + list(SRAMS),
               work / "gds.log", 1800)
    if text is None:
        return
    problems = [f"klayout: {line}" for line in tool_errors(text)]
    if "GDS done" not in text:
        problems.append("the session stopped before its last line")
    top = re.search(r"^GDS top (.*)$", text, re.MULTILINE)
    count = re.search(r"^GDS cells (\d+)$", text, re.MULTILINE)
    bbox = re.search(r"^GDS bbox (\S+) (\S+) (\S+) (\S+)$", text, re.MULTILINE)
    cells = {match[0]: match[1:] for match in
             re.findall(r"^GDS cell (\S+) (\S+)(?: (\d+) (\d+) (\S+) (\S+))?$", text, re.MULTILINE)}
    layers = re.findall(r"^GDS layer (\S+) (\S+)$", text, re.MULTILINE)
    if not top or top.group(1).split() != [MACRO]:
        problems.append(f"top cells '{top.group(1) if top else ''}', only {MACRO} expected")
    for name in (ENGINE,) + SRAMS:
        state = cells.get(name)
        if state is None or state[0] == "absent":
            problems.append(f"cell {name} absent")
        elif state[0] == "ghost" or int(state[1] or 0) == 0:
            problems.append(f"cell {name} is an empty reference")
    unknown = [source for source, name in layers if name == "unknown"]
    if unknown:
        problems.append(f"layers without a kit name: {' '.join(unknown)}")
    if not layers:
        problems.append("no layers")
    size = None
    if bbox:
        left, bottom, right, upper = (float(number) for number in bbox.groups())
        size = (right - left, upper - bottom)
        if lef_size is None:
            problems.append("no LEF size to compare with")
        elif abs(size[0] - lef_size[0]) > 0.005 or abs(size[1] - lef_size[1]) > 0.005:
            problems.append(f"bounding box {size[0]:.3f} x {size[1]:.3f} um, LEF {lef_size[0]:.3f} x "
                            f"{lef_size[1]:.3f} um")
    else:
        problems.append("no bounding box")

    lines = [f"GDS {gds}", f"top cell {top.group(1) if top else '-'}",
             f"cells {count.group(1) if count else '-'}",
             f"bounding box {' '.join(bbox.groups()) if bbox else '-'} um",
             f"LEF size {lef_size[0]:.3f} x {lef_size[1]:.3f} um" if lef_size else "LEF size -", "",
             f"{'cell':<34} {'state':<6} {'shapes':>10} {'placed':>6} {'width':>9} {'height':>9}"]
    for name, state in sorted(cells.items()):
        lines.append(f"{name:<34} {state[0]:<6} {state[1] or '-':>10} {state[2] or '-':>6} "
                     f"{state[3] or '-':>9} {state[4] or '-':>9}")
    lines += ["", "layer    name"] + [f"{source:<8} {name}" for source, name in layers]
    lines += ["", "problems:"] + (problems or ["none"])
    report = write_report("gds.rpt", lines)
    detail = (f"top {top.group(1) if top else '-'}, {count.group(1) if count else '-'} cells, "
              f"{ENGINE} and both SRAMs {'with' if not any('cell' in p for p in problems) else 'without'} "
              f"geometry, {len(layers)} layers")
    if size:
        detail += f", {size[0]:.2f} x {size[1]:.2f} um"
    if problems:
        detail += f"; {len(problems)} problems, first: {problems[0]}"
    checker.check("gds", not problems, f"{detail} (report {report})")


lef_size = check_lef()
for corner in args.corners:
    check_liberty(corner)
for mode in args.modes:
    for corner in args.corners:
        check_sdc(mode, corner)
check_gds(lef_size)
checker.finish()
