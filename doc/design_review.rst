=====================
Design review results
=====================

The plan was reviewed twice before design work and once more after the first full pass, by reviewers who had only the requirements and the plan. Each row is a failing case that they showed, with its fix and the test or run that covers it. Bench runs are named by their plusargs (``+test=NAME``) in ``tb/tufa_aclr_tb.sv``.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The core reset is held while reg_clk runs. A window access is answered OKAY while the logic behind port 0 is in reset, a register reset during a TWIDDLE write changes the macro's inputs inside its setup window, and a register reset during a transform changes the running configuration.
     - high
     - Each domain sees the other's reset through its own synchronizer. The register block answers SLVERR to every access that needs the core while the core reset is visible, the core takes shadow copies of its configuration at START and ignores register requests during a register reset, and crossing flops reset synchronously.
     - bench runs ``core_reset``, ``reg_reset`` and ``both_resets``
   * - DR-2
     - reg_clk samples on every other core edge, so a one-cycle done pulse is lost about half the time, and a one-reg-cycle command lasts two core cycles and acts twice.
     - high
     - Core events set sticky bits that the register block reads as levels and clears by write-1-to-clear. Commands act on exactly one core edge, found from a phase flag. done_irq is the OR of the enabled sticky bits.
     - bench run ``events``
   * - DR-3
     - A window access granted while idle meets the first capture write of a trigger on port 0 of a capture buffer, and one of them is corrupted with an OKAY response.
     - medium
     - Port-0 ownership is decided in the core domain in one cycle. A granted access owns its slot, capture holds its first samples in a two-entry skid buffer, and an access that is not granted gets SLVERR with no effect.
     - bench runs ``collisions`` and ``registers``
   * - DR-4
     - A full-scale bin power reaches 2^31, so a 32-bit spectrum word wraps after two captures, silently.
     - medium
     - Accumulate shifts the power right by a programmed amount and saturates at 2^32 - 1 with a sticky overflow event. Capture counts are powers of two, and reduce adds the shifts back in the exponent.
     - bench run ``limits`` (cases fullscale and reset_gain)
   * - DR-5
     - The first stepping-B change needs the observation sample and the update of the same sample, six loop stages apart, and two flops cannot bridge that.
     - high
     - Each sample carries an update enable down the loop pipeline, registered at the subtraction stage beside the observation sample register, which is the tap point. Spare flops near align hang on align's own clock leaf.
     - the trial ECO of change 1 on the first routed database (first full pass), with a bench run that clips one isolated observation sample
   * - DR-6
     - With the integer delay applied at pass start and the fraction held in [0, 1), the integer part can never change, and a 0.2-sample error remains.
     - medium
     - One fixed-point delay accumulator. Each pass rounds it to the read offset D and runs the Farrow with mu = delay - D in [-1, 1), saturating without wind-up. The next pass rounds again.
     - bench run ``tracking`` (delay ramping 12.9 to 13.6 samples)
   * - DR-7
     - The seven macros do not fit the first outline, nor with 60 um channels at every pin face, and that outline was at 42.5% utilization.
     - high
     - A 45% outline of about 2,136 x 1,424 um with three unrotated macro columns 60 um apart, the spectra in the middle column, the tables above the keep-out.
     - floorplan trial, ``runs/floorplan_trial.rst``. Superseded by DR-8: the three-column floorplan did not route (40,683 overflow in the first full pass), and the floorplan is now chosen by probes.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With no limit on the integer offset, a large negative offset makes the in-place writes of the aligned reference overtake the reads of reference words that later samples still need, and read and write can meet on one address.
     - high
     - The delay accumulator saturates to [-8, 8), so the offset stays within 8 samples, and capture's OBS_DELAY removes the coarse delay. The specification's memory-order section shows the margin.
     - port assertions in ``aclr_memory_ports`` (one owner of each capture buffer's port 0, never a read and a write of one word in one cycle), active in every bench run; bench runs ``tracking`` and ``limits`` (the fullscale case drives the delay to its pass limits)
   * - S2
     - Asynchronously asserted resets are used as data in both domains, so one start command can reach the busy flop but not the shadow registers, and a reset just before an edge can corrupt a table word.
     - high
     - Both edges of each reset pass the two-flop synchronizer, and every flop is reset synchronously from it, so a reset takes effect on one edge for the whole domain.
     - bench runs ``core_reset``, ``reg_reset`` and ``both_resets``
   * - S3
     - Noise is subtracted before the transforms' different scaling is corrected, so with nine halvings for the residual and six for noise the noise sum is 64 times too large.
     - high
     - Reduce brings the residual and noise sums to a common exponent (twice the halvings plus the power shift, less the log2 capture count) before the subtraction. The specification gives the worked example.
     - bench run ``limits`` (case clamp: six halvings for pair captures, three for noise)
   * - S4
     - Observation and reference are paired by their first samples after the trigger, so the pairing moves by one sample with the trigger's phase against the two valids.
     - high
     - Both valids are counted from the core reset, so neither START nor the trigger moves the pairing, and the observation capture starts at a programmed count difference from the reference, whatever the phase.
     - every case run: the bench draws the valid phases of the two streams from the run's seed, and the expected files do not depend on them; the testbench's START-phase check pairs the same samples on every residue of the three-cycle frame
   * - S5
     - Crossings are signed off with no skew between the core_clk and reg_clk ports, so an outside divider's delay can break hold on the crossings.
     - medium
     - The integration notes give the largest port skew (0.25 ns either way), and the functional SDC adds it to the setup and hold uncertainty of every path between the two clocks. A source latency on the generated clock was tried first, and sign-off's SDC check refuses it.
     - timing sign-off in mode func (not run yet; the first full pass runs it)

Review of the revised plan
==========================

The plan was revised after the first full pass (sharing in align and transform, Booth multipliers, a floorplan chosen by probes) and reviewed again.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-8
     - At the revised outline, three unrotated macros on one vertical line leave about 135 um for their channels, so no unrotated arrangement fits, and a rotated macro's met4 ring sides run parallel to the met5 straps, which then join none of its supply shapes. Two addr1 bits sit on the south face, not the north.
     - high
     - The floorplan section derives each channel's width from its pins and the layers that run along it and shows the fit before any probe. Rotated macros get met5 straps over their rotated met4 ring sides at each instance's own offsets. The pin faces are corrected.
     - the fit tables in the specification's floorplan section and the grid stage's via check on every ring side with ``check_power_grid`` for both supplies, which pass for candidates a to d. The probes' global routes (``runs/floorplan_probe.rst``) still overflow, so the candidate with no overflow is not found yet.
   * - DR-9
     - The revised size estimate added up to 36,100 cells while the text gave 42,000, and sharing adds operand multiplexers and hold registers, so the design stays above the specification's estimate.
     - high
     - The planned size starts from the measured breakdown by unit and is corrected from the next synthesis. Nothing is padded or cut to meet the estimate.
     - the cells-by-unit table (``make unit_cells``) in the specification's Size section: 36,685 cells after synthesis, 16 multipliers with 12,138. Sign-off's size check passes, and the README gives the placed count (41,624) against the specification's estimate.
   * - DR-10
     - Spare flops hang on nearby leaves, which near reduce is its gated branch. After reduce goes idle, a write-1-to-clear of the new clamp bit acts on an edge that the spare flop never sees.
     - high
     - Registers written by register commands, the reduce status register with its sticky bits included, sit on a leaf of the free-running core clock, and so do the spare flops for the second stepping-B change. The ECO script checks each spare flop's leaf by query.
     - bench run ``limits``: after each limit case every EVENTS bit is set by a measurement and cleared alone by write-1-to-clear while the engine is idle, seen to fail on RTL copies whose clear misses a bit. REDUCE_STATUS itself is read-only and cleared by START in the interface description, so the clear rule of the second change's bit is still to be written. The leaf of the status registers and of the change-2 spare flops is set in the clock-tree stage.
   * - DR-11
     - With I and Q sharing the Horner chain, one sample reads mu and the gain in several cycles, so an update landing between them corrupts the sample, and a bit-exact model would need the cycle timing.
     - medium
     - Each sample takes mu and the gain once, at entry, and carries them down the pipeline beside its data and update enable. The loop grows by one cycle.
     - an assertion in align that every stage of a sample uses the mu and gain taken at its entry (seen to fire on copies that read the live mu or gain), and bench run ``tracking`` with the cases steps_both, steps_gain and steps_delay, where the gain or mu changes on every sample, bit-exact against the model

Floorplan g
===========

Floorplan g changes the plan's floorplan: the row macros turn their read faces to the die edge, and the dout capture flops stand in rows at each face instead (specification, Floorplan, Ring with face rows). A separate review of that change, given the requirements, the plan and the specification's floorplan section, worked cases on the probe's placed database and found the rows below. The figures in the first column are the review's, on the placement with CELL_AREA 425,000 and margin 1.05.

.. list-table::
   :header-rows: 1
   :widths: 8 32 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - One-row face rows also hold the spare groups that cover them, so SPEC_RES's, WINDOW's and SPEC_REF's inner rows filled to 91 to 96%. Legalization, allowed 600 um, pushed capture flops out: 120 of 448 dout pins were captured more than 60 um away (CAP_OBS dout0[29] at 358.8 um), and 27 dout pins were over their 27.6 fF limit.
     - high
     - Every face gets rows for 35% flop fill, two rows in all, and the east column stands two gcells from the die edge. The columns then fit at margin 0.93, the largest that fits.
     - ``make check_capture`` (``scripts/check_floorplan.py --capture``): 2 of 448 dout pins over 60 um (76.3 um) at ``31fb3af``, against 112 with one row at the inner faces and 27 on the probe placement without held flops. Listed in signoff/pending as capture_at_face until it passes.
   * - DR-13
     - The clock-tree stage moves each port register to 10 um inside its pin edge, which in g lies in a routing channel, and legalization failed on 15 observation and 3 reference registers (DPL-0036).
     - high
     - A port register moves only where rows lie, and the tree's legalization may move cells as far as after repair.
     - the clock-tree stage on the adopted placement (62 of 159 port registers moved; setup +0.013 ns, hold +0.013 ns at ff with placement parasitics)
   * - DR-14
     - Placed utilization was 43.26% at CELL_AREA 425,000, under the floorplan check's 44%, and 45% needs about 411,000, where the west column did not fit.
     - medium
     - The reference pins stand over the gap east of CAP_REF, the columns' middle macros step by rows, and CELL_AREA is 411,000 (margin 1.1 then, 0.93 once every face had two rows).
     - the floorplan check: 44.74% (410,100 um2 over 916,641 um2) at ``2405bb4`` and 44.78% at ``31fb3af``
   * - DR-15
     - The spare share is 3.38% of the placed cell area, over the requirements' 3%, because the coverage adds groups every 80 to 90 um along the face rows at the die edge.
     - medium
     - Groups for the channels and face rows are added from the edge of what is covered, about 144 um apart along a face row, and one group serves both faces of a channel. Spare cells go to free sites, FIRM outside the face rows, and the distance is measured again from each group's centre. The group has no delay cell any more.
     - ``make check_spares``: 2.88% and one row point 93.4 um from a group, so the share passes and the distance does not. With FIRM face-row spares it passes (77.4 um), but 20 of 448 dout pins are then captured more than 60 um away. Listed in signoff/pending as spare_share
   * - DR-16
     - Global routing at 0.1 on met1 and met2 lowers the overflow by counting more tracks over the rows too, while the channel widths are derived at 0.2. Of the 187 units left, 145 lie in the gcell rows at the faces.
     - low
     - Kept at 0.1, because the remaining overflow is at the faces' pin access and the channels hold wires only. Detailed routing decides it. If the face rows fail there, 0.2 returns.
     - the detailed route of the adopted floorplan

