ECO 1: a commit at the start of a core reset, hand-off views and routed checks
==============================================================================

Working the sixth case of the second review (R6) through the frozen RTL step by step showed a window that the bench had never driven. The AXI slave decides ``s_axi_awready`` one AXI cycle ahead, from the core reset as the logic saw it two ``clk`` edges before. When ``rst_n`` is first sampled low at the handshake edge or at one of the two ``clk`` edges before it, the ``COMMIT`` is accepted and answered OKAY, and the core logic, by then in reset or entering it, drops the commit. The interface note forbids that acceptance, so the case was not handled, as had been reported, for those two edges. These runs fix it as ECO 1 on the frozen top, add the top's hand-off views and the partition pin order, and add a check of the routed databases to CI. The partition's layout is unchanged.

The fix
-------

A ``COMMIT`` now sets a request that stays in the AXI domain until the core takes it at its first ``clk`` edge out of reset. Every later write is held while a request waits, so the shadow set that the core copies is the committed one, and ``STATUS.commit_pending`` reads 1 from the handshake on. The rules are in doc/interface.rst (Configuration and commit, and the table of requests that meet).

The ``core_reset`` bench run gained directed cases with the handshake at the edge where ``rst_n`` is first sampled low, one edge after and two edges after. Each checks the handshake edge, ``STATUS`` during the reset, a second write held until the commit is taken, ``STATUS`` in the first cycle after the reset, and the next event against the model with the committed set. A commit taken before a reset must be cleared by it. The bench's monitor now follows the specification's rule, a ``COMMIT`` handshake being an error only when the reset was first sampled more than two edges earlier. These cases fail on the frozen RTL. The patch tests/faults/eco1_commit_lost_at_reset_start.patch puts that behaviour back into the ECO's copy, and sign-off's faults check sees ``core_reset`` fail on it, as it does on the older fault that drops the reset gate of the handshake. All 11 runs pass in the simulator (6.3 s) and in Verilator (6.9 s).

First attempt: new RTL through the whole flow
---------------------------------------------

The fix was first made in rtl/ and the top laid out again from synthesis (not kept). The tree builder then built a different tree, 1.7 ns earlier on average, and the layout checks of sign-off failed four items that the frozen layout passes:

.. code-block:: text

    FAIL  antenna      fail nets: 1 nets break an antenna rule: net3867 on met3 at u_quadrant1/map2_data[12] (ratio 3073.33, at most 2947.76)
    FAIL  electrical   fail slew/func/ss_100C_1v60: 30 pins over; worst load_slew18926/A 0.5399 ns (at most 0.5)
    FAIL  slack        fail hold/func/ff_n40C_1v95: -0.050182 ns (at least 0), link0_data[17] to u_receiver0.entry[1][17]$_DFFE_PP_/D
    FAIL  clocks       fail port_skew/func/ss_100C_1v60/clk: 0.59271 ns (at most 0.5), ... at 4.564, mean 3.971

The RTL is frozen and the plan makes later changes as ECOs on the frozen database, so rtl/ went back to commit b4b2156 and the change became ECO 1 (eco/1_commit_hand_over.patch, with the bench cases in eco/2_commit_hand_over_bench.patch). The rebuilt frozen top is bit for bit the signed-off one (DEF and GDS checksums equal).

Gates on the routed database
----------------------------

flow/eco_commit.tcl finds the commit, write-ready, commit-pending and read-data registers by name, and by query the accept gate, its ``axi_rst_n`` input and the read-data pin that takes ``commit_pending``. It adds four gates (``and3b_1`` and ``or2_1`` ahead of the request register, ``and2b_1`` at the write-ready D pin, ``or2_1`` on the STATUS read), places them at the cells they serve with every other cell locked, and renames the two commit registers to the patched RTL's names.

On the routed database the router could not reconnect the changed nets. The registers sit in the north channel above the cluster, where the AXI registers, the centre channel's signals and the ring meet.

.. list-table::
   :header-rows: 1

   * - Routed-database ECO
     - Router result
   * - gates at the centre of their nets' pins (one landed inside a partition and moved 191 um), 12 nets routed again
     - 10 open pins, for want of tracks there
   * - gates at the cells they serve, the write-ready gate at its D pin, 11 nets
     - 5 opens at the flops' Q pins and a reset buffer
   * - also every net of two to five pins within 40 um, of cells within 5 um (271 nets)
     - 7,639 shorts
   * - also every net of cells within 10 um (785 nets)
     - 29,091 shorts

The ECO therefore goes onto the frozen top's database after global routing (5_1_grt.odb), with incremental global routing for the changed nets, and the flow variant ``eco1`` runs the top's own detailed routing stage with its repair rounds, fill and final stages (flow/eco.mk). The detailed route ended with no violation. Since that stage repairs slew and antennas on its new routes and legalises again, placement is not frozen. Sign-off's frozen check holds ports, pins, pin order, outline and clock tree to the signed-off top and finds no change but the two renamed commit registers, which the configuration lists. It reports 55 cells added, 43 removed, 156 resized, 303 moved and 7,108 nets rerouted.

Results
-------

.. list-table:: Frozen top (release sign-off of this commit's inputs) and ECO 1
   :header-rows: 1

   * - Figure
     - Frozen top
     - ECO 1
   * - sign-off
     - SIGNOFF PASS, 32 passed (release)
     - SIGNOFF PASS, 33 passed (release)
   * - setup at ss, hold at ff (ns)
     - +0.908, +0.070
     - +0.891, +0.083
   * - mean port-register arrival on ``clk`` at ss, tt, ff (ns)
     - 5.691, 3.251, 2.235
     - 5.673, 3.239, 2.229
   * - port skew on ``clk`` at ss (ns)
     - 0.298
     - 0.294
   * - static IR drop, power on the workload
     - 0.470%, 229.6 mW
     - 0.470%, 229.6 mW
   * - coverage, lines and branches
     - 99.56%, 99.53%
     - 99.56%, 99.53%
   * - mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - flat timing: setup at ss, hold at ff (ns)
     - +0.004, +0.052
     - +0.004, +0.083
   * - largest clock insertion at ss (ns)
     - 5.85
     - 5.84

The ECO's mutant survivors are the frozen top's (14, 16, 99 and 102, record 007). Its own checks pass (``make eco-checks``): equivalence of the routed netlist with the patched RTL (EQUIVALENT, exit 0), scan shift through all 32 chains of the top with 25,137 flops, the four-state reset run (15 of 15 control outputs known), clock insertion, flat timing and the routed-design check.

.. code-block:: text

    PASS  frozen       6 of 6 items passed, 163 s
            note: clock_tree: frozen.except allows 4 changes
    PASS  faults       2 of 2 items passed, 103 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS vsf_top_eco1: 33 passed; not applicable: rebuilt

A first whole run recorded the ECO's figures in runs/signoff.csv (``--record``), and the release run above then passed against them.

Other changes
-------------

- The partition's sign-off held the histogram outputs to the 4.8 ns outside share of the other data ports, looser than the plan's 7.3 ns. They now have that budget of their own. The partition's release sign-off still passes with its recorded figures (29 passed).
- The hand-off set now has the top's LEF and its Liberty and SPEF at the slow, typical and fast corners, each view written in a session of its own from constraints without ``set_driving_cell`` (flow/views.tcl, flow/handoff.mk). Every clock-to-output arc of the top's fast view is shorter than the typical one, and that shorter than the slow one (``vertex_valid`` rises 2.67, 3.95 and 7.13 ns after ``clk`` at the first entry of each view's table, where an earlier version of this record gave 2.03, 3.02 and 5.50 ns, which no view holds). The partition's pin order is in doc/pin_order.rst, generated from the routed DEF.
- flow/check_routed.tcl holds each routed database to legal placement, macros on the grid, every net routed, every supply pin on its net and each supply one grid, and reports utilization. The partition's 74.3% after routing lies above the 68% that the plan took from an earlier block. The router finished it without a violation, so the plan now judges routability by the router and the check reports utilization without a bound. Planted faults show each floorplan and routed item failing alone (``make check-faults``, 16 faults in 23 s).

Not run or open
---------------

- The routed-database ECO was not made to route, so the ECO reroutes the whole top from global routing.
- ``make signoff`` ran as one command on the committed inputs (59 minutes, on a build folder that held the frozen results, so that only ECO 1, bit for bit as before, and the hand-off views were built again). Every step passed: the three sign-offs (29, 32 and 33 passed), the floorplan and routed checks, scan shift and four-state reset, equivalence, clock insertion, flat timing and the formal proofs on the frozen top, and ``make eco-checks``. It was not run from an empty build folder. The CI run on a clean clone (15.5 minutes, commit 36c559b) builds everything but runs only the function groups of the sign-off.
- The neighbours' clock arrival is still an integration requirement. Flat timing now reports the top's port slacks against it (``Neighbour margin`` lines). At ff the outputs keep 0.141 ns (vertex), 0.185 ns (links) and 0.299 ns (AXI) of hold, and the AXI inputs 0.083 ns, so a neighbour may be clocked at most that much later or earlier than our port registers (doc/integration.rst). A neighbour clocked at the 6.8 ns cap without that balance would miss hold at our outputs. No run times that case, and the design was not changed for it.
- The clock tree and the 4 ps flat setup margin are as in record 009.
