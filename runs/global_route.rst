Global route
============

Global routing of the clock-tree database overflowed on the first layouts. Each idea was judged with a
three-iteration probe of the global router (``-allow_congestion``, about 8 minutes).

.. list-table::
   :header-rows: 1

   * - run
     - placement density, layer adjustments met1 to met4
     - overflow (met1 / met2 / met3 / met4 / total)
     - wire length
   * - G2
     - 0.55; 0.5, 0.4, 0.2, 0.2
     - 38,228 / 92,221 / 20,100 / 21,435 / 171,984
     - 8,627,145 um
   * - G5
     - 0.40; 0.3, 0.25, 0.1, 0.1
     - 19,667 / 57,275 / 6,970 / 9,351 / 93,263
     - 9,234,042 um
   * - G7
     - 0.40, head-port flops left in place
     - 15,827 / 56,717 / 5,960 / 9,221 / 87,725
     - 9,003,382 um

Full runs of 30 congestion iterations (G1, G3, G6) slowed from 40 s to 2 minutes an iteration and were stopped.

Diagnosis
---------

- About 12,000 of the 20,000 worst gcells lie over the SRAM array. The bars' line-buffer and head-port logic is
  placed 500 to 1,000 um west of the array, so the SRAM data, the head ports' word registers and the bars' register
  read-back (``u_bar*.read_data``, ``u_bar*.buffer_data``, ``u_head.current_word``, ``next_word``,
  ``bar_reg_rdata``) cross the array through the 60 um channels and the gap. The worst single nets are
  ``u_bar2.g_row[0].u_head.current_word[15]`` (103 gcells) and its neighbours.
- Moving the head-port flops to the east strip costs about 5,500 of the 93,263 (G7 against G5), and 0.40 ns of
  insertion delay, since their taps are the latest groups.
- Over the west logic, the estimator's per-entry storage nets (``g_entry[*].stored[*]``) overflow.
- Moving the whole head-port cone after the head flops (7,564 cells) made repair insert 21,509 buffers on stacked
  cells; it was reverted.

Second series
-------------

The runs below start from the same netlist. Each was judged with the same three-iteration probe on its clock-tree
database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - adjustments met1 to met4
     - overflow (met1 / met2 / met3 / met4 / total)
     - wire length
   * - N1
     - each row's line buffer and head port in a region inside the 60 um channel under its SRAM
     - 0.3, 0.25, 0.1, 0.1
     - 57,013 / 106,946 / 15,082 / 21,823 / 200,864
     - 10,597,958 um
   * - N1
     - same
     - 0
     - 40,321 / 72,346 / 7,205 / 4,324 / 124,196
     - 10,143,538 um
   * - N2
     - rows beside their band (even row west of the array, odd row in the east strip), 72 um channels
     - 0.3, 0.25, 0.1, 0.1
     - 49,113 / 85,367 / 11,779 / 15,283 / 161,542
     - 11,079,212 um
   * - N2
     - same
     - 0
     - 15,438 / 30,108 / 1,985 / 3,962 / 51,493
     - 10,523,528 um
   * - N3
     - N2 at placement density 0.30
     - 0.3, 0.25, 0.1, 0.1
     - total 153,742
     - 11,593,918 um
   * - N4
     - N2 with the SRAM edges 5.2 to 6.6 um into the router's 6.9 um grid
     - 0.3, 0.25, 0.1, 0.1
     - 41,674 / 79,408 / 10,111 / 13,109 / 144,302
     - 11,798,565 um
   * - N5
     - N4 with the scan serpentine sorted by stripe first
     - 0.3, 0.25, 0.1, 0.1
     - 8,778 / 4,833 / 1,446 / 812 / 15,869
     - 6,627,042 um
   * - N6
     - N5 with the whole bar except its odd row west of the array (300 um region), one tie cell per tied pin
     - 0.3, 0.25, 0.1, 0.1
     - 6,099 / 4,149 / 1,076 / 274 / 11,598
     - 6,792,049 um
   * - N7
     - N6 with reset and scan-enable trees that never group loads across the array
     - 0.3, 0.25, 0.1, 0.1
     - 4,443 / 3,959 / 1,137 / 275 / 9,814
     - not recorded

- N1: the rows' own word, shift and read-data nets filled the channels (``u_head.current_word``,
  ``next_word``, ``u_bar*.read_data``), and the routes spilled over the SRAMs.
- N2 to N4: the worst nets were ``u_bar*.buffer_data`` and ``bar_reg_rdata``. Their drivers were scan-chain
  neighbours of flops 500 um away in the band above or below: ``u_bar2.buffer_data[59]`` at (1712, 1029) fed the
  scan input of ``u_bar3.buffer_data[29]`` at (1714, 1538). The serpentine in ``flow/scan_stitch.tcl`` sorted by
  x last, so x became the first key and each chain swept up and down the die across every band. With the stripes
  as first key (N5), the wire length fell from 11.8 to 6.6 m, and the overflow by 89%.
- N3: a lower density spread the west logic and lengthened its wires; it is not kept.
- N4: every band's south edge had lain 0.6 to 1.5 um past a grid line, so the grid cell holding the pins was mostly
  blocked, and overflow piled up along each band's south edge. The alignment took 17,000 off N2.
- A routability-driven placement pass on N4 inflated cells by 445%, left ``clk_line`` at -0.533 ns after the tree
  and stopped the probe (``GRT-0228 Horizontal edge usage exceeds the maximum allowed``); it is not kept.
- After N5, 12,046 of the 15,617 listed overflow lay over the west SRAM column. The bars' write buffers sat in the
  channels under the ``din0`` pins, so the write data from the line writer ran straight down across the bands
  (``net7304`` fed ``u_bar2``, ``u_bar1`` and ``u_bar0.buffer_data[14]`` from a buffer at (1632, 1475)). A tie cell
  at an SRAM's northwest corner drove its ``wmask0`` pins on the south edge and ``csb1`` on the east edge. The
  reset and scan-enable trees grouped flops of the west logic with flops of the east strip, and their buffers
  were legalized into the channels and the gap. N6 and N7 remove these.
- After N7, the overflow lies along the west edge of the west SRAM column, on nets from the bars' logic to the odd
  rows in the east strip, which enter the channels at their west mouths.

Full runs
---------

The full global route of N7's flow, with the trunk rule taken off and ten iterations, ended with 5,334 overflow,
and with the odd rows' slot flags moved west (commit e79da5f) with 1,697. Both are recorded in ``runs/routed.rst``.

Third series
------------

With the slot flags west (commit e79da5f), the full global route left 1,697 overflow. Of that, about 1,300 lay over
the estimator, at 200 to 600 um east and 800 to 1,100 um north, and the rest at the west mouths of the channels.
A count of cell area in 100 um squares gave 47% to 58% there, against a target density of 0.40 for the whole die;
the estimator's lane and covariance buses fan out over every entry.

.. list-table:: Full global route (ten iterations), with repair, on the committed floorplan
   :header-rows: 1

   * - run
     - placement
     - overflow after ten iterations
     - overflow after repair
     - setup, hold at global route (ns)
     - wire length
   * - J (e79da5f)
     - wire length only, density 0.40
     - 1,697
     - not recorded
     - +0.025, +0.062
     - 5,984,942 um
   * - K (8f587a0)
     - second pass routability-driven, density 0.40
     - 835
     - 574
     - +0.222, +0.050
     - 6,684,147 um

- K's first routability round read 3,919 overflow in the placer's own estimate and inflated cells by 81%; the
  later rounds added 2% to 4%. The estimator spread out and no overflow is left over it.
- What is left lies at the channels' west mouths, in the grid cells that hold an SRAM edge, where the router
  counts no vertical capacity: 293 of the 574 at the mouth between bar 0 and bar 1.
- Padding the estimator's cells by two sites on each side (found by their loads, like the band regions) gave the
  same placement as J (-7.66 ns before repair), so the padding set through the detailed placer did not reach the
  global placer. It was stopped before global route and is not kept.
