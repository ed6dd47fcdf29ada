ECO 2: each SRAM clocked on its own accesses
============================================

Release 1.2 signs off at 90.81 mW on the bench's workload at tt, and 62.44 mW of it is in the SRAMs: 48 mW that
the specification fixes at 6 mW a macro, and 14.44 mW of the macros' own Liberty power. That Liberty gives
``clk0`` the same energy on every rising edge in every state of ``csb0`` and ``web0``, and it is the macro's only
internal power, so a line buffer's SRAM cost as much on a cycle that did not select it as on one that did. ECO 2
gates each SRAM's clock with a clock gate of its own that opens only on the cycles that select it. In the RTL it
is one ``rce_clock_gate`` in ``rce_line_buffer`` (``u_sram_gate``), whose enable is the SRAM's select
(``read_request || write_request``) and whose test enable is the line buffer's ``scan_en``. The plan (Regions and
the clock trunk) and the interface note (Slots, and ``scan_en``) give the gates.

The change is made on ECO 1's final database. The RTL, constraints, flow and scripts of release 1.1 and ECO 1 stay
as they were, so ``make`` rebuilds both, and ECO 2 is built on top of them.

How it is built
---------------

``eco/eco2.patch`` holds the line buffer's gate and moves every path of the copy's design description (RTL,
bench, cases, model and specification) into ECO 2's folder. ``make eco2-sources`` copies the frozen sources and the
interface note to ``build/corvus_rce_eco2/src`` and applies ``eco/eco1.patch`` and then ``eco/eco2.patch`` there,
each of which must apply exactly. ``eco/check_copy.py`` then fails when the copy's design description names a file
outside the copy, or when the copy's ``tb``, ``model`` or ``tests/cases`` differ in a byte from ECO 1's copy, since
the lock compares only the checkout's bench and cases. On a copy of the project each of the three faults stopped
the target::

    Hunk #1 succeeded at 32 (offset 1 line).
    FAIL eco2-sources: eco/eco2.patch does not apply exactly

    FAIL check_copy: build/corvus_rce_eco2/src/design.json names build/corvus_rce_eco1/src/rtl/rce_line_buffer.sv, outside build/corvus_rce_eco2/src

    FAIL check_copy: build/corvus_rce_eco2/src/tests/cases/workload.hex differs from build/corvus_rce_eco1/src/tests/cases/workload.hex

(a line added at the top of the line buffer; the line buffer's entry left in ECO 1's folder; a hunk that changed
one record of ``workload.hex``). ``make eco2-synth`` synthesizes the copy with the frozen synthesis script and
``eco/check_gates.py`` requires eight gates, each alone on an SRAM's ``clk0``, with ``SCE`` on ``scan_en``; it
passes on ECO 2's synthesis (57,451 cells, against 57,346 for ECO 1's RTL, as ABC maps the line buffer's select
anew) and fails on ECO 1's with eight
``clk0 is on clk_bar<b>, which no u_sram_gate drives``.

``eco/eco2.tcl`` (stage ``eco2-route``) reads ECO 1's ``6_final.odb`` and finds each SRAM as a block instance, its
``clk0`` net, its select by following ``csb0`` back through buffers to the first net of the other polarity (the
net ``u_sram.enable`` before the ``csb0`` inverter, so no inverter is added), and the nearest net of the
``scan_en`` buffer tree. It places an ``sdlclkp_4`` in a run of fill beside each ``clk0`` pin, connects it, routes
the changed nets incrementally and repairs antennas on them. On global-route parasitics it checks each new gate's
enable and edge before the detailed router runs, and stops on a miss. The flow's extraction and final stages then
run on its database, and the GDS is streamed as for the other levels, all under ``build/corvus_rce_eco2/``.

Where each gate takes its clock
-------------------------------

The SRAM pins arrived between 2.991 and 3.187 ns at ss on release 1.2's sign-off parasitics (the clock script on
ECO 1's database), and the earliest ``clk_line`` sink at 2.893 ns, so a pin may come as late as 3.593 ns before the
skew reaches 0.7 ns. The gate's delay from the Liberty at a load of about 10 fF and a 0.07 ns edge is 0.30 to
0.32 ns at ss for each size, so every gate stays on its SRAM's present tap, and the latest pin was expected at about
3.5 ns. Five of the eight taps (bar 0 and bar 1, and bar 2 row 1) are ``clkbuf_16`` cells that drive their SRAM
alone, so a gate fed from further up the tree would have left them with no load, and the frozen clock tree keeps
them. The size 4 gives the SRAM a 0.09 ns edge at that load, against 0.18 ns from a size 1, and the least delay.

The slacks at the SRAM pins that the later clock moves were read first on release 1.2's sign-off parasitics
(OpenSTA with the functional SDC and its derates) and again on ECO 2's:

.. list-table:: worst slack at the SRAM pins, before and after
   :header-rows: 1

   * - path
     - release 1.2 (ECO 1)
     - ECO 2
   * - ``addr0`` hold at ff
     - +0.26 ns
     - +0.17 ns
   * - ``din0`` hold at ff
     - +0.29 ns
     - +0.20 ns
   * - ``csb0``, ``web0`` hold at ff
     - +0.47 ns
     - +0.38 ns
   * - ``addr0`` setup at ss
     - +5.93 ns
     - +6.23 ns
   * - read path, ``dout0`` to the capture flops, setup at ss
     - +4.83 ns
     - +4.53 ns

The change
----------

.. list-table:: cells added
   :header-rows: 1

   * - cell
     - type
     - pins
   * - ``u_bar<b>.g_row[<r>].u_buffer.u_sram_gate.u_cell`` (8)
     - ``sdlclkp_4``, 10.6 to 32.0 um from its ``clk0`` pin
     - CLK on the SRAM's tap, GATE on ``u_sram.enable``, SCE on the nearest ``scan_en`` net, GCLK on a new net
       ``u_bar<b>.g_row[<r>].u_buffer.sram_clk`` to ``clk0``
   * - ``eco2_antenna_1``, ``eco2_antenna_2``
     - ``diode_2``
     - on ``tree_scan_en_0_371_out``, for two SCE pins of bar 2 row 1's capture gate copies, 18 and 53 um away

The eight gates and two diodes take the sites of 18 fill and decap cells; every other cell was locked while the
placer checked them, and none moved. 32 nets are routed: the 8 gated clocks and 24 nets that changed their pins
(8 taps, 8 selects, 8 ``scan_en`` nets). The first detailed route ended with no violation, and a rerouted
``scan_en`` net left two gate pins over the antenna ratio; a second round found none. The new and rerouted clock
nets were routed with the flow's clock layers for global routing (met3 and met4); the short ones end on met1 and
met2, as the tree's own leaf nets do. A comparison of ECO 1's and ECO 2's final DEFs, net by net, finds 8 new nets
and 42 existing nets with other wiring: the 24 of the change and 18 nearby that the detailed router moved to join
them, one more ``scan_en`` net and three local-gate clock nets of bar 2 row 1 among them
(``u_bar2.g_row[1].u_buffer.capture_clk``, ``u_capture_gate.u_cell_part2_out``, ``u_head.u_window_gate.u_cell_part4_out``).
Sign-off counts 49 nets rerouted.

Sign-off on the project's build
-------------------------------

``signoff run signoff/corvus_rce_eco2.toml`` on the project's build of 31b5abc passed every check but two::

    PASS  equiv        6 of 6 items passed, 227 s
    FAIL  frozen       5 of 6 items passed, 434 s
            fail clock_tree: 16 changes: u_bar0.g_row[0].u_buffer.u_sram.u_macro (was on spine_clk_bar0_tap0_0.X ..., is on u_bar0.g_row[0].u_buffer.u_sram_gate.u_cell.GCLK ...), u_bar0.g_row[0].u_buffer.u_sram_gate.u_cell (added), ... and 11 more
    PASS  power        6 of 6 items passed, 512 s
    PASS  slack, clocks, electrical, routing, antenna, lvs, drc (2013 s)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for corvus_rce_eco2: run once with --record, and commit it
    figures: ... power_mw=77.774 setup_slack_ns=0.256 hold_slack_ns=0.11646
    SIGNOFF FAIL corvus_rce_eco2 (not signed off): 29 passed; failed: frozen, record

The frozen check lists exactly the eight new gates and the eight SRAMs whose clock pins they take over. Those 16
names are the configuration's exception list, and with it the check passed (``--only frozen``: 7 of 7 items,
``clock_tree: frozen.except allows 16 changes``). With the list, a copy of ECO 2's database with one SRAM tap
resized still failed it::

    FAIL  frozen       6 of 7 items passed, 134 s
            fail clock_tree: 1 changes: spine_clk_bar0_tap0_0 (was sky130_fd_sc_hd__clkbuf_16 on spine_clk_bar0_tap0_0_delay0.X at 1701.08 122.4 MX, is sky130_fd_sc_hd__clkbuf_8 on spine_clk_bar0_tap0_0_delay0.X at 1701.08 122.4 MX) The record row comes from release 1.3's run with ``--record``. The goals, derived from the change,
passed: ``power_mw`` 77.77 (at most 79.5), ``cells_added`` 8 (at most 8; sign-off does not count the diodes),
``cells_moved`` 0, ``nets_rerouted`` 49 (at most 49, the 32 of the change and the router's neighbours as counted
above).

``make signoff-scripts-eco2`` on the ECO's sign-off parasitics passed its five scripts. The clock script checks
each new gate's enable at its own ``CLK`` pin as it does the regional gates', in the functional and the shift
constraints::

    PASS clock_tree: ss_100C_1v60: insertion delay 3.501 ns (limit 3.8) at u_bar1.g_row\[0\].u_buffer.u_sram.u_macro/clk0, 6920 sinks
    PASS clock_tree: ss_100C_1v60: skew 0.608 ns (limit 0.7) between u_line_writer.wr_data\[7\]$_DFFE_PP_/CLK at 2.893 and u_bar1.g_row\[0\].u_buffer.u_sram.u_macro/clk0 at 3.501
    PASS clock_tree: ss_100C_1v60: 8 local gates match *u_sram_gate* (expected 8)
    PASS clock_tree: ss_100C_1v60: u_bar0.g_row[0].u_buffer.u_sram_gate.u_cell/GATE setup slack 6.202 ns at u_bar0.g_row[0].u_buffer.u_sram_gate.u_cell/CLK
    scan_shift_sim: passed
    reset_xcheck: passed
    PASS rce_line_buffer_tb 9 cases
    signoff-scripts-eco2: 0 of 5 scripts failed

The new gates' enables have at least +6.20 ns of setup and +0.476 ns of hold in func (ss, tt and ff), and +32.38 ns
and +0.476 ns in shift. On ECO 1's database the same options found 58 local gates for a pattern that matched the
capture gates and their copies, and failed on the count at each corner; without the options the script wrote
ECO 1's reports byte for byte.

.. list-table:: before and after, sign-off figures (tt power on ``test=workload``)
   :header-rows: 1

   * - figure
     - release 1.2 (ECO 1)
     - ECO 2 (project's build of 31b5abc)
   * - setup slack, func, ss; TNS
     - +0.255 ns; 0
     - +0.256 ns; 0
   * - hold slack, ff
     - +0.116 ns
     - +0.116 ns
   * - ``clk_line`` insertion, skew at ss
     - 3.374 ns, 0.480 ns
     - 3.501 ns, 0.608 ns
   * - SRAM ``clk0`` arrivals at ss (bar 0 row 0, row 1; bar 1; bar 2; bar 3)
     - 3.140, 3.171; 3.187, 3.116; 3.124, 3.021; 2.991, 3.027 ns
     - 3.471, 3.481; 3.501, 3.419; 3.469, 3.332; 3.341, 3.352 ns
   * - SRAM ``clk0`` arrivals at ff
     - 1.112 to 1.177 ns
     - 1.205 to 1.270 ns
   * - ``power_mw``
     - 90.813 mW
     - 77.774 mW
   * - of which clock network, macros, the rest
     - 17.980, 62.443, 10.390 mW
     - 17.995, 49.387, 10.392 mW
   * - IR drop
     - 0.244% (4.39 mV)
     - 0.205% (3.70 mV)
   * - placed cells, cell area
     - 70,370, 687,164 um2
     - 70,380, 687,349 um2
   * - cells added, moved; nets rerouted
     - 24, 0; 130 (against release 1.1)
     - 8, 0; 49 (against ECO 1)
   * - DRC, LVS, antennas, slew
     - clean
     - clean

.. list-table:: each SRAM's Liberty power, estimates on the typical-only model (sign-off's power check; the 6 mW a macro of the specification comes on top)
   :header-rows: 1

   * - SRAM
     - release 1.2 (ECO 1)
     - ECO 2
   * - bar 0 row 0, row 1
     - 1.814, 1.814 mW
     - 0.180, 0.178 mW
   * - bar 1 row 0, row 1
     - 1.808, 1.808 mW
     - 0.176, 0.175 mW
   * - bar 2 row 0, row 1
     - 1.803, 1.803 mW
     - 0.171, 0.171 mW
   * - bar 3 row 0, row 1
     - 1.797, 1.797 mW
     - 0.168, 0.168 mW
   * - all eight
     - 14.443 mW
     - 1.387 mW

The eight gates draw 2.3 to 2.5 uW each. The Liberty gives ``clk0`` 13.8 pJ on each edge, 2.12 mW for an SRAM
clocked on every cycle. Release 1.2's SRAMs drew 1.78 to 1.80 mW of it, clocked on about 84% of the workload's
cycles; ECO 2's draw 0.150 to 0.161 mW, clocked on 7.1 to 7.6% of them, or 36 to 39 of every 512. That is within the 64
of a row that runs at the maximum line rate throughout.

Tests of the change
-------------------

The cases of the change were worked through the RTL and the SRAM's Verilog model, and each has a run on the patched
copy. ``make eco2-cases`` runs the line buffer's own bench (``eco/rce_line_buffer_tb.sv``, Icarus, with the kit's
cell models and the SRAM model that ``scripts/sram_model.py`` writes). It checks every read word against a
reference memory, and at each edge that ``clk0`` rises exactly after a cycle that selected the SRAM or had
``scan_en`` high:

- a read, a write and a read that wins over a waiting write, back to back and after 300 idle cycles;
- the read capture in the cycle after a read with the SRAM's clock stopped in it, and a read followed at once by
  another access;
- the bar's regional gate (an ``sdlclkp`` of the bench's own) closed for 8 cycles on a write, a read, a capture and
  a read over a write;
- scan shift: ``clk0`` rose on all 24 shift cycles with no select;
- ``rst_n`` alone for 16 cycles in mid-traffic, and a read over a write in the first cycle after it;
- over the run, ``clk0`` rose 178 times in 671 cycles outside shift, once for each selected cycle.

It passes 9 cases, and fails on seven mutants of the line buffer made in scratch copies: the gate's enable on
``write_request`` only (9 of 9 cases fail) or on ``read_request`` only (9 of 9), its ``scan_en`` tied 0 (2 of 9:
scan shift and the clock count), the SRAM clocked straight from ``clk`` (9 of 9), the capture gate always open (6
of 9), the enable a cycle late (9 of 9) and ``write_done`` tied 0 (time-out). Sign-off's bench check runs the chip
bench's 12 runs on ECO 2's RTL under Verilator and passed; with the gate's enable on ``write_request`` only, or on
``read_request`` only, 7 of its 12 runs failed (``bench 11 of 18 items passed``). The four-state reset check and
the scan shift simulation ran on ECO 2's RTL and final netlist, and gate-level simulation, equivalence with the
patched synthesis and equivalence with the patched RTL passed in sign-off.

What failed or went unchecked
-----------------------------

- The first sign-off run failed on the frozen clock tree (the exception list was not yet written) and on the
  record (no row yet).
- The capture with the SRAM's clock stopped rests on the SRAM's Verilog model, which keeps ``dout0`` until the next
  rise of ``clk0``. The macro's Liberty has no arc that changes ``dout0`` without a clock edge, and its SPICE netlist
  drives ``dout0`` from the bank's sense amplifiers, but they were not simulated with the clock held low
  (``signoff/pending``).
- Sign-off's mutant draw for ECO 2 held no mutant of the gate's enable or test enable; the mutants above ran outside
  the mutants check.
- The line buffer's bench drives its requests as flops do only under Icarus's scheduling, and fails every case
  under Verilator; it runs under Icarus only.
- The router moved 18 nets outside the change, three local-gate clock nets of bar 2 row 1 among them. The clock
  script and sign-off's clock checks pass on them, but their wiring is not ECO 1's.
- The skew margin is 0.092 ns at ss: an SRAM pin later than 3.593 ns breaks it.

The SRAM with its clock stopped low
-----------------------------------

After ECO 2 an SRAM's ``clk0`` stops low half a period after the rising edge that selected it and stays low while
its row is idle, so the read capture a cycle after a read takes ``dout0`` with no SRAM edge in between. The Liberty
does not time that state. We read the kit's SPICE netlist of ``sky130_sram_2kbyte_1rw1r_32x512_8`` and simulated
port 0 of the macro in that state with ngspice.

What holds ``dout0`` and the word line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlist has no output flop. ``dout0`` comes straight from ``sense_amp_array`` in ``port_data``, and each bit is a
``sky130_fd_bd_sram__openram_sense_amp``: a cross-coupled pair with an NMOS tail switched by ``EN``, two PMOS
(W=2 um) that join ``BL`` and ``BR`` to the pair's nodes only while ``EN`` is low, and an inverter from
``dint_bar`` to ``DOUT``. While ``s_en`` is high the pair holds the read value, cut off from the bit lines.

In ``control_logic_rw`` the selects are latched by ``dff_buf_array`` on ``clk_buf`` (``cs``, ``we_bar``), and:

- ``gated_clk_bar`` is ``clk_bar`` AND ``cs`` (``pand2_1``), and ``wl_en`` buffers it (``pdriver_3``). In
  ``port_address`` every ``wordline_driver`` is a NAND of the decoded row and ``wl_en``, and ``rbl_driver`` drives
  the replica word line ``rbl_wl`` from ``wl_en``.
- ``s_en`` is ``rbl_bl_delay`` AND ``gated_clk_bar`` AND ``we_bar`` (``pand3_0``). ``delay_chain`` is nine
  ``pinv_17`` stages, each loaded by four more, so ``rbl_bl_delay`` is the inverted replica bit line.
- ``p_en_bar`` is NAND of ``gated_clk_buf`` (``clk_buf`` AND ``cs``) and ``rbl_bl_delay``, so the bit lines are
  precharged only after a rising edge that selects the SRAM, in a pulse that ends when ``rbl_bl`` is high again.
- ``replica_column`` holds 129 replica cells with their storage node tied low, on ``rbl_wl`` and on every array
  word line, and one dummy cell.

With the clock held low after a read, ``cs`` stays 1, so ``wl_en``, ``rbl_wl`` and the addressed word line stay
high. The replica cells keep ``rbl_bl`` at 0, so ``rbl_bl_delay`` and ``s_en`` stay high and the sense amplifiers
hold ``dout0``. Precharge stays off, and the bit lines of the open row float with only its cells on them. Nothing in
that loop is dynamic, and the state ends at the next rising edge on ``clk0``, where the word line falls and
precharge starts as after any read. The state is the one after every ungated read, lasting longer.

Port 1 is not clocked in the design (``clk1`` low, ``csb1`` high). Its select latch is therefore never loaded and
powers up in either state, which we did not look at further.

The deck
~~~~~~~~

``scripts/sram_clock_stop.py`` writes the deck into its work folder (``build/sram_clock_stop``), runs ngspice in
batch mode and checks the ``.meas`` results. The deck reads the models with ``.lib`` (section ``tt``) and the kit's
macro netlist with ``.include``, both by absolute path from ``$PDK_ROOT``, and instantiates the kit's subcircuits
by name:

- ``control_logic_rw``, ``row_addr_dff``, ``col_addr_dff``, ``wmask_dff``, ``data_dff``,
  ``hierarchical_predecode2x4_0`` (column select) and ``port_address`` (all 128 word-line drivers and the replica
  word-line driver), as the macro connects them
- ``port_data`` whole: precharge of 128 columns and the replica bit line, the 4:1 column multiplexers, 32 sense
  amplifiers, 32 write drivers and the write mask
- ``replica_column`` and both ``dummy_array`` rows (128 dummy cells each, row 0 on ``rbl_wl``)
- 636 ``sky130_fd_bd_sram__openram_dp_cell``: the whole addressed row (128 cells) and full columns of 128 cells
  for bits 0 to 3 of the word

Port 1's word lines are tied low and its bit lines tied to VDD. ``dout0`` carries 5 fF per bit. The kit's netlist
has no wiring parasitics, so the deck has none.

The run is at tt, 1.8 V, 25 C, with a 13.02 ns clock with 0.1 ns edges. Address 0x0A5 (row 41, column select 1),
word 0x5A3C96E1. Every cell of the addressed columns starts at the complement of the word, so the write flips the
addressed cells and the other cells of a full column leak onto the bit line that the read leaves high.

.. list-table:: sequence
   :header-rows: 1

   * - ``clk0`` rise
     - access
   * - 1.00 ns
     - deselected (loads the select latches)
   * - 14.02 ns
     - write
   * - 27.04 ns
     - read; ``clk0`` low from 33.55 ns for 1009.05 ns (78 cycles), while ``csb0``, address and data pins change
   * - 1042.60 ns
     - second read

Results
~~~~~~~

``python3 scripts/sram_clock_stop.py --work build/sram_clock_stop --threads 2`` passed every check. ngspice took
541 s (226 s of analysis, the rest reading and expanding the netlist), at most 737 MB.

.. list-table:: levels (checks at ``clk0`` rise plus one period, where the capture flop samples)
   :header-rows: 1

   * - node
     - after the write, 26.54 ns
     - after the first read, 40.06 ns
     - end of the clock-low time, 1042.40 ns
     - after the second read, 1055.62 ns
   * - ``dout0``
     - 
     - 0x5A3C96E1, ones 1.800 V, zeros 0.000 V
     - 0x5A3C96E1, ones 1.800 V, zeros 0.000 V
     - 0x5A3C96E1, ones 1.800 V, zeros 0.000 V
   * - 32 addressed cells, smallest ``q``/``q_bar`` split
     - 1.799 V, all equal to the word
     - 
     - 1.800 V
     - 1.800 V
   * - 16 cells of other rows in the full columns, 96 unselected cells of row 41
     - 
     - 
     - unchanged, split 1.800 V
     - unchanged (full columns)
   * - ``wl_0_41``, ``s_en``, ``p_en_bar``
     - 
     - 1.800, 1.800, 1.800 V
     - 1.800, 1.800, 1.800 V
     - 
   * - ``rbl_bl``
     - 
     - 0.000 V
     - 0.000 V
     - 
   * - ``bl_0_1``, ``br_0_1`` (bit 0, stored 1)
     - 
     - 1.898, 0.000 V
     - 1.835, 0.000 V
     - 1.901, 0.000 V

The floating bit line of a stored 1 rises above VDD when the word line and ``s_en`` rise, because the netlist puts
nothing but device capacitance on it, and leaks down by 63 mV over the microsecond. Neither the sense amplifier,
cut off by its PMOS, nor the cell sees it.

.. list-table:: timing, both reads alike to 0.05 ns (no wiring parasitics, so shorter than in silicon)
   :header-rows: 1

   * - event
     - first read
     - second read
   * - ``p_en_bar`` low, high after ``clk0`` rise
     - 0.75, 1.95 ns
     - 0.75, 1.99 ns
   * - word line falls after ``clk0`` rise
     - 
     - 0.91 ns
   * - word line rises after ``clk0`` fall
     - 0.97 ns
     - 0.96 ns
   * - ``rbl_bl`` falls after ``clk0`` fall
     - 1.08 ns
     - 1.08 ns
   * - ``s_en`` rises after ``clk0`` fall
     - 2.68 ns
     - 2.68 ns
   * - last ``dout0`` one after ``clk0`` fall
     - 1.97 ns
     - 1.93 ns

The ones on ``dout0`` come up before ``s_en`` because the sense amplifier follows the bit lines while ``EN`` is low.
The second read, after a microsecond of the open row on floating bit lines, matched the first within 0.05 ns.

A run with a wrong expected word (``--expect-word 0x5A3C96E0``, the same simulation) failed as it should and exited
with 1::

    FAIL addressed row 41 after the write at 26.54 ns: 32 cells, smallest q/q_bar split -1.799 V; wrong: r41_c1 q=1.800 q_bar=0.000
    FAIL dout0 first at 40.06 ns: 0x5A3C96E1 (expected 0x5A3C96E0), ones 1.800 to 1.800 V, zeros 0.000 to 1.800 V
    FAIL dout0 held at 1042.40 ns: 0x5A3C96E1 (expected 0x5A3C96E0), ones 1.800 to 1.800 V, zeros 0.000 to 1.800 V
    FAIL dout0 second at 1055.62 ns: 0x5A3C96E1 (expected 0x5A3C96E0), ones 1.800 to 1.800 V, zeros 0.000 to 1.800 V
    sram_clock_stop: failed (6 failed checks)

The script also fails when ngspice is missing, exits with an error or runs past ``--timeout``, when the log holds
an error line, and when a measurement is missing.

What was not simulated
~~~~~~~~~~~~~~~~~~~~~~

- The whole macro. Reading and expanding the netlist grows with the square of the instance count in ngspice 45
  (22 s for the models and the kit's file alone, 27 s more for 1,024 bit cells), so 16,384 cells would take hours
  before the first time step. We did not start it.
- Full columns for the other 28 bits, the three unselected columns of each bit beyond row 41, and the second
  replica column of port 1.
- Wiring parasitics, other corners, voltages and temperatures, and idle times longer than 1009 ns. Leakage over
  longer idles, where the floating bit lines settle further, is untested, though neither ``dout0`` nor the cells
  depend on them while ``s_en`` is high.
- Port 1 in the state its unloaded select latch powers up in.
