Floorplan revision 2
====================

Run B placed both SRAMs of a band in R0, with the bar's logic west of the array and the odd row in a 100 um east
strip. Its routing, LVS and m2.2 faults and its setup miss came from one channel mouth (293 of run K's 835
overflow). Revision 2 mirrors the west SRAM column (MY), so that both SRAMs of a band face a logic gap that holds
the whole bar, the register file, the encoder and the image path (the plan, Floorplan). Each trial below was judged
at global route: ten congestion iterations on the clock-tree database, with the trunk rule taken off so that the
router's own rule-dropping rounds do not hide the overflow, and the overflow summed by area with
``scripts/overflow_by_area.py``. Nets per channel end come from ``scripts/channel_nets.tcl`` on the placed
database. Run K is the reference: 835 overflow after ten iterations, 293 at the bar 0/1 west mouth.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - placed slack (ns)
     - GR overflow
     - where
   * - 1
     - gap 475 um, band regions only
     - +0.773 (platform RC)
     - not judged: with the trunk rule the router dropped it from 8 nets in 20 minutes and was stopped
     - about 700 cells in channel 1 under the west column; 484 nets at that channel's gap end
   * - 2
     - west region for the other units
     - +0.655 (platform RC)
     - 2,160
     - SRAM pin edges: gcells of zero capacity at x 1780.2 and 2263.2
   * - 3
     - pin edges 4.8 to 5.84 um into a gcell (MY 1.06 to 1.7); RTL fix (15bb148); maximum-extraction wire RC
     - +0.220
     - 2,557
     - 1,402 in zero-capacity gcells at the east SRAMs' SW corners; about 390 cells of bar 3 and the line
       writer in the channel beside band 3
   * - 4
     - gap 563 um; cells that touch only bands join the band they touch most; read capture flops at the dout0
       pins
     - -4.314
     - 9,087
     - gap ends clean (0, 0, 72, 1; east column 0); 6,233 in the west region, where the estimator spread over
       the whole region with 7,941 repair buffers
   * - 4h
     - as 4, second placement pass without the routability mode
     - +1.755
     - 9,899
     - 7,467 in the west region, where the estimator packed into dense columns
   * - 4i
     - as 4 with the 475 um gap of trial 3
     - -3.736
     - not judged
     - the lanes spread as in trial 4
   * - 4g
     - as 4, second pass timing-driven as well as routability-driven
     - +1.201
     - 1,944
     - 2 in the west region; about 1,300 in channel 2 under the west column (y 900 to 1,060 um), gap ends 0 to 94
   * - 5
     - as 4g, register file and encoder in band 0, channel 2 at 86.7 um
     - not judged
     - not judged
     - placement repair inserted 66,797 buffers (see below); with virtual timing-driven iterations -5.458 ns placed
   * - 6
     - as 5 without the west region, routability mode only
     - -0.320
     - 5,653
     - 741 cells back in channel 1 under the west column; 327 and 319 at that channel's two ends, most of the rest
       along it
   * - 8
     - as 4g with a 700 um west region that leaves 250 um free at the south and north edges, routability mode
       only (flow at ea66565)
     - +1.136
     - 706
     - 395 along the channels and array, 59 at channel 2's gap end, 7 and 4 at channel 1's ends, 1 in the west
       region; tree stage +0.715 ns, insertion 3.707 ns and spread 0.554 ns (estimates)
   * - 9
     - as 8, ring port and ring reset synchronizer in band 1's region beside the register file, image reset
       synchronizer in band 3's; copies of a trunk point's last stage per four loads instead of six
     - -0.523 (``mark_ready``)
     - 624
     - 57 along the channels and array, 7 at channel 2's gap end, 1 at its west mouth; tree stage 4.031 ns and
       spread 0.751 ns (estimates)
   * - 9c
     - trial 9's placement, heads per two taps under a local gate, a clkbuf_16 beside a regional gate with more
       than six heads
     - as 9
     - not judged
     - tree stage 3.847 ns and spread 0.668 ns (estimates)
   * - 10
     - 9 and 9c, with the mark intake and its reset synchronizer in a region of their own beside their pins
       (0aecdc5)
     - +0.244
     - 710
     - 77 along the channels and array, 19 at channel 2's gap end, 1 at channel 3's; tree stage 3.801 ns and
       spread 0.562 ns (estimates)

Diagnosis
---------

Trial 1 showed that a band region alone is not enough: the placer filled the channels under the west SRAMs with
estimator and ring-port cells, and their nets, with the SRAM's own, crowded the channel's gap end. A west region for
every unit outside the gap moved them out. Placement blockages in the channels cannot be used instead, since global
placement counted every blockage as fixed area inside each band region (``GPL-0301``, 180% utilization of band 0).

Trials 2 and 3 showed the reason for most of the remaining overflow, here and in run B. The router's gcells are
6.9 um, and an SRAM pin is a rectangle 1.06 um deep at the macro edge. With the pin edge 6.44 um into its gcell the
pins' inner ends fall into the next gcell, which the macro covers and which has no capacity::

    (13, 2263.2, 1538.7, 'V', capacity 0, usage 13)
    (10, 2263.2, 565.8, 'V', capacity 0, usage 10)

The floorplan now puts every pin edge so that the pins lie wholly in a gcell that the macro covers by at most
2.1 um (floorplan check in CI). Trial 3's overflow then sat at the east SRAMs' SW corners, where about 390 cells of
bar 3 and the line writer (glue logic with loads in two band regions, so in no region) had been placed in the
channel, and where each dout0 pin's net ran through a chain of three or four repair buffers to capture flops held
in the gap. Trial 4 joins such cells to the band they touch most and places the capture flops under their pins;
the channel ends are then clean (table above).

Trial 4's west region holds the estimator on about 2.0 mm2 at 9%. With the routability mode it spread the lanes
over the whole region (-4.3 ns placed, 9,087 overflow); without it the lanes packed into dense columns (9,899
overflow, 7,467 of it there). Trial 3, with the same region 83 um wider, had neither.

Trial 4i rules out the narrower region: with the 475 um gap of trial 3 the lanes spread just the same, so trial 3's
placement was not a property of its gap. Timing-driven placement weights the lanes' critical nets and keeps each lane
together while the routability mode still spreads the congested buses (trial 4g).

Trial 4g's overflow sat in channel 2, under band 2's west SRAM: horizontal edges with capacity 15 to 19 carried 18
to 22 nets. The estimator sits at mid-height, so most nets between the west region and the gap cross there: the
corrections of bars 1 and 2, the estimator's register port and the register file's acknowledge data, besides the
SRAM's 72 south-edge nets. The register file and encoder move to band 0's region, nearest the ring and encoder pins,
and channel 2 gets at least 75 um (86.7 um as built) at the expense of channel 3 (59.5 um), which carried none of the
overflow. That was trial 5, which failed on its placement (below), and trial 6 showed that without the west region
the channels fill again. The routed run therefore starts from trial 4g's clock tree, with its flow committed
(ce508b8); its channel 2 overflow is what detailed routing has to absorb.

Two further changes failed and were taken back:

- Moving each read capture gate to the middle of its flops under the SRAM (so that it drives their taps without a
  head) put the gate's clock pin 300 to 500 um from its trunk point; placement repair then buffered that clock net
  and the latest ``clk_line`` leaf went from 3.79 to 4.28 ns at the tree stage.
- In trial 5 (register file in band 0, wider channel 2) the timing-driven placement kept the buffers of its own
  repair. They belong to no region, and about 11,600 of them were placed up to 2 mm from their drivers, so that
  placement repair found 19,092 slew violations (up to 45 ns) and inserted 66,797 buffers. The timing-driven
  iterations now only reweight nets (``-keep_resize_below_overflow 0``).

The timing-driven placement that trial 4g depends on is not robust. Trial 7 repeated 4g with only the channel change
of trial 5 (at least 75 um under band 2, 55 um under band 3) and failed the same way as trial 5: placement repair
inserted 72,720 buffers. The buffers that the timing-driven iterations keep belong to no region, and whether they
land near their drivers depends on the run. The routed run therefore keeps trial 4g's exact inputs; a placement that
does not depend on this (kept buffers joined to the region of their driver, or the routability mode alone with a
narrower density target in the west region) is the next step.

A first try at that on trial 7's placement moved each kept buffer to the middle of the pins on its nets before
repair. Repair then inserted 7,346 buffers instead of 72,720, but placed setup fell to -11.4 ns (TNS -803 ns): a
buffer between the west units and the gap lands in the middle, over the SRAM column, and legalization moves it far
again. The change was not committed.

Trial 8 bounds the routability mode instead: the west region shrinks to a box of 700 um by 1,477 um against the
SRAM array, about 1.0 mm2 for the west units' 300,000 um2 of placed cells, and the second pass is routability-driven
only. The lanes stay together, placement needs 5,262 repair buffers and meets setup (+1.136 ns), and global routing
ends with 706 overflow after ten iterations, less than run K's 835 on the first floorplan and a third of trial 4g's.
It is the committed placement (ea66565); run D, on trial 4g, was stopped in detailed routing for it.

Trials 9 and 10 take up channel 2 again. Run E (trial 8's placement) left all its routing, DRC and LVS faults at
channel 2's gap end, on six nets: the register file's acknowledge data to the ring port and three of their repair
buffers' nets, which global routing had taken through the two west SRAMs beside the channel (met1 and met2 guides
inside the macros, whose obstructions cover both layers). Its congestion report, summed by gcell, had 186 overflow in
channel 2 under the west column and 300 in gcells over those two SRAMs, of 529 in all. Of the 258 nets named in that
area's overflow, 70 were driven from the register file and 65 from the estimator. The request and acknowledge buses
between the ring port and the register file are about 84 nets, while the ring itself is 18, so the ring port and its
reset synchronizer move next to the register file and only the ring crosses the column::

    channel   west mouth   gap end        channel   west mouth   gap end
                (trial 8)                             (trial 10)
    0                  1        73        0                  1        74
    1                143       206        1                105       181
    2                178       247        2                131       230
    3                 66       145        3                 64       143

Trial 9's congestion report sums to 65 and trial 10's to 97 (trial 8: 466, run E: 529). The router's own total over
the layers hardly moves (624 and 710 against 706), but it now lies on met3 and met4 (307 and 353 in trial 10, against
204 and 170 with 201 and 131 on met1 and met2 in trial 8), where the report shows no gcell over capacity. The image
reset synchronizer goes with the image intake: in run E it sat in the west region, 570 um from its ``clk_img`` leaf
buffer, and its clock pins were 13 of sign-off's 150 ps slew misses.

Trial 9's placement missed setup on ``mark_ready`` (-0.523 ns): the mark FIFO's full logic, free glue between the
mark intake's flops, had spread over 1 mm of the west region's height and the path took eleven wire buffers. Trial 10
gives the mark intake a region of its own west of the west region, level with its pins (10.2% full); ``clk_cam``
then has +5.03 ns at global route.

The tree's latest leaves in trial 9 were an estimator entry's flops behind a local gate, whose head drove four taps
spread over 0.35 pF, and the estimator's regional gate drove 18 trunk heads (0.67 ns, 0.48 ns of slew at ss). Heads
per two taps and a clkbuf_16 beside a gate with more than six heads took the estimate from 4.031 to 3.847 ns on the
same placement (trial 9c). Trial 10 is committed (0aecdc5) and goes on to run F.

