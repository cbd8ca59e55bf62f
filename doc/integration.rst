Integration notes
=================

These notes are for the chip team that places ``vsf_top`` beside the cluster-link receivers, the vertex serializer and the AXI4-Lite master. Ports and registers are specified in the interface note, and the floorplan and budgets in the plan.

Clocks
------

``clk`` and ``axi_clk`` come from one root. Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``; the block has no synchronizer between them. The plan budgets 4.8 ns of insertion delay inside the block at the slow corner, within the specification's 6.8 ns cap. The routed block came out later (runs 008 and 010), with its latest sink at 5.84 ns.

The port budgets count from the mean clock arrival at the block's port registers, which sign-off measures at each corner. The link receivers, the vertex serializer and the AXI master must clock their flops at that arrival, at every corner. Any offset comes out of the neighbour's share of the period, for setup and for hold. Sign-off holds our own port registers within 0.5 ns of the mean (0.294 ns measured on ``clk`` at ss).

.. list-table:: Mean clock arrival at the port registers (ECO 1, run 010)
   :header-rows: 1

   * - Clock
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - ``clk``
     - 5.673
     - 3.239
     - 2.229
   * - ``axi_clk``
     - 5.702
     - 3.166
     - 2.118

Flat timing of ECO 1 (``make eco-checks``, run 010) gives how far a neighbour's clock may stray from that arrival before a port fails. A neighbour clocked later takes the time from our outputs' hold slack at ff and our inputs' setup slack at ss, and one clocked earlier from our outputs' setup slack and our inputs' hold slack.

.. list-table:: Neighbour clock offset that the ports tolerate, at the fast corner, where hold binds every group
   :header-rows: 1

   * - Ports
     - Later (ns)
     - Earlier (ns)
     - Bound by
   * - links
     - 0.185
     - 0.308
     - ``link*_ready`` hold at ff; link inputs' hold at ff
   * - vertex
     - 0.141
     - 0.285
     - vertex outputs' hold at ff; ``vertex_ready`` hold at ff
   * - AXI4-Lite
     - 0.299
     - 0.083
     - AXI outputs' hold at ff; AXI inputs' hold at ff

A neighbour whose flops are clocked at the 6.8 ns cap, 1.1 ns after our port registers at ss, would therefore miss hold at our outputs unless the chip's tree is balanced to ours. The chip's tree must bring the neighbours' clock to our arrival within these offsets at every corner.

.. list-table:: Port budgets (the neighbour's share)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget (ns)
     - Driver and load
   * - ``link0_*``, ``link1_*``, ``link2_*``
     - ``clk``
     - 3.9 of 9.615, input and output
     - buf_4, 10 fF
   * - ``vertex_*``
     - ``clk``
     - 3.4 of 9.615
     - buf_4, 10 fF
   * - ``s_axi_*``
     - ``axi_clk``
     - 10.6 of 19.23
     - buf_4, 20 fF
   * - ``rst_n``
     - ``clk``
     - 4.8
     - buf_4
   * - ``axi_rst_n``
     - ``axi_clk``
     - 9.6
     - buf_4
   * - ``scan_in``, ``scan_out``
     - both, in ``shift``
     - 20 of 50
     - buf_4, 20 fF

Resets
------

Both resets are synchronous and active low. The core reset acts one edge late, since it is registered once in each region of the die; ``link*_ready`` and ``vertex_valid`` are low from the second edge that samples ``rst_n`` low. A commit accepted just before the core logic enters reset is cleared by it, so software commits again after a core reset.

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - ``link0_*``, ``link1_*`` and ``link2_*``, in that order from the north
   * - east
     - ``vertex_*``
   * - north
     - ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``, in the gap between the two seed-list memories

Routing uses met1 to met5, and the power grid's met5 straps run across the whole die. The chip feeds the supply ports ``VDD`` and ``VSS`` (the kit's ``vccd1`` and ``vssd1``) at the west and east ends of the met5 straps.

Scan
----

Scan chains 0 to 23 belong to the four partitions (chains 6 *q* to 6 *q* + 5 to ``u_quadrant``\ *q*), chain 24 holds the ``axi_clk`` flops, and chains 25 to 31 the top's other flops. Every chain holds at most 1,000 flops and shifts at 20 MHz with ``scan_en`` high.

Hand-off views
--------------

The hand-off set of each level is the GDS, the LEF abstract, Liberty and parasitics (SPEF) at the slow, typical and fast corners, the netlist and the constraints by mode, all built by ``make handoff`` from a clean checkout into ``build/handoff``. Each timing view is written in a session of its own, from constraints without ``set_driving_cell``. The top is that of ECO 1. The partition's pin order is in doc/pin_order.rst. The memories' timing rests on their typical views only, so every figure that includes them is an estimate.
