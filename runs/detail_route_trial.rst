Detailed-route trial on floorplan g
===================================

Floorplan g's global route after the clock tree and repair left 252 overflow units (224 in the congestion report) with setup at -0.188 ns and hold at -0.726 ns at the slow corner on the routed estimate (run gr_g_rows, ``56fcf6e``). That is short of the rule for starting detailed routing, no overflow and timing nearly met. We ran the router once anyway, as a trial outside the flow's build folder, to learn whether g's channels and face rows route at all before spending more global-route probes on the last few hundred units. Nothing from it enters the flow. It ran from ``build/dr_trial`` with ``flow/scripts/detail_route.tcl`` on a copy of ``9_global_route.odb``, at 12 threads (the flow pins 8), with the stage's own 64-iteration limit. The global route had been made with ``GLOBAL_ROUTE_ALLOW_CONGESTION=1``, so no antenna diodes went in there.

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations
     - Elapsed (min:s)
   * - 0
     - 54,653
     - 5:04
   * - 1
     - 39,033
     - 4:36
   * - 2
     - 36,526
     - 4:33
   * - 3
     - 14,304
     - 6:34
   * - 4
     - 7,180
     - 5:05
   * - 5
     - 4,354
     - 3:40
   * - 6
     - 3,014
     - 3:03
   * - 7
     - 2,134
     - 2:19
   * - 8
     - 1,772
     - 4:17
   * - 9
     - 1,612
     - 7:32
   * - 10
     - 901
     - 6:32
   * - 11
     - 609
     - 8:13
   * - 12
     - 396
     - 12:39
   * - 13
     - 357
     - 9:09

The first full pass, on the previous netlist and the three-column floorplan, ended with 276,077 violations. At iteration 8 the rest was mostly met1:

.. code-block:: text

   Viol/Layer        mcon   met1   met2   met3   met4
   Cut Spacing          3      0      0      0      0
   Metal Spacing        0    325    161     23     19
   Min Hole             0      0      1      0      0
   Short                0    937    259     32     12

Wire length at iteration 8 is 2.30 m with 359,633 vias. After iteration 13 the rest is still mostly met1, now under a fifth of it:

.. code-block:: text

   Viol/Layer        met1   met2   met3   met4
   Metal Spacing       90     25      5      5
   Short              171     31     20     10

The trial was stopped after iteration 13, 2 hours 23 minutes in, to land the session. From iteration 9 on an iteration took 6.5 to 12.6 minutes with 10 to 11 minutes of CPU, so the late iterations ran on about one thread. No antenna round, fill, GDS or extraction was reached, and the locations of the last violations were not read, since the router writes its report at the end. What it shows is that g's channels and face rows route down to a few hundred violations, against 276,077 on the first pass. The next route should start from a global route without overflow, as the flow requires, and read where the violations that remain lie.
