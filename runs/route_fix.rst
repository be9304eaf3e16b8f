Last violations, antennas and slew on the routed database
==========================================================

Rev A (ce_c7p30) left 5 router violations, 15 antenna nets and 308 slew pins at ss after its closing ECO, and every route of floorplan g had kept violations at the same places. This record covers a new stage after the closing ECO that clears the router's leftovers and most antenna nets, a trial of a slew repair on the routed database, a fix to the diode step, and a make signoff from a clean checkout of ``8193f12``. Every flow stage ran at 8 threads, the flow's pinned count.

Where the violations sit
------------------------

Four of the five violations lie within 6 um of (500, 500), the south-east corner of the window SRAM (``u_window/u_macro``, 19.32 to 499.10 um by 505.20 to 902.70 um). The port-0 write-data registers stand in the row strip just below the macro's pin face, and two of them (``port0_write_data[171]`` and ``[182]``) reach under the macro's x range, where no route can come down from above. The shorts are met1 and met2 pieces between their pins and the nets that pass them:

.. code-block:: text

   violation type: Short
       srcs: net:port0_read_data\[185\] net:port0_write_data\[179\]
       bbox = (499.7200, 501.6000) - (499.8600, 501.7400) on Layer met1
   violation type: Short
       srcs: net:VSS net:u_core_interface/net1387
       bbox = (936.7200, 375.1200) - (936.8600, 375.6000) on Layer met1

The fifth is a met1 short to the VSS rail in the register block's square. The router's passes rip up and reroute wires round such places but never move a cell, so the shorts stay.

route_fix stage
---------------

``flow/scripts/route_fix.tcl`` reads the closing ECO's violation report. Every cell within 3 um of a violation gets two sites of padding on each side, and detailed placement moves only those cells, with every other cell locked, to the nearest sites with room. The nets whose pins moved and the nets named in each short lose their wiring and are routed again with an incremental global route, while every other net keeps its wiring. After the route, each pin over the antenna rule gets a diode beside it (5 um outside the macro's nearest edge for an SRAM pin) and its net is routed once more, for at most two rounds.

On a copy of ce_c7p30 (run fix_test, 4 threads) the first version ran the antenna repair of route_more in place of the diode rounds, and ``repair_antennas`` crashed (signal 11 in ``RepairAntennas::setDiodeLoc``) after the incremental global route. A version that kept every stuck cell in place when detailed placement found no room left overlaps and failed its placement check. Both were dropped. The version with the widening displacement limit moved 18 of the 20 cells, most by one to four sites. Two flops found room only 38.6 and 64.4 um away, since the rows round the macro corner are full. Its first route went from 5 to 0 violations, but 8 of the 50 nets it routed again broke the antenna rule (23 antenna nets). Diodes on those nets alone took the count to 16.

The stage in the flow (run rf_c7p30, branch ``wt-fix``, 1,472 s) gives every antenna pin a diode:

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed again
     - Router passes (violations)
     - Antenna nets after
   * - Cells moved (18)
     - 50
     - 1,198, 460, 353, 149, 68, 38, 38, 1, 0
     - 23
   * - Diode round 1 (25 diodes)
     - 23
     - 1,529, 192, 108, 23, 16, 16, 0
     - 9
   * - Diode round 2 (10 diodes)
     - 9
     - 608, 40, 21, 15, 15, 1, 0
     - 4

The four nets left are ``net413`` (the scan input of ``u_registers/s_axil_rdata[22]``), ``u_registers/net1606``, ``u_cap_ref/net1050`` and ``u_spec_noise/net1038``, the last two at SRAM address pins.

Diode step and minimum area
---------------------------

Sign-off's only deck violation on ce_c7p30 was an m1.6 (minimum met1 area) at (831.91, 352.41) on ``u_spec_noise/net1058``, a met1 pad that the diode step left on a via when it cut the stub behind it. On the branch ``wt-slew`` the step measures each piece of metal that a cut shrinks, and a piece under its layer's minimum area, unless it lies on a kept pin, keeps the diode. On more_c7's route (run prune_min, 1 thread) it took out 2,385 diodes in place of 2,447, with 93 kept for minimum area, ``net1058``'s among them. That change alters the closing ECO's input, so it was not taken into rf_c7p30 and has no routed result yet.

Slew on the routed database (trial)
-----------------------------------

Of the 308 slew pins at ss on ce_c7p30, 198 are cell pins, 96 diode pins and 14 SRAM address pins over the SDC's 1.0 ns. They lie on 219 nets, and 170 of those span more than 700 um of pin box. Many are driven by the buffers that repair_design put on long wires at the global route, such as ``wire1710`` (buf_16), which drives 1,683 um of pin box through 0.331 pF to 1.22 ns at ss. The routed wires run on met1 and met2 and round congestion, so they come out slower than the global route's estimate. The worst is ``port0_address[36]``, an sdfxtp_1 driving 209 fF over 1,180 um, which reaches ``u_cap_obs/u_macro/addr0[0]`` at 4.065 ns.

A step before the closing ECO (``flow/scripts/slew_eco.tcl``, branch ``wt-slew``) reads the slow-corner extraction of the pruned route. Each net with a pin over 0.9 of the limit gets a buf_6 every 400 um on the straight line from its driver to the centre of its loads, and one beside a driver that is no strong buffer. The closing ECO legalizes the buffers with its own cells and routes their nets. On ce_c7p30's pruned route that gave 255 buffers on 209 nets. The first run stopped on DRT-0229, because the closing ECO gave 137 of the new nets straight guide boxes that reached over macros; those nets now keep their global route. The second run (run ce_slew1, 8 threads) also placed a diode beside each of the 14 antenna pins. Its 30 passes went from 6,481 to 33 violations, but 29 of the new buffers' output nets had no wiring, so the stage stopped (FLW-0120) with 39 antenna nets. The incremental global route had routed only the nets that changed in its own session, and those 29 buffers had not moved in legalization. On that branch the closing ECO now takes a pin off each such net and puts it back before the global route. That version has not run yet.

Extracted at ss in a session of its own, the routed nets of ce_slew1's stopped database had 35 slew pins over the limit and 2 capacitance pins, against 308 and 4 on ce_c7p30. The 29 unrouted nets carry no wire in that count, so it is a lower bound.

Sign-off of rf_c7p30
--------------------

To be added from the sign-off run.

Clean checkout
--------------

``make signoff`` in a fresh clone of ``8193f12`` (run clean_c7p30, 8 threads pinned to 7 cores) rebuilt rev A through route_more, the closing ECO and finish. ``10c_closing_eco.odb``, ``final.odb``, ``final.v`` and ``final.def`` have the same md5 as ce_c7p30's, and the two GDS files compare equal in KLayout (their headers carry the write time). The closing ECO took 4,032 s, with 5 violations and 15 antenna nets as on ce_c7p30. Rev A's sign-off in that run gave SIGNOFF OPEN with 25 passed, open on routing, antenna, drc, lvs and electrical, as on signoff_c7p30. Change 1 routed in 1,064 s to 3 violations and 16 antenna nets, and change 2 on its output in 3,509 s to 158 violations and 31 antenna nets.

Not run or not checked
----------------------

- The slew step with the fix for its unrouted nets has not run, so rf_c7p30 keeps ce_c7p30's slew pins.
- The diode step's minimum-area check has no routed result.
- Rev B has not been built on rf_c7p30; rev B's figures are those of the clean run on ce_c7p30.
