#!/usr/bin/env python3
# =============================================================================
# filter_cones.py - engine filter F1 cones against the filter arithmetic
# =============================================================================

import argparse
import json
import re
import sys
import time
from pathlib import Path

import numpy as np

from checklib import (BUILD_DIR, ENGINE_RESULTS, KIT_LIBERTY, PROJECT_DIR, SRAMS, Checker,
                      missing_inputs, missing_tools, read_liberty, read_netlists)

PATHS = 2
ROWS = 64
SAMPLES = 1 << 16
TABLE_SCRIPT = PROJECT_DIR / "model/mspa_tables.py"
TABLE_PACKAGE = PROJECT_DIR / "rtl/mspa_tables_pkg.sv"

parser = argparse.ArgumentParser(description="Evaluate the netlist cones of the filter registers fi_q and "
                                             "fq_q for every coefficient row and sample nibble value.")
parser.add_argument("--engine", default=str(ENGINE_RESULTS / "6_final.v"), help="engine netlist")
parser.add_argument("--liberty", default="/opt/orfs/flow/platforms/ihp-sg13g2/lib/"
                                         "sg13g2_stdcell_slow_1p08V_125C.lib", help="cell Liberty")
parser.add_argument("--work", default=str(BUILD_DIR / "filter_cones"))
args = parser.parse_args()

checker = Checker("filter_cones")
# The SRAM Liberty only lets Yosys link the model table, which no cone reaches.
sram_liberty = KIT_LIBERTY[1:]
if (missing_tools(checker, ["yosys"])
        or missing_inputs(checker, [args.engine, args.liberty, TABLE_SCRIPT, TABLE_PACKAGE] + sram_liberty)):
    checker.finish()

# =============================================================================
# Coefficient table
# =============================================================================

# The RTL package is written by model/mspa_tables.py, so the table is taken
# from the script and the package must still match what it writes.
sys.path.insert(0, str(TABLE_SCRIPT.parent))
from mspa_tables import filter_table, package_text  # noqa: E402

if TABLE_PACKAGE.read_text() != package_text():
    checker.fail("table", f"{TABLE_PACKAGE} is not what {TABLE_SCRIPT} writes")
    checker.finish()
table = [[coefficient & 0x3FF for coefficient in row] for row in filter_table()]
if len(table) != ROWS or any(len(row) != 4 for row in table):
    checker.fail("table", f"FILTER_COEF has {len(table)} rows, {ROWS} of 4 taps expected")
    checker.finish()


def column(tap, bit):
    return tuple((row[tap] >> bit) & 1 for row in table)

# =============================================================================
# Netlist and cells
# =============================================================================

cells = read_liberty([args.liberty])
modules = read_netlists(checker, [args.engine], [args.liberty] + sram_liberty, args.work, "mspa_engine")
if modules is None:
    checker.finish()
if "mspa_engine" not in modules:
    checker.fail("netlists", f"found modules {sorted(modules)}, need mspa_engine")
    checker.finish()
engine = modules["mspa_engine"]
unknown = [f"{name} ({cell_type})" for name, (cell_type, _) in engine.cells.items()
           if cell_type not in cells and cell_type not in SRAMS]
if unknown:
    more = f" and {len(unknown) - 3} more" if len(unknown) > 3 else ""
    checker.fail("cells", f"no Liberty describes {', '.join(unknown[:3])}{more}")
netnames = json.loads((Path(args.work) / "netlists.json").read_text())["modules"]["mspa_engine"]["netnames"]
bit_names = {}
for name, net in netnames.items():
    if ".u_filter." in name:
        for bit in net["bits"]:
            bit_names.setdefault(bit, set()).add(name)


class Problem(Exception):
    pass


def translate(function, pins):
    # Liberty binds ! and ' first, then ^, then * & and a space, then + |
    tokens = re.findall(r"\w+|\S", function)
    position = 0
    used = set()

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        if position == len(tokens):
            raise ValueError("ends early")
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return f"(~{unary()})"
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError("unbalanced")
        elif token in pins:
            value = token
            used.add(token)
        elif token in ("0", "1"):
            value = ("ZERO", "ONE")[int(token)]
        else:
            raise ValueError(f"token {token}")
        while peek() == "'":
            take()
            value = f"(~{value})"
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value = f"({value}^{unary()})"
        return value

    def conjunction():
        value = exclusive()
        while peek() in ("*", "&", "!", "(") or re.fullmatch(r"\w+", peek() or ""):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{exclusive()})"
        return value

    def disjunction():
        value = conjunction()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{conjunction()})"
        return value

    result = disjunction()
    if peek() is not None:
        raise ValueError(f"token {peek()}")
    return result, used


def driver_cell(bit):
    driver = engine.drivers.get(bit)
    if driver is None:
        raise Problem(f"net {sorted(bit_names.get(bit, {bit}))[0]} has no driver")
    cell_name, port, _ = driver
    if cell_name is None:
        raise Problem(f"fans in from the input port {port}")
    cell_type = engine.cell_type(cell_name)
    if cell_type not in cells:
        raise Problem(f"{cell_name} is a {cell_type}, which {args.liberty} does not describe")
    return cell_name, port, cells[cell_type]


def data_pin(cell_name):
    cell = cells.get(engine.cell_type(cell_name))
    if cell is None or cell.kind != "ff":
        raise Problem(f"{cell_name} is not a flip-flop of the Liberty")
    pins = [pin for pin in cell.inputs() if pin not in cell.clock_pins | cell.async_pins
            | cell.scan_in | cell.scan_enable]
    if len(pins) != 1 or not engine.pins(cell_name, pins[0]):
        raise Problem(f"{cell_name} has connected data pins {pins}, one expected")
    return engine.pins(cell_name, pins[0])[0]


def cone(targets):
    # Gates in evaluation order, and the flip-flops the cone starts from
    gates = []
    flops = {}
    done = set()
    open_bits = set()
    stack = [(bit, False) for bit in targets]
    while stack:
        bit, expanded = stack.pop()
        if expanded:
            gates.append(expanded)
            open_bits.discard(bit)
            done.add(bit)
            continue
        if bit in done or bit in ("0", "1"):
            continue
        if bit in open_bits:
            raise Problem(f"combinational loop at {sorted(bit_names.get(bit, {bit}))[0]}")
        if isinstance(bit, str):
            raise Problem(f"a cone input is tied to {bit}")
        cell_name, port, cell = driver_cell(bit)
        function = re.sub(r"\s", "", cell.functions.get(port, ""))
        if cell.sequential:
            if cell.kind != "ff" or function not in ("IQ", "IQN"):
                raise Problem(f"fans in from {cell_name} pin {port} ({cell.name})")
            flops[bit] = (cell_name, function == "IQN")
            done.add(bit)
            continue
        try:
            code, pins = translate(cell.functions.get(port, ""), cell.inputs())
        except ValueError as error:
            raise Problem(f"{cell.name} pin {port} has an unknown function "
                          f"'{cell.functions.get(port, '')}' ({error})")
        inputs = {pin: engine.pins(cell_name, pin)[0] for pin in pins}
        open_bits.add(bit)
        stack.append((bit, (bit, compile(code, cell.name, "eval"), inputs)))
        stack += [(input_bit, False) for input_bit in inputs.values() if input_bit not in done]
    return gates, flops


# =============================================================================
# Stimulus and reference
# =============================================================================

# The four I nibbles and the four Q nibbles both take every 16-bit value,
# because the fi_q cone is held to I bits of x_q and the fq_q cone to Q bits.
samples = np.arange(SAMPLES, dtype=np.int64)
x = np.zeros(SAMPLES, dtype=np.int64)
for tap in range(4):
    nibble = (samples >> (4 * (3 - tap))) & 15
    x |= (nibble << (8 * (3 - tap) + 4)) | (nibble << (8 * (3 - tap)))
x_bits = [np.packbits((x >> index) & 1) for index in range(32)]
ZERO = np.zeros(SAMPLES // 8, dtype=np.uint8)
ONE = ~ZERO


def evaluate(gates, values):
    for bit, code, inputs in gates:
        pins = {pin: values[input_bit] for pin, input_bit in inputs.items()}
        values[bit] = eval(code, {"ZERO": ZERO, "ONE": ONE}, pins)


def signed(value, width):
    return value - ((value >> (width - 1)) & 1) * (1 << width)


def filter_outputs(row):
    # acc = 8 + sum of h_q[j] * xi[j], register bits 12:4 of it
    acc_i = 8
    acc_q = 8
    for tap in range(4):
        h = signed(row[tap], 10)
        acc_i = acc_i + h * signed((x >> (8 * (3 - tap) + 4)) & 15, 4)
        acc_q = acc_q + h * signed((x >> (8 * (3 - tap))) & 15, 4)
    return {"fi_q": (acc_i >> 4) & 0x1FF, "fq_q": (acc_q >> 4) & 0x1FF}

# =============================================================================
# Paths
# =============================================================================


def check_path(path):
    prefix = f"g_path[{path}].u_filter."
    x_name = re.compile(re.escape(prefix) + r"x_q\[(\d+)\]")
    h_name = re.compile(re.escape(prefix) + r"h_q\[(\d+)\]\[(\d+)\]")
    start = time.time()

    # fi_q and fq_q flip-flops, beside their tie cells of the same name
    registers = {"fi_q": {}, "fq_q": {}}
    for cell_name, (cell_type, _) in engine.cells.items():
        match = re.fullmatch(re.escape(prefix) + r"(f[iq]_q)\[(\d+)\]", cell_name.split("$")[0])
        if match and cell_type in cells and cells[cell_type].kind == "ff":
            registers[match[1]].setdefault(int(match[2]), []).append(cell_name)
    for register, flops in registers.items():
        if sorted(flops) != list(range(9)) or any(len(names) != 1 for names in flops.values()):
            raise Problem(f"{prefix}{register} has flip-flops {sorted(flops.values())}, "
                          "one for each bit 0 to 8 expected")

    # Cones and their flip-flops
    cones = {}
    x_flops = {}
    h_flops = {}
    for register in ("fi_q", "fq_q"):
        targets = [data_pin(registers[register][index][0]) for index in range(9)]
        gates, flops = cone(targets)
        cones[register] = (targets, gates)
        for bit, (cell_name, inverted) in flops.items():
            base = cell_name.split("$")[0]
            names = {base} | bit_names.get(bit, set())
            x_indices = {int(match[1]) for match in map(x_name.fullmatch, names) if match}
            h_indices = {(int(match[1]), int(match[2])) for match in map(h_name.fullmatch, names) if match}
            if x_name.fullmatch(base) and len(x_indices) == 1 and not h_indices:
                index = x_indices.pop()
                if (index % 8 >= 4) != (register == "fi_q"):
                    raise Problem(f"{register} fans in from {base}, a bit of the other nibbles")
                x_flops[bit] = (index, inverted)
            elif h_name.fullmatch(base) and h_indices and not x_indices:
                if any(tap > 3 or index > 9 for tap, index in h_indices):
                    raise Problem(f"{cell_name} is named for {sorted(h_indices)}, beyond h_q[3:0][9:0]")
                columns = {column(tap, index) for tap, index in h_indices}
                if len(columns) != 1:
                    raise Problem(f"{cell_name} holds h_q bits {sorted(h_indices)}, "
                                  "which differ in the table")
                h_flops[bit] = (columns.pop(), inverted)
            else:
                raise Problem(f"{register} fans in from {cell_name} ({sorted(names)})")

    # Every row and sample
    values = {"0": ZERO, "1": ONE}
    for bit, (index, inverted) in x_flops.items():
        values[bit] = ~x_bits[index] if inverted else x_bits[index]
    gate_count = len({gate[0] for _, gates in cones.values() for gate in gates})
    for row_index, row in enumerate(table):
        for bit, (row_bits, inverted) in h_flops.items():
            values[bit] = ONE if row_bits[row_index] ^ inverted else ZERO
        expected = filter_outputs(row)
        for register, (targets, gates) in cones.items():
            evaluate(gates, values)
            for index, bit in enumerate(targets):
                got = np.unpackbits(values[bit])
                wrong = np.flatnonzero(got != (expected[register] >> index) & 1)
                if wrong.size:
                    sample = int(x[wrong[0]])
                    raise Problem(f"{register}[{index}] differs from the RTL in row {row_index} for "
                                  f"{wrong.size} of {SAMPLES} samples, first x_q = 0x{sample:08x}")
    return (f"fi_q and fq_q equal the RTL on {ROWS} rows x {SAMPLES} nibble values, "
            f"{gate_count} gates from {len(x_flops)} x_q and {len(h_flops)} h_q flip-flops "
            f"({time.time() - start:.1f} s)")


for path in range(PATHS):
    try:
        checker.check(f"path {path}", True, check_path(path))
    except Problem as error:
        checker.fail(f"path {path}", str(error))

checker.finish()
