South pins kept off SPEC_NOISE
==============================

The detailed route of the mended RTL (run dr_rtl) ended with 590 router violations after 16 passes, and 319 of them lay in the 200 um square at (1,000, 0), 180 of those within x 1,060 to 1,110 um and y under 40 um (counted again from the report of run dr_rtl2, which repeats dr_rtl), where the south edge meets SPEC_NOISE's west edge (1,106.3 um). The global route had 77 of its 250 overflow units in the same 200 um square. The pin placer had put 126 of the 135 south pins into x 990 to 1,101 um, against the macro. That corner is where SPEC_NOISE's south channel (25.9 um deep, holding its dout capture flops) opens, where its west-face pins leave the macro, and where the register block sits, so the port nets, the register block's nets and the macro's own nets all crossed there. The nets named most often were port buffer nets (net326, net314, net341), ``u_registers`` nets and shorts against ``u_spec_noise/u_macro`` itself.

route_more on that route (run more_rtl) then slowed down: from its 17th pass each pass took 10 to 30 minutes, much of it in one thread, and the count went 407, 1,247, 861, 686.

Change
------

Floorplan g now keeps the south pins 45 um from SPEC_NOISE's west edge (``flow/scripts/floorplan.tcl`` on the side branch ``wt-pins``, which was not kept). Everything else is as in run gr_rtl: the same synthesis, outline, macros and flow, 8 threads.

The pins then lie between x 707 and 1,061 um, the south group at 940 to 1,061 um.

Global route (run gr_pins)
--------------------------

| Figure | gr_rtl | gr_pins |
|---|---|---|
| Overflow, first route | 237 | 14 |
| Overflow after repair and antenna repair | 250 | 22 |
| Overflow in the south square (1,000, 0) | 77 | 0 |
| Overflow in the square (1,200, 400) | 79 | 5 |
| Setup at ss | -0.294 ns | -0.129 ns |
| Hold at ff | -0.016 ns | -0.020 ns |
| Slew and capacitance pins at ss on the guides | 265 and 10 | 392 and 22 |
| Nets given straight guides | 10 | 23 |

The leftover overflow is spread over single gcells, one unit each. The square at (1,200, 400), among the memory ports' SRAM data nets, lost most of its overflow too, because the register block and its nets moved west with the pins. The slew count at ss is higher, and this was not looked into yet.

Detailed route (run dr_pins)
----------------------------

The detailed route of gr_pins ran on cores 8 to 14 at 8 threads. Its passes converged more slowly than dr_rtl's, although the global route had far less overflow:

| Pass | dr_rtl | dr_pins |
|---|---|---|
| 1 | 50,988 | 54,078 |
| 4 | 11,729 | 16,485 |
| 6 | 3,674 | 6,970 |
| 8 | 2,392 | 4,874 |
| 9 | 2,077 | 4,478 |

The router writes its violation report only at the end of the stage, so where the extra violations lie was not seen there. That run ended with its session, unsaved.

The same route was built again from synthesis in a later session (run dr_pins2, cores 8 to 14, 8 threads), with the router writing a report after every pass (``-drc_report_iter_step 1``, a scratch change to ``detail_route.tcl``). The global route and the passes repeated gr_pins and dr_pins exactly (overflow 22, 3,713 antenna cells, passes 54,078 to 4,478). After the ninth pass the 4,478 violations lay in 100 um squares as follows:

| Square (lower left, um) | Violations | What is there |
|---|---|---|
| (900, 300) | 1,241 | the register block (``u_registers``, ``u_core_interface``) |
| (500, 400) | 806 | the east mouth of the channel between CAP_OBS and WINDOW |
| (1,000, 300) | 538 | the register block |
| (1,000, 400) | 495 | core interface, memory ports, sequencer and antenna diodes, south of the centre block |
| (900, 200) | 398 | the register block |
| (900, 400) | 352 | the same |

Nearly three quarters were met1 shorts and spacing, on ``u_registers`` nets, scan-enable nets and reg_clk leaf nets. With the pins 45 um further west the register block moved north and west, and the crowding moved with it, from the corner into the block's middle; the corner itself was clean. The run was stopped after the ninth pass.

Not done
--------

- The change is not adopted: it moves the crowding into the register block rather than removing it (run dr_pins2).
- The higher slew count at ss on gr_pins's guides was not looked into.
