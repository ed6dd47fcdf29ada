Design review
=============

The plan was reviewed against the requirements in three passes (ordinary operation; limits, errors and mode changes;
budgets), and a second pass read the plan for further cases. Each row gives the failing case, its severity, the fix
taken into the plan and the interface note, and the test or run that covers it. Runs named ``test=...`` are
testbench runs. Rows P come from runs of the layout and changed the plan's floorplan.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Marks of two bars in one camera frame: the second waits for the first update and reloads about 212 cycles
       after its handshake, the fourth of four about 404.
     - serious
     - A single credit at the pin; ``mark_ready`` is high only while the credit is on the ``clk_cam`` side.
     - ``test=workload`` bursts for all four bars; ``FIGURE mark_latency_cycles``
   * - R2
     - Yosys ``clockgate`` ties the gate's test pin low, so gated banks lose bits in shift.
     - serious
     - Every gate is an ``rce_clock_gate`` with ``SCE`` on ``scan_en``; no ``clockgate`` pass.
     - floorplan and scan check in CI (test pin of every gate, seen failing on a gate tied low); scan shift
       simulation (being written)
   * - R3
     - ``rst_img_n`` alone mid-line shifts every later line; ``rst_ring_n`` ending mid-frame reads data as an
       address.
     - serious
     - The writer drops beats after an image clear until the next line number is written; the ring node changes
       mode only between frames.
     - ``test=resets``, ``test=image_reset``
   * - R4
     - A foreign reset asserts asynchronously into a crossing's far side just before a capture.
     - serious
     - Foreign resets reach the far side only through a synchronizer in its clock, as a synchronous clear.
     - ``test=sweep`` (each reset in each cycle of a record, an image beat and a ring access, and ``rst_line_n``
       across a ring read, which leaves passed on or with its value); ``test=resets``;
       crossings check (passes on the clock-tree database, 9 of 9 items)
   * - R5
     - After a stop the interpolated position runs on; it cannot step back on deceleration or follow a reversal.
     - serious
     - Interpolation stops 127 units past the last count, follows the last count's direction, freezes when a
       count is overdue.
     - ``test=encoder``
   * - R6
     - A row at a 16-line delay overwrites the line being printed; nothing throttles a DMA that runs ahead.
     - serious
     - Line-numbered slots, the writer stalls 16 lines ahead, ``img_ready`` falls when the FIFO fills; delay 0 to 15.
     - ``test=buffers``
   * - R7
     - Image beats for a bar whose job has not crossed yet meet a stopped clock and are lost or block the writer.
     - serious
     - A pending beat opens the bar's gate; the write grant is a bar flop; idle needs an empty write path.
     - ``test=bars``
   * - R8
     - Trunk repeated every 500 um: bar 3's farthest flop at 3.97 to 4.35 ns, over 3.8 ns.
     - serious
     - ``clkbuf_16`` about every 1 mm, a buffer within 50 um of each gate, spines in the channels: 3.25 ns estimate.
       The stages measured 0.53 to 0.88 ns, so trunks now run on ``clkinv_16`` repeaters up to 1.9 mm apart, with
       one trunk per tap point.
     - trunk table (``make signoff-scripts``, ``runs/trunk_table.rst``). Full run B on the routed layout with
       sign-off's parasitics: 3.708 ns at ss, 2.055 ns at tt, 1.371 ns at ff, skew 0.663 ns at ss. Met. The first
       routed run, with shorts on the spines, read 4.023 ns. On the revised floorplan (row F5) the final layout
       (runs V and release 1.1, clean builds) reads 3.373 ns at ss, 1.881 ns at tt and 1.239 ns at ff; release 1.4's reads 3.471, 1.935 and 1.275 ns; release 1.5's 3.400, 1.905 and 1.254 ns.
   * - R9
     - Head-port registers in four regions balanced only to 0.7 ns fall outside sign-off's port-register window.
     - moderate
     - Head-port registers held to a 0.45 ns spread with matched taps in the east strip.
     - head-port spread in ``make signoff-scripts`` and the trunk table; sign-off clocks check. Full run B:
       0.221 ns at ss, 0.109 ns at tt, 0.068 ns at ff, and sign-off's clocks check passes (port skew 0.167 ns).
   * - R10
     - With 75 um channels the stack leaves 14 um at the north edge and no rows for band 3's tie cells.
     - moderate
     - Channels and gap of at least 60 um, a north strip of at least 14 um (about 27 um once the SRAM edges are
       set to the router's grid, see P1), tie cells on every edge with port-1 pins.
     - floorplan check in CI; sign-off placement and macros checks. Routed run: placement and macros pass,
       north strip 26.8 um with its tie cells placed.
   * - R11
     - A reload shows at the head only through the next fire, so a latency figure taken from traces cannot fail.
     - moderate
     - Latency marks timed so that the fire they correct falls a stepped offset after the handshake.
     - ``test=workload`` ``FIGURE mark_latency_cycles``
   * - R12
     - A -410 unit correction just after a fire moves the next fire before the 128 beats are out.
     - moderate
     - Target steps clamped so consecutive fires stay at least 384 units apart.
     - ``test=clamp``
   * - R13
     - An 18x18 product in one stage takes about 13 ns at the slow corner.
     - moderate
     - Two lane stages split inside the adder tree.
     - placed slow-corner timing of the trial netlist (``runs/trial_netlist.rst``: lanes meet with 2.5 ns to spare)
   * - S1
     - A stopped bar's rows stop reading, the writer stalls on their slots, and the other six rows starve.
     - serious
     - ``IMG_EN`` per bar: while it is 0 the bar's beats are dropped; setting it empties the bar's slots.
     - ``test=bars``
   * - S2
     - A row reaches its target before its line has arrived; waiting would misregister the rest of the job.
     - serious
     - The row sends non-firing data, counts it in ``ROW<i>_LATE`` and keeps its line number; the late line is
       dropped by the writer.
     - ``test=buffers``
   * - S3
     - An image reset loses line N+1 entirely, and N+2 then prints in N+1's place for the rest of the job.
     - serious
     - After an image clear the writer drops every beat until ``IMG_NEXT_LINE`` gives the next line's number; lines
       are placed by number.
     - ``test=image_reset``
   * - S4
     - A camera reset clears the write pointer; the pointer and the clear cross at different edges and a stale entry
       is read as a record.
     - serious
     - The foreign pointer passes one flop more than the foreign clear, and the synchronized clear blocks reads.
     - ``test=camera_reset`` (camera reset with an empty FIFO); the three-flop pointer and the blocking clear
       are in ``rce_async_fifo``; the skewed capture itself cannot occur in RTL simulation
   * - S5
     - An end-fed spine puts the channel's first taps 0.68 ns ahead of the east strip, 0.86 ns of spread in one bar.
     - serious
     - Sized delay buffers at the spine's near taps, matched to its east end.
     - per-region leaf spread in the trunk table (``make signoff-scripts``)
   * - S6
     - A camera reset during an update returns the credit early, so two credits circulate and latency exceeds 128.
     - serious
     - The ``clk_cam`` side resets with no credit; the ``clk_line`` side issues one when the estimator is idle and
       ignores the end of an update from before the clear.
     - ``test=camera_reset``
   * - P1
     - Global routing of the first layout overflows (93,263 after three iterations, 144,302 in a later trial). The
       scan chains swept up and down the die across every band, the bars' logic and write buffers sat far from or
       under their SRAMs so the write bus and the rows' data crossed the array, and with 72 um channels every SRAM's
       south edge lay 0.6 to 1.5 um past a line of the router's 6.9 um grid, which blocked its pins' grid cell.
     - serious
     - Scan order by stripe first; each bar's logic in a region beside its band (odd row in the east strip, the
       rest west of the array); one tie cell per tied pin; fanout trees that never span the array; SRAM edges set
       5.2 to 6.6 um into a grid cell.
     - global route record (``runs/global_route.rst``); floorplan check in CI

Floorplan revision 2
--------------------

The facing-pair floorplan (the plan, Floorplan) was reviewed against the plan's budgets before it was built, by
recomputing its net counts, strip widths, grid offsets and trunk delays. Rows F come from that review, row P2 from
the first global route of the revision.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With the register file and encoder west of the array, each channel's gap end carries 146 nets from the west
       region (position, register bus, corrections, status) plus the mirrored SRAM's 66 port-0 nets, 212 nets on
       202 to 246 tracks, more than the 141 nets that overflowed run K's mouth.
     - serious
     - The register file and encoder sit in the gap (band 1's region), so their buses never cross the west SRAM
       column. Per bar only the corrections cross, and the estimator's register port crosses once. The ring port
       joined them after run E, whose routing faults all lay on its handshake with the register file at channel
       2's gap end, so only the ring's 18 nets cross.
     - ``scripts/channel_nets.tcl`` on the placed database and global-route overflow per channel end
       (``scripts/overflow_by_area.py``), both in ``runs/floorplan_revision.rst``
   * - F2
     - A north strip of 70 um for the 93-net write bus does not exist: with channels of at least 60 um and the
       grid rule the strip is 21 to 27 um.
     - serious
     - ``img_*`` and ``clk_img`` on the north edge above the gap, the image intake and line writer in band 3's
       region under them, so the write bus stays in the gap.
     - floorplan check in CI (pin sides); global-route overflow in the north strip
       (``runs/floorplan_revision.rst``)
   * - F3
     - The SRAM is 99 gcells wide, so the mirrored column's east pin edge has its west edge's offset and covers most
       of its gcell.
     - serious
     - The MY column's west edge lies 1.06 to 1.7 um into a gcell. The first global route of the revision showed the
       same fault one step further (row P2), so every pin edge is set to hold the pins wholly in its gcell.
     - floorplan check in CI (both columns' west-edge and every south-edge offset, seen failing on an R0 west
       column); global-route overflow at the SRAM edges
   * - F4
     - A 14 um east strip gets a VGND met4 strap but no VPWR strap, so its taps and the ``csb1`` ties float.
     - serious
     - East strip of at least 28 um (33 um as built), so both straps land in it.
     - the power-grid stage fails without a met4 strap of each supply in the strip; sign-off ``grid``
   * - F5
     - Moving the bars' leaves into the gap saves only about 0.13 ns of insertion delay, not 0.5 ns; the plan still
       described a ``clkbuf_16`` every 1 mm (about 4.06 ns).
     - moderate
     - The plan states the trunk as built (``clkbuf_16`` head, ``clkinv_16`` repeaters at most 1.9 mm apart) with a
       margin of about 0.1 to 0.2 ns, re-measured on the new floorplan.
     - trunk table at ss on sign-off's parasitics (``make trunk-table``, ``doc/integration_trunk.rst``): run E
       reached 4.021 ns; run H, with lighter trunk and local-gate stages, 3.796 ns, 4 ps inside the limit, with a
       skew of 0.827 ns against 0.7 ns; run L, with the last trunk stage at its point and the ECO's balance,
       3.895 ns with a skew of 0.549 ns, late on one spine point whose trunk stage was routed long; run S, with
       every local gate copied per group of eight flops so that each flop is one stage below its point, 3.378 ns
       with a skew of 0.485 ns; the final layout (run V and release 1.1, clean builds), 3.373 ns with a skew of 0.479 ns; release 1.4, 3.471 ns with a skew of 0.544 ns; release 1.5, 3.400 ns with a skew of 0.488 ns. Met
       with 0.40 ns of margin in release 1.5
   * - P2
     - The first global route of the revision ends with 2,160 overflow after ten iterations, most of it in gcells of
       zero capacity at the SRAMs' pin edges: with a pin edge 6.44 um into its gcell (as in run B) the 1.06 um deep
       pins end in the gcell that the macro covers.
     - serious
     - South and R0 west pin edges 4.8 to 5.84 um into a gcell, the MY west edge 1.06 to 1.7 um.
     - ``runs/floorplan_revision.rst``; floorplan check in CI

ECO 2
-----

ECO 2 gates each SRAM's clock on its own accesses (the plan, Regions and the clock trunk). Its plan was read
against the requirements, the RTL, the SRAM's model and Liberty and release 1.2's clock and sign-off records before
the ECO script was written, by working its cases through at ss and ff with the measured SRAM arrivals and slacks.
Rows E1 to E4 were found in the plan's own review, rows E5 to E7 in this one. The records are in
``runs/eco2.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ECO 1's patch points the copy's design description at ECO 1's folder. A second patch that changes only the
       line buffer leaves it there, so synthesis, bench, coverage, mutants, the reset check and equivalence's
       reference all read ECO 1's RTL, without the gates.
     - serious
     - ``eco/eco2.patch`` moves every path of the description (RTL, bench, cases, model, specification) to ECO 2's
       folder, and ``make eco2-sources`` fails when one lies outside it. ECO 2's synthesis must hold eight gates,
       each alone on a ``clk0``.
     - ``make eco2-sources`` on a copy with the line buffer left in ECO 1's folder (fails); ``scripts/check_gates.py``
       on ECO 2's synthesis (8 gates) and on ECO 1's (fails)
   * - E2
     - With 2.12 mW per SRAM clocked on every cycle, the SRAMs were clocked on 84% of the workload's cycles, and
       gated to at most 64 of 512 the block comes to about 78.6 mW. A goal of 81.0 mW passes a build that left one
       SRAM ungated (80.2 mW).
     - moderate
     - ``power_mw`` goal of 79.5 mW; each SRAM's power recorded before and after, as an estimate on the
       typical-only model.
     - sign-off ``goals`` on ECO 2
   * - E3
     - The lock compares only the checkout's bench and cases, while ECO 2's bench and power runs read the copy; a
       stray change to the copy's ``workload.hex`` would move ``power_mw`` and pass the lock.
     - moderate
     - ``make eco2-sources`` fails when the copy's ``tb``, ``model`` or ``tests/cases`` differ by a byte from ECO
       1's copy.
     - ``make eco2-sources`` with a hunk that changes ``workload.hex`` (fails)
   * - E4
     - Dropping ``clock_tree`` from the frozen keeps lets a tree cell resized in place, or an SRAM clock re-fed
       from elsewhere by a repair, pass unseen.
     - moderate
     - ``clock_tree`` stays kept, with an exception list of exactly the eight new gates and the eight SRAM clock
       pins that they take over.
     - sign-off ``frozen`` on ECO 2, and on a copy of its database with one SRAM tap resized (fails)
   * - E5
     - ``make eco2-cases`` compiled the kit's SRAM model, which Icarus 13 rejects, and no sign-off or CI target ran
       it, so none of the line buffer's gated-clock cases would ever run.
     - moderate
     - The cases compile the model that ``scripts/sram_model.py`` writes, as the reset and scan scripts do, and run
       in CI (``ci-eco2``) and among ECO 2's sign-off scripts.
     - ``make eco2-cases`` (9 cases pass); seven mutants of the line buffer, each failing a case
   * - E6
     - The line buffer's bench drives its requests in the way flops do only under Icarus's scheduling; under
       Verilator it fails every case. The design passes there with flop-driven inputs.
     - minor
     - The target names Icarus, and the bench stays out of sign-off's benches. Sign-off runs the chip bench's 12
       runs on ECO 2's RTL under Verilator, with the gated SRAM clocks in every line buffer.
     - ``make eco2-cases``; sign-off ``bench`` on ECO 2 (12 runs)
   * - E7
     - Goals for added cells and rerouted nets written from whatever is built can never fail: a repair that added
       hold buffers would be written into the goal.
     - minor
     - The goals are derived from the change: eight gates and one diode for each gate pin over the antenna ratio,
       and the nets that the change must route plus the neighbours the router moved, each counted in the record.
     - sign-off ``goals`` on ECO 2

The review found the remaining cases holding. The gate's rise delay at ss is 0.30 to 0.35 ns at a load of 8 to
12 fF and a 0.05 to 0.10 ns clock edge, for sizes 1, 2 and 4, so the latest SRAM (bar 1 row 0, 3.187 ns) comes to at
most 3.55 ns, inside the skew bound of 3.593 ns, and every gate can stay on its SRAM's present tap. A size 1 on a
20 fF net with a 0.2 ns edge would reach 3.68 ns, so the gated net must stay short. The enable's setup at ss falls
from +6.39 ns to about +5.9 ns; its hold at ff stays about +0.48 ns; the SRAM input holds at ff keep at least
+0.12 ns; the read path's setup at ss goes from +4.83 ns to about +4.5 ns. A read's word stays on ``dout0`` in the
model until the next rise of ``clk0``, so the capture a cycle later is unchanged. A bar gate that closes holds the
new gate's clock input low, scan shift opens every new gate, and a reset leaves the select low.

Revision B
----------

Revision B lays release 1.3's design out anew on release 1.1's floorplan, with the trunk's rule routed, spare cells,
a global route without overflow and the flow's own check of its last ECO round. Its plan was reviewed twice before
the flow was changed. Rows B1 to B5 come from the plan's own review. Rows B6 to B11 come from a second review, which
read the requirements, the plan, revision B's plan, the trunk, placement, global-route, scan, floorplan, grid and ECO
scripts and the run records, and counted trunk nets, tracks and sites in release 1.1's final DEF and congestion
report with short scripts; it ran no flow stage. The runs are recorded in ``runs/revision_b.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - A rule wire (0.6 um width and spacing) takes at least two tracks on met3 and met4. Three spine trunks cross
       channel 2's gap end, which carried about 230 nets on about 230 tracks before any trunk, and the first 500 um
       of bars 1 to 3's first spine trunks share one 6.9 um column at the gate bank. Routing the trunks first only
       moves the overflow onto the signal nets.
     - serious
     - The trunk is planned in tracks first and its topology changed where they do not fit (B6, B7).
     - track count per gap end and head column; global-route overflow by area
   * - B2
     - Spare cells break the project's scripts: the floorplan report counts every ``sdf*`` cell as a scan flop, the
       scan domain stage stops on a flop with a tied clock and removes cells with open outputs, and tie repair gives
       each tied input its own tie cell.
     - serious
     - Spare cells carry the prefix ``spare_``, which those scripts set apart; clusters go in after tie repair and
       stitching, with one tie cell each; a check fails on a spare flop in a chain or a spare cell missing.
     - floorplan and scan checks on revision B's database; ``scripts/check_spare_cells.py`` seen failing
   * - B3
     - After the trunk is routed, repair legalizes cells that are only placed, antenna repair adds diodes, and the
       ECO splits a slow trunk stage onto a new net without the rule and outside the trunk's list. A check on the
       list passes that, and release 1.1's DEF, with the rule on no net, is no test of a check that reads the rule.
     - serious
     - Every cell on a trunk net is fixed from the trunk stage on (diodes and delay cells from global route on); an
       ECO split gives the new net the rule and a place in the list; the check follows the list's chain.
     - ``scripts/check_trunk_rule.py`` on revision B's final DEF and on two altered copies of it
   * - B4
     - CI aims at 20 minutes and already runs six steps; a placed revision B database needs its own front end.
     - moderate
     - Revision B's early check runs on ECO 2's synthesized netlist; a clean-clone CI is timed first.
     - clean-clone CI time
   * - B5
     - ``make signoff`` builds every level before any sign-off, so a failing revision B stage would stop the
       released levels' sign-off.
     - moderate
     - The released levels are built and signed off first, then revision B, and the status of all four collected.
     - a clean ``make signoff``
   * - B6
     - A 0.6 um wire on a met3 track (pitch 0.68 um) leaves 0.23 um to the next track, so it blocks three tracks,
       not two; on met4 (pitch 0.92 um) three on a track. In release 1.1, 20 trunk nets ran north on met4 within 21 um
       at the bank, 26 within 73 um, where a gap of 11.97 um between two met4 straps holds six rule wires. Head i of
       every gate, spine and logic, started in the same column.
     - serious
     - Every head stands in a column of its own, 10 um apart along the bank; trunks to the west region leave the
       bank north-south first, so that no bundle runs along the south edge; a bar has one trunk, not one per point.
     - global-route overflow by area at the bank with the rule on
   * - B7
     - B1's fix changes only the spine trunks, but at the channels' gap ends release 1.1's DEF has 5, 4, 4 and 11
       trunk nets (channels 0 to 3): ungated trunks to the register file and line writer, and the bars' trunks to the
       read capture gates. The router also took two trunks through another channel than the script's path.
     - serious
     - Every trunk to the gap runs east along the south strip, whose gap end carried the fewest nets (84 against 201
       at channel 2), and north in the gap; channels 1 to 3 carry no trunk. A repeater stands on every corner of
       such a path, so each stage is a straight wire and cannot take another channel. The capture gates' nets
       branch from the bar's trunk in the gap, without the rule.
     - trunk nets per gap end on revision B's final DEF; global-route overflow per gap end
   * - B8
     - The flow times only ss and ff, at a slew limit of 0.75 ns, while sign-off also fails a clock pin over 150 ps
       at tt, port registers outside their window, and hold at tt (run E: 16 clock pins at 0.251 ns at tt; hold
       -0.078 ns at tt against -0.066 ns at ff).
     - moderate
     - After the second ECO round the flow extracts with the kit's maximum, nominal and minimum rules and checks
       setup, hold, slew, capacitance and fanout at every corner in both modes, clock pin slew at tt and the port
       registers' spread, and stops on a miss.
     - ``last-round-check`` on revision B, and seen failing on a database with a miss
   * - B9
     - The usual way to keep spare cells out of repair is dont-touch, which stopped the tree builder on a flop
       (ODB-0370) and stopped repair on flops (RSZ-3006); a fixed status alone does not stop a resize or removal.
     - moderate
     - Spare cells are fixed, with open outputs and tied inputs, so no repair path runs through them; the final check
       compares every spare cell's master and place with the list written at insertion.
     - ``scripts/check_spare_cells.py`` on the final DEF
   * - B10
     - Release 2.0 run one step after another takes about 28,400 s (7.9 h) from the recorded step times, before any
       rerun.
     - moderate
     - The detailed router peaks at 5 to 6.5 GB, so revision B's layout can be built beside the released levels'
       sign-off runs, which still run one after another.
     - the release record's times and memory
   * - B11
     - The north strip is 21.38 um, not about 27 um. A reach of 150 um forces clusters into the channels and the
       north strip beside the SRAM columns, channel 2's gap end among them.
     - minor
     - Clusters keep 12 um from every SRAM (off the read capture rows) and 100 um from a channel's ends.
     - ``scripts/check_spare_cells.py`` reach; global-route overflow per gap end
