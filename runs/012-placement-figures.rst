Placed figures of the frozen layouts
====================================

Records 002 and 004 give the placed slack of earlier layouts: +0.14 ns for the partition's second run and +1.83 ns for the top's final placement of record 004. Neither is the placement that records 008 to 010 route and sign off. This record gives the placed figures of the frozen layouts from the reports that the present build keeps. No flow was run for it.

The stage inputs of both placements are those of commit d405d18. The checksums that the flow keeps for each stage (build/stamps) match that commit's settings, constraints and floorplan, grid and placement scripts at both levels, and the netlists come from the RTL frozen at commit b4b2156.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Worst slack at ss (ns)
     - TNS (ns)
     - Report
     - Flow inputs
   * - ``vsf_quadrant``
     - detailed placement
     - -0.17
     - -0.95
     - build/flow/vsf_quadrant/reports/sky130hd/vsf_quadrant/base/3_detailed_place.rpt
     - commit d405d18
   * - ``vsf_top``
     - detailed placement
     - +0.84
     - 0
     - build/flow/vsf_top/reports/sky130hd/vsf_top/base/3_detailed_place.rpt
     - commit d405d18

The partition's report reads:

.. code-block:: text

    tns max -0.95
    wns max -0.17
    worst slack max -0.17
    setup violation count 7

and the top's:

.. code-block:: text

    tns max 0.00
    wns max 0.00
    worst slack max 0.84
    setup violation count 0

The report's WNS stops at zero, so the top's figure is its worst slack. The metrics of the detailed placement stage (3_5_place_dp.json in each level's logs) agree, at -0.168 and -0.953 ns for the partition and +0.839 ns for the top.

The partition's worst placed path runs from the histogram's merged count register to a bin counter (``u_histogram.merge_count[6]`` to ``u_histogram.g_bin[2].count[2]``), the path that record 001 named at synthesis, and seven endpoints fail. Placement is timed with ideal clocks. The repair at global routing brings the partition's worst slack to +0.138 ns (5_1_grt.json), and the routed partition signs off at +0.199 ns (record 008). The top's worst placed path runs from the configuration ring register ``u_registers.ring_part[7]`` to the first ring stage of quadrant 3 (``u_ring3.stage[0][8]``). Hold with ideal clocks is +0.04 ns at both levels.

The partition's floorplan step sizes it for 60% of its scan-mapped netlist, and the log of record 014's build reads:

.. code-block:: text

    Partition 596.16 x 685.44 um, core 590.64 x 680.00 um
    Scan-mapped cells 240434 um2 with 4835 flops, 59.9% of the core

The floorplan check on the placed partition gives 63.8% utilization (build/faults/check_run.log, ``PASS utilization: 63.8% of a 401635 um2 core``), against 63.4% in record 002's second run.

Placed again. Commits 676bff3, f6cef9a and 2099fa8 changed the top's constraints after these placements, and commit 3990d8c its settings. The build from empty of record 014, at commit 19bde83, placed the top again with them. Its report (build/flow/vsf_top/reports/sky130hd/vsf_top/base/3_detailed_place.rpt) reads the same figures, with the same worst path from ``u_registers.ring_part[7]`` to ``u_ring3.stage[0][8]``:

.. code-block:: text

    tns max 0.00
    wns max 0.00
    worst slack max 0.84
    setup violation count 0

The partition's placement inputs are unchanged since, and the same build's partition report again reads -0.17 ns worst slack and -0.95 ns TNS with seven failing endpoints. The stage metrics of that build agree (+0.839 ns for the top, -0.168 and -0.953 ns for the partition, and +0.04 ns of hold at both levels).
