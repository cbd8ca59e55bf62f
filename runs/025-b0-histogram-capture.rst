Revision B0: the west histogram outputs' budget, and release 1.1's second release run
=====================================================================================

Record 023 left one project check failing on B0: in flat timing at ss the west merge stage took 7.366 and 7.372 ns of the top's 7.3 ns share of the histogram outputs of ``u_quadrant0`` and ``u_quadrant2``. This record gives the cause, the runs that tried to move the budget into the tree stage and failed, the step on the routed layout that closed it, and the release run of 1.1 at commit 6295f63.

Cause
-----

The partition's constraints give the top 7.3 ns of the period on the histogram outputs, counted from the mean arrival of ``clk`` at the partition's registers; the partition keeps the rest, 2.015 ns after the setup uncertainty, and uses about 1.2 ns of it. The top's flow times these paths through the partition's timing view, which gives each output as the copy delivers it now, so the flow saw 0.695 ns of slack on the worst path and had no reason to make the merge stage faster or to clock it later. Its registers sit behind a clock gate that the tree reaches early: sign-off's clock insertion report puts them at 4.90 ns at ss against the partitions' mean of 5.33 ns, which takes 0.43 ns from the share. A session on the routed layout with the flow's own extraction, counting the copy's registers midway between the slow view's earliest and latest clock tree paths behind its clock pin, read 7.329 ns for the worst output of ``u_quadrant0``, 37 ps under flat timing's 7.366 ns.

Budgets in the tree stage (not kept)
------------------------------------

Eight variants changed the top's tree-stage hook (``flow/b0_top_cts.tcl``) and rebuilt the top from record 023's placed database to the routed layout, each followed by sign-off's timing and electrical checks and by flat timing at both corners. They ran with 4 threads in variant folders of their own, from commands outside the repository, so they are not reproducible from a commit; the figures below are those runs' own.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change in the tree stage
     - West histogram share at ss (ns, of 7.3)
     - Other result
   * - H1
     - delay cells ahead of the histogram capture gates up to the mean arrival of ``clk``; each partition input's hold check moved by a minimum delay to the top's mean arrival at ff
     - 7.007
     - a hold buffer at the driver of a configuration net left 100 um of wire to a size 1 buffer, slew repair strung 12 buffers after it, and ``cfg_back[2]`` used 4.898 ns of its 4.808 ns input share; sign-off slew 0.536 ns at one buffer
   * - H2
     - as H1, the inputs' hold moved to the view's latest clock tree path behind the copy's pin instead
     - 7.490
     - one delay cell gave the gate only 0.14 ns at ss on the routed layout, where the placement estimate had given 0.18 ns; slew 0.554 ns
   * - H3
     - as H2, with each histogram output's paths moved by a maximum delay to the partition's budgeted arrival
     - 7.118
     - flat setup at ``link0_ready`` -0.029 ns; sign-off slew 0.526 ns on a partition output net with 112 um of wire and a diode; ``u_quadrant0``'s data inputs keep +0.066 ns of hold against their budget at ff
   * - H4
     - as H3, with a buffer beside every partition output that drives more than 20 um or more than one load (376)
     - 7.346
     - setup -3.2 ns at the AXI registers and the seed controllers, hold -0.038 ns at ff, slew 0.61 ns
   * - H5
     - as H4, setup repair margin 0.15 ns
     - 7.327
     - setup -1.44 ns, AXI inputs -0.78 ns beyond the window
   * - H6, H7
     - as H3, slew margin 50% in the last repair of global routing (H7 with a setup margin of 0.1 ns)
     - not reached
     - the repair inserted 67,214 buffers against the 0.5 ns limit less half, and global routing overflowed (127% of the resources)
   * - H8
     - as H3, slew margin 30%
     - within the share (flat timing listed no miss there)
     - ``u_quadrant3``'s data inputs 0.134 ns over their share; setup -0.79 ns at ``u_registers.cluster_count``, hold -0.34 ns at a memory address in sign-off
   * - H9
     - as H8, setup margin 0.1 ns
     - not reached
     - stopped after H6 to H8 failed

The tree stage places and repairs the whole top again after any change to it, and the same share came out between 7.01 and 7.50 ns where it was read. At the tree stage the flow's placement estimate of the west merge path read 5.7 to 6.4 ns of the share, up to 1.6 ns short of the routed layout, so a budget judged there does not hold after routing. No variant was kept, and the tree stage is release 1.1's of record 023.

Histogram capture step on the routed layout
-------------------------------------------

The step runs after release 1.0's rounds of routed slew repair and the diodes at the partition pins, in B0's post-route hook (``flow/b0_top_route.tcl``, configuration ``flow/vsf_top_b0/config.mk``). It extracts the routed top, measures each histogram output's use of the top's share as above, finds the clock gate of the register that each output's worst path ends at, and puts ``clkbuf_4`` cells ahead of that gate until its registers' outputs use no more than 7.15 ns (``HIST_AIM``), four at most. The aim leaves 0.15 ns, which covers the 37 ps by which flat timing read the share fuller than this extraction. The step stops with an error if a gate stays over the aim or if hold at ff behind it falls under 0.05 ns. Every other cell is locked while the new cells are legalised, and only the clock nets that they split are routed again.

Because the stages before it are unchanged and run with the same thread count, the rebuilt top reproduced record 023's layout up to the step: the step read 7.331 ns before it acted, as the session on record 023's layout had (7.329 ns, within the rounding of the two sessions).

::

    u_merge.u_west.u_sum_gate.u_cell: the top uses up to 7.137 ns of its 7.3 ns (7.331 ns before), 1 delay cells, hold 0.318 ns at ff behind it
    u_merge.u_east.u_sum_gate.u_cell: the top uses up to 6.451 ns of its 7.3 ns (6.451 ns before), 0 delay cells, hold 0.351 ns at ff behind it
    1 delay cells ahead of the histogram capture gates

Results
-------

In the working tree at 6295f63 (``make b0-top``, then the sign-offs with ``--record`` and ``make b0-checks``):

- ``vsf_top_b0``: SIGNOFF PASS, 32 checks, setup +0.226 ns and hold +0.110 ns (record 023: +0.223 and +0.110). DEF MD5 f192e6596d10.
- ``vsf_top_b0_trial``, rebuilt on the new top: SIGNOFF PASS, 32 checks; its frozen check holds the base layers and the layers above met3 against the new top.
- ``make b0-checks`` passed every step, flat timing at both corners among them. The west histogram outputs keep 0.146 and 0.139 ns of their share at ss in ``u_quadrant0`` and ``u_quadrant2`` (record 023: -0.066 and -0.072 ns); the east outputs are unchanged at 0.970 and 0.979 ns.
- The capture registers are clocked later at ff too: the west histogram outputs' hold against the partition budget at ff fell from 0.168 to 0.086 ns. Flat setup at ss is +0.078 ns (AXI inputs, record 023: +0.077) and flat hold at ff +0.039 ns (link outputs), both unchanged.
- The seed inputs of ``u_quadrant0`` still keep 1 ps of hold against their budget at ff; the step does not touch them.
- Sign-off's mean arrival of ``clk`` is 5.387 / 3.032 / 2.055 ns at ss / tt / ff (record 023: 5.384 / 3.031 / 2.054), largest insertion 5.817 ns, top flops 3.94 to 5.78 ns.
- The spare lists and the layout picture came out byte-identical to record 023's, so no spare cell moved.

signoff/pending had only this item and is removed.

Release run
-----------

At commit 6295f63 we ran ``make -j4 all`` and ``make signoff`` in a fresh clone with an empty build folder, ``make -j4 all`` and ``make signoff-release`` in a second fresh clone, and CI's command on a third clean clone with an empty HOME, each with the lock folder beside it. The three ran side by side, while the working tree's own sign-offs of the top and its trial ran in their first 20 minutes, so the times are those of a loaded machine.

- ``make -j4 all`` ended with exit 0 after 439 s and 434 s. The routed DEFs of release 1.0 have record 022's checksums (01536f9edd58, 64e226cf0704, dc8db7a5c369, f57364a9b22a), B0's partition record 023's (6730e552ef53), and B0's top f192e6596d10, the working tree's.
- ``make signoff`` ended with exit 0 after 5,789 s: SIGNOFF PASS at all eight levels, every project check of release 1.0 and of B0, flat timing of B0 at both corners among them, the spare check and the fault runs of the spare check and of the trial stage. The figures that it wrote to runs/signoff.csv equal the committed ones.
- ``make signoff-release`` ended with exit 0 after 5,049 s, SIGNOFF PASS at all eight levels with the release bars.
- CI passed in 1,486 s.

.. list-table:: Times in the release run (s)
   :header-rows: 1

   * - Level
     - Layout (``make level-times``)
     - ``make signoff``
     - ``make signoff-release``
   * - ``vsf_quadrant``
     - 99
     - 456
     - 483
   * - ``vsf_top``
     - 206
     - 866
     - 865
   * - ``vsf_top_eco1``
     - 116
     - 696
     - 688
   * - ``vsf_top_eco2``
     - 19
     - 742
     - 738
   * - ``vsf_quadrant_b0``
     - 83
     - 390
     - 341
   * - ``vsf_top_b0``
     - 211
     - 741
     - 746
   * - ``vsf_quadrant_b0_trial``
     - 7
     - 403
     - 372
   * - ``vsf_top_b0_trial``
     - 12
     - 730
     - 805

The layout times are the sums of the flow's timed steps; the sessions of the ECO, the trial stages and the histogram capture step carry no time of their own and are left out, as in record 024. Release 1.0's own checks took 487 s together, ``make b0-checks`` 165 s, the spare check 10 s, its fault runs 22 s and the trial stage's fault runs 70 s.

Not run or not checked
----------------------

- The eight tree-stage variants ran from commands outside the repository and cannot be rebuilt from a commit.
- The histogram capture step and the budget it keeps are judged on the flow's extraction of the routed top; flat timing is the check, and it read the west share 17 to 24 ps fuller than the step's own count (7.154 and 7.161 against 7.137 ns).
- The step keeps the histogram share only; the flow's stages still time the partition's ports through its views, so the seed inputs of ``u_quadrant0`` keep 1 ps of hold against their budget at ff, as in record 023.
- The release ran on a machine shared by three runs and the working tree's sign-offs.
