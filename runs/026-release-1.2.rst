Release 1.2: the AXI slave's reset, the AXI master's late window end, early sign-off of B0 in CI
================================================================================================

Release 1.1 had three faults. Its AXI slave took ``axi_rst_n`` unregistered, so a transfer whose ready was set one cycle earlier was handshaken at the very edge at which the slave's logic was reset (review case B5). Its window constraints timed the AXI master's late edge at our mean arrival of ``axi_clk`` plus the gap from the mean arrival of ``clk`` to the cap, not at the cap + 0.32 ns that the integration notes give (B6). CI ran no early sign-off on B0's placed DEFs. This record gives the changes, the layout runs that were tried and not kept, the ECO on release 1.1's routed top that is released, and the sign-off of the result.

Changes
-------

- RTL and bench (eco/5_axi_ready_in_reset.patch, eco/6_axi_ready_in_reset_bench.patch). B0's RTL is ECO 1's with one more patch, applied to a copy in build/b0. ``axi_rst_n`` is registered once in ``axi_registers``, the slave's logic resets from that register, and the register gates ``awready``, ``wready``, ``arready``, ``bvalid`` and ``rvalid``. The bench's ``axi_reset`` run gets a case that writes a shadow set, offers a COMMIT and a read of ID so that the slave samples both at one edge with no response waiting, drives ``axi_rst_n`` low after that edge and holds it low for two AXI cycles. It checks that the three ready outputs are high at the first edge that samples ``axi_rst_n`` low, that neither ``bvalid`` nor ``rvalid`` rises over the next six ``clk`` cycles, and that STATUS then reads ``commit_pending``. On B0's RTL all twelve runs pass in poppy (``make sim-b0``) and in sign-off's bench. On release 1.1's RTL the run fails with ``STATUS after a COMMIT handshaken at the first edge of an AXI reset: register 04 reads 00000000, expected 00000002`` (``make sim-b0-fault``, and the sign-off fault tests/faults/b0_axi_reset_at_handshake.patch).
- Constraints (constraints/vsf_top_b0_axi_window.sdc). The gap to the cap is taken from the mean arrival of ``axi_clk``, the reference of every AXI delay, so the late end is the cap + 0.32 ns at every corner. B0's ECO stage, sign-off, flat timing and hand-off read it. Release 1.0's stages keep constraints/vsf_top_axi_window.sdc, so that their layouts do not change. A master 0.30 ns after the late end is a new sign-off fault of both B0 top levels (tests/faults/b0_axi_master_too_late.patch), beside the early one, now patched into B0's file.
- CI. ``make b0-ci`` runs ``signoff run --early`` with B0's configurations on B0's two placed DEFs (``make b0-signoff-early``) and fails when either fails, and CI runs ``make sim-b0`` and ``make sim-b0-fault``.

Layout runs not kept
--------------------

A new top from B0's own netlist (commits f249cc8 and a1e0898, with 8 threads for the top's flow and 4 for its stages) was tried first. The figures are those runs' own; the scripts of the later variants are not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - N1
     - B0's netlist through release 1.1's top flow
     - the capture step needed three ``clkbuf_4`` ahead of the west merge's gate (share 7.678 to 7.105 ns); sign-off's antenna check named a memory's ``clk1`` net (side-area ratio 1,370 against 400), and flat timing missed hold at ss by 0.163 ns on five scan inputs behind the delayed gate
   * - N2
     - scan-input hold repair behind delayed gates (24 delay cells), a diode at the named pin
     - the step's own antenna guard stopped: the diode stood 36 um from the pin and the check still named it
   * - N3
     - the named net routed again with met4 obstructed around it
     - layout complete; sign-off read 19 pins over the 0.5 ns slew limit (up to 0.613 ns), all on nets of 1.5 to 2 mm across the partition cluster, which the flow read at up to 0.55 ns
   * - N4 to N6
     - further slew rounds, buffers at the cluster's centre for nets across it
     - the router left a short over ``u_quadrant1`` and extraction stopped
   * - N7
     - up to three router calls a round, fixed drivers free to be resized
     - no pin over 0.5 ns in the flow; sign-off missed setup by 0.098 ns on a scan path and the clock port skew by 19 ps, and flat timing missed the west histogram outputs' hold budget at ff by 0.138 ns, from the three capture cells
   * - B1
     - the base rebuilt from release 1.1's inputs
     - DEF 36e06a6f7337, not release 1.1's: ``build/b0/vsf_top_func.sdc`` was a date rule and kept B0's new window after its inputs were switched back. It is now made from a content stamp (commit a74ff52), and the rebuild gives release 1.1's DEF, f192e6596d10

The new placement took the west merge stage 0.35 ns further over its histogram share than release 1.1's, and the delay that closes the share costs the same amount of its hold budget at ff, so the new top was left.

The AXI reset ECO
-----------------

flow/b0_axi_reset_eco.tcl (flow/b0_eco.mk, flow variant ``axi_reset``) works on release 1.1's routed database, rebuilt to DEF f192e6596d10. It puts a scan flop, ``u_registers.axi_reset_n$_DFF_P_``, on the net after ``axi_rst_n``'s input buffer and moves that net's other load, the root of the slave's reset tree, to the flop's output. An ``and2_2`` with the flop's output follows each of ``write_ready``, ``write_response``, ``read_ready`` and ``read_response``, and every load of each register but its scan path moves behind the gate. The flop joins chain 24 after its first register. New cells are placed with every other cell locked, the repair sizes and buffers only the new nets, one ``dlygate4sd3_1`` keeps hold at the flop's D pin against a master 0.30 ns early, and only the touched nets are routed again. The stage stops if a cell that was there moves, if the router or the antenna check leaves a violation, if a path through a new cell misses, or if the worst slack gets worse.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
   * - E1
     - stopped: the chain file starts chain 24 with ``write_response``, not ``write_ready`` as the script assumed; the stage now takes the chain's first register
   * - E2, E3
     - a general hold repair under estimated wires added 41 and then 83 cells at endpoints far from the change; replaced by delay cells at the flop's D pin alone
   * - E4
     - 7 cells, 14 nets routed again, but the scan shift simulation failed on chain 24: buffers between a handshake register and its scan successor and ``scan_out[24]`` had moved behind the gates
   * - E5 (released)
     - loads that carry only the scan path stay on the register. 7 cells added (the flop, four ``and2_2``, one repair buffer and one delay cell), no cell moved or resized, 14 nets routed again; the flow's own extraction reads worst setup -0.004 ns and hold 0.112 ns before and after the stage. DEF 1456314949fb.

Results
-------

All figures below come from the working build folder at the stage inputs of commit a3aa149. ``make`` rebuilt release 1.0's four routed DEFs from an empty folder with record 022's checksums (01536f9edd58, 64e226cf0704, dc8db7a5c369, f57364a9b22a), B0's partition with record 023's (6730e552ef53) and B0's base top with release 1.1's (f192e6596d10).

- ``vsf_quadrant_b0``: SIGNOFF PASS (1,316 s on a loaded machine).
- ``vsf_top_b0``: a first run, made before ``vsf_quadrant_b0`` had a sign-off of its own in this build folder, failed ``levels`` and ``lvs`` for that reason alone, as ``make signoff``'s order prevents. After it: SIGNOFF PASS, 32 checks, setup +0.223 ns and hold +0.110 ns (release 1.1: +0.226 and +0.110). Its faults all fail as required: the early and the late AXI master (slack) and release 1.1's slave (bench run ``axi_reset``). Coverage 99.6% and 99.5%, mutants 28 of 30 and 18 of 20 on B0's RTL, IR drop 0.483%, power 232.0 mW.
- ``vsf_quadrant_b0_trial``: SIGNOFF PASS. ``vsf_top_b0_trial`` on the ECO's top: SIGNOFF PASS, 32 checks, setup +0.223 ns, with its frozen check against the ECO's top.
- ``make b0-checks``: every step passed in a run whose scan shift step, ``b0-own-checks``, stopped once because two makes wrote one stamp at once (fixed in commit a3aa149); that step then passed alone. Scan shift through all 32 chains with 114 flops in chain 24, four-state reset of both levels, equivalence of both levels with B0's RTL, clock insertion 5.817 ns at most, route gates of the base and the ECO stage, hand-off timing and metal density (unchanged from release 1.1).
- Flat timing: setup +0.119 ns at ss and hold +0.039 ns at ff. Beyond the windows the AXI inputs keep 0.140 ns of setup at ss against a master at the cap + 0.32 ns and the AXI outputs 0.398 ns of hold at ff; the link outputs' hold at ff, 0.039 ns, is the thinnest. The west histogram outputs keep 0.146 and 0.140 ns of the top's share.
- Sign-off's mean arrivals: ``clk`` 5.387, 3.032 and 2.055 ns and ``axi_clk`` 5.391, 3.002 and 2.013 ns at ss, tt and ff. Release 1.1's constraints therefore ended the AXI window 4 ps after the cap + 0.32 ns at ss and 30 and 42 ps before it at tt and ff.
- ``make sim-b0`` passed all 12 runs, and ``make sim-b0-fault`` saw the ``axi_reset`` run fail on release 1.1's RTL with the case's message.
- ``make b0-spare-check``, ``make b0-spare-check-fault`` and ``make b0-trial-fault`` passed; the spare lists and the layout picture are byte-identical to release 1.1's.
- ``make b0-signoff-early``: early sign-off passed on both placed DEFs with B0's configurations.
- Release 1.0 against the AXI window's documented end (``make eco2-window-end``): AXI outputs 0.542 ns of hold at ff and AXI inputs 0.918 ns of setup at ss beyond the window, against 0.562 and 0.736 ns with release 1.0's own constraints (the same flat timing with release 1.0's file, which reproduces record 022).
- CI: ``.ci/run`` on a clean clone of a3aa149 with an empty HOME passed in 3,022 s, on a machine shared with two sign-off runs. A second run on a clean clone of b48d504, with the documents of this release, passed in 2,144 s, with the machine otherwise idle.

Not run
-------

- A ``make signoff`` from an empty build folder at a3aa149 was started beside CI and stopped for time during its second sign-off; the levels that this release changes were signed off in the working build instead, after ``make`` had rebuilt them. ``make signoff-release`` was not run, and the B0 rows of runs/signoff.csv are those of the working build's sign-off.
- The bench case runs at ENGINES = 3 and in the bench's one phase of ``axi_clk`` against ``clk``. The slave's logic is on ``axi_clk`` alone, so the phase and the engine count do not reach it, but no run shows that.

Sign-off excerpt
----------------

The summary lines of ``signoff run signoff/vsf_top_b0.toml --record --out build/signoff/vsf_top_b0`` in the working build, as printed:

.. code-block:: text

   signoff 1.6d: vsf_top_b0 (block, sky130hd); logs in /var/cache/vsf-main/signoff/vsf_top_b0
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 3 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  design       14 of 14 items passed, 11 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  crossings    2 of 2 items passed, 108 s
   PASS  bench        16 of 16 items passed, 130 s
   PASS  grid         7 of 7 items passed, 133 s
   PASS  antenna      1 of 1 items passed, 172 s
   PASS  parasitics   3 of 3 items passed, 200 s
   PASS  placement    4 of 4 items passed, 203 s
   PASS  equiv        6 of 6 items passed, 204 s
   PASS  electrical   19 of 19 items passed, 204 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  corners      12 of 12 items passed, 222 s
   PASS  macros       15 of 15 items passed, 265 s
   PASS  frozen       4 of 4 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 357 s
   PASS  exceptions   3 of 3 items passed, 357 s
   PASS  constrained  19 of 19 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 359 s
   PASS  sdc          23 of 23 items passed, 371 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  power        4 of 4 items passed, 416 s
   PASS  rtl          6 of 6 items passed, 492 s
   PASS  routing      6 of 6 items passed, 503 s
   PASS  mutants      2 of 2 items passed, 830 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  lvs          12 of 12 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 2355 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       3 of 3 items passed, 490 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vsf_top_b0: 32 passed; not applicable: rebuilt, record
