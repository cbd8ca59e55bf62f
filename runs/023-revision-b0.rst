Revision B0: spare cells, the ECOs built in, and a metal-only trial
===================================================================

Revision B0 rebuilds both levels from ECO 1's sources with spare cells, in release 1.0's partition outline and die, with the same ports, pins and pin order, and with the AXI master's window of ECO 2 in the top's constraints from the first run (plan, Revision B0). Every figure below comes from the runs in the main checkout at commits f2a065f to 451a3ec, made with ``make b0-all``, ``make b0-checks``, ``make b0-spare-check`` and the sign-off command, unless a line says otherwise.

Spare cells
-----------

Both levels take groups of 12 cells (two ``inv_2``, ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``mux2_1``, ``buf_4``, two ``sdfxtp_1`` and a ``conb_1``), 111.4 um2 a group. The partition's 42 groups went in after global placement with a cover radius of 80 um, and the top's after detailed placement with 140 um: 70 groups first, and 4 more where legalising had moved a group away from cells it served.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Share at insertion
     - Share routed
     - Farthest cell from a group
     - Spare check
   * - ``vsf_quadrant_b0``
     - 42
     - 1.94%
     - 1.58%
     - 118.6 um
     - PASS, 5 of 5
   * - ``vsf_top_b0``
     - 74
     - 2.85%
     - 2.57%
     - 145.9 um
     - PASS, 5 of 5

The spare flops joined their chains: the partition's six chains hold 819 or 820 flops, the top's seven ``clk`` chains 833 or 834 and its ``axi_clk`` chain 113, and the scan shift simulation passes at both levels. All 148 spare flops of the top serve ``clk``, since no group stands where ``axi_clk`` flops are the majority. Each of the five fault runs of ``make b0-spare-check-fault`` fails its own check alone.

The top took four attempts before that result:

.. list-table::
   :header-rows: 1

   * - Where the groups went in
     - Groups
     - Result
   * - after global placement, cover without buffers and ties
     - 77
     - 147 cells beyond 150 um, up to 633 um at the cluster centre, 144 of them buffers and ties added later
   * - after the placement repair
     - 137
     - 5.17% of the area: repair buffers still lie strewn along their nets there
   * - after global placement, with the macros' pins and the ports in the cover
     - 121
     - 4.64% of the area
   * - after detailed placement, cover of every cell, radius 120 to 140 um
     - 70 to 81
     - 2 to 14 cells at 151 to 168 um, most of them hold buffers beside the seed memories' pins, where legalising had moved groups off their seats

Judging the cover again from the legal groups closed the last gap. A cover of the whole free area of the top, which would hold for any later cell, needs about 146 groups.

Partition
---------

The partition repairs setup to 0.15 ns in the flow, with 6% of the core for setup repair and 2% more for hold. At 3% the setup repair took its whole room, and the hold repair inside it then stopped with nothing inserted. Sign-off of ``vsf_quadrant_b0`` passes with setup +0.449 ns at ss and hold +0.132 ns at ff, against +0.199 and +0.098 ns in release 1.0, at 75.4% utilization with taps (74.3% in release 1.0). Under our own extraction, with the PDK's via resistances, the worst register-to-register path inside each of the four copies keeps +0.301 ns at ss in flat timing, where release 1.0 kept 4 ps (run 019). That figure comes from one session on the flat netlists and parasitics of ``make b0-checks``, which timed the paths between each copy's own registers; ``make b0-checks`` itself reports the whole design's flat setup at ss, +0.077 ns at the AXI inputs.

Top clock tree
--------------

Release 1.0's tree step printed the builder's fallback to 1.6 times its limits (tools/README.rst, Log excerpts). The builder takes a slew aim of 162.8 ps at the registers from the library, and leaf clusters of up to 150 um could not keep it. The same step on release 1.0's placement with clusters of 100 um ran without the fallback and gave the same insertion, 3.27 to 5.50 ns against 3.33 to 5.47 ns, so the fallback did not make release 1.0's tree long. B0 keeps the 150 um clusters and gives the builder an aim of 0.25 ns at ss, and its tree came out at 0.94 to 3.11 ns before the root delay.

Without more, B0's tree put sign-off's mean arrival of ``clk`` at 4.28 ns and the AXI inputs missed setup by 0.309 ns at ss (review case B2). Delay cells under the ``clk`` port now bring the flow's mean arrival to 5.69 ns. Sign-off reads 5.384 ns on the routed top, and at that gap flat timing leaves every neighbour's port with margin (below), so the mean stays there.

Runs of the top that failed on the way, each on the same placement flow:

.. list-table::
   :header-rows: 1

   * - Change
     - Sign-off
   * - release 1.0's tree settings
     - fallback, clock slew 0.743 ns, setup -0.301 ns at ``rst_n``
   * - long clock wires buffered after the tree
     - port skew 1.826 ns
   * - routed slew repair at 30% under the limit
     - setup -0.861 ns, hold -0.091 ns
   * - released settings without the trunk split
     - clock slew 0.544 ns on a trunk across the partition cluster

The released top splits 16 trunk branches and repairs slew again after the antenna repair of global routing, and hold after it.

Sign-off and checks
-------------------

::

    SIGNOFF PASS vsf_quadrant_b0: 29 passed; not applicable: macros, rebuilt, levels, goals, record
    SIGNOFF PASS vsf_top_b0: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - B0
   * - partition setup / hold
     - +0.199 / +0.098 ns
     - +0.449 / +0.132 ns
   * - top setup / hold
     - +0.207 / +0.088 ns (ECO 2)
     - +0.223 / +0.110 ns
   * - mean arrival of ``clk`` at ss, tt, ff
     - 5.693, 3.245, 2.232 ns
     - 5.384, 3.031, 2.054 ns
   * - largest insertion delay at ss
     - 6.14 ns
     - 5.817 ns (an SRAM), top flops 3.94 to 5.78 ns, partition flops 4.07 to 5.44 ns, partition pins 3.20 ns
   * - sign-off clock skew / port skew
     - 0.856 / 0.341 ns
     - 0.881 / 0.399 ns
   * - power
     - 22.82 mW / 229.8 mW
     - 23.65 mW / 232.0 mW
   * - IR drop
     - 0.021% / 0.470%
     - 0.021% / 0.483%

``make b0-checks`` runs release 1.0's checks on B0. The floorplan and routed checks, the scan and reset simulations, equivalence of both levels (eqcheck exit 0, the top against ECO 1's RTL), the clock insertion report, flat timing at ff, the router's rule listings and the route gate, the hand-off timing check in both modes at three corners and the metal density all pass. Flat timing at ss fails on one budget:

::

    hist_outputs  u_quadrant0      7.366     7.300    -0.066  u_quadrant0/hist_data[16]
    hist_outputs  u_quadrant2      7.372     7.300    -0.072  u_quadrant2/hist_data[16]

The west merge stage takes 7.37 ns of the 7.3 ns share of the histogram outputs of the two west copies. Its registers are clocked 0.43 ns before those partitions' flops (sign-off's mean 5.33 ns in each copy against 4.90 ns at the merge registers), and the path through the partition's timing view keeps 0.695 ns of slack, since the partition uses 1.2 ns of its 2.3 ns. A clock buffer ahead of the west merge's clock gate, tried once, met the budget with 23 ps but left the seed inputs of ``u_quadrant0`` 4 ps under their hold budget at ff, where the released top keeps 1 ps. The miss stands in signoff/pending.

Flat timing of B0, neighbour margins beyond the windows (ns):

.. list-table::
   :header-rows: 1

   * - Ports
     - setup at ss
     - hold at ff
   * - link inputs / outputs
     - 0.119 / 0.143
     - 0.130 / 0.039
   * - vertex inputs / outputs
     - 0.600 / 1.762
     - 0.180 / 0.073
   * - AXI inputs / outputs
     - 0.077 / 1.760
     - 0.172 / 0.380

The thinnest hold figures of release 1.0: the data inputs of ``u_quadrant3`` keep 0.213 ns of hold at ff against the port budget in B0 (17 ps in release 1.0), and the thinnest copy is now ``u_quadrant0``, whose seed inputs keep 1 ps. The AXI inputs keep 0.172 ns of hold beyond the master's window in flat timing, and the top's sign-off hold is +0.110 ns.

B0 closes the AXI master's window in the top's own flow, without a separate hold stage. Its hold repair, counted along each port's buffer chain in the routed top, put delay cells on these ports:

.. list-table::
   :header-rows: 1

   * - Ports
     - Ports with delay cells
     - Delay cells
   * - AXI inputs / outputs
     - 32 / 35
     - 43 / 105
   * - vertex outputs
     - 35
     - 82
   * - link inputs / outputs
     - 8 / 3
     - 9 / 4
   * - scan inputs / outputs
     - 4 / 12
     - 4 / 18

The vertex outputs get delay cells again, more of them than the 18 of ECO 2, and here they are needed. The outputs must hold until a serializer clocked at the cap, 0.438 ns after our mean arrival at ff, and with the cells they keep 0.073 ns of hold at ff beyond the window in flat timing. ECO 1's layout, on which ECO 2 worked, already met hold there, and we still do not know why ECO 2's repair chose them.

Metal-only trial
----------------

``make b0-trial`` puts one spare inverter pair in series on one net of each level, chosen by the script among two-pin nets within 100 um of a free pair with at least 2.0 ns of setup and 0.1 ns of hold slack. The changed nets are routed in a session where every other net is held as special wiring, limited to met1 to met3, and spliced into the DEF.

.. list-table::
   :header-rows: 1

   * - Level
     - Net and pair
     - Nets routed
     - Routing
     - Setup before / after
   * - partition
     - ``_15916_``, ``spare_028``
     - 4 of 28,842 (met1, met2)
     - 1.4 s
     - 3.801 / 3.671 ns
   * - top
     - ``_02353_``, ``spare_050``
     - 4 of 25,651 (met1 to met3)
     - 2.7 s
     - 2.252 / 1.933 ns

The comparison with B0's DEF finds the base layers unchanged and every other net wired as before. The seven fault runs of ``make b0-trial-fault`` each stop the stage at its own guard and publish nothing. Sign-off's frozen check of both trial levels holds base layers, logic, ports, pins, pin order and outline against B0. Its ``layers`` key names the layers held unchanged (via3 and met4 in the partition, via3 to met5 at the top): listing the layers that the change may touch failed on those very layers.

::

    SIGNOFF PASS vsf_quadrant_b0_trial: 29 passed; not applicable: macros, rebuilt, levels, goals, record

Not run or not checked
----------------------

- The reach of 150 um leaves 4 um at the top's farthest cell, a clock inverter. A later run with other tree or repair cells can break it.
- The flat budget of the west histogram outputs is missed (above).
- The top's trial net changes with every rebuild of B0's top. The stage picks it again from the database.
