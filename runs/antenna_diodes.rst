Antenna diodes of the global route
==================================

Cause
-----

The detailed route of the mended RTL (run dr_rtl2) keeps its violations in a few crowded squares, above all where the south pins meet SPEC_NOISE. We counted the cells in that corner (x 1,000 to 1,106 um, y 0 to 50 um) on the databases of dr_rtl2 with a scratch script:

| Cells in the corner | detailed placement | detailed route |
|---|---|---|
| antenna diodes | 0 | 238 |
| ``u_registers`` cells | 53 (199 um²) | 101 (1,760 um²) |
| hold buffers | 0 | 23 |
| row area taken by cells, 50 um bin at (1,050, 0) | 32% | 70% |

The 238 diodes serve only 30 nets, and 45 of them sit on one net, ``net777``, the wire from a repair buffer at (1,124, 702) to the scan-out gate ``scan_out4_test_mode_and`` at the south pins. The global route stage's antenna repair (five rounds at a 30% ratio margin) put 3,226 diodes into gr_rtl2, and 2,138 of them went to 114 nets with 10 to 49 diodes each. Every one of those 114 nets has a single sink, and they fall into three groups:

| Sink | Nets | Diodes |
|---|---|---|
| SRAM pins (address, chip select, write enable, data in) | 31 | 659 |
| scan chain inputs (SCD of a chain's first flop, from the scan-in port buffer at the south edge) and scan-out gates at the south pins | 25 | 547 |
| other logic | 62 | 993 |

The rule explains the piles. A sink gate of 0.126 um² (and2_1) or an SRAM pin (0.06 um² in the flow's copy of the LEF) allows only tens of microns of met3 or met4 side area before it needs a diode. The first diode raises the allowed ratio from 400 to about 2,770, and every further one adds only about 160, so a long net into a small gate takes dozens. The repair counted those on the global route's guides, and the routed wires needed far fewer: on the previous RTL's route the closing ECO's diode step took out 2,447 of 3,693 diodes as not needed (run ce_c7p30).

A route_fix run straight on dr_rtl2's 590 violations (scratch folder, 8 threads, cores 8 to 14) padded the 186 cells within 3 um of them and stopped in detailed placement (``FLW-0157`` after ``DPL-0036``). With every other cell held, 25 padded cells found no site within 20 um, 14 within 40 um and 7 within 100 um, nearly all of them register block flops, and after those 7 lost their padding 2 cells still found none. route_fix stays for the last few violations only.

Change
------

The global route stage repairs antennas in one round at a 10% margin (``flow/scripts/global_route.tcl``), the same margin as the round on the routed wires at the start of route_more, which takes what the global route leaves. Run gr_ant starts from gr_rtl2's clock tree database, so everything before the global route is the same.

Global route (run gr_ant)
-------------------------

| Figure | gr_rtl2 | gr_ant |
|---|---|---|
| overflow after repair, before the antenna repair | 250 | 250 |
| antenna violations in the first round, found and left after jumpers | 656 and 446 | 441 and 316 |
| diodes | 3,226 | 1,084 |
| nets rerouted by the antenna repair, over its rounds | 2,828, 952, 421, 291 and 85 | 1,891 |
| setup at ss after the antenna repair | -0.294 ns | -0.415 ns |
| hold at ss and ff | +0.105 and -0.016 ns | +0.195 and +0.017 ns |
| slew and capacitance pins at ss on the guides | 265 and 10 | 112 and 2 |
| nets given straight guides | 10 | 4 |

Fewer reroutes for diodes leave fewer nets taken round congestion, so the slew pins at ss fall by more than half and hold at ff comes back above zero. Setup at ss is 0.12 ns worse on the guides; the path was not read.

In a session of its own on the same database (``route_figures.tcl``), the worst setup path at ss reads -0.324 ns. It runs through 40 gates of a carry chain in ``u_align``, from ``u_value_imag/product[1]`` to ``aligned_i[7]``, and its launch clock comes 0.545 ns later than its capture clock through two branches of the tree. It is a logic path with skew, not a detour.

Detailed route (run dr_ant)
---------------------------

The detailed route of gr_ant (``make detail_route``, 8 threads, cores 8 to 14) took 8,396 s, against dr_rtl2's 7,324 s, and lay below dr_rtl2 after every pass:

| Pass | dr_rtl2 | dr_ant |
|---|---|---|
| 1 | 50,988 | 48,546 |
| 4 | 11,729 | 10,974 |
| 6 | 3,674 | 3,378 |
| 9 | 2,077 | 1,636 |
| 11 | 1,103 | 741 |
| 12 | 921 | 507 |
| 14 | 731 | 421 |
| 17 | 590 | 354 |

```
detailed route: 354 violations, 215 antenna nets, 0 unrouted nets
```

| Where | dr_rtl2 | dr_ant |
|---|---|---|
| the 200 um square at (1,000, 0), against SPEC_NOISE | 320 | 160 |
| the 200 um square at (800, 200), the register block | 47 | 95 |
| x 1,200 to 1,600 um, y 400 to 600 um, SPEC_RES's south-west corner | 146 | 55 |
| elsewhere | 77 | 44 |
| antenna nets | 119 | 215 |
| diodes in the corner at the south pins (x 1,000 to 1,106 um, y 0 to 50 um) | 238 | 63 |

No net has more than 11 diodes now. The one round leaves more nets over the rule on the routed wires, and route_more's own round takes them: on dr_ant it found 215 nets over the rule and added 665 diodes, releasing 251 nets (dr_rtl2: 119 nets, 349 diodes, 142 nets).

Of the 160 violations left at the south pins, 74 lie in the 20 um square at (1,100, 20), at SPEC_NOISE's south-west corner, and 40 of them are shorts against the macro itself on met1 and met2. The nets there are port nets whose input buffers the legalizer put into SPEC_NOISE's face rows east of the corner, for example ``input338`` at (1,141, 19), whose net runs back round the corner to ``u_registers/_2021_`` at (1,101, 49). The face rows are meant for the capture flops only, and keeping the port buffers out of them is the next change for this corner.

The change is on the main line. route_more on dr_rtl2 (run more_rtl2) was started from the saved detailed route at 21:59 UTC, repeated more_rtl's counts pass for pass through the 23rd (3,940, 1,575 and so on to 407, 1,247, 861, 686, 543, 459 and 431) and was stopped there, since dr_ant had replaced its input.

route_more on dr_ant
--------------------

``make gds`` went on from dr_ant into route_more (8 threads, cores 8 to 14, then 0 to 14, and 7 to 14 beside the trial below). Its antenna round added 665 diodes, and its passes ran close to more_rtl2's:

| Pass | more_rtl2 | route_more on dr_ant |
|---|---|---|
| 1 | 3,940 | 5,991 |
| 4 | 1,030 | 1,240 |
| 8 | 753 | 892 |
| 12 | 487 | 580 |
| 13 | 469 | 472 |

It went on to 448 violations after the 14th pass and 436 after the 15th, and then stopped with its session, unsaved, so its end, and whether the closing ECO can clear what it leaves, are not known.

South pins with the one-round repair (run gr_pins2)
---------------------------------------------------

The south pins were kept 45 um from SPEC_NOISE's west edge once more, now with the one-round antenna repair: the pin region on the south edge ends at ``pin_slot_ux - 45`` in place of ``pin_slot_ux - 5`` (side branch ``wt-pins2``, rebuilt from the floorplan on a copy of the build, 8 threads on cores 0 to 6). On the earlier antenna repair this change had moved the crowding into the register block (run dr_pins2, ``runs/south_pins.rst``).

| Figure | gr_ant | gr_pins2 |
|---|---|---|
| overflow after repair, before the antenna repair | 250 | 22 |
| antenna violations in the first round, found and left after jumpers | 441 and 316 | 502 and 353 |
| diodes | 1,084 | 1,240 |
| setup at ss after the antenna repair | -0.415 ns | -0.115 ns |
| hold at ss and ff | +0.195 and +0.017 ns | +0.175 and +0.021 ns |
| slew and capacitance pins at ss on the guides | 112 and 2 | 125 and 13 |
| nets given straight guides | 4 | 25 |

Its detailed route, built again from synthesis on a new machine (runs gr_pins2b, equal to gr_pins2, and dr_pins2b), lay behind dr_ant at every pass it reached: 50,933, 37,276, 35,068, 14,851, 7,849 and 5,723 after six passes, against dr_ant's 3,378 after the sixth, and it stopped there with its session. The change was not taken; SPEC_NOISE's south rows kept for its face cells took its place (``runs/south_rows.rst``).

Not done
--------

- route_more on dr_ant stopped after 15 passes; the closing ECO, route_fix, GDS and sign-off did not run on it.
- The detailed route of the pins kept 45 um from SPEC_NOISE ran six passes only.
- The scan-in and scan-out nets between the south pins and the far ends of the chains (up to 1,200 um) and the SRAM address nets still carry the most diodes. Buffering them near their sinks was not tried.
