Whole sign-off from an empty build folder with the hand-off checks
=================================================================

Record 017 started ``make signoff`` at commit 36f4897, the first commit whose sign-off target also runs the hand-off timing check and the timing stage's fault runs, but did not complete it. We ran it to the end at commit e5d4e67, which adds only documents to 36f4897, in a fresh clone with an empty build folder on a newly set-up machine with the tool versions of tools/README.rst.

Result
------

``make signoff`` ended with exit 0 after 3,181 s. Every step passed, and the last three gave the results of record 017.

.. code-block:: text

    SIGNOFF PASS vsf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, record
    SIGNOFF PASS vsf_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS vsf_top_eco1: 32 passed; not applicable: rebuilt, record
    PASS handoff_timing vsf_top/func/slow: 642 figures, 317 ports, worst setup 0.259, worst hold 0.361 ns; all agree within 0.002 ns
    PASS handoff_timing vsf_top/func/fast: 642 figures, 317 ports, worst setup 2.963, worst hold 0.074 ns; all agree within 0.002 ns
    FAIL handoff_timing fault: 577 figures, 285 ports, worst setup 0.004, worst hold 0.443 ns; 2 figures differ
    [ERROR FLW-0812] Timing ECO: antenna violations after routing
    [ERROR FLW-0811] Timing ECO: the router left violations, listed in .../eco1_fault_obstruct/5_2_route_timing_drc.rpt
    [ERROR FLW-0813] Timing ECO: setup or hold missed after the stage

The last four lines are the fault runs, which must fail. All twelve hand-off timing pairs passed. The three final DEFs have the MD5 checksums of records 016 and 017 (partition 01536f9edd58, frozen top 64e226cf0704, ECO 1 dc8db7a5c369), and runs/signoff.csv and the layout picture came out unchanged, so every figure of the README stands as run here.

.. list-table::
   :header-rows: 1

   * - Commit
     - Build
     - Time (s)
     - Outcome
   * - feca1c3 (record 017)
     - without the last three steps
     - 3,187
     - SIGNOFF PASS at every level
   * - e5d4e67
     - whole
     - 3,181
     - SIGNOFF PASS at every level, hand-off timing and the three fault runs as expected

The hand-off checks and the fault runs take under a minute of the total, since they read the databases that the earlier steps made. Nothing was changed after the run. CI passed on a clean clone of the same commit with an empty HOME in 938 s.
