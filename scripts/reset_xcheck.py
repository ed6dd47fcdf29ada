#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_model import write_sram_model

parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus Verilog, the resets together and each alone.")
parser.add_argument("--root", default=".", help="checkout whose design.json and RTL are simulated")
parser.add_argument("--design", help="design description whose RTL is simulated, with paths from the current folder")
parser.add_argument("--work", default="build/signoff_scripts/reset_xcheck", help="folder for the simulation")
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
project = os.path.dirname(here)
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL reset_xcheck: {message}")


def finish():
    if failures:
        print(f"reset_xcheck: {len(failures)} failed")
        sys.exit(1)
    print("reset_xcheck: passed")
    sys.exit(0)


# SOURCES
try:
    if arguments.design:
        with open(arguments.design) as handle:
            design = json.load(handle)
        sources = list(design["files"])
    else:
        with open(os.path.join(arguments.root, "design.json")) as handle:
            design = json.load(handle)
        sources = [os.path.join(arguments.root, name) for name in design["files"]]
    sram = write_sram_model(arguments.work)
except (OSError, KeyError, ValueError, RuntimeError) as error:
    fail(f"cannot collect the sources: {error}")
    finish()

for source in sources:
    if not os.path.isfile(source):
        fail(f"{source} is missing")
if failures:
    finish()

bench = os.path.join(here, "reset_xcheck_tb.sv")
gate_model = os.path.join(project, "tests/cases/sdlclkp_model.v")
image = os.path.join(arguments.work, "reset_xcheck.vvp")

# COMPILE
compile_command = ["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb", bench, *sources, gate_model, sram]
result = subprocess.run(compile_command, capture_output=True, text=True)
with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
    handle.write(" ".join(compile_command) + "\n" + result.stdout + result.stderr)
if result.returncode != 0:
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    fail(f"Icarus compile failed: {errors[:3]}")
    finish()

# SIMULATE
try:
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=600)
except subprocess.TimeoutExpired:
    fail("simulation did not end within 600 s")
    finish()
with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)

first_unknown = {}
phases = []
summary = None
for line in result.stdout.splitlines():
    match = re.match(r"UNKNOWN (\S+) = (\S+) at (\d+) ps, clk_line cycle (\d+) after (.+)$", line)
    if match:
        first_unknown.setdefault((match.group(1), match.group(5)), (match.group(2), int(match.group(4))))
        continue
    match = re.match(r"PHASE (.+): (\d+) clk_line cycles, (\d+) unknown values, (\d+) fires, (\d+) line starts, "
                     r"(\d+) records, (\d+) image beats, (\d+) ring frames", line)
    if match:
        phases.append((match.group(1), [int(value) for value in match.groups()[1:]]))
        continue
    match = re.match(r"CHECKED (\d+) clk_line cycles after the resets, (\d+) outputs checked per cycle, (\d+) unknown values", line)
    if match:
        summary = [int(value) for value in match.groups()]

if result.returncode != 0 or summary is None:
    fail(f"simulation did not finish (exit {result.returncode}), see {arguments.work}/simulation.log")
    finish()

# Each phase must have carried traffic in every domain, or an unknown could stay hidden behind idle inputs.
cycles, outputs, unknown_count = summary
expected = ["the resets", "rst_ring_n alone", "rst_cam_n alone", "rst_img_n alone", "rst_line_n alone"]
if [name for name, _ in phases] != expected:
    fail(f"phases run: {[name for name, _ in phases]}, expected {expected}")
for name, (length, unknown, fires, starts, records, beats, frames) in phases:
    print(f"reset_xcheck: after {name}: {length} cycles, {unknown} unknown values, {fires} fires, {starts} line starts, "
          f"{records} records, {beats} image beats")
    if min(length, fires, starts, records, beats) == 0:
        fail(f"no traffic of some kind after {name}")
for (name, phase), (value, cycle) in sorted(first_unknown.items()):
    fail(f"{name} is unknown ({value}) at clk_line cycle {cycle}, after {phase}")
if unknown_count and not first_unknown:
    fail(f"{unknown_count} unknown output values")
print(f"reset_xcheck: {outputs} outputs checked over {cycles} clk_line cycles, {unknown_count} unknown values")
finish()
