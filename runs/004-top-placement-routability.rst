Top placement for routability
=============================

After record 003 the top RTL was narrowed for the ring channels (commit f8bee82) and the partition's ``map2`` pins moved (commit cc5cda9). The top was then placed again on the new netlist, and each run below tested one reasoned change against placed timing at ss and a trial global route. The trial route left the unbuffered ``clk`` net out from run r19 on, since the clock tree will replace it, and used the stock layer adjustment of 0.2 with no repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change and reason
     - WNS (ns)
     - Overflow
   * - r1
     - committed flow on the new netlist
     - -2.32
     - 3,968
   * - r3
     - cell-free openings at the centre and the channel ends, blockages beside the layer-2 maps, where the row controllers had spilled into the ring channels
     - +2.38
     - 393
   * - r6
     - middle of the horizontal channel closed to signal wires on met1 and met3
     - +2.46
     - 231
   * - r8
     - centre closed to cells, vertical channel closed below the centre
     - +0.75
     - 498
   * - r10
     - channel blockage two router cells past each mouth
     - +0.20
     - 294
   * - r12
     - placement density 0.70 from 0.55
     - +1.18
     - 90
   * - r13
     - blockages where a ring channel meets the strip between two maps
     - +1.23
     - 141
   * - r19
     - centre reset register fixed at the centre, which r1 had pushed to a channel mouth
     - +1.26
     - 47
   * - r22
     - horizontal channel widened to 39.44 um (the widest the met3 grid allows under 40), mouth blockage across the ring channel, blockage in front of the north partitions' configuration pins
     - +0.21
     - 25
   * - r27
     - met5 closed in the channel too, with layer blockages made after the grid
     - +1.41
     - 5
   * - r30
     - centre register's scan load isolated behind one buffer
     - +2.27
     - 24
   * - r31
     - AXI read pins moved east of ``clk``
     - +1.19
     - 12

The die stayed at 6.757 mm2 throughout. Rejected: wider merge openings (579 overflow), a fence for the merge stage in the channel (6,957), partial density caps (the placer emptied those areas and timing failed), density 0.80 (WNS near 0, and -3.4 ns on a second seed), a hard blockage over the whole centre (illegal placement), and the layer adjustments of 0.6, 0.45, 0.2 and 0.15 (690 overflow against 30 on the same placement, nearly all at the channel ends). A second placement seed on the r31 floorplan gave WNS +0.29 ns and 8 overflow, so the remaining overflow moves with the seed between 5 and 24.

Other seeds showed the south and east status counts reaching the registers around the ring (about 3 mm, into a five-input sum) at -0.8 to -1.0 ns. A second register stage on those counts followed (commit 665f5b9).

Final placement (commit 665f5b9 RTL, flow of commit 70a795c):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - top cells at synthesis
     - 13,401 (5,797 flops, 26 clock gates)
   * - placed instances (taps and buffers in)
     - 41,488 standard cells, 12 SRAMs, 4 partitions
   * - utilization
     - 17.6% of the core's free area, 77.2% with the blocks
   * - WNS and TNS at ss, ``clk`` and ``axi_clk``
     - +1.83 ns, 0
   * - hold WNS with ideal clocks
     - +0.040 ns
   * - top scan chains
     - 113 (``axi_clk``), 7 of 812
   * - floorplan check
     - every item passes
   * - ``signoff run --early``
     - SIGNOFF PARTIAL: lock, placement (22,314 cells on rows), exceptions, constrained (19 of 19), sdc (23 of 23)

Open. 177 max-slew misses remained at placement in r31, 62 of them on ``hist_data`` partition pins at 0.6 to 0.7 ns. The histogram pins at the channel ends are the last structural limit on the routes there. The clock tap at the centre has to be placed by script, since the centre rows are blocked.
