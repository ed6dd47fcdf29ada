Global route
============

Global routing of ``4_cts.odb`` overflows, so no detailed route, final database or GDS exists yet. Each idea was
judged with a three-iteration probe of the global router (``-allow_congestion``, about 8 minutes).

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

Next
----

Bring each bar's line-buffer and head-port logic to its SRAM pair and the east strip (a region per bar in a
non-timing-driven placement pass, or a measured move before repair), lower the west logic's density, and only then
add soft blockages at the channel mouths. Each is to be judged at the probe before a full route.
