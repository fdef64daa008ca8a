#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a gate-level netlist."""

import argparse
import os
import random
import re
import resource
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
]
RAM_MODEL = os.path.join(ROOT, "tb/models/fakeram_256x64.v")

# the kit's models are RVT only, and the other flavours share their function
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# Pins held in shift mode. The reset pins are held released, which is safe
# only because check_shift_controls finds every scan flop's SE and clock
# gates driven by scan_en alone.
CLOCKS = {"fei_tile": {"core_clk"}, "fei_top": {"core_clk", "ring_clk"}}
SHIFT_PINS = {
    "fei_tile": {"scan_en": 1, "rst_in": 0},
    "fei_top": {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "ring_rst_n": 1},
}

CLOCK_PERIOD_NS = 10
MEMORY_LIMIT = 12 * 1024 ** 3

# The clock tree has no delay here, so a flop behind more buffers or a clock
# gate sees its chain neighbour's new value in the same edge. A small
# clock-to-output delay on every flop keeps each shift to one stage.
FLOP_DELAY_NS = 0.01


class TraceError(Exception):
    pass


# netlist reading

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:]|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []


def read_netlist(path):
    """Modules of a structural netlist: ports, widths and instance pins."""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    position = 0
    count = len(words)

    def take_range(i):
        # [msb:lsb] at words[i]
        msb = int(words[i + 1])
        lsb = int(words[i + 3])
        return (msb, lsb), i + 5

    def take_expression(i):
        # a net, a bit or part of a bus, a constant, a concatenation or nothing
        if words[i] == ")":
            return [], i
        if words[i] == "{":
            parts = []
            i += 1
            while words[i] != "}":
                part, i = take_expression(i)
                parts.append(part)
                if words[i] == ",":
                    i += 1
            return ("concat", parts), i + 1
        name = words[i]
        i += 1
        if i < count and words[i] == "[":
            if words[i + 2] == ":":
                (msb, lsb), i = take_range(i)
                return ("part", name, msb, lsb), i
            bit = int(words[i + 1])
            return ("bit", name, bit), i + 3
        return ("net", name), i

    while position < count:
        if words[position] != "module":
            position += 1
            continue
        module = Module(words[position + 1])
        position += 2
        while words[position] != ";":
            position += 1
        position += 1
        while words[position] != "endmodule":
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                span = None
                if words[position] == "[":
                    span, position = take_range(position)
                while True:
                    name = words[position]
                    if word != "wire":
                        module.ports.append(name)
                        module.direction[name] = word
                    if span is not None:
                        module.width[name] = span
                    position += 1
                    if words[position] == ",":
                        position += 1
                        continue
                    break
                position += 1
                continue
            # an assignment is taken as one buffer a bit
            if word == "assign":
                left, position = take_expression(position + 1)
                right, position = take_expression(position + 1)
                for target, source in zip(bits_of(left, module), bits_of(right, module)):
                    module.instances.append(("assign", f"assign:{target}", {"Y": ("net", target), "A": ("net", source)}))
                position += 1
                continue
            cell = word
            name = words[position + 1]
            position += 2
            if words[position] == "#":
                raise TraceError(f"{path}: parameter override on {name}")
            position += 1
            pins = {}
            while words[position] != ")":
                if words[position] == ",":
                    position += 1
                    continue
                if words[position] != ".":
                    raise TraceError(f"{path}: ordered connection on {name}")
                pin = words[position + 1]
                expression, position = take_expression(position + 3)
                pins[pin] = expression
                position += 1
            position += 2
            module.instances.append((cell, name, pins))
        modules[module.name] = module
        position += 1
    return modules


def bits_of(expression, module):
    """The single-bit net names of a connection, most significant first."""
    if not expression:
        return []
    kind = expression[0]
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(part, module))
        return result
    if kind == "bit":
        return [f"{expression[1]}[{expression[2]}]"]
    if kind == "part":
        _, name, msb, lsb = expression
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    name = expression[1]
    constant = re.match(r"(\d*)'", name)
    if constant:
        return [f"const:{name}"] * int(constant.group(1) or 1)
    if name in module.width:
        msb, lsb = module.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def port_bits(module, port):
    if port in module.width:
        msb, lsb = module.width[port]
        step = -1 if msb >= lsb else 1
        return [(f"{port}[{i}]", i) for i in range(msb, lsb + step, step)]
    return [(port, None)]


def evaluate(expression, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda match: str(values.get(match.group(0), "?")), expression)
    if not re.fullmatch(r"[\d\s+-]+", expression):
        raise TraceError(f"cannot size a port from {expression}")
    return sum(int(term) for term in re.findall(r"[+-]?\d+", expression.replace(" ", "")))


def read_model_ports(path, name):
    """Ports of a behavioural macro model, with its parameters applied."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{name}\b(.*?)^endmodule", text, re.S | re.M)
    if match is None:
        raise TraceError(f"{path} holds no module {name}")
    body = match.group(1)
    values = {key: int(value) for key, value in re.findall(r"parameter\s+(\w+)\s*=\s*(\d+)", body)}
    module = Module(name)
    for direction, span, names in re.findall(r"^\s*(input|output)\s+(?:reg\s+)?(?:\[([^\]]+)\])?\s*([\w\s,]+);",
                                             body, re.M):
        for port in (item.strip() for item in names.split(",")):
            module.ports.append(port)
            module.direction[port] = direction
            if span:
                msb, lsb = (evaluate(part, values) for part in span.split(":"))
                module.width[port] = (msb, lsb)
    return module


def read_cell_pins():
    """Pin directions of every kit cell, from the kit's own models."""
    pins = {}
    for file_name in CELL_FILES:
        path = os.path.join(CELL_DIR, file_name)
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]*);", match.group(3), re.M):
                for pin in declaration.group(2).split(","):
                    directions[pin.strip()] = declaration.group(1)
            pins[match.group(1)] = directions
    return pins


# chain tracing

class Design:
    def __init__(self, module, cell_pins, macros):
        self.module = module
        self.macros = macros
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = {}
        self.function = {}
        for cell, name, pins in module.instances:
            base = self.base_of(cell, cell_pins)
            self.cells[name] = cell
            self.function[name] = base
            directions = self.directions_of(cell, base, cell_pins)
            bound = {}
            for pin, expression in pins.items():
                nets = bits_of(expression, module)
                if directions.get(pin) == "bus":
                    direction = self.macros[cell].direction[pin]
                    indices = port_bits(self.macros[cell], pin)
                    if len(nets) != len(indices):
                        raise TraceError(f"{name}: {len(nets)} nets on the {len(indices)}-bit pin {pin}")
                    for (_, index), net in zip(indices, nets):
                        self.bind(name, f"{pin}[{index}]", net, direction, bound)
                    continue
                # a macro's bus pin can also come one bit at a time
                bit = re.fullmatch(r"\\?(\w+)\[(\d+)\]", pin)
                if pin not in directions and bit and directions.get(bit.group(1)) == "bus" and len(nets) == 1:
                    direction = self.macros[cell].direction[bit.group(1)]
                    self.bind(name, f"{bit.group(1)}[{bit.group(2)}]", nets[0], direction, bound)
                    continue
                if pin not in directions:
                    raise TraceError(f"{name}: cell {cell} has no pin {pin}")
                for net in nets:
                    self.bind(name, pin, net, directions[pin], bound)
            self.connections[name] = bound
        for port in module.ports:
            for net, _ in port_bits(module, port):
                if module.direction[port] == "input":
                    self.driver[net] = ("port", port)
                else:
                    self.loads.setdefault(net, []).append(("port", port))

    def base_of(self, cell, cell_pins):
        if cell == "assign":
            return "BUF"
        if cell in self.macros:
            return "macro"
        match = FLAVOUR.match(cell)
        if match is None or f"{match.group(1)}_ASAP7_75t_R" not in cell_pins:
            raise TraceError(f"no model for cell {cell}")
        return match.group(1)

    def directions_of(self, cell, base, cell_pins):
        if base == "BUF" and cell == "assign":
            return {"A": "input", "Y": "output"}
        if base == "macro":
            macro = self.macros[cell]
            return {pin: ("bus" if pin in macro.width else macro.direction[pin]) for pin in macro.ports}
        return cell_pins[f"{base}_ASAP7_75t_R"]

    def bind(self, name, pin, net, direction, bound):
        bound[pin] = net
        if net.startswith("const:"):
            return
        if direction == "output":
            if net in self.driver:
                raise TraceError(f"net {net} has two drivers")
            self.driver[net] = (name, pin)
        else:
            self.loads.setdefault(net, []).append((name, pin))

    def kind(self, name):
        base = self.function[name]
        if base.startswith(("BUF", "HB")):
            return "buffer"
        if base.startswith(("INV", "CKINV")):
            return "inverter"
        if base.startswith("SDF"):
            return "scan_flop"
        if base.startswith("ICG"):
            return "gate"
        return base

    def back(self, net, through_gates=False):
        """Driver of a net past buffers and inverters (and clock gates)."""
        parity = 0
        path = []
        seen = set()
        while True:
            if net.startswith("const:"):
                return ("constant", net, parity, path)
            if net not in self.driver:
                return ("undriven", net, parity, path)
            if net in seen:
                return ("loop", net, parity, path)
            seen.add(net)
            source, pin = self.driver[net]
            if source == "port":
                return ("port", net, parity, path)
            kind = self.kind(source)
            if kind == "buffer":
                net = self.connections[source]["A"]
            elif kind == "inverter":
                parity ^= 1
                net = self.connections[source]["A"]
            elif through_gates and kind == "gate":
                path.append(source)
                net = self.connections[source]["CLK"]
            else:
                return ("cell", source, parity, (pin, path))

    def forward(self, net):
        """Scan inputs and scan outputs reached past buffers and inverters."""
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for sink, pin in self.loads.get(current, []):
                if sink == "port":
                    if current.startswith("scan_out["):
                        reached.append(("port", current, parity))
                    continue
                kind = self.kind(sink)
                if kind == "buffer":
                    pending.append((self.connections[sink]["Y"], parity))
                elif kind == "inverter":
                    pending.append((self.connections[sink]["Y"], parity ^ 1))
                elif kind == "scan_flop" and pin == "SI":
                    reached.append(("flop", sink, parity))
                elif kind == "macro" and pin.startswith("scan_in["):
                    reached.append(("macro", (sink, pin), parity))
        return reached


def trace_chains(design, macro_chains):
    """Length and parity of each chain, walking from scan_in[i] to scan_out[i]."""
    module = design.module
    width_in = len(port_bits(module, "scan_in"))
    width_out = len(port_bits(module, "scan_out"))
    if width_in != width_out:
        raise TraceError(f"scan_in has {width_in} bits and scan_out {width_out}")
    flops = [name for name in design.cells if design.kind(name) == "scan_flop"]
    on_chain = {}
    chains = []
    errors = []
    for index in range(width_in):
        net = f"scan_in[{index}]"
        length = 0
        parity = 0
        while True:
            reached = design.forward(net)
            if len(reached) != 1:
                places = ", ".join(str(item[1]) for item in reached) or "nothing"
                errors.append(f"chain {index}: {net} reaches {places} after {length} flops")
                break
            kind, target, step = reached[0]
            parity ^= step
            if kind == "port":
                if target != f"scan_out[{index}]":
                    errors.append(f"chain {index}: scan_in[{index}] reaches {target}")
                    break
                chains.append((index, length, parity))
                break
            if kind == "macro":
                instance, pin = target
                bit = int(pin[len("scan_in["):-1])
                inner_length, inner_parity = macro_chains[design.cells[instance]][bit]
                length += inner_length
                parity ^= inner_parity
                net = design.connections[instance].get(f"scan_out[{bit}]")
                if net is None:
                    errors.append(f"chain {index}: scan_out[{bit}] of {instance} is open")
                    break
                continue
            if target in on_chain:
                errors.append(f"chain {index}: flop {target} already on chain {on_chain[target]}")
                break
            on_chain[target] = index
            length += 1
            parity ^= 1
            net = design.connections[target]["QN"]
    missing = [name for name in flops if name not in on_chain]
    if missing and not errors:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if len(chains) != width_in and not errors:
        errors.append(f"{len(chains)} chains for a port width of {width_in}")
    return chains, flops, errors


def check_shift_controls(design):
    """Every scan flop must take SE from scan_en and a clock that only scan_en opens."""
    errors = []
    clocks = set()
    gates_checked = set()
    for name, connections in design.connections.items():
        if design.kind(name) != "scan_flop":
            continue
        kind, source, parity, _ = design.back(connections["SE"])
        if (kind, source, parity) != ("port", "scan_en", 0):
            errors.append(f"{name}: SE comes from {kind} {source}")
        kind, source, parity, path = design.back(connections["CLK"], through_gates=True)
        if kind != "port" or parity:
            errors.append(f"{name}: clock comes from {kind} {source}{' inverted' if parity else ''}")
            continue
        clocks.add(source)
        for gate in path:
            if gate in gates_checked:
                continue
            gates_checked.add(gate)
            kind, source, parity, _ = design.back(design.connections[gate]["SE"])
            if (kind, source, parity) != ("port", "scan_en", 0):
                errors.append(f"{gate}: SE comes from {kind} {source}")
    return sorted(clocks), len(gates_checked), errors


# simulation

def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


def write_wrappers(path, used, cell_pins):
    """Other flavours of a kit cell, and every flop, as wrappers of the RVT model."""
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n")
        for cell in sorted(used):
            match = FLAVOUR.match(cell)
            if match is None or (match.group(2) == "R" and not is_flop(cell)):
                continue
            model = f"{match.group(1)}_ASAP7_75t_R"
            pins = list(cell_pins[model])
            name = f"{cell}_shift" if is_flop(cell) else cell
            handle.write(f"module {name} ({', '.join(pins)});\n")
            for pin in pins:
                handle.write(f"  {cell_pins[model][pin]} {pin};\n")
            if is_flop(cell):
                handle.write("  wire kit_qn;\n")
                binding = ", ".join(f".{pin}({'kit_qn' if pin == 'QN' else pin})" for pin in pins)
                handle.write(f"  {model} kit ({binding});\n")
                handle.write(f"  assign #{FLOP_DELAY_NS} QN = kit_qn;\n")
            else:
                binding = ", ".join(f".{pin}({pin})" for pin in pins)
                handle.write(f"  {model} kit ({binding});\n")
            handle.write("endmodule\n\n")


def write_view(source, path):
    """The netlist with every flop bound to its delayed wrapper."""
    with open(source) as handle:
        text = handle.read()
    text = re.sub(r"^(\s*)((?:SDF|DFF)\w*_ASAP7_75t_(?:R|L|SL))(\s)", r"\1\2_shift\3", text, flags=re.M)
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write(text)


def write_bench(path, module, clocks, held, cycles, pattern_file):
    width = len(port_bits(module, "scan_in"))
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "  reg clock;",
             f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] scan_in;", f"  wire [{width - 1}:0] scan_out;",
             "  integer cycle;", ""]
    bindings = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            bindings.append(f".{port}({port})")
        elif module.direction[port] != "input":
            bindings.append(f".{port}()")
        elif port in clocks:
            bindings.append(f".{port}(clock)")
        else:
            size = len(port_bits(module, port))
            value = held.get(port, 0)
            bindings.append(f".{port}({size}'d{value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {binding}" for binding in bindings))
    lines.append("  );")
    half = CLOCK_PERIOD_NS // 2
    lines += [
        "",
        "  initial begin",
        "    clock = 1'b0;",
        f"    #{CLOCK_PERIOD_NS};",
        f"    forever begin clock = 1'b1; #{half}; clock = 1'b0; #{half}; end",
        "  end",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    scan_in = {width}'d0;",
        f"    #{half};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1;",
        "      $display(\"out %0d %b\", cycle, scan_out);",
        f"      #{CLOCK_PERIOD_NS - 1};",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def limit_memory():
    resource.setrlimit(resource.RLIMIT_AS, (MEMORY_LIMIT, MEMORY_LIMIT))


def run(command, log, timeout):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["/usr/bin/time", "-v"] + command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, preexec_fn=limit_memory)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
    elapsed = time.time() - start
    with open(log) as handle:
        text = handle.read()
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    peak_mb = int(peak.group(1)) // 1024 if peak else 0
    return code, elapsed, peak_mb, text


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation")
    parser.add_argument("level", choices=sorted(SHIFT_PINS))
    parser.add_argument("--netlist")
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build/fei_tile/final.v"))
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    level = args.level
    netlist = args.netlist or os.path.join(ROOT, f"build/{level}/final.v")
    out = os.path.abspath(args.out or os.path.join(ROOT, f"build/sim/scan_{level}"))
    os.makedirs(out, exist_ok=True)

    def fail(message):
        print(f"scan-sim {level}: {message}")
        sys.exit(1)

    needed = [netlist] + [os.path.join(CELL_DIR, name) for name in CELL_FILES]
    if level == "fei_top":
        needed += [args.tile_netlist, RAM_MODEL]
    for path in needed:
        if not os.path.exists(path):
            fail(f"cannot run, {path} is missing")
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"cannot run, {tool} not found")

    started = time.time()
    try:
        cell_pins = read_cell_pins()
        sources = [netlist]
        macros = {}
        macro_chains = {}
        if level == "fei_top":
            tile = read_netlist(args.tile_netlist)["fei_tile"]
            tile_design = Design(tile, cell_pins, {})
            tile_chains, _, errors = trace_chains(tile_design, {})
            if errors:
                raise TraceError("tile model: " + "; ".join(errors[:5]))
            macros["fei_tile"] = tile
            macro_chains["fei_tile"] = {index: (length, parity) for index, length, parity in tile_chains}
            macros["fakeram_256x64"] = read_model_ports(RAM_MODEL, "fakeram_256x64")
            sources += [args.tile_netlist, RAM_MODEL]
        modules = read_netlist(netlist)
        if level not in modules:
            raise TraceError(f"{netlist} holds no module {level}")
        design = Design(modules[level], cell_pins, macros)
        chains, flops, errors = trace_chains(design, macro_chains)
        clocks, gate_count, control_errors = check_shift_controls(design)
    except TraceError as error:
        fail(f"trace error: {error}")
    for line in errors + control_errors:
        print(f"scan-sim {level}: trace error: {line}")
    if errors or control_errors:
        fail(f"{len(errors) + len(control_errors)} trace errors")
    lengths = [length for _, length, _ in chains]
    tiles = sum(1 for cell in design.cells.values() if cell == "fei_tile")
    besides = f" besides {tiles} fei_tile macros" if tiles else ""
    print(f"scan-sim {level}: {len(flops)} scan flops{besides}, clocks {' '.join(clocks)} "
          f"through {gate_count} clock gates opened by scan_en")
    with open(os.path.join(out, "chains.txt"), "w") as handle:
        for index, length, parity in chains:
            handle.write(f"{index} {length} {'inverting' if parity else 'non-inverting'}\n")
    print(f"scan-sim {level}: trace done in {time.time() - started:.1f} s")

    # every chain gets its own random pattern, longer than the longest chain
    generator = random.Random(args.seed)
    width = len(chains)
    cycles = 2 * max(lengths) + 64
    pattern = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    pattern_file = os.path.join(out, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(pattern[index][cycle]) for index in reversed(range(width))) + "\n")

    used = set()
    for module in [design.module] + list(macros.values()):
        for cell, _, _ in module.instances:
            used.add(cell)
    wrappers = os.path.join(out, "flavours.v")
    write_wrappers(wrappers, used, cell_pins)
    bench = os.path.join(out, "scan_shift_tb.v")
    write_bench(bench, design.module, CLOCKS[level] | set(clocks), SHIFT_PINS[level], cycles, pattern_file)

    compiled = os.path.join(out, "scan_shift.vvp")
    views = []
    for number, source in enumerate(sources):
        if source == RAM_MODEL:
            views.append(source)
            continue
        view = os.path.join(out, f"view{number}.v")
        write_view(source, view)
        views.append(view)
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", compiled, bench, wrappers] + views
    command += [os.path.join(CELL_DIR, name) for name in CELL_FILES]
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout.splitlines()[0]
    code, elapsed, peak, text = run(command, os.path.join(out, "compile.log"), args.timeout)
    print(f"scan-sim {level}: compile {elapsed:.0f} s, {peak} MB peak, {version}")
    if code != 0:
        print("\n".join(line for line in text.splitlines() if "error" in line.lower())[:3000])
        fail(f"compile failed ({code})")

    code, elapsed, peak, text = run(["vvp", "-n", compiled], os.path.join(out, "shift.log"), args.timeout)
    print(f"scan-sim {level}: {cycles} shift cycles in {elapsed:.0f} s, {peak} MB peak")
    samples = {}
    for match in re.finditer(r"^out (\d+) ([01xz]+)$", text, re.M):
        samples[int(match.group(1))] = match.group(2)[::-1]
    if code != 0 or "shift done" not in text or len(samples) != cycles:
        fail(f"simulation failed ({code}, {len(samples)} of {cycles} cycles)")

    # scan_out after n edges is the pattern of cycle n - length, inverted by the parity
    mismatches = 0
    compared = 0
    for index, length, parity in chains:
        wrong = 0
        for cycle in range(length, cycles):
            expected = str(pattern[index][cycle - length] ^ parity)
            compared += 1
            if samples[cycle][index] != expected:
                wrong += 1
        if wrong:
            print(f"scan-sim {level}: chain {index} ({length} flops): {wrong} bits differ")
        mismatches += wrong
    print(f"scan-sim {level}: {compared} bits compared")
    print(f"scan-sim {level}: {len(chains)} chains, lengths {min(lengths)}..{max(lengths)}, "
          f"{mismatches} mismatching bits")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
