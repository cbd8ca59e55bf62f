Whole sign-off from an empty build folder
=========================================

``make signoff`` had only been run on a build folder that held earlier results (record 010). We ran it as one command in a fresh clone of commit 19bde83, with an empty build folder. It synthesized and laid out both levels and ECO 1, wrote the hand-off views and the layout picture, ran the three sign-offs with ``--record``, and ran the project's own checks. It ended with exit 0 after 2,734 s (46 minutes).

.. code-block:: text

    SIGNOFF PASS vsf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, record
    SIGNOFF PASS vsf_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS vsf_top_eco1: 32 passed; not applicable: rebuilt, record
    route gate: 0 failed

The partition came out bit for bit as in records 008 to 010 (6_final.def), so its recorded figures did not move. The top's are those of record 013, and the run wrote them to runs/signoff.csv, which we committed (commit afb8c8e). Every own check passed: the floorplan and routed checks at both levels, scan shift through all chains, the four-state reset run, equivalence of both levels' routed netlists (and of ECO 1's with the patched RTL), the clock insertion report, flat timing with its planted fault, the formal proofs and the route gate.

Release runs
------------

The release runs compare every recorded figure and allow no open item. The partition's ran at commit 19bde83, and the two tops' at commit afb8c8e, side by side with six threads each. No input of sign-off changed between the two commits other than runs/signoff.csv.

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vsf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, goals

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vsf_top: 32 passed; not applicable: frozen, rebuilt

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vsf_top_eco1: 33 passed; not applicable: rebuilt

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vsf_quadrant``
     - ``vsf_top``
     - ``vsf_top_eco1``
   * - setup at ss (ns)
     - +0.199
     - +0.817
     - +0.207
   * - hold at ff (ns)
     - +0.098
     - +0.073
     - +0.085
   * - port skew at ss (ns)
     - 0.079
     - 0.316
     - 0.333
   * - clock skew (ns)
     - 0.206
     - 0.846
     - 0.865
   * - static IR drop
     - 0.021%
     - 0.470%
     - 0.470%
   * - power on the workload (mW)
     - 22.82
     - 229.79
     - 229.80
   * - lines and branches covered
     - 98.82%, 98.26%
     - 99.56%, 99.53%
     - 99.56%, 99.53%
   * - mutants caught, all and control
     - 30 of 30, 17 of 20
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - faults caught
     - 4 of 4
     - 16 of 16
     - 2 of 2

ECO 1 against the frozen top: 71 cells added, 53 removed, 190 resized, 307 moved and 6,595 nets routed again, with ports, pins, pin order, outline and clock tree unchanged. Flat timing of ECO 1: setup +0.004 ns at ss and hold +0.040 ns at ff, with the link and vertex neighbours timed up to the cap. The clock insertion report of ECO 1 puts the top's own flops at 4.231 to 5.886 ns, the partition pins at 3.311 to 3.312 ns and the partitions' flops at 3.930 to 5.342 ns, with the latest sink at 5.886 ns.

CI
--

``.ci/run`` on a clean clone of commit 1df7b96, with an empty home folder, passed in 770 s (12.8 minutes). Its routed DEFs of the partition, the frozen top and ECO 1 are bit for bit those that this record signed off. It runs only the function groups of sign-off, and the layout checks, the planted faults of every own check and the route gate.

Not run
-------

- The release runs were not repeated on CI's clone. They read the same DEFs.
