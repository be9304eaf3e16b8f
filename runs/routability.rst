Routability probes at 108,000 cells
===================================

Global routing of the three-column floorplan had not converged in the
floorplan trial (``runs/floorplan_trial.rst``). Before the first full pass we
tried three kinds of fix, each judged by the same probe: 30 congestion
iterations of ``global_route -allow_congestion`` with the flow's layer
adjustments (0.2, 0.2, 0.05, 0.05 on met1 to met4). The netlist is the one
in the flow (104,797 cells after synthesis), and every run had scan flops.

.. list-table::
   :header-rows: 1

   * - Run
     - Database probed
     - Overflow after 30 iterations
     - Usage of all layers
   * - Three columns, as committed
     - global placement
     - stopped at iteration 14 with ``GRT-0229`` (usage 65535)
     -
   * - Three columns, fences for align, transform and capture west of the middle column
     - global placement
     - 127,427
     - 59.5%
   * - Two rows along the north and south edges, tables at the east end of the band
     - global placement
     - 42,534
     - 70.5%
   * - Same, density 0.55 and routability-driven placement
     - global placement
     - 48,177
     - 71.4%
   * - Three columns, as committed
     - detailed placement with spares and stitched chains
     - 37,274 (met1 13,076, met2 19,718, met3 3,135, met4 1,345)
     - 63.0%
   * - Two rows
     - detailed placement with spares and stitched chains
     - 24,916 (met1 11,890, met2 9,740, met3 2,628, met4 658)
     - 59.7%

The fences packed the align unit into the west half, so local demand rose
and the probe got worse. The two-row floorplan removes the middle column's
wall and cuts the overflow by a third, but 86% of what is left still lies in
gcells over the SRAMs: the dout1 faces now look at the die edge, and their
read data must come round the macros to the band. Its slow-corner WNS after
detailed placement was -0.218 ns against -0.026 ns for the three columns.

The routability-driven placement shows the cause more plainly than any
probe. In its first routability pass the placer's own estimate read::

    [INFO GPL-0041] Total routing overflow: 2646.2396
    [INFO GPL-0042] Number of overflowed tiles: 40415 (53.70%)

More than half of the tiles overflow whatever the arrangement. At 108,000
cells and about 6.6 m of wire the demand is 60 to 70% of the whole routing
resource on met1 to met4, and no floorplan at 45% utilization gives it back.
The lever is the netlist.

Synthesis with Booth multipliers
--------------------------------

Two synthesis probes used Yosys' Booth mapping (``SYNTH_OPERATIONS_ARGS =
-booth`` with the Kogge-Stone carry map), ``build/dev_booth*``:

.. list-table::
   :header-rows: 1

   * - Mapping
     - Cells after synthesis
     - Logic area
     - Slow-corner WNS
   * - Flow mapping (Yosys ABC, Kogge-Stone, no full-adder map)
     - 104,797
     - 629,000 um²
     - -0.026 ns after detailed placement
   * - Booth, no full-adder map
     - 105,871
     - 632,000 um²
     - not placed
   * - Booth with the kit's full-adder map
     - 65,106
     - 559,000 um²
     - -10.87 ns after repair_design, -6.89 ns while repair_timing ran (stopped)

With the full-adder map the multipliers shrink by a third, but the map also
turns the accumulators' adders into carry chains. The worst path runs from
``u_align/gain_acc_q[0]`` to ``u_align/track_gain_q[6]`` through 14 half-
and full-adder carry cells, 20.6 ns at the slow corner. Mapping full adders
inside the multipliers only, or building their compressor trees by hand,
is the next step for the cell count and for routing. It was not done in this
pass.

Decision
--------

The first full pass keeps the committed three-column floorplan and netlist,
and global routing keeps its overflow (``-allow_congestion``), so that
detailed routing, the GDS and sign-off show every class of violation. The
two-row floorplan is not adopted: it does not converge either, it would
change the plan, and the outline moves again once the cell count falls.

Not checked: the two-row floorplan's clock tree, pins and power grid beyond
the grid stage, and timing of the Booth netlist after repair.
