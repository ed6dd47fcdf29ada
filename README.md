# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, and a planned clock trunk from the southwest corner.

![placed layout](runs/trial_place.png)

## Status

The trial netlist is complete: specification, reference model, RTL at full size, testbench, constraints and the
flow through detailed placement. The clock tree, routing and GDS are not built yet, so nothing is signed off and
most targets are not yet measured. Figures below come from the runs named, on RTL at commit 9e9bd26.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, ss_100C_1v60 with OCV | >= 0 | +2.263 ns after placement, ideal clocks (estimate) | `trial_netlist` |
| hold, func, ss_100C_1v60 | >= 0 | +0.249 ns after placement, ideal clocks (estimate) | `trial_netlist` |
| setup and hold in shift, hold at ff | clean | not yet measured | |
| clk_line insertion delay | <= 3.8 ns | not yet measured (no clock tree) | |
| clk_line skew, all regions | <= 0.7 ns | not yet measured (no clock tree) | |
| clk_line flops behind a regional gate | >= 75% | not yet measured | |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (`FIGURE mark_latency_cycles`) | bench `test=workload` |
| line transfer per row | <= 128 cycles | 128 cycles (`FIGURE line_cycles`) | bench `test=workload` |
| static IR drop per rail | <= 3% | not yet measured | |
| cells | about 38,000 planned, 76,000 ceiling | 57,439 at LANES = 4 | `trial_netlist` |
| utilization at floorplan, outline | 46%, 3:2 | 46.04%, 2,967.9 x 1,977.4 um core | `trial_netlist` |

Open items are listed in `signoff/pending`.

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
- `make place` builds through detailed placement into `build/corvus_rce/`.
- `make cases` writes the bench's cases from the reference model.
