Top clock tree, routing and first whole sign-off
================================================

The top was taken from the placement of record 004 through the clock tree, routing, fill and the merged GDS (flow of commit 970fdd4), on the partition's routed views of record 005, and the whole sign-off was run on it.

Clock tree. A trunk runs from the ``clk`` pin down the vertical centre channel to one ``clkbuf_16`` per partition in the blocked centre rows, each beside a well tap. These nets are kept out of the tree builder, which then counts the partitions' own insertion from their views. The SRAM clock pins are taken off the net during the tree build and hung on the register tree afterwards, each through a ``clkbuf_8`` of its own, since a tree builder at a top otherwise clocks the memories early. One clock gate that the builder had fed across the cluster through more than 4 mm of wire was moved onto a nearby tree net of the same polarity and arrival. ``axi_clk`` gets delay cells at its root until it arrives within 50 ps of the ``clk`` registers in the AXI block.

.. list-table:: Insertion delay at ss, flat across both levels, extracted (flow/clock_insertion.tcl)
   :header-rows: 1

   * - Sinks
     - Arrival (ns)
     - Budget (ns)
   * - partition ``clk`` pins
     - 0.93
     - 2.5
   * - partition flops
     - 1.51 to 2.90
     - 4.8
   * - top flops
     - 1.83 to 3.01
     - 4.8
   * - SRAM clock pins
     - 2.87 to 3.36
     - 4.8
   * - largest
     - 3.36
     - 6.8

Port-register skew is 0.155 ns on ``clk`` across 258 registers and 0.030 ns on ``axi_clk``.

Routing. Met5 is taken away over the four corner SRAMs, whose pins on the die-edge side otherwise broke the antenna rule at via4 with no rows near for a diode. Antenna repair with a 30% margin runs after global routing, and after detailed routing OpenROAD's own antenna check runs on the routed DEF, since the router's check had passed nets that sign-off failed. Each pin it names gets a diode and the design is routed again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps aside)
     - Setup WNS at ss (ns)
     - Hold WNS at ff (ns)
     - Other
   * - placement
     - 22,122
     - +1.22
     - 
     - 
   * - clock tree
     - 23,202
     - +1.57 (``axi_clk`` +2.75)
     - +0.100
     - 
   * - global route
     - 24,728
     - +0.58
     - +0.097
     - no overflow over real capacity
   * - detailed route and fill
     - 24,881 (83 diodes)
     - +0.594 (sign-off, extracted)
     - +0.083 (sign-off)
     - 0 router DRC violations, 2.07 m of wire

The flow takes about 2.5 minutes on eight threads and the whole sign-off 14.4 minutes.

Sign-off, third whole run. The first was spoiled by a rebuild during the run, and the second failed ``rtl`` because its netlist predated the reset of ``vertex_bop`` and ``vertex_eop``. Passing: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power (136.9 mW, 114.1 mW of it the memories), ir (0.29% against the top's 2%), drc, lvs, corners, parasitics, slack, sdc, constrained, exceptions, goals. Failing:

- ``structure``: the AXI responses are constant and the address bits 1:0, the protection fields and write-data bits 31:26 are unread, all as the interface specifies. They are now listed under ``[[allow]]``.
- ``clocks``: 15 clock pins over 150 ps of slew at typical, the worst 330 ps at a map controller's word register, where a ``clkinv_4`` leaf drives three or four flops strung along an SRAM edge over 0.9 mm.
- ``electrical``: 209 pins over the 0.5 ns slew limit at ss, the worst 1.087 ns. About 157 are on 74 of the partitions' ``hist_data`` nets, whose first top buffer lies about 150 um from the pin because the channel mouth is closed to cells, and about 50 are the top's own.
- ``levels``: the partition's own run had not passed on this RTL.
- ``record``: runs/signoff.csv had no row.

A repair after detailed routing broke the route (1,522 violations) and a slew margin of 50% added 63,000 buffers. Both were taken back.
