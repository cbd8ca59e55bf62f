Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported the faults they could show. A second reading of the plan and the requirements found six more cases (R1 to R6), all serious, and a later review of the reset rules against the requirements found R7. This table keeps the result. The status column gives the outcome of the covering test or run at the commit that the README names. A testbench run marked as passing passes as sign-off runs it, and also in the simulator, where ``make ci`` and ``make signoff`` run all 12 runs on the frozen sources (``make sim``), on ECO 1's patched sources (``make sim-eco``) and on revision B0's (``make sim-b0``). There a run passes only when it exits 0 and its last line is ``BENCH PASS``.

Where a testbench run covers a finding, the faulty design that the finding describes is also kept as a patch in tests/faults, and sign-off's faults check applies each patch to a copy of the RTL and requires the named run to fail on it. The M2 fault is caught only by an assertion, the half check in the map controller (rtl/map_controller.sv), which requires that a write never goes to the half being read. Every run that fails on the fault stops on that assertion, the named ``test=halves`` and the first two random runs included, so no run shows the fault in its comparison with the model.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 28 24 20 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - S1
     - serious
     - Engines given whole layer-1 candidates split 16 candidates 6, 5 and 5 at three engines, so one engine needs 24 cycles a seed and 128 seeds take 3,072 cycles against 2,816.
     - The 64 work units of a seed (one layer-1 candidate with four layer-2 candidates) are dealt in turn, and the line fit takes a new unit every cycle, so three engines need 22 cycles.
     - Testbench run ``test=workload`` prints ``FIGURE seed_interval_cycles`` and fails above 22, and the sign-off goal holds it to 22.
     - passes at 22 cycles
   * - S2
     - serious
     - Memory columns turned by 90 degrees did not fit the die height (two 683 um macros with channels need 1,486 um, and only 1,267 um were free). Even unturned, the centre stack (2 x 506.5 um of memory rows with their channels, and 1,280 um of cluster) was 2,293 um, more than the 2,280 um die.
     - Macros are only flipped, and the die is derived from the stack of unturned macros and the partition cluster.
     - First placed top, and the floorplan check ``flow/check_top.tcl`` of orientations, outline and aspect ratio.
     - passes on the placed and the routed top (runs 004, 006 and 008)
   * - S3
     - serious
     - A turned macro's met4 supply bars run parallel to the met5 straps, and top met4 cannot cross a macro or partition, so its supplies stay open.
     - No macro is turned. Met5 straps cross every macro's met4 bars and every partition's met4 straps, and top met4 lies only over the top's own cells.
     - First top grid with ``signoff run --early``, then the grid and macros checks of the first full run.
     - passes in the grid and macros checks of the top's whole sign-off runs (runs 006 and 008)
   * - S4
     - serious
     - Partitions of 540 by 620 um sized at 60% before scan hold 200,880 um2 of cells. Swapping about 4,700 flops for scan flops adds 6.26 um2 each (68.8%), and taps, repair and the clock tree add 7 to 10 points, so they would end near 78%, past the 68% that routed clean on met1 to met4.
     - The 60% start is measured on the netlist with scan flops mapped.
     - Utilization in the floorplan check on the placed partition. After routing the utilization is only reported, and the router's DRC count is the check.
     - passes with 63.8% placed (run 012) and 74.3% routed with taps, without a router DRC violation (run 008)
   * - S5
     - serious
     - Five chains a partition hold 5,000 flops at most, and the partition has about 4,700 to 5,100.
     - Six chains a partition, confirmed at the first synthesis.
     - Chain lengths in the floorplan check, and the scan shift simulation through every chain (``make own-checks``).
     - passes with six chains of 805 or 806 flops a partition and 32 chains at the top
   * - S6
     - serious
     - A core reset with links 0 and 1 inside event 41 and link 2 past header 42 leaves headers 42, 42 and 43, so the ingest hangs or mixes layers of two events.
     - After a reset or framing error a receiver drops words up to the next ``bop``. Links with older event numbers drop their packets, counted as mismatches, until all three agree modulo 65536.
     - Testbench runs ``test=core_reset`` and ``test=framing``.
     - passes
   * - S7
     - serious
     - The 70 configuration bits need several AXI writes. An event that starts between them, or between the starts of two quadrants, mixes two configurations, and an AXI reset reverts later events to defaults.
     - Shadow registers, a commit, a core-domain pending set and a working set that changes only when the ingest opens an event. An AXI reset touches neither core-domain set.
     - Testbench runs ``test=config`` and ``test=axi_reset``.
     - passes
   * - S8
     - serious
     - A histogram bin behind a clock gate that is closed during reset keeps its count through ``rst_n`` and shows a false peak in the first packet after reset. A map controller's fill counters behind such a gate keep stale counts likewise.
     - Every clock gate opens while its domain's reset is asserted.
     - Testbench run ``test=core_reset``. Its first event after the reset repeats the full event that was in flight when the reset came, so every bin fills again, and it is checked against the model.
     - passes

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 28 24 20 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - M1
     - minor
     - Seven of nine ``addr1`` pins of a 512x32 macro (seven of eight on a 256x32) lie 320 to 416 um from the ``dout1`` edge.
     - The address register sits at the port-0 corner and the capture register at ``dout1``, and the wires are counted in the channel budgets.
     - Placed timing of the read path at both levels.
     - passes, with the read paths met at ss after routing (runs 005, 006 and 008)
   * - M2
     - minor
     - A separate swap strobe with fewer pipeline stages could overtake the last clusters bound for a far macro.
     - An end-of-event token closes each write stream, and a controller swaps its fill half when the token passes.
     - Testbench runs ``test=halves`` and ``test=random``. On the faulty design both stop on the map controller's half check.
     - passes
   * - M3
     - minor
     - A window at z cell 15 or beside a quadrant edge would read bins from the far end, and a beamline z just past the range would land in bin 0.
     - Windows are clamped inside the 16 by 4 grid, and an out-of-range beamline z is dropped and counted.
     - Testbench run ``test=overflow``.
     - passes
   * - M4
     - minor
     - Handshake outputs toggle during scan shift, and a core reset cuts a vertex packet with no rule for the next one.
     - Handshake outputs are held low while ``scan_en`` is high. A core reset cuts the packet, and the next ``bop`` always opens a new one.
     - Testbench runs ``test=scan`` and ``test=core_reset``.
     - passes
   * - M5
     - minor
     - The vertical centre channel has about 120 usable tracks and the plan needed 183.
     - It carries only ``clk``, ``rst_n`` and ``scan_en``, and the configuration and scan chains of quadrants 2 and 3 go around the ring.
     - Global routing congestion of the top.
     - passes with no router DRC violation on the routed top (runs 006, 008 and 013). The seven violations that the router leaves out of its count are supply straps under the channel's routing obstructions, which the route gate reads from the router's listing.
   * - M6
     - minor
     - With free-running clocks the Liberty gives 5.74 mW and 3.99 mW per macro, above the requirement's assumption.
     - The static drop is computed with the requirement's figures added to each macro's own power, which leaves margin.
     - IR-drop check of the first full run.
     - passes with a static drop of 0.47% at the top (run 010)
   * - M7
     - minor
     - Configuration sampled per quadrant could tear.
     - Covered by the fix of S7.
     - As S7.
     - passes

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 10 28 24 20 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - R1
     - serious
     - An event of 128 full-window seeds is read for 2,816 cycles. A short event fills the other half meanwhile, and its token swaps the halves again, so the rest of the long event is read from the short one's half.
     - Fill and read halves are kept apart. A quadrant's three read halves switch together when its partition starts the next event, and the ingest opens a new event only after every partition has started the last one closed.
     - Testbench run ``test=halves``.
     - passes
   * - R2
     - serious
     - A source reset mid-packet sends header N+1 with no ``eop`` for N. An ingest that waits for one end per packet either hangs or stores N+1's clusters in event N.
     - The receiver passes an end marker with an error flag ahead of the new header. The truncated event is kept and closes normally.
     - Testbench run ``test=framing``.
     - passes
   * - R3
     - serious
     - With a free half, the ingest could open N+1 and load a newer configuration before far partitions had started N, so some quadrants would process N with it.
     - The ingest opens N+1, and loads the working set, only after all four partitions have started N.
     - Testbench runs ``test=config`` and ``test=halves``.
     - passes
   * - R4
     - serious
     - A commit followed by a partial second set of writes would load one field of the new set with the rest of the old one at the next event, and an AXI reset would load defaults.
     - The commit copies the whole shadow set into a core-domain pending set at once, and the working set is loaded from that copy.
     - Testbench runs ``test=config`` and ``test=axi_reset``.
     - passes
   * - R5
     - serious
     - Port budgets counted from our own clock pin leave 0.6 ns for an output path, and counted from our 4.8 ns arrival they hide a hold miss if the neighbours' flops are clocked at 6.8 ns.
     - The specification gives the neighbours' clock window. The link receivers and the vertex serializer may be clocked from the mean arrival at our registers up to the 6.8 ns cap (scaled to 3.88 and 2.67 ns at tt and ff), and the AXI master at the mean arrival, widened in ECO 2 to 0.30 ns before it and 0.32 ns after the cap. The constraints time the link and vertex inputs' setup and outputs' hold against the cap, and the rest against the mean.
     - Sign-off's slack checks with the widened budgets, flat timing with the neighbour margins, flat timing of the ECO 1 database of run 010 under the new constraints, and ECO 2's sign-off with a master clocked 0.60 ns early as a fault.
     - passes. The run 010 database failed flat timing under the new constraints (link input setup -0.261 ns at ss, output hold -1.003 ns at ss and -0.444 ns at ff), and the layout rebuilt with them passes sign-off and flat timing, with 0.040 ns of hold left at the vertex outputs at ff (run 013) and 0.075 ns on ECO 1's layout (run 016). ECO 2's layout leaves 0.242 ns there and 0.091 ns at the AXI inputs beyond the master's window, and its sign-off fails on the early master (runs 020 and 022, doc/integration.rst)
   * - R6
     - serious
     - A commit written while only the core is in reset was accepted and then lost, since the core-domain logic that records it was held in reset. The frozen RTL held the handshake, but its ready register is set two ``clk`` edges ahead, so a commit could still be accepted at an ``axi_clk`` edge no later than the second ``clk`` edge after the one that first samples ``rst_n`` low, and was lost.
     - A ``COMMIT`` accepted at those first edges waits in the AXI domain, is taken when the core leaves reset, and holds every later write until then. Later in the reset a ``COMMIT`` is not accepted (ECO 1).
     - Testbench run ``test=core_reset`` with the bench patch of ECO 1, and the two faults of ECO 1's sign-off.
     - passes on ECO 1 (run 010)
   * - R7
     - serious
     - A link offers a word at the second edge that samples ``rst_n`` low, the first at which the receivers are in reset. Their ready output comes from a register that the first edge has not yet cleared, so the word is taken at the second edge and then dropped by the reset. The port has accepted a transfer while the logic behind it is in reset.
     - Each ``link*_ready`` is gated by the receivers' registered reset, so it is low from just after the first edge that samples ``rst_n`` low. A word taken at the first edge is taken while the receivers are out of reset and is lost with the event (ECO 1).
     - Testbench run ``test=core_reset`` with the bench patch of ECO 1. A port monitor fails on any ``link*_ready`` high at an edge where the core logic is in reset, and every link that waits at a sync point offers a word at the first such edge of each reset. The fault R7 of ECO 1's sign-off puts the frozen ready back and fails that run.
     - passes on ECO 1 (runs 015 and 016)

The same review found that the AXI4-Lite slave took a transfer handshaken at the first ``axi_clk`` edge that samples ``axi_rst_n`` low at the very edge at which its logic was reset. Release 1.0 keeps that fault, and revision B0 mends it from release 1.2 (B5 below).


Revision B0
-----------

A review of the plan for revision B0 (doc/plan.rst, Revision B0) found four faults before it was built (B1 to B4). B5 and B6 were found in release 1.1 and are mended in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 10 28 24 20 13

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
     - Status
   * - B1
     - serious
     - Spare flops outside the chains fail the scan check, and spares inserted after the chains are stitched miss them.
     - The groups go in before the chains are stitched, in the same placement step, so the stitch script takes the spare flops with the rest of their clock domain.
     - ``make b0-check`` (every flop scanned, chains of 1,000 flops or fewer) and the scan shift simulation of ``make b0-own-checks``.
     - passes on B0: every flop of both levels scanned, chains of at most 834 flops, scan shift simulation passing (run 023)
   * - B2
     - serious
     - An earlier mean arrival of ``clk`` takes the same amount off the AXI inputs' setup, because the master may be clocked up to the 6.8 ns cap, and adds hold delay at the link and vertex ports.
     - Delay cells under the ``clk`` port hold the mean arrival near release 1.0's.
     - B0's sign-off and flat timing with the gap to the cap.
     - passes: the root delay holds sign-off's mean arrival of ``clk`` at 5.387 ns, against 5.693 ns in release 1.0, and at that gap flat timing of release 1.2 leaves the AXI inputs 0.140 ns of setup at ss against a master at the cap + 0.32 ns and the link and vertex ports at least 0.039 ns of hold at ff (runs 023, 025 and 026)
   * - B3
     - serious
     - B0 changes made in release 1.0's hooks or default constraints would change release 1.0's layouts.
     - B0 has its own configurations, hooks and constraint lists, and shared make files take B0's names only from variables that release 1.0's stages do not set.
     - The release run rebuilds release 1.0 and compares its DEF checksums with record 022.
     - passes: both release runs of 1.1 and the release run of 1.2 at commit 127997a rebuilt release 1.0's partition, top, ECO 1 and ECO 2 with record 022's DEF checksums (runs 024, 025 and 027)
   * - B4
     - minor
     - ``make signoff`` must keep every level, which doubles its time unless independent levels build side by side.
     - The flow's own make runs the stages of one call in order, so ``make -j`` builds the levels side by side.
     - Each level's time in the release record.
     - passes: ``make -j4 all`` built every level side by side from an empty build folder in 365 s and 439 s, and the release records give each level's sign-off time (runs 024 and 025)
   * - B5
     - serious
     - A master offers a write and a read, and the slave's ready outputs are high at the first ``axi_clk`` edge that samples ``axi_rst_n`` low. The slave took ``axi_rst_n`` unregistered, so both handshakes completed at the edge at which its logic was reset: a ``COMMIT`` handshaken there was never applied, and no response came. The port accepted a transfer while the logic behind it was in reset, the fault of R7 on the AXI port (release 1.1 and release 1.0).
     - ``axi_rst_n`` is registered once beside the slave, the slave's logic is reset from that register, and the register gates every AXI ready and valid output, which are then low from just after that edge. A transfer handshaken there is taken while the logic is out of reset (eco/5_axi_ready_in_reset.patch, release 1.2).
     - Testbench run ``test=axi_reset`` with B0's bench patch: a ``COMMIT`` and a read are offered so that ready is high at that edge, both must be handshaken there, neither may get a response, and ``STATUS.commit_pending`` must then read 1. The fault of B0's sign-off puts release 1.1's slave back and fails that run, and ``make sim-b0-fault`` runs B0's bench on release 1.1's RTL, where it fails.
     - passes on B0: run ``test=axi_reset`` passes in B0's sign-off and in ``make sim-b0``, and fails on release 1.1's slave both as B0's sign-off fault and in ``make sim-b0-fault`` (run 026)
   * - B6
     - serious
     - The integration notes let the AXI master be clocked up to 0.32 ns after the cap, an absolute time. Release 1.0's window constraints set every AXI delay against our mean arrival of ``axi_clk`` but added the gap from the mean arrival of ``clk`` to the cap, so sign-off, flat timing, the flow and the hand-off constraints timed the late end that difference early: 26, 99 and 126 ps at ss, tt and ff with release 1.0's means.
     - B0's window constraints take the gap from the mean arrival of ``axi_clk`` (constraints/vsf_top_b0_axi_window.sdc, release 1.2). Release 1.0's stages keep their file, so that their layouts do not change, and its margins at the documented end are measured by flat timing of ECO 2 (``make eco2-window-end``).
     - B0's sign-off with the AXI master clocked 0.30 ns after the late end as a fault that must fail slack, beside the early one, and flat timing of B0 and of ECO 2 against the documented end.
     - passes on B0: B0's sign-off passes with the window ending at the cap + 0.32 ns and its late-master fault fails slack; flat timing leaves the AXI inputs 0.140 ns of setup at ss and the outputs 0.398 ns of hold at ff beyond that end. Release 1.0 keeps the fault in its constraints; against the documented end its AXI outputs keep 0.542 ns of hold at ff and its inputs 0.918 ns of setup at ss (run 026)
