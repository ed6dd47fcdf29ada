Integration notes
=================

These notes are for the chip team that places ``corvus_rce`` in the head-control chip. The ports and registers are
in the interface note; the floorplan and clocking are in the plan.

Views
-----

``make`` builds every view from the repository into ``build/corvus_rce/``. The views are not committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - state
   * - netlist after synthesis
     - ``1_synth.v``
     - built
   * - placed database
     - ``3_place.odb``
     - built
   * - routed database, DEF, GDS
     - ``6_final.odb``, ``6_final.def``, ``6_final.gds``
     - flow stages being built
   * - LEF abstract, Liberty per corner, SPEF per corner
     - written from the routed database
     - not yet built
   * - SDC per mode
     - ``constraints/func.sdc``, ``constraints/shift.sdc`` (committed)
     - ready

Pins and supplies
-----------------

- ``clk_line`` is the lowest pin on the west edge, at the southwest corner, so the chip's PLL output meets it with
  a short route. ``clk_cam`` and ``clk_ring`` are on the west edge beside their ports, ``clk_img`` on the north edge.
- The eight head ports are on the east edge, each row's pins in its own SRAM band (bar 0 in the south). Their
  budget is 5.9 ns of output delay into 50 fF, the first segment of the 2 mm route to the head-driver serializers.
- Signal pins are on met2 and met3. Signals use met1 to met4 inside the block; met5 holds only the horizontal
  supply straps, which are the block's ``VPWR`` and ``VGND`` pins. met5 is the top layer, so the chip's straps
  join them at the block's west and east edges. The IR analysis feeds every strap at both ends.
- The block's static IR drop target is 3% per rail at its own pins. A chip-level drop adds to it, so the chip's
  budget must leave room for the block's share.

Clocks and modes
----------------

- ``func``: ``scan_en`` and ``scan_mode`` held at 0.
- ``shift``: every clock at 40 ns, ``scan_en`` and ``scan_mode`` held at 1. ``scan_en`` forces every clock gate
  open; ``scan_mode`` hands the raw reset ports to the flops.
- Scan chains: 16, ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 11 on ``clk_line``, 12 and 13 on ``clk_img``, 14 on
  ``clk_cam``, 15 on ``clk_ring``. Each is at most 600 flops. Synchronizer flops are not in a chain.
- The four clocks are asynchronous to each other. Every crossing inside the block is a listed scheme, bounded by
  ``set_max_delay -ignore_clock_latency`` of 12 ns with no hold check. The chip needs no exception between them
  for paths inside the block.
- ``enc_a``, ``enc_b`` and the four resets are asynchronous inputs with two-flop synchronizers inside.

Resets
------

Each reset may be applied alone. The minimum low time of each reset and what it clears are in the interface note's
Resets table; every clock must run while a reset is low.
