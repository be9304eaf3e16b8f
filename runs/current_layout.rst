Rev A of the current RTL: closing ECO on the detailed route
===========================================================

``make signoff`` at ``48c5d13`` (run sg_48c5d13, 8 threads on cores 0 to 7, from 21:34 UTC on 2026-12-31). At that commit the closing ECO starts from the detailed route, route_more is off the way to ``final.odb``, and route_fix sets the tie cells' padding before it legalizes anything.

Build
-----

The run was made in the build of run dr_face2, which had built every stage from synthesis to the detailed route at ``fde1407``. The inputs of those stages have the same content at ``48c5d13``, so make's content stamps kept them, and the run began with the closing ECO's diode step. It is therefore not a run from a clean checkout: synthesis to the detailed route took 4.6 hours on 8 threads in dr_face2 (12,450 s of it in the detailed route), and the rest of the chain would not have fitted in one working session after it.

Closing ECO
-----------

The diode step took out 410 of the 1,016 diodes, from 151 nets, and kept 606 (321 for the antenna rule, 246 whose pins carry the route, 1 that would leave a floating piece). Antenna nets stayed at 214. The stage then put 6 delay cells (dlygate4sd3_1) at the first stages of the four reset synchronizers for shift-mode hold at the fast corner:

.. code-block:: text

   core_rst_n: u_reg_core_reset_sync/stage_first$_DFF_P_/D, hold -0.215 ns at the fast corner, 2 delay cells, then 0.440 ns
   core_rst_n: u_core_reset_sync/stage_first$_DFF_P_/D, hold 0.080 ns at the fast corner, 1 delay cells, then 0.399 ns
   reg_rst_n: u_reg_reset_sync/stage_first$_DFF_P_/D, hold -0.003 ns at the fast corner, 1 delay cells, then 0.342 ns
   reg_rst_n: u_core_register_reset_sync/stage_first$_DFF_P_/D, hold -0.203 ns at the fast corner, 2 delay cells, then 0.484 ns

No other register input was under 0 ns of hold at the fast corner. The placement check after the delay cells passed. Eight nets were routed again; ``net250`` (the core_rst_n port buffer to its two synchronizers) came out of the incremental global route 691 um beyond its pins and got straight guides. The router's 30 passes went 244, 221, 218, 207, 202, 194, 177, 147, 131, 78, 68, 58, 57, 58, 9, 4, 3 and 1, ending with:

.. code-block:: text

   closing eco: 1 violations, 217 antenna nets, 0 unrouted nets
   stage closing_eco took 7137 s

These are the figures of the scratch run ce_face on dr_face (1 violation, 217 antenna nets), which had 5 delay cells and took 3,854 s. Passes 10 to 13 took about 10 minutes each, mostly on one thread, so the machine's speed on the day sets the stage's time.

route_fix
---------

route_fix read the closing ECO's one violation, padded the 9 cells within 3 um of it, and moved 8 of them, all in the register block (up to 8.7 um, with the tie cells' padding set for the first time in this stage), and the placement check passed. It routed 24 nets again, 7 of them with straight guides, and the router went 306, 148, 146, 143, 117, 116, 79, 32, 11 and 7 to 0 violations.

Its first antenna round then found 217 cell pins over the rule on 185 nets and placed 217 diodes (up to 12.2 um from their first sites, every other cell locked); the placement check passed again. 32 SRAM pins got no diode, as the stage intends: 12 on CAP_OBS, 9 on CAP_REF, 6 on SPEC_NOISE, 3 on SPEC_RES, 1 on TWIDDLE and 1 on WINDOW. These are the figures of route_fix on ce_face. The reroute went 3,801, 1,215, 897, 419, 311, 298, 292, 280, 278, 264, 132, 60, 42, 40, 39, 2 and 0, with passes of 2 to 10 minutes. It reached 0 violations again. The check after it found 63 nets over the rule: the same 32 SRAM pins and 31 cell pins on 31 nets. The second round placed 31 diodes, and its reroute went 392, 103, 73, 41, 3, 2, 1 and 0, with passes of up to 10 minutes. The stage has no third round:

.. code-block:: text

   route fix: 0 violations, 50 antenna nets, 0 unrouted nets
   stage route_fix took 12659 s

Of the 50, 32 are the SRAM pins. Fill then took 29 s (``final: 50 antenna nets``), and the GDS streamed in 11 s; check_gds passed, with 107,643 cells and 387,241 vias of 10 kinds in both the GDS and the DEF.

Rev B on the closing ECO's database
-----------------------------------

To learn early whether the stepping-B scripts run on the new route, both were run on the closing ECO's database (``make eco_revb_layout ECO_INPUT=build/flow/10c_closing_eco.odb ECO_BUILD=build/eco_trial``, cores 8 to 14, run revb_trial10c). That database is not rev A: route_fix, fill and the diodes of its antenna rounds are still to come, so these are trial figures only.

- Change 1 routed in 906 s to 1 router violation.
- Change 2 stopped before any change (FLW-0095): the nearest free NAND3 for the gate that loads REDUCE_STATUS bit 4 was spare_g015_nand3a, 215.9 um from its inputs' midpoint at (1,033.1, 90.2), over the script's range of 200 um. The range keeps the script from wiring across the block; the south band below 60 um, whose spares left 155 router violations on the previous layout, is kept out.
- The script run once more without routing and with no range (run revb_range) took 56 spares and listed their distances from their points. Two lie over 200 um: that NAND3 at 215.9 um and spare_g018_inva (state[1] inverted) at 201.5 um. The range is now 220 um (``eco/change2/layout.tcl``), the least round figure above both.
- Change 2 with the range of 220 um: 56 spares, 175 pin changes and 106 nets touched, with every instance as before, and 11 detoured nets given straight guides (the largest u_core_interface/register_edge, 89 x 248 um). Its router went 1,963, 1,100, 670, 628, 530, 524, 516, 466, 445, 354, 208 and 138 in 14 passes, and was still running when this record was written.

Not done
--------

When this record was written, make signoff was writing the views. The views, rev A's sign-off, both stepping-B changes on rev A's routed database with their proofs, rev B's GDS, the front-end XOR and rev B's sign-off have not run on the current RTL. A clean checkout was not used, for the reason under Build.
