Revision B: release 1.3's design laid out anew
=============================================

Revision B is release 1.3's design, ECO 2's synthesis byte for byte (``make revb-synth`` compares the two
netlists), placed, clocked and routed again on release 1.1's floorplan: the same outline, SRAM places and
orientations, pins, power grid and band regions. It is built in ``build/corvus_rce_revb`` by the flow's own stage
scripts with ``FLOW_REVISION=b`` (``flow/revision_b.mk``), which switches on the revision's steps; without it the
scripts build releases 1.1 to 1.3 as before. Release 1.1's trunk stage, run again with the changed scripts on its
own placement, wrote its ``4_trunk.odb`` byte for byte. The plan's review is in ``doc/design_review.rst``
(Revision B, rows B1 to B11).

What changes
------------

- **Trunk topology.** A bar has one trunk instead of one per spine point. It runs from its head at the gate bank
  east along the south strip (channel 0) and north in the gap, up a column of its own 20 um from the next bar's, to a
  branch point in its band's channel. The last stage and its copies stand there, each driving one share of one
  point: the spine points along the gap's centre line, whose nets keep the rule, and the read capture gates under the
  SRAM columns, whose nets run into the channels without it. Every other trunk to the gap takes the same south strip,
  and a point under an SRAM column turns along its channel from the gap. Trunks to the west region leave the bank
  north first, each head in a column of its own 10 um from the next, so no bundle runs along the south edge and no
  two heads share a column between two met4 straps (13.57 um apart). A repeater stands on every corner of a path into
  the gap, so each stage is a straight wire that the router cannot take through another channel.
- **Trunk rule kept.** The rule (0.6 um width and spacing on met3 and met4) stays on every trunk net through global
  and detailed routing. The trunk stage writes the trunk's list (``trunk_nets.txt``: net and role), fixes every cell
  on a trunk net, and global route fixes the delay cells and diodes that join them later. An ECO split of a trunk
  stage gives the new net the rule and a line in the round's list (``5_eco_trunk_nets.txt``,
  ``5_eco2_trunk_nets.txt``). The ECO router never moves a fixed cell.
- **Spare cells.** After tie repair and stitching, ``flow/spare_cells.tcl`` puts clusters on a diamond lattice of
  135 um, moves a lattice point where no cluster may stand (within 12 um of an SRAM, or 100 um of a channel's end)
  to the nearest place that may, and adds clusters where a sampled row site is still more than 150 um (Manhattan)
  from a cluster centre. A cluster is one row of fixed cells: ``sdfrtp_1``, ``mux2_1``, ``buf_4``, ``conb_1``, two
  ``nand2_1``, ``nor2_1`` and two ``inv_1``, every input on the tie cell's LO output, every output open, named
  ``spare_c<NNN>_<role>``. The scan and floorplan scripts set the prefix apart.
- **Global route.** Rows of a routing cell that an SRAM's top edge crosses by more than 0.8 um are kept free of
  cells but for the tie cells of that edge's pins and the taps; the router has no capacity over the macros on met3
  and met4 but for one routing cell at their pin edges; it runs 30 congestion rounds, and detailed routing starts
  only from a route with no overflow in which every trunk net kept its rule (``global-route-check``).
- **The flow's last step.** After the second ECO round, ``last-round-check`` extracts the database with the kit's
  maximum, nominal and minimum rules and checks setup, hold, slew, capacitance and fanout at every corner in both
  modes, clock pin slew at tt (150 ps) and each interface's port registers against their mean (2% of the period or
  300 ps), and stops the flow before the final stage on a miss. On ECO 2's final database it passes at tt in
  ``func`` (hold +0.206 ns, setup +3.329 ns, clock pins at most 0.135 ns, head-port registers within 0.047 ns of
  their mean). Timed in the session that extracted, the same database read -1.238 ns of hold at tt, so each corner
  is extracted in a session of its own and each mode reads the SPEF. On release 1.1's routed database before its ECO
  rounds it fails, as it should, at ss in ``func`` (``FAIL ss_100C_1v60 func slew, capacitance and fanout: max
  slew``, the worst ``wire8220/A`` at 2.39 ns against 0.75 ns), while setup (+0.079 ns), hold (+0.302 ns) and the
  port registers pass there.

Track plan
----------

Release 1.1's final DEF, counted at each channel's gap end (the west column's east edge, x 1698.78 um), had 84, 180,
201 and 174 nets in channels 0 to 3, of which 5, 4, 4 and 11 were trunk nets routed without the rule. A channel is
about 71 um high, about 104 met3 tracks. A rule wire blocks three met3 tracks, and k of them side by side 2k + 1
(row B6 of the review), so channel 2's gap end, which already overflowed with the rule off, had no room for the four
rule wires it would have carried.

In revision B the trunk stage's database has 11 rule nets across channel 0's gap end (the four bars and seven
ungated trunks, 23 met3 tracks beside release 1.1's 40 met3 wires there) and, after the path fix of attempt A3, none
across the other three. At the trunk stage the placement estimate put bar 3's spine taps at 2.97 to 3.07 ns against
2.76 to 2.86 ns in release 1.1: the branch copies drive up to 410 um of spine and 850 um to the capture gates. The
tree stage's estimate before repair is in the table below.

Global route series
-------------------

Each attempt was judged at global route against release 1.1's run, before any detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (met1 / met2 / met3 / met4 / total)
     - where
     - tree estimate at ss (latest, spread)
   * - release 1.1
     - rule taken off, 10 rounds
     - 20 / 35 / 46 / 221 / 322
     - channel west mouths and gap ends, SRAM edges
     - 3.291 ns, 0.453 ns
   * - probe on release 1.1's tree database
     - 40 rounds
     - 3 / 11 / 23 / 157 / 194
     - 14 vertical edges of capacity 0 in the routing cells at y 986.7 um, x 1076 to 1663 um, over band 1's west SRAM
       top edge (1.04 um into its cell)
     - same
   * - probe, same
     - 40 rounds, ``-grid_origin {0 600}``
     - 194, the same result
     - the origin moved no edge
     - same
   * - A1
     - trunk topology and head columns, rule kept, spare cells, 10 rounds
     - 1 / 26 / 9 / 9 / 45
     - 30 of 32 edges vertical, capacity 0, at y 986.7 and 496.8 um over the west SRAMs of bands 1 and 0 (top edges
       1.04 and 1.34 um into their cells); 2 horizontal at channel 2's gap end
     - 3.568 ns, 0.450 ns
   * - A2
     - A1 with the top-edge rows kept free of cells (436 blockages) and 30 rounds
     - 0 / 9 / 3 / 12 / 24
     - 11 edges, all vertical, capacity 0, at y 986.7 um, x 1242 to 1559 um, on nets from channel 2 to the gap beside
       band 1 that ran along the 3.5 um of the SRAM's top strip that its met3 and met4 obstructions leave free
     - 3.588 ns, 0.452 ns
   * - A3
     - A2 with a region adjustment of 1.0 over the macros on met3 and met4, and the trunk to an ungated point at
       channel 2's gap end turned from the gap (in A2 it ran north over two west SRAMs)
     - 0 / 9 / 3 / 11 / 23
     - 10 edges, all vertical, capacity 0, at y 986.7 um, x 1152 to 1601 um; the routing resources the router
       reported were A2's, so the region adjustment is not seen to act; the router took the rule off the new
       trunk's stages into channel 2 (``trunk_line_9_3_out``, ``trunk_line_9_4_out``) in every round
     - 3.588 ns, 0.452 ns
   * - A4
     - A3's trunk points under an SRAM column moved to the column's nearer side, 20 um clear, their own nets running
       on into the channel without the rule; the channel part of the routing row over a top edge closed on met3 (an
       obstruction from 0.5 um above the edge) and met1 (region adjustment), in place of A3's adjustment over the
       macros
     - 0 / 7 / 4 / 12 / 23
     - 7 edges, all vertical, capacity 0, at y 986.7 um, x 1207 to 1559 um; the router's met3 resources fell by
       2,577 (the obstruction acts), and the wires now ran along the SRAM's own top strip, which its met3
       obstructions leave free from 4.16 um under the edge, into the closed row; ``trunk_line_9_3_out`` (now in the
       gap beside channel 2's gap end) and one spine net still lost the rule in the router's model
     - 3.588 ns, 0.452 ns
   * - A5
     - A4 with a met3 obstruction over each SRAM's top 7.1 um (no met3 pin lies there; the top-edge pins are met4)
     - 0 / 9 / 6 / 12 / 27
     - 9 edges, all vertical, capacity 0, at y 986.7 um, x 1194 to 1615 um, on nets such as a repair buffer in
       channel 2 at (1365, 997) um driving flops at y 797 to 836 um in the gap beside band 1: the router took them
       straight down over band 1's west SRAM through the gaps in its met4 obstructions (which cover 97.8% of it)
     - 3.588 ns, 0.452 ns
   * - A6
     - A5 with met4 closed over each SRAM but for 2 um along its edges, where its 107 met4 pins lie
     - 0 / 9 / 6 / 12 / 27, edge for edge A5's
     - the router's met4 resources stayed at 410,233, so closing the gaps between the SRAM's own met4 obstructions
       took no capacity that it counted, and the nets crossed the same edges
     - 3.588 ns, 0.452 ns

Six attempts left overflow, between 23 and 45, against release 1.1's 322 with the rule off. From A2 on every
overflowing edge was a vertical edge of capacity 0 in the routing row from 986.7 to 993.6 um, which band 1's west
SRAM top edge crosses by 1.04 um, on nets between channel 2 and the gap beside band 1. Keeping the row free of cells,
closing its channel part and the SRAM's top strip on met3, and met4 over the macro, each left the same kind of edge;
how the router still brings those nets into the row is not found. The best figure, 23 (A3 and A4), is listed in
``signoff/pending`` with this cause, and the flow went on to detailed routing from A6's global route (27), with
``REVB_OVERFLOW_LIMIT=27`` on the command line. A6's global route, after repair and 1,614 antenna diodes, read
setup -0.139 ns and hold -0.033 ns on the flow's estimate (one failing path each way), which the ECO rounds repair
on extracted parasitics, and 5,960,489 um of wire. Every trunk net kept its rule in the database in every attempt
(``345 of 345``).

In A1 and A2 the router reported that it disabled the rule on three or four trunk nets to reduce congestion
(``GRT-0273``: ``trunk_line_9_2_out``, ``trunk_line_9_3_out``, ``spine_clk_bar0_0_3_part11_out``), in its own net
model; the database kept the rule on all 345 trunk nets (``trunk nets with the rule after global route: 345 of
345``). A2's global route read setup +0.083 ns and hold +0.052 ns on the flow's estimate, with no negative slack
(release 1.1: +0.005 ns and -0.065 ns), and 5,926,085 um of wire (release 1.1: 5,882,049 um). A1's stage stopped at
the antenna repair, which tried to put a diode on a trunk net held dont-touch (``ODB-0373``); the trunk nets are
now dont-touch only through the timing repair.

Spare cells
-----------

179 clusters, 157 on the lattice and 22 added for reach, 1,611 cells of 72.57 um2 a cluster (12,990 um2). A greedy
cover on a 20 um or 10 um grid needed 217 to 285 clusters, and a plain checkerboard of 150 um with clusters added at the
first site out of reach 208; both are over the 2% of the cell area (about 189 clusters). The placed database with
the spare cells passes the floorplan check (8,523 scan flops, all chained, and 179 spare flops apart; the report
before the prefix counted 8,702 scan flops and the check failed on them) and sign-off's early check, whose
``constrained`` item found no unconstrained endpoint (``signoff run --early`` on ``3_place.odb``: lock,
constrained, exceptions and sdc passed).

Detailed route
--------------

A6's global route (27) was routed in detail first. The router's first pass left 40,520 violations and its eighth
none, but two of them, met4 NS Metal at the ``addr1[0]`` pins of bar 0's and bar 1's east SRAMs, had stood until
the global-route stage's 20 obstructions over the SRAMs' top strips were removed before detailed routing (they
shape the global router's capacity only, and closed those pins' met3 access). With them in, the first ECO round's
incremental global route also stopped on a heap underflow (``GRT-0183``) on a net crossing bar 2's west SRAM.

The spare-cell check on A6's routed database then found two top-row sites 150.01 um from their cluster, between the
samples of every fourth row. Coverage is now sampled on every row every 10 um and at its last site, each sample held
to 145 um, and the placement was run again (A7): 181 clusters, 157 on the lattice and 24 for reach. A7's global
route ends with 37 overflow (met2 9, met3 17, met4 11) on 10 vertical edges of capacity 0 at y 986.7 um, x 1249 to
1539 um, the row of A2 to A6, and every trunk net kept its rule (345 of 345).

.. list-table::
   :header-rows: 1

   * - routed database
     - A6
     - A7
   * - global-route overflow
     - 27
     - 37
   * - violations after the first pass, at the end
     - 40,520, 0 (pass 8)
     - 40,613, 0 (pass 8)
   * - wire length
     - 4,699,302 um
     - 4,685,750 um
   * - nets over the antenna ratio
     - 86
     - 76
   * - clk_line sinks at ss on the route's extraction (first ECO round's reading)
     - 2.752 to 3.774 ns
     - 2.747 to 3.322 ns
   * - clock script at ss on the route's extraction
     - not run
     - insertion 3.290 ns, skew 0.575 ns, head-port spread 0.289 ns, gated 91.4%, every clk_line net annotated

A7 was taken on: its spare cells reach every site, and its tree is 0.45 ns earlier at the latest sink.

ECO rounds and the trunk's wiring
---------------------------------

On A6 the first ECO round added 711 cells (537 delay cells for the clock balance, 140 hold buffers), resized 27 and
rerouted 1,209 nets; on A7 it added 142 (1 delay cell, 108 hold buffers), resized 29 and rerouted 380. In both the
second round's router stopped on its final connectivity check (``DRT-0206``) on trunk nets that the round had not
touched. A7's first-round extraction showed why: 168 of the 345 trunk nets had their RC network in pieces (none on
the route's extraction), and the clock script on that database reported "168 clk_line network drivers have no
parasitics" and 1.201 ns of skew. Comparing the two DEFs, the router had rerouted parts of
``trunk_clk_est_0_1_out`` on met1 and met2 at default width and dropped a met3 segment.

The router does this to its own wiring. Reading A7's routed database, with nothing changed, and running one pass
gave 3,308 violations at the first pass, every one Metal Spacing between a trunk net and itself (3,301 on met3, 6 on
met4), at the one-track jogs of the rule wire; a second pass on what the first wrote gave 6,615. The routing stage's
own last pass over the same wires had found none. The ECO's repair passes then route those nets again, in pieces.
What was tried on top of that, each on copies of A7's databases:

- Rerouting every net that the router's check finds in pieces, from its guides, up to five times a round: 132, then
  35, then 113 nets, not converging. Taken back out of the flow.
- The wire type FIXED on the trunk nets: the router rewrote them all the same.
- The rule taken off the trunk nets for the routing run: 8 violations at the first pass, but the router wrote all
  345 nets back at default width.
- The trunk nets as special nets: their wires are then not seen by the router at all (its met3 shape count stayed
  at 144,335). Copied into special wiring they are seen (157,576), but the router flagged 117 spacing violations
  at wire ends, and crashed writing pin access points (segmentation fault in ``dbITerm::setAccessPoint``).

So in revision B each ECO routing run now starts from the guides with every signal wire destroyed, as the routing
stage does, and the router never reads a rule wire back. A run costs about 20 minutes on 14 threads instead of a few.
The released levels' ECO rounds are unchanged.

What failed or went unchecked
-----------------------------

- A7's first ECO round with full reroutes ran to its second routing run (the first ended with no violation at
  pass 8, after 153 antenna diodes on 118 nets), and the run then ended with the machine; its databases were lost,
  and no later stage of revision B has run. None of its sign-off, clock, power or DRC figures exist for a final
  layout.
- ``scripts/check_spare_cells.py`` and ``scripts/check_trunk_rule.py`` were run on synthetic DEFs for every failing
  case and on release 1.1's DEF (both fail there, as they must: no spare cell, no rule), but not yet on revision B's
  final DEF.
