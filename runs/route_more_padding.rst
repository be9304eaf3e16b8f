A diode in a tie cell's padding
===============================

``make signoff`` from a clean checkout of ``4b1f0ea`` stopped in the closing ECO. route_more had ended with 7 router violations, 41 antenna nets and no open net, and the closing ECO's placement check then failed:

.. code-block:: text

   [ERROR DPL-0033] detailed placement checks failed.
   Error: closing_eco.tcl, 217 DPL-0033

Line 217 is the ``check_placement`` after the delay cells are legalized. Only the delay cells move there, so the fault had to be in the database that route_more wrote.

Cause
-----

We built the flow again to the detailed route (run dr_face2, the same 200 violations, 214 antenna nets and no open net as dr_face) and ran route_more's antenna round alone on it, with ``check_placement`` before and after (run probe_more). The detailed route passes the check. After the repair, which added the same 685 diodes as run more_face, it fails on one cell:

.. code-block:: text

   [INFO GRT-0015] Inserted 685 diodes.
   [WARNING DPL-0011] Padding check failed (1).
    spare_g053_tie
   [ERROR DPL-0033] detailed placement checks failed.

On a routed database, ``repair_antennas`` puts a diode at a free site beside its pin and calls the placer only for diodes that find none, so the placement padding is not applied. ANTENNA_1213 (diode_2, x 1,184.96 to 1,185.88 um, y 544.00 um) filled the two sites between a half adder of ``u_align`` and the spare group's tie cell ``spare_g053_tie`` (conb_1). The flow pads conb_1 by one site on each side because a conb_1 beside some cells breaks npc.2, so this is a layout risk as well as a failed check. The closing ECO on the detailed route without route_more (run ce_face) did not meet it, because the global route's repair legalizes every diode with the padding.

Fix
---

route_more now legalizes the new diodes again right after the repair, with every other cell locked, checks the whole placement with ``check_placement``, and takes the wiring off any net whose diode moved. The stage therefore stops at the step that broke the rule, where before the fault was found one stage later. In a scratch copy of the build with the fixed script (run more_pad):

.. code-block:: text

   [INFO GRT-0015] Inserted 685 diodes.
   max displacement            3.2 u
   antenna repair: 1 diodes moved by legalization: ANTENNA_1213
   antenna repair: 214 nets over the rule, 685 diodes, 271 nets released

After one router pass (2,080 violations, 33 antenna nets, no open net) and the diode step (806 of 1,701 diodes removed), the closing ECO placed its 5 delay cells, passed the placement check that had stopped it, and went on to route their nets. We stopped it there.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - check_placement
   * - probe_more
     - dr_face2 after route_more's repair, as at ``4b1f0ea``
     - fails, padding at spare_g053_tie
   * - more_pad
     - dr_face2 after the repair and the diodes' legalization
     - passes
   * - more_pad
     - the closing ECO's, after its delay cells
     - passes

Not checked
-----------

CI cannot show this fault. It shows only after the detailed route and route_more's repair, which took 4.6 hours from synthesis on 8 threads here (12,450 s of it in the detailed route), against CI's budget of about 20 minutes. The scratch run more_pad ran one router pass, not 30, to reach the closing ECO quickly, so its router figures are not those of the stage. The whole chain of ``make signoff`` (30 passes of route_more, closing ECO, route_fix, GDS, views, both sign-off runs and rev B) was not run again with the fix.
