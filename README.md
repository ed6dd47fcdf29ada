# Corvus-RCE

Corvus-RCE is the register controller engine of an inkjet press's head-control chip. It takes camera mark records
and the web encoder, estimates each color bar's register error with a Kalman filter, and fires the eight nozzle rows
(two per bar) at corrected web positions while it streams each row's line data out of its own 512x32 SRAM line
buffer. It is a flat sky130hd block, `corvus_rce`, with four clock domains, regional clock gates for the estimator
and each bar, and a planned clock trunk from the southwest corner.

![routed layout, release 1.1](runs/full_signoff.png)

## Status

The design is signed off. Release 1.1 (commit 682b71e) is the signed-off base that chip integration takes,
release 1.2 adds ECO 1 to it, and release 1.3 (commit a1f0238) adds ECO 2, each SRAM's clock gated on its own
accesses, to release 1.2. A clean clone of release 1.1's commit, with an empty `build/` and `HOME`, ran `make
signoff SIGNOFF_FLAGS=--record`, `make views` and `signoff run signoff/corvus_rce.toml --release`
(`runs/release.rst`, Release 1.1). Sign-off gave SIGNOFF PASS with 29 checks passing and the lock compared, the
project's own scripts pass, every view was written and read back, and the release bars passed. Its final DEF is that
of runs V and W byte for byte. The clock meets its targets at ss with margin, insertion 3.373 ns against 3.8 ns and
skew 0.479 ns against 0.7 ns. Setup has +0.254 ns at ss and hold +0.116 ns at ff, and the worst slew at ss is 0.676
ns.

ECO 1 adds `BAR_STATUS` [5:4], each row's waiting line, to release 1.1's final database (`runs/eco1.rst`). Its RTL,
model and bench changes are a patch, `eco/eco1.patch`, that make applies to a copy of the frozen sources, and
`eco/eco1.tcl` adds 27 cells in sites that held fill, routes the nets of the change and repairs their antennas, with
no other cell moved. Its own configuration, `signoff/corvus_rce_eco1.toml`, holds the same locked limits and freezes
placement, clock tree, ports, pins and outline against release 1.1. Release 1.2 (commit 73d14f5) is ECO 1 on release
1.1: a clean clone built and signed off both levels in one `make signoff`, SIGNOFF PASS at each, and `--release`
passed on both configurations.

ECO 2 gates each SRAM's clock with an `sdlclkp_4` of its own on ECO 1's final database (`runs/eco2.rst`), which
takes the block from 90.81 to 77.77 mW on the bench's workload. Release 1.3's one `make signoff` gave SIGNOFF PASS
on release 1.1 and on ECO 2, but ECO 1's routing check lost a rule-check tile to an out-of-memory kill with three
sign-off runs on the machine at once. ECO 1 was then signed off again in the same clone (see below), and `make
signoff` now runs the three sign-off runs one after the other (2c26612), and a clean run of it signed off all three
levels. Release 1.3's first `--release` runs of release 1.1 and ECO 2 lost the same check to memory; run
again one at a time in the same clone, both gave SIGNOFF PASS.

Revision B, release 1.3's design laid out anew with the trunk's rule routed, spare cells and a clean global route
(`runs/revision_b.rst`), is not yet released. Its flow is switched on by `FLOW_REVISION=b` in its own build folder
and leaves the released levels' stages as they were. So far it has been placed, with 179 spare clusters, and
clocked, and its global route keeps the rule on every trunk net, but it still ends with overflow (23 in the best
attempt, all on the routing row over one SRAM's top edge), so it has not been routed in detail or signed off.
`make signoff` signs off the three released levels first, then revision B.

Run S, the layout before, missed the slew limit on one net (0.764 ns), whose split buffers both ECO rounds had
placed beside the driver, pulled there by antenna diodes. The ECO now keeps a signal net's loads within 150 um of
its driver and drives the others through a chain of buffers at most 300 um apart, with each diode beside its
nearest load (run U). A first clean build of that flow (3c16d4f) took the other of two outcomes of the tree stage's
mirroring, which did not repeat in one process, and failed on 4 pins at 0.905 ns behind a hold delay cell that the
second ECO round had placed 227 um from its load. The tree stage now mirrors in a process of its own on the
database read back, which repeats run R's tree database byte for byte. The ECO now moves a new hold cell whose
farthest load is more than 100 um away to the middle of its loads, which moves none in run W and passes the
other layout too (run X: every check passes but the comparison with the recorded figures; clock insertion 3.574
ns).

The floorplan is in its second revision (`doc/plan.rst`, Floorplan; `runs/floorplan_revision.rst`): the west SRAM
column is mirrored so that both SRAMs of a band face a 563 um logic gap, which holds the bars, the register file,
the encoder, the ring port and the image path. Each local gate drives at most eight flops, with a copy for each
further group, so a gated flop is one stage below its spine point, and the read capture gates under the SRAMs get
points of their own. The ECO runs in two rounds on the routed database's extraction: it balances the clock with
delay cells at trunk heads and buffers after leaf drivers, and repairs setup, hold, slew and antennas.

The RTL changed once after the freeze at 9e9bd26: a bench run written from the specification's table of meetings
(`test=meetings`) showed that a transfer running when `IMG_EN` is set moved the row's line pointer after the
restart, so commit 15bb148 marks such a transfer stale.

| target | limit | measured | run |
|---|---|---|---|
| sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed, lock compared; release bars passed | release 1.1 (682b71e) |
| setup, func, ss_100C_1v60 with OCV | >= 0 | +0.254 ns; met at every corner in both modes | release 1.1 (682b71e) |
| hold, func, ss and ff | >= 0 | +0.116 ns at ff, met at every corner in both modes | release 1.1 (682b71e) |
| setup and hold in shift | clean | met | release 1.1 (682b71e) |
| clk_line insertion delay | <= 3.8 ns | 3.373 ns at ss, 1.881 ns at tt, 1.239 ns at ff | release 1.1 (682b71e), `runs/trunk_table.rst` |
| clk_line skew, all regions | <= 0.7 ns | 0.479 ns at ss, 0.292 ns at tt, 0.190 ns at ff | release 1.1 (682b71e), `runs/trunk_table.rst` |
| head-port register spread | <= 0.45 ns | 0.140 ns at ss | release 1.1 (682b71e) |
| clk_line flops behind a regional gate | >= 75% | 91.4% (6,317 of 6,912) | release 1.1 (682b71e) |
| regional gate enables at their own clock pins | setup and hold >= 0, no exception | all five met at every corner | release 1.1 (682b71e), `make signoff-scripts` |
| mark record to strobe target reloaded | <= 128 cycles | 85 cycles (`FIGURE mark_latency_cycles`) | release 1.1 (682b71e), bench `test=workload` |
| line transfer per row | <= 128 cycles | 128 cycles (`FIGURE line_cycles`) | release 1.1 (682b71e), bench `test=workload` |
| static IR drop per rail | <= 3% | 0.244% (4.39 mV) at 90.81 mW (`test=workload`, tt) | release 1.1 (682b71e) |
| slew | <= 0.75 ns | no pin over; worst 0.676 ns at ss | release 1.1 (682b71e) |
| detailed route, DRC, LVS, antennas | clean | no violation, no marker, no fault, no net over the ratio | release 1.1 (682b71e) |
| global route | no overflow | 322 over the layers after ten iterations (miss) | release 1.1 (682b71e) |
| coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | release 1.1 (682b71e) |
| cells | about 38,000 planned, 76,000 ceiling | 57,411 at LANES = 4 | release 1.1 (682b71e) |
| utilization at floorplan, outline | 46%, 3:2 | 46.04%, 2,967.9 x 1,977.4 um core; outline a locked goal of sign-off | `trial_netlist`; release 1.1 (682b71e) |

Open items, each with its figure, are listed in `signoff/pending` and, for the chip team, at the end of
`doc/integration.rst`.

## Release 1.3 (ECO 2)

Release 1.3 is commit a1f0238: ECO 2 on release 1.2 (`runs/eco2.rst`). Each SRAM's clock now comes through a clock
gate of its own, open only on the cycles that select the SRAM and forced open by `scan_en` in shift, added to ECO
1's final database as eight `sdlclkp_4` cells and two antenna diodes in sites that held fill, with no other cell
moved. Its patch, `eco/eco2.patch`, is applied after ECO 1's to a copy of the frozen sources, and its configuration,
`signoff/corvus_rce_eco2.toml`, keeps the clock tree frozen but for the new gates and the SRAM clock pins that they
take over. Power on the bench's workload falls from 90.81 mW to 77.77 mW (goal 79.5 mW); the SRAMs' own Liberty
part falls from 14.44 to 1.39 mW, an estimate on the typical-only model. The SRAM clocks arrive about 0.31 ns later,
so insertion is now 3.501 ns and skew 0.608 ns at ss. Releases 1.1 and 1.2 are rebuilt from the same checkout
(`runs/release.rst`, Release 1.3):

| level | `make signoff` (a1f0238) | `--release` | layout |
|---|---|---|---|
| release 1.1, `signoff/corvus_rce.toml` | SIGNOFF PASS, 29 passed; scripts pass | first run: routing check killed for memory (29 passed); run alone: SIGNOFF PASS, 30 passed | final DEF that of release 1.1 byte for byte |
| ECO 1, `signoff/corvus_rce_eco1.toml` | routing check killed for memory (29 passed); signed off again in the clone: SIGNOFF PASS; scripts pass | SIGNOFF PASS, 31 passed | final DEF that of release 1.2 byte for byte |
| ECO 2, `signoff/corvus_rce_eco2.toml` | SIGNOFF PASS, 30 passed, frozen and goals among them; scripts pass (insertion 3.501 ns, skew 0.608 ns) | first run: routing check killed for memory (30 passed); run alone: SIGNOFF PASS, 31 passed | 8 gates and 2 diodes in fill sites, none moved; 49 nets rerouted; final DEF that of the project's build byte for byte |

Each level has passed every check and its `--release` run in this clone, and a later clean clone of 12709ff signed
off all three in one `make signoff` with the sign-off runs one after the other (SIGNOFF PASS at each level, scripts
pass, the same final DEFs). The out-of-memory kills came from two
sign-off runs at once on the 48 GB machine; `make signoff` now runs them one after the other (2c26612). `make views` wrote and read back the
views of all three levels, and ECO 2's LEF abstract is release 1.1's byte for byte.

Release 1.2 is commit 73d14f5: ECO 1, `BAR_STATUS` [5:4] showing each row's waiting line, on release 1.1's final
database (`runs/eco1.rst`). Release 1.1 stays the base and is rebuilt from the same checkout. A clean clone ran
`make signoff SIGNOFF_FLAGS=--record`, `make views` and `signoff run --release` on both configurations
(`runs/release.rst`, Release 1.2):

| level | `make signoff` | `--release` | layout |
|---|---|---|---|
| release 1.1, `signoff/corvus_rce.toml` | SIGNOFF PASS, 29 passed; scripts pass | SIGNOFF PASS, 30 passed | final DEF that of release 1.1 byte for byte |
| ECO 1, `signoff/corvus_rce_eco1.toml` | SIGNOFF PASS, 30 passed, frozen and goals among them; scripts pass | SIGNOFF PASS, 31 passed | 27 cells added in fill sites, none moved; 130 nets rerouted by sign-off's count |

ECO 1's setup slack is +0.255 ns at ss and its hold slack +0.116 ns at ff. An OpenSTA read of its sign-off
parasitics without the OCV derate gives the new paths at least +4.54 ns of setup at ss and +0.31 ns of hold at ff.
Its LEF abstract is release 1.1's byte for byte.

## Release 1.1

Release 1.1 is commit 682b71e, the signed-off design. A clean clone of it ran `make signoff SIGNOFF_FLAGS=--record`,
`make views` and `signoff run signoff/corvus_rce.toml --release` once, as a new user would (`runs/release.rst`,
Release 1.1). Sign-off passed with 29 checks and the lock compared, the clock, scan shift and reset scripts pass,
every view was written and read back, and the release bars passed. Its final DEF is that of runs V and W byte for
byte, and its recorded figures and trunk table are theirs. The integration notes (`doc/integration.rst`) and the
trunk table (`doc/integration_trunk.rst`) come from this run. Release 1.0 (commit 93c3d7b) is the earlier release,
cut before closure and not signed off.

### RTL freeze and outline

The RTL was frozen at commit 9e9bd26 and changed once since, at 15bb148, for the failing meetings run above. ECO 1
leaves the frozen sources as they are and changes a patched copy. The
outline is fixed by numbers in `flow/floorplan.tcl` and is a locked goal of sign-off:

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
eco/            ECO 1: the patch to the frozen sources, the database script and its make rules
scripts/        the project's own checks
signoff/        sign-off configurations of both levels and their shared settings, locked limits, pending list
runs/           run table and records
```

## Tools

The project needs Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, the sky130A
PDK in `$PDK_ROOT` with its SRAM macros, Python 3, GNU make, and the `signoff` command, which is the project's
sign-off.

## Use

- `make ci` is the test command. It runs sign-off's lock, design, bench, coverage and mutants checks, the reference
  model's self-test, the flow through global placement and scan stitching with its constraint, macro and supply
  checks, the floorplan and scan check, the early sign-off run on the stitched database, and ECO 1's lock, design
  and bench checks on the patched copy.
- `make place` builds through detailed placement into `build/corvus_rce/`, `make cts` through the clock tree.
- `make signoff` builds every stage to GDS, runs `signoff` in both modes at every corner and then the project's own
  scripts (`make signoff-scripts`: clock tree and trunk table, scan shift simulation, four-state reset check with
  traffic after the resets together and after each alone). `make signoff-scripts` first brings the final database
  up to date, so a stage whose inputs changed runs again before any script reads it. The stages after the clock
  tree are global route with antenna diodes, detailed route (up to 30 passes, about 23 minutes on 14 threads), an
  extraction with the kit's maximum and minimum rules, the ECO stage, a second extraction and ECO round
  (`extract-eco`, `eco2`), the final database and the GDS.
  `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`.
- The ECO stage reads the extraction of the routed database. It balances `clk_line` without changing a trunk net
  (delay cells at trunk heads, buffers after leaf drivers, delay cells taken out of late chains), splits each trunk
  stage over 0.71 ns of slew with a buffer and drives a signal net's far loads through a chain of buffers, repairs
  slew, setup and hold (hold with 0.12 ns to spare, new hold cells beside their loads), adds delay cells at the
  capture clock pin of a setup path that the repair leaves, routes the changed nets in OpenROAD processes of its
  own (`flow/eco_route.tcl`), which move a cell whose pin the router finds no access point for and start again,
  adds antenna diodes in rounds, and routes the nets of a violation once more, stopping if any violation is left.
  The global router leaves a copy of its congestion report under a garbled name in the working directory when it
  runs incrementally more than once in a session; the file can be deleted.
- ECO 1 builds on the final database: `make eco1-sources` applies `eco/eco1.patch` to a copy of the frozen sources
  in `build/corvus_rce_eco1/src` and fails if it does not apply exactly, `make eco1-synth` synthesizes the patched
  RTL, and `make eco1-gds` runs `eco/eco1.tcl` (stage `eco1-route`), the extraction, the final stage and the GDS
  into `build/corvus_rce_eco1/`. `make signoff` signs off both levels, the ECO as it is built beside the frozen
  design's sign-off (`make signoff-base`, `make signoff-eco1`), and runs the project's scripts on each.
- `make picture` writes the README's layout picture from the final database.
- `make views` writes the hand-off views (GDS, LEF, netlists, Liberty and SPEF per corner, SDC and port budgets per
  mode) from the final database into `build/corvus_rce/views/`, and ECO 1's into `build/corvus_rce_eco1/views/`,
  and reads each one back with the tool that consumes it. `make trunk-table` writes the trunk table in `doc/integration_trunk.rst` from sign-off's parasitics. Both are
  described in `doc/integration.rst`.
- `make cases` writes the bench's cases from the reference model.
