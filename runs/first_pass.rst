First full pass to GDS
======================

The placed database went through spares, scan stitching, detailed placement,
the clock trees, global and detailed routing, fill and GDS with the
committed three-column floorplan and netlist (104,797 cells after
synthesis). The aim of the pass was to see every class of violation, so
global routing keeps its overflow and detailed routing stops early.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Runtime
     - Result
   * - spares, scan_stitch
     - 22 s, 4 s
     - 197 groups, 2,626 cells; 7,660 scan flops in eight chains
   * - detail_place
     - 265 s
     - slow WNS -0.026 ns, TNS -0.030 ns; hold +0.032 ns at ff (ideal clocks)
   * - clock_tree
     - 307 s
     - slow WNS -0.048 ns, TNS -0.059 ns; hold +0.214 ns (ss), +0.045 ns (ff); 444 hold buffers
   * - global_route
     - 744 s
     - 40,683 overflow after 30 iterations; slow WNS -9.83 ns on global-route parasitics
   * - detail_route
     - see below
     - 292,666 violations after the first pass

Global route::

    met1            384368        298787           77.73%             8 /  2 / 14087
    met2            339624        274631           80.86%             2 / 10 / 19878
    met3            296985        156592           52.73%             9 /  1 / 4207
    met4            196213         65769           33.52%             1 /  4 / 2511
    Total          1217190        795779           65.38%            20 / 17 / 40683

The overflow matches the probes in ``runs/routability.rst``: demand is
65% of all resource on met1 to met4, and most overflow lies over the SRAMs.
Routes forced across the macros give the -9.8 ns on the global-route
parasitics.

Antenna repair after global routing placed 3,700 diodes and then rerouted
6,059 nets incrementally. That reroute had not ended after 15 minutes on
the congested route and was stopped; antenna repair now waits for a route
that converges.

Detailed route, first pass::

    [INFO DRT-0199]   Number of violations = 292666.
    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    233      0      3      0    110      0     71      0
    Metal Spacing        0      0  21551      0   8129      0   8139      0   3609
    Min Hole             0      0     19      0      2      0      0      0      0
    Recheck             84      0   5794      0   4207      0   2775      0   1185
    Short                0     42 134519    422  55572    805  31006    947  13442

Shorts are 80% of the violations, where the router was given guides over
the SRAMs and through full channels. The first pass took 31 minutes on 8
threads (44 minutes on 6) and peaked at 7.1 GB. A run of eight passes on 8
threads had not reached a fifth of the second pass's regions after 20
minutes, with 292,666 violations to work through, and was stopped.

The second pass (the router's end iteration 1 runs passes 0 and 1) took
another 45 minutes on 6 threads and left 276,077 violations. Its database
was saved before the antenna round, which would have run the router over
the whole design again, and finish and GDS took it from there::

    [INFO DRT-0199]   Number of violations = 276077.
    vias: 944148 of 10 kinds in the GDS, 944148 of 10 kinds in the DEF
    check_gds: passed

The routed database was made in ``build/flow_quick`` with 6 threads for
detailed routing (the flow's default is 8) and copied to ``build/flow``,
where sign-off reads it. The Makefile now stops detailed routing after
pass 1 and skips the antenna round, so ``make gds`` repeats these stages.

Sign-off
--------

``signoff run signoff/tufa_aclr.toml`` ran whole, in both modes and at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, with the power sources at the
met5 strap ends and the workload run for activity. Everything that does not
depend on the route passes: lock, design, bench, size, structure, coverage,
crossings, placement, equiv, grid, macros, parasitics, corners, gatesim,
mutants, exceptions, constrained, sdc, power and ir. What fails::

    FAIL  antenna      0 of 1 items passed
            fail nets: 949 nets break an antenna rule ... (ratio 2097.87, at most 400.00)
    FAIL  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 5157 pins over; worst u_memory_ports/_1700_/B 16.9 ns (at most 1)
    FAIL  slack        22 of 36 items passed
            fail setup/func/ss_100C_1v60: -16.603 ns (at least 0) ... 1718 of 16218 endpoints miss
            fail hold/func/ss_100C_1v60: -2.9714 ns (at least 0) ... 580 of 16210 endpoints miss
    FAIL  clocks       10 of 16 items passed
            fail port_skew/func/ss_100C_1v60/core_clk: 1.7204 ns (at most 0.5), u_capture/trigger_port
            fail slew/func/tt_025C_1v80: 3459.6 ps (at most 150), spare_g169_flop/CLK; 9 of 7668 pins over
    FAIL  routing      4 of 24 items passed
    FAIL  rtl          3 of 6 items passed
            fail registers: 1242 of 7246 registers' next states differ from the RTL: u_accumulate.bin_delay[2][0] ...
    FAIL  lvs          8 of 11 items passed
            fail shorts: 4010 shorts

The antenna, electrical, slack, clocks, routing and LVS failures come from
the unconverged route: long detours over the SRAMs and shorts. The clock-tree
stage read -0.048 ns setup and +0.045 ns hold on placement parasitics, and
the clock report gave a port-register spread of 249 ps at ss before routing.

The rtl check fails on naming, not on logic, as far as the points show: the
first unmatched registers are ``u_accumulate.bin_delay``, which the RTL
declares with indices 2 to 5 and synthesis renumbers, and 168 RTL registers
and 112 netlist registers have no partner. ``equiv`` (final netlist against
the synthesized netlist) passes, and the bench passes on both netlists.

Own checks
----------

``make signoff_own`` on ``final.odb``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check_route`` (keep-out, routing layers, pins, macros, utilization)
     - fails on utilization only: 47.30% (782,454 um² over 1,654,332 um²); 110,840 routed nets and 2,033,149 shapes checked, nothing in the keep-out or on met5
   * - ``check_spares``
     - passes: 2.64%, largest distance 73.5 um
   * - ``clock_report`` and its failing case on a database without a tree
     - both as expected (figures in the specification's Clock tree section)
   * - ``scan_shift`` on the final netlist
     - chain 7 passes; chains 0 to 6 fail with 78 to 140 of 1,173 bits wrong, the first after edge 921 to 1,004
   * - ``four_state`` on the final netlist
     - fails: scan_out is unknown after reset

The shift simulation passes on the stitched netlist before the tree. On the
final netlist only the core_clk chains fail, whose flops sit behind gated
branches and balancing chains of different depth; in a zero-delay Icarus run
a flop behind a deeper branch can see its neighbour's new Q. That cause is
likely but not confirmed. The four-state test checks scan_out with the
control outputs; scan_out now follows the last flop of each chain, which
reset does not clear.

The deck run took 30 minutes and failed too::

    FAIL  drc          3 of 24 items passed, 1810 s
            fail rule/m1.2: 30306 of 'm1.2 : min. m1 spacing : 0.14um' ...
            fail rule/m2.2: 17273 of 'm2.2 : min. m2 spacing : 0.14um' ...

66,517 violations in all, nearly every one a spacing or hole rule on met1 to
met4 where the router left shorts. Power from the workload was 125.6 mW
(88.7 mW of it in the SRAMs, an estimate from their typical views) and the
static IR drop 0.35% (6.3 mV), which passes. The verdict line::

    SIGNOFF FAIL tufa_aclr (not signed off): 21 passed; failed: rtl, routing, antenna, drc, lvs, slack, clocks, electrical, record

The record check failed because ``runs/signoff.csv`` did not exist yet. A
second whole run with ``--record`` wrote it, with the same results; by then
every failure but drc was listed in ``signoff/pending``, and drc was added
while it ran::

    SIGNOFF FAIL tufa_aclr (not signed off): 21 passed; failed: drc; open: rtl, routing, antenna, lvs, slack, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

Not run: detailed routing to convergence, antenna repair after routing, and
timing closure on the routed database.
