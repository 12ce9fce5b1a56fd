#!/usr/bin/env python3
# =============================================================================
# read_latency.py - register stages of the delay-buffer read
# =============================================================================

import argparse
import heapq

from checklib import (BUILD_DIR, ENGINE_RESULTS, KIT_LIBERTY, TOP_RESULTS, Checker, missing_inputs,
                      missing_tools, read_liberty, read_netlists)

ENGINES = 4
REQUEST_PORTS = ("xbar_req_valid", "xbar_req_antenna", "xbar_req_word")
RESPONSE_PORT = "xbar_rsp_data"

parser = argparse.ArgumentParser(description="Count the register stages from an engine's request "
                                             "register to its window register.")
parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.v"), help="top netlist")
parser.add_argument("--engine", default=str(ENGINE_RESULTS / "6_final.v"), help="engine netlist")
parser.add_argument("--limit", type=int, default=7, help="largest number of core cycles")
parser.add_argument("--window", default="u_reader.g_win_ant", help="name part of the window flops")
parser.add_argument("--work", default=str(BUILD_DIR / "read_latency"))
args = parser.parse_args()

checker = Checker("read_latency")
if missing_tools(checker, ["yosys"]) or missing_inputs(checker, [args.top, args.engine] + KIT_LIBERTY):
    checker.finish()

cells = read_liberty(KIT_LIBERTY)
modules = read_netlists(checker, [args.engine, args.top], KIT_LIBERTY, args.work, "mspa_top")
if modules is None:
    checker.finish()
if "mspa_top" not in modules or "mspa_engine" not in modules:
    checker.fail("netlists", f"found modules {sorted(modules)}, need mspa_top and mspa_engine")
    checker.finish()
top = modules["mspa_top"]
engine = modules["mspa_engine"]


def traversable_pin(cell, port):
    return not (port in cell.clock_pins or port in cell.scan_in or port in cell.scan_enable
                or port in cell.async_pins)


def stages(module, sources, stop_type=None):
    # The state is (bit, through_sram). Crossing a flop or an SRAM costs one
    # stage and a combinational cell none. Loads on a cell of stop_type are
    # collected instead of followed.
    distance = {}
    previous = {}
    stops = {}
    queue = []
    for state, start in sources.items():
        distance[state] = start
        heapq.heappush(queue, (start, state))
    while queue:
        here, state = heapq.heappop(queue)
        if here > distance.get(state, here):
            continue
        bit, through_sram = state
        for cell_name, port, index in module.loads.get(bit, []):
            if cell_name is None:
                continue
            cell_type = module.cell_type(cell_name)
            if cell_type == stop_type:
                key = (cell_name, port, index, through_sram)
                if here < stops.get(key, (here + 1,))[0]:
                    stops[key] = (here, state)
                continue
            cell = cells.get(cell_type)
            if cell is None:
                checker.fail("cells", f"{cell_name} is a {cell_type}, which no Liberty file describes")
                continue
            if cell.sequential and not traversable_pin(cell, port):
                continue
            cost = 1 if cell.sequential else 0
            after_sram = through_sram or cell.kind == "memory"
            for output in cell.outputs():
                for next_bit in module.pins(cell_name, output):
                    if isinstance(next_bit, str):
                        continue
                    next_state = (next_bit, after_sram)
                    if here + cost < distance.get(next_state, here + cost + 1):
                        distance[next_state] = here + cost
                        previous[next_state] = (state, cell_name if cost else None)
                        heapq.heappush(queue, (here + cost, next_state))
    return distance, previous, stops


def register_path(previous, state):
    names = []
    while state in previous:
        state, register = previous[state]
        if register:
            names.append(register)
    return list(reversed(names))


# =============================================================================
# Request registers inside the engine
# =============================================================================

# Every request output must leave the engine straight from a flop, because the
# count starts at that flop.
unregistered = []
for port in REQUEST_PORTS:
    direction, bits = engine.ports.get(port, (None, []))
    if not bits:
        unregistered.append(f"{port} missing")
    for index, bit in enumerate(bits):
        driver = engine.drivers.get(bit)
        while driver and driver[0] is not None:
            cell = cells.get(engine.cell_type(driver[0]))
            follower = cell.follower() if cell else None
            if cell is None or cell.sequential or follower is None:
                break
            driver = engine.drivers.get(engine.pins(driver[0], follower[0])[0])
        cell = cells.get(engine.cell_type(driver[0])) if driver and driver[0] else None
        if cell is None or cell.kind != "ff":
            unregistered.append(f"{port}[{index}]")
checker.check("request registers", not unregistered,
              f"all {len(REQUEST_PORTS)} request ports leave the engine from flops"
              if not unregistered else "not from a flop: " + ", ".join(unregistered[:6]))

window_flops = [name for name in engine.cells if args.window in name
                and cells.get(engine.cell_type(name)) and cells[engine.cell_type(name)].kind == "ff"]
if not checker.check("window registers", bool(window_flops),
                     f"{len(window_flops)} flops named *{args.window}*"):
    checker.finish()

# =============================================================================
# Each engine copy
# =============================================================================

for copy in range(ENGINES):
    instance = f"u_engine{copy}"
    if instance not in top.cells:
        checker.fail(instance, "no such instance in the top netlist")
        continue

    # Top: request pins to this engine's response pins, through an SRAM
    sources = {}
    for port in REQUEST_PORTS:
        for bit in top.pins(instance, port):
            if not isinstance(bit, str):
                sources[(bit, False)] = 0
    _, top_previous, stops = stages(top, sources, stop_type="mspa_engine")
    arrivals = {}
    for (cell_name, port, index, through_sram), (count, state) in stops.items():
        if cell_name == instance and port == RESPONSE_PORT and through_sram:
            arrivals[index] = (count, state)
    response_bits = engine.ports.get(RESPONSE_PORT, (None, []))[1]
    if len(arrivals) != len(response_bits):
        checker.fail(instance, f"{len(arrivals)} of {len(response_bits)} {RESPONSE_PORT} pins "
                               "are reached from the request through an SRAM")
        continue

    # Engine: response pins to the window flops
    engine_sources = {(response_bits[index], True): count for index, (count, _) in arrivals.items()}
    engine_distance, engine_previous, _ = stages(engine, engine_sources)
    worst = None
    unreached = 0
    for name in window_flops:
        data = engine.pins(name, "D")
        reached = [engine_distance[(data[0], True)] + 1] if data and (data[0], True) in engine_distance else []
        if not reached:
            unreached += 1
            continue
        if worst is None or reached[0] > worst[0]:
            worst = (reached[0], name, (data[0], True))
    if unreached or worst is None:
        checker.fail(instance, f"{unreached} of {len(window_flops)} window flops are not reached "
                               f"from {RESPONSE_PORT}")
        continue

    # Path of the slowest window flop, for the record
    count, window_name, window_state = worst
    inside = register_path(engine_previous, window_state)
    entry_bit = window_state
    while entry_bit in engine_previous:
        entry_bit = engine_previous[entry_bit][0]
    index = response_bits.index(entry_bit[0])
    outside = register_path(top_previous, arrivals[index][1])
    path = " > ".join([f"{instance} request"] + outside
                      + [f"{instance}/{name}" for name in inside + [window_name]])
    checker.check(instance, count <= args.limit,
                  f"{count} core cycles from the request register to the window register "
                  f"(limit {args.limit}): {path}")

checker.finish()
