Partition clock tree, routing and first sign-off run
====================================================

The partition was taken from the placement of record 002 through the clock tree, routing, fill, GDS and views (flow of commit 988169a), and the whole sign-off was run on it once.

Clock tree. With ``SKIP_CTS_REPAIR_TIMING`` and a hook after the tree that sets ``clock_tree_built``, reads the SDC again (the port budgets follow the tree), frees ``scan_en`` so that shift paths get hold repair, and repairs setup and hold (hold margin 0.15 ns). An inverter tree (clkinv_4, 8 and 16) gave 2.12 to 2.24 ns of insertion, against 2.27 to 2.39 ns for the stock buffer tree, and the plan allows 2.3 ns. Setup repair after the tree was capped at three points of utilization, because uncapped it added 10% of area for five paths 0.2 ns short.

Routing. The layer adjustments of 0.6, 0.45, 0.2 and 0.15 on met1 to met4 left 1,890 tracks of overflow at 72% utilization. Adjustments of 0.1, 0.1, 0 and 0 gave none, and detailed routing stayed clean. Antenna repair with a ratio margin of 30 after global routing left nothing for the router to mend beyond jumpers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells (taps aside)
     - Utilization
     - WNS / TNS at ss (ns)
     - Hold WNS at ff (ns)
     - Overflow
     - Router DRC
   * - placed
     - 23,108
     - 63.4%
     - +0.137 / 0, ideal clock
     - +0.040
     - 
     - 
   * - clock tree and repair
     - 24,229
     - 69.0%
     - +0.236 / 0
     - +0.150
     - 
     - 
   * - global route
     - 24,462
     - 70.6%
     - +0.149 / 0
     - +0.147
     - 0
     - 
   * - detailed route and fill
     - 24,496
     - 70.7%
     - 
     - 
     - 
     - 1,432 in the first pass, 0 at the end
   * - sign-off, extracted
     - 24,496
     - 72.3% with taps
     - +0.149 / 0
     - +0.131
     - 
     - 0

Sign-off's figures: mean insertion 2.226 ns at ss (1.240 typical, 0.837 fast), port skew 94 ps against 300, clock slew 126.5 ps against 150, power 22.15 mW on the workload, static IR drop 0.022% against the partition's 1%, worst slew 0.478 ns against 0.5. The whole flow from netlist to GDS and views takes about 65 s on four threads, and the sign-off run 8.5 minutes.

The sign-off run failed three checks, none of them in the layout:

- ``structure``: 24 unread inputs, ``seed_data``, ``map1_data`` and ``map2_data`` bits 31 to 24, which the memories hold at 0. They are now listed under ``[[allow]]`` with that reason.
- ``gatesim``: from random starts and from all ones, an assertion in the top's ingest fired at the first clock edge, before the reset had acted, because the checks were gated by a reset register whose start value is random. The RTL checks are now judged at the falling edge, on the state that the last rising edge left, and so never see the state before the first reset.
- ``record``: runs/signoff.csv had no row yet.

A second whole run, made while the cases in tests/cases were being regenerated, could not run gatesim, mutants, power and ir, and is not counted.
