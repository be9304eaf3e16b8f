Repair on the routed database
=============================

The repair stage (``flow/scripts/route_eco.tcl``, ``make route_eco``) takes rev A's routed database after 16 passes (run dr_g16: 223 violations, 490 antenna nets), reads the parasitics that ``flow/scripts/extract.tcl`` wrote in a session of its own, puts in antenna diodes, runs ``repair_design`` and setup and hold repair, legalizes, and routes the nets it touched again. In its first form it moved existing cells up to 600 um, and the router's first two passes left 39,841 and 17,510 violations (Detailed route of floorplan g, section Repair on the routed database). We reworked it so that it disturbs the route as little as we could make it, and ran it on ``build/flow/10_detail_route.odb`` at 4 threads with the default six passes (seven passes, 0 to 6). Every run below read the same extraction of that database.

What the stage does now
-----------------------

Diodes are placed by the script, one for each pin that check_antennas marks as violated, on a free site of the pin's own row or the rows beside it and no more than 5 um from the pin. A site at the end of a gap comes first, so that gaps stay whole for the timing repair's cells. On the flow's route this placed 505 diodes for 596 pins, and 91 pins had no such site; they are listed in the log as ``no diode site``. A diode in the pin's own row is wired by hand (a met1 stub from the pin's access via to a via on the diode, appended to the net's wiring), so that the antenna net keeps its wiring. 378 of the 505 were wired that way.

Every cell that existed before the repair and kept its master is set to LOCKED around ``detailed_placement`` and to PLACED again after it. The first limit of 20 um and 3 rows left 81 cells without a site:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 81 instances:
   route eco: 73 resized cells without a site within 20 um are back on their old master

A resized cell that finds no site gets its old master back on its old site (73 to 75 cells a run, mostly flops that ``repair_design`` had widened in the register block). A new cell then may go up to 100 um, or is removed again. In every run 26 or 27 new cells found no site within 20 um, most of them hold buffers that the resizer had put at the ports in the die's lower left corner (15 to 40 um, 28 to 37 um), and 7 to 9 of them (hold buffers and ``load_slew1891``) found none within 100 um and were removed. A placement that fails can leave a cell far beyond its limit (``hold1898`` ended 710 um away in the first run), so the distance is checked as well from the second run on. After legalization the script compares every cell with its place before the repair and stops with FLW-0086 if one that the repair kept has moved. A copy of the script that shifted one kept flop by a site after legalization stopped there (``legalization moved 1 cells that the repair kept``). No run moved one:

.. code-block:: text

   route eco: legalization moved 141 of 294 resized cells up to 23.34 um, new cells up to 97.55 um, 22 cells over 20 um, 0 unchanged cells

Only nets of added, resized or moved cells lose their wiring. A cell resized in place keeps its nets' wiring where each pin's old access via lies wholly on the new master's pin, which held for 21 of 294 resized cells.

Cells added by each step, the same in every run that had the step:

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Resized
   * - diodes
     - 505 diode_2
     - 0
   * - repair_design
     - 13 buffers (9 clkbuf_1, 2 buf_8, buf_6, buf_4)
     - 369
   * - setup repair
     - 0 (no setup violation)
     - 0
   * - hold repair
     - 144 dlygate4sd3_1
     - 0

Where the violations came from
------------------------------

The first run with locked cells (eco_lock) still ended at 3,254 violations. Its markers, sorted by the nets they name against the nets that the stage released, lie mostly on released nets, and the 100 um square at (900, 300) alone holds 667 of them. That square is the register block's, which held 197 of the route's own 223.

.. code-block:: text

   1301  released net (diode)
    787  released net (resized)
    550  untouched nets, within 20 um of a changed cell
    209  released net (diode,resized)
    168  untouched nets, away from changes
     52  same as input

Turning parts of the repair off (``ROUTE_ECO_DIODES=0``, ``ROUTE_ECO_RESIZE=0``) did not bring the first pass near the route's count. With hold buffers and ``repair_design``'s buffers alone (run eco_hold) the stage released 294 nets and the first pass still left 14,656 violations. A scratch session that stopped just before the router showed why: 294 nets were without wiring before ``global_route -end_incremental`` and 1,388 after it. The incremental global route destroys the wiring of every net that it routes again, and it routes again many nets that the repair never touched. So in every run before the last the router rebuilt about 1,100 nets more than the stage had released, most of them in the crowded squares.

The stage now detaches the wiring of every net that it did not release, runs the incremental global route, and attaches the wiring again. It then counts the nets without wiring and stops with FLW-0092 if there are more than it released:

.. code-block:: text

   route eco: 653 cells added, 294 resized, 1189 nets to route again (0 of them only for a removed cell), 1189 nets without wiring

With the wiring kept (eco_kept) the markers away from any change fell to 18, against 168 in eco_lock, but the total after pass 6 was 2,764, more than eco_wired's 2,178 with the same repair. 1,062 of its markers name an antenna net, 773 a resized cell's net, 132 a hold buffer's net, and the register block's square again holds the most (523).

Hand-wired diodes have a cost of their own. In a scratch session, ``drt::check_drc`` found 298 markers on the route itself and 1,351 with the diodes placed and wired, before any routing. The 1,053 new ones are all on met1, each between an antenna net's stub and another net that crosses it.

Results
-------

Violations after each pass (0 to 6). The route before the stage had 223.

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes
     - Resizing
     - Released
     - Passes 0 to 6
   * - eco_lock
     - 505, none wired
     - kept
     - 1,515
     - 28,829, 10,934, 9,256, 5,975, 4,298, 3,742, 3,254
   * - eco_nodiode
     - off
     - kept
     - 1,151
     - 16,759, 6,315, 5,202, 3,157, 2,177, 1,724, 1,367
   * - eco_wired
     - 505, 378 wired
     - kept, 21 keep wiring
     - 1,189
     - 26,451, 10,274, 8,848, 5,128, 3,218, 2,508, 2,178
   * - eco_wired_noresize
     - 505, 378 wired
     - off
     - 411
     - 27,961, 13,020, 10,894, stopped
   * - eco_hold
     - off
     - off
     - 294
     - 14,656, 5,775, 4,982, 2,918, 1,961, 1,489, 1,274
   * - eco_kept
     - 505, 378 wired
     - kept, 21 keep wiring
     - 1,189, wiring of the rest kept
     - 18,247, 8,976, 7,925, 5,148, 3,878, 3,088, 2,764

Released counts the nets that the stage destroyed itself. In all but eco_kept the incremental global route destroyed more (1,094 more for the repair of eco_hold).

Timing, antennas and limits, from the kit's extraction rules before the repair and after the route (worst slack in ns; slew and capacitance counts from ``sta::max_slew_violation_count`` and ``sta::max_capacitance_violation_count``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - eco_lock
     - eco_nodiode
     - eco_wired
     - eco_hold
     - eco_kept
   * - Setup, slow
     - +0.066
     - +0.060
     - -7.648
     - +0.082
     - +0.063
     - +0.068
   * - Setup, fast
     - +3.689
     - +3.617
     - +3.688
     - +3.696
     - +3.692
     - +3.672
   * - Hold, slow
     - -0.806
     - -0.683
     - -0.776
     - -0.754
     - -0.741
     - -0.715
   * - Hold, fast
     - -0.255
     - -0.217
     - -0.243
     - -0.230
     - -0.234
     - -0.210
   * - Antenna nets
     - 490
     - 167
     - 513
     - 173
     - 500
     - 166
   * - Max slew
     - 2,142
     - 936
     - 631
     - 783
     - 1,973
     - 820
   * - Max capacitance
     - 18
     - 29
     - 30
     - 16
     - 24
     - 19

Hold repair leaves the observation port registers short (``u_capture/obs_q_port[0]`` -0.68 ns at slow in eco_lock), because their hold buffers are the ones that found no site at the lower left corner. The setup miss of eco_nodiode is one net: ``u_memory_ports/load_slew1885``, a clkbuf_1 that ``repair_design`` added, drives 0.71 pF after the route and gives 13.1 ns of slew. After the route every run had more slew violations than after the repair (502 before the route in eco_lock), because the released nets came back longer than the resizer had estimated.

Not run or not checked
----------------------

The stage was run by hand as ``make route_eco`` runs it, in folders of its own under ``build/flow``, not through make. A run with diodes placed but not wired and resizing off was stopped in its first pass to free the machine, and eco_wired_noresize was stopped after pass 2 once eco_hold had shown the cause. The script was edited while eco_lock, eco_nodiode and eco_wired ran, and OpenROAD reads its script as it goes, so those sessions stopped with a Tcl error after the route. eco_lock had printed every figure before that. For eco_nodiode and eco_wired the slack, slew and capacitance above come from a session of their own on the saved database, eco_wired after its own extraction. Sign-off did not run on any output, and none of the outputs is on the way to ``final.odb``.
