Seventh route of floorplan g
============================

The sixth attempt (run gr_c6, branch ``wt-route6``) took the fifth attempt's lessons into the flow: two status leaves, the closing ECO's general hold target, the guide check, the face cells placed clear of taps before legalization, and a repair on the first global route 20% inside the slew and capacitance limits. Its global route read 310 slew pins at ss after the diodes (rev A 973), but hold read -0.446 ns at ss and -0.286 ns at ff. This attempt finds the cause of that hold miss, fixes it on the branch ``wt-route7``, and adds an antenna repair on the routed wires. Every stage ran at 8 threads, the flow's pinned count.

Clock nets after the antenna repair
-----------------------------------

The worst hold path on gr_c6's guides ends at ``u_memory_ports/port1_address[46]``. Its capture clock passes ``core_clk_group_0_0``, a clkbuf_8 that drives 0.464 pF with 1.197 ns of slew at ss, and arrives 1.37 ns after the launch clock:

.. code-block:: text

     8    0.464    1.197    1.233    2.408 ^ core_clk_group_0_0/X (sky130_fd_sc_hd__clkbuf_8)
     ...
                                    -0.446   slack (VIOLATED)

We ran the stage again with a report of every clock net whose met3 and met4 wire grows by more than 100 um from one route to the next (run gr_c7a). The net of ``core_clk_group_0_0`` had 552 um on the whole route and 2,284 um after the antenna repair, which had rerouted it with a new diode. The new route runs from ``core_clk_region_2_head`` west to the die edge, north to y = 914 um and back south to ``core_clk_region_3_head`` at (544, 550). The diode stood one gcell east of that pin, outside the old guides, so the stage could not simply give the net its old guides back. Five other clock nets were longer on the whole route than on the first, where the repair on the first route had moved a pin out of the first guides.

The stage now keeps the earlier guides of any clock net that a later route makes longer by more than 100 um. A pin that those guides miss is joined to them by a stack at its gcell and at the nearest gcell of the guides, with a met3 run along the pin's row and a met4 run along the target's column. Where a pin lies more than five gcells from the old guides, the net keeps its new route. A test session on gr_c7a's database cut the guides at the diode of ``core_clk_group_0_0``'s net and rejoined them with seven guides, and ``guides_connected`` passed again.

.. code-block:: text

   clock nets back on the first route: 4: core_clk_region_8_driver_2_net (981 um for 1360 um), core_clk_region_17_leaf_2_net (0 um for 214 um), core_clk_group_5_0_net (21 um for 207 um), core_clk_group_6_0_net (642 um for 849 um)
   clock nets back on the route before the antenna repair: 1: core_clk_region_2_leaf_3_net (7 um for 152 um)
   clock nets longer after the antenna repair whose earlier guides miss a pin: 0

Changing the clock guides before the antenna repair changed which nets the repair took round, so gr_c7 differs from gr_c6 after that point. ``core_clk_group_0_0`` was not rerouted this time.

.. list-table::
   :header-rows: 1

   * - Global route
     - gr_c2 (rev A)
     - gr_c6
     - gr_c7
   * - Overflow (congestion report)
     - 195
     - 168
     - 168
   * - Diodes
     - 3,508
     - 3,423
     - 3,425
   * - Setup at ss, on the guides
     -
     - -0.251 ns
     - -0.264 ns
   * - Hold at ss and ff, on the guides
     -
     - -0.446 and -0.286 ns
     - +0.303 and +0.010 ns
   * - Slew pins at ss (over 1.5 ns)
     - 973
     - 310 (33)
     - 426 (28)

A make signoff in a fresh clone of the commit that adopts this flow (run clean_c7, 8 threads pinned to 7 cores) gave the same slack and insertion lines at detailed placement and the clock tree as the worktree build, and gr_c7's figures at the global route. It was stopped at the start of its detailed route.

Antenna repair on the routed wires
----------------------------------

Rev A keeps 133 antenna nets after detailed routing, because the diodes of the global route were chosen for guides that the router then left. Earlier repairs on the routed database (``runs/route_eco.rst``) also resized cells, added hold buffers, legalized and ran an incremental global route, and each left over a thousand router violations. We tried the repair alone on a copy of rev A's routed database before fill (run antenna_ce, 4 threads). After a guide route as in the route_more stage, one round of ``repair_antennas -iterations 1 -ratio_margin 10`` placed 371 diodes, moved no cell and released the 195 nets it rerouted. Nine router passes then went from 4,174 to 218 violations, and the antenna nets fell from 133 to 16. Of the 218 violations, 161 lie at x 1,000 to 1,200 um along the die's south edge, by SPEC_NOISE's face row, and 3 in the register block's square.

The route_more stage now starts with that round and stops (FLW-0067) if any cell that existed before it has moved. A copy that shifts one diode by a site in place of the repair stopped there (run flw67_test).

Placement density (not adopted)
-------------------------------

Rev A's last router violations lie in the register block's square at (900, 300), where the 100 um bins after global placement hold up to 6,072 pins at 57% cell area, the most of any bin on the die (run gp_density_test). Global placement does not read instance padding: with two sites of padding on every register block and core interface cell, every bin came out as before (run gp_padding_test). A placement blockage with a maximum density of 45 or 55% over the square moved the cluster north, to 6,496 and 6,233 pins in the bin at (700, 400). A lower target density for the whole design, 0.55 in place of 0.65, gave a densest bin of 5,595 pins and was taken through the flow on the branch ``wt-route8`` (run gr_c8). Detailed placement passed its checks with setup at +0.066 ns. The spread placement lengthened every net, however. The whole route grew from 2.97 to 3.42 m of wire and overflowed by 5,488 units (gr_c7 168), and the stage stopped (DPL-0036) when it legalized the antenna diodes. The density stays at 0.65.

Detailed route
--------------

The detailed route of gr_c7 (run dr_c7, 8,547 s, pinned to 8 of the 15 cores while the clock tree and global route of other runs shared the machine) ended with 221 violations after 16 passes and 135 antenna nets, against dr_c2's 186 and 133 and dr_c5's 423 and 185. The passes ran close to dr_c2's:

.. code-block:: text

   dr_c2  54113 38429 37121 14617 6396 3666 2590 2059 1839 1631 730 522 401 319 214 194 186
   dr_c7  53970 40137 37317 15757 6963 3969 3165 2567 1815 1502 777 602 426 360 260 235 221

Fewer of them lie in the register block's square: 83 in the 200 um square at (900, 300), against 156 of dr_c2's 186. The rest are in two other places, 64 at the die's south edge between x 1,000 and 1,300 um (SPEC_NOISE's face row) and 64 in the 200 um square at (400, 400). 158 are shorts and 63 metal spacing.

Extracted with the flow's rules in a session of its own (1 thread), the route reads setup +0.254 ns, hold +0.290 ns at ss and +0.028 ns at ff, and 632 slew pins at ss (46 over 1.5 ns) with 7 capacitance pins. Rev A's route read 2,465 slew pins by the same method (run extract_more_c2), so the repair 20% inside the limits on the first route removed about three quarters of them.

A make signoff in the fresh clone of ``5466f00`` (run clean_c7, continued) repeated the detailed route exactly (221 violations, 135 antenna nets; 10,585 s on 7 cores) and was then stopped, so its route_more stage has not run.

Antenna repair and more passes
------------------------------

The route_more stage (run more_c7, 8 threads, 10,359 s) repaired 135 antenna nets with 268 diodes, moved no cell and released 154 nets. It ended after 28 passes with 82 violations and 14 antenna nets:

.. code-block:: text

   more_c2  186 185 186 182 176 172 170 170 170 170 170 140 140 119 119 119 119 119 93 69 59 52 51 51 51 51 44 44 33 31 31
   more_c7  3385 875 856 497 426 401 397 393 377 370 268 222 219 180 180 178 178 196 116 113 97 93 93 89 89 133 83 82

The released nets cost the route about ten passes, and later passes took 6 to 12 minutes each against about 3 for more_c2. The register block's square, which held 83 of dr_c7's violations, kept 2. Of the 82, 47 lie at the die's south edge between x 1,000 and 1,200 um and 33 in the 200 um square at (400, 400) round ``u_memory_ports``' write-data registers of port 0; 53 are on met1, 23 on met2.

The previous route_more script without the repair was started on a copy of dr_c7's database for comparison (run more_plain_c7). It was paused while CI ran and had not passed pin access when the machine stopped, so the cost of the repair's released nets against plain passes was not measured.

Diodes at the south edge
------------------------

The south edge between x 1,000 and 1,300 um holds the AXI-lite port buffers and the register block's cells next to them, with 276 diodes in that 300 x 100 um box. Several nets there carry stacks: ``net330``, from ``input331`` at (1,099, 48) to a nand2 at (1,190, 16), has six diodes beside the nand2. The stacks come from the global route's repair, which placed diodes for guides that the router then left.

A test session on more_c7's database (run thin_test, 1 thread) disconnected every diode and gave each net back its diodes one at a time until ``check_antennas -net`` passed it. The routed wires need 363 of the 3,693 diodes; 3,263 could go, from 578 nets, and the antenna count stayed at 14 or below.

We tried taking out the unneeded diodes near the router's last violations in the closing ECO (run thin_c7, branch ``wt-thin``, 8 threads on a copy of more_c7). Every net with a diode within 30 um of one of route_more's 82 violations lost the diodes its routed wires did not need: 55 nets, 419 diodes removed and 15 kept. Those nets were then routed again. The incremental global route took 33 of them more than 50 um beyond their pins, up to 963 um, so they got guides over their pins' box. The router began at 2,497 violations, and after the stage's 10 passes it still had 562, with 26 antenna nets. Most were at (500, 400), the south edge and other channel mouths that the new routes crossed. The branch was not merged. A diode that the routed wires do not need costs a site and a pin, but not a violation. Taking it out on a routed database needs its wire stub cut without routing the net again, and the flow has no such step.

Closing ECO
-----------

The closing ECO on more_c7 (run ce_c7, 8 threads, 4,032 s) put in 5 delay cells for shift-mode hold at the reset synchronizers (core_rst_n: 2 and 1, reg_rst_n: 1 and 1). The general hold target found no register input under 0 ns at the fast corner. It routed the 7 changed nets again, and 10 passes took the router from 188 to 34 violations. The route then had 14 antenna nets and no unrouted net. The reset synchronizers' first stages read +0.184 to +0.373 ns of hold at the fast corner after routing.

Sign-off
--------

``make gds`` and ``make signoff_run`` on ce_c7 (run signoff_c7, configuration and pending rows of ``df49c06``, 8 threads on 8 cores) gave SIGNOFF FAIL with 24 checks passed. clocks failed only because its pending row had nothing left to fail: every item of that check passed. routing, antenna, drc, lvs and electrical were open. Against rev A (run signoff_ce):

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_ce (rev A, ce_hold)
     - signoff_c7
   * - Setup, worst of both modes and three corners
     - +0.136 ns
     - +0.193 ns
   * - Hold at ss, tt and ff, both modes
     - +0.012, +0.043, +0.021 ns
     - +0.250, +0.091, +0.028 ns
   * - Clock-pin slew
     - 188.4 ps at tt on the status leaf (19 pins over 150 ps)
     - passes
   * - Slew pins over at ss, tt and ff
     - 2,514, 146, 53
     - 578, 14, 3
   * - Capacitance pins over at ss
     - 22
     - 4
   * - Antenna nets
     - 133
     - 14
   * - Routing: shorts and spacing at sign-off
     - 10 shorts, 16 rule violations
     - 16 shorts, 31 rule violations
   * - LVS shorts
     - 9
     - 8
   * - DRC (deck)
     - 2 (m1.2)
     - 7 (m1.2 3, m2.2 4)
   * - IR drop, power
     - 0.41%, 117.0 mW
     - 0.40%, 116.7 mW

The worst slew at ss is ``u_cap_obs/u_macro/addr0[0]`` at 4.065 ns, and the worst capacitance ``u_memory_ports/port0_address[36]$_DFF_P_/Q`` at 209 fF against 102.5. The leftover shorts and spacings lie at the south edge (x 1,096 to 1,106 um), at (500, 500) and one at (937, 375). The deck's m1.2 and m2.2 hits are at the same places.

The seventh route is better than rev A on every open class except routing and DRC, where it has a few more leftovers, and it closes the clocks class. It became rev A, and then ce_c7p30 (below) replaced it.

Own checks
----------

On ce_c7's final database (run own_c7): ``make check_route`` fails on utilization, 46.04% of the rows (447,042 um2 over 970,903 um2) against 45 +- 1, with 44,937 cells. The previous rev A had 443,589 um2 (45.69%). The 3,263 diodes that the routed wires do not need hold about 8,200 um2, 0.8 points. ``make check_spares`` gives 2.73% of the cell area and one row point at (1,004.4, 1,375.0) 81.7 um from a group (limit 80 um; 102.1 um on the previous rev A). The timed scan shift passes 8 of 8 chains at ss and ff with SDF from signoff_c7's extraction, and the broken copy fails chain 3. The four-state run passes on the final netlist. ``make check_capture`` on the detailed placement passes: all 448 dout pins have their flop within 31.4 um (63.1 um on the previous rev A).

Diodes taken out with their wire stubs
--------------------------------------

Of the 578 slew pins at ss on signoff_c7, 344 are diode pins, and they sit on 86 nets. The worst nets carry stacks: ``spare_g061_flop_q`` has 49 diodes and 2 other sinks, ``net389`` (from ``input390``) 46, ``u_align/net1300`` 39. The stacks come from the global route's repair, which placed diodes for guides that the router then left. The diodes cost capacitance, sites and pins.

The first trial (thin_c7, above) routed the thinned nets again and failed. A step in its own session (``flow/scripts/prune_diodes.py``, branch ``wt-prune``) now leaves every wire in place. For each net it takes the diodes one at a time. A diode goes if three things hold with the wire stub that led only to it cut: the net's other pins are still joined by the wiring, no piece of wire is left floating, and ``check_antennas -net`` still passes the net on that wiring. The step decodes each net's wire into segments, vias and patches and joins them where shapes on one layer touch. It cuts stubs from the removed pin back to the first branch point, then writes the wire again.

Two findings from building it:

- Disconnecting a diode's pin without cutting its stub does not predict the check on the cut wiring. The first version chose diodes that way and raised the antenna nets from 14 to 52. Each removal is now checked on the cut wiring and taken back if the net fails.
- A copy of the step that skips the per-net check raised the antenna nets from 14 to 158, and the step's own guard stopped it (FLW-0130, exit 1, no database written; run prune_guard_test).

On more_c7's database the step took out 2,447 of the 3,693 diodes, from 487 nets, in 138 s. Another 556 stayed for the antenna rule. 612 stayed because the route passes through their li1 pins, so the rest of the net would split without them. 11 stayed because a piece would float. Antenna nets stayed at 14.

On ce_c7's final database, extracted with the flow's rules (run prune_eval, 1 thread), the step took the slew pins at ss from 578 to 308. The same method gives exactly sign-off's 578 on ce_c7. Setup and hold did not change (+0.192 ns setup at ss, +0.029 ns hold at ff).

In the flow the step runs at the start of the closing_eco stage, on route_more's database (``10b_diodes.odb``), and the closing ECO follows on its output.

With the closing ECO's 10 passes (run ce_c7p10, ``7913b88`` with 10 passes, 8 threads on 7 cores) the router began at 1,329 violations against 188 without the step. It went 1,329, 1,328, 1,302, 409, 167, 154, 127, 125, 125, 122, 85, still falling at the last pass, and ended with 19 antenna nets. Sign-off on it (run signoff_c7p10) gave SIGNOFF OPEN with 25 passed. Against signoff_c7:

- slew pins at ss 307 (578), at tt 13 (14), at ff 3 (3);
- cell area 440,919 um2, 45.41% of the rows (46.04%), and 42,490 cells (44,937);
- antenna 19 nets (14), LVS 12 shorts (8), DRC 14 deck violations (7), 26 shorts and 78 rule violations at routing (16 and 31).

The leftovers lie at the south edge and at (500, 500), as before. One of the new deck violations is an li1 pad that a via had left alone on an emptied site (li.6 at (585.35, 496.23)). The step now cuts such a via too where the wires stay joined without it, and refuses a removal that would leave a pad (``ab7deea``). On more_c7 it then removes the same 2,447 diodes.

With that version and 30 closing passes (run ce_c7p30, ``cacf6d0``, 8 threads on 8 cores, 4,573 s for the stage), the router began at 184 violations and ended at 5 with 15 antenna nets:

.. code-block:: text

   ce_c7     188 147 84 83 83 58 58 34 34 34 34
   ce_c7p10  1329 1328 1302 409 167 154 127 125 125 122 85
   ce_c7p30  184 183 160 275 105 105 128 117 113 112 90 66 63 56 40 27 27 27 25 25 25 10 10 10 10 10 10 5 5 5 5

The south edge's violations are gone. Four remain at (500, 500) round the port-0 write-data registers and one at (937, 375). Sign-off on it (run signoff_c7p30, pending rows of ``177f2d6``) gave SIGNOFF OPEN with 25 passed:

.. list-table::
   :header-rows: 1

   * - Item
     - signoff_c7
     - signoff_c7p30
   * - Setup; hold at ss, tt and ff
     - +0.193 ns; +0.250, +0.091, +0.028 ns
     - +0.193 ns; +0.250, +0.091, +0.029 ns
   * - Slew pins over at ss, tt and ff; capacitance at ss
     - 578, 14, 3; 4
     - 308, 13, 3; 4
   * - Antenna nets
     - 14
     - 15
   * - Routing at sign-off: shorts, rule violations
     - 16, 31
     - 5, 6
   * - LVS shorts
     - 8
     - 4
   * - DRC (deck)
     - 7
     - 1 (m1.6 at (831.91, 352.41))
   * - Standard-cell area
     - 447,042 um2
     - 440,919 um2
   * - IR drop, power
     - 0.40%, 116.7 mW
     - 0.40%, 116.7 mW

The one deck violation is a minimum-area hit on met1 at (831.91, 352.41), on ``u_spec_noise/net1058``. That net lost its diode in the step, which left a short piece of wire there that the router did not grow. The step was merged into the main line, and ce_c7p30 becomes rev A.

Not run or not checked
----------------------

The fresh clone's make signoff (run clean_c7, continued, 8 threads pinned to 7 cores, paused at times while other runs had the cores) repeated route_more too: 82 violations and 14 antenna nets after the same 28 passes, and a database byte for byte equal to more_c7's. It was then stopped before the closing ECO and started again from there at ``51db027``, with the diode step. Those later stages had not ended when this record was written. Rev B was started on ce_c7 (run eco_change1_c7). Change 1 reached 18 router violations after 16 of its 30 passes and was then stopped to free the cores for the diode trial, so change 2, rev B's GDS, XOR, views and sign-off have not run on this route. The rev B figures in the README are still those of the previous rev A. The diode thinning trial's route (thin_c7) was not extracted. A second round of antenna repair for the 14 nets left (15 on ce_c7p30) has not been tried. The diode step does not check the minimum area of the wire it leaves, and the one such piece on ce_c7p30 is a deck violation. The step ran on ce_c7p30 only, not yet in a clean checkout. The cause of the spare-distance point at (1,004.4, 1,375.0) was not examined. Which of the 612 diodes whose pins carry the route could go after a reroute of a few wires was not studied.
