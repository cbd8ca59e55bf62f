Runs
====

The table has one row per run that decided something, failed ones too, and each record gives the cause, the fix and the figures before and after. WNS and TNS are setup at the slow corner (ss, 1.60 V, 100 C) with 5% derates and 0.3 ns uncertainty. Overflow is the trial global route's, counted as gcell edges short of tracks. Edges over the adjusted capacity that still have free tracks are not counted (25 at the routed top of record 013, GRT-9010). Hold, DRC count and area stand where the run measured them.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Outcome
   * - 001
     - both
     - synthesis
     - -1.28 / -8.74 (unbuffered)
     - 
     - 
     - 
     - 
     - 20,444 / 18,193 cells
     - ENGINES = 3 chosen
   * - 002, first run
     - ``vsf_quadrant``
     - placement
     - +0.043
     - 0
     - +0.038 at ff, ideal clock
     - 
     - 
     - 599.84 x 688.16 um, 63.3%
     - kept
   * - 002, second run
     - ``vsf_quadrant``
     - placement
     - +0.14
     - 0
     - 
     - 
     - 
     - 63.4%
     - kept
   * - 003
     - ``vsf_top``
     - placement, trial global route
     - -3.39
     - -13.56
     - 
     - 13,035
     - 
     - 6.757 mm2
     - overflow, not kept
   * - 004, r1
     - ``vsf_top``
     - placement, trial global route
     - -2.32
     - -2.46
     - 
     - 3,968
     - 
     - 6.757 mm2
     - overflow, not kept
   * - 004, r31
     - ``vsf_top``
     - placement, trial global route
     - +1.19
     - 0
     - 
     - 12
     - 
     - 6.757 mm2
     - kept for the final placement
   * - 004, final
     - ``vsf_top``
     - placement
     - +1.83
     - 0
     - +0.040, ideal clock
     - 
     - 
     - 6.757 mm2, 17.6% of free core
     - kept
   * - 005
     - ``vsf_quadrant``
     - GDS, whole sign-off
     - +0.149 (extracted)
     - 0
     - +0.131 at ff
     - 0
     - 0
     - 72.3% with taps
     - SIGNOFF FAIL in structure, gatesim and record, none of them in the layout, mended by commit 1dbc07b
   * - 006
     - ``vsf_top``
     - GDS, whole sign-off
     - +0.594 (extracted)
     - 0
     - +0.083 at ff
     - 0
     - 0
     - 6.757 mm2, 77.6%
     - SIGNOFF FAIL (clock slew at tt, 209 slew misses at ss), which record 008 closed
   * - 007
     - both
     - mutants on the frozen RTL
     - 
     - 
     - 
     - 
     - 
     - 
     - survivors answered by tests or argument
   * - 008
     - ``vsf_quadrant``
     - GDS, whole sign-off
     - +0.199 (extracted)
     - 0
     - +0.098 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3%
     - SIGNOFF PASS
   * - 008
     - ``vsf_top``
     - GDS, whole sign-off
     - +0.908 (extracted)
     - 0
     - +0.070 at ff
     - 0
     - 0
     - 6.724 mm2, 77.7%
     - SIGNOFF PASS, after earlier runs of the record failed drc (nwell.2a) and ir (old feed points)
   * - 009
     - both
     - release sign-off of the record 008 layout
     - +0.199 / +0.908 (extracted)
     - 0
     - +0.098 / +0.070 at ff
     - 0
     - 0
     - unchanged
     - SIGNOFF PASS with the release bars
   * - 010, new RTL
     - ``vsf_top``
     - GDS, layout sign-off
     - +1.156 (extracted)
     - 0
     - -0.050 at ff
     - 0
     - 0
     - 6.724 mm2
     - SIGNOFF FAIL (antenna, slew, hold, port skew), not kept
   * - 010, ECO on routed database
     - ``vsf_top``
     - detailed routing
     - 
     - 
     - 
     - 
     - 5 to 29,091
     - 
     - opens or shorts, not kept
   * - 010, ECO 1
     - ``vsf_top_eco1``
     - GDS, release sign-off
     - +0.891 (extracted)
     - 0
     - +0.083 at ff
     - 0
     - 0
     - 6.724 mm2, 77.7%
     - SIGNOFF PASS, the top handed off
   * - 011
     - both
     - own netlist checks
     - 
     - 
     - 
     - 
     - 
     - 
     - four-state reset led to the reset of ``vertex_bop`` and ``vertex_eop``, and all pass since
   * - 012
     - both
     - placement figures of the frozen layouts
     - -0.17 / +0.84
     - -0.95 / 0
     - +0.04, ideal clock
     - 
     - 
     - 63.8% (partition)
     - record only, no flow run, and the build of record 014 placed both again with the same figures
   * - 013, run 1
     - ``vsf_top``
     - detailed routing
     - 
     - 
     - -0.123 (flow, ``link0_ready``)
     - 
     - 0
     - 
     - hold repair against the slow corner's gap at both corners, not kept
   * - 013, run 2
     - ``vsf_top``, ``vsf_top_eco1``
     - GDS, timing sign-off
     - +0.742 / +0.579 (flow)
     - 0
     - +0.088 / +0.099 (flow)
     - 
     - 0
     - 
     - frozen top fails slew (0.5039 ns at ``u_quadrant2/map2_addr[3]``), not kept
   * - 013, runs 3 and 4
     - ``vsf_top``, ``vsf_top_eco1``
     - GDS, timing sign-off
     - -0.026 (ECO 1, ``rst_n``)
     - 
     - 
     - 
     - 0
     - 
     - wider slew margin on partition nets, then release of the net, not kept
   * - 013, run 5
     - ``vsf_top``, ``vsf_top_eco1``
     - GDS, timing sign-off
     - +0.817 / +0.207 (extracted)
     - 0
     - +0.073 / +0.085 at ff
     - 0
     - 0
     - 6.724 mm2
     - buffer beside the partition pin, timing and electrical pass (whole sign-off in record 014)
   * - 014
     - all three
     - ``make signoff`` on an empty build folder, release sign-off
     - +0.199 / +0.817 / +0.207 (extracted)
     - 0
     - +0.098 / +0.073 / +0.085 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level, in 46 minutes from empty, the top of ECO 1 handed off
   * - 015, run 1
     - ``vsf_top``, ``vsf_top_eco1``
     - GDS, timing and electrical sign-off
     - +0.275 / -0.309 (extracted)
     - 
     - +0.084 / +0.038 at ff
     - 0
     - 0
     - 6.724 mm2
     - ties padded in every legalization, slew over 0.5 ns on nets across the cluster, padding dropped
   * - 015, run 2
     - ``vsf_top``, ``vsf_top_eco1``
     - GDS, timing and electrical sign-off
     - -1.565 / -2.062 (extracted)
     - 
     - +0.090 / +0.090 at ff
     - 3,034
     - 
     - 6.724 mm2
     - met5 over the partitions closed to global routing, dropped
   * - 015, run 4
     - all three
     - ``make signoff``
     - +0.199 / +0.817 / +0.016 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level with ECO 1 gating the link ready outputs (R7)
   * - 016, timing stage
     - ``vsf_top_eco1``
     - timing stage after routing, timing and electrical sign-off
     - +0.209 (extracted)
     - 0
     - +0.087 at ff
     - 
     - 0
     - 6.724 mm2
     - six cells sized on the reset path, kept
   * - 016, from empty
     - all three
     - ``make signoff`` on an empty build folder
     - +0.199 / +0.817 / +0.209 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level, own checks with via resistance and diodes
   * - 017
     - all three
     - ``make signoff`` on an empty build folder; hand-off timing; timing stage faults
     - +0.199 / +0.817 / +0.209 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level; hand-off constraints agree with the project's; the stage's three guards seen failing
   * - 018
     - all three
     - ``make signoff`` on an empty build folder, with the hand-off checks
     - +0.199 / +0.817 / +0.209 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level; same layouts as record 016; hand-off timing and the fault runs as expected
   * - 019
     - ``vsf_quadrant`` in ECO 1's flat design
     - setup of the worst partition path at ss, five ways (``make setup-cause``)
     - +0.004 flat and alone with our extraction / +0.199 with sign-off's
     - 
     - 
     - 
     - 
     - 
     - the 195 ps between the two figures is the extraction; via resistance 0.2 ps, the top's tree and derate none; records 008 and 017 corrected
   * - 020
     - ``vsf_top_eco2``
     - ECO 2 on ECO 1's routed database, trial sign-off, flat timing
     - +0.207 (extracted)
     - 0
     - +0.088 at ff, against the AXI master's new window
     - 0
     - 0
     - 6.724 mm2, 208 cells added
     - AXI master's window widened to 0.30 ns before our mean arrival and 0.32 ns after the cap; trial sign-off passed all but lvs, levels and record, which need the whole run
   * - 021
     - all four
     - record only, violation classes from the first whole sign-off (005, 006, 010, 020) to the last (016 to 018, 022)
     - +0.199 / +0.817 / +0.209 / +0.207 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 / +0.088 at ff
     - 0
     - 0
     - unchanged
     - no flow run, every class at zero at the last sign-off, where the frozen top's first pass had 209 slew and 15 clock slew misses
   * - 022
     - all four
     - ``make signoff`` and ``make signoff-release`` on an empty build folder at commit 477a2b5, release 1.0
     - +0.199 / +0.817 / +0.209 / +0.207 (extracted)
     - 0
     - +0.098 / +0.073 / +0.087 / +0.088 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 74.3% with taps / 6.724 mm2
     - SIGNOFF PASS at every level with and without the release bars; every own check and fault run as expected; CI passed on a clean clone
   * - 023, top from global placement
     - ``vsf_top_b0``
     - routed
     - -0.309 (AXI inputs)
     - 
     - 
     - 
     - 0
     - 77 spare groups
     - tree 1.4 ns earlier than release 1.0's; root delay added; 147 cells beyond the spares' reach
   * - 023, top variants
     - ``vsf_top_b0``
     - routed
     - -0.861 to +0.561
     - 
     - -0.091 to +0.111
     - 
     - 0
     - 70 to 137 spare groups
     - spares after detailed placement; tree aim 0.25 ns; trunk split; slew repair after the antenna repair
   * - 023
     - ``vsf_quadrant_b0`` / ``vsf_top_b0`` / trials
     - signed off
     - +0.449 / +0.223 (extracted)
     - 0
     - +0.132 / +0.110 at ff
     - 0
     - 0
     - 596.16 x 685.44 um, 75.4% with taps / 6.724 mm2; spares 1.58% / 2.57%
     - SIGNOFF PASS at both B0 levels and both trial levels; flat budget of the west histogram outputs missed by 72 ps
   * - 024
     - all eight
     - ``make -j4 all``, ``make signoff`` and ``make signoff-release`` on empty build folders at commit a3179d2, and ``make b0-checks`` at fba449e, release 1.1
     - as records 022 and 023
     - 0
     - as records 022 and 023
     - 0
     - 0
     - release 1.0's DEF checksums unchanged
     - SIGNOFF PASS at all eight levels with and without the release bars; CI passed in 1,553 s; B0's flat budget miss as in record 023
   * - 025, tree-stage variants
     - ``vsf_top_b0``
     - routed (two stopped at global routing)
     - -3.23 to +0.10 (flat)
     - 
     - -0.34 to +0.06
     - 127% in two
     - 
     - 
     - budgets of the partition ports moved into the tree stage in eight variants; none kept
   * - 025
     - ``vsf_top_b0`` / trial
     - signed off
     - +0.226 (extracted)
     - 0
     - +0.110 at ff
     - 0
     - 0
     - one ``clkbuf_4`` ahead of the west merge's clock gate
     - SIGNOFF PASS at the top and its trial; flat timing and every B0 check pass, west histogram share +0.139 ns; release run at 6295f63: ``make signoff`` and ``make signoff-release`` exit 0 at all eight levels, release 1.0's DEF checksums unchanged, CI passed in 1,486 s
   * - 026, new top from B0's netlist
     - ``vsf_top_b0``
     - routed, seven variants
     - -0.267 (flat, a scan path)
     - 
     - -0.163 at ss and -0.138 at ff (flat)
     - 
     - one short left in two variants
     - 
     - the west merge stage 0.35 ns further over its share than release 1.1's placement; sign-off slew, antenna and clock port skew misses in turn; not kept
   * - 026
     - ``vsf_top_b0`` / trial
     - signed off
     - +0.223 (extracted)
     - 0
     - +0.110 at ff
     - 0
     - 0
     - release 1.1's routed top plus 7 cells of the AXI reset ECO
     - SIGNOFF PASS at both B0 levels and both trials, with the AXI reset of B0's RTL and the AXI window ending at the cap + 0.32 ns; every B0 check and flat timing pass (AXI inputs +0.140 ns beyond the window's end); release 1.0's DEF checksums and release 1.1's base top reproduced; CI passed at a3aa149 in 3,022 s; no release run of all eight levels
   * - 027
     - all eight
     - ``make signoff`` and ``make signoff-release`` on an empty build folder at commit 127997a, release 1.2
     - +0.223 (``vsf_top_b0``, extracted)
     - 0
     - +0.110 at ff
     - 0
     - 0
     - every routed DEF with its release record's checksum
     - failed: ``vsf_top_b0`` read B0's synthesis, RTL copy and bench, which ``make all`` did not build; fixed by commit 6741d01, after which every step that had failed or had not run passed, the sign-offs of ``vsf_top_b0`` and of both trial levels with and without the release bars and B0's checks, spare checks and fault runs; no run from an empty build folder at 6741d01
