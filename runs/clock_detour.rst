Clock nets on floorplan g's global route
========================================

After the clock tree and the global route, the slow corner showed a hold miss of -0.726 ns (run gr_g_rows). The worst paths all end at the observation port registers (``u_capture/obs_i_port[0]`` and ``obs_q_port[*]``). Their input delay counts from the mean clock arrival, but their own clock arrived 1.4 ns after the mean:

.. code-block:: text

   core_clk_port_buffer/X   clkbuf_16   0.211 pF   0.333 ns slew   0.489
   core_clk_centre_4/X      clkbuf_8    0.428 pF   1.109 ns slew   1.622
   core_clk_group_0_0/X     clkbuf_16   0.122 pF   0.219 ns slew   2.457
   u_capture_clock_gate/u_cell_2/GCLK                               2.826
   core_clk_region_58_driver_0/X  clkbuf_2  0.077 pF  0.641 ns     3.453
   core_clk_region_58_leaf_1/X                                      3.932

With placement parasitics the same net, ``core_clk_centre_4_net``, carried 0.168 pF of wire; the global route gave it 0.413 pF. Its guides run from the group buffer at (465, 450) west to the die edge, north along it to y = 900 and back east to the centre cell at (960, 735): 2,712 um for a net of 789 um half perimeter. At placement, the tree's sizing had picked a clkbuf_8 for that driver, to match its branch to the others.

The detour is not a single case. Over all 730 clock nets, the guides are 188 mm longer than the nets' half perimeters. ``core_clk_group_6_3_net`` (606 um, to the head of the region in SPEC_NOISE's face row at the south edge) takes 3,836 um, and leaves of 60 um in the face rows beside SPEC_NOISE take 1,500 um, because the two-row strips under the read faces and the mouths of the channels are full. Clock nets are limited to met3 and met4 there.

We tried the global router's settings on the same database with the clock tree (first route only, before repair):

.. list-table::
   :header-rows: 1

   * - Setting
     - Overflow
     - Setup (ss)
     - Hold (ss)
     - Clock guides over half perimeter
   * - clocks on met3 and met4 (flow)
     - 183
     - -2.868 ns
     - -0.152 ns
     - 188,131 um
   * - clocks on met1 to met4
     - 112
     - -1.433 ns
     - -0.145 ns
     - 178,926 um
   * - clocks on met2 to met4
     - 167
     - -1.447 ns
     - -0.202 ns
     - 181,542 um
   * - 10% critical nets, resistance-aware
     - 153
     - -2.346 ns
     - -0.152 ns
     - 187,441 um
   * - CUGR router
     - 42,941 (its own count)
     - -1.804 ns
     - -0.164 ns
     - 221,267 um

None of them keeps the clock nets near their half perimeter, so the flow's setting stays. The cause lies in the floorplan and the tree: region heads in the face rows at the die edge are reached only through full strips, and the top tree's long nets are sized on placement parasitics. Open: route the clock nets ahead of the signals, or give each face-row region its head at the strip's mouth, and size the top tree on routed parasitics. The sign-off clock check (port registers within 500 ps of the mean) is expected to fail on the observation and reference ports until then.

Sizing on the global route
--------------------------

The clock stage now routes the finished tree globally (50 congestion iterations, the flow's layer settings) and sizes every level again on those parasitics, from the centre cells down to the leaves and the SRAM and status leaves (``flow/scripts/clock_tree.tcl`` at ``d2a3397``). Sizing changes no connection, so the routes stay valid for the estimate. From the stage's log on the outline of CELL_AREA 436,000:

.. code-block:: text

   balanced: core_clk regions at 3.099 ns, region means -0.275 to +0.218 ns from it
   on the global route: core_clk regions at 2.997 ns, region means -0.282 to +0.938 ns from it
   balanced on the global route: core_clk regions at 3.190 ns, region means -0.286 to +0.380 ns from it
     s_axil   port registers -0.263 ns from the core_clk regions
     tdd      port registers -0.121 ns from the core_clk regions
     ref      port registers -0.211 ns from the core_clk regions
     obs      port registers +0.234 ns from the core_clk regions

The stage takes 542 s instead of 137 s. Whether the detailed route keeps these arrivals is judged by sign-off's clocks check on that route.
