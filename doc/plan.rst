Corvus-RCE implementation plan
==============================

Corvus-RCE is hardened flat in sky130hd as one level, ``corvus_rce``, with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, one line buffer per nozzle row. It runs from a 76.8 MHz main clock
(``clk_line``, 13.02 ns, 512 cycles per line at 150 kHz) and three small asynchronous domains. The ports, registers
and behaviour are in the interface note; this note covers how the block is built: units, clocking, regions and the
clock trunk, floorplan, power and the budgets behind them.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - ``rce_estimator``
     - ``clk_est``
     - per-bar state and covariance in flops, a phase sequencer, ``LANES`` ``rce_est_lane`` multipliers (18x18
       signed, two stages split inside the adder tree, exact accumulate, one rounding), one ``rce_est_reciprocal``
   * - ``rce_mark_intake``
     - ``clk_cam`` to ``clk_line``
     - 4-deep 64-bit ``rce_async_fifo`` under a single credit, record decode
   * - ``rce_image_intake``
     - ``clk_img`` to ``clk_line``
     - 16-deep 65-bit ``rce_async_fifo``
   * - ``rce_line_writer``
     - ``clk_line``
     - beat routing to the rows, line numbering, ``RESYNC``, framing errors
   * - ``rce_encoder``
     - ``clk_line``
     - synchronizers, quadrature decode, interpolated 32-bit position
   * - ``rce_ring_port``, ``rce_regfile``
     - ``clk_ring`` to ``clk_line``
     - 24-cycle ring node, request/acknowledge crossing, global registers and the register decoder
   * - ``rce_clock_control``
     - ``clk_line``
     - the five registered regional gate enables, correction hand-off flags
   * - ``rce_bar`` x4
     - ``clk_bar<b>``
     - bar registers, two ``rce_line_buffer``, two ``rce_strobe_timer``, two ``rce_head_port``

SRAMs, clock gates and synchronizers sit behind ``rce_sram_512x32``, ``rce_clock_gate`` and ``rce_sync`` /
``rce_reset_sync``. Every synchronizer flop in the design is inside one of these two modules, which keeps them out of
the scan chains and lets the crossing constraints find them by name.

Data flow and latency
---------------------

A mark record crosses from ``clk_cam`` in the mark FIFO, is decoded and waits at the estimator, whose gate opens for
it. The update runs the ten phases of the interface note, then posts ``x0`` and ``x3`` of the bar. The bar's gate
opens for the posted values, the bar registers them, computes ``C`` and ``L``, and the targets follow a cycle later.
We budget the mark latency in ``clk_line`` cycles:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pin handshake to record at the estimator (FIFO, 3-flop pointer synchronizer, decode)
     - 8
   * - estimator gate opening
     - 2
   * - update at 4 lanes (75 measured at the estimator; 96 planned)
     - 96
   * - correction hand-off, bar gate, ``C``, target reload
     - 10
   * - total, against 128
     - 116

The update takes 75 cycles at four lanes and 73 at five or six: the two 17-step reciprocals and the lane pipeline's
drain between dependent phases are fixed, so more lanes barely help. The workload run's
``FIGURE mark_latency_cycles`` measures the whole path at the pins (85 cycles in the trial netlist's bench run). Because a single credit holds records at the pin, a burst of records for four bars
waits at ``mark_ready`` and each accepted record still reloads within the bound.

Line data moves from the image FIFO through the writer to the row's SRAM, two 32-bit words a beat. Per 512-cycle
line a row needs 32 writes and 32 reads, 64 of its 512 port cycles. The head port reads a word every four beats with
a two-word window for the lateral shift and sends 128 beats back to back, so a line takes 128 of the 512 cycles.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - enters
     - domain
   * - ``clk_line``
     - 13.02 ns
     - southwest corner, beside the PLL
     - everything but the three below
   * - ``clk_cam``
     - 16.0 ns
     - west edge, beside ``mark_*``
     - mark FIFO write side
   * - ``clk_img``
     - 12.0 ns
     - north edge, beside ``img_*``
     - image FIFO write side
   * - ``clk_ring``
     - 40.0 ns
     - west edge, beside ``ring_*``
     - ring node and its side of the crossing

Every crossing is one of four listed schemes: Gray pointers of the two FIFOs (the foreign pointer through three
flops) with their words held in write-side flops, the ring's request/acknowledge with held data, the mark credit as
a toggle through a three-flop synchronizer, and two-flop synchronizers on ``enc_a``, ``enc_b`` and on each foreign
reset. Each is bounded by ``set_max_delay -ignore_clock_latency`` of 12.0 ns (one period of the fastest
clock) with ``set_false_path -hold``. No clock groups are declared, so every other path between domains would be
timed and would show.

Each domain has its own reset synchronizer. A crossing is cleared on both sides by either side's reset. At the write
side of each FIFO the read side's reset resets the two-flop clear synchronizer, whose input is tied high, so the
clear is asserted at once and the write side's ready falls with it. The ring port's readiness synchronizer is built
the same way, so the ring side stops executing frames as soon as ``clk_line`` enters reset; a read whose value is
not yet back then has its hop count and acknowledge rewritten in the node's delay line, so it leaves unexecuted. Each of these clears is
released two edges of its own clock after both resets are released. A FIFO's read side, and the ``clk_line`` side
of the ring crossing, learn of the other side's reset only through a two-flop synchronizer in their own clock, as a
synchronous clear in assert and release, so a foreign reset never lands inside a live capture window on the
``clk_line`` side. The foreign Gray pointer passes one
flop more than the foreign clear, and the synchronized clear blocks the FIFO read directly, so a pointer that has
already moved can never be read as data before the clear lands.

In the ``shift`` mode every clock runs at 40 ns, ``scan_en`` is 1 and forces every clock gate open through its
``SCE`` pin, and ``scan_mode`` is 1 and bypasses the reset synchronizers with the raw reset ports. Scan uses mux-D
flops (``sdfrtp``, ``sdfxtp``), chains by clock domain with at most 600 flops each, no mixed-clock chain, and no
synchronizer flop in a chain.

Regions and the clock trunk
---------------------------

Five regional gates (``rce_clock_gate``, ``sky130_fd_sc_hd__sdlclkp_4``) drive ``clk_est`` and ``clk_bar0`` to
``clk_bar3``:

- the estimator gate is open while a record waits, an update runs or an estimator register access is pending;
- a bar's gate is open while its job runs, while a register access, a correction or a writer beat for that bar is
  pending, and until the bar reports idle.

All handshakes into a gated region are levels held until the region answers, and every pending request is in that
region's enable, so a gate never closes on a half-finished transfer. Local gates inside the regions (covariance
banks, bar registers, line-buffer word registers) are ``rce_clock_gate`` instances too, with ``SCE`` on ``scan_en``.
Yosys's ``clockgate`` pass is not used, since it would tie that pin low.

Each SRAM's ``clk0`` also comes through an ``rce_clock_gate`` of its own (``u_sram_gate`` in the line buffer), whose
enable is the SRAM's select (the inverse of ``csb0``), so the macro is clocked only in the 64 or so cycles of a line
that read or write it. The macro's Liberty gives its clock pin the same energy on every edge, selected or not, and
this is its only internal power. Each gate is an ``sdlclkp_4`` on the SRAM's tap, so the SRAM's clock arrives one
gate later than at an ungated SRAM (about 0.31 ns at ss). In release 1.5's layout every ``clk_line`` sink, the eight SRAM
clock pins among them, lies within 2.91 to 3.40 ns at ss.

The gate bank sits within 100 um of the clock pin, so the gates' clock pins see about 0.5 ns of latency while the
leaves see about 3 ns. Enables are launched by flops in ``rce_clock_control`` and reach the gates through at most two
logic levels, so the setup budget is 13.02 - 0.4 (uncertainty) - 2.6 (launch latency above the gate's) - 0.3 (gate
setup) = 9.7 ns before derates. No exception is placed on an enable path.

The trunk is a script of its own. A root buffer at the pin feeds the gate bank. Each gate drives one trunk for every
point of its region that a sink chooses: every 150 um along the gap's centre line through a bar's band, and every
400 um square of logic elsewhere. A trunk starts at a ``clkbuf_16`` head beside the gate, which drives the first
500 um; a longer trunk then runs on repeaters at most 1.9 mm apart, the last at the point itself: ``clkinv_16``
inverters, and where their count would be odd, a ``clkbuf_16`` as the last, so that every point sees the gate's
rising edge. A trunk to a point in or east of the gap runs north in the west region and east through the channel
nearest to its point, so that no trunk crosses an SRAM and the trunks share out among the channels. The trunk nets
are built with a double-width, double-spacing rule, but global routing takes it off: with it, the router dropped
the rule net by net over many rounds without converging. At the slow corner a ``clkbuf_16`` stage over 1 mm took
0.53 to 0.88 ns, and a ``clkinv_16`` stage over 1.9 mm about 0.62 ns. A local gate drives at most eight flops
within 60 um itself, and a gate with more flops gets a copy for each further group. The copies share the gate's
clock, enable and test pins and stand in the middle of their flops, so a gated flop is one stage below its point,
as a flop on a tap is. At a point each group of at most 24 flops or SRAM clocks within 120 um gets a
``clkbuf_16`` tap, and the local gates and their copies hang on the point's net beside the taps; a point with more
than six loads gets copies of the trunk's last stage beside it, each for a share of them. A bar's spine serves the
sinks in the gap, and sinks under an SRAM column (the read capture gates below the ``dout0`` pins) get points of
their own. A regional gate with more than six trunk heads (the estimator's) drives them through a ``clkbuf_16``
beside it. The tree builder runs only for the three small clocks. Groups that arrive early get delay cells until
they are within 0.25 ns of the latest, on estimates whose clock wires take the routed trunks' capacitance and
resistance. After routing, the ECO balances the groups again on the extraction, with delay cells at trunk heads,
buffers after leaf drivers and the removal of delay cells from late chains. None of these changes a trunk net; only
a trunk stage that the router took round a full channel end, and so over the slew limit, is split by a
``clkbuf_16``. A flop's clock then passes the root, the regional gate, the trunk's head and repeaters, the point's
last stage (or one of its copies) and one tap or local gate. A point that needs more than two drivers ends on a
``clkbuf_16``, whose copies load the stage before with 7 fF each against 38 fF for an inverter. In release 1.5's
layout the latest flop, in bar 2's row 1 line buffer, comes at 3.400 ns at ss and 1.905 ns at tt.
Bar 3's farthest point is about 4.0 mm of trunk from the gate bank. Skew is held to 0.7 ns across all regions, and
the 80 head-port registers, which sit in four regions, to a 0.45 ns spread.

By the unit estimates below about 85% of the ``clk_line`` flops sit behind a regional gate, against 75%.

Floorplan
---------

The outline is a 3:2 rectangle sized for 46% utilization at the floorplan, counting standard cells and SRAMs over
the core. With 0.43 mm2 of cells and 2.28 mm2 of SRAM (eight macros of 683.1 x 416.54 um) the core is about
5.9 mm2, about 2,970 x 1,980 um. The first synthesis fixes the cell area and with it the outline, which is then
frozen with the RTL.

The first routed layout (run B) had both SRAMs of a band in R0, the bar's logic with its even row west of the
array and the odd row in a 100 um east strip. An R0 SRAM has its port-0 pins on its south edge (80 to 530 um from
its west edge) and low on its west edge, so the west SRAM's pin nets, the bar's write data to the odd row and every
net between the bar and its odd row passed one channel's west mouth. That mouth held 293 of the 835 global-route
overflow, the router shorted two nets to bar 1's SW SRAM corner, and the odd row's head state missed setup to the
bar's slot flags across the array. The revised floorplan turns both SRAMs of a band toward one gap that holds the
whole bar.

- Columns, west to east: the west logic region (about 1,000 um), the west SRAM column mirrored (MY), a gap of
  563 um, the east SRAM column in R0 and an east strip of 33 um. Mirrored, the west SRAM has its port-0 pins on
  its east edge and on its south edge 153 to 603 um from its west edge, so both SRAMs' port-0 pins and both
  ``clk0`` pins face the gap. Four bands of two SRAMs, bar 0 in the south band.
- Router grid: global routing uses gcells of 6.9 um from the die origin, and a gcell that an SRAM covers has no
  routing capacity. An SRAM pin is a rectangle 1.06 um deep at the edge. Every south edge and the R0 column's west
  edge therefore lie 4.8 to 5.84 um into a gcell, so that the macro covers at most 2.1 um of that gcell and every
  pin lies wholly inside it. The SRAM is exactly 99 gcells wide, so both its vertical edges have the same offset,
  and the MY column's west edge lies 1.06 to 1.7 um into a gcell for its east pin edge. Run B had its pin edges
  6.44 um into their gcells, so the pins' inner ends lay in covered gcells; the first trial of this floorplan did the
  same and held most of its overflow there.
- Channels: at least 60 um, which with the grid rule gives 70.7, 73.1, 73.1 and 73.1 um and a north strip of
  21 um. The estimator sits at mid-height, so most nets between the west region and the gap cross in channel 2.
- The east strip holds the tie cells of the east SRAMs' port 1 and the head ports' output buffers. The met4 straps
  alternate VPWR and VGND every 13.57 um, so 28 um is the least strip that holds one of each; the power-grid stage
  fails without both.
- The gap holds four band regions, each from the top of the band below to its SRAMs' top: the bar's registers, both
  line buffers, strobe timers and head ports, its slot flags and write register. The units whose buses reach all
  four bars sit in the gap too: the register file, encoder and ring port in band 1's region, and the image intake,
  line writer and image reset synchronizer in band 3's, under their pins. The mark intake has a region of its own
  west of the west region, level with its pins. Every other unit sits in a west region, 700 um wide against
  the SRAM array and 250 um short of the core's south and north edges. Without it, global placement put about 700
  cells of the estimator, the ring port and their buffers in one channel under the west SRAMs; over the whole west
  of the array the routability mode spread the estimator's lanes until they missed setup by 4.3 ns.
- The gap width comes from the cells that it must hold. After synthesis a bar is about 49,800 um2 (registers
  19,000, two head ports 10,700, two strobe timers 14,600, two line buffers 5,500), the image FIFO and line writer
  41,500, the register file and encoder 14,700, 255,600 um2 in all. Band 3, with bar 3 and the image path, is the
  fullest. Placed, with scan flops, the cells traced into it and the glue logic between its units, it holds
  113,000 um2, which is 46.5% of a 475 um gap's region and 40% of a 563 um gap's. The estimator's lane buses
  congested global routing at about 55% local density, and the first trial's gap of 475 um pushed about 400 cells
  of bar 3 and the line writer out into the channels beside band 3, so the gap was widened to 560 um. The west
  region holds 214,000 um2 of cells on 1.03 mm2 (20.7%), 355,000 um2 with the routability mode's inflation.
- Pins: ``head<r>_*`` on the east edge within band ``b``'s channel (the even row in its lower half), so that each
  output net runs straight east along the channel from its register at the gap's east side, about 700 um. ``img_*``
  and ``clk_img`` on the north edge above the gap. West edge: ``clk_line`` at the SW corner, then resets and
  encoder, ring, scan and mark records, as before.

What crosses the west SRAM column is counted from the placed netlist by ``scripts/channel_nets.tcl``. Each channel
carries the 72 south-edge nets of the SRAM above it, eastward to the gap, and the crossings between the west region
and the gap: the corrections of each bar (27 nets), the estimator's register port, the ring's 18 nets and a few
status and control nets. The ring port sits beside the register file because its request and acknowledge buses to
the register file are about 84 nets against the ring's 18; with the ring port in the west region those buses crossed
at channel 2's gap end and left all of run E's routing faults there. On trial 10's placement the channels' west
mouths carry 1, 105, 131 and 64 nets and their gap ends 74, 181, 230 and 143.

The cell density over the free core is low (about 15%), so placement density is set to let logic cluster by unit
near its pins and macros instead of spreading over the die. At a target of 0.40 the estimator still packed to
about 55% in places, where its buses fan out over every entry, so the second placement pass is routability-driven
and spreads the cells where the placer's own routing estimate overflows.

Power
-----

Met1 rails, met4 vertical straps and met5 horizontal straps; the met5 straps are the block's supply pins and the
only met5 shapes. Each SRAM's met4 ring joins the grid. Signals use met1 to met4.

Static IR drop is analysed with 6 mW for each SRAM (the specification's figure) plus the logic's power from the
workload, about 80 mW at 1.8 V in total, or 44 mA. The limit is 3% per rail, 54 mV.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - estimate
   * - cells by unit (4 lanes)
     - estimator 14,000, bars 4 x 4,000, intake and writer 3,000, ring and registers 3,000, encoder and control
       2,000: 38,000
   * - ``clk_line`` flops
     - estimator 2,300, bars 3,600, ungated 1,000 (85% gated)
   * - SRAM read
     - half a cycle (6.51 ns) less 0.53 ns access; 10% derate on the typical-only view
   * - lane multiply
     - two stages; a full adder takes 1.2 ns at the slow corner
   * - position to the bars
     - about 2.5 mm, registered at the encoder and again in each bar; the interface note counts both registers
   * - estimator to the bars
     - registered at both ends, about 1.5 mm, takes the full 0.7 ns inter-region skew
   * - head ports
     - output 5.9 ns into 50 fF from flops in the east strip
   * - IR
     - 8 x 6 mW SRAM plus logic, about 80 mW at 1.8 V

``LANES`` is 4 to 6, set after the first synthesis to bring the netlist nearest 38,000 cells. The trial synthesis
at four lanes gave 57,439 cells: estimator 21,379, bars 26,577, image intake 4,303 and the other units 5,019.
Four lanes is therefore the setting, and the planned size is corrected to about 57,000 cells. The overrun sits in
the lanes (an 18x18 Booth multiplier mapped for delay, with its operand and accumulator registers) and the strobe
timers (three 32-bit compares and two adds each). Nothing is padded or cut.

Verification
------------

The interface note and the Python reference model (``model/``) come before the RTL. The model is bit-exact for the
estimator and cycle-exact for the encoder, targets, fires, line numbers and head data. The testbench (``tb/``) is
written from the interface note and the model, not from the RTL. Its workload run prints
``FIGURE line_cycles`` and ``FIGURE mark_latency_cycles``. The project's own scripts measure insertion delay, skew,
the gated-flop share, each regional gate's enable slack at its own clock pin, the floorplan against this outline,
the scan shift through every chain and a four-state reset simulation (the resets together and then each alone, with
traffic in every domain), and write the trunk table for hand-off.
