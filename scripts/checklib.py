# =============================================================================
# checklib.py - verdict lines shared by the own checks
# =============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
BUILD_DIR = PROJECT_DIR / "build" / "own"
ENGINE_RESULTS = PROJECT_DIR / "build/engine/results/ihp-sg13g2/mspa_engine/eco"
TOP_RESULTS = PROJECT_DIR / "build/top/results/ihp-sg13g2/mspa_top/eco"

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
SRAMS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
KIT_LIBERTY = ([str(KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
               + [str(KIT / f"sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS])


class Checker:
    def __init__(self, check):
        self.check_name = check
        self.passed = 0
        self.failed = 0

    def check(self, item, passed, detail):
        verdict = "PASS" if passed else "FAIL"
        print(f"{verdict} {self.check_name} {item}: {detail}", flush=True)
        if passed:
            self.passed += 1
        else:
            self.failed += 1
        return passed

    def fail(self, item, detail):
        return self.check(item, False, detail)

    def finish(self):
        # A check that judged nothing has not run, so it fails.
        if self.passed + self.failed == 0:
            self.fail("run", "no item was judged")
        total = self.passed + self.failed
        print(f"{self.check_name}: {self.passed} of {total} items passed", flush=True)
        sys.exit(1 if self.failed else 0)


def missing_inputs(checker, paths):
    missing = [Path(path) for path in paths if not Path(path).is_file()]
    for path in missing:
        checker.fail("inputs", f"missing {path}")
    return bool(missing)


def missing_tools(checker, tools):
    missing = [tool for tool in tools if shutil.which(tool) is None]
    for tool in missing:
        checker.fail("tools", f"{tool} is not installed")
    return bool(missing)


def run(checker, item, command, log, timeout, cwd=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        checker.fail(item, f"{command[0]} ran past {timeout} s (log {log})")
        return None
    text = log.read_text(errors="replace")
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        checker.fail(item, f"{command[0]} exited with {result.returncode} (log {log}): {tail}")
        return None
    return text


# =============================================================================
# Liberty cells
# =============================================================================

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>[\w.]+)\s*\(\s*(?P<args>[^)]*?)\s*\)\s*\{
  | (?P<simple>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;
  | (?P<close>\})
""", re.VERBOSE)


class LibertyCell:
    def __init__(self, name):
        self.name = name
        self.kind = "logic"
        self.directions = {}
        self.clock_pins = set()
        self.scan_in = set()
        self.scan_enable = set()
        self.async_pins = set()
        self.functions = {}
        self.clock_gate = False

    @property
    def sequential(self):
        return self.kind != "logic"

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def follower(self):
        # (input pin, 1 if inverting) for a buffer or an inverter, else None
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.functions.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], 0
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], 1
        return None


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL).replace("\\\n", " ")
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group("open"):
                group = match.group("open")
                name = match.group("args").strip('"')
                stack.append((group, name))
                if group == "cell":
                    cells[name] = LibertyCell(name)
                continue
            if match.group("close"):
                if stack:
                    stack.pop()
                continue
            cell_groups = [index for index, (group, _) in enumerate(stack) if group == "cell"]
            if not cell_groups or any(group == "test_cell" for group, _ in stack):
                continue
            cell = cells[stack[cell_groups[-1]][1]]
            group, name = stack[-1]
            attribute = match.group("simple")
            value = match.group("value").strip().strip('"').strip()
            if group in ("ff", "ff_bank"):
                cell.kind = "ff"
            elif group in ("latch", "latch_bank"):
                cell.kind = "latch"
            elif group == "memory":
                cell.kind = "memory"
            elif group == "statetable" and cell.kind == "logic":
                cell.kind = "latch"
            if group == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            if group in ("ff", "latch") and attribute in ("clear", "preset"):
                cell.async_pins.update(re.findall(r"[A-Za-z_]\w*", value))
            if group in ("pin", "bus"):
                pin = re.sub(r"\[.*\]$", "", name)
                if attribute == "direction":
                    cell.directions.setdefault(pin, value)
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif attribute == "nextstate_type" and value == "scan_in":
                    cell.scan_in.add(pin)
                elif attribute == "nextstate_type" and value == "scan_enable":
                    cell.scan_enable.add(pin)
                elif attribute == "function":
                    cell.functions[pin] = value
    for cell in cells.values():
        if cell.clock_gate:
            cell.kind = "clock_gate"
        elif cell.clock_pins and cell.kind == "logic":
            cell.kind = "latch"
    return cells


# =============================================================================
# Netlists
# =============================================================================

class Module:
    def __init__(self, name, data):
        self.name = name
        self.ports = {port: (value["direction"], value["bits"])
                      for port, value in data["ports"].items()}
        self.offsets = {port: value.get("offset", 0) for port, value in data["ports"].items()}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for port, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if direction == "input":
                    self.drivers[bit] = (None, port, index)
                else:
                    self.loads.setdefault(bit, []).append((None, port, index))
        for cell_name, cell in data["cells"].items():
            directions = cell.get("port_directions", {})
            self.cells[cell_name] = (cell["type"], cell["connections"])
            for port, bits in cell["connections"].items():
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (cell_name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((cell_name, port, index))

    def cell_type(self, name):
        return self.cells[name][0]

    def pins(self, name, port):
        return self.cells[name][1].get(port, [])


def read_netlists(checker, netlists, liberty_paths, work, top, timeout=600):
    work = Path(work)
    work.mkdir(parents=True, exist_ok=True)
    script = work / "netlists.ys"
    output = work / "netlists.json"
    lines = [f"read_liberty -lib {path}" for path in liberty_paths]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [f"hierarchy -top {top}", f"write_json {output}"]
    script.write_text("\n".join(lines) + "\n")
    os.environ["TMPDIR"] = "/tmp"
    if run(checker, "netlists", ["yosys", "-q", "-s", str(script)], work / "netlists.log", timeout) is None:
        return None
    data = json.loads(output.read_text())
    return {name: Module(name, module) for name, module in data["modules"].items()
            if not module.get("attributes", {}).get("blackbox")}
