#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from sram_model import write_sram_model

parser = argparse.ArgumentParser(description="Scan shift through every chain of a stitched database's netlist.")
parser.add_argument("--database", default=os.environ.get("DATABASE"), help="stitched database to write the netlist from")
parser.add_argument("--chains", default="build/corvus_rce/reports/scan_chains.txt", help="chain table of the stitching")
parser.add_argument("--work", default="build/signoff_scripts/scan_shift", help="folder for the netlist and simulation")
arguments = parser.parse_args()

here = os.path.dirname(os.path.abspath(__file__))
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL scan_shift: {message}")


def finish():
    if failures:
        print(f"scan_shift_sim: {len(failures)} failed")
        sys.exit(1)
    print("scan_shift_sim: passed")
    sys.exit(0)


for path in (arguments.database or "", arguments.chains):
    if not os.path.isfile(path):
        fail(f"input missing: '{path}'")
if failures:
    finish()
os.makedirs(arguments.work, exist_ok=True)

# CHAIN LENGTHS
# The stitching writes one line per chain: index, clock, flop count, first and last flop.
lengths = {}
with open(arguments.chains) as handle:
    for number, line in enumerate(handle, 1):
        fields = line.split()
        if not fields or fields[0] == "chain":
            continue
        try:
            lengths[int(fields[0])] = (int(fields[2]), fields[1])
        except (IndexError, ValueError):
            fail(f"cannot parse line {number} of {arguments.chains}: {line.rstrip()!r}")
if not lengths or sorted(lengths) != list(range(len(lengths))):
    fail(f"{arguments.chains} does not list chains 0 to N-1: {sorted(lengths)}")
if failures:
    finish()

# NETLIST
netlist = os.path.join(arguments.work, "netlist.v")
environment = dict(os.environ, DATABASE=arguments.database, NETLIST=netlist)
result = subprocess.run(["openroad", "-no_init", "-exit", os.path.join(here, "write_netlist.tcl")], env=environment,
                        capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(netlist):
    fail(f"write_verilog failed: {result.stdout[-300:]} {result.stderr[-300:]}")
    finish()
with open(netlist) as handle:
    width = re.search(r"input \[(\d+):0\] scan_in;", handle.read())
if width is None or int(width.group(1)) + 1 != len(lengths):
    fail(f"the netlist's scan_in has {int(width.group(1)) + 1 if width else 0} bits for {len(lengths)} chains")
    finish()

# COMPILE
kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
image = os.path.join(arguments.work, "scan_shift.vvp")
# Only the flops get a delay, so a zero-delay clock tree cannot race the data.
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-o", image, "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={len(lengths)}", os.path.join(here, "scan_shift_tb.sv"),
                   os.path.join(kit, "primitives.v"), os.path.join(kit, "sky130_fd_sc_hd.v"),
                   write_sram_model(arguments.work), netlist]
start = time.time()
result = subprocess.run(compile_command, capture_output=True, text=True)
with open(os.path.join(arguments.work, "compile.log"), "w") as handle:
    handle.write(" ".join(compile_command) + "\n" + result.stdout + result.stderr)
if result.returncode != 0:
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    fail(f"Icarus compile failed: {errors[:3]}")
    finish()
compile_seconds = time.time() - start

# SIMULATE
plusargs = [f"+length{chain}={length}" for chain, (length, _) in sorted(lengths.items())]
start = time.time()
try:
    result = subprocess.run(["vvp", "-n", image, *plusargs], capture_output=True, text=True, timeout=1200)
except subprocess.TimeoutExpired:
    fail("simulation did not end within 1200 s")
    finish()
with open(os.path.join(arguments.work, "simulation.log"), "w") as handle:
    handle.write(result.stdout + result.stderr)

results = {}
shifted = None
enables = None
for line in result.stdout.splitlines():
    if line.startswith("ENABLES "):
        enables = line.split(" ", 1)[1]
    match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) errors (\d+) first_error (-?\d+)", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    match = re.match(r"SHIFTED (\d+) cycles after (\d+) functional clk_line cycles", line)
    if match:
        shifted = [int(value) for value in match.groups()]
if result.returncode != 0 or shifted is None:
    fail(f"simulation did not finish (exit {result.returncode}), see {arguments.work}/simulation.log")
    finish()

for chain, (length, clock) in sorted(lengths.items()):
    if chain not in results:
        fail(f"chain {chain} has no result")
        continue
    _, compared, errors, first_error = results[chain]
    if errors or compared == 0:
        fail(f"chain {chain} ({clock}, {length} flops): {errors} of {compared} bits wrong at scan_out[{chain}], "
             f"first for the bit driven in shift cycle {first_error}")
    else:
        print(f"PASS scan_shift: chain {chain} ({clock}): scan_out[{chain}] gives scan_in[{chain}] after {length} "
              f"cycles, {compared} bits")
print(f"scan_shift_sim: regional gate enables when the shift started: {enables}")
print(f"scan_shift_sim: {shifted[0]} shift cycles after {shifted[1]} functional clk_line cycles, netlist of "
      f"{arguments.database}, compile {compile_seconds:.0f} s, simulation {time.time() - start:.0f} s")
finish()
