#!/usr/bin/env python3
# =============================================================================
# four_state.py - Icarus run with control outputs known after reset
# =============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess

from checklib import BUILD_DIR, PROJECT_DIR, Checker, missing_inputs, missing_tools, run

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIB = f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
CELL_MODELS = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v",
               f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v"]
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
SRAM_LIBS = [f"{KIT}/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib" for name in SRAMS]
SRAM_MODELS = ([f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in SRAMS]
               + [f"{KIT}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"])
BENCH = PROJECT_DIR / "tests/own/mspa_four_state_tb.sv"

parser = argparse.ArgumentParser(description="Four-state simulation of the RTL from reset.")
parser.add_argument("--patch", help="apply this patch to a copy of the RTL first")
parser.add_argument("--work", default=str(BUILD_DIR / "four_state"))
parser.add_argument("--timeout", type=int, default=900)
args = parser.parse_args()

checker = Checker("four_state")
work = os.path.abspath(args.work)
os.makedirs(work, exist_ok=True)

design = json.loads((PROJECT_DIR / "design.json").read_text())
sources = [str(PROJECT_DIR / name) for name in design["files"]]
inputs = sources + [str(BENCH), CELL_LIB] + CELL_MODELS + SRAM_LIBS + SRAM_MODELS
if args.patch:
    inputs.append(args.patch)
if missing_tools(checker, ["yosys", "iverilog", "vvp"]) or missing_inputs(checker, inputs):
    checker.finish()

# Patched copy
source_root = PROJECT_DIR
if args.patch:
    source_root = os.path.join(work, "source")
    shutil.rmtree(source_root, ignore_errors=True)
    shutil.copytree(PROJECT_DIR / "rtl", os.path.join(source_root, "rtl"))
    result = subprocess.run(["patch", "-p1", "-d", source_root, "-i", os.path.abspath(args.patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        checker.fail("patch", f"{args.patch} does not apply: {result.stdout.strip()}")
        checker.finish()
    sources = [os.path.join(source_root, name) for name in design["files"]]

# Elaboration
# Icarus cannot read the parameter arrays of the table package, so the RTL is
# elaborated by Yosys and written back as plain Verilog. Only processes are
# converted, so registers stay registers and start at X in Icarus.
elaborated = os.path.join(work, "mspa_top_rtl.v")
script = os.path.join(work, "elaborate.ys")
with open(script, "w") as out:
    out.write(f"read_liberty -lib {CELL_LIB}\n")
    for lib in SRAM_LIBS:
        out.write(f"read_liberty -lib {lib}\n")
    out.write(f"read_slang --top mspa_top --keep-hierarchy {' '.join(sources)}\n")
    out.write("hierarchy -top mspa_top\n")
    out.write("proc\n")
    out.write("chformal -remove\n")
    out.write("bwmuxmap\n")
    out.write("opt_clean\n")
    out.write(f"write_verilog -noattr {elaborated}\n")

os.environ["TMPDIR"] = "/tmp"
if run(checker, "elaborate", ["yosys", "-q", "-s", script],
       os.path.join(work, "yosys.log"), args.timeout, cwd=PROJECT_DIR) is None:
    checker.finish()

# Simulation
image = os.path.join(work, "four_state.vvp")
compile_command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "mspa_four_state_tb", "-o", image,
                    str(BENCH), elaborated] + CELL_MODELS + SRAM_MODELS)
if run(checker, "compile", compile_command, os.path.join(work, "iverilog.log"), args.timeout) is None:
    checker.finish()

text = run(checker, "simulate", ["vvp", "-n", image], os.path.join(work, "vvp.log"), args.timeout)
if text is None:
    checker.finish()

for line in text.splitlines():
    if line.startswith("note:"):
        print(f"  {line}")
    match = re.match(r"(PASS|FAIL) four-state (.+?): (.*)", line)
    if match:
        checker.check(match.group(2), match.group(1) == "PASS", match.group(3))
if not re.search(r"^four-state done", text, re.MULTILINE):
    checker.fail("simulate", "the testbench stopped before its summary")

checker.finish()
