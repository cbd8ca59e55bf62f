First synthesis and the engine count
====================================

We synthesized both levels at full size from commit 68c6a32 with the synthesis script in tools/ (the top's netlist that record 003 placed came from the top RTL as it stood before that commit, record 003), at the slow corner (ss, 1.60 V, 100 C), registers kept, four threads. The partition was also synthesized with ``ENGINES`` at 1, 2 and 4 from a copy of the package in the build folder, to choose the engine count that comes nearest 20,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flops
     - Clock gates
     - Worst slack, ideal clock (ns)
   * - ``vsf_quadrant``, ENGINES = 1
     - 12,525
     - 3,767
     - 102
     - -1.22
   * - ``vsf_quadrant``, ENGINES = 2
     - 16,314
     - 4,301
     - 103
     - -1.27
   * - ``vsf_quadrant``, ENGINES = 3
     - 20,444
     - 4,835
     - 104
     - -1.28
   * - ``vsf_quadrant``, ENGINES = 4
     - 24,384
     - 5,369
     - 105
     - -0.97
   * - ``vsf_top`` (partitions as black boxes, 12 SRAMs)
     - 18,193
     - 6,999
     - 18
     - -8.74

``ENGINES`` stays at 3, because 20,444 cells is the nearest to 20,000 and three engines meet the seed interval of 22 cycles. The four partitions and the top's own cells come to 100,000 cells, against the plan's 96,000.

The negative slacks are those of the netlist before any buffering. The partition's worst path runs from the histogram's merged bin register through the bin decode into a counter, and it met timing after placement (see record 002). The top's worst path was an unbuffered high-fanout net from a map controller's bin register to its count table, which the placement repair also cleared.

Scan chains. The partition's 4,835 flops fill six chains of 805 or 806 flops. The top's 6,886 ``clk`` flops need seven chains and its 113 ``axi_clk`` flops one, so the top's eight chains are all used, with 114 ``clk`` flops of headroom. Every chain is within the specification's 1,000 flops.
