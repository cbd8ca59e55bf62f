Integration notes
=================

``vsf_top`` finds the vertex seeds of one barrel sector. It takes clusters of three pixel layers on three 32-bit links at its west edge, sends the four highest peaks of each event on the vertex output at its east edge, and is configured over AXI4-Lite from its north edge. In the chip it sits beside the cluster-link receivers and the vertex serializer, and the AXI4-Lite master is far from it. The routed top handed off is that of ECO 2. Ports and registers are specified in the interface note, and the floorplan and budgets in the plan.

Clocks
------

``clk`` and ``axi_clk`` come from one root. Each rising edge of ``axi_clk`` must coincide with a rising edge of ``clk``, because the block has no synchronizer between them. The plan budgets 4.8 ns of insertion delay inside the block at the slow corner, within the specification's 6.8 ns cap. The routed block came out later (runs 008, 010, 013, 015, 016 and 022), with its latest sink at 6.14 ns.

The port budgets count from the mean clock arrival at the block's registers, which sign-off measures at each corner. The link receivers and the vertex serializer are built to the 6.8 ns insertion cap, so their flops may be clocked at any time from that mean arrival up to the cap. The constraints therefore time the link and vertex inputs for setup, and their outputs for hold, against a neighbour clocked at the cap, and the inputs for hold and the outputs for setup against one clocked at the mean. The AXI master may be clocked over a wider window, from 0.30 ns before our mean arrival of ``axi_clk`` to 0.32 ns after the cap, and the AXI ports are timed against its two ends in the same way (plan, ECO 2). The requirements give the cap at the slow corner only. At the typical and fast corners we take the cap to scale with a clock tree, by the ratio of our own tree's mean arrival at that corner to the slow one (0.571 and 0.393 in run 010).

.. list-table:: Neighbours' clock cap and our mean arrival (sign-off of ECO 2, run 022)
   :header-rows: 1

   * - 
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - cap of the link receivers and the vertex serializer
     - 6.80
     - 3.88
     - 2.67
   * - mean arrival of ``clk`` at our registers
     - 5.693
     - 3.245
     - 2.232
   * - gap timed at the link and vertex ports
     - 1.107
     - 0.635
     - 0.438
   * - mean arrival of ``axi_clk``
     - 5.667
     - 3.146
     - 2.106

Flat timing of ECO 2 (``make eco2-checks``, run 022) gives how far a neighbour's clock may stray outside its window before a port fails. A neighbour clocked later takes the time from our outputs' hold slack at ff and our inputs' setup slack at ss, and one clocked earlier from our outputs' setup slack and our inputs' hold slack. Hold at ff binds in every case. Flat timing takes the mean over the registers of both levels, which lies a little earlier than sign-off's mean over the top's own registers, so its window starts earlier and its gap to the cap is wider.

.. list-table:: Neighbour clock offset that the ports tolerate beyond the window, at the fast corner
   :header-rows: 1

   * - Ports
     - Window
     - Later than its end (ns)
     - Earlier than its start (ns)
     - Bound by
   * - links
     - mean arrival to cap
     - 0.315
     - 0.290
     - ``link*_ready`` hold, link inputs' hold
   * - vertex
     - mean arrival to cap
     - 0.242
     - 0.269
     - vertex outputs' hold, ``vertex_ready`` hold
   * - AXI4-Lite
     - mean arrival - 0.30 to cap + 0.32
     - 0.542
     - 0.091
     - AXI outputs' hold, AXI inputs' hold

A neighbour clocked more than these offsets outside its window misses hold at our ports. Release 1.0's constraints end the AXI master's window not at the cap + 0.32 ns but at our mean arrival of ``axi_clk`` plus the gap from the mean arrival of ``clk`` to the cap, plus 0.32 ns, so the AXI figures here come from flat timing of ECO 2 against the window's documented end (``make eco2-window-end``, run 026); against release 1.0's own constraints they read 0.562 ns of hold at ff and 0.736 ns of setup at ss. Measured from our mean arrival and the cap, the AXI master may be clocked 0.391 ns earlier or 0.862 ns later, more than the links allow at either end. The next limit of the AXI master on the late side is the AXI inputs' setup at ss, which keeps 0.918 ns beyond the window. The chip's tree must keep each neighbour within its window at every corner.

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

Partition ports in the four placements
--------------------------------------

The partition's ports are budgeted once for all four placements (plan, Partition port budgets). Flat timing of ECO 2 (``make eco2-checks``, run 022) measures each copy against those budgets, from the mean clock arrival at that copy's own registers. At ss it gives how much of the top's share of each group is left for setup, and at ff how far the earliest arrival stays after the clock edge, which must not be negative. Every group of every copy holds its budget. The thinnest figures are the histogram outputs of ``u_quadrant0`` and ``u_quadrant2`` at ss, farthest from the merge registers, and the data inputs' hold at ff (17 ps at ``u_quadrant3``).

.. list-table:: Budget left in each copy, setup at ss / hold at ff (ns)
   :header-rows: 1

   * - Group
     - Top's share (ns)
     - ``u_quadrant0``
     - ``u_quadrant1``
     - ``u_quadrant2``
     - ``u_quadrant3``
   * - memory data and valid, ``event_start``, ``seed_count``, ``hist_ready``, configuration (inputs)
     - 4.808
     - 2.439 / 0.091
     - 2.578 / 0.051
     - 2.835 / 0.046
     - 3.142 / 0.017
   * - memory reads and addresses, ``event_done`` (outputs)
     - 4.808
     - 2.844 / 0.166
     - 2.534 / 0.195
     - 2.085 / 0.159
     - 2.766 / 0.142
   * - ``hist_valid``, ``hist_last``, ``hist_data``
     - 7.3
     - 0.640 / 0.104
     - 1.488 / 0.089
     - 0.646 / 0.101
     - 1.474 / 0.089
   * - ``rst_n``
     - 3.0
     - 1.370 / 0.295
     - 1.369 / 0.296
     - 1.370 / 0.295
     - 1.369 / 0.296
   * - ``scan_in``
     - 6.5
     - 4.823 / 0.111
     - 4.657 / 0.151
     - 2.728 / 0.743
     - 1.440 / 0.859
   * - ``scan_out``
     - 6.5
     - 4.963 / 0.247
     - 4.846 / 0.289
     - 2.758 / 0.706
     - 2.581 / 0.929

The map and seed data inputs carry 24 bits that the memories always hold at zero, and ``hist_last`` of copies 1 to 3 is not read, so flat timing lists those pins as untimed.

Resets
------

Both resets are synchronous and active low. The core reset acts one edge late, since it is registered once in each region of the die. ``vertex_valid`` is low from the second edge that samples ``rst_n`` low. In ECO 1 each ``link*_ready`` is gated by the receivers' registered reset and is low from just after the first such edge, so the link receivers never take a word at an edge where their logic is in reset. A word taken at the first edge is lost with the event, like every word of an event that a core reset cuts. The frozen top's ``link*_ready`` fell only after the second edge, so a word could be taken at that edge and then dropped by the reset.

The AXI reset is not registered, and a transfer whose handshake falls on the first edge that samples ``axi_rst_n`` low is dropped without a response. The AXI master must therefore be reset together with the slave (interface note, AXI4-Lite slave).

A core reset clears the working configuration and any commit that the core has already taken, which is every commit accepted before the edge that first samples ``rst_n`` low. Software therefore commits again after a core reset. A ``COMMIT`` written during the reset is applied after it. One accepted at an ``axi_clk`` edge no later than the second ``clk`` edge after the one that first samples ``rst_n`` low waits, and is taken at the first ``clk`` edge at which the core logic is out of reset. One offered later in the reset is held until the core logic has left reset, and is then accepted. This is the behaviour of ECO 1, whose top is the one handed off (interface note, Configuration and commit).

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

Routing uses met1 to met5, and the power grid's met5 straps run across the whole die. The chip feeds the supply ports ``VDD`` and ``VSS`` (the PDK's ``vccd1`` and ``vssd1``) at the west and east ends of the met5 straps.

Scan
----

Scan chains 0 to 23 belong to the four partitions (chains 6 *q* to 6 *q* + 5 to ``u_quadrant``\ *q*), chain 24 holds the ``axi_clk`` flops, and chains 25 to 31 the top's other flops. Every chain holds at most 1,000 flops and shifts at 20 MHz with ``scan_en`` high.

Hand-off views
--------------

``make handoff`` builds the hand-off set of both levels from a clean checkout into ``build/handoff``. The partition is the signed-off ``vsf_quadrant``, and the top is the routed top of ECO 2. The corners are the PDK's ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V, -40 C), named slow, typical and fast in the file names.

.. list-table:: Hand-off files, in ``build/handoff/LEVEL/`` for LEVEL ``vsf_quadrant`` and ``vsf_top``
   :header-rows: 1

   * - File
     - Level
     - Corner
     - Mode
   * - ``LEVEL.gds``
     - both
     - 
     - 
   * - ``LEVEL.lef``
     - both
     - 
     - 
   * - ``LEVEL.v``
     - both
     - 
     - 
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - both
     - ss, tt, ff
     - ``func``
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - both
     - ss, tt, ff
     - 
   * - ``LEVEL_func_slow.sdc``, ``LEVEL_func_typical.sdc``, ``LEVEL_func_fast.sdc``
     - both
     - ss, tt, ff
     - ``func``
   * - ``LEVEL_shift_slow.sdc``, ``LEVEL_shift_typical.sdc``, ``LEVEL_shift_fast.sdc``
     - both
     - ss, tt, ff
     - ``shift``
   * - ``vsf_quadrant_pins.csv``
     - ``vsf_quadrant``
     - 
     - 

The partition's pin order is also written to doc/pin_order.rst. Each Liberty view is written in a session of its own, from the ``func`` constraints without ``set_driving_cell``, because the level above drives the pins with its own cells. The top's ``shift`` timing reads partition views written from the partition's ``func`` constraints, with ``scan_en`` held at 0. This holds because the views keep the arcs of the scan data pins, and the shift clock of 50 ns leaves ample setup.

The constraints are written out at each corner against the routed clock tree and that corner's wires, so the port budgets, the neighbours' gap and the AXI master's window appear as plain delays with a reference pin, and the files read without the tool that measured the tree. They are resolved against the hand-off parasitics, which carry the PDK's via resistances. Sign-off's extraction puts more capacitance on the clock nets, so it reads our clock about 0.09 ns later at ff, and the hand-off constraints' gap to the cap is that much wider (0.530 ns at ff against sign-off's 0.438 ns, run 016). ``make handoff-timing`` times every level, mode and corner on the hand-off netlist and parasitics twice, under the project's constraints and under the written hand-off constraints alone, and every figure must agree within 2 ps (run 017). In run 022 all twelve pairs agreed, and ECO 2's fast functional constraints leave 0.091 ns of worst hold at the top. The parasitics of both levels and the top's timing views come from an extraction with the PDK's via resistances. The partition's timing views come from the extraction that the frozen top was built with, which counts no via resistance, so for timing across the partition boundary its netlist and parasitics are the closer model. Our extraction and sign-off's differ on the partition's worst setup path by 0.195 ns, and the hand-off parasitics are the heavier on it (run 019). Each netlist keeps the antenna diodes, because the parasitics connect to their pins, and leaves out the fill, decap and tap cells, which the GDS keeps. ``make handoff`` fails when the parasitics name an instance that the netlist lacks. The memories' timing rests on their typical views only, so every figure that includes them is an estimate.

Metal fill and density
----------------------

The block carries no metal fill, and it leaves fill and the density of every layer to the chip. Its GDS holds only the drawn metal of the top, the four partitions and the twelve SRAMs, and no shape on the PDK's fill layers. The chip's fill must bring each of li1 and met1 to met5 within the PDK's density range in every window of 700 by 700 um, stepped by 70 um, and over the whole die. The range is 35% to 60% on li1 and met1 to met4, and 45% to 76% on met5 (the PDK's Magic density check). The PDK's KLayout density deck (rules ``li1.pd.1d`` to ``m5.pd.1d``) bounds the whole die at the same maxima.

We measured the routed top of ECO 2 with ``make metal-density``. It counts the drawing shapes of each layer in every cell once where they overlap, over the die's boundary of 2759.08 by 2437.12 um. Its 806 windows start at the lower left corner, and the last column and row are set against the far edges, so every window is whole. The block meets every maximum with a wide margin, and every window of every layer lies below the minimum. Fill must therefore add the most on met2 to met4, where the sparsest windows hold 2% to 5% metal.

.. list-table:: Metal density of the routed ECO 2 top without fill (``make metal-density``)
   :header-rows: 1

   * - Layer
     - Whole die (%)
     - Window minimum (%)
     - Window maximum (%)
     - PDK range (%)
     - Windows below minimum
     - Windows above maximum
   * - li1
     - 20.51
     - 11.08
     - 34.97
     - 35 to 60
     - 806 of 806
     - 0
   * - met1
     - 22.58
     - 17.54
     - 30.59
     - 35 to 60
     - 806 of 806
     - 0
   * - met2
     - 14.00
     - 2.97
     - 26.87
     - 35 to 60
     - 806 of 806
     - 0
   * - met3
     - 8.97
     - 4.56
     - 17.18
     - 35 to 60
     - 806 of 806
     - 0
   * - met4
     - 8.01
     - 2.38
     - 14.99
     - 35 to 60
     - 806 of 806
     - 0
   * - met5
     - 13.54
     - 11.20
     - 23.43
     - 45 to 76
     - 806 of 806
     - 0

The PDK's own density checks were not run on the block, and no fill was inserted to test that these ranges can be reached inside it.

Release 1.2 (revision B0)
-------------------------

Release 1.2 is revision B0: the partition ``vsf_quadrant_b0`` and the top ``vsf_top_b0``, with ECO 1's function, B0's AXI reset, the AXI master's window in the constraints and spare cells at both levels (plan, Revision B0). The top is release 1.1's routed top with the AXI reset ECO of run 026. The partition's outline, the die, the ports, the pins and the pin order are release 1.0's, so the sections above on clocks, resets, edges, pins, scan and the hand-off file set hold for it unchanged, with two exceptions. The AXI slave's handshake outputs fall just after the first ``axi_clk`` edge that samples ``axi_rst_n`` low, and a transfer handshaken at that edge is taken while the slave's logic is out of reset (doc/interface.rst, AXI4-Lite slave). The master is still reset with the slave and gets no response for it. B0's constraints end the AXI master's window at the cap + 0.32 ns at every corner, as this note gives it, where release 1.0's constraints end it at our mean arrival of ``axi_clk`` plus the gap from the mean arrival of ``clk`` to the cap, plus 0.32 ns. The figures that differ follow, from run 026. ``make b0-handoff`` builds B0's hand-off files into ``build/b0/handoff``, with the same names as release 1.0's, and ``make b0-spare-list`` writes the spare lists in doc/spares/ (group, instance, cell, origin and orientation of every spare cell).

.. list-table:: Neighbours' clock cap and our mean arrivals in release 1.2 (sign-off of ``vsf_top_b0``, run 026)
   :header-rows: 1

   * - 
     - ss (ns)
     - tt (ns)
     - ff (ns)
   * - cap of the link receivers and the vertex serializer
     - 6.80
     - 3.88
     - 2.67
   * - mean arrival of ``clk`` at our registers
     - 5.387
     - 3.032
     - 2.055
   * - gap timed at the link and vertex ports
     - 1.413
     - 0.848
     - 0.615
   * - mean arrival of ``axi_clk`` at our registers
     - 5.391
     - 3.002
     - 2.013
   * - gap timed at the AXI ports (cap less the mean arrival of ``axi_clk``)
     - 1.409
     - 0.878
     - 0.657

Release 1.1's constraints added the gap of ``clk`` at the AXI ports instead, which with these means ends the window 4 ps after the documented end at ss and 30 and 42 ps before it at tt and ff. Flat timing of B0 gives the margin that each group of ports keeps beyond its window: setup at ss against a neighbour clocked at the late end, and hold at ff against one clocked at the early end for inputs and at the late end for outputs. The AXI window ends at the cap + 0.32 ns. The link outputs' hold, 39 ps at ff, is the thinnest.

.. list-table:: Margin beyond the window in release 1.2 (ns, flat timing of run 026)
   :header-rows: 1

   * - Ports
     - Inputs' setup at ss
     - Outputs' setup at ss
     - Inputs' hold at ff
     - Outputs' hold at ff
   * - links
     - 0.119
     - 0.143
     - 0.130
     - 0.039
   * - vertex
     - 0.600
     - 1.762
     - 0.180
     - 0.073
   * - AXI4-Lite
     - 0.140
     - 1.757
     - 0.172
     - 0.398

.. list-table:: Partition budget left in each copy of release 1.2, setup at ss / hold at ff (ns, flat timing of run 026)
   :header-rows: 1

   * - Group
     - Top's share (ns)
     - ``u_quadrant0``
     - ``u_quadrant1``
     - ``u_quadrant2``
     - ``u_quadrant3``
   * - memory data and valid, ``event_start``, ``seed_count``, ``hist_ready``, configuration (inputs)
     - 4.808
     - 2.801 / 0.001
     - 2.881 / 0.024
     - 2.796 / 0.155
     - 2.865 / 0.194
   * - memory reads and addresses, ``event_done`` (outputs)
     - 4.808
     - 2.749 / 0.183
     - 2.597 / 0.160
     - 2.535 / 0.204
     - 2.530 / 0.270
   * - ``hist_valid``, ``hist_last``, ``hist_data``
     - 7.3
     - 0.146 / 0.086
     - 0.970 / 0.130
     - 0.140 / 0.087
     - 0.979 / 0.130
   * - ``rst_n``
     - 3.0
     - 1.711 / 0.237
     - 1.709 / 0.238
     - 1.710 / 0.237
     - 1.708 / 0.238
   * - ``scan_in``
     - 6.5
     - 4.604 / 0.069
     - 4.869 / 0.075
     - 2.662 / 0.666
     - 2.924 / 0.737
   * - ``scan_out``
     - 6.5
     - 4.715 / 0.264
     - 4.880 / 0.234
     - 2.947 / 0.744
     - 3.323 / 0.728

The west merge stage keeps 0.146 and 0.140 ns of its 7.3 ns share of the histogram outputs of ``u_quadrant0`` and ``u_quadrant2``, because a delay cell ahead of its clock gate clocks its registers about 0.19 ns later at ss (record 025). Before that step it took 66 and 72 ps more than its share, although the path kept 0.695 ns of slack through the partition's timing view, since the partition uses 1.2 ns of its 2.3 ns. The same cell takes the west histogram outputs' hold at ff from 0.168 to 0.086 ns. The seed inputs of ``u_quadrant0`` keep 1 ps of hold against their budget at ff, the thinnest figure in the table.

.. list-table:: Metal density of the routed B0 top without fill (``make b0-metal-density``)
   :header-rows: 1

   * - Layer
     - Whole die (%)
     - Window minimum (%)
     - Window maximum (%)
     - PDK range (%)
     - Windows below minimum
     - Windows above maximum
   * - li1
     - 20.58
     - 11.11
     - 35.19
     - 35 to 60
     - 798 of 806
     - 0
   * - met1
     - 22.63
     - 17.52
     - 30.86
     - 35 to 60
     - 806 of 806
     - 0
   * - met2
     - 13.95
     - 2.90
     - 27.01
     - 35 to 60
     - 806 of 806
     - 0
   * - met3
     - 8.30
     - 4.50
     - 14.90
     - 35 to 60
     - 806 of 806
     - 0
   * - met4
     - 7.65
     - 2.32
     - 13.84
     - 35 to 60
     - 806 of 806
     - 0
   * - met5
     - 13.44
     - 11.20
     - 23.48
     - 45 to 76
     - 806 of 806
     - 0

A metal-only fix on release 1.2 uses the spare groups of the spare lists and changes only metal and via layers. Its trial (record 023) routed the changed nets on met1 to met3 with every other wire held, and left the base layers and the layers above met3 as they were.
