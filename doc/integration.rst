Integration notes
=================

``corvus_rce`` is a flat sky130hd block of 2,988.38 x 1,998.91 um with eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
macros. It sits in the head-control chip beside the PLL, with ``clk_line`` at its southwest corner, the camera mark
detector and the register ring to the west, the image DMA to the north and the head-driver serializers 2 mm to the
east. These notes are for the chip team that places it. The ports and registers are specified in the interface note,
the floorplan and clocking in the plan.

Release 1.5 is the layout to take. It is a new layout of the main sources at commit 607ae73, built and signed off
with SIGNOFF PASS in a clean clone, and the project's own scripts pass. The figures come from that run's final
layout (``runs/release.rst``, Release 1.5) and its views, and the open items are listed at the end.

Views
-----

``make views`` writes the views from the final database into ``build/corvus_rce/views/``. It builds the earlier
stages first where their inputs changed, and reads every view back with the tool that consumes it
(``make views-check`` alone repeats the read-back for the frozen design). A missing or unreadable view fails the
target. The views are not committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - read back by
     - which checks
   * - ``corvus_rce.gds``
     - the streamed layout with the cells' and SRAMs' own GDS merged (a copy of ``6_final.gds``)
     - KLayout
     - one top cell, no empty cell, eight SRAM instances
   * - ``corvus_rce.lef``
     - abstract with the signal pins on their edges, met5 supply pins, and li1 and met1 to met4 obstructed over the
       whole die
     - OpenROAD, with the kit's LEFs
     - pin names against both netlists, pin edges and layers, obstruction layers
   * - ``corvus_rce.v``, ``corvus_rce_supply.v``
     - netlist without supply pins (taps, fillers and decaps left out) and with them (every cell, as for LVS)
     - OpenROAD
     - link, eight SRAMs, every supply pin connected in the second
   * - ``corvus_rce_<corner>.lib``
     - timing model per corner in functional mode
     - OpenSTA
     - cell ``corvus_rce`` with a pin for every netlist port
   * - ``corvus_rce_<corner>.spef``
     - parasitics per corner, extracted with the kit's max (ss), nominal (tt) and min (ff) rules
     - OpenSTA, with the netlist
     - every loaded driver annotated, no unknown name
   * - ``corvus_rce_func.sdc``, ``corvus_rce_shift.sdc``
     - the block's constraints per mode, as OpenSTA writes them on the final layout
     - OpenSTA, with the netlist and the slow SPEF
     - no unknown name, worst slack printed
   * - ``corvus_rce_func_budget.csv``, ``corvus_rce_shift_budget.csv``
     - port budgets per mode with the clock each port is timed against
     - make
     - not empty

Notes on the views:

- The extraction uses the same rules as sign-off and the kit's nominal via resistances at every corner, so the
  SPEFs give sign-off's timing on the same layout (setup +0.595 ns at ss in func, +5.170 ns in shift, hold
  +0.100 ns at ff on release 1.5's views, against sign-off's +0.102 ns).
- The Liberty models the functional mode only. Its arcs leave out the block's 5% derate and the input driving cells
  of ``constraints/func.sdc``, since the chip applies its own: with a ``clkbuf_8`` on ``clk_cam``, every arc of that
  clock carried 0.17 ns of driver delay at ss. The arcs count from an ideal edge at each input pin, so the first
  clock buffer inside the block is timed at that edge; with a slow edge from the chip, its delay grows (up to about
  0.1 ns at ss on ``clk_cam`` for the 0.22 ns edge that the ``clkbuf_8`` gave). Each file's ``comment`` attribute
  says what rests on the SRAM's typical view. The supply pins appear as plain pins without arcs.
- The written SDC resolves each port budget's reference register (the register nearest the mean clock arrival) to a
  pin name, so it needs none of the helpers that ``constraints/func.sdc`` and ``constraints/shift.sdc`` source.
  Those two files remain the source of the constraints.
- ``make trunk-table`` regenerates the clock trunk table below.

Pins
----

The pin rules below are those of the floorplan script, which the floorplan revision keeps. Signal pins are on met3
on the west and east edges and on met2 on the north edge, at least 2 um apart and 20 um clear of the corners. The
south edge has no pins.

- From south to north the west edge holds ``clk_line`` (the lowest pin, at the southwest corner), the resets with
  ``enc_a`` and ``enc_b`` (2 to 8% of the core height), the ring ports with ``clk_ring`` (8 to 18%), the scan ports
  (18 to 36%) and the mark ports with ``clk_cam`` (38 to 62%).
- On the north edge, ``img_*`` and ``clk_img`` lie in a window placed from the SRAM columns, over the image intake.
- On the east edge, ``head<r>_*`` lie in band ``r / 2`` (bar 0 in the south), the even row in the lower half of its
  band and the odd row in the upper half.

The positions on the final layout, from the LEF view:

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - count
     - span (um)
   * - ``clk_line``
     - west
     - met3
     - 1
     - y 28.9
   * - ``enc_*``, ``rst_*``
     - west
     - met3
     - 6
     - y 157.4 to 167.6
   * - ``clk_ring``, ``ring_*``
     - west
     - met3
     - 19
     - y 328.8 to 365.5
   * - ``scan_*``
     - west
     - met3
     - 34
     - y 655.2 to 722.5
   * - ``mark_*``, ``clk_cam``
     - west
     - met3
     - 67
     - y 932.6 to 1,067.3
   * - ``clk_img``, ``img_*``
     - north
     - met2
     - 68
     - x 1,740.9 to 1,895.0
   * - ``head0_*`` to ``head7_*``
     - east
     - met3
     - 10 each
     - y 26.9 to 45.2 (row 0) up to 1,514.0 to 1,532.4 (row 7)

The west SRAM column is mirrored (MY), so that both SRAMs of a band face a 563 um logic gap. The gap holds the bars,
the register file, the encoder, the ring port and the image intake, with ``img_*`` and ``clk_img`` on the north edge
above it. Each row's head pins lie in its band's channel on the east edge.

Port budgets
------------

Every budget counts from the mean clock arrival at the port's registers, not from the clock pin. An input budget is
the latest arrival at the pin after that edge. An output budget is the time left to the chip, from the pin to its
capturing register, before the next such edge. Minimum delays are 0 ns. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and the clock ports by ``sky130_fd_sc_hd__clkbuf_8``, outputs carry 10 fF and the head
ports 50 fF (the first segment of the route to the serializers). The maximum transition is 0.75 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - dir
     - timed against
     - func (ns)
     - shift (ns)
   * - ``head<r>_data[7:0]``, ``head<r>_fire``, ``head<r>_start``
     - out
     - ``clk_line``
     - 5.9
     - 5.9
   * - ``img_data[63:0]``, ``img_valid``, ``img_last``
     - in
     - ``clk_img``
     - 6.0
     - 6.0
   * - ``img_ready``
     - out
     - ``clk_img``
     - 6.0
     - 6.0
   * - ``mark_data[63:0]``, ``mark_valid``
     - in
     - ``clk_cam``
     - 6.4
     - 6.4
   * - ``mark_ready``
     - out
     - ``clk_cam``
     - 6.4
     - 6.4
   * - ``ring_in_data[7:0]``, ``ring_in_frame``
     - in
     - ``clk_ring``
     - 14.0
     - 14.0
   * - ``ring_out_data[7:0]``, ``ring_out_frame``
     - out
     - ``clk_ring``
     - 14.0
     - 14.0
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, out
     - ``clk_line``
     - 5.208
     - 16.0
   * - ``scan_in[13:12]``, ``scan_out[13:12]``
     - in, out
     - ``clk_img``
     - 4.8
     - 16.0
   * - ``scan_in[14]``, ``scan_out[14]``
     - in, out
     - ``clk_cam``
     - 6.4
     - 16.0
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``clk_ring``
     - 16.0
     - 16.0
   * - ``enc_a``, ``enc_b``, ``rst_line_n``, ``rst_cam_n``, ``rst_img_n``, ``rst_ring_n``
     - in
     - none, two-flop synchronizers
     - 12.0 to the first flop, no hold check
     - 12.0, no hold check
   * - ``scan_en``, ``scan_mode``
     - in
     - static
     - held 0
     - held 1

The scan budgets are 40% of the chain clock's period, in func as in shift. The clock periods are 13.02 ns
(``clk_line``), 16.0 ns (``clk_cam``), 12.0 ns (``clk_img``) and 40.0 ns (``clk_ring``) in func, and 40 ns for every
clock in shift. Setup uncertainty is 3% of the period and hold uncertainty 50 ps.

The mean arrivals behind the budgets, at ss on the final layout, are 2.986 ns for ``clk_line``, 2.029 ns for
``clk_img``, 1.685 ns for ``clk_cam`` and 2.364 ns for ``clk_ring``. The budget tables in the views carry them per
mode.

The four clocks are asynchronous to each other. Every crossing inside the block is a listed scheme bounded by a
12 ns maximum delay without clock latency and without a hold check, so the chip needs no exception between these
clocks for paths inside the block.

Clock entry and trunk
---------------------

``clk_line`` enters at the southwest corner. A ``clkbuf_16`` root buffer (``clock_root``) at the pin drives the five
regional gates (``u_gate_est.u_cell`` for the estimator, ``u_gate_bar0.u_cell`` to ``u_gate_bar3.u_cell`` for the
bars, each an ``rce_clock_gate`` on ``sky130_fd_sc_hd__sdlclkp_4``) and the trunk of the ungated logic. Each gate
drives a trunk that starts with a ``clkbuf_16`` head and continues on ``clkinv_16`` repeaters on met3 and met4 to
points along its region. At a point ``clkbuf_16`` taps drive groups of at most 24 flops or SRAM clocks, and the
local clock gates, each copied once for every further group of eight flops, drive their flops themselves; a gate
whose flops' clock pins would see over 0.140 ns of slew at tt is copied once more for half of them. The gates' clock
pins see 0.25 ns and the leaves 2.91 to 3.40 ns at ss on the final layout.

The targets are an insertion delay of 3.8 ns at most from the ``clk_line`` pin to any flop or SRAM clock pin at ss,
and a skew of 0.7 ns at most across all regions, gated or not. The table below is generated from the final layout
and gives the latency at each regional gate's clock pin and the spread of each region's leaves and of the 80
head-port registers. ``make trunk-table`` reads sign-off's extracted parasitics of every corner, here those of
release 1.5's run. The chip sees this latency in the Liberty's clock-to-output and setup arcs.

``clk_cam`` enters on the west edge beside the mark ports, and its tree stays within the mark intake's region.
``clk_ring`` enters on the west edge beside the ring ports, and its tree runs to the ring port beside the register
file in the gap, about 1.7 mm east, so its registers see about 2.3 ns at ss. ``clk_img`` enters on the north edge
above the image intake. The tree builder builds these three trees.

.. include:: integration_trunk.rst

Power
-----

- met1 rails (0.48 um) run along every row. met4 straps (1.6 um) run north to south at a 27.14 um pitch and stop at
  the SRAMs, whose met4 rings reach met5 through via4.
- met5 straps (1.6 um) run west to east at a 27.2 um pitch, VPWR and VGND alternating 13.6 um apart, from the
  core's west edge to its east edge. They are the block's ``VPWR`` and ``VGND`` pins and the only met5 shapes, so the
  chip may route on met5 over the block between them.
- The chip's straps join the met5 pins at the block's west and east edges.

The IR analysis feeds every met5 strap at both ends (x 10.92 and 2,977.24 um on the final layout, 144 points on
VPWR and 146 on VGND). ``make ir-sources`` compares these points in the sign-off configuration with the final
database. The power comes from the testbench's sustained workload in func at tt, with 6 mW for each active SRAM, the
specification's figure. On the final layout sign-off found 77.43 mW and a static drop of 0.205% (3.68 mV) against
3% (54 mV) per rail. That 3% is the block's share measured at its own pins. The chip's drop to those pins adds to it,
so the chip's budget must keep room for the block's share.

Resets
------

Each reset is asserted low asynchronously at any time and released synchronously inside, through its own
synchronizer. Any reset may be applied alone or together with others, and every clock must run while a reset is
low. The minimum low times are the interface note's (Resets):

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - minimum low
   * - ``rst_line_n``
     - the ``clk_line`` logic, and at once the write sides of the mark and image FIFOs and the ring port's
       readiness, which ends the ring's open access
     - 200 ns
   * - ``rst_cam_n``
     - the mark FIFO's write side and the credit, and through a synchronizer its read side
     - 80 ns
   * - ``rst_img_n``
     - the image FIFO's write side, and through a synchronizer its read side
     - 70 ns
   * - ``rst_ring_n``
     - the ring port, and through a synchronizer the ``clk_line`` side of its crossing
     - 200 ns

- No port accepts a transfer while the logic behind it is in reset. ``mark_ready`` and ``img_ready`` stay low while
  either side of their crossing is in reset, and the ring node executes no frame while ``rst_line_n`` is low. A
  frame for this node then leaves with its hop count decremented, so the master sees 255 and sends it again. A read
  whose value is not back when ``rst_line_n`` ends its access leaves the same way, with hop count 255 and
  acknowledge 0.
- While ``rst_ring_n`` is low the ring node is a wire (``ring_out_*`` equal ``ring_in_*``). After it, the node turns
  active only in a cycle where ``ring_in_frame`` is low, so no frame is cut.
- After ``rst_line_n`` or ``rst_img_n`` the line writer drops image beats until software writes ``IMG_NEXT_LINE``.
- In shift, ``scan_mode`` bypasses the reset synchronizers and the reset ports reach the flops directly.

Scan
----

In shift, ``scan_en`` and ``scan_mode`` are held at 1 and every clock runs at 40 ns. ``scan_en`` selects scan data
and forces every clock gate open. Each chain runs from ``scan_in[i]`` to ``scan_out[i]`` on one clock, and no chain
mixes clocks. Synchronizer flops are not in any chain. The chains are stitched by location after placement, so
their lengths follow the layout (final layout):

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
     - flops
   * - 0 to 11
     - ``clk_line``
     - 573 (572 in chains 0 and 6)
     - 6,874
   * - 12, 13
     - ``clk_img``
     - 524, 525
     - 1,049
   * - 14
     - ``clk_cam``
     - 263
     - 263
   * - 15
     - ``clk_ring``
     - 337
     - 337

Every chain stays under the limit of 600 flops, 8,523 scan flops in all.

What rests on the SRAM's typical view
-------------------------------------

The SRAM has only a typical Liberty (1.8 V, 25 C). Every corner reads it with a 10% derate on its arcs, so these
figures are estimates:

- the read paths (``dout0`` after the SRAM clock's falling edge into the capture flops) and the setup and hold of
  address, data and control at the SRAM pins, at ss and ff;
- the SRAM clock pins' load on the clock tree, which enters the latencies of the trunk table and the Liberty views;
- the ``dout0`` pins' 27.56 fF load limit at tt, which every pin meets on the final layout;
- the SRAM address and mask pins' 0.04 ns transition limit, which no cell meets and which the flow replaces with the
  SDC's 0.75 ns.

No port arc of the Liberty views starts or ends at an SRAM. The IR analysis takes 6 mW per active SRAM instead of a
model of its current.

Waiting line and SRAM clock gates
---------------------------------

``BAR_STATUS`` [5:4], each row's waiting line, and a clock gate on each SRAM are part of the RTL and of the layout
that the flow builds. Each SRAM's ``clk0`` comes from a gate of its own (``u_sram_gate``, an ``sdlclkp_4``), whose
enable is the SRAM's select and whose test enable is ``scan_en``. Releases 1.2 and 1.3 added them as ECOs to
release 1.1's database (``runs/eco1.rst``, ``runs/eco2.rst``). No port arc starts or ends at an SRAM, so the gates
do not change the port timing of the views. The SRAM figures of power rest on the typical-only model and are
estimates.

Open items
----------

Sign-off's verdict on the final layout (release 1.5) is PASS, and the project's own scripts pass: ``clk_line``
insertion delay 3.400 ns and skew 0.488 ns at ss, head-port registers within 0.166 ns. The items below stay open.

- Global routing ends with 253 overflow over the layers, most of it on met4; detailed routing ends with none.
- Sign-off's release run was not made on release 1.5.
- Revision B, the layout with the trunk's rule routed and spare cells, is not signed off: its global route ends
  with overflow.
- The trunk nets' double-width, double-spacing rule is taken off before global routing, so the trunk is routed at
  minimum width.
- The netlist has 58,092 cells at four estimator lanes against the planned 38,000, under the 76,000 ceiling.
- One mutant survives the testbench: the mark credit flop without its asynchronous reset is cleared by the write
  side's clear.
- The four-state reset check starts every flop unknown only once, so single resets after traffic find only the
  unknowns that crossings and synchronous clears create.
- The gate-enable check sees an exception only when it moves the capture edge or removes the path. A hold-only
  exception that keeps the default edge would pass.
- The flow does not extract the second ECO round's result again, so only sign-off judges that round's own changes.
- The tree stage's mirroring took one of two outcomes on one input when it ran in the stage's own process. It now
  runs on the database read back and repeats, but the tool's cause is not known. The other outcome also passes.
- The bench's reads of ``BAR_STATUS`` [5:4] cover bars 1 and 2, and their ring read window rests on a figure
  measured on the testbench.
- The read capture with an SRAM's clock stopped low was simulated in part. An ngspice deck of the kit's subcircuits
  for port 0 (control logic, address and data paths, replica column and 636 bit cells) held ``dout0``, the word line
  and the stored word through 1,009 ns with the clock low at tt, and the second read matched (ECO 2 run record, The
  SRAM with its clock stopped low). The whole macro, port 1, wiring parasitics, other corners and longer idle times
  were not simulated.
