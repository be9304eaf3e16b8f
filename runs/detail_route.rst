Detailed route of floorplan g
=============================

The route starts from floorplan g's global route after the clock tree and repair on the routed estimate (252 overflow units, run gr_g_rows). The global-route stage now keeps that route by default (``GLOBAL_ROUTE_ALLOW_CONGESTION`` is 1), because the router's trial on it had reached 357 violations after pass 13 (runs/detail_route_trial.rst).

Passes
------

A first run (route_a) took the same database and the same script at 8 threads outside the flow's folder, with the old end of 64 passes. It was stopped after pass 21, 2 h 13 min in:

.. code-block:: text

   pass   violations   minutes
      0    54,653     6.5
      1    39,033     6.5
      2    36,526     6.3
      3    14,304     8.2
      4     7,180     5.5
      5     4,354     4.0
      6     3,014     3.2
      7     2,134     2.4
      8     1,772     4.1
      9     1,612     7.4
     10       901     6.8
     11       609     8.6
     12       396    13.1
     13       357     9.9
     14       271     9.7
     15       252     7.5
     16       223     6.8
     17       223     4.1
     18       163     3.6
     19       143     6.2
     20       142     4.5
     21       119     3.2

The router is deterministic at a fixed thread count: passes 0 to 13 repeat the trial's counts exactly. From pass 12 on a pass clears 20 to 60 violations in 3 to 13 minutes, and 64 passes would not end within a working session. The flow now stops after pass 16 (``DETAIL_ROUTE_ITERATIONS``).

The flow's own run (``make detail_route`` at ``49c6a48``, 8 threads, run dr_g16) repeated passes 0 to 16 exactly and ended with 223 violations, 490 antenna nets and no unrouted net after 7,230 s. Wire length is 2.30 m with 359,772 vias. What is left lies almost in one place:

.. code-block:: text

   Viol/Layer        met1   met2
   Metal Spacing       56     23
   Short              117     27

197 of the 223 violations fall in the 200 um square at (800, 200), 175 of them within 100 um of (950, 350), among the register block's cells (u_registers, 266 of the nets named; 16 violations touch VDD). That square holds 853 cells at 65.8% and 2,864 signal pins, against 2,470 to 2,540 pins in each square around it. The register block's read and write decode sits there beside the AXI4-Lite pins of the south edge. A placement density limit or cell padding for that block is the next step; the route's overflow at the channel mouths, by contrast, was cleared.

Repair on the routed database
-----------------------------

Hold at the slow corner is -0.82 ns on the extracted route, at the observation port registers, whose clock arrives late through the detoured top-tree nets (runs/clock_detour.rst). Setup is met. A repair stage on the routed database was tried on a one-pass copy of the route (39,033 violations), and it taught us three things about the router:

- Called a second time in the session that routed, the router rips up every net. Its first pass after the repair left 101,295 violations, against 39,033 before. Only a router that reads the wiring back from the database marks it as existing and, in its first three passes, routes only nets without wiring.
- Read back after extraction, it stops with DRT-1010 on a few dozen nets at a time (56, 37, 29 and 24 nets in four attempts, about 5 minutes each, without an end). Extraction rewrites the order of each net's wire, and the router's reader then joins a segment to the next across a turn when the next point carries an end extension:

  .. code-block:: text

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1361.14, 627.3) end=(1363.9, 627.79), layer met3 on net port0_address\[21\]

  A Tcl copy of the reader's walk finds 0 such nets before extraction and 779 after, all 146 that the router refused among them.
- So extraction for the repair runs in a session of its own (``flow/scripts/extract.tcl``), the repair session reads the SPEF files, and every wire is walked as the router reads it before routing (``flow/scripts/route_eco.tcl``). On the one-pass copy the repair then added 1,816 cells (diodes and hold buffers), released 3,933 nets, found no misread net and routed without a stop.

On the one-pass copy, after its own four passes, the repair left 20,923 violations (from 39,033), 148 antenna nets (from 479), setup +0.157 ns and hold +0.099 ns (ss) and +0.018 ns (ff). On the flow's route (run dr_g16) the same stage found 490 antenna nets and hold at -0.806 ns (ss) and -0.255 ns (ff) with setup at +0.066 ns, placed 1,836 cells, released 3,845 nets and found no misread net. Its first two passes left 39,841 and 17,510 violations, against 223 before, because the diodes and buffers went into full rows and legalization moved their neighbours up to 600 um. We stopped it there, and ``final.odb`` comes from the route alone (``make route_eco`` stays off its way). Diodes belong on the global route, before the first detailed pass, which the global-route stage skips while it keeps overflow. That and a hold repair that moves no other cell are the next steps.

Sign-off on the route
---------------------

``make gds`` then built ``final.odb`` (fill, 17 s) and the GDS (6 s, 391,764 vias in both GDS and DEF), and ``make signoff_run`` judged them with the flow files of ``bde32c7`` (run signoff_g16, 9 min 17 s). Against the first pass on the previous netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Floorplan g, 16 passes
   * - Setup, worst over modes and corners
     - -16.6 ns
     - +0.065 ns
   * - Hold at ss, worst
     - -2.97 ns
     - -0.456 ns (84 endpoints)
   * - Deck DRC
     - 66,517
     - 66 (m1.2 47, m2.2 18, m1.1 1)
   * - LVS shorts
     - 4,010
     - 29
   * - Antenna nets
     - 949
     - 490
   * - Slew pins over at ss
     - 5,157
     - 2,142
   * - Port registers off the mean at ss
     - 1.72 ns
     - 1.063 ns
   * - Die
     - 3,593,120 um2
     - 2,830,715 um2
   * - Power
     - 125.6 mW
     - 117.1 mW

Structure, grid, placement, crossings, equiv, macros, parasitics, corners, sdc, constrained, exceptions, rtl, gatesim and power pass. The slew misses are the SRAM inputs driven over long routed wires from the memory-port registers (``u_window/u_macro/din0[28]`` 4.27 ns at ss), and the clock misses come from the top tree's detours (runs/clock_detour.rst). The IR check read feed points of a previous outline, so it ran again with the regenerated ones (``make power_sources``) in a second whole run with ``--record`` (run signoff_g16_record), which passes it at 0.41% (7.46 mV) on VDD and 0.45% (8.05 mV) on VSS, static at 117.1 mW with SRAM power from Liberty only, and writes the run's figures to runs/signoff.csv. The four-state run passes on ``final.v``. The timed scan shift at ss passes chains 0, 5 and 7 and fails 1, 2, 3, 4 and 6, with 1 to 8 flops each taking a wrong bit, against 290 flops on the first pass; the ff corner did not run, since make stops at the first failing corner.
