========================
tufa-aclr integration
========================

``tufa_aclr`` is delivered as one flat hard block on sky130hd. It is a 1.5:1 rectangle with seven SRAM macros inside, two clocks from the south edge, sample inputs on the west and north edges, and a square keep-out in its southeast corner that the chip uses for its process and temperature monitor. The outline follows the routed standard-cell area. On floorplan g at CELL_AREA 436,000 um² it is 2,081.04 x 1,387.20 um, and the route of run dr_c2 fills 45.68% of its rows. The chip plan should take the size from the LEF view of the run it integrates.

Pins
====

The floorplan script (``flow/scripts/floorplan.tcl``) finds the ports by name and gives each group an edge and a stretch of that edge. It stops with FLW-0003 if any port is left without an edge. Within a stretch the order is left to the pin placer (``place_pins`` on met3 for horizontal and met2 and met4 for vertical pins), so the exact coordinates of every pin are read from the LEF view and not from this note. The stretches below are those of the default floorplan (candidate b).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Stretch
   * - west
     - obs_valid, obs_i[13:0], obs_q[13:0]
     - 29
     - met3
     - along CAP_OBS, 5 um inside its ends
   * - north
     - ref_valid, ref_i[15:0], ref_q[15:0]
     - 33
     - met2, met4
     - over the gap east of CAP_REF
   * - south
     - tdd_trigger, tdd_idle, s_axil_* (110), done_irq, core_clk, reg_clk, core_rst_n, reg_rst_n, test_mode, scan_en, scan_in[7:0], scan_out[7:0]
     - 135
     - met2, met4
     - the register slot between the south tier of macros and the keep-out, 5 um inside its ends

Port timing
-----------

Every input is sampled on the rising edge of its clock, and every interface has a register stage at its edge. The budgets are the outside's share of the period. They count from the clock's arrival at the block's registers (at the register nearest the clock's mean arrival), not from the clock port, so a check by hand must add the block's insertion delay. The Liberty views carry it. The constraints drive each input from a sky130_fd_sc_hd__buf_4, load each output with 20 fF and hold every transition to 1.0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Interface
     - Clock
     - Functional mode, max (min)
     - Shift mode, max (min)
   * - obs_*
     - observation samples, 61.44 Msps
     - core_clk
     - input 4.3 ns (0)
     - input 8.0 ns (0)
   * - ref_*
     - reference samples, 61.44 Msps
     - core_clk
     - input 5.9 ns (0)
     - input 8.0 ns (0)
   * - tdd_*
     - TDD trigger and idle flag
     - core_clk
     - input 5.4 ns (0)
     - input 8.0 ns (0)
   * - s_axil_*
     - AXI4-Lite slave, 14-bit address, 32-bit data
     - reg_clk
     - input and output 9.8 ns (0)
     - input and output 8.0 ns (0)
   * - done_irq
     - level interrupt
     - reg_clk
     - output 4.9 ns (0)
     - output 8.0 ns (0)
   * - scan_in*, scan_out*
     - scan chains 0 to 7
     - core_clk
     - input and output 2.17 ns (0)
     - input and output 8.0 ns (0)
   * - core_rst_n, reg_rst_n
     - resets
     - none in functional mode
     - 5.0 ns from the port, no hold check
     - input 8.0 ns (0), core_rst_n on core_clk, reg_rst_n on reg_clk
   * - test_mode, scan_en
     - test controls
     -
     - held at 0
     - held at 1

The scan ports keep the tester's share of 20% of the period in both modes, so that none is left untimed. Both sample streams must keep the same average rate, valid in two of every three core_clk cycles on average.

Clocks
======

core_clk runs at 92.16 MHz (10.850 ns). It is the radio's 368.64 MHz sample-clock PLL divided by four. reg_clk runs at 46.08 MHz (21.700 ns) and must be core_clk divided by 2 outside the block, with its rising edges on rising edges of core_clk. The two clocks are one family, so paths between them are timed with one core_clk period and the block has no synchronizer between them. reg_clk must therefore come from core_clk exactly in this way.

reg_clk must reach its port within 0.25 ns either side of the core_clk edge that it coincides with at the core_clk port, at every corner. The functional constraints add that window to the uncertainty between the two clocks only (0.55 ns setup, 0.30 ns hold, against 0.30 ns and 0.05 ns on each clock alone). We did not use a source latency on reg_clk because it would replace the latency that sign-off measures on the generated clock and charge the window to every reg_clk port as well. A divider flop of this kit (dfxtp_2, light load) has a clock-to-output delay of 0.63, 0.30 and 0.19 ns at the slow, typical and fast corners, so a divider balanced at the middle of that spread stays inside the window.

For scan shift both ports are driven by the tester at 25 MHz (40 ns), in phase, and held to the same 0.25 ns window. The repository states no duty cycle or jitter for the sources. The constraints use the default 50% duty cycle, and the chip must check its own jitter against the uncertainties above.

Each clock port drives a clkbuf_16 beside its pin. On the placed database of this netlist the mean insertion delay at ss_100C_1v60 is 3.25 ns for core_clk and 3.48 ns for reg_clk, with placement parasitics (``runs/clock_tree.rst``). The routed figures are in the Liberty views that ``make views`` writes for each corner.

Resets
======

Each domain has an active-low reset port. Both edges of a reset pass a two-flop ``reset_sync`` in the domain that uses it, and every flop of the domain is then reset synchronously. Each domain also sees the other domain's reset through a ``reset_sync`` of its own. A reset therefore needs both clocks running to take effect. The constraints bound each reset port to 5.0 ns (half a core_clk period), so the first stages of the two synchronizers see a change less than one core_clk period apart. In test mode the raw port drives the reset, and the tester times it like any other input.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Leaves unchanged
   * - core_rst_n
     - sequencer, capture, align, transform, accumulate and reduce, shadow configuration, tracking state, sticky events, results, drop count, capture counts, sample counts
     - register-block configuration, SRAM contents
   * - reg_rst_n
     - register-block configuration (to defaults), IRQ enables, the AXI4-Lite slave, done_irq
     - everything in the core domain, so a running measurement finishes

Each reset must be held low for at least 8 reg_clk cycles (16 core_clk cycles, 173.6 ns) with both clocks running. What an AXI master sees while either reset is visible is given in the interface description's Resets section.

test_mode and scan_en must be held at 0 in functional mode. test_mode opens every clock gate and hands each reset to its raw port, and each scan_out bit reads 0 while test_mode is 0. Chains 0 to 6 are on core_clk and chain 7 on reg_clk.

Power
=====

The block has one voltage domain with the supply nets VDD and VSS at 1.8 V nominal (1.60 V at the slow corner, 1.95 V at the fast one). The grid script (``flow/scripts/grid.tcl``) connects VPWR and VPB to VDD, VGND and VNB to VSS, and the SRAM supply pins vccd1 and vssd1 to VDD and VSS. Every met4 side of every SRAM ring reaches met5 through vias of its own, and the grid stage stops if one does not.

The grid is met1 follow-pins (0.48 um), met4 straps of 1.6 um at a 27.14 um pitch and met5 straps of 1.6 um running west to east across the whole die. The met5 straps alternate VSS and VDD every 13.6 um, so each net has one every 27.2 um. An SRAM on end gets a VSS and VDD pair of its own over its ring sides, and the regular straps within 3.4 um of that pair are left out. The met5 straps are the block's supply pins.

The block is fed at both ends of every met5 strap that spans the die, 0.8 um inside the west and east edges. ``flow/power_sources.py`` reads these points from the grid database into ``signoff/tufa_aclr_power.toml`` (``make power_sources``, to be run again whenever the outline changes). At the current outline there are 50 VDD and 51 VSS straps, which gives 100 and 102 feed points, at x = 0.80 and 2,080.24 um. The IR figure holds only if the chip grid feeds every one of these strap ends.

The static IR drop limit is 3% per rail (54 mV), judged from these feed points as ideal sources, with each SRAM taken at 8 mW. The block takes the whole 3% for itself and leaves nothing for the grid in front of it. Drops add down a hierarchy, so the chip must share its own limit between the levels. For example, a chip that holds every cell to 5% of the supply may lose at most 2% between its bumps and the block's feed points. On rev A's route of run ce_hold, sign-off reads 0.41% (7.39 mV) at 117 mW (run signoff_ce), and on rev B 0.41% at 117.1 mW (run signoff_revb_ce).

Keep-out
========

The keep-out is a square in the southeast corner with a side of one fifth of the die height (277.4 um at the current outline). Its west and north edges are pushed out to the site and row grid, so it is slightly larger, and its exact corners are in the LEF view. The floorplan script puts a hard placement blockage over it and routing obstructions on met1, met2 and met3. The rows stop at its west edge, and the clock tree and spare groups keep out of it. Nothing in the flow blocks met4 or met5 there, so the block's met4 straps, its met4 signal routes and its met5 straps may cross the keep-out.

Routing over the block
======================

Signals route on met1 to met4 inside the block (clocks on met3 and met4), and met5 carries only the power grid. The LEF view is written with ``write_abstract_lef -bloat_occupied_layers``, which covers every occupied layer with one obstruction over the whole outline, and ``flow/scripts/abstract.tcl`` then opens the keep-out again on nwell, pwell, li1 and met1 to met3. The view therefore lets the top route over the block only on met1 to met3 inside the keep-out, for its monitor. Because the met5 straps run across the full width, the flow reserves no met5 track for the top.

Views
=====

``make views`` builds the hand-off views in ``build/flow/views`` from the routed database (``final.odb``) and its GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - tufa_aclr.gds
     - KLayout streams ``final.def`` with the kit's cell and SRAM GDS, and ``flow/check_gds.py`` compares the vias with the DEF
   * - LEF
     - tufa_aclr.lef
     - abstract with the keep-out open below met4, as above
   * - Liberty
     - tufa_aclr_slow.lib, _typical.lib, _fast.lib
     - ``write_timing_model`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, functional mode
   * - SPEF
     - tufa_aclr_slow.spef, _typical.spef, _fast.spef
     - extracted with the kit's max, nominal and min rule sets in the same session as the Liberty
   * - netlist
     - tufa_aclr.v
     - ``final.v`` from the finish stage, without fill, taps and decaps
   * - SDC
     - tufa_aclr.sdc
     - ``final.sdc``, written in the finish stage from the flow's functional SDC

``flow/scripts/views.tcl`` runs once per corner, each in an OpenROAD session of its own with only that corner's cell library loaded. It extracts the parasitics, writes the SPEF, reads the functional SDC with the tree marked as built, and writes the timing model. A session with several corners loaded would give the fast view the slow corner's clock-to-output and hide hold misses at the top. The SDC for the timing models is a copy of the functional SDC without ``set_driving_cell``, because ``write_timing_model`` would count that cell into every arc of the clock port and the top would read hold better than it is.

Note the following when using the views:

* The SRAMs have a typical timing view only. Every corner's Liberty and SPEF session reads that view, so every figure on an SRAM path is an estimate. The constraints give the SRAM cells twice the derate of other cells (0.90 early, 1.10 late).
* ``make views`` gives one SDC, for functional mode. It is the flow's copy of the functional SDC, which leaves scan_en free so that the scan-enable tree is buffered and shift hold is repaired. The shift-mode constraints are ``constraints/shift.sdc`` in the repository, and there is no shift-mode Liberty.
* None of these views exists for this netlist yet, because it has not been routed.

Stepping B
==========

Rev A ships without two changes, and rev B applies them as metal-only changes on rev A's routed database, using spare cells only.

1. The gain and delay accumulators hold on any sample whose observation I or Q lies within 1/64 of full scale, that is the top or bottom 512 codes of the 16-bit sample at the subtraction stage (x >= 32256 or x <= -32257). About 25 gates and 2 flops.
2. A sticky status bit in REDUCE_STATUS (bit 4, clamp_seen) sets when a channel's noise-corrected power clamps at zero and clears by write-1-to-clear. Four spare flops (three on core_clk, two of them on the status leaf, and one on reg_clk) and 52 spare gates.

The changes are built to keep every cell's placement, the clock tree, the ports, the pins and the outline of rev A, and so to change no front-end layer. Rev B is meant to go into rev A's place with new views and nothing else changed at the chip. Both changes exist at RTL with their bench runs (``make eco_change1_bench``, ``make eco_change2_bench``, ``make eco_revb_bench``) and as layout scripts: ``make eco_change1_layout`` and ``make eco_change2_layout`` reconnect spare cells on rev A's ``final.odb`` and reroute only the touched nets, ``make eco_revb_layout`` applies change 2 on change 1's result, and ``make revb_xor`` compares the front-end layers of rev B's GDS with rev A's. ``make signoff_revb`` builds all of rev B from rev A's database: both changes, the GDS, the views in ``build/eco/revb_layout/views`` (the same files as rev A's, plus the shift-mode SDC), the XOR, the scan and four-state runs, and the sign-off run of ``eco/tufa_aclr_revb.toml``.

Rev B on rev A's current route (run eco_revb_ce) keeps every cell of rev A, proves equal to the patched RTL, and its front-end layers equal rev A's. Its timing in both modes passes at every corner (run signoff_revb_ce), but its route keeps 316 router violations, 15 LVS shorts and 50 DRC violations where change 2's nets cross the register block, and 2,728 pins over the slew limit at ss. Its views describe that layout and are not fit to hand off until those are cleared, and the same holds for rev A's routing misses (``doc/release.rst``).

Routed figures
==============

Rev A's route (run ce_c7) has an outline of 2,081.04 x 1,387.20 um, and its sign-off (run signoff_c7) meets setup and hold in both modes at every corner with the port budgets of this note, passes every clocks item (the port-register clock spread and clock-pin slew) and the IR drop above. Its open items are in ``signoff/pending`` and in the README, among them router violations with DRC and LVS misses at the die's south edge and round the port-0 write-data registers, 14 antenna nets and 578 pins over the slew limit at ss. Rev B's figures are still of the previous rev A (run ce_hold), on which it was built and signed off.

