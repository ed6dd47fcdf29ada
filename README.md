# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, and a planned clock trunk from the southwest corner.

![routed layout, run E](runs/full_signoff.png)

## Status

The RTL, testbench, constraints and the whole flow to a routed GDS are in place, and `make signoff` runs from a
clean build to sign-off and the project's own scripts. The design is not signed off.

The floorplan is in its second revision (`doc/plan.rst`, Floorplan; `runs/floorplan_revision.rst`): the west SRAM
column is mirrored so that both SRAMs of a band face a 563 um logic gap that holds the bars, the register file, the
encoder and the image path, and every SRAM pin edge sits so that its pins lie in a free gcell of the global router.
On the revised floorplan, with a 700 um west region that bounds the routability-driven placement of the estimator,
global routing ends with 706 overflow after ten iterations (run B's floorplan: 835) and detailed routing with 118
violations after 30 passes. Sign-off of that routed layout (run E, flow at ea66565, `runs/full_signoff.rst`) finds
setup met in both modes at every corner (run B missed it by 0.667 ns), 213 slew pins at ss (812), 99 antenna nets
(132), and misses hold by up to 0.078 ns on 20 endpoints, because its ECO, which repairs hold, slew and antennas,
stopped on a pin without access (`DRT-1231`) and the run went on without it (`make signoff ECO=off`). Routing, LVS
and DRC faults sit at channel 2's west end, where the crossings between the estimator and the gap run.

The RTL changed once after the freeze at 9e9bd26: a bench run written from the specification's table of meetings
(`test=meetings`) showed that a transfer running when `IMG_EN` is set moved the row's line pointer after the
restart, so commit 15bb148 marks such a transfer stale.

| target | limit | measured | run |
|---|---|---|---|
| setup, func, ss_100C_1v60 with OCV | >= 0 | met at every corner in both modes | `full_signoff` E (without the ECO) |
| hold, func, ss and ff | >= 0 | -0.066 ns at ff (13 endpoints), -0.006 ns at ss, -0.078 ns at tt (miss) | `full_signoff` E (without the ECO) |
| setup and hold in shift | clean | setup met; hold as in func (miss) | `full_signoff` E |
| clk_line insertion delay | <= 3.8 ns | 4.021 ns at ss (miss), 2.237 ns at tt, 1.459 ns at ff | `full_signoff` E, `runs/trunk_table.rst` |
| clk_line skew, all regions | <= 0.7 ns | 1.176 ns at ss (miss), 0.689 ns at tt, 0.449 ns at ff | `full_signoff` E, `runs/trunk_table.rst` |
| head-port register spread | <= 0.45 ns | 0.749 ns at ss (miss), 0.426 ns at tt, 0.260 ns at ff | `full_signoff` E, `runs/trunk_table.rst` |
| clk_line flops behind a regional gate | >= 75% | 91.4% (6,317 of 6,912) | `full_signoff` E |
| regional gate enables at their own clock pins | setup and hold >= 0, no exception | all five met at every corner | `full_signoff` B (`make signoff-scripts`) |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (`FIGURE mark_latency_cycles`) | bench `test=workload` |
| line transfer per row | <= 128 cycles | 128 cycles (`FIGURE line_cycles`) | bench `test=workload` |
| static IR drop per rail | <= 3% | passes by sign-off at 88.94 mW (`test=workload`, tt) | `full_signoff` E |
| global route | no overflow | 835 after ten iterations on the first floorplan, 706 on revision 2 (miss) | `global_route` K, `floorplan_revision` 8 |
| detailed route | no violation | 118 after 30 passes (miss) | `full_signoff` E |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | CI at a0e554c (`signoff --only coverage`) |
| cells | about 38,000 planned, 76,000 ceiling | 57,439 at LANES = 4 | `trial_netlist` |
| utilization at floorplan, outline | 46%, 3:2 | 46.04%, 2,967.9 x 1,977.4 um core | `trial_netlist` |

Open items, each with its figure, are listed in `signoff/pending`.

### RTL freeze and outline

The RTL was frozen at commit 9e9bd26 and changed once since, at 15bb148, for the failing meetings run above. Coverage
in CI is 99.7% of lines and 98.9% of branches. The outline is fixed by numbers in `flow/floorplan.tcl` and is a
locked goal of sign-off:

| item | value |
|---|---|
| die | 2,988.38 x 1,998.91 um, 5.973 mm2 |
| core | 2,967.92 x 1,977.44 um (10.12, 10.88 to 2,978.04, 1,988.32), 5.869 mm2 |
| utilization at the floorplan | 46.04% (standard cells and SRAMs over the core) |
| SRAM columns (x of the lower left corner) | 1,015.68 (MY) and 2,261.82 um (R0), revision 2 |
| SRAM bands (y of the lower left corner) | 81.60, 571.20, 1,060.80 and 1,550.40 um, revision 2 |

## Layout

```
doc/            specification (interface.rst), plan (plan.rst), review table (design_review.rst),
                integration notes and trunk table (integration.rst, integration_trunk.rst)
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
  scripts (`make signoff-scripts`: clock tree and trunk table, scan shift simulation, four-state reset check with
  traffic after the resets together and after each alone). `make signoff-scripts` first brings the final database
  up to date, so a stage whose inputs changed runs again before any script reads it. The stages after the clock
  tree are global route with antenna diodes, detailed route (up to 30 passes, an hour or more on 14 threads), an
  extraction with the kit's maximum and minimum rules, an ECO stage that repairs slew, capacitance, setup and hold
  on that extraction, adds diodes for the nets still over the antenna ratio and routes the changed nets again, the
  final database and the GDS. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- `make views` writes the hand-off views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC and port budgets per
  mode) from the final database into `build/corvus_rce/views/` and reads each one back with the tool that consumes
  it. `make trunk-table` writes the trunk table in `doc/integration_trunk.rst` from sign-off's parasitics. Both are
  described in `doc/integration.rst`.
- `make cases` writes the bench's cases from the reference model.
