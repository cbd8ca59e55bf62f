First top placement
===================

The top was floorplanned and placed at full size (commit bd7747d) on the netlist of record 001, with the partition's abstract and slow timing view from record 002's first run.

Floorplan. The die is derived in flow/top_floorplan.tcl from the macro sizes and the partition's LEF, at 2,766.44 by 2,442.56 um (6.757 mm2, aspect ratio 1.133). The ring channels came out at 60.26 um (west and east), 62.06 um (south) and 66.60 um (north, where the macros' top edges keep to the router's grid), the plain channels at 39.56 um across and 38.08 um up, and the north-edge pin gap at 120.52 um. Every macro is flipped only, and the floorplan check passed every item.

Timing at ss (5% derate, 0.3 ns uncertainty, 10% on the SRAMs, the partitions by their slow view):

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Worst endpoints
   * - ``clk``
     - -3.39
     - -13.56
     - ``u_quadrant0`` to ``u_quadrant3``, pin ``rst_n``
   * - ``axi_clk``
     - +0.86
     - 0
     - ``s_axi_rdata``

The only failing endpoints were the four partitions' ``rst_n`` pins. The top drove them from the ``rst_n`` port, with 4.81 ns of the period outside, through about 2 ns of buffers, while the partition's budget expects ``rst_n`` from a top register (5.85 ns of setup inside its view). Even with no wire the slack would have been -1.34 ns. Every other ``clk`` endpoint passed, the worst at +0.54 ns on a map controller's count-table enable.

Without the setup repair before detailed placement (flow/top_place.tcl) the WNS was -1.72 ns on the merge transport and the map controllers, and the repair cleared those.

Trial global route. 13,035 overflow, 2.5% of the die over capacity, peak 199%. The hot spots were the vertical ring channels beside the partitions' ``map2`` pins, where about 269 nets crossed y = 1,700 um on the west side against roughly 200 vertical tracks. The write streams from the west ingest to the north and south rows and the east column (42 bits each), the configuration of quadrants 2 and 3 (68 bits) and the layer-2 map controller's own cells all ran through it. Cell density caps in the ring channels made it worse, and other placement densities gave no clear gain.

Fixes that followed:

- the core reset is registered once per region, the partitions' copy at the cluster centre. The top RTL as committed in 68c6a32, its first commit, already holds these registers, so the netlist placed here came from the top RTL before that commit. Commit f8bee82 then gave the quadrant sequencers the registers of the north and south rows instead of the centre one, and each merge stage the register of its own side.
- write streams narrowed to 26 bits, the configuration of quadrants 2 and 3 split down the two sides in four 17-bit parts, and status summed per region before it travels (commit f8bee82).
- the partition's ``map2`` pins moved to the north end of its west edge (commit cc5cda9).

``signoff run --early`` on this placement failed only because the partition had no typical timing view yet. Lock and placement (taps) passed.
