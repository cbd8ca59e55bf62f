Pittsboro-VSF interface
=======================

Pittsboro-VSF takes the clusters of one barrel sector on three 32-bit links, one link per pixel layer, and sends the four most likely beamline z positions of each event on a 32-bit vertex output.

All times are in cycles of ``clk`` unless stated. Every input is sampled and every output changes on the rising edge of its clock, except that ``scan_en`` gates ``link*_ready``, ``vertex_valid`` and the AXI ready and valid outputs without a register, so they fall in the cycle in which it rises. Both resets are synchronous and active low.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - core clock, 9.615 ns (104 MHz)
   * - ``axi_clk``
     - in
     - AXI4-Lite clock, 19.23 ns, from the root of ``clk``. Each rising edge of ``axi_clk`` coincides with a rising edge of ``clk``.
   * - ``rst_n``
     - in
     - core reset, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - AXI reset, synchronous to ``axi_clk``
   * - ``scan_en``
     - in
     - scan shift enable, low in functional mode

The two clocks are synchronous, so signals pass between them without synchronizers and are timed as ordinary paths. Each reset acts alone:

- A core reset (``rst_n`` low) clears the link receivers, the ingest, the map controllers, the partitions, the merge, the status counters and the working configuration, which takes the reset values of the Registers table. ``link*_ready`` and ``vertex_valid`` are low from the edges given below. A vertex packet in flight is cut short, and the next word with ``vertex_bop`` always opens a new packet. The contents of the memories are not cleared, but every fill count is.
- An AXI reset (``axi_rst_n`` low) returns the shadow registers to their defaults and idles the AXI handshakes, at the edges given in `AXI4-Lite slave`_. Event processing goes on with the working configuration, and a commit already written (see `Configuration and commit`_) is still applied.

The core reset reaches the logic through one register stage in each region of the die, so the logic is reset one edge late, at every ``clk`` edge from the second at which ``rst_n`` is sampled low up to the first at which it is sampled high again. Each ``link*_ready`` is also gated by the link receivers' registered reset, so it is low from just after the first edge that samples ``rst_n`` low, and no link takes a word at an edge where the core logic is in reset. A word taken at that first edge is taken while the receivers are still out of reset, and the reset then clears it with the rest of the event. ``vertex_valid`` is low from just after the second edge. ``link*_ready`` rises just after the second edge at which ``rst_n`` is sampled high, and ``vertex_valid`` no earlier. The link gating is the behaviour of ECO 1. In the frozen top ``link*_ready`` fell only after the second edge, so a word handshaken there was taken and then dropped by the receivers' reset. ``STATUS.core_reset``, the counters and the commit rule below follow the reset as the logic sees it. A reset is asserted for at least two cycles of its own clock. The first cycle after a reset ends is an ordinary cycle. An input offered then is treated like any other, and a port accepts it as soon as its ready output is high.

Links
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``linkN_valid``
     - in
     - 1
     - a word is offered (N = 0, 1, 2 is the pixel layer)
   * - ``linkN_ready``
     - out
     - 1
     - the word is taken in this cycle if ``linkN_valid`` is high
   * - ``linkN_data``
     - in
     - 32
     - header or cluster word
   * - ``linkN_bop``
     - in
     - 1
     - first word of a packet (the header)
   * - ``linkN_eop``
     - in
     - 1
     - last word of a packet

A word is transferred in a cycle where valid and ready are both high. The framing is that of the SoCIN link described in *An Introduction to Networks-on-Chip* (section on the SoCIN link). Each packet starts with a header word marked by ``bop`` and ends with a word marked by ``eop``, and a packet of one word carries both. Each link carries exactly one packet per event, in event order.

.. list-table:: Link words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - header
     - [15:0]
     - event number, counted modulo 65536
   * - header
     - [31:16]
     - ignored
   * - cluster
     - [11:0]
     - ``z``, unsigned, 256 units to a z cell
   * - cluster
     - [23:12]
     - ``phi``, unsigned, with the quadrant in bits [23:22] and the phi cell inside it in bits [21:20]
   * - cluster
     - [31:24]
     - ``charge``, unsigned

``ready`` is low through a core reset, as given in `Clocks and resets`_, and while ``scan_en`` is high. Otherwise a link's receiver holds ``ready`` low only when its two-word buffer is full, which happens while the ingest waits to open an event (see `Event flow`_).

Framing errors
~~~~~~~~~~~~~~

Each receiver is either inside a packet or outside one, and leaves a reset outside one.

- Outside a packet, a word without ``bop`` is dropped and counted as a framing error. A word with ``bop`` opens a packet (or is a whole packet if it also has ``eop``).
- Inside a packet, a word with ``bop`` is a framing error. The packet in progress is cut short, the error is counted, and the word opens the next packet. The receiver passes an end marker with an error flag to the ingest ahead of the new header, so the ingest always sees one end per packet.

The clusters of a cut-short packet are kept, and its event closes as usual once the other two links end theirs.

Vertex output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``vertex_valid``
     - out
     - 1
     - a word is offered
   * - ``vertex_ready``
     - in
     - 1
     - the word is taken in this cycle if ``vertex_valid`` is high
   * - ``vertex_data``
     - out
     - 32
     - header or peak word
   * - ``vertex_bop``
     - out
     - 1
     - header
   * - ``vertex_eop``
     - out
     - 1
     - last peak word

Every event gives one vertex packet of five words, in event order. The header carries the event number in bits [15:0] (other bits 0), and four peak words follow, highest count first, the last with ``eop``. A peak word holds the merged count in bits [17:0] and the histogram bin in bits [29:24], and its other bits are 0. Ties go to the lower bin, so an event without triplets gives bins 0, 1, 2 and 3 with count 0. While ``vertex_valid`` is high and ``vertex_ready`` low, the word and its flags are held. ``vertex_valid`` is low from just after the second edge that samples ``rst_n`` low (see `Clocks and resets`_) and while ``scan_en`` is high.

Event flow
----------

The ingest waits until each link offers a header. It compares the three event numbers. Number *a* is older than *b* when (*b* - *a*) modulo 65536 lies between 1 and 32768. Every link whose number is older than another's drops its packet in the same comparison, up to and including its end, and each drop is counted as a mismatch. A dropped packet that is also cut short counts once as a mismatch and once as a framing error. The ingest then waits for that link's next header and compares again. When the three numbers are equal the ingest opens the event.

The ingest opens an event only when every partition has started the last event that it closed. Since a partition starts an event only after it has finished the one before, this also means that the memory half that the new event will fill has been released. While the ingest waits, the headers stay in the receivers and the links see ``ready`` fall.

Once the event is open, each link's clusters are passed on as they arrive, at one word a cycle per link, without further stalls. A cluster with ``charge`` below the configured minimum is discarded without counting. Each remaining cluster goes to the memories of its quadrant (``phi`` bits [11:10]) and to its bin ``{z[11:8], phi[9:8]}``, which is one of 16 z cells by 4 phi cells. The memories keep ``z`` and ``phi`` in bits [23:0] of the word and 0 in bits [31:24], since nothing after the charge cut reads the charge.

- Layer 0 fills the quadrant's seed list, in arrival order. A seed list half holds 128 clusters, and later ones are dropped and counted as dropped seeds.
- Layers 1 and 2 fill the quadrant's layer-1 and layer-2 maps. A bin holds four clusters, in slots 0 to 3 in arrival order, and later ones are dropped and counted as dropped clusters.

When all three links have ended their packets, the event is closed. A partition starts the event once all of its quadrant's clusters are stored and it has finished the event before. The partition's output for the event is merged with the other three quadrants', and the vertex packet follows.

Working sets and halves:

- Each memory has two halves. The ingest fills one half while the partition reads the other, so the two ports of a memory never meet on one address.
- A quadrant's three memories switch their read half together, when the partition starts the next event.
- The configuration that an event uses is loaded when the ingest opens it, and every partition samples it when it starts that event. Because the next event can open only after all partitions have started this one, all four quadrants use one configuration for each event.

Configuration and commit
------------------------

Software writes the shadow registers and then writes 1 to ``COMMIT``. The core takes the commit at the first ``clk`` edge after the write's handshake at which the core logic is out of reset. At that edge the whole shadow set is copied, in the core domain, to a pending set. ``STATUS.commit_pending`` reads 1 from the handshake on. When the ingest next opens an event, the pending set is copied to the working set and ``commit_pending`` is cleared. Writes to the shadow registers after a commit therefore never reach an event unless they are committed in turn, and a later commit replaces a pending one. An AXI reset clears the shadow registers but neither the pending set nor the working set.

A commit accepted at least four ``clk`` cycles before the last of an event's three headers is accepted on its link applies from that event on. For a commit accepted later the order is free, because the ingest opens an event, and loads its configuration, only when the previous event has been started by every partition, which can be long after the headers wait in the receivers.

During a core reset a write to ``COMMIT`` is accepted only at an ``axi_clk`` edge no later than the second ``clk`` edge after the one that first samples ``rst_n`` low, because the ready outputs are registers set one AXI cycle ahead. From then until the core logic has left reset, ``s_axi_awready`` and ``s_axi_wready`` stay low for a ``COMMIT``. Reads are accepted during a core reset, and so are writes to other registers unless a commit waits. A commit accepted in the first cycles of a reset waits, is shown in ``STATUS.commit_pending``, and is taken at the first ``clk`` edge at which the core logic is out of reset. Every later write is held until the commit has been taken, so the shadow set that it copies is the one that software committed. A commit that the core had already taken when its reset began is cleared with the pending set, and an AXI reset drops a commit that still waits. A commit that the core takes at the first edge at which the slave's logic is in reset is applied.

When ``rst_n`` is sampled high at a single edge between two core resets, the core logic is out of reset at the next edge alone, and a waiting commit is taken there. The outcome then depends on the phase of ``axi_clk``. If that edge is also an ``axi_clk`` edge, the second reset clears the taken commit before the AXI side has seen it taken, so the commit keeps waiting and is taken again, with the same shadow set, when the core leaves the second reset. Otherwise the AXI side sees it taken at the next edge, the same edge at which the second reset clears the pending set, and the commit is lost like any commit already taken when a reset begins. The waiting commit is the behaviour of ECO 1. The frozen RTL lost a commit accepted in the first cycles of a reset.

The reference model computes an event's vertex packet and counts for a given configuration, and holds none of the commit and ordering rules above. The case generator gives each event every configuration that these rules allow, and the testbench narrows that set by the commit and header cycles that it sees and requires each vertex packet to match one configuration in it, never older than the previous event's.

AXI4-Lite slave
---------------

The slave has the AXI4-Lite signals with the ``s_axi_`` prefix: ``awvalid``, ``awready``, ``awaddr[7:0]``, ``awprot[2:0]``, ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``, ``bvalid``, ``bready``, ``bresp[1:0]``, ``arvalid``, ``arready``, ``araddr[7:0]``, ``arprot[2:0]``, ``rvalid``, ``rready``, ``rdata[31:0]`` and ``rresp[1:0]``. All are sampled on ``axi_clk``.

- A write is accepted when ``awvalid`` and ``wvalid`` are both high and no write response is waiting. ``awready`` and ``wready`` rise together in the cycle after the slave samples the request with no response waiting, and are high for one cycle. ``bvalid`` follows in the next cycle and stays high until ``bready``.
- A read is accepted when ``arvalid`` is high and no read data is waiting. ``arready`` rises in the cycle after the slave samples the request with no read data waiting, and is high for one cycle. A read returns the register's value in the cycle of its handshake. ``rvalid`` follows in the next cycle with the data and stays high until ``rready``.
- Responses are always OKAY. Unmapped addresses read 0, and writes to them or to read-only registers are ignored. ``wstrb`` selects the bytes written. ``awprot`` and ``arprot`` are ignored.
- A read and a write accepted in the same cycle are independent. If they address the same register, the read returns the value from before the write.
- ``axi_rst_n`` reaches the slave's logic through one register, so the logic is in reset at every ``axi_clk`` edge from the second that samples ``axi_rst_n`` low up to the first that samples it high again. That register also gates every ready and valid output: they are low from just after the first edge that samples ``axi_rst_n`` low, rise no earlier than just after the second edge that samples it high, and are low while ``scan_en`` is high. A transfer handshaken at the first edge that samples ``axi_rst_n`` low is taken while the slave's logic is out of reset. A write there is performed before the reset returns the shadow registers to their defaults, and a COMMIT there applies like any commit written before an AXI reset. Neither a write nor a read handshaken there gets a response, since the master is reset with the slave.
- The address bits [1:0] are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - RO
     - [31:0]
     - 0x56534601
     - block identifier and version
   * - 0x04
     - ``STATUS``
     - RO
     - [0] ``core_reset``, [1] ``commit_pending``
     - 
     - ``core_reset`` reads 1 while the core logic is in reset. ``commit_pending`` reads 1 from a COMMIT handshake until the commit is applied, a core reset clears it or an AXI reset drops it
   * - 0x08
     - ``COMMIT``
     - WO
     - [0]
     - 
     - writing 1 to bit 0 (with ``wstrb[0]`` set) commits the shadow set, and the register reads 0
   * - 0x10
     - ``BEAM``
     - RW
     - [11:0] ``beam_z``
     - 0x800
     - beamline z at the middle of the histogram
   * - 0x14
     - ``RATIO``
     - RW
     - [9:0] ``ratio1``, [25:16] ``ratio2``
     - 0x0300_0200
     - layer radius over layer-0 radius, unsigned, 8 fraction bits
   * - 0x18
     - ``FIT``
     - RW
     - [9:0] ``extrap``, [25:16] ``back``
     - 0x0100_0100
     - line extrapolation factors, unsigned, 8 fraction bits
   * - 0x1C
     - ``CUTS``
     - RW
     - [7:0] ``tol_z``, [15:8] ``tol_phi``, [23:16] ``min_charge``
     - 0x0000_1010
     - acceptance windows and charge cut
   * - 0x20
     - ``EVENTS``
     - RO
     - [31:0]
     - 0
     - events opened
   * - 0x24
     - ``SEEDS_DROPPED``
     - RO
     - [31:0]
     - 0
     - layer-0 clusters past 128 in a seed list half
   * - 0x28
     - ``CLUSTERS_DROPPED``
     - RO
     - [31:0]
     - 0
     - layer-1 and layer-2 clusters past four in a bin
   * - 0x2C
     - ``FRAME_ERRORS``
     - RO
     - [31:0]
     - 0
     - words dropped outside a packet (a lone ``eop`` word too), and one for each packet cut short
   * - 0x30
     - ``MISMATCHES``
     - RO
     - [31:0]
     - 0
     - packets dropped for an older event number
   * - 0x34
     - ``TRIPLETS_DROPPED``
     - RO
     - [31:0]
     - 0
     - accepted triplets whose beamline z falls outside the histogram, summed over the four quadrants

Reserved bits read 0. The shadow registers (0x10 to 0x1C) read back what was written. The status counters are in the core domain, count modulo 2\ :sup:`32`, and read 0 while the core is in reset. An event's counts show within 64 cycles after its last vertex word. A framing error is counted when its word leaves the receiver's buffer, or for a cut-short packet when the ingest takes its end marker, so a stray word behind a header that waits for the ingest is counted once that event opens.

Arithmetic
----------

All values are integers. ``>>>`` is an arithmetic shift right (a floor division by a power of two), and differences are signed. For a configuration field, the working set's value at the event's opening applies.

Windows. For each seed (``z0``, ``phi0``) and layer L of 1 and 2:

- ``zc = beam_z + (((z0 - beam_z) * ratioL) >>> 8)``
- the z start cell is ``(zc >>> 8) - 1`` if bit 7 of ``zc`` is 0, else ``zc >>> 8``, then clamped to 0 to 14
- with ``p = phi0[9:0]``, the phi start cell is ``(p >> 8) - 1`` if bit 7 of ``p`` is 0, else ``p >> 8``, then clamped to 0 to 2

The window is the four bins of z cells *zs* and *zs* + 1 by phi cells *ps* and *ps* + 1, in the order (*zs*, *ps*), (*zs*, *ps* + 1), (*zs* + 1, *ps*), (*zs* + 1, *ps* + 1). With four slots to a bin, candidate *m* of a window (0 to 15) is slot *m* mod 4 of window bin *m* / 4. A candidate is present when its slot is below the bin's fill count.

Triplets. A work unit is one layer-1 candidate *i* with the four layer-2 candidates of window bin *j* (candidates 4 *j* to 4 *j* + 3), and a seed has 64 work units. For a seed (``z0``, ``phi0``), a present layer-1 candidate (``z1``, ``phi1``) and each present layer-2 candidate (``z2``, ``phi2``):

- ``dz = z1 - z0``, ``dphi = phi1 - phi0``
- ``z2p = z1 + ((dz * extrap) >>> 8)``, ``phi2p = phi1 + ((dphi * extrap) >>> 8)``
- the triplet is accepted when ``|z2 - z2p| <= tol_z`` and ``|phi2 - phi2p| <= tol_phi``
- ``zb = z0 - ((dz * back) >>> 8)``, and its histogram bin is ``(zb - beam_z + 512) >>> 4``

A bin of 0 to 63 counts the accepted triplet. Any other bin drops it and counts it in the partition's out-of-range count. Each histogram bin and the out-of-range count are 16-bit counters that saturate at 65535. A quadrant's histogram starts at zero for every event. The merged count of a bin is the sum of the four quadrants' counts (up to 18 bits).

Partition ports
---------------

``vsf_quadrant`` has one clock, ``clk``, and the reset ``rst_n``. Its ports are registered on its own side, except for ``clk``, ``rst_n``, ``scan_en``, ``scan_in`` and ``hist_ready``. ``hist_ready`` is used in the cycle it arrives, because a registered ready would show a transfer one cycle late and the same beat would be offered twice. Its budget leaves room for the logic behind it.

.. list-table::
   :header-rows: 1

   * - Group
     - Port
     - Direction
     - Width
   * - seed list
     - ``seed_read``, ``seed_addr``
     - out
     - 1, 7
   * - 
     - ``seed_data``, ``seed_valid``
     - in
     - 32, 1
   * - layer-1 map
     - ``map1_read``, ``map1_addr``
     - out
     - 1, 8
   * - 
     - ``map1_data``, ``map1_valid``
     - in
     - 32, 1
   * - layer-2 map
     - ``map2_read``, ``map2_addr``
     - out
     - 1, 8
   * - 
     - ``map2_data``, ``map2_valid``
     - in
     - 32, 1
   * - event
     - ``event_start``, ``seed_count``
     - in
     - 1, 8
   * - 
     - ``event_done``
     - out
     - 1
   * - histogram
     - ``hist_valid``, ``hist_last``, ``hist_data``
     - out
     - 1, 1, 64
   * - 
     - ``hist_ready``
     - in
     - 1
   * - configuration
     - ``cfg_beam_z``, ``cfg_ratio1``, ``cfg_ratio2``, ``cfg_extrap``, ``cfg_back``, ``cfg_tol_z``, ``cfg_tol_phi``
     - in
     - 12, 10, 10, 10, 10, 8, 8
   * - scan
     - ``scan_en``, ``scan_in``
     - in
     - 1, 6
   * - 
     - ``scan_out``
     - out
     - 6

Reads. A map address is ``{bin[5:0], slot[1:0]}`` and a seed address the index in the seed list. The memory half is chosen by the top. A read presented at the partition's outputs in cycle *c* is answered at its inputs in cycle *c* + 3 and captured by the partition at the end of that cycle, four edges after the edge that launched the address. The answer's valid bit is high when the read's slot lies below the bin's fill count (for a seed, the index below the half's fill count). Without a read in cycle *c*, valid is low in cycle *c* + 3. Reads have no handshake and may be issued in every cycle.

Events. ``event_start`` is high for one cycle, with ``seed_count`` (0 to 128) valid in that cycle. The partition samples the ``cfg_*`` inputs in that cycle and keeps them for the whole event, since the top may load the next event's configuration before this one is done. The top delivers an event's configuration to every partition before that event's ``event_start``. ``event_start`` is given only while the partition is idle, which is after reset or after its ``event_done`` for the previous event. The partition reads seeds 0 to ``seed_count`` - 1.

Histogram. At the end of an event the partition sends 17 beats on ``hist_data``, with valid and ready. Beat *b* of 0 to 15 carries bins 4 *b* to 4 *b* + 3, bin 4 *b* + *k* in bits [16 *k* + 15 : 16 *k*]. Beat 16, marked by ``hist_last``, carries the out-of-range count in bits [15:0] and zeros above. A beat is held while ``hist_valid`` is high and ``hist_ready`` low. ``event_done`` is high for one cycle, the cycle after the last beat is taken. The histogram is then clear for the next event.

Scan. While ``scan_en`` is high, ``seed_read``, ``map1_read``, ``map2_read``, ``hist_valid`` and ``event_done`` are low. Chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``.

Top scan ports
--------------

``vsf_top`` has ``scan_in[31:0]`` and ``scan_out[31:0]``. Chains 6 *q* to 6 *q* + 5 are those of partition ``u_quadrant``\ *q*, and chains 24 to 31 are the top's own, each on one clock. Chains hold at most 1,000 flops and are stitched after placement.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - a memory's write port and read port in one cycle
     - they never address one word, since each writes only the fill half and reads only the read half
   * - AXI read and write of one register in one cycle
     - both are accepted, and the read returns the value from before the write
   * - two commits before the next event opens
     - the later shadow set is applied
   * - a commit during an event
     - applies from the next event that the ingest opens
   * - a commit write while ``rst_n`` is low
     - accepted only at an ``axi_clk`` edge no later than the second ``clk`` edge after the one that first samples ``rst_n`` low, where it waits and is taken at the first ``clk`` edge at which the core logic is out of reset. Later in the reset it is held until the core logic has left reset.
   * - a commit and the last header of an event
     - the commit applies to that event if accepted at least four ``clk`` cycles before the header, and otherwise the order is free
   * - a shadow write after a commit, before the next event opens
     - does not reach that event
   * - AXI reset with a commit pending
     - the pending set is applied as committed
   * - core reset with a commit already taken by the core
     - the core reset clears the pending set with the working set, so software commits again after the reset
   * - AXI reset while a commit waits for the core to leave reset
     - the commit is dropped at the second edge that samples ``axi_rst_n`` low, the first at which the slave's logic is in reset, unless the core takes it at or before that edge
   * - an AXI transfer handshaken at the first edge that samples ``axi_rst_n`` low
     - taken while the slave's logic is out of reset: a write is performed and a COMMIT applies like any commit written before the reset, and neither it nor a read gets a response
   * - core reset in mid-event
     - the event is lost. Receivers drop words up to each link's next ``bop``, and the first packet accepted after the reset opens a new event.
   * - a link word offered at the first two edges that sample ``rst_n`` low
     - at the first edge the receivers are still out of reset, so the word is taken and belongs to the lost event. At the second edge, the first at which the core logic is in reset, ``link*_ready`` is low and no word is taken (ECO 1). The frozen top took the word there and its reset dropped it.
   * - AXI reset in mid-event
     - event processing goes on unchanged
   * - headers with different event numbers
     - older packets are dropped, counted as mismatches, until all three agree
   * - several engines adding to one histogram bin in one cycle
     - all increments count, with saturation
   * - the four quadrants finishing an event at different times
     - the merge waits for all four, and their order is free
