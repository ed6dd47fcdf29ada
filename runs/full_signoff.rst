Full sign-off runs
==================

These are the first runs of the whole ``make signoff`` target on a routed layout: every stage to GDS, ``signoff
run`` in both modes at every corner, then ``make signoff-scripts``. Both start from the placement of commit
8f587a0 (routability-driven second placement pass).

Stages global-place to route ran once, in a separate build folder with the same scripts (they differ only in
comments from the committed ones), and their databases were copied into ``build/corvus_rce`` with each stage's
checksum, so ``make signoff`` took them as built. The ECO database of run B was made the same way.

Placement to detailed route
---------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - global place
     - routability mode: first round 3,919 overflow in the placer's estimate, cells inflated by 81%
   * - place
     - setup +0.902 ns after repair (estimate)
   * - clock tree
     - ss insertion 3.830 ns, spread 0.531 ns (placement estimate, nominal RC)
   * - global route
     - overflow 835 after ten iterations, 574 after repair; setup +0.057 ns, hold +0.060 ns with the diodes
   * - antennas at global route
     - 896 nets (1,765 violations) before, 3,421 diodes in five rounds, 11 left by the router's estimate
   * - detailed route
     - 30 passes on 14 threads in 36 minutes: 45,441 after the first, 888 after the fifth, 27 at the end. 21 of
       the 27 are one net (``u_bar1.g_row[1].u_buffer.complete[4]``) through the SW corner of bar 1's west SRAM

An earlier detailed route of the same global route without diodes reached no violation at pass 20 (41,187 after
the first pass, 56 minutes). A round of diodes after it sent the router back over the whole block (49,603 after
its first pass), so it was stopped and the diodes moved to global routing.

Run A (flow at 5c42b61)
-----------------------

The ECO stage read the flow's extraction of the routed database (setup -0.184 ns, TNS -0.717 ns, hold +0.030 ns,
346 slew and 40 capacitance violations), repaired slew, capacitance, setup and hold, and routed the changed nets
again: 76 cells added, 210 resized, 885 nets rerouted, 48 violations after 30 passes.

.. list-table:: sign-off, run A
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, structure, equiv, crossings, coverage, gatesim, mutants, rtl
     - pass
   * - grid, placement, macros, power, ir, parasitics
     - pass; 89.59 mW at tt on ``test=workload``
   * - corners, sdc, constrained, exceptions, goals
     - pass
   * - clocks
     - every measured item passes; fails only on the stale pending row for ``clk_img`` slew
   * - slack
     - func setup -4.005 ns at ss on 88 endpoints (182.5 ns in all); func hold +0.066 ns (ff); shift setup
       +1.947 ns, hold +0.066 ns
   * - electrical
     - 520 pins over the 0.75 ns slew at ss, 46 over capacitance
   * - routing
     - 51 short markers and 4 supply shorts, all at the SW corner of bar 1's west SRAM (``net2038`` and
       ``u_bar1.g_row[1].u_buffer.complete[4]``)
   * - antenna
     - 154 nets
   * - drc
     - 12 markers: m1.2 (10) and m2.2 (1) at the same corner, npc.2 (1) at a tie cell
   * - lvs
     - 8 of 10 items: 9 faults at the same SRAM's edge and one short, both from ``net2038``
   * - record
     - error: no ``runs/signoff.csv``

The whole ``signoff run`` took 37 minutes.

The setup miss and most slew misses came from the ECO. ``u_bar1.buffer_data[20]`` drives 862.5 fF in sign-off's
extraction against 16 fF in the routed database: its neighbour flop was resized, the net was routed again, and the
channel mouth at bar 1's SW corner had no room, so the router took it about 4 mm round the array. Eight of the
bars' write-data nets grew by 0.4 to 0.8 pF in the same way:

.. code-block:: text

   0.804 u_bar1\.buffer_data\[20\] 0.0164 -> 0.8202
   0.653 u_bar2\.buffer_data\[0\] 0.0442 -> 0.6973
   0.546 u_bar1\.buffer_data\[21\] 0.0428 -> 0.5890
   0.522 u_bar0\.buffer_data\[52\] 0.0196 -> 0.5412

Keeping only the SRAM pin nets as routed left the same eight detours, since the nets that grew are the flops' own
outputs at the mouth. The ECO now repairs setup and hold only, and the nets of every cell within 100 um west, 150 um
east, 100 um south and 30 um north of a west-column SRAM's SW corner stay as routed.

``make signoff-scripts`` on run A's layout: scan shift passes all 16 chains, the four-state reset check passes, and
the clock check failed on the antenna diodes of clock nets, which it took for non-clock loads, and on 12 spine
trunks without parasitics. Those 12 trunks end at spine points that no sink chose, so their last net has no wire.
With the diodes skipped, the check on run A's layout gave at ss insertion 3.721 ns and skew 0.612 ns with
sign-off's SPEF.

Run B (flow at 9544f2a)
-----------------------

The ECO repaired setup and hold only, with the flow's nominal extraction, kept the nets at the channel mouths and on
the SRAM pins as routed, and removed the 12 unloaded spine trunks (36 cells): 6 cells added, 2 resized, 33 nets
rerouted, 34 router violations after 30 passes, all at bar 1's SW corner.

.. list-table:: sign-off, run B
   :header-rows: 1

   * - check
     - result
   * - function, logic, layout set-up and power checks as in run A
     - pass
   * - clocks
     - pass, 28 of 28 items
   * - slack
     - func setup -0.667 ns at ss on 64 endpoints (20.68 ns in all), ``u_bar2.g_row[1].u_head.active`` to
       ``u_bar2.g_row[1].u_buffer.complete[14]``; func hold +0.067 ns (ff); shift setup +5.795 ns, hold +0.067 ns
   * - electrical
     - 812 pins over the 0.75 ns slew at ss (worst ``wire7438/A`` 2.894 ns, a long net with a diode), 9 over
       capacitance at ss; 3 SRAM ``dout0`` pins over 27.56 fF at tt
   * - routing
     - 38 markers and 4 supply shorts, all at bar 1's SW corner on ``net2038`` and
       ``u_bar1.g_row[1].u_buffer.complete[4]``
   * - antenna
     - 132 nets (worst ratio 463 against 400)
   * - lvs
     - 8 of 10 items: 11 faults at the same SRAM's edge, and one short through ``net2038``
   * - drc
     - 2 markers: m2.2 at the same corner, and npc.2 at (1220.46, 306.26), where an ``o21ai_0`` abuts an
       ``and2_0``

The flow's nominal extraction had read +0.049 ns after the ECO where sign-off's maximum extraction read -0.667 ns,
and the ECO had not repaired slew. The flow now extracts with the kit's maximum and minimum OpenRCX rules, as one
SPEF per corner, and the ECO reads them: the routed database then reads -0.974 ns at ss (TNS -29.4 ns), 568 slew
violations. With the mouths kept, ``repair_design`` is back in the ECO: 123 cells added, 385 resized, 1,488 nets
rerouted, 11 router violations after 30 passes, and only two nets grew by more than 0.1 pF (0.30 pF at most).

Run C (flow at b93597e)
-----------------------

The ECO read the kit's maximum and minimum extraction, which gave the routed database -0.974 ns of setup at ss
(TNS -29.4 ns), and repaired slew and capacitance as well as setup and hold: 123 cells added, 385 resized, 1,488
nets rerouted, 11 router violations after 30 passes. A comparison of the two SPEFs showed no net that existed before
growing by more than 0.30 pF, but it did not cover the nets that the ECO created.

.. list-table:: sign-off, run C against run B
   :header-rows: 1

   * - check
     - run B
     - run C
   * - func setup at ss
     - -0.667 ns, 64 endpoints, TNS -20.68 ns
     - -3.964 ns, 71 endpoints, TNS -158 ns
   * - slew over 0.75 ns at ss
     - 812 pins
     - 686 pins
   * - routing
     - 38 markers, 4 supply shorts, two nets
     - 11 markers, 2 supply shorts, one net (``net2038``)
   * - antenna
     - 132 nets
     - 150 nets
   * - drc
     - m2.2 and npc.2
     - npc.2 only
   * - lvs
     - 8 of 10 items
     - 8 of 10 items, both from ``net2038``
   * - clk_line insertion and skew at ss (own script)
     - 3.708 ns, 0.663 ns
     - 3.707 ns, 0.630 ns

The worst paths in run C run from an odd row's head-port state in the east strip to the bar's slot flags west of
the array, through buffers that the ECO added (``wire9623`` 356 fF, ``load_slew9600`` 756 fF): their new nets were
routed round the full channel mouths. The flow went back to run B's ECO, whose results ``make signoff`` reproduces.

Run D (revised floorplan, flow at ce508b8)
-------------------------------------------

Run D is the first routed run of floorplan revision 2 (``runs/floorplan_revision.rst``). Its stages to the clock
tree are trial 4g's, built in a separate build folder from the same scripts and copied into ``build/corvus_rce``
with each stage's checksum; global route onward ran in place.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - place
     - setup +1.201 ns after repair (estimate, maximum-extraction wire RC)
   * - clock tree
     - ss insertion 3.787 ns, spread 0.672 ns (estimate); clk_line setup +0.869 ns
   * - global route
     - overflow 1,944 after ten iterations, most of it along channel 2 under the west SRAMs; trunk rule taken off
   * - repair at global route
     - clk_line setup -3.054 ns (TNS -55.7 ns) on the register file's address to the estimator's read data,
       launched 4.42 ns into the tree from the register file's flops in the gap, and through buffers that the
       timing-driven placement kept up to 2 mm from their drivers (``place26271``, 0.57 pF, 1.2 ns of slew)
   * - antennas at global route
     - 318 violations before, 1,599 diodes in four rounds, 11 left by the router's estimate
   * - detailed route
     - 54,605 violations after the first pass, 857 after the eleventh, 444 after the fifteenth, 441 at half of
       the sixteenth; from the eleventh on each pass took 8 to 25 minutes on one or two threads, in the congested
       channel 2, so the run could not reach its thirtieth pass, the ECO and sign-off within the session
   * - clock at global route
     - clk_line insertion 4.456 ns at ss and spread 2.319 ns (global-route estimate, maximum-extraction wire RC),
       latest on the register file's and encoder's ungated flops in band 1 of the gap; head-port registers 3.528 to
       4.229 ns. The clock-tree stage's placement estimate had read 3.787 ns and 0.672 ns.

Run D is not signed off and has no sign-off verdict: sign-off's figures in the README and in ``signoff/pending``
are still run B's, on the first floorplan. What it showed, for the next run:

- Channel 2 under the west SRAMs carries the crossings between the estimator and the gap beside the SRAM's own
  south-edge nets, and its overflow (about 1,300 of 1,944) is what detailed routing cannot clear. It needs a wider
  channel 2 or crossings shared among the channels, with a placement that does not depend on the timing-driven
  mode's kept buffers (trials 5 and 7).
- The ungated register file and encoder in the gap are the latest leaves of the tree at global route. Their
  cluster trunks from the root need the same treatment as the bars' spines, or the units a place nearer the root.
- The register file's read path to the estimator (-3.05 ns at global route) crosses the west SRAM column between
  a late launch in the gap and an early capture in the west region.

Run E (revised floorplan, trial 8's placement, flow at ea66565)
----------------------------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on trial 8's placement. The stages to the clock tree were built in a work
copy from the same scripts and copied into ``build/corvus_rce``; after two comment-only edits their checksums were
written again from the committed files.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - place
     - setup +1.136 ns after repair (estimate, maximum-extraction wire RC), 5,262 repair buffers
   * - clock tree
     - ss insertion 3.707 ns, spread 0.554 ns (estimate); clk_line setup +0.715 ns
   * - global route
     - overflow 706 after ten iterations; trunk rule taken off
   * - repair at global route
     - clk_line setup -0.402 ns at ss (TNS -2.46 ns), hold -0.111 ns at ss and +0.119 ns or more at ff
       (global-route estimate); clk_line insertion 4.437 ns and spread 2.432 ns by the same estimate, latest on
       bar 1's register read data
   * - antennas at global route
     - 1,424 violations before, 4 left by the router's estimate
   * - detailed route
     - 43,460 violations after the first pass, 320 after the seventh, 118 after the thirtieth, in 36 minutes
   * - ECO
     - before repair, on the kit's maximum and minimum extraction: setup +0.022 ns, hold -0.066 ns, TNS 0. The
       stage stopped four times on ``DRT-1231`` (no access point for
       ``u_estimator.g_bar[2].g_entry[2].stored[4]$_DFF_PN0_/RESET_B``) whatever it routed again: with and without
       the nets the router had left violating, with the reset nets kept as routed, and with a site of padding round
       the new cells. The pin's access is lost in the routed database itself, so the run went on with ``make
       signoff ECO=off``, which takes the routed database to the final stage as it is.

Sign-off of run E (routed database without ECO; ``make signoff ECO=off SIGNOFF_FLAGS=--record``):

.. list-table::
   :header-rows: 1

   * - check
     - result (run B on the first floorplan in brackets)
   * - slack
     - setup met in both modes at every corner (run B: -0.667 ns at ss); hold -0.006 ns at ss (1 endpoint),
       -0.078 ns at tt (6), -0.066 ns at ff (13), the repair that the ECO would have made
   * - electrical
     - 213 pins over the 0.75 ns slew at ss (812), worst an SRAM ``din0`` pin at 2.249 ns; 1 over capacitance
       (``u_bar0.corr_taken``, 410 fF against 365 fF)
   * - antenna
     - 99 nets over the ratio (132), worst 603 against 400
   * - routing
     - 118 markers left by the router and 13 shorts, at channel 2's west end (x 1,517 to 1,640 um, y 962 to
       1,063 um), on the register file's acknowledge data and other crossings
   * - clocks
     - fails on 13 ``clk_img`` pins over 150 ps of slew at tt (worst ``u_reset_img.second`` 281 ps); every other
       measured item passes
   * - grid, placement, macros, power, ir, parasitics, corners, sdc, constrained, exceptions, and the function
       checks (lock, design, size, bench, structure, equiv, coverage, crossings, gatesim, mutants, rtl)
     - pass
   * - lvs
     - 2 of 10 items fail: 137 faults where wires touch the SRAMs' inner met1 at their edges, and one short, from
       the routing row's nets
   * - drc
     - m1.2 (9), m2.2 (2) and m3.2 (5) spacing markers at channel 2's west end; no npc.2
   * - verdict
     - SIGNOFF FAIL (the clocks row has no pending entry): 22 passed; open: routing, antenna, drc, lvs, slack,
       electrical. Power 88.94 mW at tt.

``make signoff-scripts`` on run E with sign-off's parasitics: the clock script fails at ss (insertion 4.021 ns at
``u_bar1.reg_ack``, skew 1.176 ns, head-port register spread 0.749 ns) and passes at tt (2.237, 0.689, 0.426 ns) and
ff (1.459, 0.449, 0.260 ns); gated share 91.4%. Scan shift passes all 16 chains and the four-state reset check
passes. The clock misses at ss come from the bars' register and timer flops in the gap, which the tree stage's
estimate had put at 3.707 ns.

Run F (trial 10's placement, flow at 27b0396)
---------------------------------------------

``make signoff SIGNOFF_FLAGS=--record`` on trial 10's placement (``runs/floorplan_revision.rst``): the ring port
beside the register file, the image reset synchronizer beside the image intake, the mark intake in a region of its
own, and lighter trunk and local-gate stages. The stages to global route were built in a work copy from the same
scripts and copied into ``build/corvus_rce`` with their checksums; detailed routing and everything after ran in
``build/corvus_rce``.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - place
     - setup +0.244 ns after repair (estimate), worst on the register file's address to the estimator's read
       register
   * - clock tree
     - ss insertion 3.801 ns, spread 0.562 ns (estimate)
   * - global route
     - overflow 710 over the layers after ten iterations (307 on met3, 353 on met4); the congestion report sums to
       97 (run E: 529)
   * - repair at global route
     - clk_line setup -0.288 ns at ss on the estimator's register enables (estimate, maximum-extraction wire RC),
       ``clk_cam`` +5.03 ns
   * - antennas at global route
     - 1,298 violations before, 2,293 diodes in three rounds
   * - detailed route
     - 37,044 violations after the first pass and none after the sixth, in 16 minutes (run E: 118 left after 30
       passes)
   * - ECO
     - before repair, on the kit's maximum and minimum extraction: setup +0.168 ns, hold +0.013 ns. Hold repair with
       0.12 ns to spare added 169 buffers at 341 endpoints; repair_design resized 47 cells for 70 slew violations of
       its own estimate. The first routing process stopped on ``DRT-1231`` at
       ``u_estimator.g_bar[3].g_entry[7].stored[11]$_DFF_PN0_/RESET_B``; that flop moved by a site and the second
       process routed from 1,460 violations to none in five passes. One round of 162 diodes left 6 nets over the
       antenna ratio.

Sign-off of run F:

.. list-table::
   :header-rows: 1

   * - check
     - result (run E in brackets)
   * - slack
     - met in both modes at every corner: setup +0.148 ns at ss, hold +0.089 ns at ff, +0.191 ns at tt, +0.458 ns
       at ss (hold -0.078 ns at tt)
   * - electrical
     - 98 pins over the 0.75 ns slew at ss (213), 2 at tt (34), none at ff; worst
       ``u_bar0.walk_estimate[16]$_DFF_PN0_/D`` at 1.394 ns, a correction net with 0.39 pF of wire between pins
       450 um apart; no capacitance miss (1)
   * - antenna
     - 6 nets over the ratio (99), worst 1,767 against 400 (side area on met1)
   * - clocks
     - every item passes; the image reset synchronizer's clock pins are within 150 ps at tt (281 ps)
   * - routing, lvs, drc
     - every item passes (118 markers and 13 shorts; 137 LVS faults; 16 spacing markers)
   * - the other checks
     - pass; power 89.18 mW at tt
   * - verdict
     - SIGNOFF FAIL: 22 passed; open: antenna, electrical. Slack, clocks, routing, LVS and DRC are listed as failed
       only because their pending rows, written for run E, no longer had a miss under them; the rows were removed.

``make signoff-scripts`` on run F with sign-off's parasitics: the clock script fails at ss on insertion (3.800 ns
against 3.8, at an estimator entry flop behind a local gate with heads) and skew (0.830 ns, from bar 3's taps at
2.971 ns), and passes the head-port register spread (0.269 ns; run E 0.749 ns) and the gated share (91.4%). At tt
(2.130, 0.496, 0.148 ns) and ff (1.411, 0.326, 0.094 ns) every limit is met. Scan shift passes all 16 chains and the
four-state reset check passes.

Three causes were left, each on the routed database's extraction, where the flow's estimates could not see them:

- The tap groups spread from 2.97 to 3.80 ns at ss, while the tree stage had padded them to within 0.25 ns of the
  latest on placement estimates.
- The resizer checks slew on its own wire estimate. The correction nets that missed had been routed round the
  congested channel ends (0.39 pF for 450 um between pins), and repair_design resized their drivers and found nothing
  more to do. Two trunk stages gave their taps' delay cells 0.83 and 0.93 ns.
- The ECO's one round of diodes rested on global routes; six nets, routed differently, stayed over the ratio.

The ECO now repairs each of them on the extraction before its other repairs (ba5428c): early groups get delay cells
at their input, each signal net over the slew limit a buffer half way to its loads, each trunk stage over the limit a
copy for half its loads, and rounds of diodes go on while a round adds diodes. On run F's routed database it added
390 delay cells, split 23 nets and copied two trunk stages; its diode rounds, tried before the delay cells, added
160, 12 and then no diodes and left no net over the ratio.

Run G (run F's routed database, ECO at ba5428c), stopped
--------------------------------------------------------

The ECO of ba5428c on run F's routed database, then the final stage and sign-off. The ECO padded 390 clock groups
with delay cells to 3.558 ns (the latest group's mean less 0.25 ns), split 23 signal nets, copied two trunk stages,
inserted 184 hold buffers at 358 endpoints (603 cells added, 1,223 nets routed again), moved the same flop as run F
for ``DRT-1231``, routed to no violation, and its diode rounds added 206, then 14, then no diodes, with no net left
over the antenna ratio.

Sign-off was stopped after its timing, antenna and routing checks, before LVS and DRC:

.. list-table::
   :header-rows: 1

   * - check
     - result (run F in brackets)
   * - antenna, routing
     - pass (6 antenna nets)
   * - electrical
     - 91 pins over the slew limit at ss (98), now led by bar 2's spine: ``spine_clk_bar2_1_2_part4/A`` at
       1.26 ns, 8 at tt (2)
   * - slack
     - hold -0.190 ns at tt on 62 endpoints and -0.179 ns at ff on 129, in bar 2 (met); setup met
   * - clocks
     - a head-port register of bar 2 0.515 ns from the ports' mean at ss, against 0.5 (pass)

Each clock change put a trunk net back to the router. A delay cell at a tap's input joins the point's net, and a
copy of a trunk stage joins the net before it, so bar 2's spine point nets were routed again, round the channel end
beside band 2, and slowed every leaf below them. The hold repair had seen those nets without wire. The clock network
therefore stays as routed in the ECO (93c3d7b), which keeps the splits of signal nets and the antenna rounds; the
clock's skew and the two trunk stages' slew are left to the tree stage.

Run H (run F's route, ECO at 93c3d7b)
-------------------------------------

The ECO without the clock changes, then the final stage, sign-off and the project's scripts, in ``build/corvus_rce``
on run F's routed database. The ECO split 23 signal nets over the slew limit, added 169 hold buffers at 341
endpoints and resized 42 cells (196 cells added, 495 nets routed again), moved the same flop as run F for
``DRT-1231``, routed from 2,025 violations to none in five passes, and its diode rounds added 154, then 11, then no
diodes, with no net left over the antenna ratio.

.. list-table::
   :header-rows: 1

   * - check
     - result (run F in brackets)
   * - slack
     - met in both modes at every corner: setup +0.143 ns at ss, hold +0.090 ns at ff
   * - electrical
     - 39 pins over the 0.75 ns slew at ss (98), none at tt (2) or ff. The ungated trunk's point-0 stage gives its
       four tap delay cells and two diodes 0.936 ns, a stage of bar 2's spine gives a local gate's delay cell and 30
       diodes 0.832 ns, and three signal nets routed round the channel ends give 0.83 to 0.89 ns (``wire3916``,
       ``wire9306`` and the first half of a split net)
   * - antenna
     - pass (6 nets)
   * - clocks, routing, lvs, drc
     - pass; no router violation, no DRC marker
   * - the other checks
     - pass; power 89.16 mW at tt, static IR drop 0.245% (4.40 mV)
   * - verdict
     - SIGNOFF OPEN (not signed off): 28 passed; open: electrical

``make signoff-scripts``: the clock script fails at ss on skew (0.827 ns, from bar 3's taps at 2.970 ns to an
estimator entry at 3.796 ns) and passes insertion (3.796 ns, 4 ps inside the limit), the head-port register spread
(0.283 ns) and the gated share (91.4%); tt (2.130, 0.496, 0.148 ns) and ff meet every limit. Scan shift passes all
16 chains and the four-state reset check passes. ``make views`` built and read back every view from this layout, and
``make trunk-table`` wrote ``doc/integration_trunk.rst`` from sign-off's parasitics.

The two clock stages over the slew limit and the skew are the tree stage's to fix: a lighter last stage where a trunk
point's loads spread (the ungated point 0 and bar 2's second spine point), and padding that allows for the routed
spread of the groups. A post-route change to either put trunk nets back to the router (run G).

Run I (run H's route, two-round ECO with clock balance, flow at 2cc8705)
------------------------------------------------------------------------

Run H's two open items come from two causes found in its sign-off parasitics:

- Each copy of a trunk's last stage stood with the last inverter, up to 1.3 mm short of its point, and drove its own
  wire through the channel. The router took the copy ``trunk_line_0_2_part1`` 3.2 mm round (0.67 pF against
  0.3 pF for its straight path), which gave its four tap delay cells 0.936 ns. Bar 2's spine had seven copies side
  by side through one channel end.
- The tree stage's estimate put bar 3's long spine trunks 0.32 ns later than they routed (the clock wires were
  estimated with met3's median over all nets, 0.230 fF a um, where the routed trunks have 0.196), and the copies'
  detours made others later. The groups then spread over 0.827 ns.

The ECO now balances the clock on the extraction with changes that keep every trunk net as routed: a late point or
group loses delay cells from its chain, an early point gains delay cells at its trunk head (whose input net joins it
only to the gate and the heads beside it), and an early leaf gets a buffer between its driver and its flops. A
second ECO round (``eco2``) then repairs on a new extraction what the first round's own cells and routes left.

The ECO on run H's routed database, then the final stage and sign-off's timing groups only (``--only timing``):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - first round
     - ``clk_line`` sinks 2.982 to 3.831 ns at ss in the flow's extraction before the balance, 3.273 to 3.823 ns
       after (145 delay cells and leaf buffers added, 1 removed); 23 nets split; 383 cells added, 33 resized, 852
       nets routed again; the same flop moved for ``DRT-1231``; diode rounds of 155, 12 and 0
   * - second round
     - 3.265 to 3.826 ns before, 3.277 to 3.826 ns after (8 added, 5 removed); 1 net split; 62 cells added, 133
       nets routed again; diode rounds of 2 and 1
   * - slack
     - setup +0.363 ns at ss (run H +0.143), hold +0.114 ns (+0.090), both modes at every corner
   * - electrical
     - open: 36 pins over 0.75 ns at ss, the same two trunk stages (0.936 ns)
   * - clocks
     - fail: 451 of 8,602 clock pins over 150 ps at tt, up to 353 ps, all behind the ``clkbuf_4`` leaf buffers
   * - clock script
     - passes at every corner: at ss insertion 3.794 ns, skew 0.549 ns (run H 0.827), head-port spread 0.194 ns

Three faults of the new ECO showed on the way and were fixed (2cc8705, c80f11f):

- A new delay cell got the handle of a cell destroyed before it, was taken for that cell and stayed locked over a
  tap cell (DPL-0033 after routing). Cells are now known by name.
- The routing process's step marks carried no round name, so the second round found the first round's marks and
  left its 133 changed nets without wires. The final stage's check found them before sign-off did.
- The leaf buffers were ``clkbuf_4``; they are ``clkbuf_16`` now, as the taps are.

Run J (tree with the last stage at its point, flow at 4c5de2f)
--------------------------------------------------------------

The tree stage places the last repeater of each trunk at its point, so that it and its copies drive only the
point's wiring. The repeaters run from the head's 500 um to the point at most 1.9 mm apart, and an odd count ends on
a ``clkbuf_16`` so that every point sees the gate's rising edge. Copies take 6 loads each and stand at the middle of
their share; a local gate's taps share heads in order of y; the tree's clock wires are estimated at run H's routed
trunk medians (``flow/clock_rc.tcl``). Tree-stage estimates of the variants tried on the way, all at ss and, but for
run H's, with that clock wire RC:

.. list-table::
   :header-rows: 1

   * - tree stage
     - latest sink (estimate)
     - spread
   * - run H's tree (met3 clock RC)
     - 3.800 ns
     - 0.557 ns
   * - last stage at the point, four inverters where three stages would do
     - 3.843 ns
     - 0.588 ns
   * - the same with one head a tap
     - 4.029 ns (bar 2's buffer gate on nine heads, 0.61 ns)
     - 0.685 ns
   * - an odd count ending on a ``clkbuf_16``, two taps a head in order of y (run J)
     - 3.789 ns
     - 0.632 ns

Global route overflow fell from 710 (runs F and H) to 318, and detailed routing ended with no violation in 18
minutes. In the flow's extraction the sinks spread from 3.041 to 3.960 ns at ss, the latest behind bar 2's buffer
gate, which stood 110 to 580 um from its taps and drove them through heads (gate 0.49 ns, heads 0.45 ns).
The ECO stopped when the antenna repair tried a diode on a reset net that the ECO had kept dont-touch (ODB-0373).

Run K (run J's tree with the local gates at their sinks), stopped
-----------------------------------------------------------------

Each local gate moves to the middle of its clock sinks before the trunks are built. The tree estimate gave 3.759 ns
and a 0.503 ns spread, setup TNS 0 after the tree's repair, and global routing ended with 275 overflow. In the
extraction the sinks spread from 3.058 to 4.018 ns, all of the latest on bar 2's first spine point: the copies
spread to the middle of their shares (1,747 to 2,260 um) lengthened the stage before them by their branches, to
0.59 pF and 0.79 ns of slew at ss. The run was stopped in the ECO.

Run M (run H's route, ECO at c80f11f), stopped in DRC
-----------------------------------------------------

Run I again with ``clkbuf_16`` leaf buffers and the fixed second round. First round: 2.982 to 3.831 ns before the
balance, 3.273 to 3.823 ns after (145 cells added, 1 removed); 23 nets split; 374 cells added, 33 resized, 832
nets routed again; diode rounds of 154 and 13. Second round: 3.260 to 3.829 ns before, 3.288 to 3.829 ns after;
26 cells added, 59 nets routed again. Its detailed route ended with 4 violations, a short of ``net8058`` to
``VGND`` and to the west SRAM of bar 1 on met3 along the SRAM's top edge at (1675, 986) um, which 29 passes did not
clear. Sign-off, stopped during DRC: clocks now pass (no clock pin over 150 ps at tt), slack passes, electrical is
open on the same two trunk stages (37 pins, 0.937 ns), and routing and LVS fail on the short. The clock script was
not run.

The ECO's balance holds skew on run H's tree, but the tree's two trunk stages stay over the slew limit, and a
routing fault that a round leaves is not caught by the ECO itself.

Run L (local gates at their sinks, copies at the point, flow at ee0716b)
------------------------------------------------------------------------

Run K's tree with the copies of a trunk's last stage beside it at the point, then the two-round ECO and sign-off, in
a copy of the project with its own build. The stages before the tree are those of runs F and H.

.. list-table::
   :header-rows: 1

   * - step
     - result (run H in brackets)
   * - tree stage
     - latest sink 3.737 ns, spread 0.529 ns (estimates); setup TNS 0 after the tree's repair
   * - global route
     - 310 overflow after ten iterations (710), 15.7 minutes
   * - detailed route
     - no violation, 23 minutes
   * - ECO, first round
     - ``clk_line`` sinks 3.031 to 3.924 ns at ss in the flow's extraction before the balance, 3.376 to 3.924 ns
       after (51 cells added, 8 removed); 22 nets split; 235 cells added, 29 resized, 534 nets routed again, to no
       violation; diode rounds of 150, 2 and 1
   * - ECO, second round
     - 3.378 to 3.927 ns before and after (11 added, 14 removed); 1 net split; 30 cells added, 72 nets routed
       again, to no violation; one diode
   * - sign-off, first run
     - FAIL only because ``signoff/pending`` still held run H's slew row with nothing left under it (27 passed).
       Setup +0.044 ns at ss (+0.143), hold +0.115 ns at ff (+0.090), both modes at every corner; no pin over the
       slew limit at any corner (39 at ss); clocks, routing, antenna, LVS and DRC pass; power 86.34 mW at tt,
       static IR drop 0.238% (4.28 mV)
   * - sign-off, with that row removed
     - SIGNOFF PASS: 29 passed, among them the lock check (the limits compared with the locked ones); not
       applicable: frozen, rebuilt, levels, faults, record. Run with ``--record``, which wrote ``runs/signoff.csv``;
       ``make ir-sources`` passes on the final database
   * - clock script
     - fails at ss on insertion, 3.895 ns at ``u_bar2.g_row[0].u_buffer.read_data[31]`` (3.796); passes skew
       0.549 ns (0.827), head-port spread 0.103 ns (0.283), gated share 91.4% and every gate enable; tt 2.156 /
       0.335 ns and ff 1.413 / 0.223 ns meet every limit. Scan shift passes all 16 chains and the four-state reset
       check passes

The two trunk stages over the slew limit in run H are gone: each copy of a last stage now drives only its share of
the point, and no trunk wire runs beside another through a channel. The setup margin is small (+0.044 ns at ss);
the ECO repairs setup to 0.05 ns on the flow's extraction.

The latest sinks are on bar 2's first spine point. Its second inverter stands in the channel between bands 1 and 2
at x = 799 um and drives 1.2 mm east to the spine, where the last stage and its copies stand; in the extraction its
net gives the last stage 0.59 ns of slew, and the last stage reaches its taps' delay cells at 2.78 ns at ss. The ECO can remove delay cells only where a chain exists, and this
point's late groups have none, so insertion stays 0.095 ns over the limit. A shorter repeater spacing for trunks
that run along a channel is the next change.

A clean clone of 5c86d0c, with an empty ``build/`` and ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``. Its
stages from synthesis to GDS took 89 minutes (global route 15, detailed route 18, ECO rounds 23 and 14), its
routed database's extraction equals run L's but for the date line, and its final DEF is run L's byte for byte. Its
own sign-off run gave SIGNOFF PASS (29 passed, the lock compared), and its clock script the same 3.895 ns insertion at ss.

Runs N to Q: the tree's late leaves
-----------------------------------

Run L's latest sinks at ss were the read capture flops of bar 2's west SRAM (3.895 ns on sign-off's parasitics).
Their capture gate stood at the middle of its flops under the SRAM, 626 um west of the spine point that served it,
so its clock ran east along the channel to the point and came back 626 um:

.. code-block:: text

   spine_clk_bar2_0_3/A                 clkbuf_16   in 2.104 slew 0.588 at 1980.3 1063.5
   u_bar2.g_row[0].u_buffer.u_capture_gate.u_cell/CLK
                                        sdlclkp_4   in 2.791 slew 0.315 at 1354.2 1055.4
   ..._capture_gate_u_cell_head0/A      clkbuf_16   in 3.277 slew 0.155
   ..._capture_gate_u_cell_tap1/A       clkbuf_16   in 3.655 slew 0.180
   u_bar2.g_row[0].u_buffer.read_data[31]/CLK       in 3.927

The trunk stage before that point had been routed over band 2 through the next channel (2,136 um of wire for
1,232 um between its pins), since the gap end of the channel below the band was full. Every one of run L's latest
groups at the tree stage was a local gate, and a gate whose taps lay beyond 150 um drove them through ``clkbuf_16``
heads: root, regional gate, trunk head, repeaters, the point's last stage, the local gate, its head and its tap.
Each of runs N to R was made in a copy of the project, from release 1.0's placement.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - tree estimate at ss (latest, spread)
     - global route
     - outcome
   * - L
     - (as above)
     - 3.727 ns, 0.529 ns
     - 310 overflow, setup -0.325 ns (estimate)
     - SIGNOFF PASS, insertion 3.895 ns
   * - N
     - sinks under an SRAM column (the capture gates) get points of their own; the spine serves the gap
     - 3.741 ns, 0.547 ns; the capture groups 0.1 to 0.3 ns earlier, bar 3's buffer gate with heads now latest
       (3.785 ns)
     - 478, -0.408 ns
     - stopped at global route
   * - O
     - N, and a copy of each local gate for every two tap groups, at their middle (157 copies)
     - 3.651 ns, 0.527 ns; bar 3's buffer gate still drove far taps through a head (3.685 ns)
     - not run
     - stopped at the tree
   * - P
     - N, and each local gate drives at most 8 flops within 60 um itself, with a copy for each further group (928
       copies); taps and heads below local gates are gone
     - 3.271 ns, 0.461 ns; 383 tap delay cells (run L 950)
     - 558, -1.607 ns on one endpoint
     - routed, ECO, partial sign-off: setup FAIL, slew FAIL
   * - Q
     - P, with the first global route resistance-aware on the worst 5% of nets
     - as P
     - 317, -0.580 ns
     - routed, ECO, GDS; setup -0.227 ns left
   * - R
     - Q, heavy points end on a ``clkbuf_16``, the ECO's slew split at 0.71 ns and useful skew on what the repair
       leaves
     - 3.292 ns, 0.461 ns
     - 322, +0.005 ns
     - see below

Run P routed with no violation (nine passes). In the flow's extraction its ``clk_line`` sinks came to 2.673 to
3.404 ns at ss (run L 3.031 to 3.924 ns), 2.855 to 3.404 ns after the ECO's balance. Sign-off was run for equiv,
gatesim, structure, crossings, clocks, slack and electrical only:

- equiv, gatesim, structure and crossings pass with the 928 gate copies (the equivalence check proves clock gates
  as enables); clocks pass, the worst clock pin at tt below 150 ps;
- slack fails on one endpoint, -1.038 ns at ss, from ``u_regfile.reg_addr[0]`` to ``u_estimator.reg_rdata[13]``.
  One buffer net of that register read (``net9298``, 660 um between its pins) ran south along the gap, west along
  the south strip and north again on met1 and met2: 2,301 um, 3.7 kohm, 0.40 pF, 1.43 ns for its stage. The
  resizer could not repair it (RSZ-0062, ``makeBufferedNet failed``);
- electrical fails on 10 pins at ss: six on one estimator point, whose last inverter and five copies (38 fF of input
  each) gave the stage before them 0.80 ns of slew, and four signal pins at 0.753 ns that the flow's extraction had
  under 0.75 ns.

Run Q routed the worst 5% of nets on the placement estimate with resistance in the router's cost. Global route
ended with 317 overflow and the register read at -0.580 ns, routed setup was -0.312 ns, and both ECO rounds left
-0.227 ns on the same path: its clocks part at the root, so the 5% derates take about 0.3 ns from it, and the
capture clock came 0.10 ns before the launch clock (3.267 and 3.17 ns late at ss). The run was stopped after GDS.

Run R (tree at 21f86c4, first ECO round with a draft of the useful-skew step)
-----------------------------------------------------------------------------

Run Q's flow with three further changes: a point that needs more than two drivers gets one repeater more where
that makes its last stage a ``clkbuf_16`` (7 fF of input a copy against 38 fF), the ECO splits nets at 0.71 ns so
that sign-off's own extraction finds them under 0.75 ns, and the ECO's useful-skew step (delay cells at the
capture clock pin of a path that the repair leaves failing). Sign-off ran in the project itself on run R's
database, with the lock compared.

.. list-table::
   :header-rows: 1

   * - step
     - result (run L in brackets)
   * - tree stage
     - latest sink 3.292 ns, spread 0.461 ns (3.727, 0.529), estimates; 176 point and 334 tap delay cells (102 and
       950); 928 gate copies
   * - global route
     - 322 overflow after ten iterations (310); setup +0.005 ns, hold -0.065 ns on global-route parasitics
       (-0.325 ns), 18.7 minutes
   * - detailed route
     - no violation after ten passes, 27 minutes
   * - ECO, first round
     - routed setup +0.079 ns; ``clk_line`` sinks 2.658 to 3.702 ns at ss in the flow's extraction before the
       balance, 2.918 to 3.468 ns after (516 cells added, 1 removed); 36 nets split; no path left for useful skew;
       686 cells added, 22 resized, 1,366 nets routed again, to no violation; a DRT-1231 on a gate copy, moved by a
       site; diode rounds of 141, 12 and 5
   * - ECO, second round
     - setup +0.278 ns before; 2.925 to 3.497 ns before the balance, 2.957 to 3.497 ns after; 5 nets split; 40
       cells added, 5 resized, 98 nets routed again, to no violation; 3 diodes
   * - sign-off
     - SIGNOFF FAIL, 28 passed, electrical failed: 6 pins at ss over 0.75 ns, the worst 0.934 ns on
       ``trunk_clk_bar2_2_3_part1/A``. Setup +0.282 ns at ss (+0.044), hold +0.116 ns at ff (+0.115), both modes
       at every corner; clock pins at most 135 ps at tt; equiv, gatesim, crossings, routing, antenna, DRC and LVS
       pass; power 90.87 mW at tt (86.34), of which 18.03 mW in the clock network; static IR drop 0.244% (4.40 mV)
   * - clock script
     - not run: the flow was changed while sign-off ran, and the target began to rebuild the ECO, so it was stopped

The failing stage is the trunk to bar 2's row 1 capture point, under the east SRAM of band 2. Its second inverter
stands in the channel below band 2 west of the array, and its wire was routed west, over band 2 on met4, east
through the channel above band 2, down the gap and east again: 3,020 um for 1,516 um between its pins, 0.67 pF.
Run L's bar 2 spine trunk had taken the same way round: the channel below band 2 is full at its gap end.

The ECO's first round was run with an earlier draft of ``eco.tcl`` whose useful-skew step took the path's launch
clock as a bound; like the committed step, it found no failing path. The script was edited while the stage ran,
and the session stopped at its end on a Tcl error (``invalid command name "dex"``) after its routing process had
written ``5_eco.odb``. The stage was stamped by hand and the flow went on from that database.

Run S (run R's route, ECO at e19dfce)
-------------------------------------

The ECO splits a trunk stage over the slew limit with a ``clkbuf_16``, as it splits signal nets. It ran from run
R's routed database in a copy of the project, and sign-off ran in the project itself with the lock compared.

- First round: as run R's, with 37 nets split, one of them the trunk stage; 687 cells added, 22 resized, 1,368
  nets routed again, to no violation; diode rounds of 142, 10 and 3.
- Second round: setup +0.291 ns before; ``clk_line`` sinks 2.925 to 3.410 ns, no balance change; 5 nets split,
  among them a signal net of the first round with 22 antenna diodes at 0.86 ns; 37 cells added, 3 resized, 86 nets
  routed again, to no violation.
- Sign-off: SIGNOFF FAIL, 28 passed, electrical failed. The trunk stage is gone from the slew report; 2 pins at ss
  are over the limit, 0.764 ns on ``_69368_/A`` and a diode beside it, on the far half of the net that the second
  round split, whose route no round extracted again. Setup +0.291 ns at ss, hold +0.116 ns at ff, both modes at
  every corner; clock pins at most 135 ps at tt; equiv, gatesim, crossings, routing, antenna, DRC and LVS pass;
  power 90.81 mW at tt, of which 17.98 mW in the clock network (run L 86.34 mW); static IR drop 0.244% (4.39 mV).
- Clock script on sign-off's parasitics: insertion 3.378 ns at ss at ``u_bar2.g_row[1].u_buffer.read_data[4]``
  (limit 3.8), skew 0.485 ns, head-port spread 0.139 ns, gated share 91.4% and every gate enable pass; tt 1.887 /
  0.298 ns, ff 1.239 / 0.189 ns. Scan shift passes all 16 chains and the four-state reset check passes.

The half of the net that misses drives a gate in the gap, beside 12 antenna diodes, and a ``clkinv_1`` west of the
array, 783 um from its buffer. The split buffer stands half way between the driver and the middle of all the input
pins, which the diodes pull to the gap, so it did not shorten the wire to the far gate. The electrical miss is
listed in ``signoff/pending``. A second sign-off run with that row gave SIGNOFF OPEN (28 passed, open: electrical)
and recorded the same figures in ``runs/signoff.csv``; ``make trunk-table`` then wrote ``doc/integration_trunk.rst``
from its parasitics.

Run T (run S with a third ECO round)
------------------------------------

A third round, on an extraction of the second round's database (``extract-eco2``, ``eco3``), saw the same net at
0.76 ns, split 2 nets, added 3 cells and routed 6 nets again. By the same rule its buffer again stood near the gap,
and sign-off (in a copy of the project, lock compared) read 0.785 ns on ``_69368_/A``: SIGNOFF FAIL, 28 passed,
electrical failed; setup +0.290 ns, hold +0.116 ns, DRC and LVS clean, and the clock script's figures are run S's
(3.378 ns, 0.485 ns). Its scan shift script could not run, since the copy's build lacked the stitch stage's chain
report, and failed. A third round is therefore not in the flow; the next change is to split such a net between its
load groups, with the diodes left out of the middle.

Run U (run R's route, ECO at 37596f3)
-------------------------------------

Run S's last miss was the far half of a net that both ECO rounds had split. Its driver, a ``buf_16`` at
(1861, 789), drove a ``clkinv_1`` 65 um away in the gap and another, ``_69368_``, 852 um west along channel 1. The
first round placed its buffer half way to the middle of all 14 input pins, and 12 of them were antenna diodes
beside the near inverter, so the buffer stood 60 um from the driver; the second round split the far half again by
the same rule and left 783 um of wire behind its buffer. The ECO now leaves the loads within 150 um of a signal
net's driver on it and drives the others through a chain of ``buf_8`` cells at most 300 um apart along the line to
their middle. Diodes go with the load nearest to them. A trunk stage is split as before, by one ``clkbuf_16``.

Two drafts failed on the way, each in the first round:

- The first draft removed the split nets' diodes (72), to let the antenna rounds place what the new wires need.
  The antenna repair after routing then stopped on a null cell (``Signal 11``, ``grt::RepairAntennas::setDiodeLoc``
  from ``insertDiode``). The block held 2,361 diodes with names up to ``ANTENNA_2433``, so a new diode named from
  the count took an existing name. The diodes are now kept.
- With the chain rule for trunk stages too, run R's stage from bar 2's row 1 capture point got five ``clkbuf_16``
  stages over its 1,486 um, 0.33 ns each, and its capture flops came to 4.271 ns at ss in the second round's
  extraction. The round was stopped. Trunk stages keep one buffer.

The committed rule ran from run R's routed database in a copy of the project, and sign-off ran there with the lock
compared.

.. list-table::
   :header-rows: 1

   * - step
     - run U (run S)
   * - ECO, first round
     - 37 nets split with 45 buffers (37 buffers); 695 cells added, 23 resized, 1,377 nets routed again, to no
       violation; two DRT-1231 stops, each cell moved by a site; diode rounds of 139, 14 and 7 (142, 10, 3)
   * - ECO, second round
     - ``clk_line`` sinks 2.925 to 3.405 ns at ss, no balance change (3.410 ns); 4 nets split with 5 buffers (5
       nets); 39 cells added, 8 resized, 103 nets routed again, to no violation; diode rounds of 2 and 0
   * - sign-off
     - 29 checks pass, electrical among them; the worst slew at ss is 0.676 ns on an SRAM ``addr0`` pin (0.764 ns
       on ``_69368_/A``). Setup +0.254 ns at ss (+0.291), hold +0.116 ns at ff (+0.116), both modes at every corner;
       power 90.81 mW (90.81), IR drop 0.244%. The verdict was FAIL on ``record`` alone: 8,048 excepted endpoints
       against 8,050 in run S's ``runs/signoff.csv``
   * - clock script
     - insertion 3.373 ns at ss (3.378), skew 0.479 ns (0.485), head-port spread 0.140 ns (0.139); tt 1.881 /
       0.292 ns, ff 1.239 / 0.190 ns
   * - scan shift and reset check
     - both pass, all 16 chains; the chain report was copied into the copy's build from the project's, whose stitch
       stage is the same

Clean build of 3c16d4f
----------------------

A clean clone of 3c16d4f (run U's ECO, the electrical row taken out of ``signoff/pending``), with an empty
``build/`` and ``HOME``, ran ``make signoff SIGNOFF_FLAGS=--record``. Its stages up to the tree repeated run R's
databases byte for byte, but its tree stage did not: ``optimize_mirroring`` turned one buffer (``wire6368``) to FS
where run R's had S (``Mirrored 26117 instances`` against 26118). Two more runs of the stage on the same input gave
one of each, and six runs of the mirroring alone on the database read back from disk all gave 26,118 at 1 and 8
threads. From there the build went its own way:

.. list-table::
   :header-rows: 1

   * - step
     - clean build of 3c16d4f (run R, run U)
   * - global route
     - 318 overflow (322); setup -0.189 ns, hold +0.049 ns on global-route parasitics (+0.005, -0.065)
   * - ECO, first round
     - routed setup +0.005 ns; ``clk_line`` 2.665 to 3.535 ns before the balance, 2.939 to 3.488 ns after; 44 nets
       split with 53 buffers
   * - ECO, second round
     - 2.966 to 3.608 ns, 13 delay cells; 4 nets split; 56 cells added, 2 resized, 116 nets routed again
   * - sign-off
     - SIGNOFF FAIL, 28 passed, electrical failed: 4 pins at ss over 0.75 ns, 0.905 ns on ``hold9610/X`` and its
       load ``_62508_/A``. Setup +0.164 ns at ss, hold +0.106 ns at ff, DRC and LVS clean, power 90.78 mW, IR drop
       0.244%
   * - own scripts
     - all pass: insertion 3.580 ns at ss, skew 0.553 ns; scan shift and reset check pass

``hold9610`` is a ``dlygate4sd3_1`` that the second round's hold repair put 227 um from its load, a ``clkinv_1``;
the repair times a new net without wire, and no round extracts the second round's routes again. The flow now
mirrors in a process of its own on the database read back (ea0b724), which wrote run R's tree database byte for
byte in two runs, and the ECO moves a new hold cell whose farthest load lies more than 100 um away to the middle of
its loads.
