#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Counts the clock gates of a Verilog netlist that drive an SRAM's "
                                             "clk0 pin alone.")
parser.add_argument("netlist")
parser.add_argument("--gates", type=int, required=True, help="gates expected, one for each SRAM")
parser.add_argument("--name", default="u_sram_gate", help="part of each gate's instance name")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    text = handle.read()

# INSTANCES
# Each instance is read as its cell, its name and its pin connections.
instances = []
for cell, name, body in re.findall(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)\s*(?:,|$)", body, re.S)}
    instances.append((cell, name, pins))

loads = {}
for cell, name, pins in instances:
    for pin, net in pins.items():
        loads.setdefault(net, []).append((cell, name, pin))

failures = []
srams = [(name, pins) for cell, name, pins in instances if cell.startswith("sky130_sram_")]
gates = [(name, pins) for cell, name, pins in instances if "__sdlclkp_" in cell and arguments.name in name]
for name, pins in gates:
    net = pins.get("GCLK", "")
    others = [(cell, f"{load}/{pin}") for cell, load, pin in loads.get(net, []) if load != name]
    if len(others) != 1 or not others[0][0].startswith("sky130_sram_") or not others[0][1].endswith("/clk0"):
        failures.append(f"{name} drives {', '.join(pin for _, pin in others) or 'nothing'}, not one SRAM clk0")
    if pins.get("SCE") != "scan_en":
        failures.append(f"{name} has its SCE on {pins.get('SCE')}, not scan_en")
gated = {pins.get("GCLK") for name, pins in gates}
for name, pins in srams:
    if pins.get("clk0") not in gated:
        failures.append(f"{name}/clk0 is on {pins.get('clk0')}, which no {arguments.name} drives")
if len(gates) != arguments.gates:
    failures.append(f"{len(gates)} gates named *{arguments.name}*, expected {arguments.gates}")

for failure in failures:
    print(f"FAIL check_gates: {failure}")
if failures:
    sys.exit(1)
print(f"check_gates: {len(gates)} gates in {arguments.netlist}, each alone on one SRAM's clk0, SCE on scan_en")
