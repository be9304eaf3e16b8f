Four RTL defects and the layout that follows them
=================================================

Running the ports against the specification and the interface description found four defects in rev A's RTL. Three of them give wrong results or a stalled capture. This record covers the mends, the bench checks that catch each defect, and the first stages of the new layout. Every flow stage ran at 8 threads on cores 0 to 7, the flow's pinned count.

The defects and their mends
---------------------------

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Mend
   * - SRAM read data used a cycle after the macro drives it
     - The kit's macro model makes ``dout`` undefined just after every rising edge, read or not. The Farrow tap line took the Q half of a reference word from the CAP_REF face flop a cycle after the I half, and align reloaded the window coefficient from the WINDOW face flop in both cycles of a pair-pass sample. Our own macro models held ``dout`` through a cycle without a read, so the bench did not see it.
     - ``aclr_farrow`` keeps the Q half in ``reference_q_held`` while the I half enters. ``aclr_align`` loads the window coefficient only when ``window_fresh[2]`` marks a fresh face word, three cycles after ``window_p1_en``. The project's macro models now drive the inverse of the last read word from just after every rising edge.
   * - Pairing moved by one sample with the edge on which START acts
     - ``aclr_capture`` cleared both sample counts at START. Against two valid patterns a cycle apart, that edge left the counts 0 or 1 apart depending on the START phase.
     - The stream port registers and the counts run on the free core clock from the core reset, and START and ABORT leave them alone.
   * - At OBS_DELAY 2 the first observation sample was missed and the capture waited for the count to wrap
     - The observation target was registered on the first reference take, so an observation sample in that same cycle could not match, and the count then passed the target.
     - The target (reference count plus OBS_DELAY) is fixed on the edge on which the capture starts and is used directly in that cycle. The first observation is taken once the count reaches or passes it, so a capture never waits for a wrap.
   * - LOAD_TRACK after an ABORT that cut an align pass acted up to 900 cycles late
     - After ABORT, align kept its clock and went on updating the accumulators until the aborted pass ended, and the sequencer held the load in ``load_pending`` until then.
     - ABORT's flush cycle now clears align's pass (tokens, reads, write and step enables) but not the tracking state, with align's clock on for that cycle. ``load_pending`` is gone, and an accepted LOAD_TRACK loads on the second edge after its command edge.

The change 1 and change 2 RTL patches of stepping B apply to the new RTL after a rebase of their context. The three deliberately wrong patches of change 1 no longer applied to rev A's ``aclr_align.sv`` (their declarations matched an older version), and each was rebuilt from ``rtl.patch`` with only its own deliberate difference.

Bench checks
------------

The testbench has the kit-like macro models and the defect checks at the end of the ``both_resets`` run (the bench keeps eleven runs, since change 1 adds a twelfth). The checks cover START on every residue of the three-cycle sample frame with the two valid patterns a cycle apart in both orientations, the observation sample r0 + 2 arriving beside reference sample r0 at OBS_DELAY 2, and LOAD_TRACK after an ABORT at four points of the align pass, with TRACK_* read right after the response and every 40 cycles for about 1,500 cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - Result of the eleven runs
   * - previous RTL, kit-like models
     - every run fails; the small case reads ACLR_LOWER 0x1bbe for 0x2fec, and ``both_resets`` adds 26 defect errors
   * - mended RTL, kit-like models
     - every run passes; the pairing check reads ACLR_LOWER 0x1d09 (29.03 dB) in every START phase, and the capture with the observation ahead ends 11,337 cycles after its trigger

Some lines of the failing ``both_resets`` run on the previous RTL:

.. code-block:: text

   pairing: START on residue 1 (round 1), capture cut by ABORT: CAP_OBS[0] read 04d82594, expected f62c2ac4: observation sample j was paired with reference sample j - 11, expected j - 10 (24 of 24 words)
   observation r0 + 2 beside reference r0, full measurement: the pair capture did not end within 12500 cycles of the trigger (no capture_done)
   LOAD_TRACK after an ABORT in the align pass: ABORT written 950 cycles after the pair trigger: TRACK_GAIN_I, TRACK_GAIN_Q, TRACK_DELAY read 0000c000 00001000 00200000 0 cycles after the LOAD_TRACK response, expected the loaded 0000e000 fffff000 fff00000

With counts from the core reset, the bench's stream driver follows each stream's count from the reset, and before each START it gives the stream that is behind filler samples, so both streams carry the same sample instants. The mended RTL with counts still cleared at START passed every earlier run on the kit-like models, which showed that no other read relies on a held ``dout``. ``verilator --lint-only`` passes the top at FARROW_ORDER 2, 3 and 4. The bench does not override the parameter, so orders 3 and 4 were not simulated. The Farrow mend sits in the line's input stage, which every order shares.

Function sign-off
-----------------

``signoff run --only lock,design,bench,coverage,mutants`` on the merged tree (run func_merged, with the defect checks still in a twelfth run) passed every item, but two survivors were new, 96 (``read_wait`` not cleared by ABORT) and 106 (no align clock in the flush cycle). The completion run now aborts the align pass and runs the small case after it without LOAD_TRACK, which catches 106. On the final bench (run func_final, ``ca5c2bd``) every item passes: 98.71% of lines and 98.17% of branches, 96.7% of all mutants and 80.0% of control mutants caught, and the eleven runs take 34.4 s of simulation on a loaded machine. ``runs/mutants.rst`` gives the reason 96 cannot be seen at the ports.

The stepping-B benches pass on the rebased patches: ``make eco_change1_bench`` (16 of 16 items), ``eco_change2_bench`` (15 of 15) and ``eco_revb_bench`` (16 of 16), run with the defect checks in ``both_resets``. ``make eco_change1_faults``, ``eco_change2_faults`` and ``eco_change2_same_edge`` pass too: clip_hold fails on rev A's RTL and on each of the three wrong change 1 patches, limits fails on REDUCE_STATUS on rev A's RTL and on each wrong change 2 patch, and the unit bench fails on the clear-wins copy. The ABORT-in-align check was added after these runs, and the patched benches with it were run by ``make eco_change1_bench`` and ``eco_change2_bench`` only.

Layout
------

``make gds`` from synthesis (run gr_rtl). The first clock tree stopped with FLW-0064 (port registers of obs on two regions), because the valid port registers had moved to the free clock while the data port registers stayed behind capture's clock gate. The data port registers then joined them on the free clock, and the flow ran on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Previous RTL (run gr_c7)
     - This RTL (run gr_rtl)
   * - setup at ss on the global route, after repair
     - -0.264 ns
     - -0.294 ns
   * - hold at ff on the global route
     - +0.010 ns
     - -0.016 ns
   * - slew pins at ss on the guides
     - 426
     - 265
   * - overflow after repair and antenna repair
     - 168
     - 250
   * - global route stage
     - 1,040 s
     - 1,919 s
   * - detailed route, 16 passes
     - 221 violations, 135 antenna nets (run dr_c7, 8,547 s)
     - 590 violations, 119 antenna nets, none unrouted (run dr_rtl, 7,419 s)

The detailed route's passes ran below dr_c7's until the eleventh and then stalled (50,988, 36,173, 34,932, 11,729, 5,717, 3,674, 2,934, 2,392, 2,077, 1,797, 1,103, 921, 762, 731, 624, 595, 590). The global route's 250 overflow units lie mostly in two 200 um squares, 79 at (1,200, 400) among the memory ports' SRAM data nets and 77 at (1,000, 0) in the band along the south edge. That first route_more was stopped by the end of its session and started again from the saved detailed route (run more_rtl, cores 0 to 7, from 03:14 UTC). Its antenna round found 119 nets over the rule, placed 349 diodes and released 142 nets. The 30 passes then went 3,940, 1,575, 1,327, 1,030, 923, 790, 773, 753, 729, 672, 583, 487, 469, 454, 432, 430, 407, 1,247, 861, 686, 543, 459, 431, 426, 386, 1,169, 635 and 453, and 321 after the 30th. From the 17th pass on each pass took 10 to 30 minutes, much of it in a single thread, and more_c7 on the previous RTL had reached 82 after 28 passes. The stage took 18,910 s and saved its database at 08:38 UTC with 321 violations, 26 antenna nets and no unrouted net. The closing ECO had started on it (its diode step saved ``10b_diodes.odb``) when the session ended, and that build folder was lost with the machine, so the closing ECO, route_fix, the GDS, both sign-off runs and rev B have not run on this RTL.

Over half of dr_rtl's violations sat in one corner of the south edge, against SPEC_NOISE. Two floorplan changes for that corner were tried, the south pins kept 45 um from the macro (``runs/south_pins.rst``) and a routing column west of it (``runs/spec_noise_column.rst``).

On a new machine the build folder started empty, and the flow was built again from synthesis at ``cd8a13b``: the global and detailed routes equalled gr_rtl and dr_rtl (runs gr_rtl2 and dr_rtl2). route_more was started on dr_rtl2's database and stopped, since at more_rtl's 18,910 s it could not end within the session.
