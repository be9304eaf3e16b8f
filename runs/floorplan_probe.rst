Floorplan probes on the shared-datapath netlist
===============================================

The shared align and transform datapath with Booth multipliers synthesizes to 36,685 cells (104,797 before), so the floorplan was designed again from the data flow and judged by one probe: ``make probe``, which is the flow to detailed placement with spares and stitched chains, then a global route with ideal clocks and 30 congestion iterations. Every probe used CELL_AREA = 415,000 um2 (the synthesized standard-cell area times the first pass's growth from synthesis to routing, 1.24) and 4 threads.

Candidates
----------

* a, b and c (comb): four 2 KB macros on end hang from the north edge with a read-face channel between each pair, and CAP_OBS and the two tables stand in a south row. A band of about 220 um between the rows holds most of the logic. b swaps the two tables; c gives all spare width to the channel beside CAP_REF.
* d (ring): the macros stand around the edges, upright, with their read faces toward a central block of about 660 x 480 um. WINDOW and SPEC_RES stand on the west and east edges between the rows.
* e (ring with channels): the ring of d, with a routing channel under a hard placement blockage between every face that looks at the die edge and the edge, joined at the macro's ends to the block, and rows kept at each long face for its registers.

The fit table for each is in the specification's Floorplan section. Every candidate passes the grid stage's via check on each ring side and ``check_power_grid`` for both supplies.

Results
-------

.. list-table::
   :header-rows: 1

   * - Probe
     - Placement
     - WNS placed (ns)
     - WNS at global route (ns)
     - Overflow (met1 / met2 / met3 / met4)
     - Total
     - Wirelength (m)
   * - a
     - density 0.65
     - +0.055
     - -1.915
     - 17,576 / 8,833 / 2,376 / 705
     - 29,490
     - 3.99
   * - b
     - density 0.65
     - +0.069
     - -1.340
     - 18,128 / 7,030 / 2,694 / 532
     - 28,384
     - 3.91
   * - c
     - density 0.65
     - +0.103
     - -4.263
     - 21,549 / 14,167 / 2,515 / 904
     - 39,135
     - 3.96
   * - b
     - density 0.50, routability-driven
     - +0.057
     - -1.379
     - 28,061 / 13,172 / 2,944 / 948
     - 45,125
     - 4.56
   * - b
     - density 0.45, routability- and timing-driven
     - +0.097
     - -3.028
     - 26,785 / 11,967 / 2,677 / 616
     - 42,045
     - 4.46
   * - a
     - density 0.50, routability-driven
     - +0.103
     - -1.973
     - 29,428 / 17,330 / 2,531 / 1,172
     - 50,461
     - 4.80
   * - d
     - density 0.50, routability-driven
     - +0.071
     - -3.130
     - 19,806 / 26,324 / 2,957 / 1,943
     - 51,030
     - 4.11
   * - d
     - density 0.65
     - +0.075
     - -2.303
     - 10,401 / 14,738 / 1,579 / 968
     - 27,686
     - 3.66
   * - e
     - density 0.65, CELL_AREA 430,000
     - +0.155
     - -1.048
     - 1,596 / 6,027 / 245 / 518
     - 8,386
     - 3.21
   * - e, channel along the west edge
     - density 0.65, CELL_AREA 430,000
     - +0.174
     - -1.189
     - 1,514 / 3,078 / 292 / 27
     - 4,911
     - 3.19
   * - f (e with pins on their edges)
     - density 0.65, CELL_AREA 430,000
     - +0.154
     - -1.580
     - 2,012 / 4,239 / 232 / 70
     - 6,553
     - 3.27

Placed timing is met everywhere at the slow corner with ideal clocks. No candidate routes globally without overflow.

Where the overflow is
---------------------

Almost all of it lies over the macros, where the kit's LEF obstructs met1 and met2 completely and met3 and met4 over 97% of the area, so those gcells have no capacity at all. Of the 32,185 overflow units that probe d's congestion report lists (density 0.50), 26,031 sit more than 15 um inside a macro, 4,548 at a macro edge and 1,606 in the free area. In probe b's report, 19,682 units lie in gcells of zero capacity and 2,941 elsewhere. The router keeps nets across a macro instead of detouring around it, and inside the free area met3 and met4 stay at 31 to 56% use.

.. code-block:: text

   probe d2, final congestion report
   met1   196679  130279  66.24%   7 / 1 / 10401
   met2   185261  142135  76.72%   1 / 7 / 14738
   met3   167182   75546  45.19%   8 / 1 /  1579
   met4   109808   33931  30.90%   1 / 3 /   968

The nets that cross come from two sources. In the comb, the placer fills the channels between the macros on end, and a net between two channels crosses the macro between them rather than going down to the band and back. In the ring, the in-place buffers and spectra have their write faces (din0, dout0, addr0) on the side that looks at the die edge, with no channel there, so every write net from the central block crosses its own macro to reach them (``runs/floorplan_probe_d.png``, vertical streaks over the north row).

Routing density alone does not explain it. With the layer adjustments at 0 instead of 0.2, 0.2, 0.05 and 0.05, probe d's placement still overflowed by 39,201 (met3 31% and met4 18% used), and a lower placement density spread cells into the channels and made every candidate worse. The total HPWL of probe b is 2.0 m; u_memory_ports alone has 2,588 nets with 392,000 um of it (151 um a net), because port 0 of all seven macros is multiplexed in one unit.

Channels at every face
----------------------

Candidate e tested that cause directly. Giving each write face its own channel cut the overflow from 27,686 to 8,386, and a 7.4 um channel along the west edge for the side-face addr1 pins to 4,911 (``runs/floorplan_probe_e.png``). Of those, 3,515 units lie more than 15 um inside a macro, 1,339 at an edge, 57 in the free area and 86 in the channels. The face registers do not sit at their faces: the capture flops end up a median 120 to 460 um from their pins, and the port-0 write registers 180 to 830 um. repair_design then buffers those long nets along the straight line through the macro, and 54% of the overflow inside macros is on such buffered nets.

Candidate e cannot be adopted as it stands. Its corner macros leave no room on the west and north edges, so it puts the observation and reference pins on the south edge, against the requirements (observation on the west edge, reference on the north), and the pin check fails it. It also needs the 5.44 um core margin counted as channel width to fit at CELL_AREA 430,000 (447,000 without).

Pins on their edges
-------------------

Candidate f puts the pins back: the 33 reference pins on the north edge over the east end of CAP_REF, running east in the channel above it and down the gap to TWIDDLE, and the 29 observation pins on the west edge at both ends of CAP_OBS. The pin check passes on its placement. The overflow rises to 6,553 (``runs/floorplan_probe_f.png``): 4,852 units more than 15 um inside a macro (CAP_OBS 1,108, WINDOW 810, SPEC_RES 766, TWIDDLE 709, CAP_REF 642, SPEC_REF 576, SPEC_NOISE 241), 1,625 at macro edges, 76 in the free area and 91 in the channels. Its placement reaches only 43.59% utilization at CELL_AREA 430,000, which the floorplan check fails.

Holding the face registers at their faces was tried twice on f. Placement regions per face made global placement diverge (GPL-0304, about 280,000 um² of fixed area counted against regions of 1,900 to 5,600 um²). Placing the registers in their face rows and fixing them there made detailed placement fail on 13 repair buffers that could not be legalized. Neither run reached global route; the second stays in ``flow/scripts/global_place.tcl`` behind ``FACE_REGISTERS``, off by default.

Decision and what is open
-------------------------

Comb b at density 0.65 stays the flow's default (``FLOORPLAN_CANDIDATE = b``): f keeps the pins on their edges with a quarter of b's overflow, but misses the utilization check at placement and has not been through the clock tree. No candidate meets the rule of no overflow, so detailed routing was not started on this netlist, and global routing stands in signoff/pending.

The next attempt is f with its face registers held: the registers fixed in their rows with repair_design kept from buffering inside them, buffering that detours around the macros, and CELL_AREA set so that the placed area meets 45%. Splitting u_memory_ports by macro would put each port-0 multiplexer at its macro.

Pictures: ``runs/floorplan_probe_b.png``, ``runs/floorplan_probe_d.png``, ``runs/floorplan_probe_e.png`` and ``runs/floorplan_probe_f.png`` (cell density in grey, overflow in red, keep-out hatched).

Candidate g
-----------

Probe f left two causes in view: its channels were exactly as wide as their pins, and every write face at the die edge sent 72 nets round the macro's ends. Candidate g (specification, Floorplan, Ring with face rows) answers both and was built up over eight probes at 4 or 8 threads, each a global route with ideal clocks after detailed placement.

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - WNS at global route (ns)
     - Overflow (met1 / met2 / met3 / met4)
     - Total
   * - g, first form
     - every gap a channel at 1.3 of its pins, no rows at the faces
     - -4.359
     - 689 / 825 / 177 / 50
     - 1,741
   * - g, face rows
     - one row a face for dout buffers, f's turns, margin 1.2
     - -1.858
     - 1,362 / 2,669 / 129 / 34
     - 4,194
   * - g, aprons
     - soft blockages in front of each channel mouth
     - -2.109
     - 1,297 / 2,601 / 84 / 76
     - 4,058
   * - g, turned
     - read faces to the die edge, margin 1.15
     - -1.740
     - 409 / 760 / 92 / 16
     - 1,277
   * - g, turned
     - same placement, 100 iterations
     - -1.740
     - 316 / 635 / 53 / 13
     - 1,017
   * - g, turned
     - same placement, 0.1 on met1 and met2, 100 iterations
     - -1.738
     - 178 / 444 / 28 / 30
     - 680
   * - g, adopted
     - capture flops held in the face rows, two rows at edge read faces, margin 1.05, CELL_AREA 425,000
     - -1.341
     - 9 / 166 / 5 / 7
     - 187

The first form lost the read paths: a dout pin may drive 27.6 fF, there were no rows within reach of the faces, and window and capture read data missed by 3 to 4.4 ns. Rows at the faces brought the read paths back but, with f's turns, TWIDDLE's write face at the die edge overflowed by 1,453 units in its 17.5 um channel. Turning the read faces out cut the nets round the macro ends by half and the overflow to 1,277. A try to keep 0.2 over the rows and 0 in the channels with region adjustments wrapped the macros' zero capacities (GRT-0114) and was dropped. In the adopted form one spare group could not be legalized in a one-row read face at the die edge (87% full, spare_g132), so those faces got two rows, and the margin fell from 1.15 to 1.05, the largest at which the west column fits on the 6.9 um macro grid.

What is left after the adopted probe is 187 units, 166 of them on met2 where the face rows meet their channels, one or two units a gcell along the channels at y = 400, 900 and 1,350 um. The placed slow corner is +0.004 ns and the global route's estimate -1.341 ns on the align gain accumulators, with ideal clocks and no repair on the routed estimate. The global-route stage now repairs design rules and timing on the routed parasitics and reroutes incrementally, and stops when overflow remains. The floorplan check replaces the rule that a read face never looks at the die edge by a check that every dout pin drives one flop within 60 um. It fails on the turned placement without held flops (27 dout pins).

Pictures: ``runs/floorplan_probe_g.png``.

After the review of g
---------------------

A review of the adopted g (doc/design_review.rst, DR-12 to DR-16) found its face rows overfilled, the clock-tree stage stopped on port registers moved into channels, placed utilization at 43.26%, and the spare share at 3.38%. Three changes followed. The reference pins stand over the gap east of CAP_REF, so the channel above CAP_REF carries the read face alone. The middle macro of each column steps by rows instead of the 6.9 um grid. CELL_AREA is 411,000 with margin 1.1, which the west column just holds. Port registers move only where rows lie, and legalization after the tree and after repair on the routed estimate may move cells up to 600 um across and 500 um up or down, as after placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Note
   * - probe, ideal clocks
     - 442 (met2 311)
     - utilization 44.74% placed; 112 of 448 dout pins captured over 60 um away (``make check_capture``)
   * - global route after the tree, before repair
     - 1,042
     - setup -3.89 ns and hold -0.25 ns at ss on the routed estimate; repair stopped in legalization (36 cells), since fixed
   * - same, with a soft blockage down the block's east edge
     - 1,631
     - meant to carry the lane west of SPEC_REF down to SPEC_NOISE; the overflow moved over SPEC_RES and SPEC_NOISE, so it was dropped

   * - every face at two rows, east faces two gcells off the die edge, margin 0.93; probe
     - 9 (met2 7)
     - utilization 44.78%; 2 of 448 dout pins over 60 um (76.3 um); placed setup +0.088 ns; ``runs/floorplan_probe_g3.png``
   * - same, after the clock tree, before repair
     - 183
     - setup -2.87 ns and hold -0.15 ns at ss on the routed estimate

About 600 of the 1,042 units lie where the channels on either side of SPEC_RES open into the block and over the west ends of SPEC_RES and SPEC_REF, the east column's junction with the lane that comes down west of SPEC_REF. The east column holds three 2 KB macros (1,249.6 um) in 1,362.7 um of core, with no height to spare at margin 1.1.

The one-row face rows were the common cause of the overfilled rows, the pushed-out capture flops and the failed legalization after repair, and the overflow at the east column's junction came with them. Two rows at every face and the east column moved two gcells off the die edge, at the smaller margin of 0.93 that then fits, took the probe from 442 to 9 overflow units.

