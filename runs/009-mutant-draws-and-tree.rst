Other mutant draws, planted faults, the top clock tree's depth, and release sign-off
====================================================================================

Record 008 left both levels signed off on one draw of mutants, and the top's clock tree 0.9 ns later than on the layout before it, with the cause untraced. These runs drew the mutants twice more, added tests for the survivors that a legal input reaches, kept two proofs in the repository, put each design review finding back into a copy of the RTL as a sign-off fault, traced the tree's depth, and ran both levels' sign-off with the release bars. The layout is that of commit d405d18 throughout. Its netlists, DEFs and GDS are unchanged.

Mutant draws
------------

We ran the mutant check with seeds 2 and 3 at both levels (``signoff run ... --only mutants --seed N``). Every draw passed its bars, but seed 2 left four survivors of 30 at each level, and three of them change an output under legal input.

- Top survivor 6 holds bit 12 of one lane's predicted z at 0. A prediction below 0 or above 4095, within tolerance of a layer-2 cluster at the edge of the z grid, is accepted by the design and rejected by the mutant. The overflow run now has two configurations with their beamline at the grid's low and high edges (ratios 1.0, extrapolation 1.0, back 0), two events each, so that every engine and lane predicts outside the grid.
- Top survivor 9 inverts one bit of a quadrant's reset configuration (``tol_z`` 0x10 becomes 0x11). It shows on any event that runs on the defaults with a residual of exactly 17. A tolerance-edge event, with layer-2 clusters at the tolerance and one past it in z and in phi and each quadrant in its own peak bin, now runs in the framing run, before any commit, and in the core-reset run after its last reset.
- Partition survivor 9 clears bit 0 of one engine's summed count for one bin, which shows when that engine leads a bin with an odd count. The overflow run gained 64 split events with one to four layer-2 clusters per window bin, and the case generator checks that each leading engine's sums set and clear every bit.

Each of these three is now caught by its draw. The model was checked against doc/interface.rst for every rule that the new events use (the tolerance compare, unclamped integer predictions, start cells, bins and merged sums), and the generator rejects an event in which a changed tolerance would change nothing.

.. list-table:: Mutants caught, all / control
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - ``vsf_top``, default
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - ``vsf_top``, seed 2
     - 26 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - ``vsf_top``, seed 3
     - 28 of 30 / 19 of 20
     - 28 of 30 / 19 of 20
   * - ``vsf_quadrant``, default
     - 30 of 30 / 17 of 20
     - 30 of 30 / 17 of 20
   * - ``vsf_quadrant``, seed 2
     - 26 of 30 / 16 of 20
     - 27 of 30 / 17 of 20
   * - ``vsf_quadrant``, seed 3
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20

The gain in control mutants at partition seed 2 is survivor 100, which the sign-off command proved equivalent on the rerun. The bench still has 11 runs, now 7.2 s together in sign-off's Verilator runs (6.2 s before), and coverage is unchanged (top 99.56% of lines and 99.53% of branches, partition 98.82% and 98.26%).

The other survivors change no output under legal input:

- A bin's or an entry's clock-gate enable stuck open, or a gate's scan enable inverted (top seed 2 survivors 4 and 95 and seed 3 survivors 18 and 102, partition seed 2 survivor 92 and seed 3 survivor 2). The register then reloads the value it holds, so only power changes.
- A clock gate's clock inverted (top seed 2 survivor 29, partition seed 2 survivor 3). The count updates half a cycle early, and the drain ends every update before its beat is read.
- A valid or ready that loses its reset term (partition seed 2 survivor 91 and seed 3 survivors 92 and 98, top seed 3 survivor 14). Its source is cleared at the first edge of a legal reset, so the second edge clears it too, or a fill writes every entry before it is dealt.
- ``seed_return_valid`` stuck at 1 (partition seed 2 survivor 8) and ``fill_start`` stuck at 1 as the load of ``seed_write_present`` (seed 3 survivor 102). The partition reads only seeds below the half's fill count, so every seed read returns valid. This rests on the top's behaviour and is argued, not proved.
- The dealer's refill compare with one index bit stuck at 0 (partition seed 2 survivor 2). It closes buffer 0 for one cycle at unit 45, while the next window's reads always start at unit 42. The 6,144 such starts in the 11 runs were all at 42. A proof on the real event control, window and dealer was undecided after 1,800 s, so this survivor rests on the argument and the probe.
- The stored seed's z bit 11 inverted at its register (partition seed 3 survivor 15). The inverted register feeds itself, so the bit flips on each of the 15 hold cycles, and the store takes it exactly 16 cycles after the load, when it is true again.

Proofs
------

``make formal`` runs two SymbiYosys jobs from tests/formal on the RTL as it stands, with the assertions in checker modules bound into the units, and passes only when each task ends as expected. It runs in CI and takes about 6 s.

.. list-table::
   :header-rows: 1

   * - Job and task
     - Property
     - Result
   * - ``engine_valids``, ``lone_partial``
     - the real dealer driving three real engines never leaves a unit alone in an engine's partial stage (record 008, survivor 114)
     - proved (abc pdr)
   * - ``engine_valids``, ``free_valid``
     - the same with the engines' unit valids left free
     - fails at step 4, as expected
   * - ``engine_valids``, ``partial_reach``
     - the partial stage is reached with the delta stage empty
     - covered
   * - ``window_fill``, ``seed_write``
     - the window writes a seed exactly 16 cycles after its fill starts (survivor 15 above)
     - proved (abc pdr)
   * - ``window_fill``, ``early_write``
     - the same with a distance of 15
     - fails at step 29, as expected

The target was also seen to fail with one expected outcome flipped, with the prover replaced by a command that writes nothing, and with a proof whose time limit was cut so that it ended undecided.

Planted design faults
---------------------

Each design review finding that a testbench run covers (S1, S6, S7, S8, M2, M3, M4, R1, R2, R3, R4, R6) is now kept as a patch in tests/faults that puts back the design the finding describes, and is listed under ``[[fault]]`` with the run that must fail on it. M3 has two patches, one for the unclamped window and one for the beamline bin. Sign-off's faults check applies each patch to a copy of the project and runs the bench. Every run named in the review table failed on its fault, for the reason that the finding gives.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fault put back
     - Run that fails
   * - S1
     - each engine takes whole layer-1 candidates (6, 5 and 5)
     - ``workload``: a seed takes 24 cycles, over 22
   * - S6
     - the ingest pairs the links' headers without comparing event numbers
     - ``core_reset``
   * - S7
     - the partitions read the shadow registers, with no commit
     - ``config``
   * - S8
     - the histogram bin gates close during reset
     - ``core_reset``: stale counts after the reset
   * - M2
     - the far controllers take the swap token straight from the ingest
     - ``halves``
   * - M3
     - window start cells not clamped, and a beamline z past the histogram kept
     - ``overflow``, for each patch
   * - M4
     - link ready not held low while ``scan_en`` is high
     - ``scan``
   * - R1
     - read halves switch when the token passes
     - ``halves``
   * - R2
     - a packet cut by a new ``bop`` gets no end marker
     - ``framing``
   * - R3
     - the working set loads when the headers agree, before every partition has started
     - ``config``: a packet mixes two configurations
   * - R4
     - the working set loads from the shadow registers
     - ``config``
   * - R6
     - a ``COMMIT`` write is accepted while ``rst_n`` is low
     - ``core_reset``

The faults check took 3.0 minutes at the partition (4 faults) and 4.3 at the top (9 faults) on seven threads. Two points stand out. The M2 fault fails ``halves`` only on the map controller's own assertion that a write never meets the read half. With that assertion removed on a scratch copy, ``halves`` passed and only the random runs failed, on the model comparison. No event of the halves case ends with a late cluster for the far quadrants. The R3 patch keeps the event opening gated and loads only the configuration early, because dropping the gate altogether would also bring back R1.

Top clock tree
--------------

We rebuilt the layout of commit 3287bbd, the one before the centre register moved, in a scratch folder with the same thread counts. Its insertion report gave 2.41 ns at the partition pins and 4.85 ns at most, exactly as in record 008. We then traced the clock from the ``clk`` pin to one partition pin on both layouts.

.. list-table:: Clock arrival at ss along the path to ``u_quadrant0/clk`` (ns)
   :header-rows: 1

   * - Stage
     - Commit 3287bbd
     - Commit d405d18
   * - port buffer (``clkbuf_16``)
     - 0.27
     - 0.29
   * - inverter levels of the built tree, to the leaf that feeds the trunk
     - 6 levels, 1.60
     - 12 levels, 2.49
   * - trunk and centre tap (``clkbuf_16`` each)
     - 2.41
     - 3.29

The trunk and tap take 0.8 ns on both layouts. All of the rise is in the built tree, whose shortest path from the root grew from 8 to 14 levels, and whose earliest register arrival, as the builder estimated it before routing, moved from 2.34 to 3.33 ns. On the new placement the tree builder reported that its cells could not hold the slew and load limits in a tree of usual size, and built the tree for limits 1.6 times as wide (the log lines are in tools/README.rst). The sinks and settings are the same on both layouts, so the new placement alone sets this off. We did not rebuild the tree. Every limit is met with it (5.85 ns against 6.8 ns, port skew 0.298 ns against 0.5 ns), and a new tree would need the top's routing and repair closed again.

Release sign-off
----------------

Both levels were signed off again with the bench of commit 05f1762, first with ``--record`` (runs/signoff.csv came out unchanged), then with ``--release`` (``make signoff-release``), which compares every recorded figure and allows no open item. With the faults of commit de7ea9b listed (no later commit changes an input of sign-off), the release runs end in SIGNOFF PASS at both levels, with 29 checks passed at the partition and 32 at the top. The record check passed 15 items at the partition and 17 at the top. CI's command on a clean clone of commit 27d05b7 passed in 13.2 minutes, and its netlists and routed DEFs were bit-identical to those judged here.

The check lines of the two release runs (figures lines cut after the slacks):

::

    signoff 1.6d: vsf_quadrant (block, sky130hd); logs in build/signoff_release/vsf_quadrant
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    N/A   macros       the layout holds no macro
    PASS  structure    7 of 7 items passed, 19 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  crossings    2 of 2 items passed, 34 s
    PASS  antenna      1 of 1 items passed, 38 s
    PASS  grid         7 of 7 items passed, 39 s
    PASS  bench        14 of 14 items passed, 47 s
    PASS  equiv        5 of 5 items passed, 54 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  slack        30 of 30 items passed, 83 s
    PASS  exceptions   3 of 3 items passed, 123 s
    PASS  constrained  19 of 19 items passed, 123 s
    PASS  clocks       10 of 10 items passed, 123 s
    PASS  sdc          22 of 22 items passed, 124 s
    PASS  routing      6 of 6 items passed, 138 s
    PASS  gatesim      22 of 22 items passed, 190 s
    PASS  power        3 of 3 items passed, 243 s
    PASS  ir           2 of 2 items passed, 255 s
    PASS  lvs          9 of 9 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 305 s
    PASS  mutants      2 of 2 items passed, 350 s
    PASS  drc          3 of 3 items passed, 416 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    PASS  faults       4 of 4 items passed, 86 s
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_seed_interval_cycles=22 synth_cells=20167 die_area_um2=4.0863e+05 core_area_um2=4.0164e+05 cell_area_um2=2.9174e+05 wire_length_um=9.4754e+05 power_mw=22.819 period_ns=9.615 setup_slack_ns=0.19902 hold_slack_ns=0.098264 ...
    SIGNOFF PASS vsf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, goals

::

    signoff 1.6d: vsf_top (block, sky130hd); logs in build/signoff_release/vsf_top
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 4 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  crossings    2 of 2 items passed, 51 s
    PASS  placement    4 of 4 items passed, 57 s
    PASS  grid         7 of 7 items passed, 73 s
    PASS  antenna      1 of 1 items passed, 79 s
    PASS  bench        15 of 15 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  parasitics   3 of 3 items passed, 96 s
    PASS  electrical   19 of 19 items passed, 98 s
    PASS  corners      12 of 12 items passed, 100 s
    PASS  slack        36 of 36 items passed, 100 s
    PASS  macros       15 of 15 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 129 s
    PASS  exceptions   3 of 3 items passed, 170 s
    PASS  clocks       16 of 16 items passed, 171 s
    PASS  constrained  19 of 19 items passed, 171 s
    PASS  sdc          23 of 23 items passed, 173 s
    PASS  gatesim      22 of 22 items passed, 174 s
    PASS  power        4 of 4 items passed, 211 s
    PASS  rtl          6 of 6 items passed, 217 s
    PASS  routing      6 of 6 items passed, 228 s
    PASS  ir           2 of 2 items passed, 454 s
    PASS  mutants      2 of 2 items passed, 470 s
    PASS  lvs          12 of 12 items passed, 681 s
    PASS  drc          3 of 3 items passed, 975 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       9 of 9 items passed, 192 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_seed_interval_cycles=22 synth_cells=13511 die_area_um2=6.7242e+06 core_area_um2=6.4481e+06 cell_area_um2=3.1557e+05 wire_length_um=2.0334e+06 power_mw=229.6 period_ns=9.615 setup_slack_ns=0.90809 hold_slack_ns=0.069845 ...
    SIGNOFF PASS vsf_top: 32 passed; not applicable: frozen, rebuilt

Not run or open
---------------

- The refill proof for partition seed 2 survivor 2 was undecided and is not kept. Survivors 8 and 102 rest on an argument about the top.
- The top's tree stays 0.9 ns deeper than on the layout before, and the partition pins at 3.29 ns are over the plan's 2.5 ns.
- Flat setup across both levels keeps 4 ps inside a partition copy (record 008). The path starts at a configuration register of the partition's control unit.
- The halves run has no event that would catch the M2 fault without the map controller's assertion.
