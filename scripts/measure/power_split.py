#!/usr/bin/env python3
# standard-cell power at TT of every power run of power_ratios.py, split into
# clock tree, registers, clock gates, other logic and leakage
#   python3 scripts/measure/power_split.py [--reports PREFIX] [--sched-logs DIR]
# Each run folder PREFIX_LEVEL_NAME must hold the sign-off report, the power
# check's power/instances.tsv and power/mode.sdc, and the netlist
# layout/final.v that the power was computed on. --sched-logs names the logs
# of sched_enables.py, whose enable counts give the memories' power by the
# specification's model.
import argparse
import json
import math
import re
import sys
from collections import defaultdict

from power_ratios import IDLE_LIMIT_PCT, LOADED_TILES, PARTIAL_LIMIT_PCT, TILE_RUNS, TILES, TOP_RUNS, figures
from sched_enables import count

TOLERANCE = 0.001
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ["clock tree", "registers", "clock gates", "other logic", "leakage"]

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
MEMORY = "fakeram_256x64"
MACROS = {MEMORY, "fei_tile"}

# names that the tree builder and the tree and ECO stages give clock cells;
# only compared with the cells found from the clock nets
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|delaybuf|clkfar|clock_|port_clock_delay)")

# specification, Power and IR drop
MEMORY_ENABLED_MW = 2.0
MEMORY_IDLE_MW = 0.05
MEMORIES = 8

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
CLOCK_PORT = re.compile(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\s{}\]]+)\}?\s*\]", re.M)


class SplitError(Exception):
    pass


def read_table(path):
    rows = []
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != HEADER:
                raise SplitError(f"{path} does not begin with the header {' '.join(HEADER)}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(HEADER):
                    raise SplitError(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
                try:
                    values = [float(value) for value in fields[2:]]
                except ValueError:
                    raise SplitError(f"{path} line {number} holds a field that is not a number")
                if not all(math.isfinite(value) for value in values):
                    raise SplitError(f"{path} line {number} holds a figure that is not finite")
                if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-15:
                    raise SplitError(f"{path} line {number}: internal, switching and leakage do not add up to the total")
                rows.append((fields[0], fields[1], *values))
    except OSError as error:
        raise SplitError(f"{path} cannot be read ({error.strerror})")
    if not rows:
        raise SplitError(f"{path} has no rows")
    return rows


def read_clock_ports(path):
    try:
        with open(path) as handle:
            ports = CLOCK_PORT.findall(handle.read())
    except OSError as error:
        raise SplitError(f"{path} cannot be read ({error.strerror})")
    if not ports:
        raise SplitError(f"{path} creates no clock on a port")
    return ports


# A flat netlist as OpenROAD writes it: one module of kit cells and macros.
# Only the pins of kit cells are kept, and escaped names lose their
# backslash, as in the power table.
def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SplitError(f"{path} cannot be read ({error.strerror})")
    cells = {}
    pins = {}
    statement = []
    for match in TOKEN.finditer(text):
        escaped, word, number, mark = match.groups()
        if mark == ";":
            read_statement(statement, cells, pins, path)
            statement = []
        elif escaped is not None:
            statement.append(("name", escaped.replace("\\", "")))
        elif word is not None:
            statement.append(("name", word))
        else:
            statement.append(("mark", number if number is not None else mark))
    if statement != [("name", "endmodule")] or not cells:
        raise SplitError(f"{path} does not end with endmodule after its cells")
    return cells, pins


def read_statement(tokens, cells, pins, path):
    while tokens and tokens[0] == ("name", "endmodule"):
        tokens = tokens[1:]
    if not tokens or tokens[0][1] in ("module", "input", "output", "inout", "wire"):
        return
    if tokens[0][1] == "assign":
        raise SplitError(f"{path} holds an assign statement, which this script does not follow")
    if len(tokens) < 3 or tokens[0][0] != "name" or tokens[1][0] != "name" or tokens[2] != ("mark", "("):
        raise SplitError(f"{path}: cannot read the statement beginning {' '.join(text for _, text in tokens[:4])}")
    cell, instance = tokens[0][1], tokens[1][1]
    cells[instance] = cell
    if not KIT_CELL.search(cell):
        return
    connections = {}
    index = 3
    try:
        while index < len(tokens) and tokens[index] == ("mark", "."):
            pin = tokens[index + 1][1]
            if tokens[index + 2] != ("mark", "("):
                raise SplitError(f"{path}: cannot read pin {pin} of {instance}")
            depth = 1
            index += 3
            net = []
            while depth:
                kind, text = tokens[index]
                if (kind, text) == ("mark", "("):
                    depth += 1
                elif (kind, text) == ("mark", ")"):
                    depth -= 1
                if depth:
                    net.append(text)
                index += 1
            if net:
                connections[pin] = "".join(net)
            if index < len(tokens) and tokens[index] == ("mark", ","):
                index += 1
    except IndexError:
        raise SplitError(f"{path}: the pins of {instance} end early")
    pins[instance] = connections


# The clock network is followed from the clock ports through buffers,
# inverters and clock gates, as timing propagates a clock. A repeater counts
# as a clock cell when its input is on a clock net, so the tree builder's
# dummy loads, whose outputs drive nothing, count too.
def clock_network(cells, pins, ports):
    loads = defaultdict(list)
    for instance, connections in pins.items():
        for pin, net in connections.items():
            if pin not in OUTPUT_PINS:
                loads[net].append((instance, pin))
    tree = set()
    others = set()
    nets = list(ports)
    seen = set(nets)
    while nets:
        net = nets.pop()
        for instance, pin in loads.get(net, ()):
            cell = cells[instance]
            if REPEATER.match(cell) and pin == "A":
                tree.add(instance)
                output = pins[instance].get("Y")
            elif GATE.match(cell) and pin == "CLK":
                output = pins[instance].get("GCLK")
            else:
                if not (REGISTER.match(cell) and pin == "CLK"):
                    others.add(f"{instance}/{pin}")
                continue
            if output and output not in seen:
                seen.add(output)
                nets.append(output)
    return tree, others


def split(prefix, level, name):
    folder = f"{prefix}_{level}_{name}"
    table = read_table(f"{folder}/power/instances.tsv")
    ports = read_clock_ports(f"{folder}/power/mode.sdc")
    cells, pins = read_netlist(f"{folder}/layout/final.v")
    for port in ports:
        if not any(port in connections.values() for connections in pins.values()):
            raise SplitError(f"clock port {port} of {folder}/power/mode.sdc drives no cell in {folder}/layout/final.v")
    tree, others = clock_network(cells, pins, ports)

    # the netlist leaves out taps and fillers, and must hold every other row
    listed = {row[0] for row in table}
    missing = sorted(set(cells) - listed)
    if missing:
        raise SplitError(f"{folder}: {len(missing)} instances of the netlist have no row in the power table, first {missing[0]}")
    unknown = sorted(row[0] for row in table if row[0] not in cells and not PHYSICAL.match(row[1]))
    if unknown:
        raise SplitError(f"{folder}: {len(unknown)} rows of the power table are not in the netlist, first {unknown[0]}")

    parts = dict.fromkeys(PARTS, 0.0)
    memory = []
    table_total = 0.0
    clock_group = 0.0
    named = set()
    for instance, cell, internal, switching, leakage, total in table:
        if cell in MACROS:
            if cell == MEMORY:
                memory.append(total)
            continue
        if not KIT_CELL.search(cell):
            raise SplitError(f"{folder}: {instance} is of cell {cell}, neither a kit cell nor a known macro")
        dynamic = internal + switching
        if REGISTER.match(cell):
            parts["registers"] += dynamic
        elif GATE.match(cell):
            parts["clock gates"] += dynamic
        elif instance in tree:
            parts["clock tree"] += dynamic
        else:
            parts["other logic"] += dynamic
        parts["leakage"] += leakage
        table_total += total
        if GATE.match(cell) or instance in tree:
            clock_group += total
        if REPEATER.match(cell) and CLOCK_NAMES.match(instance):
            named.add(instance)
    parts = {key: 1e3 * value for key, value in parts.items()}
    table_total *= 1e3

    # the parts against the table's own total and the report's figure
    report = figures(prefix, level, name)
    report_total = report["power_mw"] - report["macro_power_mw"]
    summed = sum(parts.values())
    for label, reference in (("the table's total", table_total), ("the report's standard-cell power", report_total)):
        if reference <= 0 or abs(summed - reference) > TOLERANCE * reference:
            raise SplitError(f"{folder}: the parts add up to {summed:.4f} mW against {reference:.4f} mW, {label}")
    if len(memory) not in (0, MEMORIES):
        raise SplitError(f"{folder}: {len(memory)} rows of {MEMORY}, not {MEMORIES}")

    return {
        "parts": parts,
        "total": summed,
        "memory": 1e3 * sum(memory),
        "clock_group": 1e3 * clock_group,
        "report_clock": clock_figure(f"{folder}/report.json"),
        "clock_cells": len(tree),
        "named_only": len(named - tree),
        "unnamed": len(tree - named),
        "other_loads": sorted(others),
    }


# the power check's own clock group, for comparison only
def clock_figure(path):
    with open(path) as handle:
        report = json.load(handle)
    figure = report["checks"]["power"].get("figures", {}).get("clock_power_mw")
    value = figure.get("value") if isinstance(figure, dict) else None
    return value if isinstance(value, (int, float)) and not isinstance(value, bool) else None


def scaled(runs):
    parts = dict.fromkeys(PARTS, 0.0)
    for factor, run in runs:
        for key in PARTS:
            parts[key] += factor * run["parts"][key]
    return {"parts": parts, "total": sum(parts.values())}


def line(workload, label, result):
    figures_mw = "".join(f"{result['parts'][key]:12.3f}" for key in PARTS)
    print(f"{workload:9s} {label:32s}{figures_mw}{result['total']:12.3f}")


def memory_model(folder):
    idle = count(folder, "idle")
    load = count(folder, "workload")
    idle_mw = sum(MEMORY_IDLE_MW + (MEMORY_ENABLED_MW - MEMORY_IDLE_MW) * enabled / cycles
                  for enabled, cycles, _, _ in idle.values())
    load_mw = sum(MEMORY_IDLE_MW + (MEMORY_ENABLED_MW - MEMORY_IDLE_MW) * enabled / window
                  for _, _, enabled, window in load.values())
    return idle_mw, load_mw, idle, load


def share(name, value, limit):
    verdict = "pass" if value <= limit else "miss"
    print(f"measure {name}: {value:.1f}% of full load (target at most {limit:.0f}%): {verdict}")
    return 0 if verdict == "pass" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/signoff/measure", help="prefix of the run folders")
    parser.add_argument("--sched-logs", help="folder of the idle.log and workload.log of sched_enables.py")
    options = parser.parse_args()
    prefix = options.reports

    try:
        tile = {name: split(prefix, "tile", name) for name in TILE_RUNS}
        top = {name: split(prefix, "top", name) for name in TOP_RUNS}
        model = memory_model(options.sched_logs) if options.sched_logs else None
    except (SplitError, ValueError, KeyError, AttributeError, TypeError, RuntimeError, OSError) as error:
        print(f"measure power_split: cannot run ({error})")
        return 2

    print(f"standard-cell power at TT in mW, from {prefix}_LEVEL_NAME")
    print(f"{'workload':9s} {'part of the design':32s}" + "".join(f"{key:>12s}" for key in PARTS) + f"{'total':>12s}")
    full_tiles = scaled([(TILES, tile["workload"])])
    full = scaled([(1, full_tiles), (1, top["workload"])])
    line("full", "tile, workload run", tile["workload"])
    line("full", f"{TILES} tiles", full_tiles)
    line("full", "top's own cells", top["workload"])
    line("full", "whole design", full)

    idle_tiles = scaled([(TILES, tile["idle"])])
    idle = scaled([(1, idle_tiles), (1, top["idle"])])
    line("idle", "tile, idle run", tile["idle"])
    line("idle", f"{TILES} tiles", idle_tiles)
    line("idle", "top's own cells", top["idle"])
    line("idle", "whole design", idle)

    partial_tiles = scaled([(LOADED_TILES, tile["loaded"]), (TILES - LOADED_TILES, tile["disabled"])])
    partial = scaled([(1, partial_tiles), (1, top["partial"])])
    line("partial", f"tile, loaded ({TILE_RUNS['loaded']})", tile["loaded"])
    line("partial", f"tile, disabled ({TILE_RUNS['disabled']})", tile["disabled"])
    line("partial", f"{LOADED_TILES} loaded and {TILES - LOADED_TILES} disabled tiles", partial_tiles)
    line("partial", "top's own cells", top["partial"])
    line("partial", "whole design", partial)

    print()
    for level, runs in (("tile", tile), ("top", top)):
        for name, run in runs.items():
            note = f"{level} {name}: {run['clock_cells']} clock tree cells found from the clock nets"
            note += f", {run['unnamed']} of them without a clock name, {run['named_only']} clock names off the clock nets"
            reported = "not given" if run["report_clock"] is None else f"{run['report_clock']:.3f} mW"
            note += f"; with the gates {run['clock_group']:.3f} mW, the report's clock group {reported}"
            print(note)
            if run["other_loads"]:
                print(f"  clock nets also reach {len(run['other_loads'])} pins of other cells, first {run['other_loads'][0]}")

    print()
    for name in TOP_RUNS:
        print(f"memories, {name} run: {top[name]['memory']:.3f} mW by their Liberty, left out above")
    if model:
        idle_mw, load_mw, idle_counts, load_counts = model
        idle_enabled = sum(enabled for enabled, _, _, _ in idle_counts.values())
        load_enabled = sum(enabled for _, _, enabled, _ in load_counts.values())
        print(f"memories by the specification's model: idle {idle_mw:.3f} mW ({idle_enabled} enabled cycles), "
              f"full load {load_mw:.3f} mW ({load_enabled} enabled cycles of {MEMORIES} memories with traffic), "
              f"from {options.sched_logs}; the partial run's enables are not counted")
    else:
        print("memories by the specification's model: enable counts not read (no --sched-logs)")

    print()
    worst = max(share("power_split idle tiles", 100.0 * idle_tiles["total"] / full_tiles["total"], IDLE_LIMIT_PCT),
                share("power_split partial tiles", 100.0 * partial_tiles["total"] / full_tiles["total"], PARTIAL_LIMIT_PCT))
    return max(worst,
               share("power_split idle", 100.0 * idle["total"] / full["total"], IDLE_LIMIT_PCT),
               share("power_split partial", 100.0 * partial["total"] / full["total"], PARTIAL_LIMIT_PCT))


if __name__ == "__main__":
    sys.exit(main())
