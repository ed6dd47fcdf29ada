#!/usr/bin/env python3

import argparse
import glob

import re
import sys

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CHANNEL_UM = 60.0
GAP_UM = 560.0
ROUTER_GRID_UM = 6.9  # SRAM edges move by up to two gcells to clear the router's grid
EAST_STRIP_UM = 28.0
MIN_STRIP_UM = 14.0
PIN_EDGE_OFFSET_UM = {"R0": (4.8, 5.84), "MY": (1.06, 1.7)}  # west edge's offset into its gcell
UTILIZATION_PCT = (45.0, 47.0)
RATIO = 1.5
CHAIN_MAX = 600
SIGNAL_LAYERS = ("met1", "met2", "met3", "met4")
WEST_PREFIXES = ("mark_", "clk_cam", "ring_", "clk_ring", "enc_", "rst_", "scan_", "clk_line")
NORTH_PREFIXES = ("img_", "clk_img")


class Report:
    def __init__(self, path):
        self.path = path
        self.values = {}
        self.macros = []
        self.pins = []
        self.supplies = []
        self.gates = []
        self.chains = []
        with open(path) as handle:
            lines = [line.split() for line in handle if line.strip()]
        if not lines:
            raise ValueError(f"{path} is empty")
        for number, fields in enumerate(lines, 1):
            kind, rest = fields[0], fields[1:]
            if kind in ("die", "core", "site", "area_um2", "scan_flops", "spare_flops"):
                self.values[kind] = [float(value) for value in rest]
            elif kind == "macro":
                name, master, orient, status = rest[:4]
                self.macros.append((name, master, orient, status, [float(value) for value in rest[4:8]]))
            elif kind == "pin":
                self.pins.append((rest[0], rest[1], float(rest[2]), float(rest[3])))
            elif kind == "supply":
                self.supplies.append((rest[0], rest[1]))
            elif kind == "gate":
                self.gates.append((rest[0], rest[1]))
            elif kind == "chain":
                self.chains.append((int(rest[0]), int(rest[1]), rest[2], int(rest[3]), rest[4:]))
            else:
                raise ValueError(f"{path}:{number}: unknown line '{' '.join(fields)}'")
        for key in ("die", "core", "site", "area_um2"):
            if key not in self.values:
                raise ValueError(f"{path} has no '{key}' line")


class Checker:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failures.append(message)


def row_order(name):
    return [int(number) for number in re.findall(r"[0-9]+", name)]


def check_outline(check, report):
    left, bottom, right, top = report.values["core"]
    width, height = right - left, top - bottom
    check.expect(abs(width / height - RATIO) <= 0.01, f"core is {width:.1f} x {height:.1f} um, ratio {width / height:.3f}, not 3:2")
    cell, macro, _ = report.values["area_um2"]
    utilization = 100.0 * (cell + macro) / (width * height)
    low, high = UTILIZATION_PCT
    check.expect(low <= utilization <= high, f"utilization at the floorplan is {utilization:.2f}%, not 46% +/- 1")
    return utilization


def check_macros(check, report):
    left, bottom, right, top = report.values["core"]
    row_height = report.values["site"][1]
    srams = sorted((macro for macro in report.macros if macro[1] == SRAM), key=lambda macro: row_order(macro[0]))
    check.expect(len(srams) == 8, f"{len(srams)} SRAMs found, 8 expected")
    if len(srams) != 8:
        return
    for row, (name, _, orient, status, box) in enumerate(srams):
        expected = "MY" if row % 2 == 0 else "R0"
        check.expect(orient == expected, f"SRAM row {row} ({name}) is {orient}, not {expected}")
        check.expect(status in ("FIRM", "LOCKED"), f"SRAM row {row} ({name}) is {status}, not fixed")
        low, high = PIN_EDGE_OFFSET_UM.get(orient, (0.0, 0.0))
        offset = box[0] % ROUTER_GRID_UM
        check.expect(low - 0.005 <= offset <= high + 0.005,
                     f"SRAM row {row} ({name}) has its west edge {offset:.2f} um into a gcell, not {low} to {high}")
        low, high = PIN_EDGE_OFFSET_UM["R0"]
        offset = box[1] % ROUTER_GRID_UM
        check.expect(low - 0.005 <= offset <= high + 0.005,
                     f"SRAM row {row} ({name}) has its south edge {offset:.2f} um into a gcell, not {low} to {high}")
    west = [srams[row][4] for row in range(0, 8, 2)]
    east = [srams[row][4] for row in range(1, 8, 2)]
    check.expect(len({box[0] for box in west}) == 1, "even rows are not in one west column")
    check.expect(len({box[0] for box in east}) == 1, "odd rows are not in one east column")
    gap = east[0][0] - west[0][2]
    check.expect(GAP_UM <= gap <= GAP_UM + ROUTER_GRID_UM, f"gap between the columns is {gap:.2f} um, not 560 to 567")
    strip = right - east[0][2]
    check.expect(EAST_STRIP_UM <= strip <= EAST_STRIP_UM + ROUTER_GRID_UM + 1.0,
                 f"east strip is {strip:.2f} um, not 28 to 36")
    for band in range(4):
        low, high = west[band], east[band]
        check.expect(low[1] == high[1], f"band {band}: rows {2 * band} and {2 * band + 1} are not level")
        below = bottom if band == 0 else west[band - 1][3]
        channel = low[1] - below
        flush = band == 0 and channel == 0.0
        check.expect(flush or CHANNEL_UM <= channel <= CHANNEL_UM + 2 * ROUTER_GRID_UM + row_height + 0.01,
                     f"channel under band {band} is {channel:.2f} um, not 60 to 77")
    north = top - west[3][3]
    check.expect(north == 0.0 or north >= MIN_STRIP_UM, f"north strip is {north:.2f} um: rows under 14 um get no tap")
    check.expect(west[0][0] > left + MIN_STRIP_UM, "SRAM array leaves no rows west of it")
    return srams


def side_of(report, x, y):
    left, bottom, right, top = report.values["die"]
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    return min(distances, key=distances.get)


def check_pins(check, report, srams):
    gap_left = srams[0][4][2]
    gap_right = srams[1][4][0]
    channels = []
    below = report.values["core"][1]
    for band in range(4):
        box = srams[2 * band][4]
        channels.append((below, box[1]))
        below = box[3]
    west_pins = []
    named = {}
    for name, layer, x, y in report.pins:
        named[name] = (layer, x, y)
        side = side_of(report, x, y)
        check.expect(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        head = re.match(r"head([0-9])_", name)
        if head:
            low, high = channels[int(head.group(1)) // 2]
            check.expect(side == "east" and low <= y <= high,
                         f"pin {name} at {x:.1f} {y:.1f} ({side}) is not on the east edge in band {int(head.group(1)) // 2}'s channel")
        elif name.startswith(NORTH_PREFIXES):
            check.expect(side == "north" and gap_left < x < gap_right,
                         f"pin {name} at {x:.1f} {y:.1f} ({side}) is not on the north edge above the gap")
        elif name.startswith(WEST_PREFIXES):
            check.expect(side == "west", f"pin {name} at {x:.1f} {y:.1f} is on the {side} edge, not west")
            west_pins.append((y, name))
        else:
            check.expect(False, f"pin {name} belongs to no interface")
    check.expect("clk_line" in named, "clk_line has no pin")
    supply_layers = {layer for _, layer in report.supplies}
    check.expect(supply_layers == {"met5"}, f"supply pins are on {sorted(supply_layers)}, not met5 alone")
    if west_pins:
        check.expect(min(west_pins)[1] == "clk_line", f"lowest west pin is {min(west_pins)[1]}, not clk_line")


def check_scan(check, report):
    check.expect(len(report.gates) >= 5, f"{len(report.gates)} clock gates found, at least 5 expected")
    for gate, source in report.gates:
        check.expect(source == "scan_en", f"clock gate {gate} has its test pin on {source}, not scan_en")
    scan_flops, chained = report.values.get("scan_flops", [0, 0])
    check.expect(scan_flops > 0, "no scan flop in the placed design")
    check.expect(scan_flops == chained, f"{int(chained)} of {int(scan_flops)} scan flops are in chains")
    check.expect(len(report.chains) > 0, "no scan chain")
    for chain, length, end, in_sync, clocks in report.chains:
        check.expect(end == f"scan_out[{chain}]", f"chain {chain} ends at {end}, not scan_out[{chain}]")
        check.expect(0 < length <= CHAIN_MAX, f"chain {chain} has {length} flops")
        check.expect(len(clocks) == 1 and not clocks[0].startswith("none"), f"chain {chain} mixes clocks {clocks}")
        check.expect(in_sync == 0, f"chain {chain} holds {in_sync} synchronizer flops")


def check_settings(check, flow_dir):
    scripts = sorted(glob.glob(f"{flow_dir}/*.tcl"))
    check.expect(bool(scripts), f"no flow scripts in {flow_dir}")
    routing = 0
    for path in scripts:
        text = open(path).read()
        for match in re.finditer(r"set_routing_layers\s+(.*)", text):
            routing += 1
            for layer_range in re.findall(r"-signal\s+(\S+)", match.group(1)):
                top_layer = layer_range.split("-")[-1]
                check.expect(top_layer in SIGNAL_LAYERS, f"{path}: signals routed up to {top_layer}")
        for match in re.finditer(r"place_pins\s+(.*)", text):
            for layer in re.findall(r"-(?:hor|ver)_layers\s+(\S+)", match.group(1)):
                check.expect(layer in SIGNAL_LAYERS, f"{path}: pins placed on {layer}")
    check.expect(routing > 0, "no set_routing_layers in the flow")


def main():
    parser = argparse.ArgumentParser(description="Check the floorplan and scan targets.")
    parser.add_argument("--floorplan", required=True, help="report of the floorplan database")
    parser.add_argument("--placed", required=True, help="report of the placed and stitched database")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    arguments = parser.parse_args()
    check = Checker()
    try:
        floorplan = Report(arguments.floorplan)
        placed = Report(arguments.placed)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL cannot read the reports: {error}")
        return 1
    utilization = check_outline(check, floorplan)
    srams = check_macros(check, placed)
    if srams:
        check_pins(check, placed, srams)
    check_scan(check, placed)
    check_settings(check, arguments.flow)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"utilization at the floorplan {utilization:.2f}%, {len(placed.chains)} chains")
    print(f"{check.passed} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
