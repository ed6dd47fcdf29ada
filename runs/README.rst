Runs
====

Each row is a run that decided something. Timing is at ss_100C_1v60 with 5% derates, 10% on the SRAM's
typical-only view and 0.4 ns setup uncertainty on ``clk_line``; before the clock tree the clocks are ideal, so those
figures are estimates. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - GR overflow
     - DRC
     - area
   * - ``trial_netlist`` (RTL at 9e9bd26)
     - detailed placement
     - +2.263 (``clk_img``), +2.531 (``clk_line``)
     - 0
     - +0.249
     - not routed
     - not routed
     - 57,439 cells synthesized; 0.527 mm2 of cells without taps; 46.04% at floorplan
   * - ``clock_tree`` C7 (flow at 670bcf7)
     - clock tree, setup and hold repair at ss and ff
     - +0.228 (``clk_line``, ss, estimated parasitics)
     - 0
     - +0.092 (ff)
     - not routed
     - not routed
     - 2,979,976 um2 design area, 51%
   * - ``global_route`` G5 (flow at 670bcf7)
     - global route probe, three iterations
     - n/a
     - n/a
     - n/a
     - 93,263
     - not routed
     - as above
   * - ``global_route`` N5 (flow at cc33df9)
     - global route probe, three iterations
     - +0.309 (``clk_line``) after the tree (estimate)
     - 0
     - n/a
     - 15,869
     - not routed
     - as above
   * - ``global_route`` N7 (flow at 200f0db)
     - global route probe, three iterations
     - +0.281 (``clk_line``) after the tree (estimate)
     - 0
     - n/a
     - 9,814
     - not routed
     - 2,955,598 um2 design area, 50%
   * - ``routed`` (flow at 8bf2d47)
     - detailed route, five passes; final database and GDS
     - -1.769 (``clk_line``, flow's own extraction); -1.167 at global route
     - -25.990
     - +0.051 (ff, ``clk_line``)
     - 5,334
     - 38,178
     - 2,970,851 um2 design area at global route, 51%
   * - ``routed`` next run (flow at e79da5f), global route only
     - global route with repair
     - +0.025 (``clk_line``) at global route
     - 0
     - +0.062 (ff)
     - 1,697
     - not routed
     - n/a
   * - ``global_route`` K (flow at 8f587a0)
     - global route with repair, ten iterations
     - +0.222 (``clk_line``) at global route
     - 0
     - +0.050 (ff)
     - 835 (574 after repair)
     - not routed
     - n/a
   * - ``full_signoff`` A (flow at 5c42b61)
     - make signoff: ECO, final database, GDS, sign-off, own scripts
     - -4.005 (``clk_line``, sign-off), from nets the ECO rerouted round the array
     - -182.5
     - +0.066 (ff)
     - 835
     - 27 after detailed route, 48 after the ECO; 12 DRC markers
     - 667,980 um2 of cells (sign-off)
   * - ``full_signoff`` B (flow at 9544f2a)
     - make signoff
     - -0.667 (``clk_line``, sign-off)
     - -20.68
     - +0.067 (ff)
     - 835
     - 34 after the ECO; 2 DRC markers
     - 665,728 um2 of cells, 51.2% with the SRAMs (sign-off)
   * - ``full_signoff`` C (flow at b93597e), reverted
     - make signoff
     - -3.964 (``clk_line``, sign-off), from buffers the ECO added across the array
     - -158
     - +0.061 (ff)
     - 835
     - 11 after the ECO
     - n/a
   * - ``floorplan_revision`` 2 (facing pairs, west region)
     - global route probe, ten iterations, trunk rule off
     - +0.655 placed (platform RC)
     - 0
     - n/a
     - 2,160
     - not routed
     - n/a
   * - ``floorplan_revision`` 3 (pin edges in a free gcell; RTL at 15bb148)
     - global route probe
     - +0.220 placed (maximum-extraction RC, as every later row)
     - 0
     - n/a
     - 2,557
     - not routed
     - n/a
   * - ``floorplan_revision`` 4 (563 um gap, glue cells in the bands, capture flops at the pins)
     - global route probe
     - -4.314 placed; -1.237 after the tree
     - -392 placed
     - n/a
     - 9,087
     - not routed
     - n/a
   * - ``floorplan_revision`` 4g (as 4, timing-driven placement)
     - global route with repair
     - +0.869 after the tree
     - 0
     - n/a
     - 1,944
     - see the routed run
     - n/a
   * - ``floorplan_revision`` 6 (no west region)
     - global route, ten iterations
     - -0.320 placed
     - -0.388 placed
     - n/a
     - 5,653
     - not routed
     - n/a
   * - ``floorplan_revision`` 8 (compact west region, routability mode only; flow at ea66565)
     - global route probe, ten iterations, trunk rule off
     - +1.136 placed; +0.715 after the tree
     - 0
     - n/a
     - 706
     - not routed in the probe
     - n/a
   * - ``full_signoff`` D (trial 4g's placement, flow at ce508b8)
     - detailed route, stopped at half of the sixteenth pass
     - -3.054 (``clk_line``, global-route estimate)
     - n/a
     - n/a
     - 1,944
     - 441 at the sixteenth pass
     - n/a
   * - ``full_signoff`` E (trial 8's placement, flow at ea66565)
     - make signoff ECO=off (the ECO stopped on ``DRT-1231``)
     - +0.022 (``clk_line``, sign-off)
     - 0
     - -0.078 (tt)
     - 706
     - 118 after detailed route; 16 DRC markers, 137 LVS faults
     - 668,007 um2 of cells (sign-off)
   * - ``floorplan_revision`` 9 (ring port beside the register file)
     - global route with repair
     - -0.523 placed (``clk_cam``); -0.266 (``clk_line``) at global route
     - n/a
     - n/a
     - 624 (65 in the report)
     - not routed
     - n/a
   * - ``floorplan_revision`` 10 (mark intake region, lighter tree stages; 0aecdc5)
     - global route with repair
     - +0.244 placed; -0.288 at global route (estimate)
     - n/a
     - n/a
     - 710 (97 in the report)
     - see run F
     - n/a
   * - ``full_signoff`` F (trial 10's placement, flow at 27b0396)
     - make signoff
     - +0.148 (``clk_line``, sign-off)
     - 0
     - +0.089 (ff)
     - 710
     - none after detailed route or the ECO; DRC and LVS clean; 6 antenna nets, 98 slew pins at ss
     - 668,650 um2 of cells (sign-off)
   * - ``full_signoff`` G (run F's route, ECO at ba5428c), stopped before LVS and DRC
     - ECO with clock padding and copies, final database, sign-off's timing checks
     - setup met; bar 2's spine slowed by its rerouted nets
     - 0
     - -0.190 (tt), -0.179 (ff)
     - 710
     - none after the ECO; no antenna net; 91 slew pins at ss
     - n/a
   * - ``full_signoff`` H (run F's route, ECO at 93c3d7b)
     - make signoff: ECO, final database, GDS, sign-off, own scripts; make views
     - +0.143 (``clk_line``, sign-off)
     - 0
     - +0.090 (ff)
     - 710
     - none after detailed route or the ECO; DRC and LVS clean; no antenna net; 39 slew pins at ss
     - 668,997 um2 of cells (sign-off)
   * - ``release`` 1.0 (clean checkout of 93c3d7b)
     - make signoff, make views
     - +0.143 (``clk_line``, sign-off)
     - 0
     - +0.090 (ff)
     - 710
     - as run H, whose final DEF it matches byte for byte
     - 668,997 um2 of cells (sign-off)
   * - ``full_signoff`` I (run H's route, two-round ECO with clock balance, 2cc8705), timing groups only
     - ECO in two rounds, final database, sign-off ``--only timing``, own scripts
     - +0.363 (``clk_line``, sign-off)
     - 0
     - +0.114
     - 710
     - none after the ECO; 36 slew pins at ss; 451 clock pins over 150 ps at tt behind ``clkbuf_4`` leaf buffers
     - n/a
   * - ``full_signoff`` J (last trunk stage at its point, 4c5de2f), stopped in the ECO
     - detailed route, ECO
     - -0.181 at global route (estimate)
     - -0.221 (estimate)
     - n/a
     - 318
     - none after detailed route; ECO stopped on ODB-0373
     - n/a
   * - ``full_signoff`` K (run J with local gates at their sinks), stopped in the ECO
     - detailed route, ECO
     - n/a
     - 0 after the tree (estimate)
     - n/a
     - 275
     - none after detailed route; a spine stage at 0.79 ns in the extraction
     - n/a
   * - ``full_signoff`` M (run H's route, ECO at c80f11f), stopped in DRC
     - ECO in two rounds, final database, sign-off up to DRC
     - met (sign-off)
     - 0
     - met
     - 710
     - second ECO round left 4 violations, a short to ``VGND`` at bar 1's west SRAM; 37 slew pins at ss
     - n/a
   * - ``full_signoff`` L (local gates at their sinks, copies at the point, ee0716b)
     - make signoff in a copy of the project: tree, routing, ECO in two rounds, GDS, sign-off, own scripts
     - +0.044 (``clk_line``, sign-off)
     - 0
     - +0.115 (ff)
     - 310
     - none after detailed route or either ECO round; DRC and LVS clean; no antenna net; no slew pin
     - 667,185 um2 of cells (sign-off)
   * - ``full_signoff`` N (capture gates on points of their own), stopped at global route
     - tree, global route
     - -0.408 at global route (estimate)
     - -0.585 (estimate)
     - +0.052 (estimate)
     - 478
     - not routed
     - n/a
   * - ``full_signoff`` O (a local gate copy for every two tap groups), stopped at the tree
     - tree
     - n/a
     - n/a
     - n/a
     - not run
     - not routed
     - n/a
   * - ``full_signoff`` P (local gates drive their flops, 928 copies)
     - tree, routing, ECO in two rounds, GDS, sign-off for seven checks
     - -1.038 (``clk_line``, sign-off)
     - -1.038
     - +0.117
     - 558
     - none after detailed route or either ECO round; 10 slew pins at ss
     - n/a
   * - ``full_signoff`` Q (P with a resistance-aware global route), stopped after GDS
     - tree, routing, ECO in two rounds, GDS
     - -0.227 after the first ECO round (flow's extraction)
     - -0.227
     - +0.104
     - 317
     - none after detailed route or either ECO round
     - n/a
   * - ``full_signoff`` R (heavy points on a ``clkbuf_16``, ECO slew split at 0.71 ns, 21f86c4)
     - tree, routing, ECO in two rounds, GDS, sign-off
     - +0.282 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322
     - none after detailed route or either ECO round; DRC and LVS clean; 6 slew pins at ss on one trunk stage
     - 686,681 um2 of cells (sign-off)
   * - ``full_signoff`` S (run R's route, trunk stages split by the ECO, e19dfce)
     - ECO in two rounds, GDS, sign-off, own scripts
     - +0.291 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322 (run R)
     - none after either ECO round; DRC and LVS clean; no antenna net; 2 slew pins at ss on one signal net
     - 686,675 um2 of cells (sign-off)
   * - ``full_signoff`` T (run S with a third ECO round), not kept
     - third ECO round, GDS, sign-off, own scripts
     - +0.290 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322 (run R)
     - none; DRC and LVS clean; 2 slew pins at ss, 0.785 ns on the same net
     - 686,720 um2 of cells (sign-off)
   * - ``full_signoff`` U (run R's route, signal nets split by load group, 37596f3)
     - ECO in two rounds, GDS, sign-off, own scripts
     - +0.254 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322 (run R)
     - none after either ECO round; DRC and LVS clean; no antenna net; no slew pin (worst 0.676 ns at ss)
     - 686,846 um2 of cells (sign-off)
   * - ``full_signoff`` clean build of 3c16d4f (other mirroring outcome in the tree stage)
     - every stage from synthesis, sign-off with ``--record``, own scripts
     - +0.164 (``clk_line``, sign-off)
     - 0
     - +0.106 (ff)
     - 318
     - none after detailed route or either ECO round; DRC and LVS clean; 4 slew pins at ss, 0.905 ns behind a
       hold delay cell of the second round
     - 680,381 um2 of cells (sign-off)
   * - ``full_signoff`` X (the clean build's route at 3c16d4f, hold cells moved to their loads, a02f231)
     - ECO in two rounds, GDS, sign-off, own scripts
     - +0.174 (``clk_line``, sign-off)
     - 0
     - +0.106 (ff)
     - 318
     - none after either ECO round; DRC and LVS clean; no antenna net; no slew pin (worst 0.699 ns at ss)
     - 680,379 um2 of cells (sign-off)
   * - ``full_signoff`` V (clean build of ea0b724)
     - every stage from synthesis, sign-off with ``--record``, own scripts: SIGNOFF PASS
     - +0.254 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322
     - none after detailed route or either ECO round; DRC and LVS clean; no antenna net; no slew pin; final DEF
       run U's byte for byte
     - 686,846 um2 of cells (sign-off)
   * - ``full_signoff`` W (clean build of a02f231, the final flow), final layout
     - every stage from synthesis, sign-off with ``--record``, own scripts: SIGNOFF PASS
     - +0.254 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322
     - none after detailed route or either ECO round; DRC and LVS clean; no antenna net; no slew pin; final DEF
       run V's byte for byte
     - 686,846 um2 of cells (sign-off)
   * - release 1.1 (clean build of 682b71e, ``runs/release.rst``)
     - every stage from synthesis, sign-off with ``--record``, own scripts, views, sign-off with ``--release``:
       SIGNOFF PASS in both sign-off runs
     - +0.254 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 322
     - none after detailed route or either ECO round; DRC and LVS clean; no antenna net; no slew pin; final DEF
       runs V's and W's byte for byte
     - 686,846 um2 of cells (sign-off)
   * - ``eco1`` A (first draft of ``eco/eco1.tcl`` on release 1.1's database)
     - ECO route, extraction, final, GDS, sign-off without the function checks, then stopped
     - met (sign-off's slack check passed)
     - 0
     - met
     - incremental
     - none after routing; 56 pins over the slew limit at ss (worst 1.57 ns), one output over its capacitance
     - 16 gates and 7 diodes added
   * - ``eco1`` B (``eco/eco1.tcl`` at 01ff452, project's build)
     - ECO route, extraction, final, GDS, sign-off with ``--record``, own scripts: SIGNOFF FAIL on the goal on
       rerouted nets (130 against 34), every other check passes
     - +0.255 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - incremental
     - none after routing and the diodes; DRC and LVS clean; no antenna net; no slew pin
     - 687,164 um2 of cells (sign-off); 24 gates and buffers and 3 diodes added, none moved
   * - release 1.2 (clean build of 73d14f5, both levels, ``runs/release.rst``)
     - every stage of both levels, one ``make signoff`` with ``--record``, own scripts, views, ``--release`` on
       both configurations: SIGNOFF PASS at each level in each run
     - +0.254 (release 1.1 level), +0.255 (ECO 1 level)
     - 0
     - +0.116 (ff) at each level
     - 322 (release 1.1 level); incremental at the ECO
     - none; DRC and LVS clean at both levels; no antenna net; no slew pin; both final DEFs those of release 1.1 and
       of ECO run B byte for byte
     - 686,846 and 687,164 um2 of cells (sign-off)
   * - ``eco2`` A (``eco/eco2.tcl`` at 31b5abc, project's build, ``runs/eco2.rst``)
     - ECO route, extraction, final, GDS, sign-off, own scripts: SIGNOFF FAIL on the frozen clock tree (before its
       exception list) and on the record (no row), every other check passes; with the list, frozen passes
     - +0.256 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - incremental
     - none after routing and the diodes; DRC and LVS clean; no antenna net; no slew pin
     - 687,349 um2 of cells (sign-off); 8 clock gates and 2 diodes added, none moved; 77.77 mW against 90.81 mW
   * - release 1.3 (clone of 56604b9 built to ECO 1, then a1f0238; ``runs/release.rst``)
     - every level's stages, ``make signoff --record`` (three sign-off runs at once), ECO 1 signed off again,
       ``--release`` on each level, views: SIGNOFF PASS at release 1.1 and ECO 2 and in ECO 1's second run;
       ECO 1's ``--release`` PASS; the other two ``--release`` runs lost the routing check to memory, and PASS
       when run again one at a time
     - +0.254 (release 1.1), +0.255 (ECO 1), +0.256 (ECO 2)
     - 0
     - +0.116 (ff) at each level
     - 322 (release 1.1 level); incremental at the ECOs
     - none; DRC and LVS clean at each level; final DEFs those of releases 1.1 and 1.2 and of ``eco2`` A byte for
       byte
     - 686,846, 687,164 and 687,349 um2 of cells; ECO 2 at 77.77 mW
   * - revision B A1 (``runs/revision_b.rst``)
     - global route; the stage stopped at antenna repair (a diode on a dont-touch trunk net)
     - not timed
     - not timed
     - not timed
     - 45, trunk rule kept on all 345 trunk nets
     - not routed
     - 179 spare clusters; tree estimate 3.568 ns latest, 0.450 ns spread at ss
   * - revision B A2
     - global route with repair and antenna diodes
     - +0.083 (global-route estimate)
     - 0
     - +0.052 (global-route estimate)
     - 24, all over band 1's west SRAM top edge; rule kept on 345 of 345
     - not routed
     - 3,023,400 um2 of cells and macros (52%); tree estimate 3.588 ns, 0.452 ns
   * - clean ``make signoff`` of release 1.3's levels (clone of 12709ff; ``runs/release.rst``)
     - every level's stages and sign-off runs one after the other, ``--record``: SIGNOFF PASS at each level, scripts
       pass, 12,868 s
     - +0.254, +0.255, +0.256
     - 0
     - +0.116 (ff) at each level
     - 322 (release 1.1 level)
     - none; final DEFs those of release 1.3 byte for byte
     - as release 1.3
   * - revision B A3 to A6
     - global route (A3 to A5 stopped at repair after their overflow was read); A6 with repair and 1,614 antenna
       diodes, then detailed routing with ``REVB_OVERFLOW_LIMIT=27``
     - -0.139 (A6, global-route estimate, one path)
     - -0.139
     - -0.033 (A6, global-route estimate)
     - 23, 23, 27, 27; every edge in the routing row over band 1's west SRAM top edge; rule kept on 345 of 345
     - A6 routing
     - 3,023,765 um2 of cells and macros (52%); 5,960,489 um of global-route wire
   * - revision B A7 (``runs/revision_b.rst``)
     - detailed route with ``REVB_OVERFLOW_LIMIT``, then the first ECO round, cut off in its second full reroute
     - not timed after routing
     - not timed
     - not timed
     - 37; rule kept on 345 of 345
     - 40,613 at the first pass, 0 at pass 8
     - 181 spare clusters; 142 cells added by the cut-off ECO round
   * - layout of 597ff61 (project's build, sign-off in a separate checkout; ``runs/release.rst``, Release 1.4)
     - every stage, sign-off, own scripts: SIGNOFF FAIL, 27 passed; electrical (net2472's split branch, 1.027 ns
       of slew at ss) and the record (older figures); scripts pass
     - +0.181 (``clk_line``, sign-off)
     - 0
     - +0.103 (ff)
     - 227
     - none after routing and the diodes; DRC and LVS clean
     - 670,530 um2 of cells (sign-off); 77.56 mW
   * - release 1.4 (``make gds`` and ``make signoff --record`` in the project's build, 03cd623)
     - every stage, sign-off of both levels, own scripts: SIGNOFF PASS at the main layout (29 passed); revision
       B stopped at its global-route check (overflow 54)
     - +0.088 (``clk_line``, sign-off)
     - 0
     - +0.116 (ff)
     - 301 (main layout)
     - none after routing and the diodes; DRC and LVS clean; no antenna net; no slew pin
     - 672,445 um2 of cells (sign-off); 77.77 mW; 57,450 cells synthesized
   * - first layout of f93447f (clean clone, ``make signoff --record`` at 13d4bb2; ``runs/release.rst``, Release 1.5)
     - every stage, sign-off of both levels, own scripts: SIGNOFF FAIL, 28 passed; clocks (8 flops of one local
       gate at 157.5 ps of clock pin slew at tt); scripts pass; revision B stopped at its global-route check
       (overflow 108)
     - +0.596 (``clk_line``, sign-off)
     - 0
     - +0.102 (ff)
     - 253 (main layout)
     - none after routing and the diodes; DRC and LVS clean
     - 673,211 um2 of cells (sign-off); 77.43 mW; 58,092 cells synthesized
   * - release 1.5 (same clone, gate-split stage and ``make signoff --record`` at 607ae73)
     - gate split, final stage, sign-off of both levels, own scripts: SIGNOFF PASS at the main layout (29 passed,
       lock compared); revision B stopped at its global-route check (overflow 108)
     - +0.595 (``clk_line``, sign-off)
     - 0
     - +0.102 (ff)
     - 253 (main layout)
     - none after routing and the diodes; DRC and LVS clean; no antenna net; no slew pin; clock pins at most
       135.1 ps at tt
     - 673,233 um2 of cells (sign-off); 77.43 mW; 58,092 cells synthesized
