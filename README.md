# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, and a planned clock trunk from the southwest corner.

![routed layout](runs/routed.png)

## Status

The RTL, testbench, constraints and the flow to a routed layout are in place. The RTL has not changed since commit
9e9bd26 and is frozen at that commit (see below). The floorplan was reworked for routing (`doc/design_review.rst`,
row P1): each bar's logic sits beside its own SRAM band, and the SRAM edges are set off the global router's grid.
The clock trunk was rebuilt with a trunk for every tap point and `clkinv_16` repeaters. Nothing is signed off yet.

The first routed layout and its GDS exist (`runs/routed.rst`), but detailed routing was stopped after five
passes with 38,178 violations, setup misses by 3.157 ns at the slow corner on the odd rows' slot flags, and the
routed clock misses its insertion and skew targets. The flow as committed moves those slot flags next to the bars'
decision logic, which met setup and cut the overflow to 1,697 at global route; it has not been routed yet.
Sign-off's checks were run group by group on the routed layout (`runs/routed.rst`): logic, power, IR, grid,
placement, macros and the timing set-up checks pass, shift mode meets setup and hold, and routing, antennas,
functional setup, clock slew at the typical corner and electrical limits fail.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, ss_100C_1v60 with OCV | >= 0 | -3.157 ns, 74 endpoints, by sign-off on the routed layout (miss; -1.769 ns by the flow's own extraction); +0.025 ns at global route with the committed flow | `routed` |
| hold, func, ss and ff | >= 0 | +0.063 ns at ff, +0.324 ns at ss, by sign-off on the routed layout | `routed` |
| setup and hold in shift | clean | setup +1.426 ns (ss), hold +0.063 ns (ff), by sign-off on the routed layout | `routed` |
| clk_line insertion delay | <= 3.8 ns | 4.023 ns at ss on the routed layout (miss), 2.259 ns at tt, 1.460 ns at ff; 3.627 ns after the tree (estimate) | `routed`, `runs/trunk_table.rst` |
| clk_line skew, all regions | <= 0.7 ns | 1.087 ns at ss on the routed layout (miss), 0.660 ns at tt, 0.405 ns at ff; 0.541 ns after the tree (estimate) | `routed`, `runs/trunk_table.rst` |
| head-port register spread | <= 0.45 ns | 0.205 ns at ss, 0.119 ns at tt, 0.080 ns at ff on the routed layout | `routed`, `runs/trunk_table.rst` |
| clk_line flops behind a regional gate | >= 75% | 91.4% (6,309 of 6,904) | `clock_tree` |
| regional gate enables at their own clock pins | setup and hold >= 0, no exception | all five met on the routed layout at every corner: setup >= +7.834 ns (ss), hold >= +1.288 ns (ff) | `routed` (`make signoff-scripts`) |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (`FIGURE mark_latency_cycles`) | bench `test=workload` |
| line transfer per row | <= 128 cycles | 128 cycles (`FIGURE line_cycles`) | bench `test=workload` |
| static IR drop per rail | <= 3% | 0.242% VPWR, 0.240% VGND at 89.02 mW (`test=workload`, tt), by sign-off | `routed` |
| global route | no overflow | 5,334 after ten iterations (miss) | `routed` |
| detailed route | no violation | 38,178 after five passes (miss) | `routed` |
| coverage | 90% of lines and branches | 99.4% lines, 98.6% branches | CI (`signoff --only coverage`) |
| cells | about 38,000 planned, 76,000 ceiling | 57,439 at LANES = 4 | `trial_netlist` |
| utilization at floorplan, outline | 46%, 3:2 | 46.04%, 2,967.9 x 1,977.4 um core | `trial_netlist` |

Open items, each with its figure, are listed in `signoff/pending`.

### RTL freeze and outline

The RTL is frozen at commit 9e9bd26: the runs of the layout called for no RTL change, and coverage in CI is 99.4% of
lines and 98.6% of branches. Later RTL changes need a reason from a report, a review or a failing test. The outline
at the freeze:

| item | value |
|---|---|
| die | 2,988.38 x 1,998.91 um, 5.973 mm2 |
| core | 2,967.92 x 1,977.44 um (10.12, 10.88 to 2,978.04, 1,988.32), 5.869 mm2 |
| utilization at the floorplan | 46.04% (standard cells and SRAMs over the core) |
| SRAM columns (x of the lower left corner) | 1,448.54 and 2,193.74 um |
| SRAM bands (y of the lower left corner) | 81.60, 571.20, 1,055.36 and 1,544.96 um |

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
  scripts (`make signoff-scripts`: clock tree and trunk table, scan shift simulation, four-state reset check). The
  stages after the clock tree are global route with antenna diodes, detailed route (up to 30 passes, about an hour
  on 14 threads), an ECO stage that repairs timing and electrical limits with extracted parasitics and routes the
  changed nets again, the final database and the GDS.
- `make cases` writes the bench's cases from the reference model.
