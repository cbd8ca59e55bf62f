Neighbours clocked up to the insertion cap
==========================================

The requirements say that the link receivers and the vertex serializer on our root are built to the 6.8 ns insertion cap. Until this run the constraints timed every port against neighbours clocked at the mean arrival of our own registers, 5.67 ns at ss, so a neighbour clocked at the cap, 1.1 ns later, was never timed (review case R5). We now time the link and vertex ports against a window from our mean arrival to the cap. The inputs' setup budget and the outputs' hold budget grow by the gap to the cap, at each corner, and the inputs' hold and the outputs' setup stay against the mean. The requirements give the cap at ss only, and we scale it to the other corners by our own tree's ratio (3.239 and 2.229 ns against 5.673 ns in run 010), which gives 3.88 ns at tt and 2.67 ns at ff. The AXI master stays at the mean.

The check fails on the old layout
---------------------------------

Flat timing with the new constraints on ECO 1's routed top of run 010 (commit 676bff3, ``make flat-timing`` on that database):

.. code-block:: text

    Flat setup at ss: WNS -0.261 ns, TNS -0.261 ns      link1_valid to u_receiver1.accept_ready
    Flat hold at ss: WNS -1.003 ns, TNS -24.784 ns      u_merge.vertex_data[22] to vertex_data[22]
    Flat hold at ff: WNS -0.444 ns, TNS -12.049 ns
    Neighbour margin at ff: links outputs, hold slack -0.400 ns
    Neighbour margin at ff: vertex outputs, hold slack -0.444 ns

The link input carried a 1.14 ns delay cell from the earlier hold repair, and the outputs had only 0.14 to 0.19 ns of hold at ff.

Runs
----

The layout was built again from an empty build folder in a clone of its own. The partition came out bit for bit as before (6_final.def), and the top's netlist and placement too, since the gap is zero before the clock tree exists.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - 1
     - the flow's two-corner session takes the slow corner's gap (1.39 ns at the tree) for hold at both corners
     - hold repair stopped at -0.123 ns on ``link0_ready`` at ff, having used up its setup, and the route gate failed
   * - 2
     - the flow takes the slow corner's gap for setup and the fast corner's (0.46 ns) for hold
     - flow setup +0.742 ns and hold +0.088 ns (ECO 1 +0.579 and +0.099 ns), and flat timing passes. Sign-off of the frozen top fails slew at ``u_quadrant2/map2_addr[3]`` (0.5039 ns against 0.5)
   * - 3
     - long wires into partition pins get the memories' wider slew margin after routing
     - slew unchanged, and ECO 1's reset path ``rst_n`` to ``reset_west_n`` fell to -0.026 ns in sign-off, so the change was reverted
   * - 4
     - a partition output over the slew limit is released for the slew repair
     - the repair buffered the far end and the pin reached 0.63 ns
   * - 5
     - a partition output over the slew limit gets a buf_4 beside the partition's pin
     - no pin over the slew limit at either top, and sign-off's timing and electrical checks pass at both tops

The slow corner's gap for hold was too much at ff, where the gap is 0.44 ns. Since the cap scales with a tree, the delay cells that mend hold at ff grow at ss by about the same ratio as the gap, and sign-off, one corner at a time, then finds hold met at ss as well (0.358 ns in flat timing). The slew miss of run 2 sits on a net that the partition drives from the cell that also drives ``map1_addr[3]``. At the top, 100 um of wire and a repair buffer loaded it with about 26 fF against the 10 fF of the partition's budget, and the slew repair never sizes the partition's side. A buffer beside the pin keeps the partition's load within its budget.

The route gate now also reads the flow's final counts of pins over the slew and capacitance limits, which showed this miss before sign-off did, and the router's listing of the seven violations it leaves out of its count at the top. All seven are supply straps under the routing obstructions that close the middle of the horizontal channel to signal wires. Those obstructions are no drawn shapes, and sign-off's DRC of the GDS passes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - Run 010 (ECO 1)
     - Run 013, frozen top
     - Run 013, ECO 1
   * - sign-off setup at ss (ns)
     - +0.891
     - +0.817
     - +0.207 (``rst_n`` to ``reset_west_n``)
   * - sign-off hold at ff (ns)
     - +0.083
     - +0.073
     - +0.085
   * - flat setup at ss, hold at ff (ns)
     - +0.004, +0.083
     - 
     - +0.004, +0.040 (``vertex_data`` against the cap)
   * - latest clock sink at ss (ns)
     - 5.84
     - 
     - 5.89
   * - port skew on ``clk`` at ss (ns)
     - 0.294
     - 
     - 0.333

Flat timing's neighbour margins at ff, beyond the window: links 0.198 ns later and 0.294 ns earlier, vertex 0.040 ns later and 0.276 ns earlier, AXI 0.303 and 0.080 ns (doc/integration.rst).

Not run or open
---------------

- The cap at tt and ff is our own scaling of the requirement's single figure. A neighbour whose tree scales differently changes the gap at those corners.
- The vertex outputs keep 0.040 ns of hold at ff against a neighbour at the cap.
- ECO 1's setup margin is now the reset path from the north pin to the west region's reset register, 0.207 ns at ss.
