Release 1.1
===========

Release 1.1 is commit fba449e, whose stage inputs are those of commit a3179d2. At a3179d2 we ran ``make -j4 all`` and ``make signoff`` in a fresh clone at that commit with an empty build folder, ``make -j4 all`` and ``make signoff-release`` in a second fresh clone, and CI's command on a third clean clone with an empty HOME. Each clone had the lock folder beside it, as CI has. The three ran side by side on the same machine, so the times below are those of a loaded machine.

Build
-----

``make -j4 all`` built every level side by side and ended with exit 0 after 365 s in the first clone and 286 s in the second. Release 1.0's routed DEFs have record 022's checksums, and B0's are those of record 023:

.. list-table::
   :header-rows: 1

   * - Level
     - DEF MD5 (first 12 digits)
   * - ``vsf_quadrant``
     - 01536f9edd58
   * - ``vsf_top``
     - 64e226cf0704
   * - ``vsf_top_eco1``
     - dc8db7a5c369
   * - ``vsf_top_eco2``
     - f57364a9b22a
   * - ``vsf_quadrant_b0``
     - 6730e552ef53
   * - ``vsf_top_b0``
     - 96cd267dc3ac

The flow logs give each level's layout time in the first clone (``make level-times``, the sum of the flow's timed steps; the ECO and trial stages' own sessions carry no time and are left out):

.. list-table::
   :header-rows: 1

   * - Level
     - Timed steps
     - Seconds
   * - ``vsf_quadrant``
     - 17
     - 90
   * - ``vsf_top``
     - 17
     - 162
   * - ``vsf_top_eco1``
     - 5
     - 80
   * - ``vsf_top_eco2``
     - 4
     - 14
   * - ``vsf_quadrant_b0``
     - 17
     - 76
   * - ``vsf_top_b0``
     - 17
     - 161
   * - trials
     - 2 each
     - 7 and 14

Sign-off
--------

``make signoff`` in the first clone ran the sign-off command on all eight levels, and every run ended in SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Level
     - ``make signoff`` (s)
     - ``make signoff-release`` (s)
     - Verdict with the release bars
   * - ``vsf_quadrant``
     - 486
     - 447
     - PASS, 29 passed
   * - ``vsf_top``
     - 1,052
     - 1,030
     - PASS, 32 passed
   * - ``vsf_top_eco1``
     - 878
     - 861
     - PASS, 33 passed
   * - ``vsf_top_eco2``
     - 996
     - 965
     - PASS, 33 passed
   * - ``vsf_quadrant_b0``
     - 554
     - 448
     - PASS, 30 passed
   * - ``vsf_top_b0``
     - 981
     - 1,060
     - PASS, 33 passed
   * - ``vsf_quadrant_b0_trial``
     - 506
     - 496
     - PASS, 30 passed
   * - ``vsf_top_b0_trial``
     - 871
     - 979
     - PASS, 33 passed

Release 1.0's own checks and fault runs all behaved as in record 022, in 618 s together. Then the step ``make b0-checks`` went wrong: its list of steps was quoted, and B0's make variables hold quotes of their own, so the shell split the list and ran fragments of make commands for 1,015 s, some of which rebuilt B0's partition and trial in place. The rebuilt DEFs kept their checksums. ``make b0-spare-check`` (3 s) and ``make b0-spare-check-fault`` (9 s) passed, and we stopped the run during ``make b0-trial-fault``, after 2 hours 12 minutes. Commit fba449e runs each of B0's checks as a target of its own, and changes no input of a stage. In the same clone, checked out at fba449e, with the same build folder:

::

    b0-checks rc=2 183 s
    FAILED: b0-flat-timing-ss
    b0-spare-check rc=0 10 s
    b0-spare-check-fault rc=0 25 s
    b0-trial-fault rc=0 81 s

Every step of ``make b0-checks`` passed but flat timing at ss, which misses the west histogram outputs' budget as in record 023 (signoff/pending). The spare check and the fault runs of the spare check and of the trial stage passed. The flat timing figures of both corners and the spare check's equal record 023's.

``make signoff-release`` in the second clone ended with exit 0 after 6,299 s, with every record check within its bounds of runs/signoff.csv.

CI
--

``env -i PATH=$PATH HOME= FLOW_HOME=/opt/orfs/flow PDK_ROOT=/opt/pdk PDK=sky130A PYTHON_EXE=/opt/eda/bin/python3 bash .ci/run`` on a clean clone of a3179d2 passed in 1,553 s, within the 30-minute aim while the two other clones ran. It took B0's two levels through detailed routing and their checks (``make b0-ci``), and the lock check passed at every level with the lock folder beside the clone.

Not run or not checked
----------------------

- The release ran on a machine shared by three runs, so its times are longer than a run alone would take.
- ``make signoff`` did not run to its end as one command: B0's checks, spare checks and fault runs ran again at fba449e on the same build folder, after the run at a3179d2 was stopped.
- CI ran at a3179d2. Commit fba449e changes only the step list of ``make b0-checks``, which CI does not run.
- Flat timing at ss of B0 misses the west histogram outputs' budget (signoff/pending, record 023), so ``make signoff`` ends with exit 1 on that step.
