#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
PHYSICAL_FILE = "empty.v"
FLAVOR = re.compile(r"^(\w+_ASAP7_75t_)(R|L|SL)$")
SCAN_IN = re.compile(r"^(tx_)?scan_in")
SCAN_OUT = re.compile(r"^(tx_)?scan_out")
SCAN_ENABLE = "scan_en"
SHIFT_PERIOD_NS = 5.0
MARGIN = 64
TIME_LIMIT = 3600


class ScanError(Exception):
    pass


def log(level, message):
    print(f"scan_sim {level}: {message}", flush=True)


# cell library

def read_cells():
    cells = {}
    for name in CELL_FILES + [PHYSICAL_FILE]:
        path = os.path.join(CELL_MODELS, name)
        if not os.path.isfile(path):
            raise ScanError(f"no cell model {path}")
        module = None
        for line in open(path):
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                cells[module] = {"pins": {}, "order": []}
                continue
            if module is None:
                continue
            if re.match(r"\s*endmodule", line):
                module = None
                continue
            found = re.match(r"\s*(input|output)\s+([^;]+);", line)
            if found:
                for pin in found.group(2).split(","):
                    pin = pin.strip()
                    cells[module]["pins"][pin] = found.group(1)
                    cells[module]["order"].append(pin)
    return cells


def base_cell(cells, name):
    found = FLAVOR.match(name)
    if not found:
        return None
    base = found.group(1) + "R"
    return base if base in cells else None


# structural netlist

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)",
                   re.S)


def tokens(text):
    for found in TOKEN.finditer(text):
        for kind, value in zip(("escaped", "name", "number", "symbol"), found.groups()):
            if value is not None:
                yield kind, value
                break


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.port_bit = {}
        self.instances = []
        self.assigns = []

    def bits(self, base):
        if base in self.ranges:
            msb, lsb = self.ranges[base]
            step = -1 if msb >= lsb else 1
            return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
        return [base]


class Instance:
    def __init__(self, cell, name, connections):
        self.cell = cell
        self.name = name
        self.connections = connections
        self.pins = {}


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        item = self.peek()
        if item[0] is None or (expected is not None and item[1] != expected):
            raise ScanError(f"{self.path}: expected {expected or 'more text'}, found {item[1]}")
        self.position += 1
        return item

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = []
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                found.append(self.module())
        return found

    def module(self):
        module = Module(self.take()[1])
        self.skip_to(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise ScanError(f"{self.path}: assign of unequal widths in {module.name}")
                module.assigns.extend(zip(target, source))
            elif kind in ("name", "escaped"):
                self.instance(module, value)
            else:
                raise ScanError(f"{self.path}: unexpected {value} in {module.name}")

    def declaration(self, module, direction):
        bus = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()[1]
            if bus is not None:
                module.ranges[name] = bus
            if direction != "wire":
                module.ports[name] = direction
                module.port_order.append(name)
                for bit in module.bits(name):
                    module.port_bit[bit] = (name, direction)
            if self.take()[1] == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if value == ")":
            return []
        self.take()
        if kind == "number":
            return ["'" + value]
        if self.peek()[1] == "[":
            self.take("[")
            index = int(self.take()[1])
            self.take("]")
            return [f"{value}[{index}]"]
        return module.bits(value)

    def instance(self, module, cell):
        name = self.take()[1]
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            connections[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell, name, connections))


# connectivity and chain tracing

class Design:
    def __init__(self, modules, cells):
        self.modules = {module.name: module for module in modules}
        self.cells = cells
        for module in modules:
            self.connect(module)

    def cell_pins(self, cell):
        if cell in self.cells:
            return self.cells[cell]["pins"]
        base = base_cell(self.cells, cell)
        if base is None:
            raise ScanError(f"no model for cell {cell}")
        return self.cells[base]["pins"]

    def connect(self, module):
        module.loads = {}
        module.driver = {}
        module.assign_loads = {}
        module.assign_driver = {}
        for instance in module.instances:
            if instance.cell in self.modules:
                child = self.modules[instance.cell]
                instance.kind = "block"
                directions = {}
                for port, nets in instance.connections.items():
                    if port not in child.ports:
                        raise ScanError(f"{module.name}/{instance.name}: {child.name} has no port {port}")
                    bits = child.bits(port)
                    if len(nets) not in (0, len(bits)):
                        raise ScanError(f"{module.name}/{instance.name}: width of {port} does not match")
                    for bit, net in zip(bits, nets):
                        instance.pins[bit] = net
                        directions[bit] = child.ports[port]
            else:
                directions = self.cell_pins(instance.cell)
                for pin, nets in instance.connections.items():
                    if len(nets) == 1:
                        instance.pins[pin] = nets[0]
                instance.kind = self.cell_kind(instance.cell, directions)
            for pin, net in instance.pins.items():
                if net.startswith("'"):
                    continue
                if directions.get(pin) == "output":
                    module.driver[net] = (instance, pin)
                else:
                    module.loads.setdefault(net, []).append((instance, pin))
        for target, source in module.assigns:
            module.assign_loads.setdefault(source, []).append(target)
            module.assign_driver[target] = source

    @staticmethod
    def cell_kind(cell, directions):
        inputs = [pin for pin, direction in directions.items() if direction == "input"]
        outputs = [pin for pin, direction in directions.items() if direction == "output"]
        if "SI" in inputs and "SE" in inputs and ("QN" in outputs or "Q" in outputs):
            return "scan"
        if "CLK" in inputs and ("QN" in outputs or "Q" in outputs):
            return "flop"
        if len(inputs) == 1 and len(outputs) == 1 and re.match(r"^(BUF|HB|INV|CKINV)", cell):
            return "buffer"
        return "logic"

    # Terminals of a scan net: the SI pins, scan inputs of blocks and scan output ports that it reaches
    # through buffers, inverters and assigns, each with the parity of the inverters on the way.
    def terminals(self, module, net):
        found = []
        seen = set()
        queue = [(net, 0)]
        while queue:
            net, parity = queue.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for instance, pin in module.loads.get(net, []):
                if instance.kind == "scan" and pin == "SI":
                    found.append(("scan", instance, pin, parity))
                elif instance.kind == "block" and SCAN_IN.match(pin):
                    found.append(("block", instance, pin, parity))
                elif instance.kind == "buffer":
                    output = next(name for name, direction in self.cell_pins(instance.cell).items()
                                  if direction == "output")
                    if output in instance.pins:
                        inverting = 1 if re.match(r"^(INV|CKINV)", instance.cell) else 0
                        queue.append((instance.pins[output], parity ^ inverting))
            for target in module.assign_loads.get(net, []):
                queue.append((target, parity))
            port = module.port_bit.get(net)
            if port and port[1] == "output" and SCAN_OUT.match(port[0]):
                found.append(("port", None, net, parity))
        return found

    # The input port whose signal reaches this net backwards through cells, by their CLK or A pin,
    # and up through the blocks of the context.
    def source(self, module, net, context):
        for _ in range(512):
            port = module.port_bit.get(net)
            if port and port[1] == "input":
                if not context:
                    return net
                parent, instance = context[-1]
                net = instance.pins.get(net)
                if net is None:
                    return None
                module, context = parent, context[:-1]
                continue
            if net in module.assign_driver:
                net = module.assign_driver[net]
                continue
            if net not in module.driver:
                return None
            instance, _ = module.driver[net]
            if instance.kind == "block":
                return None
            follow = next((pin for pin in ("CLK", "A") if pin in instance.pins), None)
            if follow is None:
                return None
            net = instance.pins[follow]
        return None

    def segment(self, module, net, context, where, visited):
        flops = []
        parity = 0
        clocks = set()
        enables = set()
        while True:
            found = self.terminals(module, net)
            if not found:
                raise ScanError(f"chain broken at {where}: net {net} reaches no SI pin or scan output")
            if len(found) > 1:
                names = ", ".join(item[1].name + "/" + item[2] if item[1] else item[2] for item in found[:4])
                raise ScanError(f"chain forks at {where}: net {net} reaches {names}")
            kind, instance, pin, step = found[0]
            parity ^= step
            if kind == "port":
                return pin, flops, parity, clocks, enables
            path = "/".join([item[1].name for item in context] + [instance.name])
            if kind == "scan":
                if path in visited:
                    raise ScanError(f"chain loops at {path}")
                visited.add(path)
                flops.append(path)
                output = "QN" if "QN" in instance.pins else "Q"
                parity ^= 1 if output == "QN" else 0
                clocks.add(self.source(module, instance.pins.get("CLK", "'x"), context))
                enables.add(self.source(module, instance.pins.get("SE", "'x"), context))
                if output not in instance.pins:
                    raise ScanError(f"chain broken at {path}: {output} is open")
                net = instance.pins[output]
                where = path
            else:
                child = self.modules[instance.cell]
                end, inner, inner_parity, inner_clocks, inner_enables = self.segment(
                    child, pin, context + [(module, instance)], path + "/" + pin, visited)
                flops.extend(inner)
                parity ^= inner_parity
                clocks |= inner_clocks
                enables |= inner_enables
                if end not in instance.pins:
                    raise ScanError(f"chain broken at {path}: {end} is open")
                net = instance.pins[end]
                where = path + "/" + end

    def scan_flop_count(self, module):
        count = 0
        for instance in module.instances:
            if instance.kind == "scan":
                count += 1
            elif instance.kind == "block":
                count += self.scan_flop_count(self.modules[instance.cell])
        return count

    def plain_flop_count(self, module):
        count = 0
        for instance in module.instances:
            if instance.kind == "flop":
                count += 1
            elif instance.kind == "block":
                count += self.plain_flop_count(self.modules[instance.cell])
        return count


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def trace_chains(design, top):
    chains = []
    errors = []
    visited = set()
    ports = sorted((port for port in top.port_order if top.ports[port] == "input" and SCAN_IN.match(port)),
                   key=lambda port: (port.startswith("tx_"), port))
    for port in ports:
        for bit in sorted(top.bits(port), key=bit_index):
            try:
                end, flops, parity, clocks, enables = design.segment(top, bit, [], bit, visited)
                expected_end = SCAN_IN.sub(lambda found: (found.group(1) or "") + "scan_out", bit, count=1)
                if end != expected_end:
                    raise ScanError(f"the chain ends at {end}, not at {expected_end}")
                if not flops:
                    raise ScanError("the chain holds no scan flop")
            except ScanError as error:
                errors.append(f"{bit}: {error}")
                continue
            chains.append({"start": bit, "end": end, "length": len(flops), "parity": parity,
                           "clocks": clocks, "enables": enables})
    if not chains and not errors:
        errors.append(f"{top.name} has no scan_in or tx_scan_in port")
    return chains, errors, visited


# simulation

def write_cell_wrappers(path, design, used):
    lines = ["`timescale 1ns/1ps", ""]
    for cell in sorted(used):
        model = cell if cell in design.cells else base_cell(design.cells, cell)
        if model is None:
            raise ScanError(f"no model for cell {cell}")
        order = design.cells[model]["order"]
        pins = design.cells[model]["pins"]
        kind = Design.cell_kind(cell, pins)
        if not order:
            lines += [f"module scan_sim_{cell};", "endmodule", ""]
            continue
        lines.append(f"module scan_sim_{cell} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {pins[pin]} {pin};")
        # A flop output changes 1 ps after the clock edge, so that no flop sees its neighbour's new
        # value in the same time step through a zero-delay clock tree.
        delayed = [pin for pin in order if kind in ("scan", "flop") and pins[pin] == "output"]
        for pin in delayed:
            lines.append(f"  wire {pin}_cell;")
            lines.append(f"  assign #0.001 {pin} = {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if pin in delayed else f".{pin}({pin})" for pin in order)
        lines.append(f"  {model} u_cell ({connections});")
        lines += ["endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_sim_netlist(source, target, cells_used):
    instance = re.compile(r"^(\s+)(\w+_ASAP7_75t_(?:R|L|SL))(\s)", re.M)
    text = open(source).read()
    cells_used.update(found.group(2) for found in instance.finditer(text))
    with open(target, "w") as out:
        out.write(instance.sub(r"\1scan_sim_\2\3", text))


def write_bench(path, top, chains, cycles):
    clocks = set().union(*(chain["clocks"] for chain in chains))
    starts = {chain["start"]: index for index, chain in enumerate(chains)}
    ends = {chain["end"]: index for index, chain in enumerate(chains)}
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "", "module scan_sim_tb;", "",
             "  reg clock = 1'b0;",
             f"  reg [{count - 1}:0] chain_in = {count}'d0;",
             f"  wire [{count - 1}:0] chain_out;",
             f"  reg [{count - 1}:0] pattern [0:{cycles - 1}];",
             "  integer cycle;",
             "  integer record;", ""]
    connections = []
    for port in top.port_order:
        bits = top.bits(port)
        width = f"[{top.ranges[port][0]}:{top.ranges[port][1]}] " if port in top.ranges else ""
        lines.append(f"  wire {width}{port};")
        for bit in bits:
            if top.ports[port] == "input":
                if bit in clocks:
                    value = "clock"
                elif bit == SCAN_ENABLE:
                    value = "1'b1"
                elif bit in starts:
                    value = f"chain_in[{starts[bit]}]"
                else:
                    value = "1'b0"
                lines.append(f"  assign {bit} = {value};")
            elif bit in ends:
                lines.append(f"  assign chain_out[{ends[bit]}] = {bit};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", ""]
    half = SHIFT_PERIOD_NS / 2
    lines += ["  initial begin",
              '    $readmemb("pattern.txt", pattern);',
              '    record = $fopen("shift.txt", "w");',
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      chain_in = pattern[cycle];",
              f"      #{half} clock = 1'b1;",
              f"      #{half} clock = 1'b0;",
              '      $fdisplay(record, "%b", chain_out);',
              "    end",
              "    $fclose(record);",
              "    $finish;",
              "  end", "", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def run(command, log_path, cwd):
    with open(log_path, "w") as out:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=TIME_LIMIT)
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} ran past {TIME_LIMIT} s (log {log_path})")
    if result.returncode != 0:
        raise ScanError(f"{command[0]} ended with status {result.returncode} (log {log_path})")


# The lengths that a level's stitching recorded on its database, one property a chain
RECORDED_LENGTHS = """set block [ord::get_db_block]
set out [open {path} w]
foreach bterm [$block getBTerms] {{
  set property [odb::dbIntProperty_find $block "scan chain [$bterm getName]"]
  if {{$property ne "NULL"}} {{
    puts $out "[$bterm getName] [$property getValue]"
  }}
}}
close $out
"""


def recorded_lengths(work, index):
    path = os.path.join(work, f"lengths_{index}.txt")
    if not os.path.isfile(path):
        return {}
    return {port: int(length) for port, length in (line.split() for line in open(path) if line.strip())}


# The netlist written from a database is named after its top module.
def netlist_from(path, work, threads, index):
    if path.endswith(".v"):
        return path
    written = os.path.join(work, f"netlist_{index}.v")
    script = os.path.join(work, f"netlist_{index}.tcl")
    with open(script, "w") as out:
        out.write(f"read_db {os.path.abspath(path)}\nwrite_verilog {written}\n")
        out.write(RECORDED_LENGTHS.format(path=os.path.join(work, f"lengths_{index}.txt")))
    run(["openroad", "-no_splash", "-threads", str(threads), "-exit", script],
        os.path.join(work, f"netlist_{index}.log"), work)
    if not os.path.isfile(written):
        raise ScanError(f"openroad wrote no netlist from {path}")
    with open(written) as text:
        found = re.search(r"^module\s+(\w+)", text.read(), re.M)
    if not found:
        raise ScanError(f"the netlist of {path} holds no module")
    netlist = os.path.join(work, found.group(1) + ".v")
    if os.path.exists(netlist):
        raise ScanError(f"two databases hold module {found.group(1)}")
    os.rename(written, netlist)
    return netlist


# The bit leaving a chain of length L in cycle n is the bit shifted in at cycle n - L + 1, inverted
# when the chain has odd parity.
def compare(chain, index, pattern, observed):
    length = chain["length"]
    checked = range(length - 1, len(observed))
    wrong = [cycle for cycle in checked
             if observed[cycle][index] != str(int(pattern[cycle - length + 1][index]) ^ chain["parity"])]
    if not wrong:
        return len(checked), None
    best = None
    for delay in range(1, len(observed) + 1):
        for parity in (0, 1):
            cycles = range(delay - 1, len(observed))
            match = sum(observed[cycle][index] == str(int(pattern[cycle - delay + 1][index]) ^ parity)
                        for cycle in cycles)
            if cycles and (best is None or match / len(cycles) > best[2]):
                best = (delay, parity, match / len(cycles))
    detail = f"{len(wrong)} of {len(checked)} bits wrong, first in cycle {wrong[0]}"
    if best and best[2] > 0.99:
        detail += f"; the output matches a chain of {best[0]} flops with {'odd' if best[1] else 'even'} parity"
    else:
        detail += "; the output matches no chain length"
    return len(checked), detail


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a placed level")
    parser.add_argument("database", nargs="?",
                        default=os.path.join(ROOT, "build/fec_tile/results/asap7/fec_tile/base/3_place.odb"),
                        help="placed database (.odb) or its netlist (.v)")
    parser.add_argument("level", nargs="?", default="fec_tile")
    parser.add_argument("--block", action="append", default=[],
                        help="database or netlist of a hardened block inside the level")
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    level = arguments.level
    work = arguments.work or os.path.join(ROOT, "build/scan_sim", level)
    started = time.time()

    try:
        for tool in ("openroad", "iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise ScanError(f"{tool} is not installed")
        for path in [arguments.database] + arguments.block:
            if not os.path.isfile(path):
                raise ScanError(f"no file {path}")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)

        netlists = [netlist_from(path, work, arguments.threads, index)
                    for index, path in enumerate([arguments.database] + arguments.block)]
        log(level, f"netlists {', '.join(netlists)}")
        cells = read_cells()
        modules = []
        for path in netlists:
            modules.extend(Parser(open(path).read(), path).modules())
        design = Design(modules, cells)
        if level not in design.modules:
            raise ScanError(f"no module {level} in the netlists")
        top = design.modules[level]

        # A level with hardened blocks counts their chains from constants when it stitches, so every
        # traced chain must have the length that the stitching recorded.
        recorded = recorded_lengths(work, 0)
        if arguments.block and not recorded:
            raise ScanError(f"{arguments.database} records no stitched chain lengths")
        chains, errors, linked = trace_chains(design, top)
        for chain in chains:
            clocks = ", ".join(sorted(str(clock) for clock in chain["clocks"]))
            stitched = f" (stitched {recorded[chain['start']]})" if chain["start"] in recorded else ""
            log(level, f"traced {chain['start']} -> {chain['end']}: {chain['length']} flops on {clocks}, "
                       f"{'odd' if chain['parity'] else 'even'} parity{stitched}")
        for error in errors:
            log(level, f"FAIL {error}")
        differing = [chain for chain in chains
                     if chain["start"] in recorded and chain["length"] != recorded[chain["start"]]]
        for chain in differing:
            log(level, f"FAIL {chain['start']}: the chain holds {chain['length']} flops, "
                       f"the stitching counted {recorded[chain['start']]}")
        total = design.scan_flop_count(top)
        plain = design.plain_flop_count(top)
        log(level, f"{len(linked)} of {total} scan flops on the chains, {plain} flops without scan")
        if errors:
            raise ScanError(f"{len(errors)} of {len(errors) + len(chains)} chains do not trace through")
        if differing:
            raise ScanError(f"{len(differing)} of {len(chains)} chains differ from the stitched length")
        if len(linked) != total or plain:
            raise ScanError(f"{total - len(linked)} scan flops and {plain} flops without scan are on no chain")
        for chain in chains:
            if len(chain["clocks"]) != 1 or None in chain["clocks"]:
                clocks = ", ".join(sorted(str(clock) for clock in chain["clocks"]))
                raise ScanError(f"the flops of {chain['start']} take their clocks from {clocks}, not from one port")
            if chain["enables"] != {SCAN_ENABLE}:
                enables = ", ".join(sorted(str(enable) for enable in chain["enables"]))
                raise ScanError(f"the flops of {chain['start']} take SE from {enables}, not from {SCAN_ENABLE} alone")

        longest = max(chain["length"] for chain in chains)
        cycles = 2 * longest + MARGIN
        generator = random.Random(arguments.seed)
        pattern = ["".join(str(generator.randint(0, 1)) for _ in chains) for _ in range(cycles)]
        with open(os.path.join(work, "pattern.txt"), "w") as out:
            out.write("".join(line[::-1] + "\n" for line in pattern))

        used = set()
        sim_netlists = []
        for index, path in enumerate(netlists):
            target = os.path.join(work, f"sim_{index}_{os.path.basename(path)}")
            write_sim_netlist(path, target, used)
            sim_netlists.append(target)
        write_cell_wrappers(os.path.join(work, "cells.v"), design, used)
        write_bench(os.path.join(work, "scan_sim_tb.v"), top, chains, cycles)

        models = [os.path.join(CELL_MODELS, name) for name in CELL_FILES]
        run(["iverilog", "-g2012", "-s", "scan_sim_tb", "-o", "scan_sim.vvp"] + models +
            ["cells.v"] + sim_netlists + ["scan_sim_tb.v"], os.path.join(work, "compile.log"), work)
        if "will not be driven" in open(os.path.join(work, "compile.log")).read():
            raise ScanError("this Icarus leaves the cell models' delayed signals undriven; version 13 is needed")
        simulated = time.time()
        run(["vvp", "-n", "scan_sim.vvp"], os.path.join(work, "simulate.log"), work)
        log(level, f"{len(chains)} chains shifted {cycles} cycles in {time.time() - simulated:.0f} s")

        observed = [line.strip()[::-1] for line in open(os.path.join(work, "shift.txt"))]
        if len(observed) != cycles:
            raise ScanError(f"the simulation recorded {len(observed)} of {cycles} cycles")
        failed = 0
        for index, chain in enumerate(chains):
            checked, problem = compare(chain, index, pattern, observed)
            if problem:
                failed += 1
                log(level, f"FAIL {chain['start']} -> {chain['end']}: {problem}")
            else:
                log(level, f"PASS {chain['start']} -> {chain['end']}: {checked} bits through {chain['length']} flops")
        elapsed = time.time() - started
        if failed:
            log(level, f"FAIL, {failed} of {len(chains)} chains ({elapsed:.0f} s)")
            return 1
        log(level, f"PASS, {len(chains)} chains ({elapsed:.0f} s)")
        return 0
    except ScanError as error:
        log(level, f"FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
