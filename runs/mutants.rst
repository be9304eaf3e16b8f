Mutants against the testbench
=============================

``signoff run signoff/tufa_aclr.toml --only mutants`` passed both bars with the ten runs of the first bench, but ten mutants survived. We added an eleventh run, ``+test=completion +seed=11``, that looks at the end of a measurement, and the mutant check now catches three of them. The other seven change nothing that the ports can show in a simulation of the RTL, for the reasons below.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
   * - all (bar 85%)
     - 26 of 30 caught, 86.7%
     - 27 of 30 caught, 90%
   * - control (bar 70%)
     - 14 of 20 caught, 70%
     - 16 of 20 caught, 80%

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 165 s
   all pass 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (2 others proved equivalent)

With the new run, ``--only design,bench`` passes 15 of 15 items, and the eleven runs take 14.5 s of simulation in all (the new one takes 2.6 s and 351,497 core cycles).

The completion run
------------------

The run writes the small case's tables once and then repeats the case from START. The streams start a fixed number of core cycles after a reg_clk edge, so the noise capture and reduce fall on the same cycles each time. There are two phases, one core cycle apart. It checks three rules of the interface description:

* After START, while the pair capture is processed, ACLR_LOWER, ACLR_UPPER and REDUCE_STATUS read 0, even though the previous measurement left valid results.
* ABORT is written at every drive point from 20 to 10 core cycles before the done_irq rise of an unaborted run, on both phases (12 measurements). Each measurement must end in one of two ways: with done, the model's results and done_irq, or with no done, no done_irq and the results cleared. The next measurement must then be normal. The window must contain both outcomes, and it was seen to fail when it was moved 200 cycles early.
* With NOISE_LOG2 = 1, the one pair capture comes first and is followed by two noise captures. After the first noise capture the block must still be armed, with CAPTURE_COUNT 0x101 and no done. Only the second noise capture may give done, with CAPTURE_COUNT 0x201 and REDUCE_STATUS valid.

An ABORT that acts in the one cycle between the results load and the done event leaves the results in place (REDUCE_STATUS valid, model values) and sets no done event. The interface description does not cover this case. The bench accepts it as a third outcome and requires the exact model values, and it happened once in the twelve measurements.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Now
   * - 28, results_load inverted
     - Caught by the completion run: after START the results registers show the previous measurement's values.
   * - 96, reduce done not cleared by reset or start
     - Caught by the completion run: an ABORT one core cycle before the results write leaves done set inside reduce with its clock stopped, and the next measurement jumps from REDUCE to done with REDUCE_STATUS 0.
   * - 98, noise_last stuck at 1
     - Caught by the completion run: the first of two noise captures starts reduce, and STATUS reads processing instead of armed.
   * - 14, Q value clip of the first Horner step stuck off
     - Not reachable. The first step forms c2 mu + c1 with 16-bit taps and a 16-bit mu, and that value is never larger than 65,535 in magnitude. The clip only acts outside plus or minus 131,071, so it never clips whatever the reference and delay are. The same holds for I. Full-scale taps that give the largest curvature reach half of the range.
   * - 21, accumulate clock gate test pin stuck at 0
     - Not observable. In functional mode test_mode and scan_en are 0, so the pin is already 0. We also ran the tracking run with test_mode held at 1 (gates open) on the unmutated design and on mutants 21, 92 and 109, and all passed with the same results. The scan chains do not exist in the RTL. The [[inserted]] entry already holds both inputs at 0, but the analysis that would set the mutant aside did not finish.
   * - 26, reference reads not masked in a noise pass
     - Not observable. The only effect is CAP_REF port-1 reads during the window pass. No update is made in a noise pass, the residual ignores the aligned reference, and the CAP_REF writes are still masked. The Farrow tap line is left as it is after a pair pass with the same offset, and every tap of the next pass is read fresh.
   * - 91, lower dB value load condition inverted
     - Not observable. In the cycle after the lower channel's dB step ends, post_channel is still the lower channel and the dB value is held, so lower_value is loaded again with the final value before anything reads it.
   * - 92, transform clock gate always on
     - Power only. Every transform register that feeds another unit is reset by start or qualified by a valid, and the memory ports and events are gated by the sequencer's own transform_active.
   * - 108, pair_count_level loaded on every core edge
     - Not observable in an RTL simulation. The level then changes between reg_clk edges, which breaks the crossing rule of the specification, but with no delays the register block only sees the count one reg_clk cycle early in one of the two phases. In the unmutated design the count already leads the capture_done event and done_irq by up to one reg_clk cycle, so no documented order of registers can tell the two apart. A structural crossing check or a timed netlist could find it.
   * - 109, reduce clock gate '!core_reset_n' inverted
     - Power only. Reduce is clocked on the first edge of a core reset while reduce_active is still high, so it is reset whenever it was running. An idle reduce is already in its reset state, its spectrum reads are gated by reduce_active, and start reloads all of its state.

Not checked
-----------

The reasons for 14, 26, 91, 92, 108 and 109 come from reading the RTL and from the passing runs, not from a proof. The mutant check's own proofs of these mutants ran out of time (their proof logs are empty).

Shared-datapath RTL
-------------------

``signoff run signoff/tufa_aclr.toml --only coverage,mutants`` on the shared-datapath RTL (commit ``75055e2``, with the bench's write-1-to-clear and every-sample tracking runs) passed both bars. Coverage took 206 s and the mutant check 244 s; the multiplier's kit cells make the bench build about five times slower.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 206 s    98.58% lines, 98.02% branches
   PASS  mutants      2 of 2 items passed, 244 s    93.3% of all, 85.0% in control

Five mutants survived. Survivors 24 (a clock gate's test pin stuck at 0) and 93 (a clock gate's enable stuck at 1) are of the kinds above: not observable in functional mode, and power only. Survivor 91 is the lower dB load condition again. Two were new:

* 7, ``rtl/aclr_log2.sv:66``: bit 26 of the log2 work register inverted in ``work[40:17] >> step``. No case gave a mantissa where that bit changes the result. The limits run now ends with twelve reduce points: silent captures, then chosen spectrum words written through the windows while the engine is armed, with one residual word per channel one log2 unit from a rounding step of the dB conversion. The mutant is caught there (``reduce point 0: ACLR_UPPER (0054) read fffffaf8, expected fffffaf7`` on a copy with the fault), and the same draw now gives 29 of 30 (96.7%) and 17 of 20 in control, with 98.71% of lines and 98.17% of branches covered.
* 109, ``rtl/aclr_transform.sv:122``: ``start`` stuck at 0 as the condition that clears ``read_second``. The completion run now aborts the pair capture during both transforms at four points on both reg_clk phases, covering both cycles of a butterfly, and then runs the small case to the model's results. The mutant still survives. On a copy with the fault, all 94 transform starts found the transform idle: the sequencer starts a transform only after the previous one has ended or after an ABORT, which resets the transform for a cycle, so the condition has no effect that a port can show. This rests on the runs and on reading the sequencer, not on a proof; the mutant check's own proof did not settle it in its time.

The same work found that the completion run never sent an ABORT on phase 0 of its done-event sweep, because it read the done_irq rise before it happened. The bench now waits for the rise, and the sweep gives 7 aborted, 1 aborted with the results already written, and 4 completed measurements (4, 0 and 8 before).

RTL with the defect mends
-------------------------

``signoff run signoff/tufa_aclr.toml --only lock,design,bench,coverage,mutants -j 7`` on the mended RTL with the kit-like macro models (run func_final, commit ``ca5c2bd``) passed both bars:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 260 s    98.71% lines, 98.17% branches
   PASS  mutants      2 of 2 items passed, 404 s    96.7% of all, 80.0% in control

The first run on the mended RTL (run func_merged) left two new survivors in control logic, and control stood at 75.0%:

* 106, ``rtl/aclr_sequencer.sv:305``: ``flush`` stuck at 0 in align's clock enable. Without that edge, an ABORT leaves align's pass pipeline frozen with an in-place write pending, and the next measurement's first ALIGN cycle writes the stale word into CAP_OBS or CAP_REF before align's start clears the pipeline. Every earlier check followed such an ABORT with LOAD_TRACK, whose own clock window clears the pipeline. The completion run now aborts the pair pass 1,000 and 1,600 cycles after the trigger on both reg_clk phases, which hits a pending CAP_OBS write and a pending CAP_REF write, and then runs the small case without LOAD_TRACK. On a copy with the fault the run fails with 88 errors (``ACLR_LOWER (0050) read 00002805, expected 00002fec``), and func_final catches the mutant.
* 96, ``rtl/aclr_align.sv:250``: core reset and ABORT no longer clear ``read_wait``. It is read only while ``reading`` is set, and the only way to set ``reading`` is align's start, which clears ``read_wait`` on the same edge, so no port can show the mutant. This rests on reading the RTL, not on a proof; the mutant check's proof did not settle it in its time.

Survivors 24, 91, 93 and 110 are the earlier 24, 91, 93 and 109 of the sections above.
