Last violations, antennas and slew on the routed database
==========================================================

Rev A (ce_c7p30) left 5 router violations, 15 antenna nets and 308 slew pins at ss after its closing ECO, and every route of floorplan g had kept violations at the same places. This record covers a stage after the closing ECO that clears the router's leftovers and most antenna nets (route_fix, now in the flow; rev A is its run rf_c7p30e), a slew repair on the routed database and a fix to the diode step (branch ``wt-slew``), and a make signoff from a clean checkout of ``8193f12``. Every flow stage ran at 8 threads, the flow's pinned count.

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

The stage in that branch's flow (run rf_c7p30, branch ``wt-fix`` at ``2246ec2``, 1,472 s) gives every antenna pin a diode:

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

Sign-off on rf_c7p30 (run signoff_rf1, stopped after its timing checks so that the next version could use the build) read setup and hold met in both modes at every corner, every clocks item passing and 4 antenna nets. Electrical was much worse than on ce_c7p30:

.. code-block:: text

   fail slew/func/ss_100C_1v60: 436 pins over; worst route_fix_diode_25/DIODE 8.317 ns (at most 1), output414/A 8.317 ns (at most 1)
   fail capacitance/func/ss_100C_1v60: 13 pins over; worst u_registers/s_axil_rdata[21]$_SDFFE_PN0P_/Q 990.4 fF (at most 194.1), u_memory_ports/port0_write_data[182]$_SDFF_PN0_/Q 499.4 fF (at most 102.5)

The incremental global route had taken some of the nets it routed again far round the congestion, as it had taken ``net313`` in the closing ECO: ``net413`` came out at 990 fF, and the moved register ``port0_write_data[182]`` drove 499 fF. The closing ECO gives such nets guides over their pins' box, and route_fix now does the same for any released net whose guides reach more than 50 um past its pins (``ROUTE_FIX_DETOUR``), except nets on an SRAM pin. In the second run (run rf_c7p30b, ``2786d7c``) 11 of the 50 nets got such guides, up to 472 um past their pins, and 9 of the 16 nets of the first diode round, up to 892 um. The router needed more passes with those guides: 745 to 0 over 14 passes for the moved cells, and 694, 262, 171, 128 and 78 over the first five passes of the first diode round, where the run stood when these notes were written. Its result, and whether route_fix becomes part of rev A, are left for the next run.

Diode step and minimum area
---------------------------

Sign-off's only deck violation on ce_c7p30 was an m1.6 (minimum met1 area) at (831.91, 352.41) on ``u_spec_noise/net1058``, a met1 pad that the diode step left on a via when it cut the stub behind it. On the branch ``wt-slew`` the step measures each piece of metal that a cut shrinks, and a piece under its layer's minimum area, unless it lies on a kept pin, keeps the diode. On more_c7's route (run prune_min, 1 thread) it took out 2,385 diodes in place of 2,447, with 93 kept for minimum area, ``net1058``'s among them. That change alters the closing ECO's input, so it was not taken into rf_c7p30 and has no routed result yet.

Slew on the routed database (trial)
-----------------------------------

Of the 308 slew pins at ss on ce_c7p30, 198 are cell pins, 96 diode pins and 14 SRAM address pins over the SDC's 1.0 ns. They lie on 219 nets, and 170 of those span more than 700 um of pin box. Many are driven by the buffers that repair_design put on long wires at the global route, such as ``wire1710`` (buf_16), which drives 1,683 um of pin box through 0.331 pF to 1.22 ns at ss. The routed wires run on met1 and met2 and round congestion, so they come out slower than the global route's estimate. The worst is ``port0_address[36]``, an sdfxtp_1 driving 209 fF over 1,180 um, which reaches ``u_cap_obs/u_macro/addr0[0]`` at 4.065 ns.

A step before the closing ECO (``flow/scripts/slew_eco.tcl``, branch ``wt-slew``) reads the slow-corner extraction of the pruned route. Each net with a pin over 0.9 of the limit gets a buf_6 every 400 um on the straight line from its driver to the centre of its loads, and one beside a driver that is no strong buffer. The closing ECO legalizes the buffers with its own cells and routes their nets. On ce_c7p30's pruned route that gave 255 buffers on 209 nets. The first run stopped on DRT-0229, because the closing ECO gave 137 of the new nets straight guide boxes that reached over macros; those nets now keep their global route. The second run (run ce_slew1, 8 threads) also placed a diode beside each of the 14 antenna pins. Its 30 passes went from 6,481 to 33 violations, but 29 of the new buffers' output nets had no wiring, so the stage stopped (FLW-0120) with 39 antenna nets. The incremental global route had routed only the nets that changed in its own session, and those 29 buffers had not moved in legalization. On that branch the closing ECO now takes a pin off each such net and puts it back before the global route. That version has not run yet.

Extracted at ss in a session of its own, the routed nets of ce_slew1's stopped database had 35 slew pins over the limit and 2 capacitance pins, against 308 and 4 on ce_c7p30. The 29 unrouted nets carry no wire in that count, so it is a lower bound.

Clean checkout
--------------

``make signoff`` in a fresh clone of ``8193f12`` (run clean_c7p30, 8 threads pinned to 7 cores) rebuilt rev A through route_more, the closing ECO and finish. ``10c_closing_eco.odb``, ``final.odb``, ``final.v`` and ``final.def`` have the same md5 as ce_c7p30's, and the two GDS files compare equal in KLayout (their headers carry the write time). The closing ECO took 4,032 s, with 5 violations and 15 antenna nets as on ce_c7p30. Rev A's sign-off in that run gave SIGNOFF OPEN with 25 passed, open on routing, antenna, drc, lvs and electrical, as on signoff_c7p30. Change 1 routed in 1,064 s to 3 violations and 16 antenna nets, and change 2 on its output in 3,509 s to 158 violations and 31 antenna nets.

Diodes on kept guides
---------------------

The second version (run rf_c7p30b, ``2786d7c``) was stopped in its first diode round. The incremental global route had taken 9 of the 16 diode nets 87 to 974 um past their pins, and their straight boxes spanned most of the die. The router's guide-tile passes then ran on one thread for 23 minutes each (``cpu time = 00:23:43, elapsed time = 00:23:30``) and stood at 28 violations after six passes.

In the diode rounds a net now keeps the guides of its last route, with one box over the new diode and the pin it protects, a gcell wider, on met1 and met2. The third version (run rf_c7p30c) finished in 2,562 s at 4 violations and 5 antenna nets. The 4 violations were met1 shorts of ``u_cap_ref/net1050`` against two SRAMs. Its diode for the SRAM pin ``addr1[2]``, placed 5 um west of the macro, had been legalized to (1,231.9, 1,047.2), 1,212 um away behind the next macro, and the box from pin to diode crossed both macros. None of the five SRAM address nets over the rule had been fixed by such a diode in either round; their partial ratios lie on the met3 and met4 wires into the pin, above any diode's connection. SRAM pins therefore get no diode, and a diode legalized more than 100 um from its pin is taken out again. A fourth run (rf_c7p30d) stopped at its first diode round on a call that dbBox does not have (``xCenter``); the distance is now taken from the box corners, and the diode round was run on its saved database with the router left out before the next full run.

Rev A: rf_c7p30e
----------------

Run rf_c7p30e (branch ``wt-fix`` at ``637af64``, 8 threads on 8 cores, route_fix on ce_c7p30's closing ECO, 2,036 s) is rev A. Its ``route_fix.tcl`` equals the main line's but for the padding fallback below, which its placement never reached, since every padded cell found a site within 100 sites:

.. list-table::
   :header-rows: 1

   * - Route
     - Diodes
     - Passes
     - Antenna nets after
   * - moved cells (18 of 20 moved, 50 nets, 11 with straight guides)
     - none
     - 745, 392, 336, 218, 182, 179, 174, 149, 144, 116, 72, 59, 1, 0
     - 16
   * - diode round 1 (5 SRAM pins left)
     - 11 on 11 nets
     - 247, 70, 32, 19, 19, 19, 3, 3, 0
     - 7
   * - diode round 2 (5 SRAM pins left)
     - 1 on ``net398``
     - 46, 22, 18, 18, 3, 3, 1, 1, 0
     - 6

Its sign-off (run signoff_rf_c7p30e) gives setup +0.193 ns and hold +0.030 ns, 25 checks passed, and these open items:

.. code-block:: text

   antenna nets: 6 nets break an antenna rule: net397 on met3 at u_registers/_1763_/A (ratio 830.15, at most 400.00), u_spec_noise/net1038 on met3 at u_spec_noise/u_macro/addr1[3] (ratio 9361.20, at most 5938.28), u_cap_obs/net1042 on met4 at u_cap_obs/u_macro/addr1[0] (ratio 11773.47, at most 5938.28) and 3 more
   routing rules/Min_Area/met1: 1 ... u_spec_noise/net1058 at 831.910 352.410 um
   drc rule/m1.6: 1 of 'm1.6 : min. m1 area : 0.083um²' at (831.91, 352.41) in tufa_aclr
   electrical slew/func/ss_100C_1v60: 314 pins over; worst u_cap_obs/u_macro/addr0[0] 4.065 ns (at most 1)
   electrical capacitance/func/ss_100C_1v60: 4 pins over; worst u_memory_ports/port0_address[36]$_DFF_P_/Q 209.1 fF (at most 102.5)
   lvs pending/*: nothing fails under the pending row tufa_aclr:lvs: remove the row

LVS now matches; the run failed only on the pending row for the 4 shorts that route_fix removed, and that row is gone. Against ce_c7p30 (run signoff_c7p30): router violations 5 to 0, sign-off shorts 5 to 0, LVS shorts 4 to 0, antenna nets 15 to 6, deck violations 1 to 1, slew pins at ss 308 to 314. The own checks on its final database (run own_rf_c7p30e) give 42,502 cells and 45.42% utilization, spare share 2.77% and the same row point 81.7 um from a group.

Slew step with every new net routed
-----------------------------------

ce_slew2's first passes equalled ce_slew1's, and a test on the slew step's database explains it: after ``global_route -start_incremental``, nine of the 29 nets taken off and put back on a pin, or with a cell moved to its own place, still had no guides after ``-end_incremental``. The incremental route routes a net again only where its pin positions changed or the net was made in its session. The same nine nets made anew under their own names got 7 to 177 guides each. The closing ECO on ``wt-slew`` now makes every slew net anew that way.

Run ce_slew3 (branch ``wt-slew`` at ``6ab72aa``, 8 threads on cores 8 to 14, 7,581 s for the stage with the prune and slew steps) routed every net: 269 buffers and diodes, 484 nets routed again, passes 6,974 to 32 over 30, and ``closing eco: 32 violations, 43 antenna nets, 0 unrouted nets``. Extracted in a session of its own and timed at ss with the functional SDC (run slew_eval3, 4 threads), its output has 90 slew pins over and no capacitance pin; the same method on rf_c7p30e gives 310 and 4, where sign-off gives 314 and 4.

Its route_fix stopped at once: 3 of the 60 padded cells round its 32 violations, two register-block flops by the south-edge ports among them, found no site within 100 um (FLW-0157). Such a cell now loses its padding and is placed once more. The rerun (``885a69d``, started before the ``xCenter`` fix, so its diode round would have stopped as rf_c7p30d's did) stood between 202 and 306 violations after 18 passes of its moved-cell route (2,883 at the start) when it was stopped to give its cores to rev B. The slew step's route is therefore not rev A yet.

Rev B on rf_c7p30e
------------------

``make signoff_revb`` on rf_c7p30e (runs eco_revb_rfe, signoff_revb_rfe, own_revb_rfe, cores 8 to 14) ran change 1 in 319 s to 0 router violations and 7 antenna nets, and change 2 in 2,918 s to 155 violations and 14 antenna nets. Every instance stayed as it was, and the XOR of the ten front-end layers is equal. Sign-off ended SIGNOFF OPEN with 26 passed, setup +0.195 ns and hold +0.035 ns:

.. code-block:: text

   routing shorts: 63 shorts: net367 to scan_enable_chain7_group0 on met1 at 1076.435 42.325 um, ...
   antenna nets: 14 nets break an antenna rule: core_reset_n on met3 at u_align/_10203_/A (ratio 829.19, at most 400.00), ...
   lvs shorts: 6 shorts: VDD [_042_/VPB (964.39, 518.16)] with VSS [_042_/VNB (964.39, 518.16)] with net989 [u_memory_ports/_1614_/B (1302.95, 830.96)], ...
   electrical slew/func/ss_100C_1v60: 473 pins over; worst spare_g013_mux/S 5.324 ns (at most 1)

Against rev B on ce_c7p30 (run signoff_revb_clean), antenna nets went from 31 to 14, deck violations from 35 to 24 and LVS shorts from 10 to 6; shorts in sign-off went from 56 to 63 and slew pins at ss from 477 to 473. Almost every routing and deck fault lies between x 1,074 and 1,108 um at the die's south edge, where change 2's straight-guided nets cross the register block's square. One LVS short joins VDD, VSS and ``net989``; extraction names it at ``_042_`` (964.39, 518.16), away from that corner, and where the short lies was not found. Rev A itself matches in LVS, so the short comes from the changes' routing.

Not run or not checked
----------------------

- The slew step and the diode step's minimum-area check are on the branch ``wt-slew`` only. Neither has a finished route_fix or a sign-off run, so rev A keeps 314 slew pins at ss and the m1.6 hit on ``net1058`` (the later versions are in ``runs/south_band.rst``).
- net397 broke the antenna rule in route_fix's second diode round, which is the last; a third round was not tried.
- No route was tried that reaches the five SRAM address pins from below, which is what their antenna ratios need.
- Where rev B's supply short with ``net989`` lies was not found here; sign-off's routing list puts VDD shorts in the band along the south edge, and change 2 with that band kept out is in ``runs/south_band.rst``.
- ``signoff run --release`` was not run on rev B of rf_c7p30e.
