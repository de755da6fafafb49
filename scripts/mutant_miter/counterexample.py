#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: counterexample.py AIGER_MAP CEX FIELDS_MAP")
map_path, cex_path, fields_path = sys.argv[1:4]

# input bits of the miter by name
values = {}
for line in open(cex_path):
    match = re.fullmatch(r"pi(\d+)@0=([01])\s*", line)
    if match:
        values[int(match.group(1))] = match.group(2)
ports = {}
for line in open(map_path):
    words = line.split()
    if words[0] == "input":
        ports.setdefault(words[3], {})[int(words[2])] = values.get(int(words[1]), "x")


def word(port, low, width):
    return "".join(ports[port].get(low + bit, "x") for bit in reversed(range(width)))


# control flags and inputs, then every flop whose two copies differ
layout = [line.split() for line in open(fields_path)]
shown = ["rst_n", "pos_valid", "pos_first", "pos_header", "cfg_threshold", "scan_en"]
line = " ".join(f"{port}={word(port, 0, len(ports[port]))}" for port in shown if port in ports)
for name, width, low in layout:
    if name.startswith("u_window_control."):
        line += f" {name.split('.')[1]}={word('state', int(low), int(width))}"
print(line)
if "mutant_state" in ports:
    for name, width, low in layout:
        mine = word("state", int(low), int(width))
        theirs = word("mutant_state", int(low), int(width))
        if mine != theirs:
            print(f"  {name}: {int(mine, 2):x} and {int(theirs, 2):x} in the mutant")
