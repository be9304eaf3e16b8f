SPEC_NOISE's south rows kept for its face cells
==============================================

Cause
-----

The route of the current RTL on floorplan g (runs gr_ant and dr_ant) kept 160 of its 354 router violations at SPEC_NOISE's south-west corner, where the south pins end, 74 of them in the 20 um square at (1,100, 20) and 40 of those shorts against the macro on met1 and met2 (``runs/antenna_diodes.rst``). The nets there belong to port input buffers in the rows between SPEC_NOISE's write face and the die's south edge (y 0 to 25.9 um), which floorplan g keeps for the macro's dout0 capture flops and face spares.

The route was built again from synthesis on a new machine (runs gr_ant3 and dr_ant3, ``make detail_route`` at ``4226d29``, 8 threads on cores 0 to 7). Its global route equals gr_ant (overflow 250 after repair, 1,084 diodes, setup -0.415 ns at ss) and its detailed route equals dr_ant (354 violations, 215 antenna nets, no open net, in 6,810 s). On its databases we counted the cells in those rows (x 1,106.3 to 1,789.4 um, y 0 to 25.9 um) with a scratch script, taps and decaps left out:

| Cells in SPEC_NOISE's south rows | detailed placement | clock tree |
|---|---|---|
| ``u_spec_noise`` capture flops | 33 | 33 |
| face spares | 72 | 72 |
| port buffers (``input*``, ``output*``) | 0 | 21 |
| ``u_registers`` cells | 0 | 2 |
| other cells (wire and slew buffers) | 24 | 36 |

Detailed placement leaves the 116 port buffers of the corner west of the macro, in x 994 to 1,104 um and y 5 to 19 um. The clock tree stage's legalizations, after its buffers and repairs went into the corner, pushed 21 of them east into the macro's rows, and their nets then run back round the macro's corner to the register block.

Change
------

Detailed placement makes SPEC_NOISE's south rows an exclusive region (``spec_noise_south``, ``flow/scripts/detail_place.tcl``) that holds the cells placed there after global placement and the first repair, port buffers excepted: 108 cells. Every later legalization then keeps other cells, and the cells that repair adds, out of those rows. The region ends in the global route stage before the antenna repair (``flow/scripts/global_route.tcl``): with the region in place, the repair's own legalization found no site for three diodes of capture flops in those rows (``DPL-0036``), since the rows are 683 um long and the macro stands over them.

Figures
-------

Run gr_face: the change on side branch ``wt-face``, from the clock tree on a copy of gr_ant3's build from global placement, 8 threads on cores 8 to 14.

| Figure | gr_ant3 (as gr_ant) | gr_face |
|---|---|---|
| port buffers in SPEC_NOISE's south rows after the clock tree | 21 | 0 |
| overflow, first route | 237 | 182 |
| overflow after repair, before the antenna repair | 250 | 169 |
| overflow of the first route in the 100 um squares at (1,100, 0) and (1,000, 0) | 52 and 16 | 18 and 18 |
| antenna violations in the first round, found and left after jumpers | 441 and 316 | 457 and 332 |
| diodes | 1,084 | 1,016 |
| setup at ss after the antenna repair | -0.415 ns | -0.350 ns |
| hold at ss and ff | +0.195 and +0.017 ns | +0.266 and +0.039 ns |
| slew and capacitance pins at ss on the guides | 112 and 2 | 95 and 3 |
| nets given straight guides | 4 | 8 |
| global route stage | 1,621 s | 1,207 s |

``make check_floorplan``, ``check_capture`` and ``check_spares`` pass on gr_face's placement: 42.22% utilization, 448 dout pins with the farthest flop 31.4 um away, spares 2.96% with the largest row distance 76.5 um.

Where dr_ant3's violations lie
------------------------------

dr_ant3's report, counted with a scratch script, places its 354 violations as dr_ant's: 159 in the 200 um square at (1,000, 0), 125 of them in the 100 um square at (1,100, 0); 95 in the square at (800, 200); 55 at SPEC_RES's south-west corner (x 1,200 to 1,600 um, y 400 to 600 um); 45 elsewhere. 140 are met1 shorts, 67 met2 shorts and 55 met3 shorts.

The register block's 95 are 48 met1 shorts, 29 met1 spacing and 18 on met2, and 73 of them lie in two spots: x 980 to 1,000 um at y 240 to 250 um, and x 940 to 950 um at y 270 to 290 um. The first spot, 25 by 20 um, holds 45 cells, nearly all one- and two-input gates of ``u_registers`` (nor2, nand2, o21ai, a21oi), four scan flops and three buffers; the nets named most often are two-pin ``u_registers`` nets (``_1316_`` 19 times, ``_1325_`` 14) and a reg_clk leaf net. The global route had no overflow there (its first route's overflow lies at SPEC_NOISE's south-west corner, 52 units, and between SPEC_NOISE and SPEC_RES, 48 units in the 100 um square at (1,300, 400)). In 50 um bins of the clock tree database, the register block's bins hold 674 to 764 signal pins and 1,524 to 1,792 um² of cells; the busiest bin of the die, at (750, 350), holds 888 pins. The block is not the densest place by cells or by pins at that scale, so its violations are pin access among small gates packed side by side, which route_fix's padding is made for.

Detailed route (run dr_face)
----------------------------

The detailed route of gr_face (``make detail_route``, 8 threads, cores 8 to 14) took 6,053 s:

| Pass | dr_ant3 (as dr_ant) | dr_face |
|---|---|---|
| 1 | 43,609 | 42,976 |
| 4 | 10,964 | 11,113 |
| 6 | 3,378 | 3,200 |
| 9 | 1,636 | 1,747 |
| 11 | 741 | 813 |
| 12 | 507 | 363 |
| 14 | 421 | 313 |
| 16 | 369 | 258 |
| 17 | 354 | 200 |

```
detailed route: 200 violations, 214 antenna nets, 0 unrouted nets
```

| Where | dr_ant3 | dr_face |
|---|---|---|
| the 100 um square at (1,100, 0), SPEC_NOISE's south-west corner | 125 | 0 |
| the 100 um square at (1,000, 0), west of the corner | 9 | 108 |
| the 200 um square at (800, 200), the register block | 95 | 88 |
| x 1,200 to 1,600 um, y 400 to 600 um, SPEC_RES's south-west corner | 55 | 0 |
| elsewhere | 70 | 4 |

The macro's corner is clean. The port buffers now sit west of it, and the crowding has moved with them: 77 of the 108 violations in the square at (1,000, 0) lie at x 1,040 to 1,070 um, y 10 to 30 um, and the square's violations are 72 met1 shorts, 19 met1 spacing and 17 on met2, on ``scan_enable_chain7_group2`` (35 times), ``u_registers/net624`` (28), ``u_registers/_0263_`` (16) and port nets. In the register block, 75 of the 88 lie at x 950 to 990 um, y 220 to 290 um; the 100 um square at (900, 200) holds 44 met1 spacing, 29 met1 shorts and 13 on met2, on ``u_registers`` and ``u_core_interface`` nets. SPEC_RES's corner cleared without a change of its own; the reason was not looked into.

Decision
--------

The change is on the main line: every figure of the global route is better, and the detailed route ends at 200 violations against 354, with the violations left in two places instead of four. The south pins kept 45 um from SPEC_NOISE (side branch ``wt-pins2``) are not taken: their detailed route lay behind dr_ant at every pass it reached (run dr_pins2b, ``runs/antenna_diodes.rst``).

After the detailed route
------------------------

Two runs went on from dr_face side by side, 8 threads each:

- route_more (run more_face, cores 0 to 7): its antenna round found 214 nets over the rule and added 685 diodes, releasing 271 nets; then 5,930, 2,200, 1,834, 1,195, 1,031, 985, 933, 821, 747, 722, 533, 367, 217, 164, 149, 147, 142, 141, 124, 67 and 49 violations after 21 passes. It was stopped there to free cores, and its database was not kept.
- The closing ECO straight on dr_face, without route_more, in a scratch copy of the build (run ce_face, cores 8 to 14, 3,854 s): its diode step took out 410 of the 1,016 diodes, it added the 5 delay cells for shift-mode hold, and its 30 passes went 240, 221, 209, 202, 177, 131, 78, 58, 9, 4 and 3 to 1 violation, with 217 antenna nets and no open net. route_fix on that padded 9 cells round the last violation and routed 24 nets again, reaching 0 violations after 14 passes. Its antenna round then added 217 diodes on 185 nets, with 32 SRAM pins left without a diode, and the reroute went from 3,818 to 0 violations after 23 passes. A second antenna round added 30 diodes on 30 nets, and that reroute was at 14 violations after 5 passes, still running when this record was written.

Without the antenna round, 217 nets are still over the antenna rule, and route_fix gives diodes only to pins over the rule on the nets that it routes again. Which of the two ways goes on to GDS is not decided.

Not done
--------

- route_more on dr_face stopped at 49 violations; route_fix on the scratch closing ECO had not ended; GDS and sign-off did not run.
- The crowding west of the corner and the register block's two spots have no change of their own.
