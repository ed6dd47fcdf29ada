Clock trunk and tree
====================

These runs built the planned ``clk_line`` trunk and the tree below its taps (``make cts``, flow at 670bcf7, RTL at
9e9bd26, placement density 0.40). The tree is built and the regional gate enables meet their checks, but insertion
delay and skew miss their slow-corner targets.

.. image:: cts_place.png

Placement for the trunk
-----------------------

The 80 head-port flops, and the buffers between them and their pins, are moved after global placement to the east
strip at their pins' height; the five regional gates form a bank 20 um above the ``clk_line`` pin, fixed, with the
nine ``u_clock_control`` cells beside them. Inclusive regions had made timing-driven global placement diverge
(GPL-0307), so the move follows global placement and legalization absorbs it (largest displacement 211 um). Placed
WNS stayed at +2.263 ns with density 0.55 and was +0.937 ns at 0.40.

Trunk and tree
--------------

.. list-table::
   :header-rows: 1

   * - run
     - what was tried
     - what the tools said
     - diagnosis and next step
   * - T1
     - one trunk per gate, ``clkbuf_16`` every 1 mm, spines along the channels tapped every 300 um
     - a 1 mm stage takes 0.57 ns at ss (``trunk_clk_bar3_1`` A 1.114 to X 1.679 ns); 378 of about 440 bar sinks
       nearest the spine's west tap
     - the bars' logic is placed 500 to 1,000 um west of the SRAM array, not in the channels
   * - T2
     - 1.5 mm stages; per bar a spine and a trunk to its logic's centre with a tap per 400 um square
     - ungated hub slew 1.32 ns (12 taps over the die on one net)
     - the ungated sinks lie over the whole west half
   * - T3
     - one trunk per 400 um square of ungated sinks from the root
     - ungated tap inputs 0.93 to 2.30 ns, slews about 0.05 ns
     - kept
   * - C1, C2
     - ``clock_tree_synthesis -clk_nets`` on the tap nets
     - ``[ERROR CTS-0056] Error when finding -clk_nets in DB.``, then ``invalid command name "NULL"``
     - escaped names were mangled by list quoting; the builder's dummy loads have no output net
   * - C3, C4
     - taps driving the local gates directly, trees only below gates with over 24 sinks, delay groups per tap
     - group means 2.9 to 4.68 ns before padding
     - gated flops sat two tree levels and a gate below their tap
   * - C5, C6
     - padding the early groups with ``clkbuf_2`` delays, round by round
     - rounding up ratcheted the latest mean from 4.68 to 5.30 ns; whole quarter-nanosecond steps converged in 5
       rounds (676, 233, 91, 2, 0 buffers)
     - kept
   * - C7
     - the same at density 0.40, then setup and hold repair at ss and ff
     - clk_line setup +0.228 ns at ss, hold +0.365 ns (ss) and +0.092 ns (ff), TNS 0; 166 hold buffers
     - committed

Clock figures after the tree, from ``scripts/check_clock_tree.py`` on ``4_cts.odb`` (parasitics estimated from
placement, so these are estimates; the full table is ``trunk_table.rst``):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (max, <= 3.8 ns)
     - skew (<= 0.7 ns)
     - head-port spread (<= 0.45 ns)
     - gated share (>= 75%)
     - gate enable setup / hold (worst)
   * - ss_100C_1v60
     - 5.121 (miss)
     - 0.992 (miss)
     - 0.076
     - 91.4%
     - +4.60 / +5.17 ns
   * - tt_025C_1v80
     - 2.74
     - 0.48
     - 0.09
     - 91.4%
     - +8.22 / +2.76 ns
   * - ff_n40C_1v95
     - 1.93
     - 0.39
     - 0.07
     - 91.4%
     - +9.64 / +1.81 ns

Sign-off's structure and crossings checks were run on this database
(``signoff run signoff/corvus_rce.toml -D stage=4_cts --only crossings,structure``): structure passed 6 of 6 items and,
once the schemes were listed, crossings 9 of 9. ``--only size,gatesim`` on the same database passed as well: size 2
of 2 (57,431 synthesized cells) and gatesim 22 of 22 (every bench run on the synthesized and the tree database's
netlist, from random starts and from all ones). The first try of that run failed to read the netlist because a
placement tree buffer and its net had the same name; the flow now names such nets ``NAME_out``.

Why the slow corner misses
--------------------------

- Each ``clkbuf_16`` stage costs 0.6 to 0.9 ns at ss with derates, and the spine drivers 0.9 ns at 0.63 ns of slew;
  the plan assumed 0.45 ns per mm. The latest groups (bar 3's spine gates, about 4.6 to 4.8 ns) set the delay that
  every other group is padded to, so insertion follows the worst group and not the planned 3.25 ns.
- The skew that remains is inside groups (0.46 to 0.50 ns in the estimator's tap 5 and bar 2's spine tap 0) and at
  local gates with 24 sinks or fewer, which drive their flops directly with clock-pin slews up to 0.75 ns.
- The bars' logic sits west of the array instead of in the channels, so every bar needs both a spine and a logic
  trunk, and the far groups are farther than the plan's estimate.

Not checked
-----------

No repair of the 133 slew misses after the tree (``reports/cts_electrical.txt``); the trunk's non-default rule has not
been seen in a routed layout; shift-mode timing after the tree was not run.

The project's scripts seen failing
----------------------------------

- ``scripts/check_clock_tree.py`` on a copy of ``4_cts.odb`` with one bar 3 head-port flop moved to a clock net at
  the southwest corner and bar 2's gate enable tied high: exit 1 with 14 FAIL lines, among them head-port spread
  2.914 ns at ss and ``u_gate_bar2.u_cell/GATE setup: no timed path``. A constraints copy with a multicycle path on
  one gate enable failed (capture edge at 26.040 ns); a database without a tree, a missing database and a SPEF
  without the clock nets each failed too.
- ``scripts/scan_shift_sim.py`` with bar 1's gate test pin tied low and one flop of chain 14 bypassed: exit 1,
  every compared bit wrong on chains 0 to 3 and 8 to 11, 185 of 375 on chain 14 (review finding R2).
- ``scripts/reset_xcheck.py`` on an RTL copy with bar 2's reset tied off: exit 1, 3,600 unknown values on the
  head4 and head5 outputs. Removing the reset of a single head-port flop was not caught (listed in the pending list).
