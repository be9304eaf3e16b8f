A routing column west of SPEC_NOISE
===================================

Cause
-----

The mended RTL's route was built again from synthesis on a new machine (runs gr_rtl2 and dr_rtl2, cores 0 to 7, 8 threads). Both repeat gr_rtl and dr_rtl exactly: 250 overflow units after repair, 3,226 antenna cells, setup -0.294 ns at ss, and 590 router violations, 119 antenna nets and no unrouted net after 16 passes (7,324 s).

The report of dr_rtl2 places the violations as follows:

| Where | Violations | What the report names |
|---|---|---|
| the 200 um square at (1,000, 0), where the south edge meets SPEC_NOISE's west edge | 319 | shorts against ``u_spec_noise/u_macro`` (115), port buffer nets (net316, net326, net314, net341), ``u_registers`` nets |
| x 1,300 to 1,560 um, y 440 to 560 um, the south-west corner of SPEC_RES | 139 | shorts against ``u_spec_res/u_macro`` (98) on met3 and met4, the write-data nets ``port0_write_data[69]``, ``[70]`` and ``[74]`` into din0 pins 5, 6 and 10 |
| elsewhere | 132 | spread |

Floorplan g gives every macro face that looks at the die edge a channel that runs to an end of the macro, and that channel's nets then go on to the logic. Under SPEC_NOISE the read-face channel (y 0 to 16.3 um) opens west at x 1,106.3 um straight into the register slot. Its nets, with those of SPEC_NOISE's west face, turn north there, in the same few gcells as the south pins, which the pin placer had put up to x 1,100.6 um, and the register block's cells. The routed database shows register cells spilled into the face rows under the macro: ``u_registers/s_axil_bresp[0]`` sits at (1,119, 19), east of the macro's west edge, and drives net397, whose other pins lie 50 to 100 um to the north-west.

Moving only the south pins 45 um west (``runs/south_pins.rst``) cleared that corner but moved the register block, and the crowding with it, into the block's middle.

Change
------

Floorplan g now has a column west of SPEC_NOISE (``flow/scripts/floorplan.tcl`` on the side branch ``wt-chan``, which was not kept): a hard blockage from the die's south edge to SPEC_NOISE's north edge, sized like the other channels for the pins of SPEC_NOISE's read-face channel and its east and west faces (17.1 um needed, 17.5 um on the site grid, x 1,088.82 to 1,106.30 um). The rows under it go, as under every channel of g, and the south pins and the register slot end at its west edge. The SPEC_RES corner is not changed: its violations are pin access on the macro's south face, not a channel mouth without a column.

Figures
-------

Run gr_chan: ``make gds`` on ``wt-chan`` from synthesis, 8 threads, cores 8 to 14.

| Figure | gr_rtl2 | gr_chan |
|---|---|---|
| register slot | 403.9 um | 386.4 um |
| utilization at detailed placement (check_floorplan) | 42.22% | 42.35%, passes |
| spare share (check_spares) | 2.96% | 2.91%, passes |
| dout capture (check_capture) | 448 pins, farthest 31.4 um | 448 pins, farthest 31.4 um |
| overflow, first route | 237 | 83 |
| overflow after repair (the stage's "global route overflow") | 250 | 63 |
| antenna cells of the global route | 3,226 | 3,156 |
| setup at ss after the antenna repair | -0.294 ns | -1.944 ns |
| hold at ss and ff | +0.105 and -0.016 ns | -0.176 and -0.036 ns |
| slew and capacitance pins at ss on the guides | 265 and 10 | 496 and 19 |
| nets given straight guides | 10 | 30 |

Setup at ss was -0.147 ns before the antenna repair and -1.944 ns after it, on the global route's parasitics; with placement parasitics on the same database the worst core-clock path has +0.057 ns, so the loss sits in routed detours, which the straight guides address before detailed routing. The path itself was not read.

Detailed route
--------------

Run dr_chan: the same ``make gds``, 8 threads, on cores 8 to 14 and from its second pass on cores 0 to 14.

| Pass | dr_rtl2 | dr_chan |
|---|---|---|
| 1 | 50,988 | 57,773 |
| 4 | 11,729 | 16,953 |
| 6 | 3,674 | 6,104 |
| 9 | 2,077 | 3,200 |
| 11 | 1,103 | 1,488 |
| 12 | 921 | 1,064 |
| 13 | 762 | 842 |
| 14 | 731 | 690 |
| 15 | 624 | 495 |
| 16 | 595 | 487 |
| 17 | 590 | 485 |

The column's route ran above dr_rtl2's through the thirteenth pass, by 60% at the ninth and 10% at the thirteenth, and fell below it at the fourteenth. It ended at 485 violations, 125 antenna nets and no unrouted net, in 10,786 s against dr_rtl2's 7,324 s.

The column moved the crowding rather than removing it. Its report places the violations as follows:

| Where | dr_rtl2 | dr_chan |
|---|---|---|
| the 200 um square at (1,000, 0), against SPEC_NOISE | 320 | 0 |
| x 1,200 to 1,600 um, y 400 to 600 um, SPEC_RES's south-west corner | 146 | 0 |
| the 200 um square at (800, 200), the register block | 47 | 309 |
| the 200 um square at (400, 400), the east mouth of the channel between CAP_OBS and WINDOW | 0 | 162 |
| elsewhere | 77 | 14 |

Of the 309 in the register block, 210 lie in the 100 um square at (900, 250), and 329 of their sources are ``u_registers`` nets. The register slot is 17.5 um narrower with the column, and the block's cells sit closer. This is the square where the previous RTL's routes also kept their last violations (``runs/route_attempt7.rst``). The SPEC_RES corner came out clean without any change there, so its violations on dr_rtl2 depend on the placement around it rather than on the macro's pin access alone.

With 485 violations against 590, a run time half as long again, and worse slew and setup at global route, the column was not taken onto the main line, and the script change is kept only as described above. Its route_more (antenna round: 125 nets, 306 diodes, 172 nets released) was stopped in its fourth pass, at 5,333, 2,122 and 1,979 violations after the first three.

Not done
--------

- The setup path of -1.944 ns on gr_chan's global route and the higher slew count were not read.
- dr_chan's route_more was not run to the end.
