Trial netlist
=============

The first full-size run took the complete RTL (``LANES`` = 4, commit 9e9bd26) through synthesis, floorplan, power
grid, scan swap, global placement, scan stitching and detailed placement with ``make place``. It fixes the cell count
and the outline.

.. image:: trial_place.png

Size
----

Synthesis keeps the hierarchy through mapping, so the per-unit counts below are read from the hierarchical
``stat`` before flattening (``build/corvus_rce/reports/synth_cells_by_module.txt``).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - estimator (four lanes of about 3,250, sequencer and state 7,942, reciprocal 440)
     - 21,379
     - 14,000
   * - four bars (strobe timers 1,180, head ports 715, line buffers 330 each per row; bar 2,156)
     - 26,577
     - 16,000
   * - image intake (1,040 FIFO word flops and the 16-to-1 read mux)
     - 4,303
     - 3,000 with the writer
   * - mark intake, register file, encoder, ring port, line writer, clock control
     - 5,019
     - 5,000
   * - total, flat, with 8 SRAMs
     - 57,439
     - 38,000

The count is 51% over the plan at the smallest lane count, so ``LANES`` stays at 4. The two large overruns are the
lanes (an 18x18 Booth multiplier mapped for delay, with its operand and accumulator registers) and the strobe timers,
whose 32-bit signed-difference rules need three compares and two adds each. Nothing was padded and nothing cut. The
ceiling in the specification's limits is 76,000.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core
     - 2,967.9 x 1,977.4 um (ratio 1.501)
   * - die
     - 2,988.4 x 1,998.9 um
   * - utilization at the floorplan (cells and SRAMs over core)
     - 46.04%
   * - SRAM stack
     - channels 62.2 to 62.6 um (snapped to rows), gap 60.26 um, east strip 100.28 um, north strip 62.18 um
   * - scan
     - 8,515 scan flops, 79 synchronizer flops left out; ``clk_line`` 12 chains of 572 to 573, ``clk_img`` 2,
       ``clk_cam`` 1, ``clk_ring`` 1
   * - run time (8 threads)
     - synthesis 92 s, floorplan 5 s, grid 22 s, scan swap 7 s, global placement 235 s, stitching 8 s,
       detailed placement 86 s

Timing after detailed placement (ideal clocks, ``place_timing.txt``)::

    worst setup slack to clk_line  2.531
    worst setup slack to clk_cam   5.977
    worst setup slack to clk_img   2.263
    worst setup slack to clk_ring  8.328
    worst slack min 0.249

The worst ``clk_line`` path runs from a bar's retimed position through the head port's window step
(``u_bar0.position_bar[7]`` to ``u_bar0.g_row[1].u_head.step[7]``, 9.40 ns of arrival against 11.93 ns required).
The worst ``clk_img`` path is the FIFO's full flag to ``img_ready`` against the 6.0 ns output budget. The placed
slack is well within the 5% of the period that the trial aims at (no worse than -0.65 ns).

What failed on the way
----------------------

- Timing-driven global placement stalled for over 8 minutes in net repair on nets of 7,000 and more pins (a shared
  scan tie-low, ``scan_en``, resets). Provisional chains replaced the tie and fanout repair now runs before
  placement. That left ``scan_en`` 55 buffers deep (36.9 ns), so the placement stage rebuilds nets with 200 or more
  sinks as trees by location: the stage went from 5 minutes to 86 s and slew misses from 61 to 0.
- Mapping with the hierarchy kept left a constant at a module edge undriven by propagation, 450 slew misses on one
  net. ``synth -hieropt`` cured it.
- The CI supply check failed on its first real run: 38,558 supply pins of buffers added in placement were not
  connected. ``global_connect`` now follows global placement.

Not done in this run
--------------------

- The head-port flops are not yet in the east strip, and the gate bank, register file and clock control are not
  yet at the southwest corner. An inclusive region per band made timing-driven global placement diverge
  (GPL-0307) twice.
- No comparison of ABC scripts by placed slack; one recipe was run.
- No clock tree, routing or shift-mode timing after placement.

Project checks seen failing
---------------------------

- ``scripts/check_floorplan.py`` on a copy of the placed database with SRAM row 0 turned MX and the first clock
  gate's ``SCE`` moved to a new tie-low cell: 25 failures and exit 1, among them ``SRAM row 0
  (u_bar0.g_row[0].u_buffer.u_sram.u_macro) is MX, not R0`` and ``clock gate ... has its test pin on spoil_tie, not
  scan_en``. The clean database passes 844 items.
- ``flow/ci_check.tcl`` (``make ci-check``): the same spoiled copy failed the macro check (``FAIL macro placement:
  3``) and the supply check; a copy of ``func.sdc`` naming a pin that does not exist gave STA-0363 and ``FAIL
  constraints name objects that do not exist``; the missing ``global_connect`` above was a real failure of the
  supply check.
- ``make ci`` on a clean clone with an empty home folder: 4 steps passed (sign-off function checks, model
  self-test, flow checks, early sign-off) in about 13 minutes.
