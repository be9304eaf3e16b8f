The south band: slew buffers and change 2's spares
===================================================

Rev A's last router violations, and rev B's faults after change 2, sit in the band along the die's south edge, in the register block's square between x 1,000 and 1,200 um and y under 60 um. The south ports stand there at the slot's pin pitch, with their input and output buffers, the AXI registers and the register block's address and state registers. This record covers the slew step's second and third versions (branches ``wt-slew``, ``wt-slew2`` and ``wt-slew3``), a route_fix that moves no cell, change 2 with that band kept out of its spare choice, and rev A rebuilt from a clean checkout. Every flow stage ran at 8 threads, the flow's pinned count.

Rev A from a clean checkout
---------------------------

The clean clone of run clean_c7 (built from ``8193f12``, kept with its build) was brought to ``0ddba50`` and ``make signoff`` run in it on cores 0 to 7 (run clean_rfe). Every stage before route_fix kept its content stamp, so the make ran route_fix, finish, GDS, the views, the project's own checks and the sign-off run, and then started rev B. Its ``10d_route_fix.odb`` equals rf_c7p30e's byte for byte, and so do ``final.def`` (without comment lines) and ``final.v``. Change 1's database equals eco_revb_rfe's too.

- Sign-off: SIGNOFF OPEN with 26 passed, the same four open checks as run signoff_rf_c7p30e2 (routing, antenna, drc, electrical); setup +0.193 ns and hold +0.030 ns at ff.
- Own checks: ``make check_route`` 42,502 cells, 45.42%; ``check_floorplan --routed`` passes; ``check_spares`` fails on distance, 81.7 um at (1,004.4, 1,375.0); the timed scan shift passes 8 of 8 chains at ss and at ff, and the broken copy fails chain 3; the four-state run passes.
- Rev B was stopped after change 1, since change 2 with the committed script would repeat eco_revb_rfe. Its cores went to change 2 with the south band kept out (below).

So the main line's rev A builds from a clean checkout to the same database as rf_c7p30e.

The slew step's route_fix on ce_slew3
-------------------------------------

route_fix on ce_slew3's closing ECO (branch ``wt-slew`` at ``2cc388d``, run slew_run8, cores 0 to 7) now takes a padded cell's padding away as soon as it finds no site within the first limit (20 by 10 um), and widens the limit only for cells that still find none. 54 cells moved, at most 38.6 um where the previous rule had moved three by up to 105 um, but 155 nets were routed again and 51 of them got straight guides. The moved-cell route went from 2,598 violations to 646 in 11 passes and was stopped. The closing ECO had placed 15 of its buffers beside their drivers among the port cells of the band (net397, net403, net413, net424, ``u_registers/state[0]`` and others), and the 32 violations that route_fix set out from lay round them.

Second version of the slew step
-------------------------------

Branch ``wt-slew2`` changed the slew step (``flow/scripts/slew_eco.tcl``) in four ways, each from run ce_slew3's leftovers:

- An SRAM pin farther than 150 um from its driver, or over the antenna rule, gets a buffer beside the pin. The macro's centre had stood for the pin, up to 250 um from the macro's edge.
- A treated net's diodes come off, and diodes no longer count as loads. Two SRAM address nets, ``u_spec_res/net1725`` with 34 diodes and ``u_cap_ref/net1050`` with 12, held 47 of the 90 slew pins left at ss.
- SRAM antenna pins get no diode; the buffer serves them.
- The buffer for a weak driver goes up to 100 um along the line toward the loads, not beside the driver.

On the pruned route the step found 869 pins over on 214 nets, placed 286 buffers (24 of them beside SRAM pins) and took 256 diodes off. The closing ECO (run slew2_run2, cores 8 to 14) legalized 295 slew cells; several found no site within 40 by 20 um and some none within 100 by 40 um, among them buffers meant for SRAM pins. It routed 515 nets again, from 7,704 violations to 27 in 30 passes (ce_slew3: 32), with 53 antenna nets (43) and none unrouted.

Extracted in a session of its own and timed at ss with the functional SDC (run slew_eval4, 4 threads), that output has 109 slew pins and 6 capacitance pins over, against ce_slew3's 90 and 0. The first buffer 100 um from weak drivers left small gates driving long wires: ``u_transform/u_butterfly/_2267_/X`` at 3.90 ns and ``u_accumulate/_1912_/Y`` at 3.84 ns. ``u_cap_ref/u_macro/addr1[2]`` still reads 1.74 ns, with 1.79 ns at its new buffer's input.

Its route_fix (cell moves on) went from 3,210 violations to 299 in 16 passes and was stopped. A route_fix that moves no cell and routes only the nets of the 27 violations again (``ROUTE_FIX_MOVE=0``, branch ``wt-slew3``, run slew3_run1) went from 797 to 327 in 9 passes and was stopped. A detailed route continued on the closing ECO's output with no net released (run dr_continue) stayed at 27 through its optimization passes and reached 24 after 8 passes, the later ones single-threaded stubborn-tile passes of several minutes each; it was stopped too. None of the three reached a clean route, so the slew step is not rev A.

Third version
-------------

Branch ``wt-slew3`` puts the buffers back beside their drivers but moves any buffer point in the 60 um band along the south edge north out of it (``SLEW_ECO_SOUTH_KEEPOUT``); diodes keep their places beside their pins. On the pruned route it places the same 286 buffers, with none in the band. Its closing ECO (run slew3_run2, cores 8 to 14) was started at 03:12 UTC with ``ROUTE_FIX_MOVE=0`` for the route_fix after it.

Change 2 with the south band kept out
-------------------------------------

Change 2 had taken 17 of its gates from groups g002, g012 and g013, at y under 45 um, and rev B's 155 router violations, 63 sign-off shorts, 24 deck violations and 6 LVS shorts lay between x 1,074 and 1,108 um at the south edge (run eco_revb_rfe). Sign-off's routing list there also holds met1 and met2 shorts of VDD to net323, net357, net399 and net401, round (1,086 to 1,104, 24 to 30) um, which is where the LVS short that joins VDD, VSS and net989 comes from.

Change 2 now takes no spare whose centre lies less than 60 um from the south edge (flops on the status leaf excepted), and its spare range is 200 um. Within 150 um the nearest free NOR2 for the address decode lay 176.8 um away. A trial without routing on rev A rf_c7p30e's change-1 database placed all 56 gates and flops at y 107 um and above. The routed trial (run revb2_trial, the committed script on the same input as ``make eco_revb_layout``, 8 threads on cores 0 to 7) went from 1,570 violations to 5 after 22 passes (eco_revb_rfe: 2,210 to 155 after 17).

The trial's output was put in the clean clone's ``build/eco/revb_layout`` (the same files that ``make eco_revb_layout`` writes, after change 1's database there was found equal to eco_revb_rfe's), and ``make signoff_revb`` ran from there (run signoff_revb_band, cores 0 to 7): rev B's GDS, views, XOR, own checks and sign-off.

- Front-end XOR: all ten layers equal.
- Own checks: the timed scan shift passes 8 of 8 chains at ss and ff, and the broken copy fails one chain; the four-state run passes on rev B's netlist.
- Sign-off: drc passes in full; the only failing item was the pending row ``tufa_aclr_revb:drc`` itself, which is removed. Routing has 3 shorts (net367 to net399 on met1 at (1,105.61, 25.33) um, and ``u_registers/_1616_`` to net327 and net1659 on met4 at (1,105.4 to 1,106.3, 25.5) um), LVS the same 2 shorts and no supply short, 20 antenna nets (worst net398 on met3 at ``spare_g016_mux/A1``, 807.90 against 400) and 481 slew and 28 capacitance pins at ss (worst ``spare_g018_mux/S`` at 6.752 ns). Setup, hold and every clocks item pass.

Against spares from the band (run signoff_revb_rfe): shorts 63 to 3, spacing violations 26 to 0, deck violations 24 to 0, LVS shorts 6 to 2, antenna nets 14 to 20, slew pins at ss 473 to 481 and capacitance pins 24 to 28. The gates now stand 107 um or more from the edge, so change 2's nets are longer, and their small spare drivers read higher slew; the antenna nets grew for the same reason. Sign-off was run again with the pending rows rewritten (run signoff_revb_band2).

Not run or not checked
----------------------

- The slew step's third version had not finished its closing ECO at landing, and no route_fix that moves no cell reached a clean route on any slew-step output.
- Change 2's longer nets were not buffered: spare buffers stand in each group, but the script does not yet place them on a net that its gates drive over 100 um.
- ``signoff run --release`` was not run on this rev B.
- The south ports still stand at the slot's pin pitch between the macros; a wider slot, which would take the crowding out of the band at its cause, needs a new floorplan and a full route, and was not tried.
