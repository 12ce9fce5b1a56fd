#!/usr/bin/env python3
# =============================================================================
# strict_antenna.py - antenna ratios that count diodes only from below
# =============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build/own/strict_antenna"
LAYOUTS = [
    ("mspa_engine", ROOT / "build/engine/results/ihp-sg13g2/mspa_engine/eco/6_final.gds"),
    ("mspa_top", ROOT / "build/top/results/ihp-sg13g2/mspa_top/eco/6_final.gds"),
]

# The kit's deck counts a net as protected once any diode joins it on any
# metal, so a diode that only a higher layer reaches hides the ratio of the
# lower ones. The copy below counts a diode at a layer only when the metal
# up to that layer joins it, and drops the rule's relief for protected nets.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]

# Ratios up to 1.1 times the cumulative metal rule may stand in this copy of
# the deck, whose measure counts more metal than the rule's own.
STAND_FACTOR = 1.1

parser = argparse.ArgumentParser(description="Run the strict copy of the kit's antenna deck on each GDS.")
parser.add_argument("--gds", nargs=2, action="append", metavar=("TOP_CELL", "GDS"),
                    help="a layout to check, in place of the engine's and the top's")
parser.add_argument("--threads", type=int, default=4, help="threads of each deck run")
parser.add_argument("--timeout", type=int, default=7200, help="seconds allowed to each deck run")
parser.add_argument("--work", type=Path, default=WORK)
args = parser.parse_args()


def fail(message):
    print(f"FAIL {message}")
    print("strict_antenna: 0 of 1 items passed")
    sys.exit(1)


def strict_deck():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    deck_dir = Path(pdk) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = deck_dir / "antenna.drc"
    if not source.is_file():
        fail(f"the kit's antenna deck {source} does not exist")
    text = source.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"'{old}' occurs {text.count(old)} times in {source}, 1 expected")
        text = text.replace(old, new)
    text, count = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text, flags=re.MULTILINE)
    if count != 1:
        fail(f"the script_dir line occurs {count} times in {source}, 1 expected")
    args.work.mkdir(parents=True, exist_ok=True)
    deck = args.work / "strict.drc"
    deck.write_text(text)
    return deck


def run_deck(deck, top, gds):
    report = args.work / f"{top}.lyrdb"
    log = args.work / f"{top}.log"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}"]
    start = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
        except FileNotFoundError:
            status = "no klayout"
    return report, log, status, time.time() - start


def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            categories[name.strip("'")] = category.findtext("description") or ""
    items = []
    for item in root.find("items") or []:
        values = [value.text or "" for value in item.find("values") or []]
        items.append((item.findtext("category").strip("'"), item.findtext("cell"), values))
    return categories, items


def ratio_of(category, values):
    layer = category.split("_", 1)[1]
    names = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
             "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
    wanted = names.get(layer)
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match and match.group(1) == wanted:
            return float(match.group(2))
    return None


def judge(top, gds, report, log, status, seconds):
    print(f"{top}: {gds}, deck {seconds / 60:.1f} min, log {log}")
    if status != 0:
        print(f"FAIL {top}: the deck stopped ({status})")
        return False
    if not report.is_file():
        print(f"FAIL {top}: the deck wrote no report")
        return False
    try:
        categories, items = read_report(report)
    except ElementTree.ParseError as error:
        print(f"FAIL {top}: report {report} does not parse ({error})")
        return False
    missing = [name for name in ("Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_TopVia2", "Ant.i")
               if name not in categories]
    if missing:
        print(f"FAIL {top}: the report lacks {', '.join(missing)}, so the deck did not end")
        return False

    # One line for each gate, at the first layer over the rule
    gates = {}
    others = []
    for category, cell, values in items:
        polygon = values[0] if values else ""
        if category.startswith("Ant.b_"):
            limit = float(re.search(r"= ([0-9]+(?:\.[0-9]+)?)", categories[category]).group(1))
            ratio = ratio_of(category, values)
            if ratio is None:
                print(f"FAIL {top}: no ratio in an item of {category} ({polygon})")
                return False
            entry = gates.setdefault((cell, polygon), [category, ratio, limit, ratio])
            entry[3] = max(entry[3], ratio)
        else:
            others.append((category, cell, polygon))

    passed = True
    for (cell, polygon), (category, ratio, limit, worst) in sorted(gates.items(), key=lambda entry: -entry[1][3]):
        verdict = "NOTE" if worst <= limit * STAND_FACTOR else "FAIL"
        passed = passed and verdict == "NOTE"
        print(f"{verdict} {top}: gate in {cell} at {polygon}, {category} {ratio:.2f} against {limit:.0f},"
              f" worst {worst:.2f}")
    for category, cell, polygon in others:
        passed = False
        print(f"FAIL {top}: {category} in {cell} at {polygon}")
    print(f"{top}: {len(gates)} gates over the cumulative metal rule, {len(others)} other markers")
    return passed


deck = strict_deck()
layouts = [(top, Path(gds)) for top, gds in args.gds] if args.gds else LAYOUTS
for top, gds in layouts:
    if not gds.is_file():
        fail(f"{top}: {gds} does not exist")

with ThreadPoolExecutor(max_workers=len(layouts)) as pool:
    runs = list(pool.map(lambda layout: run_deck(deck, *layout), layouts))

results = [judge(top, gds, *run) for (top, gds), run in zip(layouts, runs)]
print(f"strict_antenna: {sum(results)} of {len(results)} items passed")
sys.exit(0 if all(results) else 1)
