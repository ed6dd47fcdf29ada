Runs
====

Each row is a run that decided something. Timing is at ss_100C_1v60 with 5% derates, 10% on the SRAM's
typical-only view and 0.4 ns setup uncertainty on ``clk_line``; before the clock tree the clocks are ideal, so those
figures are estimates. Records of the runs are beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - GR overflow
     - DRC
     - area
   * - ``trial_netlist`` (RTL at 9e9bd26)
     - detailed placement
     - +2.263 (``clk_img``), +2.531 (``clk_line``)
     - 0
     - +0.249
     - not routed
     - not routed
     - 57,439 cells synthesized; 0.527 mm2 of cells without taps; 46.04% at floorplan
   * - ``clock_tree`` C7 (flow at 670bcf7)
     - clock tree, setup and hold repair at ss and ff
     - +0.228 (``clk_line``, ss, estimated parasitics)
     - 0
     - +0.092 (ff)
     - not routed
     - not routed
     - 2,979,976 um2 design area, 51%
   * - ``global_route`` G5 (flow at 670bcf7)
     - global route probe, three iterations
     - n/a
     - n/a
     - n/a
     - 93,263
     - not routed
     - as above
