Integration notes
=================

These notes are for the chip team that places ``vsf_top`` beside the cluster-link receivers, the vertex serializer and the AXI4-Lite master. Ports and registers are specified in the interface note, and the floorplan and budgets in the plan.

Clocks
------

``clk`` and ``axi_clk`` come from one root. Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``; the block has no synchronizer between them. The plan budgets 4.8 ns of insertion delay inside the block at the slow corner, within the specification's 6.8 ns cap. The routed block came out later (run 008): its port registers on ``clk`` are clocked 5.08 to 5.28 ns after the ``clk`` pin at ss, those on ``axi_clk`` 5.62 to 5.67 ns, and the latest sink at 5.85 ns.

The port budgets count from the mean clock arrival at the block's port registers. The link receivers, the vertex serializer and the AXI master must clock their flops at that same arrival, at every corner, within the 300 ps that the sign-off allows at port registers. Any offset comes out of the neighbour's share of the period, for setup and for hold.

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

Routing uses met1 to met5, and the power grid's met5 straps run across the whole die. The chip feeds ``vccd1`` and ``vssd1`` at the west and east ends of the met5 straps.

Scan
----

Scan chains 0 to 23 belong to the four partitions (chains 6 *q* to 6 *q* + 5 to ``u_quadrant``\ *q*), chain 24 holds the ``axi_clk`` flops, and chains 25 to 31 the top's other flops. Every chain holds at most 1,000 flops and shifts at 20 MHz with ``scan_en`` high.

Hand-off views
--------------

The hand-off set is the GDS, the LEF abstract, Liberty at the slow, typical and fast corners, the netlist, the parasitics (SPEF) and the constraints by mode, all built by ``make`` from a clean checkout into ``build/``. The README says how far the flow reaches at its commit. The memories' timing rests on their typical views only, so every figure that includes them is an estimate.
