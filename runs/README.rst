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
