Second route of floorplan g
===========================

The first route of floorplan g (run dr_g16, ``runs/detail_route.rst``) left four causes open: the outline came from the placed area (47.47% routed), the top clock tree was sized on placement parasitics while its long nets detour round the SRAMs (port registers 1.063 ns off the mean, hold -0.456 ns at ss), no antenna diode went in while the global route kept its overflow (490 antenna nets), and 197 of the router's 223 violations lay in the register block. This run (flow at ``d2a3397``, run dr_c2, 8 threads) changes all four at once and rebuilds from the floorplan.

Changes
-------

- CELL_AREA 411,000 to 436,000 um², from the routed area of dr_g16. The outline is 2,081.04 x 1,387.20 um with 970,903 um² of rows. The placed check now holds 42.5% (45% less the tree's and repair's growth) and the routed check 45%.
- The clock stage routes the finished tree globally and sizes every level again on those parasitics (``runs/clock_detour.rst``).
- The register block's cells get one site of padding on each side in global and detailed placement.
- repair_antennas runs on the global route with ``-allow_congestion``. Without it, the reroute of the repaired nets on a route with overflow ran for 15 minutes without an end, and we stopped it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan to detailed placement
     - 4 min
     - 39,782 cells, 42.17% of the rows, setup +0.078 ns (ss), hold +0.052 ns (ff)
   * - clock tree
     - 542 s
     - 311 hold buffers, setup +0.066 ns, hold +0.038 ns (ff), placement parasitics
   * - global route
     - 828 s
     - overflow 195 (252 before), setup -0.186 ns after the diodes, hold +0.049 ns (ff), 3,508 diodes and 498 jumpers
   * - detailed route
     - 6,942 s
     - 186 violations after 16 passes, 133 antenna nets, 0 unrouted
   * - finish and GDS
     - 1 min
     - 395,498 vias in GDS and DEF

The antenna repair on the global route went through five rounds:

.. code-block:: text

   [INFO GRT-0012] Found 733 antenna violations.
   [INFO GRT-0015] Inserted 1942 diodes.
   ...
   [INFO GRT-0012] Found 28 antenna violations.
   [INFO GRT-0302] Inserted 5 jumpers for 5 nets.
   [INFO GRT-0015] Inserted 116 diodes.
   antenna repair added 3508 cells

The router's passes ran close to those of dr_g16 and ended lower (pass 0 54,113, pass 3 14,617, pass 10 730, pass 13 214, pass 16 186). What is left is in the same place: 156 of the 186 violations lie in the 200 um square at (900, 300). That square holds 3,541 cells at 72.3% of its area with 11,140 signal pins, the register block (1,518 cells) beside the core interface (1,230) and 367 antenna diodes that went into the gaps the padding left. Padding one block alone did not thin it. The core interface and the diodes need the same room.

Sign-off
--------

``make signoff_run`` on this run (run signoff_c2, 11 min) ends SIGNOFF OPEN, with every failure on the pending list and 23 checks passed. Against dr_g16:

.. list-table::
   :header-rows: 1

   * - Figure
     - dr_g16 (signoff_g16)
     - dr_c2 (signoff_c2)
   * - Setup, worst over modes and corners
     - +0.065 ns
     - +0.136 ns
   * - Hold, func, ss / tt / ff
     - -0.456 / -0.344 / -0.240 ns
     - +0.012 / +0.043 / +0.021 ns
   * - Hold, shift, worst
     - -0.298 ns (ff)
     - -0.275 ns (ff), core_rst_n to u_reg_core_reset_sync/stage_first only
   * - Port registers from the core_clk mean, ss
     - 1.063 ns (32 of 71 over 0.5 ns)
     - passes at every corner
   * - Clock-pin slew at tt
     - 534.6 ps (37 pins over 150 ps)
     - 188.4 ps (19 pins), spare flops
   * - Antenna nets
     - 490
     - 133
   * - Slew and capacitance pins at ss
     - 2,142 and 18
     - 2,537 and 22
   * - DRC, LVS shorts
     - 66, 29
     - 43, 29
   * - Utilization, routed
     - 47.47%
     - 45.68% (44,659 cells, 443,529 um²)
   * - Die area
     - 2,830,715 um²
     - 2,886,819 um²
   * - Static IR drop, power
     - 0.45%, 117.1 mW
     - 0.41%, 117.0 mW

The shift-mode hold miss is a constraint gap in the flow: the flow repairs hold with the functional SDC, where core_rst_n's hold is false, while in shift the tester times core_rst_n like any other input. The slew misses are long nets that the router took round full gcells; the repair stage on the routed database that buffers them is still off the way to ``final.odb`` (``runs/route_eco.rst``).

Own checks on the same database: ``make check_route`` passes (45.68%), the timed scan shift passes all eight chains at ss (``make scan_shift_timed``, SDF from sign-off's extraction), the four-state run passes, ``make check_spares`` fails on distance (102.1 um at (1677.1, 1372.2), share 2.75%), and ``make check_capture`` finds 4 of 448 dout pins captured 62.2 to 63.1 um away.

Continuing the route in a new session
-------------------------------------

A test on dr_g16's route (outside the flow, 6 threads, beside other runs) read the routed database in a fresh session, ran a global route for the guides, which left every wire in place, and then the detailed router for 30 more passes. The router keeps every wire it reads and starts from the 223 violations:

.. code-block:: text

   pass    0    3    9   12   15   18   19   20   21   26   27   28   29
   left  223  218  214  161  131  113   87   70   62   59   53   39   33

Its first passes hardly change anything, and the later ones, with their larger windows and costs, clear the rest. The 30 passes took 98 minutes. This is the cheapest way found to the router's last violations, so it is now a flow stage (``make route_more``, 30 passes, ``flow/scripts/route_more.tcl``) between the detailed route and fill. The first rev A figures above predate it. The stage's run on dr_c2's route follows.

More passes on this route
-------------------------

The route_more stage then ran on this route in the flow (``make route_more`` at ``c022d9f``, 8 threads beside the stepping-B runs, 5,305 s, run more_c2). Its global route for the guides left every wired net wired (the stage checks that), and the router went from 186 to 31:

.. code-block:: text

   pass    0    4    7   11   13   18   19   20   21   26   28   29   30
   left  186  176  170  140  119   93   69   59   52   44   33   31   31

``make finish gds`` and a whole sign-off run on the result (run signoff_c2m, 13 min) gave SIGNOFF OPEN with the same 23 checks passed. Routing, DRC and LVS fell with the router's count, and the rest stayed as they were:

.. list-table::
   :header-rows: 1

   * - Figure
     - dr_c2 (signoff_c2)
     - more_c2 (signoff_c2m)
   * - Router violations
     - 186
     - 31 (25 shorts, 6 spacing, 29 in the square at (900, 300))
   * - Sign-off routing, shorts and rule violations
     - 44 and 177
     - 14 and 29
   * - DRC
     - 43
     - 4 (m1.2 3, m2.2 1)
   * - LVS shorts
     - 29
     - 11
   * - Antenna nets
     - 133
     - 133
   * - Setup, func hold at ss, shift hold at ff
     - +0.136, +0.012, -0.275 ns
     - +0.136, +0.012, -0.272 ns
   * - Slew pins at ss
     - 2,537
     - 2,539

Rev B's two scripts had already started on dr_c2's ``final.odb`` (``runs/eco_revb.rst``), so they do not carry these passes.

Next
----

Room for the whole square at (900, 300) (padding or a density limit for the core interface too, and the diodes kept out of it), shift-mode hold in the flow's repair, the slew repair on the routed database with its route kept, and the spare flops' clock slew.
