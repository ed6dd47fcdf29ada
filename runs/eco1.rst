ECO 1: waiting lines in BAR_STATUS
==================================

Software could not see that a row held a waiting line, a fire whose transfer had to wait for the running one. ECO 1
adds two read-only bits to each bar's ``BAR_STATUS``: bit 4 is row 0's ``queued`` flop and bit 5 row 1's. The reset
value stays 0x2. In the RTL it is one term of ``rce_bar``'s read multiplexer, and the interface note gives the bits
(Head ports, and the bar register table).

The change is made on the final database of release 1.1. Its RTL, constraints and flow stay as they are, so ``make``
still rebuilds that database and its sign-off, and the ECO is built on top of it.

How it is built
---------------

``eco/eco1.patch`` holds the RTL term, the reference model's bits, the new reads in the meetings case, the bench's
case folder (``+cases``) and the patched design description. ``make eco1-sources`` copies the frozen sources to
``build/corvus_rce_eco1/src`` and applies the patch there. A hunk that fails, or needs an offset or fuzz, stops the
target before the copy is written. On a copy of the project with ``rce_bar.sv``'s ``ROW1_LAT_TRIM`` line edited,
and again with one line added at the top of that file, it stopped::

    checking file rtl/rce_bar.sv
    Hunk #1 FAILED at 481.
    1 out of 1 hunk FAILED
    FAIL eco1-sources: eco/eco1.patch does not apply exactly to the frozen sources

    Hunk #1 succeeded at 482 (offset 1 line).
    FAIL eco1-sources: eco/eco1.patch does not apply exactly to the frozen sources

``make eco1-synth`` synthesizes the patched RTL with the frozen synthesis script, for the equivalence check.
``eco/eco1.tcl`` (stage ``eco1-route``) reads the frozen flow's ``6_final.odb``. It finds the cells by name and
connection, adds the new cells, connects them, routes only the nets that changed and repairs antennas on them. The
flow's extraction and final stages then run on its database, and the GDS is streamed as for the frozen design, all
under ``build/corvus_rce_eco1/``. ``signoff/corvus_rce_eco1.toml`` includes the same locked limits and the frozen
design's shared settings. It names the patched copy's design description and the patched synthesis, and freezes
placement, clock tree, ports, pins, pin order and outline against release 1.1's database.

The block has no spare cells, so this is an all-layer ECO. Each new cell takes a run of abutting fill and decap
cells in one row whose widths add up to its own, the nearest one to where the cell is wanted. No other cell moves,
and no gap is left for new fill. Every other cell is locked while the placer checks the new ones, and it moved none.

The change
----------

.. list-table:: cells added in each bar ``b``
   :header-rows: 1

   * - cell
     - type
     - inputs
     - drives
   * - ``eco1_bar<b>_status_upper``
     - ``nor4b_4``
     - ``reg_addr`` 7, 6 and 4, and 5 at ``D_N``
     - A1 of both AND-OR cells
   * - ``eco1_bar<b>_status_lower``
     - ``nor4_4``
     - ``reg_addr`` 3 to 0
     - A2 of both AND-OR cells
   * - ``eco1_bar<b>_queued0``, ``_queued1``
     - ``buf_4``, beside the head port's ``queued`` flop
     - that flop's Q
     - A3 of the row's AND-OR cell
   * - ``eco1_bar<b>_rdata4``, ``_rdata5``
     - ``a31o_1``
     - the decode, the buffered ``queued``, and the read data flop's old D at B1
     - D of ``u_bar<b>.reg_rdata[4]`` or ``[5]``

Each address bit is taken from the net of its buffer tree with a pin nearest to the decoder. The 24 gates stand
0.9 to 45 um from where they were wanted (the decoders at the middle of the bar's two read data flops, an AND-OR
cell at its flop, a buffer at its queued flop). The router then left three gate pins over the antenna ratio, each
of which got a ``diode_2`` in a run of fill beside it, 3 to 13 um away: ``_64416_/B`` on the address net
``net8484``, and the A3 pins of bar 0's and bar 2's row 1 cells on their buffered queued nets. A second round found
no pin over the ratio.

In all, 27 cells are added (16 decode and AND-OR gates, 8 buffers, 3 diodes) in place of 51 fill and decap cells.
58 nets are routed: 24 new ones and 34 that existed and changed their pins (8 old read data inputs, 8 queued
outputs and 18 address nets). No other net lost its wires. The detailed router worked over the whole block to join
them, from 577 violations after its first pass to none after the fifth, and again after the diodes.

First draft
-----------

The first draft drove the decode with ``nor4b_1`` and ``nor4_1`` and took ``queued`` straight from its flop's
``sdfrtp_1``, 16 gates and 7 diodes. Sign-off passed equivalence, frozen and slack on it, but not electrical::

    FAIL  electrical   13 of 19 items passed, 426 s
            fail slew/func/ss_100C_1v60: 56 pins over; worst eco1_bar2_rdata5/A3 1.57 ns (at most 0.75)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bar2.g_row[1].u_head.queued$_DFFE_PN0P_/Q 121.7 fF (at most 115.4)

The queued flops stand 380 to 520 um from the read data flops, and the draft put that wire on the flop's own
output. The decoders' four-high pull-up gave 0.89 to 1.43 ns at ss. On that database with its sign-off parasitics,
``nor4_4`` and ``nor4b_4`` in their place read 0.43 to 0.56 ns at their outputs. The final version has those sizes
and a ``buf_4`` beside each queued flop.

New paths
---------

An OpenSTA read of the ECO's database with sign-off's ss and ff parasitics (functional SDC, without sign-off's OCV
derate) gives the eight read data flops at least +4.54 ns of setup at ss and +0.31 ns of hold at ff on the paths
through the new cells. The worst slew at a new cell's pin is 0.557 ns at ss. No repair was needed.
