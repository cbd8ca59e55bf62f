Partition placement
===================

The partition was floorplanned and placed at full size with the scan flops and clock gates in, from the netlist of record 001. The flow settings and hooks are those in flow/vsf_quadrant/ at each commit named below.

First run (commit a6cf607)
--------------------------

The partition is sized from its netlist with every flop counted at its scan twin's area. At 60%, its 243,023 um2 give 599.84 by 688.16 um, 3% over the plan's 580 by 665 um.

After global placement the worst path ran from ``rst_n`` through the netlist's inverter tree (fanout 40 to 46 a stage) to a histogram clock gate, at -3.92 ns. The repair after placement buffered it and the slew limit of 0.5 ns, and detailed placement ended at WNS +0.043 ns.

The placer's own timing-driven buffering first took the utilization to 67.8% for 0.14 ns more slack. With that buffering left to the repair after placement (``GPL_KEEP_OVERFLOW = 0``), the placed utilization is 63.3%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps aside)
     - WNS at ss (ns)
     - TNS (ns)
   * - synthesis
     - 20,444
     - 
     - 
   * - global placement
     - 20,693
     - -3.92
     - -2,364
   * - repair after placement
     - 23,037
     - +0.063
     - 0
   * - detailed placement
     - 23,037
     - +0.043
     - 0

The worst path after detailed placement runs from the sampled ``back`` configuration bit through the partial products of all three engines (24 cells). Fast-corner setup was +2.20 ns, ideal-clock hold +0.254 ns at ss and +0.038 ns at ff, and shift-mode setup +17.95 ns.

Second run (commit cc5cda9)
---------------------------

The top's first trial global route overflowed in the ring channel beside the layer-2 map (record 003). That macro's read-data row lines up with the partition's north part, while the ``map2`` pins sat at y 420 to 532 um of 688 on the west edge. They were moved to y 564.7 to 676.3 um, at the north end of the west edge, and the floorplan check now holds the group to the north quarter of that edge. The typical timing view was added, since sign-off needs one for every corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - WNS at ss after detailed placement (ns)
     - +0.043
     - +0.14
   * - TNS (ns)
     - 0
     - 0
   * - cells (taps aside)
     - 23,037
     - 23,108
   * - utilization, taps aside
     - 63.3%
     - 63.4%
   * - ``rst_n`` setup slack, 3.0 ns outside budget (ns)
     - +0.47
     - +0.557

The project's floorplan check passed 11 of 11 items, and ``signoff run --early`` on the placed DEF gave SIGNOFF PARTIAL with lock, placement, sdc, constrained and exceptions passing.

A study in a scratch copy compared the design-wide 0.5 ns slew limit with one on the ports only. The design-wide limit costs about 2,000 cells and 2.2 to 2.8 points of utilization, but its buffering also gives the slack at placement, and with the ports alone the placed WNS was -0.33 ns. The design-wide limit stays.
