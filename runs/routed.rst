Routed layout
=============

The first routed run of the banded floorplan, with the flow at commit 8bf2d47 (placement as at 200f0db). The
global-route stage ran from a copy of ``flow/global_route.tcl`` that differs only in comments, in a separate
folder, while an earlier attempt was stopped; its ``5_global.odb`` was moved into the build folder with the
stage's checksum. The final database and the GDS were then made by running ``flow/final.tcl`` and the Makefile's
KLayout stream command by hand, because ``make gds`` had begun to rebuild from global placement after a later
change to the band regions.

Global route
------------

Ten congestion iterations left overflow, which the stage now accepts and reports:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            754745        246168           32.62%             5 /  1 / 1619
   met2            715357        236793           33.10%             1 /  7 / 1653
   met3            650480        161315           24.80%             5 /  1 / 1577
   met4            410504         76931           18.74%             1 /  4 / 485
   Total          2531086        721207           28.49%            12 / 13 / 5334

Two earlier attempts of the same stage were stopped:

- With the trunk nets' double-width rule, each round of iterations ended with overflow in the channels, and the
  router took the rule off a few trunk nets (``GRT-0273 Disabled NDR (to reduce congestion)``) and began again,
  three rounds in 20 minutes. The stage now takes the rule off every net before routing.
- With antenna repair in the stage, the incremental route after the first round of diodes (``GRT-0015 Inserted
  2431 diodes``) had not ended after 30 minutes. Diodes are now inserted after detailed routing.

Repair at global route (``repair_design``: 619 buffers in 640 nets, 761 resized; ``repair_timing``) left setup at
-1.167 ns, TNS -15.281 ns, on 16 endpoints, all in the odd rows' slot flags:

.. code-block:: text

   Startpoint: u_bar1.g_row[1].u_buffer.next_line[3]$_DFFE_PN0P_
   Endpoint:   u_bar1.g_row[1].u_buffer.complete[6]$_DFFE_PN0P_
     1    0.709    0.749    0.738    5.400 ^ wire6343/X (sky130_fd_sc_hd__buf_16)
     1    0.304    0.455    2.083    7.482 ^ wire8377/X (sky130_fd_sc_hd__buf_16)
     ...
     1    0.547    0.487    0.565   13.838 v wire3792/X (sky130_fd_sc_hd__clkbuf_16)
     1    0.150    0.155    1.125   14.963 v wire3790/X (sky130_fd_sc_hd__buf_16)
                                    -1.167   slack (VIOLATED)

The bar's beat decision (``distance = wr_line - next_line``) sits west of the array with the rest of the bar, but
reads the odd row's ``next_line`` in the east strip and writes that row's ``complete`` flags there, so the path
crosses the array twice. Hold at the fast corner was +0.065 ns.

Detailed route
--------------

Five router passes (``-droute_end_iter 4``, 14 threads, 62 minutes) left violations:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 82,846
     - 63,258
     - 62,305
     - 43,251
     - 38,178

The report lists 16,410 markers (10,000 shorts, where it stops counting them, 6,287 metal spacing, 76 cut
spacing, 39 cut shorts). ``check_antennas`` found 1,064 pin violations; no diodes were added, since the stage adds
them only to a route without violations. The violations lie where global routing overflowed, in the channels'
west mouths and along the west SRAM column.

Timing of the final database with the flow's own extraction (nominal RC, both corners in one session,
``reports/final_timing.txt``):

.. list-table::
   :header-rows: 1

   * - figure
     - ss_100C_1v60
     - ff_n40C_1v95
   * - worst setup slack, ``clk_line``
     - -1.769 ns (TNS -25.990 ns)
     - +4.579 ns
   * - worst hold slack
     - n/a
     - +0.051 ns (``clk_line``)
   * - ``clk_line`` insertion delay, latest sink
     - 3.924 ns (miss, limit 3.8)
     - 1.454 ns
   * - ``clk_line`` skew
     - 0.995 ns (miss, limit 0.7)
     - 0.454 ns
   * - head-port register spread
     - 0.210 ns
     - 0.100 ns

The setup misses are the odd rows' slot-flag paths described above; wires routed around the congestion made them
longer. With the routed parasitics the clock tree's latest sinks moved 0.3 ns later than the estimate after the
tree (3.627 ns), and the skew grew from 0.541 to 0.995 ns.

Next run
--------

Commit e79da5f keeps an odd row's ``next_line`` and ``complete`` flags west with the bar's beat decision. Run
through global route in a separate folder (same flow otherwise), it gave +0.025 ns setup with TNS 0 after repair,
hold +0.062 ns at ff, and 1,697 overflow instead of 5,334. Its detailed route was started and stopped after the
first pass (64,691 violations against 82,846) to give this run's final stages the machine.

Sign-off
--------

Sign-off ran on the routed layout group by group, each in its own output folder (``signoff run
signoff/corvus_rce.toml --only GROUP``), not as one ``make signoff``:

.. list-table::
   :header-rows: 1

   * - group
     - checks
     - result
   * - logic
     - size, structure, equiv, crossings, rtl
     - all pass (``frozen`` not applicable)
   * - layout
     - grid, placement, macros, power, ir
     - pass: 89.02 mW on ``test=workload`` at tt (62.45 mW in the SRAMs); static drop 0.242% on VPWR and 0.240% on
       VGND against 3%
   * - layout
     - routing
     - fail: 12,389 shorts, 2,601 met1 and 2,347 met2 spacing violations, cut spacing and cut shorts
   * - layout
     - antenna
     - fail: 834 nets over the ratio (worst ``net2036`` on met3, 624.71 against 400)
   * - timing
     - corners, sdc, constrained, exceptions
     - all pass
   * - timing
     - slack
     - fail: func setup at ss_100C_1v60 -3.157 ns, 74 of 17,634 endpoints, 73.94 ns in all, worst
       ``u_bar1.g_row[1].u_buffer.next_line[3]`` to ``complete[6]``. Func hold +0.063 ns (ff). Shift setup
       +1.426 ns (ss), shift hold +0.063 ns (ff): shift mode is clean.
   * - timing
     - clocks
     - fail: 16 ``clk_img`` clock pins over 150 ps slew at tt_025C_1v80 (250.73 ps at ``u_reset_img.first``), in
       both modes; the other 26 items pass
   * - timing
     - electrical
     - fail: 1,705 pins over the 0.75 ns slew at ss (worst ``wire6443/A`` 6.929 ns, on a net routed around the
       congestion), 7 over capacitance at ss (estimator storage flops), 2 SRAM ``dout0`` pins over 27.56 fF at tt
   * - decks
     - drc, lvs
     - lvs: fail, 8 of 10 items passed after 1,325 s (the item texts were not yet in the run's report, since
       the DRC deck was still running). drc: not finished when this record was written; no result is claimed

``make signoff-scripts`` then ran with sign-off's extracted parasitics (``SIGNOFF_SPEF_DIR`` set to the timing
run's folder) and regenerated ``runs/trunk_table.rst``:

- clock check: fail. At ss_100C_1v60 insertion 4.023 ns (limit 3.8) and skew 1.087 ns (limit 0.7); at tt 2.259
  and 0.660 ns, at ff 1.460 and 0.405 ns, both within. Head-port spread 0.205 ns at ss, gated share 91.4%, and
  every regional gate enable meets setup (at least +7.834 ns, ss) and hold (at least +1.288 ns, ff) at its own clock pin
  at every corner. The check also fails at every corner because 12 trunk drivers have no parasitics in the SPEF.
- scan shift simulation: pass, all 16 chains on the final netlist after 300 functional cycles.
- four-state reset check: pass, 28 outputs over 600 cycles with no unknown value.

Not run on this layout: the function group (it passes in CI on the RTL; ``gatesim`` on the final netlist was not
run) and the project group.
