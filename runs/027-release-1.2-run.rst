Release 1.2: the release run
============================

Record 026 signed off release 1.2's changed levels in a working build folder. This record gives the release run that the requirements define, ``make signoff`` from a clean checkout with an empty build folder over all eight levels, and ``make signoff-release``. It failed, for a fault of the build, which commit 6741d01 mends; the run from an empty build folder at 6741d01 has not been made.

Run at 127997a
--------------

Commit 127997a has the stage inputs of release 1.2 (a3aa149). We ran ``make -j4 all`` and ``make signoff`` in a fresh clone with an empty build folder, and ``make -j4 all`` and ``make signoff-release`` in a second fresh clone, side by side, each with the lock folder beside it.

- ``make -j4 all`` ended with exit 0 after 579 s and 576 s. Every routed DEF has the checksum of the release records: release 1.0's 01536f9edd58, 64e226cf0704, dc8db7a5c369 and f57364a9b22a (record 022), B0's partition 6730e552ef53 (record 023), B0's base top f192e6596d10 (release 1.1) and B0's top after the AXI reset ECO 1456314949fb (record 026).
- ``make signoff``: SIGNOFF PASS at ``vsf_quadrant``, ``vsf_top``, ``vsf_top_eco1``, ``vsf_top_eco2`` and ``vsf_quadrant_b0``, and every project check of release 1.0 passed with its fault runs failing as required, ``make sim-b0``, ``make sim-b0-fault`` and ``make eco2-window-end`` among them. The figures that it wrote to runs/signoff.csv for these five levels equal the committed ones.
- ``vsf_top_b0`` failed: ``gatesim``, ``size`` and ``equiv`` stopped with ``files.synth: there is no file build/b0/synth/vsf_top/synth.v``. Its other checks passed except ``drc``, which ended on the SIGTERM with which the run was stopped.
- ``make signoff-release``: SIGNOFF PASS with the release bars at the same five levels. ``vsf_top_b0`` failed ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``, ``equiv``, ``rtl``, ``macros``, ``power``, ``ir``, ``levels``, ``goals``, ``faults`` and ``record``, each for a missing file under build/b0 (``there is no file build/b0/rtl/vsf_pkg.sv``, ``build/b0/tb/vsf_tb.sv`` or ``build/b0/synth/vsf_top/synth.v``) or for a figure that the missing files left unmeasured; its layout checks passed, slack with setup +0.223 ns and hold +0.110 ns. ``vsf_quadrant_b0_trial`` passed every check but ``drc``, which the stop cut off.

Cause. The sign-off of ``vsf_top_b0`` and of its trial reads B0's RTL copy, bench and synthesis in build/b0 (signoff/vsf_top_b0.toml, files.synth and the design's files). ``make all`` did not build them: ``make signoff`` made the RTL copy and the bench only through its step ``make sim-b0``, and nothing made the synthesis. In the working build of record 026 they had been made by ``make b0-synth`` on the command line. CI does not sign off these levels and did not show it.

Fix (commit 6741d01). ``make b0-all``, and so ``make all``, ``make signoff`` and ``make signoff-release``, builds ``b0-sources`` and ``b0-synth``. No stage input of a layout changed. In both clones, ``make all`` at 6741d01 then built only the RTL copy, the bench and the synthesis, in 24 s and 16 s; the synthesis is byte-identical to the working build's (MD5 2f0c5e646113), and so is the RTL copy.

Both runs were stopped once the cause was known, since a run from an empty build folder at 6741d01 takes longer than was left; see Not run.

Steps after the fix, at 6741d01
-------------------------------

In the same two build folders, at 6741d01, the steps that had failed or had not run were run again:

- ``make signoff``'s build folder: SIGNOFF PASS at ``vsf_top_b0`` (32 checks, setup +0.223 ns, hold +0.110 ns, power 232.0 mW), ``vsf_quadrant_b0_trial`` and ``vsf_top_b0_trial`` (32 checks), each by the step's own command line. The figures that they wrote to runs/signoff.csv equal the committed ones. Then ``make b0-checks`` passed, flat timing among them with setup +0.119 ns at ss and hold +0.039 ns at ff as in record 026, the scan shift of all 32 chains of the top and the 6 of the partition, and the equivalence of both levels with B0's RTL; ``make b0-spare-check`` and ``make b0-spare-check-fault`` passed, and ``make b0-trial-fault`` passed. The run ended at 09:41 UTC.
- ``make signoff-release``'s build folder: with the release bars, SIGNOFF PASS at ``vsf_top_b0`` (33 checks, ``record`` 17 of 17 within runs/signoff.csv's bounds) and ``vsf_quadrant_b0_trial`` (30 checks); ``vsf_top_b0_trial`` (33 checks). ``make signoff-release`` has thus passed at all eight levels, five of them at 127997a and three at 6741d01.

So every level and every step of ``make signoff`` has passed once, but over two commits whose layouts, constraints and tests are the same, in build folders that ``make`` did not empty between them, and not as one run.

Times
-----

.. list-table:: Times in the run at 127997a, and of the steps run again at 6741d01 (s)
   :header-rows: 1

   * - Level
     - Layout (``make level-times``)
     - ``make signoff``
     - ``make signoff-release``
   * - ``vsf_quadrant``
     - 100
     - 1,195
     - 1,175
   * - ``vsf_top``
     - 230
     - 2,435
     - 2,446
   * - ``vsf_top_eco1``
     - 139
     - 1,947
     - 1,904
   * - ``vsf_top_eco2``
     - 31
     - 2,054
     - 2,088
   * - ``vsf_quadrant_b0``
     - 91
     - 901
     - 909
   * - ``vsf_top_b0``
     - 230
     - 2,775 (at 6741d01)
     - 4,780 (at 6741d01, partly at low priority)
   * - ``vsf_quadrant_b0_trial``
     - 18
     - 1,368 (at 6741d01)
     - 1,164 (at 6741d01)
   * - ``vsf_top_b0_trial``
     - 30
     - 2,225 (at 6741d01)
     - 2,089 (at 6741d01)

The layout times are the sums of the flow's timed steps; the sessions of the ECOs and of the trial stages carry no time of their own and are left out, as in records 024 and 025. The project's checks between the two groups of sign-offs took 1,225 s together (flat timing 162 s, ``make eco-checks`` 281 s, ``make eco2-checks`` 203 s, ``make eco2-window-end`` 144 s), and at 6741d01 ``make b0-checks`` took 491 s, the spare check 39 s and its fault runs 60 s. The two runs shared the machine, and each top's sign-off took two to three times as long as in record 025; at 6741d01 the sign-offs of ``vsf_top_b0`` and of the trial levels ran side by side in the two folders; most of it is the kit's DRC deck, which runs on one core (1,400 to 1,760 s a top).

Not run
-------

- ``make signoff`` and ``make signoff-release`` from an empty build folder at 6741d01. A first attempt was started and stopped during its second level. Until that run passes, release 1.2 is not signed off as the requirements define it, and signoff/pending lists it.
- CI's command was not run on a clean clone of 6741d01 here; CI runs it on landing.
