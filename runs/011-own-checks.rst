Scan shift, four-state reset and equivalence
============================================

The project's own netlist checks decided one RTL change before the freeze and have held every layout since. This record gives what each found and how each was seen to fail. The figures come from the CI run on commit 78b3f2f (a clean clone, ``make ci``) and, for ECO 1, from ``make eco-checks`` on the same commit.

Four-state reset
----------------

The reset benches (tests/reset) drive both resets from an unknown power-up state on the routed netlists, with the kit's cell models, and require every control output to be known after the reset and to stay so. The first run found ``vertex_bop`` and ``vertex_eop`` unknown, with 13 of 15 control outputs known. Both registers were loaded only with a vertex word and had no reset. They now clear with the east region's reset (commit b4b2156, before the freeze). Since then every run has passed.

.. code-block:: text

    Four-state reset of vsf_quadrant, 6 control outputs over 200 edges: 6 passed, 0 failed
    Four-state reset of vsf_top, 15 control output bits over 200 edges: 15 passed, 0 failed

The same benches fail on a netlist copy whose reset is cut from one register, with ``FAIL event_done: unknown after edge 1 and still at the end`` at the partition and ``FAIL link1_ready: unknown after edge 2 and still at the end`` at the top.

Scan shift
----------

The scan benches (tests/scan) shift a pattern through every chain of the routed netlists in shift mode and measure each chain's length against the chain file that the stitching wrote. All chains pass at their lengths: the partition's 6 chains of 805 or 806 flops (4,835 in all), and the top's 32 chains with the four partitions' 24 (25,137 flops). They fail on a copy with one chain's scan input cut (``FAIL chain 2: the pattern of scan_in[2] does not reach scan_out[2] within 1100 cycles``) and on a copy in which one register of the ``axi_clk`` chain is clocked by ``clk`` (``FAIL chain 24: shifts with none alone, the chain file gives axi_clk``). ECO 1 keeps the top's chains. Its two renamed commit registers are renamed in its chain file too, and its scan run passes.

Equivalence
-----------

``make equiv`` proves each level's routed netlist equal to its RTL with scan held off, and ``make eco-checks`` proves ECO 1's routed netlist equal to the patched RTL. All three end ``EQUIVALENT (exit 0)``. ``make equiv-fault`` makes the first ``nand2_1`` of a netlist copy a ``nor2_1``, and both levels then end ``NOT-EQUIVALENT (exit 1)``, the partition in 43 s and the top in 80 s, with the changed gate named as the suspect.

When this record was written the equivalence fault runs were not in CI. Commit 21a72fa, after this record, added ``make equiv-fault`` to CI's layout step beside ``make own-checks-faults``, which runs the four scan and reset fault runs above and has been in CI since commit 0c5ce55. The CI run of record 014 (commit 1df7b96) saw all six fail as required.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Intact netlist
     - Planted fault
     - Result on the fault
   * - four-state reset
     - ``vsf_quadrant``
     - 6 of 6 control outputs known
     - no reset on ``event_done``
     - fails at ``event_done``
   * - four-state reset
     - ``vsf_top``
     - 13 of 15 known at the first run, 15 of 15 since commit b4b2156
     - no reset on the register behind ``link1_ready``
     - fails at ``link1_ready``
   * - scan shift
     - ``vsf_quadrant``
     - 6 chains, 4,835 flops
     - ``scan_in[2]`` cut
     - fails at chain 2
   * - scan shift
     - ``vsf_top``
     - 32 chains, 25,137 flops
     - one ``axi_clk`` chain register on ``clk``
     - fails at chain 24
   * - equivalence
     - ``vsf_quadrant``
     - equivalent
     - first ``nand2_1`` made a ``nor2_1``
     - not equivalent in 43 s
   * - equivalence
     - ``vsf_top``
     - equivalent
     - first ``nand2_1`` made a ``nor2_1``
     - not equivalent in 80 s
   * - equivalence
     - ``vsf_top_eco1``
     - equivalent to the patched RTL
     - not run
     - 

