#!/usr/bin/env python3
# =============================================================================
# scan_flush.py - shift simulation through every scan chain
# =============================================================================

import argparse
import re
from pathlib import Path

from checklib import (BUILD_DIR, ENGINE_RESULTS, KIT, KIT_LIBERTY, SRAMS, TOP_RESULTS, Checker,
                      missing_inputs, missing_tools, read_liberty, read_netlists, run)

CELL_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v"
UDP_MODELS = KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"
SRAM_MODELS = ([KIT / f"sg13g2_sram/verilog/{name}.v" for name in SRAMS]
               + [KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"])
PATTERN = "1101001110001011"
SHIFT_PERIOD_NS = 40.0

parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of both levels.")
parser.add_argument("--engine", default=str(ENGINE_RESULTS / "6_final.v"), help="engine netlist")
parser.add_argument("--top", default=str(TOP_RESULTS / "6_final.v"), help="top netlist")
parser.add_argument("--levels", nargs="+", default=["engine", "top"], choices=["engine", "top"])
parser.add_argument("--work", default=str(BUILD_DIR / "scan_flush"))
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

checker = Checker("scan_flush")
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)

netlists = [args.engine] + ([args.top] if "top" in args.levels else [])
models = [CELL_MODELS, UDP_MODELS] + SRAM_MODELS
if (missing_tools(checker, ["yosys", "iverilog", "vvp"])
        or missing_inputs(checker, netlists + KIT_LIBERTY + [str(path) for path in models])):
    checker.finish()

cells = read_liberty(KIT_LIBERTY)
modules = read_netlists(checker, netlists, KIT_LIBERTY, work,
                        "mspa_top" if "top" in args.levels else "mspa_engine")
if modules is None:
    checker.finish()

# =============================================================================
# Chains in the netlist
# =============================================================================

def data_inputs(cell):
    return [pin for pin in cell.inputs() if pin not in cell.clock_pins and pin not in cell.async_pins
            and pin not in cell.scan_in and pin not in cell.scan_enable]


def chain_loads(module, bits, blocks):
    # Chain elements fed from bits through buffers and inverters
    found = []
    pending = [(bit, 0) for bit in bits]
    seen = set()
    while pending:
        bit, inverted = pending.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for cell_name, port, index in module.loads.get(bit, []):
            if cell_name is None:
                if port.startswith("scan_out"):
                    found.append(("port", (port, index), inverted))
                continue
            cell_type = module.cell_type(cell_name)
            if cell_type in blocks:
                if (port, index) in blocks[cell_type]:
                    found.append(("block", (cell_name, port, index), inverted))
                elif port.startswith("scan_in"):
                    found.append(("dead", (cell_name, port, index), inverted))
                continue
            cell = cells.get(cell_type)
            if cell is None:
                continue
            if port in cell.scan_in:
                found.append(("flop", cell_name, inverted))
            elif cell.follower() and cell.follower()[0] == port:
                for next_bit in module.pins(cell_name, cell.outputs()[0]):
                    pending.append((next_bit, inverted ^ cell.follower()[1]))
            elif cell.kind == "latch" and port in data_inputs(cell):
                found.append(("latch", cell_name, inverted))
    return found


def cell_outputs(module, cell_name):
    cell = cells[module.cell_type(cell_name)]
    outputs = []
    for pin in cell.outputs():
        inverted = 1 if re.sub(r"[\s()]", "", cell.functions.get(pin, "")).startswith(("!", "IQN")) else 0
        outputs += [(bit, inverted) for bit in module.pins(cell_name, pin) if not isinstance(bit, str)]
    return outputs


def trace_chains(module, blocks):
    chains = {}
    on_chain = set()
    inputs = sorted((port, index) for port, (direction, bits) in module.ports.items()
                    if direction == "input" and port.startswith("scan_in") for index in range(len(bits)))
    for port, index in inputs:
        name = f"{port}[{index + module.offsets[port]}]"
        bits = [(module.ports[port][1][index], 0)]
        length = 0
        inverted = 0
        visited = set()
        fault = None
        end = None
        while end is None and fault is None:
            found = []
            for bit, bit_inverted in bits:
                found += [(kind, item, bit_inverted ^ flip) for kind, item, flip in chain_loads(module, [bit], blocks)]
            where = f"after {length} flops"
            if len(found) != 1:
                fault = f"{len(found)} chain loads {where}" + (
                    f" ({', '.join(str(item) for _, item, _ in found[:3])})" if found else ", the chain is broken")
                break
            kind, item, flip = found[0]
            inverted ^= flip
            if kind == "dead":
                fault = f"reaches {item[0]} {item[1]}[{item[2]}] {where}, and that block's own chain is broken"
                break
            if kind == "port":
                end = (item[0], item[1])
            elif kind == "block":
                cell_name, block_port, block_index = item
                out_port, out_index, block_length, block_inverted = blocks[module.cell_type(cell_name)][(block_port, block_index)]
                length += block_length
                inverted ^= block_inverted
                bits = [(bit, 0) for bit in [module.pins(cell_name, out_port)[out_index]]]
            else:
                if item in visited:
                    fault = f"loop at {item}"
                    break
                visited.add(item)
                if kind == "flop":
                    length += 1
                    on_chain.add(item)
                bits = cell_outputs(module, item)
        chains[name] = {"input": (port, index), "end": end, "length": length, "inverted": inverted, "fault": fault}
    scan_flops = [name for name, (cell_type, _) in module.cells.items()
                  if cell_type in cells and cells[cell_type].scan_in and cells[cell_type].kind == "ff"]
    return chains, on_chain, scan_flops


def report_trace(level, module, chains, on_chain, scan_flops):
    checker.check(f"{level} chains", bool(chains), f"{len(chains)} scan inputs")
    for name, chain in chains.items():
        if chain["fault"]:
            checker.fail(f"{level} {name} trace", chain["fault"])
        else:
            out_port, out_index = chain["end"]
            checker.check(f"{level} {name} trace", chain["length"] > 0,
                          f"{chain['length']} flops to {out_port}[{out_index + module.offsets[out_port]}]"
                          + (", inverted" if chain["inverted"] else ""))
    left = [name for name in scan_flops if name not in on_chain]
    checker.check(f"{level} scan flops on a chain", not left,
                  f"{len(scan_flops) - len(left)} of {len(scan_flops)}"
                  + (f" (not: {', '.join(left[:3])})" if left else ""))

# =============================================================================
# Shift simulation
# =============================================================================

# Zero-delay kit models can lose bits where a clock buffer puts a flop a delta
# behind its neighbour in Icarus, so a copy of the models gives every flop and
# latch output 0.1 ns.
delayed_models = work / "sg13g2_stdcell_delayed_q.v"
text = CELL_MODELS.read_text()
text = re.sub(r"\bbuf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
delayed_models.write_text(text)


def input_value(port):
    if port == "core_clk":
        return "clock"
    if port in ("test_mode", "scan_en") or port.endswith("rst_n"):
        return "1'b1"
    return "'0"


def simulate(level, module, chains):
    traced = {name: chain for name, chain in chains.items() if chain["end"]}
    if not traced:
        checker.fail(f"{level} shift", "no traced chain to simulate")
        return
    longest = max(chain["length"] for chain in traced.values())
    flush_cycles = longest + 16
    shift_cycles = longest + len(PATTERN) + 16
    scan_inputs = [chain["input"] for chain in chains.values()]
    scan_outputs = sorted((port, index) for port, (direction, bits) in module.ports.items()
                          if direction == "output" and port.startswith("scan_out") for index in range(len(bits)))

    # Every chain takes the same pattern, then zeros
    stimulus = work / f"{level}_stimulus.txt"
    with open(stimulus, "w") as out:
        for cycle in range(shift_cycles):
            bit = PATTERN[cycle] if cycle < len(PATTERN) else "0"
            out.write(bit * len(scan_inputs) + "\n")

    lines = ["`timescale 1ns/1ps", "", f"module {level}_scan_flush_tb;", "",
             "  reg clock = 1'b0;", f"  always #{SHIFT_PERIOD_NS / 2} clock = ~clock;", ""]
    connections = []
    for port, (direction, bits) in module.ports.items():
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 else ""
        if direction == "input" and not port.startswith("scan_in"):
            lines.append(f"  wire {width}{port} = {input_value(port)};")
        elif direction == "input":
            lines.append(f"  reg {width}{port} = '0;")
        else:
            lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines += ["", f"  {module.name} dut ({', '.join(connections)});", "",
              f"  reg [{len(scan_inputs) - 1}:0] stimulus [0:{shift_cycles - 1}];",
              "  integer cycle;", "  integer file;", "",
              "  initial begin",
              f'    $readmemb("{stimulus}", stimulus);',
              f'    file = $fopen("{work / (level + "_shift.txt")}", "w");',
              f"    for (cycle = 0; cycle < {flush_cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);"]
    observed = ", ".join(f"{port}[{index + module.offsets[port]}]" if len(module.ports[port][1]) > 1 else port
                         for port, index in scan_outputs)
    lines += [f'      $fdisplay(file, "flush %b", {{{observed}}});', "    end",
              f"    for (cycle = 0; cycle < {shift_cycles}; cycle = cycle + 1) begin",
              "      @(negedge clock);",
              f'      $fdisplay(file, "shift %b", {{{observed}}});']
    for position, (port, index) in enumerate(scan_inputs):
        target = f"{port}[{index + module.offsets[port]}]" if len(module.ports[port][1]) > 1 else port
        lines.append(f"      {target} = stimulus[cycle][{len(scan_inputs) - 1 - position}];")
    lines += ["    end", "    $fclose(file);", "    $finish;", "  end", "", "endmodule", ""]
    bench = work / f"{level}_scan_flush_tb.v"
    bench.write_text("\n".join(lines))

    image = work / f"{level}.vvp"
    sources = [str(bench)] + netlists[:1 if level == "engine" else 2]
    command = (["iverilog", "-g2012", "-DFUNCTIONAL", "-s", f"{level}_scan_flush_tb", "-o", str(image)]
               + sources + [str(UDP_MODELS), str(delayed_models)] + [str(path) for path in SRAM_MODELS])
    if run(checker, f"{level} compile", command, work / f"{level}_iverilog.log", args.timeout) is None:
        return
    if run(checker, f"{level} simulate", ["vvp", "-n", str(image)], work / f"{level}_vvp.log", args.timeout) is None:
        return

    flush = []
    shift = []
    for line in (work / f"{level}_shift.txt").read_text().splitlines():
        phase, value = line.split()
        (flush if phase == "flush" else shift).append(value)
    if len(shift) != shift_cycles:
        checker.fail(f"{level} simulate", f"{len(shift)} of {shift_cycles} shift cycles recorded")
        return

    # A broken chain has no known end, so every output that no traced chain
    # reaches is searched for its pattern.
    claimed = {chain["end"] for chain in traced.values()}
    for name, chain in chains.items():
        if chain["end"]:
            continue
        seen = []
        for column, (port, index) in enumerate(scan_outputs):
            observed = "".join(sample[column] for sample in shift)
            if (port, index) not in claimed and PATTERN in observed:
                seen.append(f"{port}[{index}] after {observed.index(PATTERN)} cycles")
        checker.fail(f"{level} {name} shift", "pattern seen at " + ", ".join(seen) if seen
                     else "pattern seen at no scan output")

    for name, chain in traced.items():
        column = scan_outputs.index(chain["end"])
        settled = "".join(sample[column] for sample in flush[-8:])
        observed = "".join(sample[column] for sample in shift)
        quiet = str(chain["inverted"])
        expected = "".join(str(int(bit) ^ chain["inverted"]) for bit in PATTERN)
        unknown = sum(1 for bit in observed + settled if bit not in "01")
        arrival = next((cycle for cycle, bit in enumerate(observed) if bit != quiet), None)
        out_port, out_index = chain["end"]
        label = f"{level} {name} shift"
        if unknown:
            checker.fail(label, f"{unknown} unknown samples at {out_port}[{out_index}] "
                                f"(flushed {settled}, shifted {observed[:48]}...)")
        elif arrival is None:
            checker.fail(label, f"the pattern never reached {out_port}[{out_index}] in {shift_cycles} cycles")
        else:
            received = observed[arrival:arrival + len(PATTERN)]
            checker.check(label, arrival == chain["length"] and received == expected,
                          f"pattern at {out_port}[{out_index}] after {arrival} cycles for {chain['length']} "
                          f"traced flops, received {received}, sent {expected}")

# =============================================================================
# Levels
# =============================================================================

engine = modules.get("mspa_engine")
if engine is None:
    checker.fail("netlists", "no module mspa_engine in the engine netlist")
    checker.finish()
engine_chains, engine_on_chain, engine_flops = trace_chains(engine, {})
if "engine" in args.levels:
    report_trace("engine", engine, engine_chains, engine_on_chain, engine_flops)
    simulate("engine", engine, engine_chains)

if "top" in args.levels:
    top = modules.get("mspa_top")
    if top is None:
        checker.fail("netlists", "no module mspa_top in the top netlist")
        checker.finish()
    # Each engine copy stands in a top chain with the length of its own chain
    passes = {}
    for name, chain in engine_chains.items():
        if chain["end"]:
            port, index = chain["input"]
            passes[(port, index)] = (chain["end"][0], chain["end"][1], chain["length"], chain["inverted"])
    top_chains, top_on_chain, top_flops = trace_chains(top, {"mspa_engine": passes})
    report_trace("top", top, top_chains, top_on_chain, top_flops)
    simulate("top", top, top_chains)

checker.finish()
