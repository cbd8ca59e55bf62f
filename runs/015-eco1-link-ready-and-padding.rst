ECO 1 link ready, tie-cell padding and sign-off
===============================================

This record covers three changes after record 014 and the sign-off that followed them. ECO 1 now also gates the link ready outputs with the receivers' reset (review case R7). We tried tie-cell padding in every legalization and took it out again. The project's own checks, the testbench and the partition's IR drop got the faults and inputs that they lacked.

Tie-cell padding in every legalization
--------------------------------------

A conb_1 beside some cells (o21ai_0, and3_1) breaks the kit's npc.2 rule, and our hooks padded ties only in the clock tree and global routing stages. We added the padding to the detailed placement stage of both levels and to the top's post-route repair session and ECO 1's session (commit efa7783). The partition came out with setup +0.346 ns and hold +0.119 ns. Both tops were routed differently, and sign-off's timing and electrical checks failed on them.

.. code-block:: text

    vsf_top        fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf19873/A 0.5182 ns (at most 0.5), antbuf19945/A 0.5108 ns
    vsf_top_eco1   fail slew/func/ss_100C_1v60: 4 pins over; worst load_slew19984/A 0.5924 ns (at most 0.5), load_slew19909/A 0.5924 ns
                   fail setup/func/ss_100C_1v60: -0.30922 ns (at least 0), rst_n to reset_west_n$_DFF_P_/D

The slew misses sit on nets that cross the partition cluster on met5, where no buffer can be placed. Net ``net19122`` runs 1.24 mm on met5 over ``u_quadrant2`` and ``u_quadrant3``, from a clkbuf_16 west of the cluster to a buf_12 east of it. Sign-off extracts 0.305 pF and 418 ohm on it. The post-route repair could not meet its slew less the margin (RSZ-9430), and the router's own extraction put it under 0.5 ns. In record 014 the same transport bus of the merge went round the north of the cluster, with a repair buffer at 1328 um. Both layouts hold about twenty such crossings, and the padding only decided which way the router took them.

We then closed met5 over the partitions to global routing, as the corner SRAMs already are. Global routing ended with 3,034 gcell edges short of tracks, and the frozen top missed slew by up to 2.5 ns and setup by 1.57 ns. We dropped that as well.

With the padding in the routing session alone (no padding in detailed placement), ECO 1 left three pins over the slew limit by 2 ps. We went back to the padding of record 014 (commit 8285c75). The frozen top and the partition then came out bit for bit as in record 014. In the signed-off layouts 257 conb_1 cells stand in the top and 3 in the partition, and none abuts an o21ai_0 or an and3_1. Sign-off's drc check, which runs the kit's deck, passes at every level.

.. list-table::
   :header-rows: 1

   * - Run
     - Padding
     - ``vsf_top`` at ss
     - ``vsf_top_eco1`` at ss
   * - record 014
     - clock tree, global route
     - +0.817 ns, slew met
     - +0.207 ns, slew met (ECO 1 without R7)
   * - 1
     - every legalization
     - +0.275 ns, 2 pins over (0.518 ns)
     - -0.309 ns, 4 pins over (0.592 ns)
   * - 2
     - every legalization, no met5 over partitions
     - -1.565 ns, 42 pins over (2.535 ns)
     - -2.062 ns, 38 pins over (2.37 ns)
   * - 3
     - every session but detailed placement
     - not timed
     - +0.015 ns, 3 pins over (0.502 ns)
   * - 4 (this record)
     - clock tree, global route
     - +0.817 ns, slew met
     - +0.016 ns, slew met

The first three runs were judged by sign-off's timing and electrical checks alone, on their own output folders.

ECO 1, link ready in reset
--------------------------

``link*_ready`` came from a register, so it could still be high in the cycle after the first edge that samples ``rst_n`` low. A word whose handshake fell on the second edge, the first at which the receivers are in reset, was taken and then dropped by the reset (doc/design_review.rst, R7). ECO 1 now gates each ready output with the receivers' reset input (eco/3_link_ready_in_reset.patch). The script adds an and2_1 after each ready driver and a buf_8 beside the west reset register to drive them, eight ECO cells in all. The reset tree reaches the receivers about 2 ns later at ss, and a first try that took the reset there missed setup at the ports by up to 1.33 ns at placement.

The bench patch (eco/4_link_ready_in_reset_bench.patch) offers a word on each waiting link at that edge, and a port monitor fails the run on any ready output that is high while the core logic is in reset. The fault with the frozen ready put back fails ``test=core_reset``:

.. code-block:: text

    eco1_link_ready_in_reset caught by bench:run/test=core_reset: BENCH FAIL, after: ERROR at 567344 (cycle 59):
      link ready 111, valid 000 at an edge where the core logic is in reset

The equivalence check proves the routed netlist equal to the patched RTL, and fails with one of the three gates left out. ECO 1's worst setup path is still the reset path from the north pin to the west reset register, now +0.016 ns at ss against +0.207 ns in record 014. The ECO routes the top again from global routing, and the last hop into that register now goes through a buf_1 (0.39 ns).

Checks, bench and IR drop
-------------------------

- The clock insertion report compares the sinks that it measures with the netlists' flops, gates and SRAM clock pins (5,847 at the top, 4,939 in each copy), reports the skew of the registers behind every port group, the reset ports included, and fails on a limit below the measured delay and on a netlist with one flop's clock tied off.
- Flat timing fails on a partition pin without a timed path, unless it is one of the 24 unread data bits of a copy or the ``hist_last`` output of copies 1 to 3, which the merge does not read. A fault run with the neighbours' fast cap 0.5 ns later fails hold at the link and vertex outputs and nowhere else.
- The top's floorplan check is shown failing on its routing-layer setting and on met5 straps trimmed short of the east edge.
- The testbench checks STATUS in the first cycle after a core reset and at the edge that first samples ``rst_n`` high. Four faults show the checks that had none failing. A third random run, ``random3``, has 28 events through the event-number wrap with a third configuration and link gaps on half the words. It fails on the window-wrap fault, which ``random1`` passes.
- The simulator runs all twelve bench runs on the frozen and the patched sources in CI and in ``make signoff``.
- The partition's static IR drop is taken at the 250 VPWR and 275 VGND vias where the top's met5 straps cross its met4 straps. It reads 0.021%, as it did fed over whole straps.

We also made the neighbour gap in the top's constraints stop with an error when a built tree gave no mean arrival (commit bb62d80). CI failed on it at commit 12a3b78, in early sign-off of the placed top, which sets the tree flag but has no tree:

.. code-block:: text

    error run: openroad exited with 1: Error: constraints/vsf_top_func.sdc:67: neighbour_gap: no clock arrival at the slow corner on a built tree

The gap is zero again whenever no arrival is measured (commit ad0d5c7), and the flat-timing fault above shows that the window is applied on the routed top.

Sign-off
--------

We ran ``make signoff`` in a clone at commit d782fd4, whose build folder held the layouts that ``make route`` had made there from the same layout inputs, so no layout stage was run again. It ended with exit 0 after 2,415 s. After the constraints' change of commit ad0d5c7 we ran it again in the same clone. The layout stages of both tops ran again from the new constraints and gave the same DEFs, and the sign-offs wrote the same figures to runs/signoff.csv. It ended with exit 0 after 3,034 s, beside the release runs. The lines below are from that second run.

.. code-block:: text

    SIGNOFF PASS vsf_quadrant: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, record
    SIGNOFF PASS vsf_top: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS vsf_top_eco1: 32 passed; not applicable: rebuilt, record
    Scan shift and four-state reset of both levels: 4 passed, 0 failed
    12 passed, 0 failed, 4.98 s in all        (simulator, frozen sources)
    12 passed, 0 failed, 4.82 s in all        (simulator, ECO 1 sources)
    route gate: 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vsf_quadrant``
     - ``vsf_top``
     - ``vsf_top_eco1``
   * - setup at ss (ns)
     - +0.199
     - +0.817
     - +0.016
   * - hold at ff (ns)
     - +0.098
     - +0.073
     - +0.087
   * - port skew at ss (ns)
     - 0.079
     - 0.316
     - 0.341
   * - clock skew (ns)
     - 0.206
     - 0.846
     - 0.857
   * - static IR drop
     - 0.021%
     - 0.470%
     - 0.470%
   * - power on the workload (mW)
     - 22.82
     - 229.79
     - 229.79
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
     - 20 of 20
     - 4 of 4

ECO 1 against the frozen top: 78 cells added, 63 removed, 196 resized, 327 moved and 6,656 nets routed again, with ports, pins, pin order, outline and clock tree unchanged. Flat timing of ECO 1 gives setup +0.004 ns at ss, inside a partition copy as before, and hold +0.043 ns at ff. At ff the neighbour margins are 0.293 and 0.284 ns at the link inputs and outputs, 0.273 and 0.043 ns at the vertex inputs and outputs, and 0.082 and 0.303 ns at the AXI inputs and outputs. The clock insertion report of ECO 1 gives 5.884 ns at the latest sink, 3.309 ns at the partition pins, the partitions' flops at 3.926 to 5.339 ns, the top's own flops at 4.243 to 5.884 ns and 0.308 ns between the mean and the latest register behind ``rst_n``.

Release runs
------------

The release runs followed at commit ad0d5c7 in the same clone, each with four threads. The partition's ran beside the tops' sign-off and the two tops' beside the own checks.

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS vsf_quadrant: 29 passed; not applicable: frozen, macros, rebuilt, levels, goals

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vsf_top: 32 passed; not applicable: frozen, rebuilt

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vsf_top_eco1: 33 passed; not applicable: rebuilt

CI on a clean clone of commit ad0d5c7, with an empty HOME, passed in 1,018 s, and again at commit f220605, which changed only comments and documents, in 919 s.

Open
----

ECO 1's setup margin on the reset path (+0.016 ns) is the thinnest figure of the three sign-offs. The partition's faults do not cover the link ready rule, which lives at the top. The AXI slave still drops a transfer that falls on the first edge of an AXI reset, as specified (doc/design_review.rst, after R7). We did not build this commit from an empty build folder. Record 014 did so for the same flow, and the frozen top and the partition came out bit for bit as there.
