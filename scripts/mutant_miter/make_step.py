#!/usr/bin/env python3
import json
import math
import re
import sys

if len(sys.argv) not in (6, 7):
    sys.exit("usage: make_step.py MUTATED_V RTL_JSON MODULE MUTANT|none OUT_V [OUT_FIELDS]")
source_path, json_path, module, mutant, out_path = sys.argv[1:6]
text = open(source_path).read()

# tile module alone
start = text.index("module fec_tile(")
end = text.index("endmodule", start) + len("endmodule")
tile = text[start:end]

# mutant selector
width = int(re.search(r"module signoff_select\(output \[(\d+):0\] on\);", text).group(1)) + 1
selector = re.search(r"  signoff_select signoff_select \(\n    \.on\((\S+)\)\n  \);\n", tile)
if mutant == "none":
    value = f"{width}'d0"
elif int(mutant) < width:
    value = f"{width}'d1 << {int(mutant)}"
else:
    sys.exit(f"mutant {mutant} is outside the {width} selector bits")
tile = tile.replace(selector.group(0), f"  assign {selector.group(1)} = {value};\n")

# Each gated clock becomes the load enable ENA | SE of its flops.
gate_pattern = re.compile(
    r"  ICGx1_ASAP7_75t_R \\?(\S+)\s+\(\n    \.CLK\(clk\),\n    \.ENA\((\S+)\),\n"
    r"    \.GCLK\((\S+)\),\n    \.SE\((\S+)\)\n  \);\n")
gates = {}


def replace_gate(match):
    gates[match.group(3)] = match.group(1)
    return f"  assign {match.group(3)} = {match.group(2)} | {match.group(4)};\n"


tile = gate_pattern.sub(replace_gate, tile)
if "ICGx1" in tile:
    sys.exit("a clock gate was not matched")

# The mutated netlist keeps no flop names, but it writes its flops in the order of the RTL netlist's
# flop cells, so the names come from there and each pair must agree in width and clock.
design = json.load(open(json_path))["modules"]["fec_tile"]
drivers = {}
for name, cell in design["cells"].items():
    if cell["type"].startswith("ICGx1"):
        drivers[cell["connections"]["GCLK"][0]] = name
for name, port in design["ports"].items():
    if port["direction"] == "input" and len(port["bits"]) == 1:
        drivers.setdefault(port["bits"][0], name)
named_flops = []
for name, cell in design["cells"].items():
    if cell["type"] == "$dff":
        named_flops.append((name.removeprefix("$driver$"), int(cell["parameters"]["WIDTH"], 2),
                            drivers.get(cell["connections"]["CLK"][0], "?")))

widths = {}
for match in re.finditer(r"^  reg (\[(\d+):0\] )?(\S+);$", tile, re.M):
    widths[match.group(3)] = int(match.group(2)) + 1 if match.group(2) else 1

flop_pattern = re.compile(r"  always @\(posedge (\S+)\)\n    (\S+) <= (.*);\n")
flops = []


def replace_flop(match):
    clock, target, value = match.groups()
    offset = sum(flop[1] for flop in flops)
    high = offset + widths[target] - 1
    flops.append((target, widths[target], clock))
    if clock in ("clk", "tx_clk"):
        return f"  assign next_state[{high}:{offset}] = {value};\n"
    if clock not in gates:
        sys.exit(f"flop {target} on unknown clock {clock}")
    return f"  assign next_state[{high}:{offset}] = {clock} ? {value} : {target};\n"


tile = flop_pattern.sub(replace_flop, tile)
if "always @" in tile:
    sys.exit("a flop was not matched")
if len(flops) != len(named_flops):
    sys.exit(f"{len(flops)} flops in {source_path}, {len(named_flops)} in {json_path}")

offset = 0
layout = []
for (target, width, clock), (name, named_width, named_clock) in zip(flops, named_flops):
    if width != named_width or gates.get(clock, clock) != named_clock:
        sys.exit(f"flop {target} ({width} bits on {gates.get(clock, clock)}) does not match {name} "
                 f"({named_width} bits on {named_clock})")
    range_text = f"[{width - 1}:0] " if width > 1 else ""
    declaration = f"  reg {range_text}{target};\n"
    if declaration not in tile:
        sys.exit(f"no declaration for {target}")
    tile = tile.replace(declaration, f"  wire {range_text}{target};\n"
                        f"  assign {target} = state[{offset + width - 1}:{offset}];\n")
    layout.append((name, width, offset))
    offset += width

tile = tile.replace("module fec_tile(", f"module {module}(state, next_state, ", 1)
tile = tile.replace("  input clk;\n", f"  input [{offset - 1}:0] state;\n  output [{offset - 1}:0] next_state;\n"
                    "  input clk;\n", 1)
open(out_path, "w").write(tile + "\n")

print(f"{module}: {len(flops)} flops, {offset} state bits, {len(gates)} clock gates")
if len(sys.argv) == 6:
    sys.exit(0)

# Named fields of the state, with slot and group indices as packed dimensions. OUT_FIELDS.sv unpacks the
# state into them and packs them back, and OUT_FIELDS.svh declares them.
prefixes = [
    (r"g_slot\[(\d+)\]\.u_row\.", "row_"),
    (r"g_slot\[(\d+)\]\.u_slot\.g_group\[(\d+)\]\.(?:group_)?", "group_"),
    (r"u_window_control\.", "control_"),
    (r"u_retire\.", "retire_"),
    (r"u_pass_stage\.", "pass_"),
    (r"", ""),
]
fields = {}
for name, width, bit in layout:
    for pattern, prefix in prefixes:
        match = re.fullmatch(pattern + r"(\w+)", name)
        if match:
            break
    if not match:
        sys.exit(f"flop {name} has no field name")
    field = prefix + match.groups()[-1]
    indices = tuple(int(index) for index in match.groups()[:-1])
    fields.setdefault(field, {"width": width, "bits": {}})["bits"][indices] = bit

declarations = []
unpack = []
pack = []
for field, entry in fields.items():
    indices = list(entry["bits"])
    counts = [max(index[level] for index in indices) + 1 for level in range(len(indices[0]))]
    if len(indices) != math.prod(counts):
        sys.exit(f"field {field} has gaps")
    dimensions = "".join(f"[{count - 1}:0]" for count in counts)
    bit_range = f"[{entry['width'] - 1}:0]" if entry["width"] > 1 else ""
    declarations.append(" ".join(part for part in ("logic", dimensions + bit_range, field) if part))
    for index, bit in entry["bits"].items():
        select = "".join(f"[{value}]" for value in index)
        unpack.append(f"  assign {field}{select} = state[{bit + entry['width'] - 1}:{bit}];")
        pack.append(f"  assign state[{bit + entry['width'] - 1}:{bit}] = {field}{select};")

fields_path = sys.argv[6]
open(fields_path + ".svh", "w").write("".join(f"{declaration};\n" for declaration in declarations))
open(fields_path + ".map", "w").write("".join(f"{name} {width} {bit}\n" for name, width, bit in layout))
outputs = ",\n".join(f"  output {declaration}" for declaration in declarations)
inputs = ",\n".join(f"  input {declaration} = '0" for declaration in declarations)
open(fields_path + ".sv", "w").write(
    f"module tile_fields (\n  input logic [{offset - 1}:0] state,\n{outputs}\n);\n\n" + "\n".join(unpack)
    + f"\n\nendmodule\n\nmodule tile_pack (\n  output logic [{offset - 1}:0] state,\n{inputs}\n);\n\n"
    + "\n".join(pack) + "\n\nendmodule\n")
