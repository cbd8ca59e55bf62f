Pittsboro-VSF plan
==================

Pittsboro-VSF finds vertex seeds for one barrel sector. Clusters of three pixel layers arrive on three 32-bit links. The top level ``vsf_top`` sorts each event into four phi quadrants held in twelve SRAMs, four copies of the hardened partition ``vsf_quadrant`` form triplets and fill a 64-bin beamline-z histogram each, and the top merges the four histograms and sends the four highest peaks. The PDK is sky130A with the sky130hd cells, and the core clock is 104 MHz at the slow corner (ss, 1.60 V, 100 C), with hold also checked at the fast corner. Ports, registers and the arithmetic are specified in the interface note (doc/interface.rst).

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Name
     - Kind
     - Notes
   * - ``vsf_top``
     - top level
     - link receivers, ingest, 12 map controllers, 12 SRAMs, 4 quadrant sequencers, merge, AXI4-Lite registers, 4 partitions
   * - ``vsf_quadrant``
     - partition
     - ``u_quadrant0`` to ``u_quadrant3``, one per phi quadrant, placed R0, MY, MX and R180
   * - ``clk``
     - clock
     - core, 9.615 ns
   * - ``axi_clk``
     - clock
     - AXI4-Lite, 19.23 ns, from the root of ``clk``, rising on every second rising edge of ``clk``
   * - ``func``
     - mode
     - functional, ``scan_en`` = 0
   * - ``shift``
     - mode
     - scan shift, both clocks at 50 ns, ``scan_en`` = 1

The two clocks are synchronous and are timed together, and there is no synchronizer in the design. ``axi_clk`` clocks only the AXI4-Lite slave and the shadow registers. Since ECO 1 the commit crosses into the core domain as a request that the AXI side holds until the core domain has taken it, in place of the frozen RTL's strobe one ``axi_clk`` cycle long. An AXI reset clears a waiting request, so an AXI reset can never produce a commit.

Data flow
---------

Each link has a receiver with a two-word buffer and the framing check. The ingest aligns the three links on the event number and sends one write stream per layer toward the map controllers, closed by an end-of-event token. The streams run from the west edge to the far column of memories (about 2.3 mm) through register stages, since they carry no latency requirement.

The streams carry only what the memories keep: valid, the end-of-event token, ``z`` and ``phi``, 26 wires each. Each map controller derives the quadrant and bin from the word, and every memory stores the word with 0 in bits [31:24]. Since a token never travels in the same cycle as a cluster, the layer-2 token's word carries the event number to the merge. The configuration reaches quadrants 0 and 1 directly from the registers beside them, and quadrants 2 and 3 down the west and east sides in four 17-bit parts. The ingest opens an event only once both have the set. Status counts are summed in each region before they travel to the registers, over two register stages.

A map controller sits beside its macro. It keeps the fill counts of both halves, writes the fill half on port 0 and serves the partition's reads from the read half on port 1. A quadrant sequencer per quadrant collects the three tokens of an event and the partition's ``event_done``, then starts the partition and switches the quadrant's three read halves together. The ingest opens the next event only after every partition has started the last one closed, which releases the half that the new event fills and keeps one configuration per event in all four quadrants.

Inside a partition, ``window`` reads the seeds of the event in order and computes two 2 by 2 bin windows per seed, on layers 1 and 2, then reads the 16 candidates of each window into a double-buffered candidate store. The 64 work units of a seed are dealt in turn to the ``ENGINES`` triplet engines, each with four compare lanes. Accepted triplets update ``histogram``, which is streamed to the merge at the end of the event. ``quadrant_control`` holds the event sequence and the configuration sampled at the event's start.

The merge's west stage sums quadrants 0 and 2 and sends one 17-bit lane a cycle across the die to the east stage, which adds quadrants 1 and 3 and ranks the bins in rising order into a sorted list of four. The merge needs about 70 cycles an event, against some 2,900 for a full event, so it never limits throughput.

Resets
~~~~~~

``rst_n`` is registered once in each region of the die (west, north, south, east and the cluster centre), and every unit takes the register of its region. No reset path then crosses the die and a unit in one cycle, and the logic sees the reset one edge late. The partitions' ``rst_n`` comes from the register at the cluster centre. ``axi_rst_n`` stays local to the AXI registers in the north gap. In revision B0 it is registered once there too, the slave's logic is reset from that register, and the register gates the AXI ready and valid outputs, so that no AXI transfer is accepted at an edge at which the slave's logic is in reset (Revision B0, below).

Seed interval
~~~~~~~~~~~~~

A full window is 16 by 16 candidates, or 64 work units. With units dealt in turn, ``ENGINES`` engines take 64 / ``ENGINES`` cycles, rounded up, which is 22 cycles at three engines. The windows of the next seed are read meanwhile in 16 cycles plus the read latency of 4 cycles, which is 20 cycles, so the engines set the interval at one seed every 22 cycles. Dealing whole layer-1 candidates would cost 24 cycles at three engines, because 16 candidates do not divide by three.

Read pipeline
~~~~~~~~~~~~~

A read crosses four edges, which is the requirement's bound:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - n
     - partition address register
     - partition, at its port
   * - n+1
     - map controller address register
     - at the macro's port-0 corner, where seven of the ``addr1`` pins lie
   * - n+2
     - macro's input latch
     - macro
   * - n+3
     - capture register
     - beside ``dout1``
   * - n+4
     - partition input register
     - partition, at its port

Read data leaves the macro 0.4 to 0.55 ns after the falling edge in its typical view. With the 10% derate that the typical-only view carries, data is at ``dout1`` about 5.4 ns after the rising edge, which leaves about 3.8 ns for the wire to the capture register and its setup after 0.3 ns of uncertainty. The capture register must therefore sit within about 50 um of the ``dout1`` pins, and nothing may lie between them.

Floorplan
---------

The four partitions form a 2 by 2 cluster in the middle of the die with plain channels of 40 um between them. Quadrant 0 is at the north-west and placed R0, quadrant 1 at the north-east mirrored about the vertical axis (MY), quadrant 2 at the south-west mirrored about the horizontal axis (MX), and quadrant 3 at the south-east rotated by 180 degrees. Every partition therefore turns its frame north and west edges, which hold the memory ports, outward toward its memories, and its south-east corner, which holds ``clk``, ``rst_n`` and ``scan_en``, to the centre of the cluster.

The twelve memories form a ring around the cluster with 60 um channels. The north row holds the layer-1 map of quadrant 0, the seed lists of quadrants 0 and 1 and the layer-1 map of quadrant 1. The south row mirrors it for quadrants 2 and 3. The west column holds the layer-2 maps of quadrants 0 and 2 with the ingest between them at the link pins, and the east column the layer-2 maps of quadrants 1 and 3 with the east merge stage and the vertex port. Macros are only flipped, never turned, so that their met4 supply bars stay vertical under the met5 straps, and each is flipped so that ``dout1`` faces the channel toward its partition. The AXI4-Lite, clock, reset and scan pins lie on the north edge in the gap between the two seed lists, with the AXI registers below them.

Sizes
~~~~~

A partition is sized for 60% utilization of its netlist with scan flops mapped, since scan flops, taps, the clock tree and repair add about ten points later. We took 68% as the final utilization that routes on met1 to met4. The routed partition came out at 74.3% with taps and routed without a DRC violation (run 008), so the router's result, not a utilization bound, judges routability after placement. The plan's estimate of 19,000 to 20,000 cells gives a partition of about 580 by 665 um. The die then follows from the macro sizes (683.1 by 416.54 um for a 512x32 and 479.78 by 397.5 um for a 256x32):

- The width is two memory columns of 683.1 um, two 60 um ring channels, the cluster (2 x 580 + 40 um) and two 20 um edges, about 2,730 um.
- The height is two memory rows of 416.54 um, two 30 um edge channels, two 60 um ring channels and the cluster (2 x 665 + 40 um), about 2,390 um.
- The area is about 6.5 mm2 and the aspect ratio 1.14, within the specification's 7.0 mm2 and 1.2:1.

The outline is fixed at RTL freeze from the measured partition size.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit b4b2156. The partition is sized from its scan-mapped netlist at 60%, so its outline follows synthesis, and the histogram output budget of commit 3f5549d moved it from 599.84 by 688.16 um to 596.16 by 685.44 um. With it the die is 2,759.08 by 2,437.12 um, which is 6.724 mm2 with an aspect ratio of 1.132. The ring channels came out at 60.26 um (west and east), 62.06 um (south) and 63.78 um (north, where the macros' top edges keep to the router's grid), and the plain channels at 39.56 um across and 39.44 um up. This outline is the frozen one. A later change to the design is made as an ECO on the frozen design's database, with any RTL or testbench change as a patch in eco/ that make applies to a copy in build/eco.

ECO 1
~~~~~

The AXI slave's ready outputs are registers set one AXI cycle ahead of the handshake, so the frozen RTL still accepted a ``COMMIT`` at an ``axi_clk`` edge no later than the second ``clk`` edge after the one that first samples ``rst_n`` low, and the core logic, already in reset, lost it. In ECO 1 the commit strobe becomes a request that waits in the AXI domain until the core takes it, every later write is held meanwhile, and ``STATUS.commit_pending`` shows the waiting request (eco/1_commit_hand_over.patch, with the testbench cases in eco/2_commit_hand_over_bench.patch). Four gates carry it: an AND and an OR ahead of the request register, an AND at the D pin of the write-ready register, and an OR on the STATUS read. The script flow/eco_commit.tcl finds their places by query on the frozen top's database after global routing, since on the routed database the router could not reconnect the changed nets in the crowded north channel. The variant ``eco1`` of the top's flow then routes the whole top again with its own detailed routing stage. ECO 1 also gates each ``link*_ready`` with the receivers' registered reset (eco/3_link_ready_in_reset.patch, with the bench monitor in eco/4_link_ready_in_reset_bench.patch), because the ready register could still be set at the edge where the receivers' reset clears their buffers (review case R7). The same script puts an and2 after each ready driver and a buffer beside the west reset register to drive the three, so the ECO adds eight cells in all. Partitions, memories, pins, outline and clock tree are unchanged, and sign-off holds them with its frozen check (signoff/vsf_top_eco1.toml). ECO 1's routed top was handed off until ECO 2 (run 010).

ECO 2
~~~~~

The AXI4-Lite master is far from the block, and the chip's tree can hold it no closer to our clock than the link receivers and the vertex serializer. ECO 2 therefore gives it their window. Flat timing of ECO 1 at ff lets the link neighbours be clocked 0.290 ns before our mean arrival and 0.314 ns after the cap (runs 016 and 018), and the master's window is those figures rounded up to 10 ps, from 0.30 ns before our mean arrival of ``axi_clk`` to 0.32 ns after the cap of ``clk``. The AXI inputs are timed for setup and the outputs for hold against a master at the late end, and the inputs for hold and the outputs for setup against one at the mean arrival minus 0.30 ns (constraints/vsf_top_axi_window.sdc, read after each mode's constraints). That file sets every AXI delay against our mean arrival of ``axi_clk`` but adds the gap from the mean arrival of ``clk`` to the cap, so it times the late end at that gap plus 0.32 ns after the mean arrival of ``axi_clk``: 26, 99 and 126 ps before the cap plus 0.32 ns at ss, tt and ff with release 1.0's means. Revision B0 ends the window at the cap plus 0.32 ns (Revision B0, below). The flow repairs against 0.08 ns more at each end, about the difference between its extraction's clock arrival and sign-off's at ff.

ECO 1's routed top missed that window by 0.277 ns of hold at the AXI inputs and 0.568 ns at the outputs. The script flow/eco_axi_hold.tcl repairs hold on ECO 1's routed database with the AXI output buffers held, places the new and resized cells with every other cell locked, and routes only the nets that they touch. It adds 208 delay cells and resizes 42 cells. Some of the delay cells went onto 18 vertex outputs, which met hold before the stage, and they widen those outputs' hold margin to the serializer. The frozen check of signoff/vsf_top_eco2.toml holds ports, pins, pin order, outline, clock tree and placement to ECO 1's, apart from the resized and moved cells that it lists. The routed top of ECO 2 is the one handed off (run 020).

Revision B0
~~~~~~~~~~~

Release 1.0 has no spare cells, so a logic fix after tape-out would need every mask again. Revision B0 is the next base-layer revision. It builds ECO 1's function from its sources (review cases R6 and R7), reads the AXI master's window of ECO 2 in its constraints from the first run, and adds spare cells at both levels, so that a later fix can be made in metal and vias alone. It keeps release 1.0's partition outline (596.16 by 685.44 um), die, ports, pins and pin order, so the chip's floorplan and the partition's abstract stay as they are. Placement and clock tree are new. B0 has its own flow configurations (flow/vsf_quadrant_b0, flow/vsf_top_b0), hook scripts and constraint lists, and ``make b0-TARGET`` runs release 1.0's stages and checks on B0's folders, scripts and stamps. No input of a release 1.0 stage changes.

Each group of spares holds the cells below:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``inv_2``
     - 2
     - inversions, or an inverter pair as a delay or a buffer
   * - ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``
     - 1 each
     - gating, enables and resets
   * - ``xor2_1``
     - 1
     - parity and compare bits
   * - ``mux2_1``
     - 1
     - a select, or the hold path of a register with enable
   * - ``buf_4``
     - 1
     - a long or heavily loaded net
   * - ``sdfxtp_1``
     - 2
     - registers
   * - ``conb_1``
     - 1
     - ties the group's inputs low

The design's resets are synchronous, so its flops are ``sdfxtp`` and, with an enable, ``sedfxtp``. A spare register with reset is an ``sdfxtp_1`` with the group's AND gate at its D input, and one with an enable takes the group's mux, as synthesis builds them. A second ``sdfxtp_1`` costs 26.3 um2 against 36.3 um2 for a ``sedfxtp_1``, and the top can afford only the smaller group, whose 12 cells take 111.4 um2 (see below).

- Every functional input is tied low through the group's own ``conb_1``, and every gate output is left open. Gates and ties are ``dont_touch``, but not the tie nets, where the router may add diodes.
- The flops are scan flops and stay free for the tree builder. Each is clocked from the root of the clock domain that serves most flops around the group, takes ``scan_en``, and joins that domain's chains, because the groups go in before the chains are stitched, in the same placement step (flow/spares.tcl, called with the stitch script).
- Groups are seated by a greedy cover of the placed cells. The next seat is the point among placed cells that serves the most cells not yet served within the cover radius, and the group's cells stand in rows around it.
- In the partition the groups go in straight after global placement, with a radius of 80 um. Buffers, inverters and ties stay out of the cover there, because global placement strews synthesis buffers along long nets and the repair after it removes them. This gives 42 groups, 1.9% of the standard-cell area at insertion and 1.6% routed, with every cell within 119 um of a group. A radius of 150 um would need only 15 groups, but closer groups keep a metal-only fix's wires short and the share above 1.5%.
- The top's own logic lies along the channels and the ring (ingest in the west, merge in the east, the AXI registers in the north), so the top's groups go in after detailed placement, where the repair buffers stand where they stay, and the cover takes every cell. With a radius of 140 um it takes 70 groups. Legalising moves some groups off their seats, so the cover is judged again from the legal groups and more groups go where cells lost theirs (4 at the released top, 74 in all, 2.9% at insertion and 2.6% routed). The chains are stitched after them, and the scan inputs, which the placement repair had buffered before the chains existed, get their buffers there.
- The 150 um reach leaves 10 um for cells that later stages add beside the logic. A cover of the whole free area of the top, which would hold for any later cell, needs about 146 groups, and the macros' pins in the cover 121, both above the 3% ceiling.
- The spare list of each level (doc/spares/) is a hand-off view made from the routed DEF by flow/spare_list.py. flow/spare_check.py checks that every spare input is tied, every spare output is unloaded apart from a flop's scan connections, every group is complete, every standard cell lies within 150 um of a group's centre and the spares take 1.5% to 3% of the standard-cell area.

B0's partition repairs setup to a margin of 0.15 ns in the flow, against 0.05 ns in release 1.0, because the project's own extraction reads the partition's paths about 0.2 ns slower than sign-off does (run 019) and B0 keeps at least 0.10 ns there in flat timing. The setup repair gets 6% of the core above the tree's utilization and the hold repair 2% above that, since at 3% the setup repair took its whole room and the hold repair could insert nothing.

Release 1.0's top tree was built under the tree builder's fallback to 1.6 times its slew and load limits and never rebuilt. Leaf clusters of 150 um cannot keep the builder's own slew aim of 162.8 ps at the registers, which it takes from the library, and it then relaxes the whole tree. With 100 um clusters release 1.0's placement gets its tree without the fallback, and the same insertion of 3.27 to 5.50 ns, so the fallback did not make that tree long (run 023). B0 keeps the 150 um clusters and gives the builder an aim of 0.25 ns at ss, which keeps the registers' clock slew under 0.15 ns at tt. Its tree reaches the registers 1.4 to 2.4 ns sooner than release 1.0's.

The link and vertex budgets follow the tree, but the neighbours and the AXI master may be clocked up to the 6.8 ns cap, so an earlier mean arrival of ``clk`` takes the same amount off the AXI inputs' setup and adds hold delay at the link and vertex ports (review case B2). Without more, the AXI inputs missed setup by 0.309 ns at ss. Delay cells under the ``clk`` port therefore bring the flow's mean arrival to release 1.0's 5.69 ns at ss (flow/b0_top_cts.tcl), and the constraints are read again before repair. Trunk inverters of the largest size that drive several loads over more than 1 mm get a copy of themselves for each far load, because branches that the builder runs across the partition cluster reached 0.54 ns of slew at ss. After the antenna repair of global routing the slew is repaired again 20% under the limit, and hold after it.

The partition's timing view gives each histogram output as the copy delivers it, about 1.1 ns inside the partition's 2.3 ns share, so the flow sees slack on the merge paths that the port budget does not grant the top. The tree reaches the west merge's clock gate early, and with those registers clocked 0.43 ns before the partitions' flops the west merge stage took 66 and 72 ps more than its 7.3 ns share in flat timing (run 023). After the routed repair rounds, a step on the extracted layout (flow/b0_top_route.tcl) measures each histogram output's use of the top's share, counting the copy's registers midway between the slow view's earliest and latest clock tree paths, and puts delay cells ahead of each clock gate whose registers use more than 7.15 ns, until they use no more. The aim leaves room for flat timing, which read the share 37 ps fuller than this extraction. The capture registers' own outputs keep more than 4.7 ns of setup, and the step stops with an error if their hold at ff falls under 0.05 ns. Only the new cells move, and only the clock nets that they split are routed again, so the rest of the routed top is that of run 023. On B0 one ``clkbuf_4`` ahead of the west gate took the share from 7.331 to 7.137 ns by this count (run 025).

Moving the budgets into the tree stage instead failed in all eight runs that tried it (run 025). Each change there places and repairs the whole top again, and the same stage gave histogram shares from 7.01 to 7.50 ns, with other misses in between (a partition input's route, setup at a link output, slew at a partition output), because the flow's placement estimate of these paths came out up to 1.6 ns short of the routed one.

Release 1.2 mends two faults of release 1.1 by an ECO on its routed top (review cases B5 and B6). B0's RTL is ECO 1's with a patch of its own (eco/5_axi_ready_in_reset.patch, with the bench case in eco/6_axi_ready_in_reset_bench.patch), applied to a copy in build/b0. It registers ``axi_rst_n`` once beside the AXI registers, resets the slave's logic from that register, one edge after the port as the core logic sees ``rst_n``, and gates every AXI ready and valid output with it. The outputs then fall just after the first edge that samples ``axi_rst_n`` low, and a transfer handshaken at that edge is taken while the slave's logic is out of reset. The gates' paths start at a register, so they leave the outputs most of their 8.6 ns. The stage flow/b0_axi_reset_eco.tcl makes that change on release 1.1's routed database: a scan flop on the net after ``axi_rst_n``'s input buffers takes every other load of that net, an ``and2`` with the flop's output follows each of the four handshake registers (``write_ready``, ``write_response``, ``read_ready``, ``read_response``) and takes every load but the register's scan successor, and the flop joins the ``axi_clk`` chain. The registers' own next states read the gated values too, but they are reset whenever a gate is closed, so the logic is that of the RTL, which the equivalence check confirms. New cells are placed with every other cell locked, a delay cell keeps hold at the flop's D pin, and only the nets that the change touches are routed again. B0's window constraints (constraints/vsf_top_b0_axi_window.sdc) take the gap to the cap from our mean arrival of ``axi_clk``, the reference of every AXI delay, so that the late end is the cap plus 0.32 ns at every corner, in the ECO stage, sign-off, flat timing and the hand-off constraints. The base layout is release 1.1's, built from its own stage inputs with release 1.0's window file, so that it stays release 1.1's layout. Early sign-off runs in CI on B0's placed DEFs with B0's configurations. A new top from B0's netlist was tried first and not kept (run 026): its placement took the west merge stage 0.35 ns further over its histogram share, and the delay cells that closed the share broke that share's hold budget at ff.

Channels
~~~~~~~~

The sky130hd routing pitches are 0.46 um on met2 (vertical), 0.68 um on met3 (horizontal), 0.92 um on met4 (vertical) and 3.4 um on met5 (horizontal). A 40 um vertical channel therefore has 86 met2 and 43 met4 tracks, and about 120 of them are usable after the met4 straps. The vertical centre channel carries only ``clk``, ``rst_n`` and ``scan_en``, and the configuration and scan chains of quadrants 2 and 3 go around the ring. A 60 um ring channel has 88 met3 tracks along it and 130 met2 tracks across.

Each partition exchanges 125 signals with its three memories (41 with the seed list and 42 with each map), 68 configuration bits, 10 event signals, 67 histogram signals, 12 scan data signals and 3 clock, reset and scan-enable signals, 285 in all. Its north edge (about 580 um) holds the seed list, layer-1 map, event, configuration and scan pins, 173 in all, at one pin in three met2 tracks at most.

Clock tree
----------

The clock enters at the north centre and runs down the vertical centre channel to a tap in the middle of the cluster, where the four partition clock pins lie within a few tens of microns. The budget at the slow corner is 2.5 ns from ``clk`` to a partition pin and 2.3 ns inside a partition, 4.8 ns in all. We count it in stages of the slow Liberty: about 0.28 ns for a clock buffer driving its fan-out (``clkbuf_8`` into 30 fF), 0.4 ns for a clock gate, and 0.8 ns for each millimetre of clock wire repeated by ``clkbuf_16`` every 300 um.

- Inside a partition, about 4,800 flops at ten a leaf buffer need some 480 leaf buffers, and a fan-out of five above them needs four more levels. Five buffer levels and the clock gate take 1.8 ns, and the trunk from the pin at the south-east corner to the middle of the partition, about 640 um, takes 0.5 ns.
- From ``clk`` to a partition pin, the input and root buffers and the tap at the cluster centre are about four stages (1.1 ns), and the 1.2 mm down the vertical centre channel take 1.0 ns. The remaining 0.4 ns balance the four pins against the root's other branches.

The top's own sinks (map controllers, macros, ingest, merge) are balanced to the partitions' flops at the same 4.8 ns, not to their pins. Against the requirement's 6.8 ns cap this leaves 2 ns in reserve for what a stage count does not show: the spread of arrivals about the mean, the 5% derate (0.24 ns on 4.8 ns) and a deeper tree after repair on the final placement. Skew toward the neighbours is not taken from it, since the ports are timed against the neighbours' own window (below). The routed top came out later than this budget. In the layout handed off, which run 016 built and signed off, the clock reaches the partition pins at 3.53 ns, the flops of both levels at a mean of 5.5 ns and its latest sink at 6.14 ns, which leaves 0.66 ns under the cap. The tree builder put six more inverter levels into the tree on the final placement than on the one before it (run 009), and our extraction counts the PDK's via resistances since run 016, which added 0.25 ns to the latest sink.

The port budgets count from the mean clock arrival at our registers. The link receivers and the vertex serializer, on our root, are built to the 6.8 ns insertion cap, so their registers may be clocked anywhere from that mean arrival up to the cap. The link and vertex inputs' setup and the outputs' hold are timed against a neighbour at the cap, which adds the gap to the cap (1.10 ns at ss, 0.44 ns at ff in run 013) to those budgets, and the inputs' hold and the outputs' setup against one at the mean. The cap at tt and ff scales by our own tree's ratio to ss (3.88 and 2.67 ns). Up to ECO 1 the AXI master, far from the block, was taken to be clocked at our mean arrival. From ECO 2 it may be clocked from 0.30 ns before our mean arrival to 0.32 ns after the cap (ECO 2, above). These windows are requirements on the integration (doc/integration.rst).

Power
-----

The top's grid has met5 straps (horizontal) across the whole die and met4 straps (vertical) over the top's own cell areas only, since the macros and the partitions own met4. The met5 straps cross each macro's vertical met4 supply bars and each partition's met4 straps. The chip feeds the grid at the west and east ends of the met5 straps. A partition has its own met1 rails and met4 straps, with its supply pins on met4.

The requirement's 3% static drop is shared out as 2% for the top, from the feed points to every partition pin, macro and cell, and 1% inside a partition, because the two drops add. Each macro's computed power is increased by the requirement's 5 mW (512x32) or 3 mW (256x32), which leaves margin.

The split follows from where the current flows. We estimate both drops at 1.80 V, the corner of the drop check, with the workload's power in run 010, 229.6 mW in all (114 mW for the twelve macros with the added figures, 22.8 mW for each partition and 24 mW for the top's own cells), or 128 mA.

- At the top, each net has 87 met5 straps of 1.6 by 2,759 um, which at 0.0285 ohm/sq is 49 ohm each, and each strap carries about 1.5 mA. Fed at both ends, a strap drops I R / 8 = 9 mV (0.5%) with its current spread along it, and I R / 4 = 18 mV (1.0%) with all of it drawn in the middle, where the cluster sits.
- In a partition, a met1 rail between two met4 straps 55.2 um apart has 14 ohm (0.48 um wide at 0.125 ohm/sq) and carries about 5 uA, and a met5 strap crosses each met4 strap every 27.2 um. The drop inside a partition is therefore well under 1 mV, or 0.06% of the rail.

The top's drop is the larger by far and grows as the load gathers at the centre, so the top takes twice its worst estimate, for the vias and the top's met4 that the estimate leaves out, and a partition keeps the remaining 1%. The partition's drop is taken from its real feed points, the 250 VPWR and 275 VGND vias where the top's met5 straps cross its met4 straps, which ``make quadrant-power-sources`` reads from the routed top. On the layout of run 014 sign-off measured 0.470% at the top and 0.021% in a partition. The workload run that sets these currents fills quadrant 0 alone. Sign-off counts each partition at the power of its own busy run and each macro at its stated figure, so only the top's own cells for quadrants 1 to 3 run near idle there. All of the top's own cells draw 24 mW of the 229.8 mW.

Scan
----

Every flop is scanned. Chains hold at most 1,000 flops, never mix clock domains, and are stitched by location after the first global placement. A partition has six chains and the top eight of its own, and the top brings the 24 partition chains to its ports beside its own. Clock gates use the sdlclkp cell with its test enable on ``scan_en``, and every gate opens while its domain's reset is asserted, so that a synchronous reset reaches gated registers.

Partition port budgets
----------------------

Every signal that crosses a partition's edge runs from a register on one side to a register on the other, so each crossing is split between the partition and the top. The memory ring is symmetric about both axes, so the longest route from a partition pin to a memory pin, about 700 um, is the same in all four placements (R0, MY, MX and R180), and one set of budgets serves all four. A flop's clock-to-output at the slow corner (0.68 ns) with 700 um of repeated wire reaches the next D pin in 1.91 ns, with 0.14 ns of setup.

.. list-table::
   :header-rows: 1

   * - Port group
     - Outside the partition (ns)
     - Inside the partition (ns)
     - Reasoning
   * - memory reads, event, configuration, ``hist_ready``
     - 4.81 (inputs and outputs)
     - 4.51
     - An input comes from the capture register at ``dout1`` or a top register over up to 700 um (1.9 ns), plus 0.3 ns of port skew. An output goes to the address register at the macro's port-0 corner (about 1.7 ns). The partition's own register and its route to the pin take 1.2 to 1.6 ns. Both sides keep about 2.6 ns of margin.
   * - ``hist_valid``, ``hist_last``, ``hist_data``
     - 7.3
     - 2.0
     - These outputs leave the partition straight from a register, which with the port buffer takes about 1.4 ns. The top's first merge stage adds two quadrants' counts in the cycle it captures them. Its registers sit beside the cluster at the height of the plain channel between its two quadrants, at most 0.33 mm from a histogram pin to the register that captures its sum in the routed top, and flat timing measured up to 6.9 ns on that side (run 008).
   * - ``rst_n``
     - 3.0
     - 6.3
     - The top's reset register sits at the cluster centre (about 1.1 ns and skew). The partition's reset tree to about 4,800 flops and its clock gates needs about 2.5 ns.
   * - ``scan_in``, ``scan_out`` in ``func``
     - 6.5
     - 2.8
     - About 2.9 mm around the ring to quadrants 2 and 3, at about 5.1 ns.
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 30
     - 19.7
     - The top's 20 ns port budget plus the same route.

``hist_ready`` is used inside the partition in the cycle it arrives (see the interface note), so its inside share holds about 2.9 ns of logic. Configuration for quadrants 2 and 3 holds only if the last register of its ring transport lies within about 700 um of the partition's pins.
