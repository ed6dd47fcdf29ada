# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, and a planned clock trunk from the southwest corner.

![layout after the clock tree](runs/cts_place.png)

## Status

The trial netlist is complete: specification, reference model, full-size RTL, testbench, constraints and the flow
through detailed placement, with CI. The planned clock trunk and the tree below its taps are built, but global
routing still overflows, so there is no routed database, GDS or full sign-off run yet, and nothing is signed off.
The RTL is not frozen. Figures come from the runs named (records in `runs/`), on RTL at commit 9e9bd26 and the flow
at 670bcf7.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, ss_100C_1v60 with OCV | >= 0 | +0.228 ns after the tree (placement parasitics, estimate) | `clock_tree` C7 |
| hold, func, ss and ff | >= 0 | +0.365 ns (ss), +0.092 ns (ff) after the tree (estimate) | `clock_tree` C7 |
| setup and hold in shift | clean | not yet measured | |
| clk_line insertion delay | <= 3.8 ns | 5.121 ns at ss (miss), 2.74 at tt, 1.93 at ff (estimate) | `clock_tree`, `runs/trunk_table.rst` |
| clk_line skew, all regions | <= 0.7 ns | 0.992 ns at ss (miss), 0.48 at tt, 0.39 at ff (estimate) | `clock_tree` |
| head-port register spread | <= 0.45 ns | 0.076 ns at ss | `clock_tree` |
| clk_line flops behind a regional gate | >= 75% | 91.4% (6,309 of 6,904) | `clock_tree` |
| regional gate enables at their own clock pins | setup and hold >= 0, no exception | worst +4.60 ns setup, +1.81 ns hold | `clock_tree` |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (`FIGURE mark_latency_cycles`) | bench `test=workload` |
| line transfer per row | <= 128 cycles | 128 cycles (`FIGURE line_cycles`) | bench `test=workload` |
| static IR drop per rail | <= 3% | not yet measured (no routed layout) | |
| global route | no overflow | 93,263 after three iterations (miss) | `global_route` G5 |
| cells | about 38,000 planned, 76,000 ceiling | 57,439 at LANES = 4 | `trial_netlist` |
| utilization at floorplan, outline | 46%, 3:2 | 46.04%, 2,967.9 x 1,977.4 um core | `trial_netlist` |

Sign-off checks run so far: lock, design, bench, coverage and mutants pass on the RTL (CI); the early run passes on
the stitched database (CI); size, gate-level simulation, structure and crossings pass on the clock-tree database
(`runs/clock_tree.rst`). The layout, timing, IR, DRC and LVS checks wait for a routed layout.

Open items, each with its figure, are listed in `signoff/pending`.

## Layout

```
doc/            specification (interface.rst), plan (plan.rst), review table (design_review.rst)
rtl/            SystemVerilog, one module per file
model/          Python reference model and the generator of the bench's cases
tb/             self-checking testbench
tests/cases/    generated bench inputs and expected results
constraints/    SDC per mode
flow/           Yosys and OpenROAD scripts, one per stage
scripts/        the project's own checks
signoff/        sign-off configuration, locked limits, pending list
runs/           run table and records
```

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the sky130A
PDK in `$PDK_ROOT` with its SRAM macros, Python 3, GNU make, and the `signoff` command, which is the project's
sign-off.

## Use

- `make ci` is the test command. It runs sign-off's lock, design, bench, coverage and mutants checks, the reference
  model's self-test, the flow through global placement and scan stitching with its constraint, macro and supply
  checks, the floorplan and scan check, and the early sign-off run on the stitched database.
- `make place` builds through detailed placement into `build/corvus_rce/`, `make cts` through the clock tree.
- `make signoff` builds every stage to GDS, runs `signoff` in both modes at every corner and then the project's own
  scripts (`make signoff-scripts`: clock tree and trunk table, scan shift simulation, four-state reset check). It
  stops at global routing today.
- `make cases` writes the bench's cases from the reference model.
