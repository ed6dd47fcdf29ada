# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, a clock gate on each SRAM and a planned clock trunk from the southwest corner.

![routed layout, release 1.5](runs/full_signoff.png)

## Status

Release 1.5 is the layout that chip integration takes. It is a new layout, built by the flow from synthesis in a
clean clone (an empty `build/` and `HOME`), of the main sources at commit 607ae73. They hold release 1.4's RTL with
one repair in the ring node: a read whose access the `clk_line` reset ends before its value is back leaves
unexecuted, with hop count 255 and acknowledge 0 (`runs/release.rst`, Release 1.5). One `make signoff
SIGNOFF_FLAGS=--record` in that clone gave `SIGNOFF PASS corvus_rce: 29 passed` with the lock compared, and the
project's five scripts pass. Setup has +0.595 ns at ss and hold +0.102 ns at ff, and the clock meets its targets at
ss, insertion 3.400 ns against 3.8 ns and skew 0.488 ns against 0.7 ns. `signoff run --release` was not run on it
(`signoff/pending`).

Revision B, the same design laid out with the trunk's double-width rule routed and spare cells
(`runs/revision_b.rst`), is the second level of `make signoff` and is not signed off. Its global route still ends
with overflow on the routing row over one SRAM's top edge, so its flow stops at the check that detailed routing
starts only from a clean global route. In release 1.5's `make signoff` its global route ended with 108 overflow
(every trunk net kept the rule, 301 of 301), so `make signoff` fails on this level.

| target | limit | measured | run |
|---|---|---|---|
| sign-off, main layout | SIGNOFF PASS | SIGNOFF PASS, 29 passed, lock compared | release 1.5 |
| sign-off, revision B | SIGNOFF PASS | not signed off: global route overflow 108, flow stopped (miss) | release 1.5 |
| setup, func, ss_100C_1v60 with OCV | >= 0 | +0.595 ns; met at every corner in both modes | release 1.5 |
| hold, func, ss and ff | >= 0 | +0.102 ns at ff, met at every corner in both modes | release 1.5 |
| setup and hold in shift | clean | met (setup +5.170 ns at ss) | release 1.5 |
| clk_line insertion delay | <= 3.8 ns | 3.400 ns at ss, 1.905 ns at tt, 1.254 ns at ff (`runs/trunk_table.rst`) | release 1.5 |
| clk_line skew, all regions | <= 0.7 ns | 0.488 ns at ss, 0.310 ns at tt, 0.198 ns at ff | release 1.5 |
| head-port register spread | <= 0.45 ns | 0.166 ns at ss | release 1.5 |
| clk_line flops behind a regional gate | >= 75% | 91.4% (6,317 of 6,912) | release 1.5 |
| regional and SRAM gate enables at their own clock pins | setup and hold >= 0, no exception | all 13 met at every corner in both modes (`make signoff-scripts`) | release 1.5 |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (bench `test=workload`) | release 1.5 |
| line transfer per row | <= 128 cycles | 128 cycles (bench `test=workload`) | release 1.5 |
| static IR drop per rail | <= 3% | 0.205% (3.68 mV) at 77.43 mW (`test=workload`, tt; SRAM power an estimate) | release 1.5 |
| slew | <= 0.75 ns; clock pins <= 0.15 ns at tt | no pin over; worst 0.607 ns at ss; clock pins at most 0.135 ns at tt | release 1.5 |
| detailed route, DRC, LVS, antennas | clean | no violation, no marker, no fault, no net over the ratio | release 1.5 |
| global route | no overflow | 253 over the layers after ten iterations (miss) | release 1.5 |
| coverage | 90% of lines and branches | 99.7% lines, 98.95% branches; mutants: one survivor, listed | release 1.5 |
| cells | about 38,000 planned, 76,000 ceiling | 58,092 synthesized at LANES = 4 | release 1.5 |
| utilization at floorplan, outline | 46%, 3:2 | 46.10% (floorplan report), 2,967.9 x 1,977.4 um core; outline a locked goal of sign-off | release 1.5 |

Open items, each with its figure, are listed in `signoff/pending` and, for the chip team, at the end of
`doc/integration.rst`.

## Releases

| release | commit | what it is | sign-off |
|---|---|---|---|
| 1.5 | 607ae73 | new layout, from a clean clone, of release 1.4's RTL with the ring node's read withdrawn on a `clk_line` reset; a gate-split stage after the ECO rounds | SIGNOFF PASS at the main layout; revision B not signed off |
| 1.4 | 03cd623 | new layout of release 1.3's RTL with seven repairs; the SRAM gates and `BAR_STATUS` [5:4] are in the RTL | SIGNOFF PASS at the main layout; revision B not signed off |
| 1.3 | a1f0238 | ECO 2 on release 1.2: a clock gate on each SRAM, 90.81 to 77.77 mW | SIGNOFF PASS at release 1.1, ECO 1 and ECO 2 |
| 1.2 | 73d14f5 | ECO 1 on release 1.1: `BAR_STATUS` [5:4] | SIGNOFF PASS at release 1.1 and ECO 1 |
| 1.1 | 682b71e | first signed-off layout | SIGNOFF PASS, release bars passed |
| 1.0 | 93c3d7b | cut before closure | not signed off |

Releases 1.2 and 1.3 were ECOs on release 1.1's final database. Their scripts, patches and make rules stay in `eco/`
(`eco1.mk`, `eco1.patch`, `eco1.tcl`, `eco2.mk`, `eco2.patch`, `eco2.tcl`, `fill_sites.tcl`, `check_copy.py`),
outside the build and CI. They run at commit 48a3566, where `make signoff` builds release 1.1, applies each patch to
a copy of the frozen sources and signs off all three levels. The main sources now hold both patches, so releases
1.4 and 1.5 need none of them.

The RTL was frozen at commit 9e9bd26. It changed at 15bb148 (a transfer running when `IMG_EN` is set no longer moves
its row's line pointer), at 717e490 (ECO 1's and ECO 2's patches applied), at 69491a8 and at 4b83f87 (the seven
repairs, each with a bench case that fails on the RTL before it) and at f93447f (a read cut by the `clk_line` reset
leaves unexecuted, with its bench case at 76de987). The outline is fixed by numbers in
`flow/floorplan.tcl` and is a locked goal of sign-off:

| item | value |
|---|---|
| die | 2,988.38 x 1,998.91 um, 5.973 mm2 |
| core | 2,967.92 x 1,977.44 um (10.12, 10.88 to 2,978.04, 1,988.32), 5.869 mm2 |
| utilization at the floorplan | 46.10% (standard cells and SRAMs over the core, release 1.5) |
| SRAM columns (x of the lower left corner) | 1,015.68 (MY) and 2,261.82 um (R0), revision 2 |
| SRAM bands (y of the lower left corner) | 81.60, 571.20, 1,060.80 and 1,550.40 um, revision 2 |

## Layout

```
doc/            specification (interface.rst), plan (plan.rst), review table (design_review.rst),
                integration notes and trunk table (integration.rst, integration_trunk.rst)
rtl/            SystemVerilog, one module per file
model/          Python reference model and the generator of the bench's cases
tb/             self-checking testbench and the line buffer's own bench
tests/cases/    generated bench inputs and expected results
constraints/    SDC per mode
flow/           Yosys and OpenROAD scripts, one per stage, and revision B's make rules
eco/            ECO 1 and ECO 2 of releases 1.2 and 1.3, outside the build (run at 48a3566)
scripts/        the project's own checks
signoff/        sign-off configurations of the main layout and revision B, their shared settings, locked limits,
                pending list
runs/           run table and records
```

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the sky130A
PDK in `$PDK_ROOT` with its SRAM macros, Python 3, GNU make, and the `signoff` command, which is the project's
sign-off.

## Use

- `make ci` is the test command. It runs sign-off's lock, design, bench, coverage and mutants checks, the reference
  model's self-test, the line buffer's own bench (Icarus), the flow through global placement and scan stitching
  with its constraint, macro and supply checks, the floorplan and scan check, the count of SRAM clock gates in the
  netlist, and the early sign-off run of each level: the main layout's on the stitched database, revision B's on the
  synthesized netlist, which is the same.
- `make place` builds through detailed placement into `build/corvus_rce/`, `make cts` through the clock tree.
- `make signoff` builds every stage of the main layout to GDS, runs `signoff` in both modes at every corner and then
  the project's own scripts (`make signoff-scripts`: clock tree and trunk table in both modes with the eight SRAM
  gates' enables, scan shift simulation, four-state reset check with traffic after the resets together and after
  each alone, the line buffer's bench). The clock script reads sign-off's parasitics of all three corners and fails
  when one is missing or older than the final database. Beside it, revision B is laid out in
  `build/corvus_rce_revb/` and then signed off the same way; any level's failure fails the target. `make signoff
  SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- The stages after the clock tree are global route with antenna diodes, detailed route (up to 30 passes, about 23
  minutes on 14 threads), an extraction with the kit's maximum and minimum rules, the ECO stage, a second extraction
  and ECO round (`extract-eco`, `eco2`), the final database and the GDS. The ECO stage balances `clk_line` without
  changing a trunk net (delay cells at trunk heads, buffers after leaf drivers, delay cells taken out of late
  chains), splits each trunk stage over 0.71 ns of slew with a buffer and drives a signal net's far loads through a
  chain of `buf_16` cells, repairs slew, setup and hold (hold with 0.12 ns to spare, new hold cells beside their
  loads), adds delay cells at the capture clock pin of a setup path that the repair leaves, routes the changed nets
  in OpenROAD processes of its own (`flow/eco_route.tcl`), adds antenna diodes in rounds, and routes the nets of a
  violation once more, stopping if any violation is left. The gate-split stage (`flow/gate_split.tcl`) then
  extracts the result at the kit's nominal rules, times it at tt and gives each local clock gate with a register
  clock pin over 0.140 ns of slew a copy that takes the farther half of its flops, routed the same way. The global router leaves a copy of its congestion report
  under a garbled name in the working directory when it runs incrementally more than once in a session; the file
  can be deleted.
- Revision B's stages run with `FLOW_REVISION=b` in `build/corvus_rce_revb/` (`make revb-gds`); detailed routing
  starts only from a global route with no more overflow than `REVB_OVERFLOW_LIMIT` (0 unless given).
- `make picture` writes the README's layout picture from the final database.
- `make views` writes the hand-off views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC and port budgets per
  mode) from the final database into `build/corvus_rce/views/` and reads each one back with the tool that consumes
  it. `make trunk-table` writes the trunk table in `doc/integration_trunk.rst` from sign-off's parasitics. Both are
  described in `doc/integration.rst`.
- `make cases` writes the bench's cases from the reference model.
